r036: the derivative's layout, sign-off and power
=================================================

The derivative ``rosefinch_2k`` was laid out by the block's scripts with
its own settings (``flow/settings_rosefinch_2k.tcl``) from the RTL of
commit 79f245b, and signed off with its own limits. Its row of four,
``rosefinch_2k_row``, was laid out and signed off on the block's models and
timed flat. The main line's layout was rebuilt by the same scripts and is
byte-identical to release 3.0's at every stage.

Floorplan and pins
------------------

The netlist's 389,635 um2 of cells (scan flip-flops at their plain size)
and 877,805 um2 of SRAM size the die at 53%: 906.24 x 2,717.82 um
(height/width 2.99901), 2,462,985 um2 against the goal of 2,477,000 um2,
and a core of 886.08 x 2,695.14 um. LB0 stays at the south end with its
pins up; C0 above it is 781.4 um tall and holds the bus pins; LB1 faces C0
from the north, back to back with REF0, whose pins face C1. The spine
beside both LB strips is 101.3 um wide, 91.3 um after the halo.

The pins are held from release 3.0's abstract by their offsets, as the
main line's are; the bus pins move as one 8.82 um down so that they stay
centred in C0, at the same offset on both edges. ``make DESIGN=rosefinch_2k
pin-compat`` finds 345 pins with release 3.0's names, edges, layers and
order, and names the die, the bus offsets and the supply stripe count (13
VDD and 12 VSS against 12 and 11) as the expected differences.

Nets past LB1
-------------

``make spine-crossings`` counts the signal nets with pins both south and
north of a strip. Beside release 3.0's REF0 there were 139 (r035); beside
the derivative's LB1 there are 149 on 370 Metal2 and Metal4 tracks outside
the trunk, 40.3%, within half (44.2% outside every clock net, 50.3% if the
supply vias are also taken off). 115 of them run in the spine, 34 in the
margin east of the strip. The memory test's command and result chain is
the largest group (41), then the window formers (29) and the back end and
finalize (26). The column stream is 15 nets. Global routing ended without
overflow and detailed routing with no violation, so no logic was moved.

Placement and tree
------------------

=========================  ======================  =======================
Stage                      rosefinch_2k            rosefinch (3.0, r031)
=========================  ======================  =======================
Placed, worst setup        -1.84 ns (reset         -0.19 ns
                           recovery)
After the tree, setup      +0.119 ns               as r031
Final (router RC), setup   +0.194 ns               +0.180 ns
Final, hold at fast        +0.103 ns               +0.104 ns
Cells routed               30,035                  28,616
Delay cells                634 (94 before BIST     666 (84)
                           inputs)
=========================  ======================  =======================

Placement's worst paths were the reset's recovery arcs through the
synthesized reset buffers, now stretched over a die 170 um taller (-1.84
ns to the candidate generator), and C0's collar compare, which now picks
between two banks' capture registers 780 um apart (-1.28 ns). The tree's
repair met both; the data paths after the tree keep +0.119 ns. Against the
freeze rule of about 5% of the period at placement, the derivative was
frozen on the tree's figure, because the placed figure is that of
unrepaired reset and test paths; ``3_place_wns.rpt`` holds it.

Both LB banks lead their capture registers. LB0's clock pin went one
buffer up the tree and arrives at 2.148 ns on the tree's estimate, against
its capture registers from 2.413 ns. LB1's stayed on its leaf, because the
hub above would have put it at 1.835 ns, under the skew window's floor of
2.089 ns; it arrives at 2.325 ns against its capture registers from
2.393 ns, a lead of about 0.07 ns against LB0's 0.27 ns. LB1's read is the block's worst path at sign-off,
+0.205 ns.

Sign-off
--------

``signoff run signoff/rosefinch_2k.toml --record``: 29 checks passed, and
the power goal is open (SIGNOFF OPEN). ``rosefinch_2k_row``: 28 passed,
levels open because the block is.

=====================================  =====================  ===================
Figure                                 rosefinch_2k           rosefinch (r031)
=====================================  =====================  ===================
Setup, slow (worst path)               +0.205 ns (LB1 read)   +0.176 ns (LB read)
Hold, fast                             +0.098 ns              +0.101 ns
Insertion, skew, port spread, slow     2.459, 0.430, 0.258    2.363, 0.394, 0.183
Liberty arcs, slow / typ / fast        0.89, 0.83, 0.74%      1.29, 1.20, 1.05%
IR drop, block, VDD / VSS              0.096 / 0.117%         0.092 / 0.120%
IR drop, block and row together        0.198 / 0.233%         0.183 / 0.228%
Power at the workload                  42.829 mW              37.979 mW
Throughput                             16.251 Mpixel/s        16.251 Mpixel/s
Mutants, block                         27 of 30, 17 of 20     26 of 30, 17 of 20
Mutants, row                           27 of 30, 18 of 20     27 of 30, 19 of 20
Coverage, block and row                100% / 99.74%          100% / 99.73%
Row on the models, setup / hold        +1.896 / +0.156 ns     +1.762 / +0.175 ns
Row flat, setup slow / hold fast       +0.205 / +0.098 ns     +0.175 / +0.101 ns
Row port paths against flat            3% / 4% of the limit   3% / 5%
Row power                              171.87 mW              152.35 mW
=====================================  =====================  ===================

Power
-----

The derivative draws 42.829 mW at its workload on 2,048-pixel rows, 1.829
mW over the goal of 41.0 mW, which stands open in ``signoff/pending``.
``make DESIGN=rosefinch_2k power-breakdown``:

=============  =======  ==========  ======
Group          2k (mW)  3.0 (mW)    Change
=============  =======  ==========  ======
Clock network  8.156    7.435       +0.72
Registers      13.700   12.802      +0.90
SRAMs          15.918   13.515      +2.40
Logic          5.055    4.227       +0.83
=============  =======  ==========  ======

The SRAMs carry most of it, and the cause is the function, not the second
bank: each LB bank draws 0.213 mW, together what LB drew alone (0.440 mW).
REF0 to REF3 and PEND1 are read in 91.6% of cycles on 2,048-pixel rows
against 83.6% on 1,024-pixel rows, because a candidate is scored only if
its column lies in the pixel's own row, and a longer row leaves fewer
pixels whose candidates fall off its start. More scoring also keeps the
back end's clock gates open longer (its registers 3.380 mW against 3.066)
and its logic busier. The plan assumed release 3.0's accesses a pixel
(2.52 nJ); the derivative needs 2.64 nJ. The new parts themselves cost
little: LB1's capture register and the bank select (0.33 mW more in the
line buffer's free-clock registers) and LB1's clock branch.

No attempt to reduce the power was made in this release. Measures that the
breakdown points to are a clock gate on each LB bank's capture register
(about 0.6 mW, since each bank is read in 9.2% of cycles), and the same on
PEND0's (0.15 mW); together they do not close the gap.

Memory test power: LB0's phase 33.158 mW, LB1's 32.569 mW and the whole
test 29.505 mW, each below the workload's 42.829 mW, with a static drop of
0.098% on VDD and 0.119% on VSS in each window (``make DESIGN=rosefinch_2k
test-power``).

What was not run
----------------

Nothing was tried to reduce the derivative's power. The row's sign-off is
open only because the block's is. The kit's LVS outside sign-off and the
release runs are in r037.
