Rosefinch-SLD integration notes
===============================

``rosefinch`` is a hard macro in IHP SG13G2 that decodes one head of the
inspection controller at 130 MHz. It passes the 92-bit pixel bus and the
32-bit result bus from its west edge to its east edge in three ``clk``
cycles, so that copies abut. ``rosefinch_row`` abuts four blocks west to
east and adds only port buffers, two small clock trees, antenna cells, a
few delay cells and fill in its margins. You can place the row as it
stands, or place four blocks in your floorplan and repeat what the row
does. The row is the proven example throughout this guide. The function
and the ports are defined in the Rosefinch-SLD specification and the
Rosefinch-SLD interface.

``rosefinch_2k`` is a derivative of the block, built from the same RTL for
cameras whose rows are up to 2,048 pixels long, and ``rosefinch_2k_row``
abuts four of it in the same way. It has exactly the ports, registers,
buses, clocks and port budgets of ``rosefinch``. Its pins are those of
``rosefinch`` except for the height of the bus pins, on a larger die with
one more supply stripe of each net. Where the two blocks differ, this guide
gives the figure of ``rosefinch_2k`` beside that of ``rosefinch``. Take the
block by the longest row that your cameras send:

==================  ================  ====================  ===========  =====================================
Camera rows         Block             Row                   ID           Hand-off
==================  ================  ====================  ===========  =====================================
up to 1,024 pixels  ``rosefinch``     ``rosefinch_row``     0x5253_0106  ``build/handoff/rosefinch-4.2``
up to 2,048 pixels  ``rosefinch_2k``  ``rosefinch_2k_row``  0x5253_0206  ``build/handoff/rosefinch_2k-4.2``
==================  ================  ====================  ===========  =====================================

The IDs are those at ``WINDOW_W`` 6. ID (address 0x00) is the only register
that tells the two blocks apart. Its bits 15:8 give the row length in units
of 1,024 pixels, so your software can check which block it drives before it
configures it. Both blocks take a pixel every eight cycles within a line.
``rosefinch`` discards every pixel from column 1,024 on, so a camera with
2,048-pixel rows needs ``rosefinch_2k``, which serves 2,048 x 1,088 cameras
at about 6 frames/s with the blanking that the requirements allow.

These notes are for release 4.2. Each block keeps the die, pins and supply
pins of its release 4.0 abstract. Those of ``rosefinch``
(848.64 x 2,547.72 um) are release 3.0's, so the figures given for them
here hold from release 3.0 on. Those of ``rosefinch_2k`` and its row were
measured on the derivative's own layout and hold from release 4.0 on.
Every other figure measured on a layout is that of ``rosefinch`` in release
1.3 at 115 MHz, which release 1.4 changed only in metal, unless another run
is named. The release notes give the measured figures of each release of
``rosefinch``. The timing, power and drop of ``rosefinch_2k`` and its row
come from their own sign-off and are given in the Rosefinch-SLD README
(Status), so this guide repeats none of them. You work from these files of
the hand-off:

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
``rosefinch/rosefinch.lef``                 abstract with bus, south and TopMetal1 supply pins
``rosefinch/rosefinch.gds``                 layout with the kit's cells and SRAMs merged
``rosefinch/rosefinch_CORNER.lib``          timing models at slow, typ and fast
``rosefinch/rosefinch.v``                   final netlist, and ``rosefinch_pg.v`` with supplies
``rosefinch/rosefinch_CORNER.spef``         parasitics, maximum RC at slow, minimum at fast
``rosefinch/rosefinch_MODE_CORNER.sdc``     block constraints, resolved at each corner
``rosefinch_row/``                          row layout, netlists, parasitics and constraints
``rosefinch_row/rosefinch_crossings.sdc``   clock crossing bounds of the block, for flat timing
``model/rosefinch_model.sv``                reference model (Rosefinch-SLD reference model),
                                            which carries dropped starts
==========================================  ==================================================

The hand-off of ``rosefinch_2k`` holds the same files with ``rosefinch_2k``
in place of ``rosefinch`` in the names of the block's and the row's folders
and files, for example ``rosefinch_2k/rosefinch_2k.lef`` and
``rosefinch_2k_row/rosefinch_2k_crossings.sdc``. Its reference model is the
same file, which you run with ``ROW_LENGTH`` at 2048 for ``rosefinch_2k``.

Release 2.0 is a new base, in which every mask is made anew, so its hand-off
names no base release. Releases 4.1 and 4.2 are also new bases, each
placed anew in the held die, and name none either. The hand-off of release 1.4 named base
1.3, because that release was a change in metal on the base layers of 1.3.

Placing the block and the row
-----------------------------

Place each block in orientation N, as the row does. A mirror or a rotation
moves the inputs off the west edge or the south pins off the south edge.
The outline of ``rosefinch``, unchanged since release 3.0, is
848.64 x 2,547.72 um (2.162 mm2), 3.00212 times as tall as wide. The core
inside it is 828.48 x 2,525.04 um, with margins of 10.08 um at the sides and
11.34 um at the top and bottom. The outline of ``rosefinch_2k``,
unchanged since release 4.0, is 906.24 x 2,717.82 um (2.463 mm2), 2.99901
times as tall as wide, with a core of 886.08 x 2,695.14 um inside the same
margins. The cells and rails of
each block stay inside its core.

In the row the blocks stand side by side on one baseline, so the row pitch
is the die width, 848.64 um in ``rosefinch_row`` and 906.24 um in
``rosefinch_2k_row``. The lower left corners are as follows:

============  ===================  ======================  ===========
Instance      ``rosefinch_row``    ``rosefinch_2k_row``    Orientation
              (um)                 (um)
============  ===================  ======================  ===========
``u_block0``  60.48, 34.02         60.48, 34.02            N
``u_block1``  909.12, 34.02        966.72, 34.02           N
``u_block2``  1,757.76, 34.02      1,872.96, 34.02         N
``u_block3``  2,606.40, 34.02      2,779.20, 34.02         N
============  ===================  ======================  ===========

