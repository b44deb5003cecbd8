r01: trial placement
====================

The first synthesis of the full RTL at ``LANES`` = 8 gave 26,234 cells, 6,605 flip-flops
and 3,815 um2 of standard cells, against the plan's estimate of 48,000 cells and 7,100 um2.

==================== ======= ======= ==========
Unit                 Cells   Flops   Area (um2)
==================== ======= ======= ==========
chipkill_decoder     11,937  2,556   1,641.9
merge_encoder        4,029   1,306   733.0
slice_control        3,347   842     483.9
link_egress          2,049   839     346.4
error_counters       958     323     148.1
link_ingress         702     389     158.5
ahb_registers        585     211     99.0
top (port buffers)   1,656   0       78.8
==================== ======= ======= ==========

Flip-flops by domain: 5,159 core, 1,233 link, 213 fabric.

What it decided:

* ``LANES`` stays at 8. At 4 lanes the decoder alone loses about 3,100 cells, which moves
  the count further from 48,000. The shortfall comes mostly from the shared merge and
  encoder (one half-line a cycle instead of two) and from the plan's flip-flop estimate
  (8,500 against 6,605). Nothing was added to reach a size.
* The outline formula gives a core of 161.568 by 100.980 um. The nine memories take
  153.6 um of that width, so each group sits flush with its core edge and leaves a 6.3 um
  channel between the groups. The floorplan stage fails if the channel drops below 4.32 um.

Placed timing at SS with ideal clocks, scan flip-flops, clock gates and the derates:

========== ========= =======
Group      WNS (ps)  TNS (ps)
========== ========= =======
clk_core   +60.7     0
clk_lnk    +192.7    0
clk_fab    +711.7    0
========== ========= =======

The worst core path ran from the merge register to the encoder register.
Global routing was estimated without overflow (15% usage, tightest tile 114%).
