CHECKS_DIR ?= build/checks/$(notdir $(BUILD_DIR))
SCAN_CHECK = $(CHECKS_DIR)/scan

.PHONY: scan-shift scan-shift-selftest

# the routed netlist, written anew so that no stage of the flow is started from here
define scan_netlist
	@test -f $(B)/6_route.odb || { echo "scan: no routed layout in $(B)"; exit 1; }
	@test -f $(B)/scan/chains.tsv || { echo "scan: no chain file in $(B)/scan"; exit 1; }
	mkdir -p $(SCAN_CHECK)
	ROUTED_DB=$(B)/6_route.odb NETLIST=$(SCAN_CHECK)/routed.v $(PIN) $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(SCAN_CHECK)/routed.log 2>&1 || { tail -20 $(SCAN_CHECK)/routed.log; exit 1; }
endef

# shift through all chains in the simulator, both clocks at 100 MHz
scan-shift:
	$(scan_netlist)
	SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/scan_shift.py $(SCAN_CHECK)/routed.v --chains $(B)/scan/chains.tsv \
	    --build $(SCAN_CHECK)

# two flops of different clocks swap places in a copy, which the check must reject
scan-shift-selftest:
	$(scan_netlist)
	SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/scan_shift.py $(SCAN_CHECK)/routed.v --chains $(B)/scan/chains.tsv \
	    --build $(SCAN_CHECK) --selftest

# skew and insertion delay of each clock on the routed layout, one session a corner
CLOCK_CORNERS = SS TT FF
.PHONY: clock-check clock-check-selftest

$(CHECKS_DIR)/clocks/%.txt: $(B)/6_route.odb flow/clocks.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	CLOCK_CORNER=$* CLOCK_DB=$(B)/6_route.odb CLOCK_SPEF=$(B)/6_route.spef THREADS=2 \
	    $(PIN) $(PNR_RUN) flow/clocks.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

clock-check: $(foreach c,$(CLOCK_CORNERS),$(CHECKS_DIR)/clocks/$(c).txt)
	$(PYTHON) scripts/check_clocks.py $(foreach c,$(CLOCK_CORNERS),$(c)=$(CHECKS_DIR)/clocks/$(c).txt) \
	    --max-skew $(CLOCK_SKEW_MAX) --max-latency $(CLOCK_LATENCY_MAX)

# The placed database has no tree yet, so one port drives every clock pin: the check must reject it.
clock-check-selftest: $(B)/4_place.odb flow/clocks.tcl
	@mkdir -p $(CHECKS_DIR)/clocks
	CLOCK_CORNER=SS CLOCK_DB=$(B)/4_place.odb CLOCK_SPEF= THREADS=2 \
	    $(PIN) $(PNR_RUN) flow/clocks.tcl > $(CHECKS_DIR)/clocks/selftest_SS.txt 2>&1
	@if $(PYTHON) scripts/check_clocks.py SS=$(CHECKS_DIR)/clocks/selftest_SS.txt \
	    --max-skew $(CLOCK_SKEW_MAX) --max-latency $(CLOCK_LATENCY_MAX); then \
	    echo "clock-check-selftest FAIL: the check passed a layout without clock trees"; exit 1; \
	else echo "clock-check-selftest PASS: the check rejected a layout without clock trees"; fi
