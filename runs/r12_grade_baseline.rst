r12: release 1.1 timed at the DDR5-8800 grade's clocks
======================================================

Release 1.1's routed database (``build/eco/pnr/7_eco``, routed DEF md5 8ee4374a...) was
timed against the shared mode constraints with ``SPEED_GRADE=8800`` (``clk_core`` and
``clk_lnk`` at 909 ps, every crossing bounded at 909 ps), with no flow, by
``make grade_baseline``. It runs ``scripts/failing_paths.tcl`` on the flow's extracted
parasitics in every mode at SS, TT and FF, one session each, and sorts the failing endpoints
into classes by the unit or port at each end, with the worst path of each class in full.
The same database was also timed with the DDR5-8000 constraints, for comparison.

Result
------

Only functional mode at SS fails, in setup. Hold is met in every mode at every corner, and
the test modes, on the 10 ns ``test_clk``, keep over 4.4 ns of setup slack.

::

   mode func at SS, parasitics extracted from the routing (build/eco/pnr/7_eco.spef)

   setup: 31 endpoints under 0 ps in 8 classes
   endpoints   worst_ps   total_ps holds  hold_ps  class
         22      -44.8     -649.4     2    224.7  lnk_in_data -> u_link_ingress.wq_wr_row
          2      -29.9      -48.4     2    221.9  lnk_in_be -> u_link_ingress.wq_wr_row
          1      -21.9      -21.9     3    207.0  sch_kind -> u_slice_control.rmw_slot
          2      -13.1      -24.3     0      0.0  u_merge_encoder.s4_data_q -> u_merge_encoder.s5_beats_q
          1      -12.9      -12.9     1     32.0  dfi_rddata_valid -> u_chipkill_decoder.u_pipeline_gate.u_icg
          1       -2.9       -2.9     3    200.7  sch_kind -> u_slice_control.u_reservation_table.rq_port_busy
          1       -0.4       -0.4     0      0.0  u_merge_encoder.dfi_wrdata_q -> dfi_wrdata
          1       -0.1       -0.1     3    174.6  sch_kind -> u_slice_control.u_reservation_table.wq_port_busy

``holds`` and ``hold_ps`` count the hold repair's cells on the worst path of each class and
their delay at SS. Timed with the DDR5-8000 constraints, the same endpoints have exactly 91 ps
more slack each (``lnk_in_data`` +46.2, ``sch_kind`` +69.1, ``dfi_rddata_valid`` +78.1,
encoder +77.9, ``dfi_wrdata`` +90.6 ps), so the period alone makes the difference. The
release's sign-off figures of run r06 are 8 to 13 ps better than these less 91 ps, because
they come from release 1.0's layout and the sign-off's own extraction.

Causes
------

* Link inputs to the write-queue row. The 24 failing endpoints are parity bits. The worst
  (``lnk_in_data[124]`` to parity bit 303) runs through the input buffer (20 ps), an HB4xp67
  delay cell ahead of the fan-out to data and parity (135 ps), two full-adder cells that
  synthesis used for the parity XORs at 1 GHz (206 ps) and an HB3xp67 (90 ps). The direct
  data bits keep about 230 ps of slack with their own two delay cells.
* ``sch_kind`` to ``rmw_slot`` and the reservation table: five gates and three delay cells
  (HB2, HB1 and HB4, 207 ps), one of them ahead of the fan-out.
* ``dfi_rddata_valid`` to the decoder's clock-gate enable: the gate's clock pin is at
  124 ps, 177 ps before the mean arrival, because the gate drives the decoder's whole pipeline
  bank. The enable passes a delay cell (32 ps), a weak input buffer (46 ps) and a five-input
  OR (87 ps), and the gate's setup is 44 ps.
* Encoder stage 4 to 5: ten levels of GF products and sums, with no hold cell.
* One DFI output, by 0.4 ps.

Why a direct input needs hold delay
-----------------------------------

The port budgets count from the mean clock arrival, so the input delay's reference is a
register at the mean. For hold at FF that reference is derated early and the port register's
clock late. For ``lnk_in_data[3]`` to the row register, with no logic between:

================================================ ========
Item at FF (ps)                                  Value
================================================ ========
reference register's clock (early)               148.1
row register's clock behind its flit gate (late) 182.4
hold uncertainty and hold time                   14.8
required data arrival after the reference        49.2
input pin and buffer                             15.9
needed from hold cells                           33.3
given by HB3xp67 and HB2xp67                     54.3
hold slack                                       +21.1
================================================ ========

The 34 ps between the two clocks is the 5% derate on each side of about 165 ps of insertion
(16 ps) and the row register's place behind its flit gate, later than the mean. Repair met
the 33 ps with two delay cells of 54 ps, the smallest pair within its 10 ps margin. At SS the
same two cells take 137 ps (2.2 times, as a buffer's delay also grows), which the direct data
bits can spare. The 220 ps on the failing link endpoints come from the parity bits, which share
the delay cell placed ahead of the fan-out and carry a second one of their own. A nonzero
minimum input delay would remove the need, but the locked budgets fix it at zero.

What follows
------------

The grade is laid out from its own netlist, synthesized at 909 ps, which leaves the parity
off the full-adder cells (run r13). No RTL change is needed for any class.
