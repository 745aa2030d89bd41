# ECO revision: the joint coefficient budget, applied to a copy of the base sources
ECO_DIR = build/eco$(GRADE_TAG)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/csi_budget.patch $(wildcard eco/csi_budget_bench.patch)
ECO_COPY = rtl tb tests model scripts design.json verify.mk

.PHONY: eco-src

# the copy is made again when the list or content of its sources changes, whatever their dates
$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(CORE_PERIOD_SDC) $(shell git ls-files $(ECO_COPY) 2>/dev/null),ECO_PATCHES GRADE)

$(ECO_SRC)/.applied: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_COPY) | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	if [ $(TRACE_BASELINE) != tests/baseline ]; then cp $(ECO_SRC)/$(TRACE_BASELINE)/*.trace $(ECO_SRC)/tests/baseline/; fi
	if [ -d $(ECO_SRC)/$(ECO_BASELINE) ]; then cp $(ECO_SRC)/$(ECO_BASELINE)/*.trace $(ECO_SRC)/tests/baseline/; fi
	if [ $(GRADE_DESIGN) != design.json ]; then $(PYTHON) scripts/grade_design.py $(ECO_SRC)/design.json \
	    --period-sdc $(CORE_PERIOD_SDC) --flow-sdc $(SDC_PREFIX)_func.sdc --out $(ECO_SRC)/design.json; fi
	touch $@

eco-src: $(ECO_SRC)/.applied

# the patched RTL, synthesized as the base was: the reference for equivalence and the source of new registers
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_REF = $(ECO_DIR)/ref

.PHONY: eco-synth

eco-synth: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_REF) RTL_FILES="$(ECO_RTL_FILES)" synth

# the changes to existing registers and gates, as gates
$(ECO_DIR)/delta.v: eco/csi_budget_delta.sv tools/eco_delta.tcl
	@mkdir -p $(ECO_DIR)
	DELTA_RTL=$< DELTA_NETLIST=$@ $(PIN) $(ECO_DELTA_RUN) > $(ECO_DIR)/delta.log 2>&1 || { tail -20 $(ECO_DIR)/delta.log; exit 1; }

# the base layout as a netlist, whose nets the patch reuses by structure
$(ECO_DIR)/base_routed.v: $(B)/6_route.odb scripts/write_netlist.tcl
	@mkdir -p $(ECO_DIR)
	ROUTED_DB=$(B)/6_route.odb NETLIST=$@ $(PIN) $(PNR_RUN) scripts/write_netlist.tcl > $(ECO_DIR)/base_routed.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/base_routed.log; exit 1; }

# the patch: new registers and gates, and the pins that they rewire
ECO_PATCH_INPUTS = $(ECO_DIR)/base_routed.v $(ECO_REF)/synth/csi_engine.v $(ECO_DIR)/delta.v eco/csi_budget_delta.map \
    scripts/eco_patch.py

$(ECO_DIR)/stamps/patch: $(ECO_DIR)/base_routed.v $(ECO_DIR)/delta.v eco-synth FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch
	$(PYTHON) scripts/eco_patch.py --base $(ECO_DIR)/base_routed.v --ref $(ECO_REF)/synth/csi_engine.v \
	    --delta $(ECO_DIR)/delta.v --map eco/csi_budget_delta.map --out $@ | tee $(ECO_DIR)/patch.log

# the ECO stage on the routed base layout
ECO_B = $(ECO_DIR)/csi_engine
# cells that the ECO may add, resize or move, the goal of signoff/csi_engine_eco.toml
ECO_CELL_LIMIT = 400
# distance in um within which a new register is placed from the register whose clock leaf it joins
ECO_CLOCK_REACH = 10
export ECO_CELL_LIMIT ECO_CLOCK_REACH
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENT FILL_CELLS ECO_CELL_LIMIT \
    ECO_CLOCK_REACH

$(ECO_DIR)/stamps/layout: $(ECO_DIR)/patch.tcl $(B)/6_route.odb FORCE
	$(call stamp,$(ECO_DIR)/patch.tcl $(B)/6_route.odb $(B)/scan/chains.tsv flow/9_eco.tcl flow/chain_balance.py flow/common.tcl flow/scan.tcl,$(ROUTE_SETTINGS))

$(ECO_B)/6_route.odb: $(ECO_DIR)/stamps/layout
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	@start=$$(date +%s); echo "9_eco"; \
	BUILD_DIR=$(ECO_B) ECO_BASE=$(B) ECO_PATCH=$(ECO_DIR)/patch.tcl $(PIN) $(PNR_RUN) flow/9_eco.tcl \
	    > $(ECO_B)/logs/9_eco.log 2>&1 || { tail -30 $(ECO_B)/logs/9_eco.log; exit 1; }; \
	echo "seconds $$(( $$(date +%s) - start ))" > $(ECO_B)/logs/9_eco.time
	grep -E '^(spare gates used|cells added|setup|hold|scan links changed|lengths|new links)|worst slack|worst hold slack' $(ECO_B)/logs/9_eco.log

eco-layout: $(ECO_B)/6_route.odb

.PHONY: eco-layout

# equivalence of the ECO layout with the patched RTL's own synthesis, which the synthesis proves against
# that RTL; the layout is the base's netlist with the patch, so the synthesis stages give it no hints
ECO_CHECKS = build/checks/eco$(GRADE_TAG)

eco-equiv:
	@test -f $(ECO_B)/6_route.odb || { echo "eco-equiv: no ECO layout in $(ECO_B)"; exit 1; }
	mkdir -p $(ECO_CHECKS)/equiv
	ROUTED_DB=$(ECO_B)/6_route.odb NETLIST=$(ECO_CHECKS)/equiv/routed.v $(PIN) $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(ECO_CHECKS)/equiv/routed.log 2>&1 || { tail -20 $(ECO_CHECKS)/equiv/routed.log; exit 1; }
	$(PIN) $(EQUIV_NETLISTS_RUN) $(ECO_CHECKS)/equiv/synth $(ECO_REF)/synth/csi_engine.v $(ECO_CHECKS)/equiv/routed.v

.PHONY: eco-equiv

# the ECO's design file for the sign-off command, with the base runs that do not fit its bench set apart
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_EXTRA_RUNS = '+test=stall +seed=2 +phase_ps=2711' '+test=churn +seed=3' '+test=score +seed=4 +phase_ps=3203' \
    '+test=points +seed=5' '+test=malformed +phase_ps=1999' '+test=reset_ctrl +race=1 +seed=7 +phase_ps=2203'

$(ECO_DESIGN): $(ECO_SRC)/.applied scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --out $@ --extra $(ECO_DIR)/extra_runs.json \
	    --move $(ECO_EXTRA_RUNS)

eco-design: $(ECO_DESIGN)

.PHONY: eco-design

# worst clock slew at SS on each leaf of a routed layout, to read the room that its leaves leave
eco-leaf-slews:
	ECO_BASE=$(LEAF_LAYOUT) LEAF_SLEWS=$(ECO_DIR)/leaf_slews_$(notdir $(LEAF_LAYOUT)).tsv BUILD_DIR=$(ECO_DIR) $(PIN) \
	    $(PNR_RUN) flow/leaf_slew.tcl > $(ECO_DIR)/leaf_slews.log 2>&1 || { tail -20 $(ECO_DIR)/leaf_slews.log; exit 1; }
	sort -t'	' -k3 -g -r $(ECO_DIR)/leaf_slews_$(notdir $(LEAF_LAYOUT)).tsv | head -5
LEAF_LAYOUT = $(B)

.PHONY: eco-leaf-slews

# the ECO layout's GDS
$(ECO_B)/final/csi_engine.gds: $(ECO_B)/6_route.odb flow/7_gds.py
	mkdir -p $(ECO_B)/final
	cp $(ECO_B)/6_route.def $(ECO_B)/final/csi_engine.def
	klayout -zz -r flow/7_gds.py -rd def_file=$(ECO_B)/final/csi_engine.def -rd out=$@ > $(ECO_B)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(ECO_B)/logs/7_gds.log; exit 1; }

eco-gds: $(ECO_B)/final/csi_engine.gds

# where the ECO's cells went: added, resized and moved cells marked on the routed ECO layout
doc/eco_cells$(GRADE_TAG).png: $(ECO_B)/final/csi_engine.gds flow/eco_picture.py flow/flowlib.py
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd base_def=$(B)/6_route.def \
	    -rd eco_def=$(ECO_B)/6_route.def -rd out=$@ -rd picture_width=900 > $(ECO_B)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_B)/logs/eco_picture.log; exit 1; }
	tail -1 $(ECO_B)/logs/eco_picture.log

eco-picture: doc/eco_cells$(GRADE_TAG).png

.PHONY: eco-gds eco-picture

# the project's own checks on the ECO revision: the RTL in the patched copy, the layout in its own folder
# The budget_bind run took more than the default half hour on the routed netlist in run R7.
ECO_TRACE = $(abspath $(ECO_DIR)/trace)
ECO_NETLIST_TIMEOUT = 5400

eco-trace-compare: $(ECO_SRC)/.applied
	cd $(ECO_SRC) && SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/trace_regression.py compare --build $(ECO_TRACE) \
	    --jobs $(TRACE_JOBS)

eco-trace-compare-netlist: $(ECO_SRC)/.applied
	@test -f $(ECO_B)/6_route.odb || { echo "eco-trace-compare-netlist: no ECO layout in $(ECO_B)"; exit 1; }
	mkdir -p $(ECO_CHECKS)
	ROUTED_DB=$(ECO_B)/6_route.odb NETLIST=$(abspath $(ECO_CHECKS))/routed.v $(PIN) $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(ECO_CHECKS)/routed.log 2>&1 || { tail -20 $(ECO_CHECKS)/routed.log; exit 1; }
	cd $(ECO_SRC) && SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/trace_regression.py compare --build $(ECO_TRACE) \
	    --netlist $(abspath $(ECO_CHECKS))/routed.v --jobs $(TRACE_JOBS) --timeout $(ECO_NETLIST_TIMEOUT)

# the six-cycle pick bound over every run of the ECO revision, budget runs included
eco-pick-bound: $(ECO_SRC)/.applied
	cd $(ECO_SRC) && SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/trace_regression.py bound --build $(ECO_TRACE)_bound \
	    --jobs $(TRACE_JOBS)

eco-xcheck: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" V=$(ECO_DIR)/verify

eco-reset-check: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(ECO_RTL_FILES)" V=$(ECO_DIR)/verify

# The ECO database is not remade from here (-o), so make would keep the reports of an earlier ECO layout by
# their dates: they are written again each time (run R11 read R10's reports so).
eco-clock-check:
	rm -f $(foreach c,$(CLOCK_CORNERS),$(ECO_CHECKS)/clocks/$(c).txt)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) CHECKS_DIR=$(ECO_CHECKS) -o $(ECO_B)/6_route.odb clock-check

eco-scan-shift:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) CHECKS_DIR=$(ECO_CHECKS) scan-shift

eco-check-floorplan:
	@test -f $(ECO_B)/6_route.def || { echo "eco-check-floorplan: no ECO layout in $(ECO_B)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py $(ECO_B)/6_route.def --plan $(B)/floorplan/floorplan.json \
	    --chains $(ECO_B)/scan/chains.tsv

eco-checks: eco-clock-check eco-scan-shift eco-check-floorplan eco-xcheck eco-reset-check eco-equiv eco-trace-compare \
    eco-pick-bound eco-trace-compare-netlist

.PHONY: eco-trace-compare eco-trace-compare-netlist eco-pick-bound eco-xcheck eco-reset-check eco-clock-check eco-scan-shift \
    eco-check-floorplan eco-checks

# the ECO layout's figures, read as the gate reads the base's: cells and SLVT share from its routed DEF, router
# violations from the last report of the ECO stage, and timing of both modes on its extracted routes
# The timing reports are written again each time, since make would keep an earlier ECO layout's by their dates
# (the ECO database is not remade from here).
eco-gate:
	@test -f $(ECO_B)/6_route.def -a -f $(ECO_B)/6_route.spef || \
	    { echo "eco-gate: no ECO layout in $(ECO_B)"; exit 1; }
	rm -f $(ECO_B)/reports/timing_func.txt $(ECO_B)/reports/timing_shift.txt
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) -o $(ECO_B)/6_route.odb report
	$(PYTHON) flow/metrics.py $(ECO_B) > $(ECO_B)/metrics.txt
	$(PYTHON) scripts/ci_gate.py $(ECO_B)/metrics.txt signoff/pending --slvt-limit=$(SLVT_LIMIT) \
	    --require=cells,slvt_share,utilization

# copies of the ECO layout's figures with a setup miss and with a hold miss, and bad copies of its reports as
# in gate-selftest, each of which the gate must reject
ECO_GATE_SELFTEST = $(ECO_DIR)/gate_selftest

eco-gate-selftest:
	@test -s $(ECO_B)/metrics.txt || { echo "eco-gate-selftest: run make eco-gate first"; exit 1; }
	@mkdir -p $(ECO_GATE_SELFTEST)
	@for figure in func_setup_wns_clk_core_ps shift_hold_wns_clk_core_ps; do \
	    grep -q "^$$figure " $(ECO_B)/metrics.txt || \
	        { echo "eco-gate-selftest: no $$figure in $(ECO_B)/metrics.txt"; exit 1; }; \
	    sed "s/^$$figure .*/$$figure -2.0/" $(ECO_B)/metrics.txt > $(ECO_GATE_SELFTEST)/$$figure.txt; \
	    if $(PYTHON) scripts/ci_gate.py $(ECO_GATE_SELFTEST)/$$figure.txt signoff/pending --slvt-limit=$(SLVT_LIMIT) \
	        --require=cells,slvt_share,utilization > $(ECO_GATE_SELFTEST)/$$figure.log; then \
	        echo "eco-gate-selftest FAIL: the gate passed $$figure at -2.0 ps"; exit 1; fi; \
	    grep "^FAIL   flow_$$figure:" $(ECO_GATE_SELFTEST)/$$figure.log || \
	        { cat $(ECO_GATE_SELFTEST)/$$figure.log; echo "eco-gate-selftest FAIL: the gate named no $$figure miss"; \
	        exit 1; }; \
	done
	$(PYTHON) scripts/gate_selftest.py $(ECO_B) --scratch $(ECO_GATE_SELFTEST) --gate=--slvt-limit=$(SLVT_LIMIT) \
	    --gate=--require=cells,slvt_share,utilization
	@echo "eco-gate-selftest PASS: the gate rejected a setup and a hold miss in the ECO layout's figures" \
	    "and every bad copy of its reports"

