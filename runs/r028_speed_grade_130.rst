r028: the 130 MHz base
======================

Release 2.0 runs ``clk`` at 7.692 ns on a new base with every mask renewed,
pin-compatible with release 1.4. The dropped-start change of 1.4 is in the
RTL, and ``tb/`` equals the locked bench of 1.4. This record covers the
timing work from the first placement at the new period to the sign-off of
both levels (``make signoff SIGNOFF_FLAGS=--record``, commit 717f8bf, 18 of
18 steps passed).

First placement
---------------

With release 1.4's RTL and flow and only the period changed, the placed
block (ideal clocks, before repair) showed one class below zero, and the
tree and its repair then left LB's read short:

.. code-block:: text

   3_place   cordic   -0.179 ns  seed_x[20] -> core_x[21]
   3_place   lb_read  +0.016 ns  u_lb.u_macro/A_DOUT[2] -> u_lb.read_data[2]
   4_cts     lb_read  -0.010 ns  u_lb.u_macro/A_DOUT[63] -> u_lb.read_data[63]

Each stage now writes the worst path of every class at each corner
(``*_classes.txt``, with the paths in ``*_classes.rpt``). Between
placements of almost the same netlist the placed CORDIC moved from -0.18 to
-0.49 ns and finalize from +0.40 to -0.33 ns, so each fix below was judged
on one placement with and without it.

Fixes and their paths
---------------------

The CORDIC's worst path ran from the seed register through the OR that
merged the seed into the core, a three-level shifter, an adder, a second
shifter and adder. The shift amounts are now selected by ``step_select``,
a one-hot register that rotates with ``core_step``, and the seed's X and Y
load straight into ``core_x`` and ``core_y``, which are idle or at their
last pair when a seed is formed. Same flow, slow corner:

==========================  ==========  ==========
CORDIC class                1.4 RTL     2.0 RTL
==========================  ==========  ==========
placed, ideal clocks        -0.262 ns   -0.020 ns
tree built, before repair   -0.290 ns   -0.066 ns
final, router extraction    +0.290 ns   +0.284 ns
cell area at synthesis      358,157     356,298 um2
==========================  ==========  ==========

Synthesis estimated every variant as met with about 0.07 ns to spare
and stopped there, while the scan flip-flops and the placed wires took
0.3 to 0.5 ns. Synthesis now aims at 92% of the period, which took the
CORDIC from +0.036 to +0.163 ns and the lane back end from +0.489 to
+0.717 ns at the final stage for no more area.

LB's read cannot be repaired: its clock to data is 6.79 ns at the slow
corner. The tree now moves LB's clock pin up the tree a buffer at a time
(here from its leaf to a tap, then to the C0 hub, skipping nets at the
fanout limit), then tries no pad and each of buf_2, buf_4 and buf_8 ahead
of it on the placement's estimate and keeps the earliest that stays within
0.42 ns of the latest register. The leaves of LB's read-data registers get
the pad that brings them latest without passing the latest register:

.. code-block:: text

   clock trunk: LB clock pin moved from clknet_leaf_29_clk to clock_tap_8_out
   clock trunk: LB clock pin moved from clock_tap_8_out to clock_hub_c0_2_out
   clock trunk: sg13g2_buf_8 ahead of u_front_end.u_line_buffer.u_lb.u_macro/A_CLK, sinks at 2.068 ns for 1.953 to 2.187 ns
   clock trunk: sg13g2_buf_4 ahead of clkbuf_leaf_61_clk, sinks at 2.315 ns for -1000000000.000 to 2.373 ns

A first version counted 0.09 ns a pad. LB's one pad added 0.23 ns, so LB
ended no earlier than its capture registers and the read kept +0.186 ns at
sign-off. Measured pads took it to +0.230 ns at the final stage and the
skew from 0.505 to 0.378 ns.

Holding the pins of 1.4 (below) moved the placement, and the CORDIC read
+0.283 ns after the tree but -0.135 ns at the final stage. Hold repair at
global routing had put two hold buffers on a CORDIC endpoint (+0.593 to
+0.191 ns), and the detailed routes took another 0.3 ns spread over the
path's 30 cells. Hold repair now keeps the 0.5 ns setup margin, and the ECO
stage repairs setup to 0.2 ns on the extracted routes before hold, rerouting
the nets it touches (CORDIC -0.007 to +0.213 ns).

The lane back end and finalize close by repair (+0.423 and +0.589 ns at the
final stage), the two-port reads keep +0.779 ns, the bus and register
ports 2.9 ns and more. The RTL is frozen again at commit dda2ddd. On the
signed-off layout's placement (ideal clocks, before repair) the CORDIC
reads +0.037 ns, LB's read +0.096 ns and the lane back end +0.322 ns, so
placed timing is within 5% of the period.

Pins
----

A new base placed the south pins anew from the netlist, which moved ``clk``
from Metal2 at x 44.54 um to Metal4 at x 33.02 um and stopped the row's
router at two pins in one place. The floorplan now places every signal pin
at its shape in release 1.4's abstract (``tests/compat/rosefinch-1.4.pins``,
generated from it). ``make pin-compat`` passes on the new abstract:

.. code-block:: text

   pin compat: PASS (345 signal pins (south 97, east 124, west 124), 2 supply pins with 23 shapes on TopMetal1, die 839.52 x 2517.48 um)
   pin compat self-test: pass, 7 damaged copies refused and 1 renewed one accepted

Sign-off
--------