=====  ============================  ============================  ========  ================================
Edge   Faces                         Pins                          Layer     Place in the block (um)
=====  ============================  ============================  ========  ================================
west   block i - 1, or the west      ``pix_in[91:0]``,             Metal3    y = 560.16 (``pix_in[0]``) to
       margin for ``u_block0``       ``res_in[31:0]``                        663.48 (``res_in[31]``), and
                                                                             551.34 to 654.66 in
                                                                             ``rosefinch_2k``, pitch 0.84,
                                                                             shapes 1.0 x 0.24
east   block i + 1, or the east      ``pix_out[91:0]``,            Metal3    the y of the matching input
       margin for ``u_block3``       ``res_out[31:0]``
south  the south margin of the row   97 register, scan, clock and  Metal2,   x = 0.38 to 44.54 in both
                                     reset pins                    Metal4    blocks, shapes 0.20 x 0.72,
                                                                             ``clk`` (Metal2) at 44.54,
                                                                             ``cfg_clk`` (Metal4) at 31.58
north  the north edge of the row     none
=====  ============================  ============================  ========  ================================

The places are the lower left corners of the pin shapes, measured from the
south-west corner of the block. The two abstracts hold the same pins with
the same names, edges, layers and order. The south pins keep their offsets
from the west edge, and every bus pin of ``rosefinch_2k`` is 8.82 um lower
than in ``rosefinch``, because the bus pins follow C0 in each floorplan.

Because each output sits at the offset and on the layer of its input, the
east pins of one block touch the west pins of the next when the outlines
abut, with no gap and no halo between blocks. The pins touch, so a router
leaves these nets without a wire and extraction then has nothing to
annotate. The row therefore draws a 0.6 um Metal3 wire inside each pair of
pins, 372 pairs in all. Do the same if you abut blocks yourself.

The abstract obstructs Metal1 to TopMetal1 over the outline, except for a
free ring around each pin shape on the pin's layer, 0.60 um wide on Metal1
to Metal5 and 1.64 um on TopMetal1, so that the TopMetal1 supply stripes
and every signal pin can be reached. TopMetal2 is free over the whole
block. Inside a ring the abstract obstructs every piece of the block's own
metal that does not touch the pin, so your router sees every other net.
The block's metal that touches the pin inside the ring (a via pad or the
wire that leaves the pin) is given as further shapes of that pin, 347 in
all on Metal2 to Metal4 in release 1.3, so your router sees it as the pin's
own net and checks notch and step rules against it. The layout's own pin
shape is the first shape of each pin. The row routes into the rings freely and passes
DRC (r022). Standard-cell rows must keep off the block edges. Rails that met
the obstructions gave 1,331 Metal1 shorts in the first row (r008), so the
row cuts its rows 0.96 um from the blocks in x and 3.78 um in y. The same
inset of 0.96 um and 3.78 um separates its core from its die.

The row is 3,485.28 x 2,581.74 um (8.998 mm2), and ``rosefinch_2k_row`` is
3,715.68 x 2,751.84 um (10.225 mm2). Both rows have the same margins, which
hold all of their cells:

======  ==========  ============================================================
Margin  Width (um)  Contents
======  ==========  ============================================================
west    60.48       input buffers of ``pix_in`` and ``res_in``, with an antenna
                    cell beside each input of ``u_block0``
east    30.24       output buffers of ``pix_out`` and ``res_out``, with an
                    antenna cell beside each buffer input
south   34.02       buffers of the register, scan, clock and reset ports, both
                    clock trees, antenna cells under the south pins of the blocks
north   0           none, because the blocks reach the north edge
======  ==========  ============================================================

Each port buffer is an ``sg13g2_buf_4`` placed at its pin, 328 on inputs and
288 on outputs. The clocks have no port buffer. Each clock tree is an
``sg13g2_buf_16`` at the pin and two more midway between blocks 0 and 1 and
between blocks 2 and 3, in rows 7.56 um (``clk``) and 15.12 um
(``cfg_clk``) above the south edge. The 636 antenna cells
(``sg13g2_antennanp``) are placed 3.78 um below the pin they guard. The
west margin is the wider one because it was sized for the hold delay chains
of the first row (r008). With the clock reference of the Clock section, the
current row needs 16 delay cells in all (r016).

The row keeps its bus pins level with those of the blocks, on Metal3 with
their lower edges at y = 594.18 to 697.50 um on both side edges (585.36 to
688.68 um in ``rosefinch_2k_row``). Its ``clk`` and ``cfg_clk`` pins are on
Metal4, centred at x = 1,378.08 um (``clk``) and 1,365.12 um (``cfg_clk``)
on the south edge (1,464.48 and 1,451.52 um in ``rosefinch_2k_row``), near
the middle of the four blocks' clock pins. The other 368 pins of each row
are on Metal2 and Metal4 along the south edge.

Supplies
--------

The block's supply pins are vertical TopMetal1 stripes, 2.2 um wide, and
each net repeats at a 75.6 um pitch. The stripes run from y = 11.12 um to
2,536.60 um in ``rosefinch`` and to 2,706.70 um in ``rosefinch_2k``. Their
left edges are at these x (um):

=====  ======================================  ======================================
Net    ``rosefinch``                           ``rosefinch_2k``
=====  ======================================  ======================================
VSS    22.58 + 75.6 k (k = 0 to 10),           22.58 + 75.6 k (k = 0 to 11),
       11 stripes                              12 stripes
VDD    16.00, and 60.38 + 75.6 k               16.00, and 60.38 + 75.6 k
       (k = 0 to 10), 12 stripes               (k = 0 to 11), 13 stripes
=====  ======================================  ======================================

``rosefinch_2k`` keeps every stripe of ``rosefinch`` at its x and width and
adds a VSS stripe at 854.18 um and a VDD stripe at 891.98 um. Below the
stripes the block has Metal1 rails of 0.44 um and Metal5 stripes over the
SRAMs. TopMetal2 is left to you.

Your TopMetal2 grid must cross each TopMetal1 stripe of the blocks and carry
a via at each crossing, whichever block you take. The row does this with
horizontal TopMetal2 stripes 4.0 um wide, in VDD and VSS pairs 6.0 um apart,
at a pitch of 75.6 um, the first centred 8.0 um above the south core edge.
``rosefinch_row`` has 34 stripes of each net and ``rosefinch_2k_row`` has 37,
and they run the whole width of the row. The grid generator puts a
TopVia2 array of two 0.90 um cuts on each crossing. In the margins the row
joins its rails to TopMetal1 pairs (2.2 um wide, 6.0 um apart, pitch
75.6 um) under the same TopMetal2 stripes. The drop figures below hold for
that grid. A coarser grid or narrower stripes needs its own analysis.

