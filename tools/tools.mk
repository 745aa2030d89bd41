SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# how each step is started
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit
PICTURE_RUN = openroad -exit
SIGNOFF_RUN = signoff run

# options the open flow does not have, passed to the flow's commands
export CTS_EXTRA_ARGS = -max_skew $(CTS_MAX_SKEW)

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)

# the tools' own messages that a run record quotes
EXCERPTS_RUN = tools/excerpts.sh

# four-state simulation, compiled and run in one call
SIM_RUN = $(SIM_TOOL) sim

# netlist against the RTL, with the reference and job written by the script
EQUIV_RUN = tools/equiv.sh

# the ECO's changes to existing registers, mapped alone
ECO_DELTA_RUN = $(SYNTH_TOOL) tools/eco_delta.tcl

# a netlist against another, for the ECO layout against the resynthesized patched RTL
EQUIV_NETLISTS_RUN = tools/equiv_netlists.sh