==================================  ====================  ====================
Figure                              Release 1.4 (r026)    Release 2.0
==================================  ====================  ====================
Period                              8.695 ns              7.692 ns
Setup, slow / hold, fast            +0.988 / +0.106 ns    +0.232 / +0.090 ns
Insertion, skew, port spread        2.380, 0.436, 0.242   2.302, 0.381, 0.130
Starting utilization                53.0%                 53.03%
Cells at synthesis / routed         20,280 / 27,094       20,405 / 27,863
Cell area routed                    491,940 um2           494,880 um2
Liberty arcs, slow / typ / fast     2.48 / 2.30 / 2.03%   1.64 / 1.52 / 1.36%
IR, block + row, VDD / VSS          0.231 / 0.189%        0.251 / 0.220%
Throughput of the workload          14.376 Mpixel/s       16.251 Mpixel/s
Power at the workload               33.829 mW             37.675 mW
Energy a pixel                      2.353 nJ              2.318 nJ
Row on the models, setup / hold     +3.130 / +0.127 ns    +1.960 / +0.170 ns
Row flat, setup slow / hold fast    +0.987 / +0.106 ns    +0.232 / +0.090 ns
Row port paths against flat         4% / 8% of limit      2% / 7% of limit
Row power                           135.7 mW              151.1 mW
==================================  ====================  ====================

Setup at the slow corner keeps 0.232 ns, 3.0% of the period, on LB's read;
the five worst paths of ``clk`` are all LB reads (+0.232 to +0.252 ns), and
the CORDIC read +0.217 ns on the router's extraction. Hold at the fast
corner keeps 0.090 ns. No path is waived. LB's worst read in the sign-off
report, slow corner:

.. code-block:: text

   2.0982 ^ u_front_end.u_line_buffer.u_lb.u_macro/A_CLK
   8.8925 ^ u_front_end.u_line_buffer.u_lb.u_macro/A_DOUT[2]      (6.7943 clock to data)
   9.1122 ^ u_front_end.u_line_buffer.u_lb.read_data[2]$_DFF_P_/D
   9.8258 ^ u_front_end.u_line_buffer.u_lb.read_data[2]$_DFF_P_/CLK  (2.1338 after the edge)
   9.7113   clock reconvergence pessimism +0.1456
   0.2323   slack (MET)

LB's clock pin arrives 0.036 ns ahead of its capture register's early
arrival here, and 0.22 ns ahead of its capture registers on the tree's
estimate (2.068 against 2.288 ns). The plan's 0.3 ns was not reached:
without a pad LB came 0.55 ns below the latest register, outside the
window, and the smallest pad that brought it inside added 0.25 ns.

Power by part, from ``make power-breakdown`` on each release's sign-off run:

=============  ===========  ===========  ======
Group          1.4 (mW)     2.0 (mW)     Change
=============  ===========  ===========  ======
clock network  6.681        7.202        +7.8%
registers      11.319       12.673       +12.0%
SRAMs          11.935       13.517       +13.3%
combinational  3.894        4.282        +10.0%
total          33.829       37.675       +11.4%
=============  ===========  ===========  ======

The clock is 13% faster, so the dynamic parts grow by about that. The clock
network grows less: it has 978 cells against 1,021, with 31 channel-delay
and branch-centring pads against 50, and 11 SRAM window pads against 3
(LB's and its capture registers' among them).

Bench, mutants and coverage
---------------------------

The bench passes its 12 runs at 7.692 ns, ``dropped_starts`` included, and
the fault ``released_issue_logic`` (the pixel issue logic of 1.3) fails it.
Coverage is 100% of lines and 98.99% of branches; the new miss is the seed
register's implicit else in ``phase_unit.sv``, which its clock gate never
lets run. Mutants: block 29 of 30, 18 of 20 in control; row 28 of 30, 19 of
20. The survivors are the same edits as before under new numbers. ``make
prove-mutants``: row 1 PROVED in 997 s, block 7 a counterexample at the
ports in step 14 (caught by ``bridge_write``), block 15, 98 and 104 and row
20 and 107 UNDECIDED (pdr reached frames 12 to 16 with no difference).

Spare groups
------------

``make spare-reach`` on the routed block:

====  =========  ======  ==============  ===============  ================  =================
band  registers  groups  reach now (um)  best found (um)  lower bound (um)  groups for 100 um
====  =========  ======  ==============  ===============  ================  =================
port  7          1       51              21               13                1
c0    2460       10      339             156              115               17 to 33
c1    479        2       236             206              160               5 to 8
c2    294        1       365             352              346               5 to 7
c3    815        3       213             206              157               8 to 13
all   4055       17      365             230              140               34 to 59
====  =========  ======  ==============  ===============  ================  =================

No placement of 17 groups reaches 100 um: the lower bound over all
registers is 140 um, and 100 um needs 34 to 59 groups, 2.1% to 3.7% of the
cells. Sharing the groups by reach (tried on two netlists) cut the worst
reach to about 200 um but raised the skew after the tree from 0.451 to
0.486 ns and from 0.416 to 0.469 ns, because each group's gate is a sink
and its flip-flops arrive 0.19 to 0.21 ns after it (``make spare-clock``:
the spare flip-flops are the latest sinks, 2.490 ns against 2.474 ns). The
share by registers of 1.3 stays, and the reach stays open.

Not checked here
----------------

The kit's LVS outside sign-off ran after this record (r029). The route
stage's repair still reports that it
could not close every endpoint to its 0.5 ns margin.