.PHONY: eco-gate eco-gate-selftest

# cells added, resized and moved against the base layout, as sign-off counts them
eco-count:
	$(PYTHON) scripts/eco_count.py $(B)/6_route.def $(ECO_B)/6_route.def --limit $(ECO_CELL_LIMIT)

# the count must reject a limit below what the ECO added
eco-count-selftest:
	@if $(PYTHON) scripts/eco_count.py $(B)/6_route.def $(ECO_B)/6_route.def --limit 100; then \
	    echo "eco-count-selftest FAIL: the count passed 100 as a limit"; exit 1; \
	else echo "eco-count-selftest PASS: the count rejected a limit of 100"; fi

eco-loop-slack:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) loop-slack

eco-target-slack:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) target-slack

.PHONY: eco-loop-slack eco-target-slack

eco-views:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_B) views

# The ECO revision's figures were first recorded by run R7 (--record), since the record check needs a row
# of its own; runs/signoff.csv now holds them, and a run compares with that row.
ECO_SIGNOFF_RECORD =

eco-signoff-run: $(ECO_DESIGN)
	$(PIN) $(SIGNOFF_RUN) $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	    $(ECO_SIGNOFF_RECORD) $(SIGNOFF_RUN_FLAGS)

# the ECO revision's part of make signoff (make signoff SIGNOFF_WITH=eco)
SIGNOFF_STEPS_eco = eco-src eco-synth eco-layout $(GRADE_ECO_STEPS) eco-count eco-gate eco-gds eco-design eco-views eco-target-slack eco-loop-slack eco-signoff-run eco-clock-check \
    eco-scan-shift eco-check-floorplan eco-xcheck eco-reset-check eco-equiv eco-trace-compare eco-pick-bound eco-trace-compare-netlist
SIGNOFF_VERDICT_STEPS += eco-signoff-run

.PHONY: eco-count eco-count-selftest eco-views eco-signoff-run

# the ECO revision's bench under the sign-off command, as CI runs it
eco-bench: $(ECO_DESIGN)
	$(PIN) $(SIGNOFF_RUN) $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_eco_bench$(GRADE_TAG)

.PHONY: eco-bench
