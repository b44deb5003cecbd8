r05: sign-off pass
==================

The testbench answered the survivors of r04, and the whole sign-off ran again on the same
routed database, this time recording its figures in ``runs/signoff.csv``.

::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chipkill_slice: 30 passed; not applicable: frozen, antenna, levels, record

========================= =========== ===========
Figure                    r04         r05
========================= =========== ===========
mutants caught, all       27 of 30    29 of 30
mutants caught, control   19 of 20    20 of 20
lines / branches covered  99.4 / 98.5 99.4 / 98.5
========================= =========== ===========

The layout figures are those of r04: setup slack +34.0 ps (func, SS), hold slack +7.9 ps
(FF), clock skew 41.2 ps, port skew 12.9 ps, IR drop 0.74%, power 41.8 mW on the workload.

The project's own checks on the same database (``make checks``): scan shift through all 16
chains, every control output known for 400 core cycles after reset at three seeds, the
routed netlist equivalent to the RTL, TT hold +16.8, +14.8 and +14.8 ps in the functional,
shift and capture modes, hold cells 3.62% of the cell area, SLVT 0.14% of the cells,
utilization 52.76% at 1.6000:1, skew 17.8, 10.6 and 9.3 ps and insertion 295, 282 and
292 ps for the core, link and fabric trees.

The survivor left is the write-queue read port's clock gate held open. The memory reads
only when its own read enable is high, so the extra clock edges change nothing at any port.

``make signoff`` in a fresh clone of commit 8081932, with nothing built, rebuilt the layout
in the same figures and gave SIGNOFF PASS again, with the recorded figures within their
bounds (record 19 of 19) and the own checks passing.
