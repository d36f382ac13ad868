r007: whole sign-off of the block passes
========================================

After the record row was written (r006) and its open item removed, a whole
run of ``signoff run signoff/rosefinch.toml -j 8`` on the layout of r006,
with the files of commit c287091, gave SIGNOFF PASS. Its report lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  crossings    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  bench        14 of 14 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 74 s
   PASS  corners      12 of 12 items passed, 74 s
   PASS  slack        39 of 39 items passed, 74 s
   PASS  macros       11 of 11 items passed, 105 s
   PASS  clocks       16 of 16 items passed, 153 s
   PASS  constrained  19 of 19 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  sdc          21 of 21 items passed, 157 s
   PASS  power        4 of 4 items passed, 158 s
   PASS  routing      6 of 6 items passed, 219 s
   PASS  gatesim      20 of 20 items passed, 244 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  lvs          11 of 11 items passed, 283 s
   PASS  rtl          7 of 7 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 373 s
   PASS  drc          3 of 3 items passed, 835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mpixels_per_s=14.376 bench_cycles=60047 synth_cells=20242 die_area_um2=2.1164e+06 core_area_um2=2.0472e+06 cell_area_um2=4.827e+05 wire_length_um=1.5875e+06 power_mw=34.665 period_ns=8.695 setup_slack_ns=1.0579 hold_slack_ns=0.050827 timed_endpoints=24690 exceptions=10 excepted_endpoints=9742 max_delays_ns=33.695
   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took about 14 minutes, most of it the kit's DRC deck. Notes that
the run printed, and what they leave out:

* equivalence and the RTL check compare with ``scan_en`` and ``scan_mode``
  at 0; the scan chains are checked by ``make check-scan`` instead.
* the RTL check proves 14,299 of 14,568 points and rests the remaining 269
  (the residual filters' sums) on 20,000 random cycles.
* power comes from a run without cell delays, so glitch power is left out.
* the ``shift`` mode is not searched for crossings, because it only shifts
  the chains.
* the RC corners are the kit's nominal rules scaled by 1.12 and 0.88.

The project's own checks on the same layout, with the sign-off run's
extracted slow-corner parasitics:

=============================  =======================  ========  ======
Check                          Measured                 Limit     Result
=============================  =======================  ========  ======
scan shift, eight chains       574 x 6, 569, 80         shifts    pass
no output unknown after reset  165 outputs, 160 cycles  none      pass
clock insertion, slow          2.389 ns                 2.7 ns    pass
skew, registers and SRAM pins  0.603 ns                 0.6 ns    fail
port register spread           0.069 ns                 0.4 ns    pass
starting utilization           52.92%                   53% +- 2  pass
bus bits through three flops   124 of 124               all       pass
Liberty arcs, slow, typ, fast  2.70, 2.73, 2.65%        3%        pass
IR drop of both levels         no row report            3%        fail
=============================  =======================  ========  ======

Skew misses by 3 ps when the SRAM clock pins count: the earliest sink is
PEND0's port A clock at 1.786 ns and the latest a window register in C2 at
2.389 ns. The router's own estimate read 0.582 ns, and the sign-off
command's skew, which counts registers only, is within its bar. The miss
is listed as open; a clock ECO that delays the SRAM branch is the next step.