If you take the row, its supply pins are those 34 TopMetal2 stripes of each
net (37 in ``rosefinch_2k_row``). Its drop was analysed with each stripe at
the supply voltage over its whole length, so whatever your distribution adds
on the way to the stripes is not in these figures.

Static drop is limited to 3% per rail over the block and the row grid
together, split into 2% for the block and 1% for the row grid, because the
two drops add. Both analyses are static, at the typical corner (1.20 V).

========  =====  =========================  ==========================================
Level     Limit  r009 block, r010 row       Release 1.3 at 115 MHz
========  =====  =========================  ==========================================
Block     2%     0.122% VDD, 0.088% VSS     0.141% VDD, 0.101% VSS (r024)
Row grid  1%     0.096% VDD, 0.098% VSS     0.091% VDD, 0.088% VSS (r024)
Sum       3%     0.218% VDD, 0.187% VSS     0.231% VDD, 0.189% VSS
========  =====  =========================  ==========================================

At 115 MHz, one block of release 1.3 drew 33.822 mW at the activity of the
workload run, of which 6.68 mW was in the clock network, and the row drew
135.71 mW, counting each block at the figure of the block run (r024). At
130 MHz, budget 41.0 mW for each block. From release 4.1 the block is
signed off at no more than 40.0 mW at the workload, so that 1.0 mW of your
budget covers the error of an estimate from one workload's activity
(Rosefinch-SLD design review, DR-27). The release notes give its measured
power.

The drop and power figures above are those of ``rosefinch``.
``rosefinch_2k`` has the same drop limits and the same goal of 40.0 mW at
the workload, and its own figures are given in the Rosefinch-SLD README
(Status).

Clock
-----

The port budgets count from the mean clock arrival at the registers of the
block, not from its clock pin. The table gives that mean latency at each
corner for release 1.3 at 115 MHz (r024). Release 2.0 has a new tree, so
take its latency from its own views and the release notes.
``rosefinch_2k`` has a tree of its own, whose latency you take from its own
views in the same way. Each release from 4.1 on moves the latency of both
blocks a little, so balance your tree on the views of release 4.2
(Replacing release 4.1 with release 4.2). The
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of the models give
the latest and the earliest sink, read here at the smallest input slew.

======  ===========  =============  =======================  =======================  ==========
Corner  Clock        Mean register  ``max_clock_tree_path``  ``min_clock_tree_path``  Latest
                     latency (ns)   (ns)                     (ns)                     minus mean
                                                                                      (ns)
======  ===========  =============  =======================  =======================  ==========
slow    ``clk``      2.1285         2.321                    1.886                    0.193
typ     ``clk``      1.3547         1.476                    1.219                    0.122
fast    ``clk``      0.9287         1.011                    0.851                    0.083
slow    ``cfg_clk``  0.5652         0.575                    0.554                    0.010
typ     ``cfg_clk``  0.3664         0.374                    0.356                    0.008
fast    ``cfg_clk``  0.2526         0.257                    0.244                    0.004
======  ===========  =============  =======================  =======================  ==========

At the slow corner, with the parasitics of the sign-off extraction, the
tree of release 1.3 measured as follows (r024). The registers were clocked
from 1.945 to 2.380 ns, the 13 SRAM clock pins from 2.037 to 2.232 ns and
the 248 bus port registers from 2.114 to 2.356 ns. Each window keeps at least
0.1 ns of its limit.

=========================  ========  ======
Slow corner, release 1.3   Measured  Limit
=========================  ========  ======
Insertion delay            2.380 ns  2.7 ns
Skew with SRAM clock pins  0.436 ns  0.6 ns
Port register spread       0.242 ns  0.4 ns
=========================  ========  ======

Your tree must treat each block as a sink with the insertion in its
models. Deliver the clock to the clock pin of the block earlier than to
your own registers by the mean register latency of the block, so that your
registers and the block registers share one edge. That edge is the
reference of the budgets in the Port timing section, at both levels. If
you take the row, add the row tree, which reaches the four block pins 0.36
to 0.40 ns (``clk``) and 0.39 to 0.43 ns (``cfg_clk``) after the row pin at
the slow corner.

The row constraints write the reference as two virtual clocks, ``clk_chip``
and ``cfg_clk_chip``, with the period of ``clk`` and ``cfg_clk`` in each mode
and no latency. Every port delay of the row counts from them. ``clk`` and
``cfg_clk`` carry a negative source latency that brings their mean arrival
at the block registers to the same edge: the row tree to each block pin
plus the block's mean register latency at the slew there. The block's
latency grows by about 58 ps at the slow corner when the slew at its clock
pin goes from 0 to 0.1 ns, which the Liberty views leave out, so the
latency is a table by slew (Rosefinch-SLD specification, Row ports). The
row constraints of the hand-off hold the resulting source latency of each
corner as a number. Group or bound each virtual clock with its real clock
wherever your own constraints group clocks or bound crossings.

A tree builder that reads ``max_clock_tree_path`` balances the latest
register of the block against yours rather than the mean. The mean then
arrives earlier than your registers by the last column of the table, which
you must count as skew on the ports of the block.

If your tree does not balance the blocks at all, the block registers clock
later than yours by the mean latency plus the row tree, about 2.5 ns at the
slow corner. Every row input that you launch at the minimum budget of 0
then reaches the block registers that much ahead of their edge, and hold
fails. On the row of r010, which counted its budgets from its clock pins,
such inputs arrived about 2.4 ns early, and hold repair padded them with
1,346 delay cells. Your side of each row output loses the same time out
of its 3.1 ns.

Port timing
-----------

The period of ``clk`` is 7.692 ns in ``func`` and 40 ns in ``shift``, and
``cfg_clk`` runs at 40 ns in both. Both clocks take 0.26 ns of setup and
0.05 ns of hold uncertainty, with 0.95 and 1.05 derates on cell and net
delays. The budgets below give the time outside the block, counted from the
reference edge of the Clock section, and the same numbers apply at the
ports of the row. The block constraints of the hand-off name a register
clock pin near the mean arrival as that reference at each corner. The
clocks, modes and budgets are the same for ``rosefinch_2k`` and its row,
whose constraints in the hand-off are resolved on the derivative's own
layout.

