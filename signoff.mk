SIGNOFF_CONFIG = signoff/csi_engine.toml
SIGNOFF_OUT = build/signoff/csi_engine
ECO_SIGNOFF_OUT = build/signoff/csi_engine_eco
# flags of both whole sign-off runs; make release gives --release
SIGNOFF_RUN_FLAGS =
SIGNOFF_JOBS = $(THREADS)

# steps of make signoff in order, each a make target
SIGNOFF_STEPS = flow views target-slack loop-slack signoff-run clock-check scan-shift gate check-floorplan xcheck equiv trace-compare \
    trace-compare-routed pick-bound
SIGNOFF_VERDICT_STEPS = signoff-run

# An optional part lists its steps in SIGNOFF_STEPS_<part>, and they run only when the part is named in
# SIGNOFF_WITH, which names the ECO revision by default. A named part without steps fails.
SIGNOFF_WITH = eco
SIGNOFF_FLAGS =

.PHONY: signoff release signoff-run trace-compare-routed

signoff:
	$(PYTHON) scripts/make_signoff.py --cpus $(CPUS) --summary build/signoff/summary.txt --logs build/signoff/logs \
	    $(foreach step,$(SIGNOFF_VERDICT_STEPS),--verdict $(step)) \
	    --set CPUS=$(CPUS) --set THREADS=$(THREADS) --set SIGNOFF_JOBS=$(SIGNOFF_JOBS) --set TRACE_JOBS=$(THREADS) \
	    $(SIGNOFF_FLAGS) $(SIGNOFF_STEPS) $(foreach part,$(SIGNOFF_WITH),$(part): $(SIGNOFF_STEPS_$(part)))

# the steps of make signoff with both whole sign-off runs at the release bars, each in a folder of its own
release:
	$(PYTHON) scripts/make_signoff.py --cpus $(CPUS) --title "MAKE RELEASE" --summary build/release/summary.txt \
	    --logs build/release/logs $(foreach step,$(SIGNOFF_VERDICT_STEPS),--verdict $(step)) \
	    --set CPUS=$(CPUS) --set THREADS=$(THREADS) --set SIGNOFF_JOBS=$(SIGNOFF_JOBS) --set TRACE_JOBS=$(THREADS) \
	    --set SIGNOFF_RUN_FLAGS=--release --set SIGNOFF_OUT=build/release/csi_engine \
	    --set ECO_SIGNOFF_OUT=build/release/csi_engine_eco \
	    $(SIGNOFF_FLAGS) $(SIGNOFF_STEPS) $(foreach part,$(SIGNOFF_WITH),$(part): $(SIGNOFF_STEPS_$(part)))

# the whole sign-off of the routed layout, not recorded
signoff-run:
	$(PIN) $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

# the cycle-exact comparison on the netlist that make views writes from the routed layout
trace-compare-routed:
	@test -s $(VIEWS)/csi_engine.v || { echo "trace-compare-routed: no netlist in $(VIEWS), run make views"; exit 1; }
	$(MAKE) trace-compare-netlist NETLIST=$(VIEWS)/csi_engine.v
