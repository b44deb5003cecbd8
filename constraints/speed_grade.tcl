# SPEED GRADES
# clk_core is the DFI clock at 1:4 of the DRAM clock, and clk_lnk follows it, so that one flit
# per link cycle each way still carries one line per subchannel every two core cycles. The
# grade comes from SPEED_GRADE, as a Tcl or an environment variable, and is 8000 when unset.
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 8000
}

switch -- $speed_grade {
  8000 {
    set core_period 1000
    set link_period 1000
  }
  8800 {
    set core_period 909
    set link_period 909
    set pointer_bound 700
  }
  default {
    error "unknown speed grade $speed_grade"
  }
}
set fabric_period 2000

# One period of the fastest clock bounds every crossing and the wire from each reset pin
set crossing_bound [expr {min($core_period, $link_period)}]

# Two steps of a Gray pointer must never reach its synchronizer out of order. The bits launch
# and are sampled up to 80 ps apart on each side (the skew limit), so the pointer_bound of a
# grade keeps each bit's path under the period less twice that skew and the first stage's
# setup and margin (909 - 160 - 49 ps at the DDR5-8800 grade). The DDR5-8000 grade's
# constraints stay as released, with the crossing bound alone.
