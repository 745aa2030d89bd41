SIM_SOURCES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_FILES) \
    tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv
V = build/verify
TRACE_JOBS = 1

.PHONY: docs-check docs-check-selftest
.PHONY: test ci model-test cases-check bench mutants xcheck reset-check reset-check-selftest trace-compare \
    trace-compare-netlist pick-bound trace-compare-selftest pick-bound-selftest mutant-tests mutant-proofs

# model self-tests, and the committed cases of both revisions against the model
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	rm -rf $(V)/cases && mkdir -p $(V)
	$(PYTHON) model/gen_cases.py --out $(V)/cases > $(V)/cases.log 2>&1
	diff -r -q $(V)/cases tests/cases
	rm -rf $(V)/cases_eco
	$(PYTHON) model/gen_cases.py --revision eco --out $(V)/cases_eco > $(V)/cases_eco.log 2>&1
	diff -r -q $(V)/cases_eco tests/cases_eco

# the testbench on the RTL, under sign-off's own bench check
bench: $(GRADE_DESIGN)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench$(GRADE_TAG)

mutants:
	$(PIN) $(SIGNOFF_RUN) signoff/csi_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff_mutants -j 4

# four-state run from unknown flops: no control output may stay unknown after reset
xcheck:
	mkdir -p $(V)
	printf '%s\n' $(SIM_SOURCES) tests/xcheck/csi_xcheck_tb.sv > $(V)/xcheck$(GRADE_TAG).f
	$(SIM_RUN) -f $(V)/xcheck$(GRADE_TAG).f --top csi_xcheck_tb $(XCHECK_ARGS) > $(V)/xcheck$(GRADE_TAG).log 2>&1 || { tail -5 $(V)/xcheck$(GRADE_TAG).log; exit 1; }
	tail -1 $(V)/xcheck$(GRADE_TAG).log
	grep -q "XCHECK PASS" $(V)/xcheck$(GRADE_TAG).log

# core resets at sixteen phases with est_tvalid held at 1: no beat may transfer at an edge at which the
# synchronized core reset is active
RESET_CHECK_ARGS = +period_ns=$(CORE_PERIOD_NS)

reset-check:
	mkdir -p $(V)
	printf '%s\n' $(SIM_SOURCES) tb/csi_reset_tb.sv > $(V)/reset_check$(GRADE_TAG).f
	$(SIM_RUN) -f $(V)/reset_check$(GRADE_TAG).f --top csi_reset_tb $(RESET_CHECK_ARGS) > $(V)/reset_check$(GRADE_TAG).log 2>&1 \
	    || { tail -5 $(V)/reset_check$(GRADE_TAG).log; exit 1; }
	tail -3 $(V)/reset_check$(GRADE_TAG).log
	grep -q "RESET CHECK PASS" $(V)/reset_check$(GRADE_TAG).log

# copies of the RTL that take a beat or a register request in reset, which the bench must reject for that
RESET_FAULT = $(V)/reset_fault$(GRADE_TAG)
RESET_FAULTS = reset_ready_unmended:"while the synchronized core reset is active" \
    reset_request_taken:"while the synchronized control reset is active"

