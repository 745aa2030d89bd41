# release 1.0's 1,120 MHz grade: its names, folders, constraints and limits; flow/settings.mk holds its settings
GRADE_NAME = csi_engine
GRADE_TAG =
# the file that sets the core period, and the grade's own constraint files beside the modes' shared ones
CORE_PERIOD_SDC = constraints/csi_engine_period.sdc
GRADE_SDC_FILES =
# the bench's design file and the cycle-exact baselines
GRADE_DESIGN = design.json
TRACE_BASELINE = tests/baseline
ECO_BASELINE = tests/baseline_eco

# steps of make signoff before the flow: none; and after the ECO layout: both DEFs' signed-off sums
GRADE_STEPS =
GRADE_ECO_STEPS = layout-defs

# the four-state check's clock and reset: its defaults, 892 ps and 64.1 ns
XCHECK_ARGS =
