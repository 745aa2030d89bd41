CHECKS_DIR ?= build/checks/$(notdir $(BUILD_DIR))
EQUIV_CLOCKS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_BUDGET_S ?= 1800
EQUIV = $(CHECKS_DIR)/equiv

.PHONY: equiv equiv-synth equiv-selftest

# The netlist is written from the routed layout on every call, and no stage of the flow is a prerequisite,
# so that a check never starts the flow again.
equiv:
	@test -f $(B)/6_route.odb || { echo "equiv: no routed layout in $(B)"; exit 1; }
	@test -d $(B)/synth/stages || { echo "equiv: no synthesis stages in $(B)/synth"; exit 1; }
	mkdir -p $(EQUIV)
	ROUTED_DB=$(B)/6_route.odb NETLIST=$(EQUIV)/routed.v $(PIN) $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(EQUIV)/routed.log 2>&1 || { tail -20 $(EQUIV)/routed.log; exit 1; }
	$(PIN) $(EQUIV_RUN) $(EQUIV)/routed $(EQUIV)/routed.v $(B)/synth/stages

equiv-synth:
	@test -f $(B)/synth/csi_engine.v || { echo "equiv: no synthesized netlist in $(B)/synth"; exit 1; }
	$(PIN) $(EQUIV_RUN) $(EQUIV)/synth $(B)/synth/csi_engine.v $(B)/synth/stages

# A copy of the routed netlist with one AND gate turned into an OR gate, which the proof must reject.
equiv-selftest:
	@test -f $(EQUIV)/routed.v || { echo "equiv-selftest: run make equiv first"; exit 1; }
	sed '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(EQUIV)/routed.v > $(EQUIV)/broken.v
	@! cmp -s $(EQUIV)/routed.v $(EQUIV)/broken.v || { echo "equiv-selftest: no AND gate to change"; exit 1; }
	@if $(PIN) $(EQUIV_RUN) $(EQUIV)/broken $(EQUIV)/broken.v $(B)/synth/stages; then \
	    echo "equiv-selftest FAIL: the proof passed a netlist with an AND gate made an OR gate"; exit 1; \
	else echo "equiv-selftest PASS: the proof rejected the changed netlist"; fi
