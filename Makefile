PYTHON = python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
include flow/settings.mk
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES), not '$(GRADE)')
endif
include flow/grade_$(GRADE).mk
include tools/tools.mk
.EXPORT_ALL_VARIABLES:

BUILD_DIR ?= build/$(GRADE_NAME)
# the core period in ps, read from the one constraint file that sets it, and in ns for the bench
CORE_PERIOD_PS := $(shell sed -n 's/^ *set core_period \([0-9.]*\) *$$/\1/p' $(CORE_PERIOD_SDC))
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'print(round($(CORE_PERIOD_PS) / 1000, 6))')
ifeq ($(CORE_PERIOD_NS),)
$(error no core period in $(CORE_PERIOD_SDC))
endif
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the grade's constraints: SDC_PREFIX_func.sdc and SDC_PREFIX_shift.sdc, and every file that they source
SDC_PREFIX = constraints/$(GRADE_NAME)
SDC_FILES = constraints/csi_engine_func.sdc constraints/csi_engine_shift.sdc constraints/csi_engine_common.sdc \
    constraints/csi_engine_period.sdc $(GRADE_SDC_FILES)
PIN = taskset -c $(CPUS)
B = $(BUILD_DIR)
S = $(B)/stamps
stamp = @$(PYTHON) flow/stamp.py $@ $(1) $(foreach name,$(2),'value:$(name)=$($(name))')
run = @mkdir -p $(B)/logs $(B)/reports; start=$$(date +%s); echo "$(2)"; \
    $(PIN) $(1) > $(B)/logs/$(2).log 2>&1 || { tail -30 $(B)/logs/$(2).log; exit 1; }; \
    echo "seconds $$(( $$(date +%s) - start ))" > $(B)/logs/$(2).time

.PHONY: loop-slack target-slack
.PHONY: flow synth floorplan pdn place cts route gds report metrics early check-floorplan check-floorplan-selftest clean-flow views views-selftest FORCE

flow: gds report metrics

synth: $(B)/synth/csi_engine.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
cts: $(B)/5_cts.odb
route: $(B)/6_route.odb
gds: $(B)/final/csi_engine.gds doc/layout$(GRADE_TAG).png doc/floorplan$(GRADE_TAG).png
report: $(B)/reports/timing_func.txt $(B)/reports/timing_shift.txt

# synthesis
$(S)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,RTL_FILES CANDIDATES MACROS DONT_USE_CELLS SYNTH_EFFORT TOOL_VERSIONS)

$(B)/synth/csi_engine.v: $(S)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	rm -rf $(B)/synth && mkdir -p $(B)/synth
	$(call run,env SYNTH_DIR=$(B)/synth TOP=$(DESIGN) SDC_FILE=$(SDC_PREFIX)_func.sdc $(SYNTH_RUN),1_synth)
	$(PYTHON) flow/cell_report.py $@ > $(B)/synth/cells.rpt
	cat $(B)/synth/cells.rpt

# floorplan: the outline and macro places come from the netlist
FLOORPLAN_SETTINGS = FP_UTILIZATION FP_ASPECT FP_CORE_SIZE FP_DIE_MARGIN FP_GRID_X FP_GRID_Y KEEPOUT_SIZE KEEPOUT_CENTER \
    RAW_WEST_MARGIN RAW_CHANNEL RAW_STACK_GAP COEF_BAND ENERGY_BAND ENERGY_GAP ENERGY_CHANNEL MACRO_HALO \
    TAP_DISTANCE ROW_MIN_WIDTH PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PLACES

$(S)/floorplan: $(B)/synth/csi_engine.v FORCE
	$(call stamp,$< flow/floorplan.py flow/flowlib.py flow/2_floorplan.tcl flow/common.tcl $(PIN_PLACES),$(FLOORPLAN_SETTINGS))

$(B)/2_floorplan.odb: $(S)/floorplan
	mkdir -p $(B)/floorplan $(B)/logs
	$(PYTHON) flow/floorplan.py $(B)/synth/csi_engine.v $(B)/floorplan/floorplan.json $(B)/floorplan/floorplan.tcl
	$(call run,$(PNR_RUN) flow/2_floorplan.tcl,2_floorplan)

# power grid
$(S)/pdn: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/3_pdn.tcl flow/common.tcl,PDN_STRAP_PITCH_M5 PDN_STRAP_PITCH_M6 PDN_STRAP_PITCH_M7 PDN_STRAP_WIDTH_M6 PDN_STRAP_WIDTH_M7 \
	    PDN_GRID_PITCH MACRO_HALO)

$(B)/3_pdn.odb: $(S)/pdn
	$(call run,$(PNR_RUN) flow/3_pdn.tcl,3_pdn)

