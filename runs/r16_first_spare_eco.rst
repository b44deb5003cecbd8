r16: first metal-only ECO of release 2.1
========================================

Release 2.1's change was first joined to release 2.0's routed database (DEF md5
ad5c29a9...) from a patch mapped by synthesis. The patch function gives the four changed
inputs (the D pins of ``ahb_hrdata[1:0]``, input A of the start gate's AND5 and input A2 of the
OA21 that refuses writes below 0x010) from nine nets of release 2.0. Synthesis with every cell
barred but the spare cells' types gave six gates: AND2x2, XOR2x1, NAND2x1 and three OR2x2.
The stage (commit ae6ea54) gave each gate the nearest group with a free cell of its type:

::

   used 4   spare_4_and2x2_0         AND2x2_ASAP7_75t_R     _03_     24.6 um
   used 4   spare_4_xor2x1_0         XOR2x1_ASAP7_75t_R     _04_     23.7 um
   used 4   spare_4_or2x2_0          OR2x2_ASAP7_75t_R      _05_     24.2 um
   used 0   spare_0_or2x2_0          OR2x2_ASAP7_75t_R      _06_     49.7 um
   used 4   spare_4_nand2x1_0        NAND2x1_ASAP7_75t_R    _07_     22.7 um
   used 5   spare_5_or2x2_0          OR2x2_ASAP7_75t_R      _08_     63.6 um
   eco: 6 gates on spare cells, 18 changed nets (6 new, 12 with wires destroyed)

Each group holds one OR2x2, so the second and third OR of the refusal came from groups 0 and
5. The 18 changed nets (six new, nine tapped, three tie nets) took 564 um of wire on M2 to M4
(10 um on M2, 185 on M3, 368 on M4) in the scratch session, with no router marker. A first
pass of that session kept only the held nets' shapes inside a window 20 um around the changed
nets' pins, and its final check counted 39 markers on held nets cut at the window's edge; the
second pass kept every shape of a net that reaches into the window and closed with none.

Timing and checks
-----------------

The flow's timing of every mode and corner matched release 2.0 within 0.2 ps. The clk_fab
group's worst setup at SS fell from +476.6 to +404.6 ps (flow constraints), on the new path
from ``ahb_hwdata[1]`` through the start of a command and the two distant ORs to
``ahb_hresp`` (+415.5 ps in the sign-off's func mode). A sign-off run with ``--only
frozen,goals,equiv,rtl,routing,structure`` passed frozen (17 items, with V4 to M9 held),
equiv, rtl, routing and structure; goals could not be judged without the bench's figures, but
gave 0 cells added, removed, moved and resized and 18 nets rerouted.

Review and decision
-------------------

The review of the specification's release 2.1 section (design review rows 30 to 41) found the
mapping spread over three groups (row 30) and the new ``ahb_hwdata`` path that the timing
section left out (row 31). Group 4 alone can hold the patch with a NOR2, an inverter and a
second NAND2 in place of two OR2x2, at the same depth. We therefore mapped the patch by hand
onto group 4's free cells (run r17) and dropped the synthesis step. The layer comparison, the
before-and-after table and the project's checks were not run on this layout.
