# STAGES
# The synthesis script runs unchanged, with synthesize told to keep its inner stages as
# hints for the equivalence checker. The stages do not change the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(STAGES_DIR) {*}$args
}

source tools/synth.tcl