====================================================  ===========  ========  =========  ========  =======================
Ports                                                 Clock        ``func``  ``shift``  Min (ns)  Driver or load assumed
                                                                   (ns)      (ns)
====================================================  ===========  ========  =========  ========  =======================
``pix_in``, ``res_in``                                ``clk``      3.1       3.1        0         ``sg13g2_buf_4``
``pix_out``, ``res_out``                              ``clk``      3.1       3.1        0         15 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``cfg_clk``  22.0      22.0       0         ``sg13g2_buf_2``
``reg_ack``, ``reg_rdata``                            ``cfg_clk``  22.0      22.0       0         25 fF
``scan_in[6:0]``, ``scan_out[6:0]``                   ``clk``      3.1       10.0       0         ``sg13g2_buf_4``, 15 fF
``scan_in[7]``, ``scan_out[7]``                       ``cfg_clk``  3.1       10.0       0         ``sg13g2_buf_4``, 15 fF
``rst_n``, ``cfg_rst_n``                              none         5.0       20.0       no hold   ``sg13g2_buf_4``
``scan_en``, ``scan_mode``                            none         at 0      at 1                 ``sg13g2_buf_4``
``clk``, ``cfg_clk``                                                                              ``sg13g2_buf_4``
====================================================  ===========  ========  =========  ========  =======================

The register port has 22 ns of the 40 ns ``cfg_clk`` period. The scan
budget in ``shift`` is a quarter of the shift period, for the tester's path
through the chip pads. The resets are asynchronous at the pin, so they are
bounded by ``set_max_delay`` from the pin to the synchronizers, or to every
clear pin in ``shift``. Inside the block, the crossings between ``clk`` and
``cfg_clk`` are bounded to 7.692 ns in each direction. Apply the crossing
file of the hand-off whenever you time the row flat. In the row, the
``cfg_clk`` scan bits are 7, 15, 23 and 31.

A bus path from one block to the next shows how the budgets join. The
example takes its arcs and latencies from the models of release 1.1 (r020),
whose clock tree was later, and only the period is that of release 2.0. The
way the budgets join is unchanged. Take ``pix_out[77]`` of ``u_block0``, the
latest bus output of the slow model, into ``pix_in[77]`` of ``u_block1``.
The output register of block 0 launches the bit through its ``sg13g2_buf_4``
output buffer to the east edge, the abutment passes it on, and the west
register of block 1 captures it. The arcs are table values for a falling bit
at the smallest slew and the 3.7 fF pin load of block 1, counted from the
edge at both block clock pins, which the row tree delivers within 0.05 ns of
each other. The timer applies the derates on top.

============================================  =========
Slow corner                                   Time (ns)
============================================  =========
Clock edge at both block clock pins           0.000
``pix_out[77]`` at the east edge of block 0   3.437
Next edge at the clock pin of block 1         7.692
Setup uncertainty                             -0.260
``pix_in[77]`` setup arc, which is negative   +1.221
Required at the west edge of block 1          8.653
Slack                                         5.216
============================================  =========

Seen from the reference edge, 2.318 ns after the pin edge, block 0 takes
1.119 ns of the path and block 1 takes 1.097 ns. The 3.1 ns that one block
leaves outside is the part of the path that its neighbour takes. Two blocks
whose parts stay within 3.1 ns therefore close the joined path, because
3.1 + 3.1 = 6.2 ns fits in 7.692 - 0.26 = 7.432 ns with 1.232 ns to spare.
Note that the sign-off of one block only proves that its part fits in
7.432 - 3.1 = 4.332 ns. The bound of 3.1 ns on each part comes from the
models above and from the timed row. For hold, the same bit at the fast
corner leaves block 0 after 1.454 ns and block 1 needs it held for
0.734 ns, which leaves 0.670 ns after the 0.05 ns uncertainty.

The routed row times all such paths on the block models at the slow and
fast corners. At 115 MHz its final report read +2.772 ns of setup and a
hold slack of +0.463 ns at the slow corner, and +4.389 ns and +0.149 ns at
the fast corner (r022). The release notes give the row's figures at 130 MHz.

Resets and modes
----------------

Each reset is synchronized by two flip-flops in each clock that it clears.
Its release takes effect three cycles after the raw release. Both clocks
must run during reset. The minimum lengths and the effect of each reset are
given in Rosefinch-SLD interface, Resets, and are repeated here.

=============  ===================  =======================  ===========================================
Reset          Minimum low time     Clears                   While in reset
=============  ===================  =======================  ===========================================
``rst_n``      4 ``clk`` cycles     compute path and         no pixel taken, no result written, register
                                    register file            accesses held until the reset ends, both
                                                             buses pass through
``cfg_rst_n``  4 ``cfg_clk`` and    the register bridge, on  ``reg_ack`` low and requests ignored, so you
               4 ``clk`` cycles     both sides               must keep ``reg_req`` low
=============  ===================  =======================  ===========================================

The two resets are independent, and you can release them in either order.
A reset of ``clk`` alone never withdraws an acknowledge or repeats an
access. After ``rst_n`` the block decodes nothing until a frame-start pixel
of the head in SELECT, which is 0 after the reset. The through pipes have no
reset, so after power-up the bus outputs are unknown for three ``clk``
cycles, and for 12 through the row. In the row all four blocks share
``rst_n`` and ``cfg_rst_n``. A block that leaves its reset while its
``pix_in`` still carries these unknown words can take a frame start from
them. At power-up, hold ``rst_n`` low for 4 cycles plus 3 for each block to
the west, 13 cycles in a row of four, counted from the first cycle in which
the row's inputs are known.

=========  ========  ===========  ==========================
Mode       ``clk``   ``cfg_clk``  ``scan_en``, ``scan_mode``
=========  ========  ===========  ==========================
``func``   130 MHz   25 MHz       low
``shift``  25 MHz    25 MHz       high
=========  ========  ===========  ==========================

