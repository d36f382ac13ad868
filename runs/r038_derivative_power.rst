r038: the derivative's power at its workload
============================================

The derivative ``rosefinch_2k`` drew 42.829 mW at its workload on
2,048-pixel rows against the goal of 41.0 mW (r036). This run looks for
the power in the breakdown of that layout, tries measures on the same
placement, and signs off the one that was kept: the tree builder's leaf
buffers are ``sg13g2_buf_2`` in the derivative (commit d541347). The RTL
stays frozen at 79f245b; the main line's layout is byte-identical to
release 3.0's, its GDS sha256 still ``db1c215d795e191f``.

Where the power is
------------------

The SRAMs draw 15.918 mW, and all but 0.9 mW of it is the reads that the
function needs: REF0 to REF3 and PEND1 are read for every scored candidate
(91.6% of cycles), each read at a distinct address. The free-clock
registers of the through pipes (2.88 and 0.81 mW) pass every bit of both
buses in exactly three cycles, which the interface promises, so they take
a clock in every cycle. That leaves the clock network (8.156 mW), whose
largest part was the tree builder's leaf buffers: 663 ``sg13g2_buf_8`` at
4.074 mW, 2.526 mW of it their own internal power, and the inputs of the
clock buffers and gates another 0.848 mW.

Probes and trials
-----------------

Each trial started from the layout of r036 at its placement, ran the tree,
routing, clock ECO and fill in a worktree of its own, and was measured by
``signoff run signoff/rosefinch_2k.toml --only power`` with its own
``--out``; windows and slacks are the flow's own (router extraction), and
leaves are the tree builder's count of ``clk`` leaf buffers.

====  ============================================  =========  =========  ==========================
      Change                                        Leaves     Power mW   Timing, clock (flow)
====  ============================================  =========  =========  ==========================
r036  ``sg13g2_buf_8`` leaves, clusters of 8        700        42.829     setup +0.194, hold +0.103
P1    clusters of 16; of 20 with a 0.15 ns slew     697; 699   not run    leaves bounded at 8 pins
      aim
P2    clusters of 16 within 100 um; of 24 within    901; 788   not run    more leaves, not fewer
      140 um with a 0.12 ns aim
T1    leaf cell ``sg13g2_buf_4``                    861        41.465     setup +0.156, hold +0.086,
                                                                          insertion 2.463, skew 0.489
T2    leaf cell ``sg13g2_buf_2`` (kept)             905        40.584     setup +0.129, hold +0.079,
                                                                          insertion 2.539, skew 0.390
T3    RTL: capture registers of LB0, LB1 and        698        41.381     setup +0.202, hold +0.101,
      PEND0 clock-gated by the read of the cycle                          insertion 2.425, skew 0.474
      before (tree as r036)
====  ============================================  =========  =========  ==========================

* P1 and P2 stopped after the tree. The builder's clusters do not grow,
  because the Liberty's default fanout limit is eight and every leaf stays
  within it (its fanout counts top at eight pins); a tighter diameter only
  splits them further. Raising the limit would ease a rule of the library,
  so it was not tried.
* T1 and T2 keep the limit and make each leaf smaller. ``sg13g2_buf_2``
  drives eight clock pins at up to 0.165 ns of slew on the tree's estimate,
  and the smaller cells need more leaves (905 against 700) because the
  builder splits clusters whose wire it cannot drive at its slew aim.
* T3 changes shared units after the freeze: a clock gate in the SRAM
  wrapper, enabled by a register of the read of the cycle before, on LB0's,
  LB1's and PEND0's capture registers (each read in 9.2% and 12.2% of
  cycles), selected by a parameter that the main line leaves off; its
  synthesized netlist stayed byte-identical. The derivative's netlist grew
  by 342 um2 and was laid out in the frozen outline. It saved 1.448 mW
  (clock network 7.630, registers 13.037, logic 4.797 mW), short of the
  goal alone. It was not kept, because T2 meets the goal without an RTL
  change after the freeze.

Sign-off of T2
--------------

``make PRODUCTS=rosefinch_2k signoff SIGNOFF_FLAGS=--record`` on commit
d541347 with ``signoff/pending`` emptied: 24 of 24 steps passed, SIGNOFF
PASS for ``rosefinch_2k`` (30 checks) and ``rosefinch_2k_row`` (29
checks), in about 40 minutes. ``runs/signoff.csv`` holds the new figures.

=====================================  ======================  ======================
Figure                                 rosefinch_2k, r038      rosefinch_2k, r036
=====================================  ======================  ======================
Power at the workload                  40.584 mW               42.829 mW
Clock network, registers               6.095, 13.607 mW        8.156, 13.700 mW
SRAMs, logic                           15.918, 4.963 mW        15.918, 5.055 mW
Setup, slow (worst path)               +0.134 ns (LB0 read)    +0.205 ns (LB1 read)
Hold, fast                             +0.077 ns               +0.098 ns
Insertion, skew, port spread, slow     2.500, 0.396, 0.226     2.459, 0.430, 0.258
Cells routed, cell area                30,024, 530,023 um2     30,035, 539,096 um2
Delay cells (before BIST inputs)       733 (95)                634 (94)
Liberty arcs, slow / typ / fast        0.89, 0.83, 0.76%       0.89, 0.83, 0.74%
IR drop, block, VDD / VSS              0.092 / 0.099%          0.096 / 0.117%
IR drop, block and row together        0.188 / 0.209%          0.198 / 0.233%
Row on the models, setup / hold        +1.928 / +0.126 ns      +1.896 / +0.156 ns
Row flat, setup slow / hold fast       +0.134 / +0.099 ns      +0.205 / +0.098 ns
Row port paths against flat            3% / 4% of the limit    3% / 4%
Row power                              162.89 mW               171.87 mW
Test power, LB0 / LB1 phase / whole    31.650, 31.054, 28.001  33.158, 32.569, 29.505
Nets past LB1 on the spine's tracks    147 on 370, 39.7%       149 on 370, 40.3%
Mutants, coverage                      as r036                 block 27/30, 17/20
=====================================  ======================  ======================

The leaves' part of the clock network fell from 4.074 to 2.319 mW (851
leaf buffers, 0.822 mW internal), and the inputs that the level above
charges from 9.71 to 6.10 pF. LB0's capture registers are now the latest
sinks (2.500 ns); both LB clock pins lead their capture registers by about
0.13 ns on the tree's estimate (LB1's by 0.07 ns in r036). The slower
leaves cost 0.07 ns of setup on LB0's read and add hold delay cells
(733 against 634), 95 of them before BIST inputs. Every other check is as
in r036: mutant survivors block 18, 26, 31, 92, 97, 103 and row 1, 13, 23,
103, 115, coverage 100% and 99.74%. The pictures
``doc/images/rosefinch_2k_routed.png`` and
``doc/images/rosefinch_2k_row_routed.png`` are of this layout.

What was not run
----------------

T3's layout was not signed off beyond its power. The kit's LVS outside
sign-off and the release runs of the derivative are in r039.
