# SYNTHESIS
SYNTH_TOOL := gatesyn
synth_run = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# PLACE AND ROUTE
# The layout scripts are plain OpenROAD Tcl. -no_init keeps a user's start-up file out.
PNR_TOOL := laypnr
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(2) > $(1) 2>&1

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