In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives
the resets directly. The clock gates take ``scan_en`` as their test enable.
Leaving scan needs both resets, asserted while ``scan_mode`` is still high.
Drop ``scan_mode`` under reset. Every flip-flop, the 34 of the spare groups
included, is on one of eight chains. The lengths in the table are those of
release 1.3. Release 2.0 has its own, which the release notes give. In
release 4.0, chains 0 to 5 held 620 flip-flops each in ``rosefinch`` and
631 in ``rosefinch_2k``, chain 6 held 617 and 628, and chain 7 held 80
in both. Release 4.1 added the read-strobe registers of the capture gates
(Rosefinch-SLD specification, Memories), and release 4.2 adds the memory
test's six held check-bit registers, each with chains stitched anew. In
release 4.2 chains 0 to 5 hold 621 flip-flops each in ``rosefinch`` and
632 in ``rosefinch_2k``, chain 6 holds 619 and 631, and chain 7 holds 80
in both.

=====  ===========  ==========  ==================================
Chain  Clock        Flip-flops  Bits in the row, instance i
=====  ===========  ==========  ==================================
0-5    ``clk``      579 each    ``scan_in[8i+5:8i]``
6      ``clk``      573         ``scan_in[8i+6]``
7      ``cfg_clk``  80          ``scan_in[8i+7]``
=====  ===========  ==========  ==================================

``scan_out`` uses the same bits. No chain mixes the two clocks, so no chain
needs a lockup latch. The row does not join chains and brings out all 32. If
you join chains into longer ones, a chain that passes from one clock to the
other needs a lockup latch, which you must add.

Registers
---------

The register map, the reset values and the moment each write takes effect
are in Rosefinch-SLD interface, Registers. Both blocks have the same map,
in which only the value of ID differs. The four-phase handshake on
``cfg_clk`` is in Register handshake of the same document, and the outcome
of requests that meet resets, frames and each other is in Where requests
meet. The packing of the four register ports of the row into vectors is in
Row ``rosefinch_row``. The format of the two buses, and the slot sequence
that your source at the west end of the row must send on the result bus,
are in Pixel bus and Result bus.

Physical verification
---------------------

The block's sign-off ran the kit's DRC deck and LVS on its GDS. Its DRC
takes the SRAMs as the kit's cells and does not look inside them, and its
LVS treats them as black boxes. The Metal1 pins of the kit cell
``RM_IHPSG13_1P_BLDRV`` inside LB are off the 5 nm grid. A flat run that
looks inside the SRAMs marks them as ``metal1_pin_Offgrid``, 256 shapes in
each block (r010), and your flat DRC will show them too. LB1 of
``rosefinch_2k`` is the same macro as LB0 and carries the same shapes. The
row's run treats the block as a black box in DRC and LVS, because the
block's passing run stands on the same GDS.

================  ==================================  ===================================
Check             Block                               Row
================  ==================================  ===================================
DRC               kit deck, SRAMs as kit cells        kit deck, blocks as black boxes
LVS               SRAMs as black boxes                blocks as black boxes
Antenna           nets of the block                   nets of the row, not those across a
                                                      block edge
Density and fill  no metal fill                       no metal fill, density not checked
================  ==================================  ===================================

Metal density and fill therefore fall to the chip.

The hand-off GDS of each level is the file that its sign-off DRC and LVS
read, which ``make pv-block-checksums`` and ``make pv-row-checksums`` show
by checksum. The netlists with supplies were compared with the GDS by the
kit's LVS deck (``make pv-block-lvs`` and ``make pv-row-lvs``), with the
SRAMs compared at their pins, because the kit's two-port SRAM layout does
not match the kit's own SRAM netlist with that deck (r019). If you run the
kit's deck on the block, flatten the fill and via cells out of the
extracted netlist first, since the deck's netlist purge does not end within
half an hour with the 225,000 via instances left in.

The sign-off does not judge antennas on nets that cross a block edge. The
row puts an antenna cell beside each block input that a row wire reaches,
and beside each row gate that a block drives. The block pins in the LEF
carry their gate areas and antenna ratios, so your router can check the
nets that reach them. A stricter copy of the kit's antenna deck, without the
diode credit, was run once outside the project's checks on an earlier row
GDS (r010). It found no marker, and it was not tried on a damaged input.

Each cell of the row GDS and the block GDS is merged once. The row GDS
holds four blocks with seven SRAMs each and every master as often as the
DEFs place it. The only repeated placements and shapes are the kit's own
inside its cells (r018).

Spare cells and changes in metal
--------------------------------

From release 1.3 the block carries 17 spare groups in its base layers
(Rosefinch-SLD specification, Spare cells). Nothing at the block's ports
or in its abstract shows them, and you need not treat them in any way.
They let a later change of function reach your chip in metal alone. In
release 2.0 every spare is unused. Release 4.1 adds logic-only groups of
nine cells, without a flip-flop or a clock pin, so that every register has
a group within about 100 um. Every spare of releases 4.1 and 4.2 is unused.

Release 1.4 was such a change on the base layers of release 1.3: a line or
frame start that an overrun drops is carried to the next pixel taken
(Rosefinch-SLD specification, Pixel acceptance). Release 2.0 has that
function in its RTL and is a new base, so what follows applies only to a
chip that moved from release 1.3 to 1.4. For 1.4 such a chip renewed the
following:

====================================  ================================================
Item                                  Release 1.4 against 1.3
====================================  ================================================
Base layers (Activ to Cont, wells,    unchanged, the same cells in the same places
implants)
Metal1, Via1, Metal2, Via2, Metal3    changed: the change's wires
Via3, Metal4                          changed: the old Metal4 wire of one rerouted
                                      net is removed
Via4, Metal5, TopVia1, TopMetal1      unchanged, the supply grid included
Pins, pin order, outline, abstract    unchanged, the LEF is the same file
Block constraints                     unchanged
Timing models, netlist, parasitics    renewed; no model value moves by 1 ps
Row GDS, netlist, parasitics          renewed with the blocks
Reference model                       renewed, it carries dropped starts
====================================  ================================================

So a chip that had made the base layers of release 1.3 renewed seven masks,
Metal1 to Metal4 and Via1 to Via3, and kept all others. The block's
sign-off of 1.4 judged the change against the database of 1.3, with a
frozen check of its base layers, pins, pin order, outline and held masks.
That configuration stays with release 1.4's commit.

