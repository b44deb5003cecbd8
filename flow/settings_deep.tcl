# DEEP-QUEUE DERIVATIVE
# Release 2.2's function with 128-line queues on nine 256x64 memories. Its memory,
# ram_1w1r_256x64, is named by MACRO, since the memory's views are read before these settings.
# Frozen at RTL freeze from the first routed pass (run r32), which used 53.05% of this core.
set frozen_core_size {193.536 120.960}
set core_utilization 0.53
set routed_utilization {52.0 54.0}

# MEMORIES
# One row under the link band, the write queue west and the read queue east, mirrored, as in
# release 1.0. The two groups stand 8.86 um apart near the middle, with columns of about 15 um
# at the west and east core edges, since the groups at the core edges (run r31) left a 38 um
# channel that drew the control logic north between them and stretched the core tree.
set macro_places {
  write 0  17.280 65.070 R0
  write 1  34.560 65.070 R0
  write 2  51.840 65.070 R0
  write 3  69.120 65.070 R0
  write 4  86.400 65.070 R0
  read  0 112.320 65.070 MX
  read  1 129.600 65.070 MX
  read  2 146.880 65.070 MX
  read  3 164.160 65.070 MX
}