reset-check-selftest:
	@for fault in $(RESET_FAULTS); do \
	    name=$${fault%%:*}; message=$${fault#*:}; copy=$(RESET_FAULT)/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	    patch -s -p1 --no-backup-if-mismatch -d $$copy < tests/faults/$$name.patch || exit 1; \
	    if $(MAKE) --no-print-directory reset-check RTL_FILES="$(addprefix $$copy/,$(RTL_FILES))" V=$$copy \
	        > $$copy/make.log 2>&1; then \
	        echo "reset-check-selftest FAIL: the bench passed the RTL of tests/faults/$$name.patch"; exit 1; fi; \
	    grep -m 2 "$$message" $$copy/reset_check$(GRADE_TAG).log || { tail -5 $$copy/make.log; \
	        echo "reset-check-selftest FAIL: the bench failed $$name, but not for the fault it holds"; exit 1; }; \
	done
	@echo "reset-check-selftest PASS: the bench rejected a beat and a register request taken in reset"

# cycle-exact comparison with the baseline, and the pick bound
# the grade's design file: design.json itself at 1,120 MHz, a copy at the grade's period otherwise
ifneq ($(GRADE_DESIGN),design.json)
$(GRADE_DESIGN): design.json $(CORE_PERIOD_SDC) scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py design.json --period-sdc $(CORE_PERIOD_SDC) --flow-sdc $(SDC_PREFIX)_func.sdc --out $@
endif

grade-design: $(GRADE_DESIGN)

.PHONY: grade-design

TRACE = --design $(GRADE_DESIGN) --baseline $(TRACE_BASELINE)

trace-compare: $(GRADE_DESIGN)
	SIM="$(SIM_RUN)" $(PYTHON) scripts/trace_regression.py compare $(TRACE) --build $(V)/trace$(GRADE_TAG)

trace-compare-netlist: $(GRADE_DESIGN)
	@test -n "$(NETLIST)" || { echo "trace-compare-netlist: set NETLIST to a netlist"; exit 1; }
	SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/trace_regression.py compare $(TRACE) --build $(V)/trace$(GRADE_TAG) \
	    --netlist $(NETLIST) \
	    --jobs $(TRACE_JOBS)

# a copy of the baseline with one report word a cycle late, which the comparison must reject
trace-compare-selftest:
	rm -rf $(V)/bad_baseline && cp -r tests/baseline $(V)/bad_baseline
	$(PYTHON) -c "import pathlib, re; p = pathlib.Path('$(V)/bad_baseline/test=registers,seed=6.trace'); \
	    t = p.read_text(); p.write_text(re.sub(r'^(\d+) word', lambda m: str(int(m.group(1)) + 1) + ' word', t, count=1, flags=re.M))"
	@if SIM="$(SIM_RUN)" $(PIN) $(PYTHON) scripts/trace_regression.py compare --build $(V)/trace_selftest \
	    --baseline $(V)/bad_baseline --jobs $(TRACE_JOBS); then \
	    echo "trace-compare-selftest FAIL: the comparison passed a baseline with a word moved by a cycle"; exit 1; \
	else echo "trace-compare-selftest PASS: the comparison rejected the altered baseline"; fi

# directed tests and invariant checks for the mutants that the bench leaves alive, each also run on a bad copy,
# and the engine bench's own failure on mutants 3 and 108
mutant-tests:
	SIM="$(SIM_RUN)" $(PIN) bash tests/mutants/run.sh $(V)/mutant_tests

# unbounded proofs that mutants 20, 99 and 108 leave what their units pass on unchanged, each with a bad input
# that its proof must reject (the quantizer leaving DRAIN early and mutant 3, a lane moving the half it passes
# on, the first slot taken before the ranking)
mutant-proofs:
	$(PIN) bash tests/mutants/proofs.sh $(V)/mutant_proofs

pick-bound: $(GRADE_DESIGN)
	SIM="$(SIM_RUN)" $(PYTHON) scripts/trace_regression.py bound --design $(GRADE_DESIGN) --build $(V)/trace$(GRADE_TAG)

# copies of one baseline trace in which one pick takes seven cycles, which the bound must reject: the 2nd
# pick of a report, the 13th (a place where the split by timing used to hide it) and the last pick of a
# subset before the next subset's start; the unaltered copy must pass
PICK_TRACE = tests/baseline/test=registers,seed=6.trace
PICK_DELAYS = 1 12 50
pick-bound-selftest:
	rm -rf $(V)/pick_bound_selftest && mkdir -p $(V)/pick_bound_selftest/good
	cp '$(PICK_TRACE)' $(V)/pick_bound_selftest/good/
	@$(PYTHON) scripts/trace_regression.py bound --traces $(V)/pick_bound_selftest/good \
	    > $(V)/pick_bound_selftest/good.log 2>&1 || { cat $(V)/pick_bound_selftest/good.log; \
	    echo "pick-bound-selftest FAIL: the bound rejected the unaltered trace"; exit 1; }
	@for pick in $(PICK_DELAYS); do \
	    mkdir -p $(V)/pick_bound_selftest/bad$$pick && \
	    $(PYTHON) -c "import pathlib, sys; source, pick, out = sys.argv[1:]; \
	        rows = pathlib.Path(source).read_text().splitlines(); \
	        picks = [r for r in rows if not r.startswith('#') and r.split()[1] not in ('copy', 'word')]; \
	        late = int(picks[int(pick)].split()[0]); \
	        shift = lambda r: r if r.startswith('#') or int(r.split()[0]) < late else ' '.join([str(int(r.split()[0]) + 1)] + r.split()[1:]); \
	        pathlib.Path(out).write_text(''.join(shift(r) + chr(10) for r in rows)); \
	        print(f'pick {pick} at cycle {late} and everything after it one cycle later')" \
	        '$(PICK_TRACE)' $$pick "$(V)/pick_bound_selftest/bad$$pick/$(notdir $(PICK_TRACE))" || exit 1; \
	    if $(PYTHON) scripts/trace_regression.py bound --traces $(V)/pick_bound_selftest/bad$$pick \
	        > $(V)/pick_bound_selftest/bad$$pick.log 2>&1; then \
	        cat $(V)/pick_bound_selftest/bad$$pick.log; \
	        echo "pick-bound-selftest FAIL: the bound passed a trace in which pick $$pick takes seven cycles"; exit 1; \
	    fi; \
	    grep -h "took\|TRACE FAIL" $(V)/pick_bound_selftest/bad$$pick.log; \
	done
	@echo "pick-bound-selftest PASS: the bound rejected a seven-cycle pick at each of picks $(PICK_DELAYS) and passed the unaltered trace"

# every .rst file of the repository, rendered with docutils; any warning or error fails
docs-check:
	$(PYTHON) scripts/check_rst.py

# a copy of tools/README.rst with a paragraph inside the table of tools, which the renderer must reject
docs-check-selftest:
	@mkdir -p $(V)/rst_selftest
	$(PYTHON) -c "import sys; rows = open('tools/README.rst').read().split(chr(10)); \
	    at = rows.index(next(r for r in rows if r.startswith('Tool  '))) + 2; \
	    rows.insert(at + 1, '    A paragraph that belongs below the table.'); sys.stdout.write(chr(10).join(rows))" \
	    > $(V)/rst_selftest/broken_table.rst
	@if $(PYTHON) scripts/check_rst.py $(V)/rst_selftest/broken_table.rst; then \
	    echo "docs-check-selftest FAIL: the check passed a broken table"; exit 1; \
	else echo "docs-check-selftest PASS: the check rejected a broken table"; fi

# the flow's own figures against the list of open items
gate: $(B)/metrics.txt
	$(PYTHON) scripts/ci_gate.py $(B)/metrics.txt signoff/pending --slvt-limit=$(SLVT_LIMIT)

# copies of the figures with a hold miss and too many SLVT cells, and with too many in the ECO layout's form,
# and bad copies of the layout's reports (scripts/gate_selftest.py), each of which the gate must reject
gate-selftest: $(B)/metrics.txt
	@mkdir -p $(V)/gate
	sed -e 's/^func_hold_wns_clk_core_ps .*/func_hold_wns_clk_core_ps -3.0/' -e 's/^slvt_share .*/slvt_share 0.400/' \
	    $(B)/metrics.txt > $(V)/gate/bad_metrics.txt
	@if $(PYTHON) scripts/ci_gate.py $(V)/gate/bad_metrics.txt signoff/pending --slvt-limit=$(SLVT_LIMIT); then \
	    echo "gate-selftest FAIL: the gate passed a hold miss and an SLVT share of 40%"; exit 1; \
	else echo "gate-selftest: the gate rejected the bad figures"; fi
	sed 's/^slvt_share .*/slvt_share 0.330/' $(B)/metrics.txt > $(V)/gate/bad_eco_metrics.txt
	@if $(PYTHON) scripts/ci_gate.py $(V)/gate/bad_eco_metrics.txt signoff/pending --slvt-limit=$(SLVT_LIMIT) \
	    --require=cells,slvt_share,utilization > $(V)/gate/bad_eco_metrics.log; then \
	    echo "gate-selftest FAIL: the ECO layout's gate passed an SLVT share of 33%"; exit 1; fi
	grep "^FAIL   flow_slvt_share:" $(V)/gate/bad_eco_metrics.log
	$(PYTHON) scripts/gate_selftest.py $(B) --scratch $(V)/gate/layouts$(GRADE_TAG) --gate=--slvt-limit=$(SLVT_LIMIT)
	@echo "gate-selftest PASS: the gate rejected the bad figures, an SLVT share of 33% in the ECO layout's form" \
	    "and every bad copy of the reports"