Replacing release 4.1 with release 4.2
--------------------------------------

Release 4.2 keeps MBIST_STATUS as the last test left it until the next
start or reset (Rosefinch-SLD interface, Registers). In releases 4.0 and
4.1, when a test's first failure was its self-check, a later write of
MBIST_CTRL without START made FAIL_BIT read the lower of the newly written
CHECK_BIT and the lowest differing bit of that read. Everything else at the ports is
that of release 4.1, and each block keeps its release 4.0 die, pins and
supply stripes. The layout is new, so every view that comes from it is
renewed.

=====================================================  ====================================
Item in your chip                                      With release 4.2
=====================================================  ====================================
Floorplan, row pitch, slot timing, supply straps,      kept
pins
Block's GDS, LEF, Liberty, SPEF, netlists and SDC      renewed from
                                                       ``build/handoff/rosefinch-4.2`` or
                                                       ``build/handoff/rosefinch_2k-4.2``
Top-level routing inside the pins' free rings          checked against the new abstract,
                                                       DRC
Block's mean register latency in your clock tree       re-balanced on the views of 4.2
Scan patterns in the test program                      regenerated for the new chains
Memory test program                                    kept; it may now read MBIST_STATUS
                                                       after it writes MBIST_CTRL again
Power budget                                           kept, 41.0 mW a block
Timing sign-off                                        again on the views of 4.2, the row
                                                       included
=====================================================  ====================================

``make pin-compat`` compares each block's abstract with its release 4.0
abstract and names no expected difference. A chip that swaps the views and
changes nothing else keeps a tree balanced on release 4.1's mean register
latency, which for ``clk`` at the slow corner is 0.011 ns later than release
4.2's in ``rosefinch`` and 0.010 ns later in ``rosefinch_2k``. A chip that
holds release 4.0 takes the steps of the next section as well.

Replacing release 4.0 with release 4.1
--------------------------------------

Release 4.1 lowers the power of both blocks on their release 4.0
footprints. Its function, ports, register map, bus timing and memory test
are those of release 4.0, and each block keeps its release 4.0 die, pins
and supply stripes. Inside, the capture registers of LB and PEND0 are
clocked only after a read, every clock gate is placed in its registers'
channel, and logic-only spare groups are added (Rosefinch-SLD
specification, Memories, Clock tree and Spare cells). The layout is new, so
every view that comes from it is renewed.

==================================================  ==================================
Item                                                Release 4.1 against 4.0
==================================================  ==================================
Die and core                                        held
Pin names, edges, layers, order, offsets from the   held
die's south-west corner
TopMetal1 supply stripes                            held
TopMetal2 strap rule (a via on every TopMetal1      held
stripe, pitch 75.6 um)
Bus latency, three cycles of ``clk``                held
Port budgets (3.1 ns buses, 22 ns register port)    held
``clk`` at 130 MHz, ``cfg_clk`` at 25 MHz, modes    held
Function, register map, ID and reference model      held
Memory test, T = 44,044 and 56,332                  held
Power at the workload                               at most 40.0 mW (was 41.0 mW)
Pin shapes and obstructions of the abstract         renewed from the block's routing
GDS, netlists, Liberty, SPEF, SDC                   renewed
Mean register latency of each clock                 renewed with the new leaves and
                                                    gates
Scan chains                                         renewed (Resets and modes)
==================================================  ==================================

``make pin-compat`` compares each block's abstract with its release 4.0
abstract and names no expected difference.

A chip that holds release 4.0 renews the following and keeps the rest:

=====================================================  ====================================
Item in your chip                                      With release 4.1
=====================================================  ====================================
Floorplan, row pitch, slot timing, supply straps,      kept
pins
Block's GDS, LEF, Liberty, SPEF, netlists and SDC      renewed from
                                                       ``build/handoff/rosefinch-4.1`` or
                                                       ``build/handoff/rosefinch_2k-4.1``
Top-level routing inside the pins' free rings          checked against the new abstract,
                                                       DRC
Block's mean register latency in your clock tree       re-balanced on the views of 4.1
Scan patterns in the test program                      regenerated for the new chains
Power budget                                           kept, 41.0 mW a block
Timing sign-off                                        again on the views of 4.1, the row
                                                       included
=====================================================  ====================================

A chip that swaps the views and changes nothing else keeps a tree balanced
on release 4.0's mean register latency. The change in latency, 0.120 ns
later in ``rosefinch`` and 0.029 ns later in ``rosefinch_2k`` for ``clk``
at the slow corner, then comes off the 3.1 ns bus budgets at the ends of the row (Port
timing). Its scan patterns of release 4.0 no longer fit the chains, which
hold the new read-strobe registers (Rosefinch-SLD design review, DR-28).

Replacing ``rosefinch`` with ``rosefinch_2k``
---------------------------------------------

A chip whose cameras send rows of more than 1,024 pixels takes
``rosefinch_2k`` in place of ``rosefinch``, and ``rosefinch_2k_row`` in
place of ``rosefinch_row``. The derivative decodes rows of up to 2,048
pixels with the function of ``rosefinch``, and it keeps every port,
register and bus of the main line. Its die is wider and taller, its bus
pins sit lower, and it holds a second LB bank, which its memory test
covers.

==================================================  ==================================
Item                                                ``rosefinch_2k`` against
                                                    ``rosefinch``
==================================================  ==================================
Ports, register map, bus formats and slots          held
Bus latency, three cycles of ``clk``                held
``clk`` at 130 MHz, ``cfg_clk`` at 25 MHz, modes    held
Constraints and port budgets (3.1 ns buses, 22 ns   held
register port)
TopMetal2 strap rule (a via on every TopMetal1      held
stripe, pitch 75.6 um)
Power at the workload                               held, at most 40.0 mW
Pin names, edges, layers and order                  held
South pins, offsets from the west edge              held
Bus pins, offsets from the south edge               8.82 um lower, 551.34 to
                                                    654.66 um (was 560.16 to
                                                    663.48 um)
TopMetal1 supply stripes                            every stripe kept at its x and
                                                    width, one more of each net,
                                                    up to y = 2,706.70 um