# placement, scan and spares
$(S)/place: $(B)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/common.tcl flow/4_place.tcl flow/scan.tcl flow/spares.tcl flow/scan_chains.py \
	    flow/flowlib.py flow/density.py,PLACE_DENSITY SCAN_CHAINS SCAN_CTRL_CHAIN DONT_USE_CELLS DONT_USE_EXCEPT)

$(B)/4_place.odb: $(S)/place
	$(call run,$(PNR_RUN) flow/4_place.tcl,4_place)
	$(PYTHON) flow/density.py $(B)/4_place.def $(B)/floorplan/floorplan.json > $(B)/reports/4_place.density
	cat $(B)/reports/4_place.density

# clock tree and timing repair
$(S)/cts: $(B)/4_place.odb FORCE
	$(call stamp,$< flow/common.tcl flow/scan.tcl flow/5_cts.tcl flow/patch_loads.tcl,PATCH_LOAD_FLOPS PATCH_LOAD_BUFFER CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER SRAM_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN \
	    SLEW_MARGIN CTS_EXTRA_ARGS)

$(B)/5_cts.odb: $(S)/cts
	$(call run,$(PNR_RUN) flow/5_cts.tcl,5_cts)

# routing
$(S)/route: $(B)/5_cts.odb FORCE
	$(call stamp,$< flow/common.tcl flow/6_route.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	    ROUTE_ADJUSTMENT ROUTE_SETUP_GATE FILL_CELLS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN EXTRACTED_HOLD_MARGIN)

$(B)/6_route.odb: $(S)/route
	$(call run,$(PNR_RUN) flow/6_route.tcl,6_route)

# layout and picture
$(S)/gds: $(B)/6_route.odb FORCE
	$(call stamp,$< flow/7_gds.py,)

$(B)/final/csi_engine.gds: $(S)/gds
	mkdir -p $(B)/final
	cp $(B)/6_route.def $(B)/final/csi_engine.def
	$(call run,klayout -zz -r flow/7_gds.py -rd def_file=$(B)/final/csi_engine.def -rd out=$@,7_gds)

doc/layout$(GRADE_TAG).png: $(B)/final/csi_engine.gds flow/picture.tcl
	$(call run,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/final/csi_engine.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.42 $(PICTURE_RUN) flow/picture.tcl,7_picture)

doc/floorplan$(GRADE_TAG).png: $(B)/final/csi_engine.gds flow/floorplan_picture.py flow/flowlib.py
	$(call run,env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/floorplan_picture.py \
	    -rd def_file=$(B)/final/csi_engine.def -rd out=$@ -rd picture_width=900,7_floorplan_picture)

# timing of each mode on the extracted routes
$(B)/reports/timing_%.txt: $(B)/6_route.odb flow/report.tcl $(SDC_FILES)
	$(call run,env MODE=$* $(PNR_RUN) flow/report.tcl,8_report_$*)

metrics: $(B)/metrics.txt

$(B)/metrics.txt: $(B)/6_route.odb $(B)/reports/timing_func.txt $(B)/reports/timing_shift.txt FORCE
	$(PYTHON) flow/metrics.py $(B) > $@
	$(EXCERPTS_RUN) $(B) > $(B)/reports/excerpts.txt
	cat $@

# hand-off views of the routed layout
# No stage of the flow is a prerequisite, so that the views of another build folder never start its flow.
VIEWS = $(B)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_CONSTRAINTS = $(SDC_FILES:constraints/%=$(B)/view_constraints/%)
VIEW_NAME = $(GRADE_NAME)
VIEW_FILES = $(addprefix $(VIEWS)/$(VIEW_NAME),.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=_$(mode)_%.lib)))

views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py $(VIEWS) --name $(VIEW_NAME) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

$(S)/views: FORCE
	@mkdir -p $(VIEWS)
	$(call stamp,$(B)/6_route.odb $(B)/6_route.spef $(B)/final/csi_engine.gds,MACROS)

# The views are written from copies of the constraints without the board's driving cell, so that it can enter
# no model's arcs or clock insertion delay, and the written constraints leave the drivers to the top.
$(B)/view_constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^ *set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: set_driving_cell left in $@"; rm $@; exit 1; }

$(VIEWS)/$(VIEW_NAME)_%.lib: $(S)/views flow/8_views.tcl $(VIEW_CONSTRAINTS)
	$(call run,env VIEW=$* $(PNR_RUN) flow/8_views.tcl,8_views_$*)

$(VIEWS)/$(VIEW_NAME)_%.sdc: $(S)/views flow/8_sdc.tcl $(VIEW_CONSTRAINTS)
	$(call run,env VIEW_MODE=$* $(PNR_RUN) flow/8_sdc.tcl,8_sdc_$*)

$(VIEWS)/$(VIEW_NAME).lef: $(S)/views flow/8_abstract.tcl
	$(call run,$(PNR_RUN) flow/8_abstract.tcl,8_abstract)

