# COMPACT DERIVATIVE
# Release 2.2 in the top level's outline of 149.04 x 93.15 um, with release 1.0's core margins.
set frozen_core_size {144.720 90.450}
set core_utilization 0.668
set routed_utilization {65.8 67.8}

# MEMORIES
# Eight memories stand in the first tier under the link band. The read-queue memory whose data
# leave at the east end of the egress stands in a second tier under its neighbour, 8.1 um
# below it, so that the pins facing each other across that gap can turn out to the west.
set macro_places {
  write 0   2.160 56.160 R0
  write 1  19.440 56.160 R0
  write 2  36.720 56.160 R0
  write 3  54.000 56.160 R0
  write 4  71.280 56.160 R0
  read  0  95.040 56.160 MX
  read  1 112.320 56.160 MX
  read  2 129.600 56.160 MX
  read  3 129.600 23.220 MX
}

# SPARE CELLS
# Four columns by two rows between the core's south edge and the first tier, and two groups
# in the link band, in um on the die
set spare_points {
   20.250 15.050   56.430 15.050   92.610 15.050  128.790 15.050
   20.250 42.460   56.430 42.460   92.610 42.460  128.790 42.460
   38.340 86.400  110.700 86.400
}