Die                                                 906.24 x 2,717.82 um (was
                                                    848.64 x 2,547.72 um)
Row pitch                                           906.24 um (was 848.64 um)
Row die                                             3,715.68 x 2,751.84 um (was
                                                    3,485.28 x 2,581.74 um)
Longest row                                         2,048 pixels (was 1,024)
ID at ``WINDOW_W`` 6                                0x5253_0206 (was 0x5253_0106)
Memory test                                         eight memories, LB1 as code 7,
                                                    T = 56,332 (was seven, 44,044)
Scan chain lengths                                  those of ``rosefinch_2k``
                                                    (Resets and modes)
GDS, LEF, Liberty, netlists, SPEF, SDC              those of ``rosefinch_2k``
Mean register latency of each clock                 that of its own tree
==================================================  ==================================

A chip that holds ``rosefinch`` renews the following and keeps the rest:

=====================================================  ====================================
Item in your chip                                      With ``rosefinch_2k``
=====================================================  ====================================
Floorplan and row pitch                                wider and taller die, pitch
                                                       906.24 um
Top-level routing at the bus pins and supply stripes   rerouted to the new abstract, DRC
Block's GDS, LEF, Liberty, SPEF, netlists and SDC      from
                                                       ``build/handoff/rosefinch_2k-4.1``
Block's mean register latency in your clock tree       from the views of ``rosefinch_2k``
Memory test program                                    eight memories, T = 56,332
ID that your software expects                          0x5253_0206
Rows that your cameras send                            up to 2,048 pixels
Scan chain lengths in the test program                 renewed
Reference model in your testbench                      ``ROW_LENGTH`` at 2048
Timing sign-off                                        again on the views of
                                                       ``rosefinch_2k``, the row included
=====================================================  ====================================

The memory test covers LB0, LB1, REF0 to REF3, PEND0 and PEND1, in that
order. LB1 has code 7 in CHECK_MEMORY and FAIL_MEMORY, and every other code
is that of ``rosefinch``. A test program that relied on memory 7 as a place
that does not exist must now expect a self-check of memory 7 to fail
(Running the memory test).

Your cameras may send rows of up to 2,048 pixels. A pixel at column 2,048
or beyond is discarded and sets ROW_LONG, and the row is decoded as a row
of 2,048 pixels, as with column 1,024 in ``rosefinch`` (Rosefinch-SLD
interface, Where requests meet). Everything marked as held stays as it is in
your chip, so your register software, your bus source and your slot timing
change only in the ID that they expect.

Replacing release 2.0 with release 3.0
--------------------------------------

Release 3.0 adds the memory test on a new outline. Its function and ports
are otherwise those of release 2.0, and every pin keeps its name, edge,
layer, order and offset from the die's south-west corner, so the east pins
move out with the east edge and the TopMetal1 supply stripes keep their x
and width but run the new height.

==================================================  ==================================
Item                                                Release 3.0 against 2.0
==================================================  ==================================
Pin names, edges, layers, order, offsets from the   held
die's south-west corner
TopMetal1 supply stripes, x and width               held
Bus latency, three cycles of ``clk``                held
Port budgets (3.1 ns buses, 22 ns register port)    held
``clk`` at 130 MHz, ``cfg_clk`` at 25 MHz            held
Function and reference model                        held, with MBIST_CTRL and
                                                    MBIST_STATUS at 0x05 and 0x06
Die                                                 848.64 x 2,547.72 um (was
                                                    839.52 x 2,517.48 um)
Row pitch                                           848.64 um (was 839.52 um)
GDS, LEF, Liberty, SPEF, netlists, SDC              renewed
Scan chain lengths                                  renewed
Mean register latency of each clock                 renewed with the new tree
Power at the workload                               renewed, at most 41.0 mW
==================================================  ==================================

Release 3.0's ``make pin-compat`` compared the new abstract with release
2.0's, kept as ``tests/compat/rosefinch-2.0.pins``, and named the die as
the one expected difference. A chip that holds release 2.0 renews its
floorplan and row pitch, every view of the block and the row, its top-level routing at the
east pins and the supply stripes, its scan chain lengths and its timing
sign-off, and adds the memory test to its test program (Running the memory
test).

Replacing release 1.4 with release 2.0
--------------------------------------

Release 2.0 is a faster grade of the block, at 130 MHz, with the function
of release 1.4. It takes a pixel every eight cycles within a line, which is
61.5 ns or 16.25 Mpixel/s, against 69.6 ns at 115 MHz. The grade is given
by this in-line rate, not by a frame rate. With the line and frame blanking
that the requirements allow (14.4 Mpixel/s in line for 11.8 Mpixel/s on
average), it serves 1,024 x 768 cameras at 16.9 frames/s. A camera whose
lines carry pixels faster than one every eight cycles overruns the block's
one-pixel buffer whatever its average rate, so check the in-line rate of
your cameras, not their frame rate. A 1,024 x 768 camera at 20 frames/s,
for example, averages 15.73 Mpixel/s but sends a pixel about every 6.8
cycles within a line and loses about 157 pixels a row.

Release 2.0 is pin-compatible with release 1.4, so you can put it in place
of 1.4 without changing your floorplan, your row or your slot timing. It is
also a new base, and every view that comes from the layout is new:

==================================================  ==================================
Item                                                Release 2.0 against 1.4
==================================================  ==================================
Die (839.52 x 2,517.48 um) and core                 held
Every pin's name, layer, offset and order           held
Supply pins on TopMetal1                            held
Bus latency, three cycles of ``clk``                held
Port budgets (3.1 ns buses, 22 ns register port)    held
``cfg_clk`` at 25 MHz, scan shift                   held
Function and reference model                        held, dropped starts carried
``clk`` in ``func``                                 130 MHz (7.692 ns)
Pin-ring shapes and obstructions of the abstract    renewed from the block's routing
Antenna data of the pins                            renewed
GDS, every mask                                     renewed
Netlists                                            renewed
Scan chain lengths                                  renewed
Mean register latency of each clock                 renewed with the new tree
Liberty views, SPEF, SDC                            renewed
Power at the workload                               renewed, at most 41.0 mW
==================================================  ==================================