$(VIEWS)/$(VIEW_NAME).v: $(S)/views scripts/write_netlist.tcl
	$(call run,env ROUTED_DB=$(B)/6_route.odb NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl,8_netlist)

$(VIEWS)/$(VIEW_NAME).gds: $(S)/views
	cp $(B)/final/csi_engine.gds $@

$(VIEWS)/$(VIEW_NAME).spef: $(S)/views
	cp $(B)/6_route.spef $@

# the slow model in place of the fast one, which the check must reject
views-selftest:
	@test -s $(VIEWS)/$(VIEW_NAME)_func_SS.lib || { echo "views-selftest: run make views first"; exit 1; }
	rm -rf $(B)/views_selftest && mkdir -p $(B)/views_selftest
	for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(B)/views_selftest/; done
	ln -sf $$(realpath $(VIEWS)/$(VIEW_NAME)_func_SS.lib) $(B)/views_selftest/$(VIEW_NAME)_func_FF.lib
	@if $(PYTHON) scripts/check_views.py $(B)/views_selftest --name $(VIEW_NAME) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS); then \
	    echo "views-selftest FAIL: the check passed a fast model with the slow corner's arcs"; exit 1; \
	else echo "views-selftest PASS: the check rejected the slow model as the fast one"; fi

# worst setup slack of each pursuit stage's endpoints on the routed layout, as the specification tabulates it;
# no flow stage is a prerequisite, so that it can read another build folder's layout
loop-slack:
	@test -f $(B)/6_route.odb -a -f $(B)/6_route.spef || { echo "loop-slack: no routed layout in $(B)"; exit 1; }
	$(call run,env LOOP_DB=$(B)/6_route.odb LOOP_SPEF=$(B)/6_route.spef $(PNR_RUN) flow/loop_slack.tcl,loop_slack)
	@grep "^stage" $(B)/logs/loop_slack.log | tee $(B)/reports/loop_slack.txt

# worst slack of each clock's register paths and of each port group, per mode, on the routed layout; no flow
# stage is a prerequisite, as for loop-slack
target-slack:
	@test -f $(B)/6_route.odb -a -f $(B)/6_route.spef || { echo "target-slack: no routed layout in $(B)"; exit 1; }
	@rm -f $(B)/reports/target_slack.txt
	@for mode in func shift; do \
	    $(PIN) env MODE=$$mode $(PNR_RUN) flow/target_slack.tcl > $(B)/logs/target_slack_$$mode.log 2>&1 || \
	        { tail -20 $(B)/logs/target_slack_$$mode.log; exit 1; }; \
	    grep "^$$mode " $(B)/logs/target_slack_$$mode.log >> $(B)/reports/target_slack.txt; \
	done
	@test $$(wc -l < $(B)/reports/target_slack.txt) -eq 78 || \
	    { echo "target-slack: expected 78 lines in $(B)/reports/target_slack.txt"; exit 1; }
	cat $(B)/reports/target_slack.txt

# slack by class on the placed database, with ideal clocks: each pursuit stage, the units, the projection lanes
# and energy stores, each clock and port group, for judging a change before the clock tree
place-slack: $(B)/4_place.odb
	@rm -f $(B)/reports/place_slack.txt
	$(call run,env LOOP_DB=$(B)/4_place.odb LOOP_SPEF= $(PNR_RUN) flow/loop_slack.tcl,place_slack_loop)
	$(call run,env MODE=func TARGET_DB=$(B)/4_place.odb TARGET_SPEF= $(PNR_RUN) flow/target_slack.tcl,place_slack_target)
	$(call run,env UNIT_DB=$(B)/4_place.odb $(PNR_RUN) flow/unit_slack.tcl,place_slack_unit)
	@grep -h "^stage\|^func \|^unit" $(B)/logs/place_slack_loop.log $(B)/logs/place_slack_target.log \
	    $(B)/logs/place_slack_unit.log | tee $(B)/reports/place_slack.txt

.PHONY: place-slack

# checks
early: $(B)/4_place.odb
	$(PIN) $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(B)/4_place.def --out $(B)/signoff_early -j $(THREADS)

# the floorplan's items on the routed layout, whose routes the layer item reads
check-floorplan: $(B)/6_route.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/6_route.def --plan $(B)/floorplan/floorplan.json --chains $(B)/scan/chains.tsv

check-floorplan-selftest: $(B)/6_route.odb
	$(PYTHON) scripts/check_floorplan.py --selftest $(B)/6_route.def --placed $(B)/4_place.def \
	    --plan $(B)/floorplan/floorplan.json --chains $(B)/scan/chains.tsv --scratch $(B)/selftest

clean-flow:
	rm -rf $(B)

include verify.mk
include equiv.mk
include checks.mk
include signoff.mk
include eco.mk
