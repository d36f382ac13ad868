r040: power recovered on the 4.0 footprints (release 4.1)
=========================================================

Release 4.0 left the derivative 0.416 mW under a goal of 41.0 mW, reached
at its clock leaves, and both products' worst path was LB's read into a
capture register placed away from its pin. The goal is now at most
40.0 mW for both products (review case DR-27). This run records the
measures, each product's leaf trials and the sign-off of the new layouts
in the working tree, on the footprints of release 4.0.

Measures
--------

* RTL (commit 00ef1c1): the capture registers of LB (LB0 and LB1) and
  PEND0 are clocked through one gate for each eight neighbouring pins,
  enabled by a register of the port's read strobe, functional or BIST.
* Capture registers at their pins: placed before global placement in the
  first rows under their own data pins and kept there. No capture net is
  buffered in either product, against 71 of 256 in the main line and 133 of
  320 in the derivative in release 4.0.
* Clock gates by channel: after the stitch's incremental placement each
  gate with registers in two channels is cloned, one gate a channel, and
  every gate is placed beside its registers (11 gates split into 16 clones
  in the derivative, 9 in the main line on the final layouts).
* Logic-only spare groups of nine cells fill the channels until every
  register has a group within about 100 um.
* Leaf buffer chosen on each product's layout (below).

