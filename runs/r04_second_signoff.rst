r04: second whole sign-off, after the testbench and RTL freeze
===============================================================

The layout was rebuilt from the frozen RTL (the three testbench fixes and the Gray pointer
assertions) on the frozen outline, and the whole sign-off ran with the eleven testbench
runs. 30 checks passed, and only ``record`` failed, because no figures had been recorded.

::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/clock_gate.sv:9: u_slice_control.wq_rd_en stuck at 1 ...
           note: survivor 29 (all): rtl/chipkill_decoder.sv:179: bit 6 of '^ (lane_error_value[...
           note: survivor 91 (control): rtl/reset_sync.sv:13: u_rst_fab_sync.first_q is never reset
   PASS  faults       1 of 1 items passed
   ERROR record       error run: runs/signoff.csv has no row for chipkill_slice

============================ ================ ================
Figure                       r03              r04
============================ ================ ================
setup slack (func, SS)       +34.8 ps         +34.0 ps
hold slack (FF)              +5.7 ps          +7.9 ps
hold slack (TT)              +8.4 ps          +15.7 ps
clock skew                   44.7 ps          41.2 ps
port skew                    16.4 ps          12.9 ps
IR drop                      0.74%            0.74%
lines / branches covered     94.2% / 92.2%    99.4% / 98.5%
mutants caught (all, control) 73% / 70%       90% / 95%
hold cells (own script)      4.11%            3.62%
cell area                    4,793.9 um2      4,790.7 um2
============================ ================ ================

The four surviving mutants went to the testbench for better tests: a correction lane that
cannot correct error values with bit 6 set, a fabric reset synchronizer that releases one
edge early, the fabric copies of the counters, and the write-queue read port's clock gate
held open.
