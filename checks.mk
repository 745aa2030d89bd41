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