Power by measure, at the workload, from ``signoff run --only power`` on
each layout (the RTL-only rows on release 4.0's flow with the new RTL):

============================================  ===========  ===========
Layout                                        rosefinch    rosefinch_2k
============================================  ===========  ===========
Release 4.0                                   37.979 mW    40.584 mW
New RTL, release 4.0's flow and leaves        37.923       39.634
All measures, ``sg13g2_buf_8`` leaves         37.684       40.858
All measures, ``sg13g2_buf_4`` leaves         36.632       40.008
All measures, ``sg13g2_buf_2`` leaves         36.162       39.410
============================================  ===========  ===========

In the main line the capture gates took 0.43 mW from the registers on the
first layout, but its repair and hold cells came out 0.42 mW higher on
that placement, so the RTL alone read 0.056 mW less. Release 4.0's
derivative already had ``sg13g2_buf_2`` leaves.

Leaf trials
-----------

Each trial laid the product out from its synthesized netlist with one leaf
cell and was judged by ``signoff run --only power,slack,clocks``, ``make
lb-lead`` and ``make hold-cells``:

==============  ============  =========  =========  ===========  ============
Product         Leaf          Power mW   Setup ns   Hold ns      Delay cells
==============  ============  =========  =========  ===========  ============
rosefinch       buf_8         37.684     +0.327     -0.008 FAIL  589 (87)
rosefinch       buf_4         36.632     +0.301     +0.066       625 (103)
rosefinch       buf_2         36.162     +0.401     +0.106       559 (87)
rosefinch_2k    buf_8         40.858     +0.307     +0.103       613 (86)
rosefinch_2k    buf_4         40.008     +0.309     +0.101       662 (75)
rosefinch_2k    buf_2         39.410     +0.350     +0.058       668 (85)
==============  ============  =========  =========  ===========  ============

Delay cells before BIST memory inputs are in parentheses. ``sg13g2_buf_2``
draws the least power in both products, gives the main line its best setup
and fewest delay cells, and is the only leaf that meets 40.0 mW in the
derivative, so both products use it.

LB's clock lead
---------------

``make lb-lead`` reads each LB bank's worst read on extracted parasitics
(the sign-off run's where it is newer than the layout). The report's clock
lines put the late arrival at LB's pin against the early arrival at the
capture register, and the common branch's pessimism comes back as the
reconvergence credit, so the lead that the check uses is the sum. On
release 4.0's sign-off parasitics:

::

  lb lead: u_front_end.u_line_buffer.u_lb.u_macro clock pin 2.068 ns (late), worst read into
    u_front_end.u_line_buffer.u_lb.read_data[4]$_DFF_P_, its clock 2.076 ns (early), lead 0.007 ns,
    0.151 ns with the common branch's credit of 0.144 ns, slack 0.175 ns     (main line)
  lb lead: ... u_lb.u_macro ... lead -0.024 ns, 0.121 ns with ... 0.145 ns, slack 0.134 ns   (LB0)
  lb lead: ... u_lb1.u_macro ... lead 0.021 ns, 0.195 ns with ... 0.173 ns, slack 0.271 ns   (LB1)

The tree aims on mean arrivals (0.18 to 0.26 ns of lead in the main line's
trunk log). LB's pin and its capture registers part at the ladder's last
common pad, and each side has four to five cells below it (0.73 ns and
0.91 ns in the derivative), so the 5% derates of sign-off take about
0.06 ns and extraction about 0.02 ns more. The gates add a cell on the
capture side, which is where the new lead comes from.

A second cause was in the trunk: it hoists LB's pin past a leaf buffer
only where the move stays inside the pin's window, and the derivative's
pins stayed behind a leaf that way by 0.01 ns (2.219 against a floor of
2.229 ns). Letting a trial pad delay a hoisted pin back into its window
gave leads of 0.29 and 0.23 ns in the derivative and 0.33 ns in the main
line, but the routed skew came out 0.536 ns (main line) and 0.563 ns
(derivative), over the 0.5 ns that the target's margin leaves, so that
change was taken out again. Padding the gated capture leaves less (a
capture window of 0.20 ns) did not lower the derivative's skew (0.563 ns),
because the gated capture registers stay the latest sinks.

The trials above ran with that hoist, so their setup, hold and delay-cell
figures are those of the hoisted layouts; the leaf was chosen on power,
where the hoist changes little (36.162 against 36.047 mW in the main line).

The derivative's gated capture registers are its latest sinks. With the
main line's register window of 0.3 ns its skew was 0.575 ns and its port
register spread 0.381 ns; the derivative now pads registers more than
0.2 ns early (0.25 and 0.22 ns left the spread at 0.357 and 0.347 ns,
0.18 ns gave 0.426 and 0.234 ns at 39.298 mW):

===========  =========  ========  ========  ===========  ===========
Window       Power mW   Setup ns  Hold ns   Skew ns      Spread ns
===========  =========  ========  ========  ===========  ===========
0.30         39.217     +0.397    +0.105    0.575 FAIL   0.381 FAIL
0.25         39.225     +0.407    +0.102    0.511 FAIL   0.357 FAIL
0.22         39.213     +0.418    +0.102    0.430        0.347 FAIL
0.20, kept   39.215     +0.384    +0.101    0.430        0.232
0.18         39.298     +0.386    +0.095    0.426        0.234
===========  =========  ========  ========  ===========  ===========

Other faults found and mended
-----------------------------

* The scan stitch followed a chain end's reset back at most 16 cells and
  allowed the end where it found none; placement had buffered the tie net
  of the capture registers in a chain of over 20 cells, so the derivative's
  chain 6 ended on PEND1's capture register and ``make check-reset`` saw
  ``scan_out[6]`` unknown. The walk now goes to 256 cells and allows no end
  where it finds none.
* Repair buffered the kept net ``taken_line_start`` in the derivative
  (``make kept-nets``); the place stage now marks the kept nets dont_touch.
* Sign-off read the derivative's PEND0 ``A_ADDR[2]`` at an antenna ratio of
  213 on Metal2 against 200, which the router's own check reads as part of
  the pin. The clock ECO stage puts a diode beside each pin that a product
  names (``antenna_eco_pins``); the derivative names that one, and no other
  figure moved.
* ``make check-mbist-faults`` in a build folder inside the work tree
  planted nothing (git apply skipped paths outside the copy and exited 0)
  and its self-test still passed; the copy is now kept from the enclosing
  repository and a patch that changes nothing is refused.
* ``make spare-reach`` stopped on a band where no legal place lay within
  the trial radius of any register; it now reports that radius as not
  covered.

Proofs
------

``make equivalence-release`` proves each product's RTL, capture gates held
open, against release 4.0's (b55471b): main line 9 s and 80 s for the two
legs, derivative 8 s and 29 s. Its self-test, without the define, ends in a
difference (exit 1) in 28 to 29 s. ``make equivalence`` proves the RTL
against the placed netlist with the 17 clones folded back, and the folded
netlist against the placed one with paired registers and cloned gates
allowed; both products prove in under a minute. With the clones in place
and free registers the checker gave no answer in 900 s (212 points
undecided). The clone proof was seen to fail once: with one clone's enable
moved to another gate's enable net, it gave no answer (exit 2), which the
make target counts as a failure.

Sign-off of the working tree
----------------------------

``signoff run --record`` of all four levels on commit 26ce9b7, and the
project's checks run one at a time:

=====================================  ======================  ======================
Figure                                 rosefinch               rosefinch_2k
=====================================  ======================  ======================
Block sign-off                         SIGNOFF PASS, 30        SIGNOFF PASS, 30
Power at the workload                  36.047 mW (37.979)      39.214 mW (40.584)
Clock network, registers               5.617, 12.335 mW        5.617, 12.848 mW
SRAMs, logic                           13.500, 4.595 mW        15.902, 4.847 mW
Setup, slow (worst path)               +0.394 ns (window       +0.384 ns (CORDIC)
                                       former into slice)
LB's read, slow (release 4.0)          +0.477 ns (+0.176)      +0.416, +0.432 ns
                                                               (+0.134, +0.271)
Two-port read, flow's extraction       +1.298 ns (+1.214)      +1.361 ns (+1.060)
LB's lead, with the credit             0.140 ns (0.151)        0.123, 0.138 ns
                                                               (0.121, 0.195)
Hold, fast                             +0.099 ns (+0.101)      +0.101 ns (+0.077)
Insertion, skew, port spread, slow     2.514, 0.426, 0.213     2.592, 0.430, 0.232
Delay cells (before BIST inputs)       628 (93)                636 (86)
Liberty arcs, slow / typ / fast        1.14, 1.08, 1.02%       0.91, 0.85, 0.76%
IR drop, block, VDD / VSS              0.114 / 0.143%          0.096 / 0.114%
Test power, LB phase(s) / whole        28.817 / 24.290 mW      31.041, 30.510 /
                                                               27.311 mW
Clock nets below the trunk across      0 of 1,145 (19 in 4.0   1 of 1,177 (12 in 4.0
a strip                                by the same rule)       by the same rule)
Spare groups, farthest register        17 + 49, 103 um         17 + 51, 106 um
Nets past the first strip north of C0  144 on 469 tracks,      161 on 371 tracks,
                                       30.7%                   43.4%
Cells routed without fill, spares      29,494, 730             30,267, 748
=====================================  ======================  ======================

The derivative's remaining crossing, ``clknet_leaf_1__00608__c1`` (three
loads under the C1 clone of window former 1's reference gate), comes from
registers that detailed placement and repair moved across the band edge
after the split. The seven registers beyond 100 um of a spare group in
each product moved the same way after the logic-only groups were placed.

The rows were re-laid on the new blocks. Their first runs started beside
the block runs, found no signed-off block (the level and LVS checks) and
lost a DRC deck to the memory of two rows' DRC at once, so both were run
again one after the other:

=====================================  ======================  ======================
Figure                                 rosefinch_row           rosefinch_2k_row
=====================================  ======================  ======================
Row sign-off                           SIGNOFF OPEN, 28        SIGNOFF OPEN, 28
                                       passed, mutants open    passed, mutants open
On the block models, setup / hold      +2.235 / +0.156 ns      +2.138 / +0.153 ns
Flat, setup slow / hold fast           +0.393 / +0.099 ns      +0.383 / +0.101 ns
Port paths against flat, slow / fast   5% / 8% of the limit    2% / 5% of the limit
Row power                              144.74 mW (152.35)      157.30 mW (162.89)
IR drop, row / block and row together  0.086, 0.102% /         0.093, 0.106% /
                                       0.200, 0.245%           0.189, 0.220%
Mutants                                25 of 30, 18 of 20      25 of 30, 18 of 20
=====================================  ======================  ======================

What was not run here: the kit's LVS outside sign-off, the hand-offs and
the release runs, which r041 records from a clean clone.
