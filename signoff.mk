SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
ECO_SIGNOFF_CONFIG = signoff/$(GRADE_NAME)_eco.toml
SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
ECO_SIGNOFF_OUT = build/signoff/$(GRADE_NAME)_eco
RELEASE_DIR = build/release$(GRADE_TAG)
# flags of both whole sign-off runs; make release gives --release
SIGNOFF_RUN_FLAGS =
SIGNOFF_JOBS = $(THREADS)

# steps of make signoff in order, each a make target
SIGNOFF_STEPS = $(GRADE_STEPS) flow views target-slack loop-slack signoff-run clock-check scan-shift gate check-floorplan xcheck reset-check equiv trace-compare \
    trace-compare-routed pick-bound
SIGNOFF_VERDICT_STEPS = signoff-run

# An optional part lists its steps in SIGNOFF_STEPS_<part>, and they run only when the part is named in
# SIGNOFF_WITH, which names the ECO revision by default. A named part without steps fails.
SIGNOFF_WITH = eco
SIGNOFF_FLAGS =

.PHONY: signoff release signoff-run trace-compare-routed

signoff:
	$(PYTHON) scripts/make_signoff.py --cpus $(CPUS) --summary build/signoff/summary$(GRADE_TAG).txt \
	    --logs build/signoff/logs$(GRADE_TAG) $(foreach step,$(SIGNOFF_VERDICT_STEPS),--verdict $(step)) \
	    --set GRADE=$(GRADE) --set CPUS=$(CPUS) --set THREADS=$(THREADS) --set SIGNOFF_JOBS=$(SIGNOFF_JOBS) --set TRACE_JOBS=$(THREADS) \
	    $(SIGNOFF_FLAGS) $(SIGNOFF_STEPS) $(foreach part,$(SIGNOFF_WITH),$(part): $(SIGNOFF_STEPS_$(part)))

# the steps of make signoff with both whole sign-off runs at the release bars, each in a folder of its own
release:
	$(PYTHON) scripts/make_signoff.py --cpus $(CPUS) --title "MAKE RELEASE" --summary $(RELEASE_DIR)/summary.txt \
	    --logs $(RELEASE_DIR)/logs $(foreach step,$(SIGNOFF_VERDICT_STEPS),--verdict $(step)) \
	    --set GRADE=$(GRADE) --set CPUS=$(CPUS) --set THREADS=$(THREADS) --set SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	    --set TRACE_JOBS=$(THREADS) --set SIGNOFF_RUN_FLAGS=--release --set SIGNOFF_OUT=$(RELEASE_DIR)/$(GRADE_NAME) \
	    --set ECO_SIGNOFF_OUT=$(RELEASE_DIR)/$(GRADE_NAME)_eco \
	    $(SIGNOFF_FLAGS) $(SIGNOFF_STEPS) $(foreach part,$(SIGNOFF_WITH),$(part): $(SIGNOFF_STEPS_$(part)))

# the whole sign-off of the routed layout, not recorded
signoff-run: $(GRADE_DESIGN)
	$(PIN) $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

# the cycle-exact comparison on the netlist that make views writes from the routed layout
trace-compare-routed:
	@test -s $(VIEWS)/$(VIEW_NAME).v || { echo "trace-compare-routed: no netlist in $(VIEWS), run make views"; exit 1; }
	$(MAKE) trace-compare-netlist NETLIST=$(VIEWS)/$(VIEW_NAME).v

# Both revisions' signed-off DEFs of each grade, which a rebuild must reproduce exactly.
LAYOUT_DEFS = signoff/$(GRADE_NAME)_defs.md5

layout-defs:
	md5sum -c $(LAYOUT_DEFS)

# a copy of the sums with one digit changed, which the check must reject
layout-defs-selftest:
	@mkdir -p build/verify
	sed '1s/^./0/;1s/^00/01/' $(LAYOUT_DEFS) > build/verify/bad_layout_defs$(GRADE_TAG).md5
	@if md5sum -c build/verify/bad_layout_defs$(GRADE_TAG).md5; then \
	    echo "layout-defs-selftest FAIL: the check passed a changed sum"; exit 1; \
	else echo "layout-defs-selftest PASS: the check rejected a changed sum"; fi

# The 1,200 MHz grade keeps release 1.0's outline and pins, which its sign-off compares with the 1,120 MHz base
# layout, built here first and checked against that grade's signed-off sum.
grade-reference:
	$(MAKE) --no-print-directory GRADE=1120 BUILD_DIR=build/csi_engine flow
	md5sum -c --ignore-missing signoff/csi_engine_defs.md5 | grep -q '^build/csi_engine/6_route.def: OK' || \
	    { md5sum -c --ignore-missing signoff/csi_engine_defs.md5; \
	    echo "grade-reference: the 1,120 MHz base DEF is not the signed-off one"; exit 1; }

.PHONY: layout-defs layout-defs-selftest grade-reference

# sign-off's frozen check alone, for CI: at 1,200 MHz the pins, their order and the outline against the
# 1,120 MHz base layout
grade-frozen: $(GRADE_DESIGN)
	$(PIN) $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only frozen --out build/signoff_frozen$(GRADE_TAG)

.PHONY: grade-frozen