The rings around the pins keep their size, but the block metal inside them,
which the abstract gives as further pin shapes and obstructions, is that of
the new routing. Release 2.0's ``make pin-compat`` compared the held items
of the new abstract with the abstract of release 1.4, which the repository
keeps as ``tests/compat/rosefinch-1.4.pins``, and ``make
pin-compat-self-test`` showed that the check fails on a moved pin. ``make check-targets`` checks
the three-cycle latency.

A chip that holds release 1.4 renews the following and keeps the rest:

=====================================================  ====================================
Item in your chip                                      With release 2.0
=====================================================  ====================================
Floorplan, row placement, pin access, slot timing      kept
Block's GDS, LEF, Liberty, SPEF, netlists and SDC      renewed from the hand-off of 2.0
Block's mean register latency in your clock tree       renewed from the views of 2.0
Top-level routing inside the pins' free rings          rerouted to the new abstract, DRC
Scan chain lengths in the test program                 renewed
Power budget                                           renewed, up to 41.0 mW a block
Timing sign-off                                        again at 130 MHz, the row included
=====================================================  ====================================

Running the memory test
-----------------------

Each block tests its SRAMs when its register port writes MBIST_CTRL.START
(Rosefinch-SLD interface, Registers). The test runs on ``clk`` with
``scan_mode`` and ``scan_en`` low, one memory at a time, and DONE is set T
cycles of ``clk`` after the write:

================  ========  ===============================  ======  ==========  ============
Block             Memories  Order                            T       At 130 MHz  At a 25 MHz
                                                                                 test clock
================  ========  ===============================  ======  ==========  ============
``rosefinch``     7         LB, REF0 to REF3, PEND0, PEND1   44,044  338.8 us    1.762 ms
``rosefinch_2k``  8         LB0, LB1, REF0 to REF3, PEND0,   56,332  433.3 us    2.253 ms
                            PEND1
================  ========  ===============================  ======  ==========  ============

The block's decode path is held through the test and restarts as after a
reset, so run the test before the frames, or stop the frames and send a
frame start after it. Both buses pass through a block under test, so
the blocks of a row can be tested together.

To test one block:

1. Write MBIST_CTRL (0x05) with 0x0000_0001 (START, self-check off).
2. Read MBIST_STATUS (0x06) until DONE (bit 1) is set. Poll rather than
   wait a fixed time, because the length is counted in cycles of ``clk``.
3. PASS (bit 2) set means every read matched. Otherwise FAIL_MEMORY (bits
   6:4), FAIL_ADDRESS (bits 24:16) and FAIL_BIT (bits 13:8) name the first
   failing read: memory 0 is LB (LB0 in ``rosefinch_2k``), 1 to 4 are REF0
   to REF3, 5 is PEND0, 6 is PEND1 and 7 is LB1 of ``rosefinch_2k``.

The status names the first failing memory in test order, so in
``rosefinch_2k`` a failure of LB1 is reported ahead of a failure in any
memory but LB0.

To see the test fail once on the chip, and to check the path from the
compare to the status, run it with the self-check: write MBIST_CTRL with
CHECK (bit 1), a memory, a bit and an address, and START, for example
0x0064_1133 for REF2 (3), bit 17, address 100 (0x64). The test must then end
with PASS clear and MBIST_STATUS reading 0x0064_1132, that place exactly.
LB and both banks of ``rosefinch_2k`` have bits 0 to 63 and addresses 0 to
511, and the two-port memories bits 0 to 31 and addresses 0 to 255. A place
that does not exist (memory 7 in ``rosefinch``, a bit or an address that
the memory does not have) makes the test pass. In ``rosefinch_2k`` memory 7
is LB1, so 0x012C_2873 checks LB1 (7), bit 40, address 300 (0x12C), and the
test must end with MBIST_STATUS reading 0x012C_2872.

To test the four blocks of the row together, write START to every
instance's port (``reg_req`` bit i for instance i) and poll each. The starts
need not be in the same cycle. The test's SRAM current stays near that of
one memory in each block, and the power of a block under test is below its
power at the workload (Supplies).

A reset of ``clk`` aborts a test and clears MBIST_STATUS, and the block
restarts as after any reset. A reset of the register bridge alone does not
stop it. Write MBIST_CTRL only while BUSY is clear, because a write during a
test is ignored.

Estimates and open points
-------------------------

* The timing models leave out the wire from each output buffer to its pin.
  The outputs are therefore driven by ``sg13g2_buf_4`` buffers, which hold
  repair may not change, and each model is within 2.5% of the block timing
  at its corner (2.48%, 2.30% and 2.03% at slow, typical and fast, r024).
* The power of the block comes from a run without cell delays, so glitch
  power is left out. Power and drop are analysed at the typical corner only,
  and the row counts each block at the figure of the block run.
* Both drop analyses are static, with ideal supplies at the top supply
  pins.
* The RC corners are the kit's nominal rules with the capacitance scaled by
  1.12 for slow and 0.88 for fast.
* Equivalence and the RTL check compare with ``scan_en`` and ``scan_mode``
  at 0. The chains are checked by a shift simulation of the netlist instead,
  and ``shift`` is not searched for clock crossings. The RTL check rests
  274 of 14,568 points (the residual filters' sums) on random cycles rather
  than a proof (r024).
* The proof against release 4.0's RTL holds the capture gates of LB and
  PEND0 open. Their gating is covered by simulation and by the proof of the
  placed netlist against the new RTL, not by a comparison with release 4.0.
* At the row, crossings inside the blocks are not seen, and the reset inputs
  are listed with a reason and not verified.
* The Liberty area can be smaller than the outline. In release 4.0 it was
  2,000,024 um2 against 2,162,097 um2 in ``rosefinch`` and 2,285,741 um2
  against 2,462,997 um2 in ``rosefinch_2k``. Floorplan from the LEF.
* The kit's LVS of the block and of the flat row compares the SRAMs at
  their pins alone (r019).
* Of the mutants that no test caught, row mutant 1 is proved equivalent
  at the ports from reset, and block mutant 7 had a counterexample that the
  bench's ``bridge_write`` run catches. Block mutants 15, 96 and 102 and
  row mutants 20 and 105 stay undecided (r014). Mutant 96 had been proved
  on a model whose resets were free from the first step.
* No chip tree that balances the blocks was built. The row constraints
  model one with a negative source latency.
