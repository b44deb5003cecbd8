# DEEP-QUEUE DERIVATIVE
# Release 2.2's function with 128-line queues on nine 256x64 memories. Until RTL freeze the
# core follows the netlist's area by the outline formula, at 53% and 1.6:1.
if {$macro_name ne "ram_1w1r_256x64"} {
  error "the deep-queue derivative is built on ram_1w1r_256x64, not $macro_name"
}
set frozen_core_size {}
set core_utilization 0.53
set routed_utilization {52.0 54.0}
