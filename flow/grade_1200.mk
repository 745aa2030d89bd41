# the 1,200 MHz grade: its names, folders, constraints and limits, and the flow settings in which it differs
# from release 1.0's 1,120 MHz grade (flow/settings.mk)
GRADE_NAME = csi_engine_1200
GRADE_TAG = _1200
CORE_PERIOD_SDC = constraints/csi_engine_1200.sdc
GRADE_SDC_FILES = constraints/csi_engine_1200.sdc constraints/csi_engine_1200_func.sdc constraints/csi_engine_1200_shift.sdc
# the bench's design file at the grade's period, written by make, and the grade's own baselines
GRADE_DESIGN = build/design_1200.json
TRACE_BASELINE = tests/baseline_1200
ECO_BASELINE = tests/baseline_eco_1200

# budgets of the finished trees: 10% and half of the core period
CLOCK_SKEW_MAX = 83
CLOCK_LATENCY_MAX = 416

# release 1.0's outline: a die of 388.80 x 196.56 um less the margin on each side
FP_CORE_SIZE = 384.48 192.24

# steps of make signoff before the flow: the 1,120 MHz base layout, whose outline and pins the sign-off
# compares; and after the ECO layout: both DEFs' signed-off sums
GRADE_STEPS = grade-reference
GRADE_ECO_STEPS = layout-defs

# the registers of the ECO's budget path whose loads the patch doubles: cand_word[4] of each point
PATCH_LOAD_FLOPS = u_pursuit.g_point*.u_point.cand_word\[4\]*

# Hold after routing: with release 1.0's margin of 6 ps the grade's first layouts ended at +0.1 ps at FF on
# the extracted wires (an SRAM write-data input, which global routing had read at +6.2 ps), and a margin of
# 12 ps in repair left +0.8 ps after about 700 more hold buffers, so repair on the extracted wires takes the rest.
EXTRACTED_HOLD_MARGIN = 5

# the four-state check at the grade's period, with both resets held for the specification's minimum of 64 ns,
# 77 core cycles at 833.333 ps (the locked bench holds the core reset for 72 core cycles, 59.9 ns here)
XCHECK_ARGS = +period_ns=$(CORE_PERIOD_NS) +reset_core_cycles=77
