Rosefinch-SLD release notes
===========================

Release 4.2
-----------

Release 4.2 is commit 4e11fcf (r043). It holds MBIST_STATUS as the last
memory test left it through any later write of MBIST_CTRL without START, in
both products. In releases 4.0
and 4.1 the status formed FAIL_BIT from the live CHECK_BIT, so after a
failed self-check a write that prepared the next one changed the reported
bit (0x0064_1132 read 0x0064_0A32 after CHECK_BIT 10 was written). The
memory test sequencer now keeps the check bit in a register of its own from
the test's first cycle (specification, Memory test). Nothing else changes
at the ports. Each product keeps release 4.0's die, pins, TopMetal1 stripes
and row pitch (``make pin-compat``), and the layout is new, so every mask
changes.

The proof of each product's RTL against release 4.0's applies the change to
the release's copy as a patch, so that it is the one intended difference in
function (``make equivalence-release``). Its self-test proves the sequencer
without the patch and finds the difference on FAIL_BIT.

What a chip keeps and renews is in the integration notes (Replacing
release 4.1 with release 4.2): the views, the mean register latency
(0.011 ns and 0.010 ns earlier than release 4.1's for ``clk`` at the slow
corner) and the scan patterns, since each product gains six scan
flip-flops.

====================================  ==========================  ==========================  ======
Figure                                ``rosefinch``               ``rosefinch_2k``            Run
====================================  ==========================  ==========================  ======
Power at the workload                 35.773 mW (36.047)          39.299 mW (39.214)          r042
Clock network, registers              5.461, 12.289 mW            5.699, 12.984 mW            r042
SRAMs, logic                          13.501, 4.522 mW            15.902, 4.713 mW            r042
Block setup, slow / hold, fast        +0.348 / +0.093 ns          +0.302 / +0.090 ns          r042
LB's read, slow                       +0.416 ns (+0.477)          +0.450, +0.455 ns           r042
                                                                  (+0.416, +0.432)
Insertion, skew, port spread, slow    2.481, 0.455, 0.283 ns      2.588, 0.477, 0.266 ns      r042
Liberty arcs against the block        1.05%, 0.98%, 0.88%         0.87%, 0.82%, 0.77%         r042
Power during the memory test          28.771 mW in LB's phase,    31.229 and 30.687 mW in     r042
                                      24.207 mW over the test     the banks' phases, 27.498
Delay cells (before BIST inputs)      625 (96)                    592 (75)                    r042
Spare groups                          17 full, 52 logic-only,     17 full, 57 logic-only,     r042
                                      farthest register 103 um    farthest register 110 um
Scan chains                           621 x 6, 619, 80            632 x 6, 631, 80            r042
Mutants, block / row                  27 of 30 / 25 of 30 (open)  27 of 30 / 25 of 30 (open)  r042
====================================  ==========================  ==========================  ======

Release 4.1's figures are in parentheses where they moved by more than a
rounding step.

Weaknesses that remain:

* Both rows' mutant scores are 25 of 30 against the bar of 26, for the
  reasons given under release 4.1. Both rows end SIGNOFF OPEN on this
  item, and their release runs fail.
* LB's clock pins lead their capture registers by 0.081 ns (main line)
  and 0.152 and 0.157 ns (LB0, LB1) with the common branch's credit, short
  of the plan's 0.3 ns.
* One clock net of the main line and two of the derivative below the
  trunk have loads in two channels, and seven and eight registers lie up
  to 3 and 10 um beyond 100 um of a spare group.

Release 4.1
-----------

Release 4.1 is commit 393e6a2 (r041). It recovers power in both products
on the footprints of release 4.0. Function, ports, register map, bus timing, the memory test and its
lengths are release 4.0's for each product, and so are the die, every pin's
name, edge, layer, order and offset, the TopMetal1 stripes and the row
pitch. Every mask changes. The power goal of both products is now at most
40.0 mW at the workload, 1.0 mW under the 41.0 mW that a chip budgets for an
instance (review case DR-27).

What changed:

* The capture registers of LB (LB0 and LB1) and PEND0 are clocked through
  gates opened by a register of the port's read strobe, so they take a
  clock only after a read. With the gates held open the RTL is proved equal
  to release 4.0's (``make equivalence-release``).
* Every SRAM capture register is placed under its own data pin, so no
  buffer stands between pin and register. LB's read is no longer the worst
  path of either product.
* Clock gates whose registers lie in two channels are cloned by channel in
  the layout and placed beside their registers, and the placed netlist's
  proof covers the clones.
* Logic-only spare groups bring a spare group within about 100 um of
  every register.
* Both products use ``sg13g2_buf_2`` leaf buffers.

What a chip keeps and renews is in the integration notes (Replacing
release 4.0 with release 4.1). A chip keeps its floorplan, row pitch, slot
timing, supply straps and pins. It renews the GDS, the abstract's pin
shapes and obstructions, the netlist, Liberty, SPEF and SDC, re-balances
its tree on the new mean register latency (0.120 ns later in ``rosefinch``
and 0.029 ns later in ``rosefinch_2k`` for ``clk`` at the slow corner) and
regenerates its scan patterns for the new chains (review case DR-28).

====================================  ==========================  ==========================  ======
Figure                                ``rosefinch``               ``rosefinch_2k``            Run
====================================  ==========================  ==========================  ======
Power at the workload                 36.047 mW (37.979)          39.214 mW (40.584)          r040
Clock network, registers              5.617, 12.335 mW            5.617, 12.848 mW            r040
SRAMs, logic                          13.500, 4.595 mW            15.902, 4.847 mW            r040
Block setup, slow / hold, fast        +0.394 / +0.099 ns          +0.384 / +0.101 ns          r040
LB's read, slow                       +0.477 ns (+0.176)          +0.416, +0.432 ns (+0.134)  r040
Insertion, skew, port spread, slow    2.514, 0.426, 0.213 ns      2.592, 0.430, 0.232 ns      r040
Liberty arcs against the block        1.14%, 1.08%, 1.02%         0.91%, 0.85%, 0.76%         r040
Power during the memory test          28.817 mW in LB's phase,    31.041 and 30.510 mW in     r040
                                      24.290 mW over the test     the banks' phases, 27.311
Delay cells (before BIST inputs)      628 (93)                    636 (86)                    r040
Spare groups                          17 full, 49 logic-only,     17 full, 51 logic-only,     r040
                                      farthest register 103 um    farthest register 106 um
Scan chains                           620 x 6, 619, 80            631 x 7, 80                 r040
Mean ``clk`` register latency, slow   0.120 ns later than 4.0     0.029 ns later than 4.0     r040
Mutants, block / row                  27 of 30 / 25 of 30 (open)  27 of 30 / 25 of 30 (open)  r040
====================================  ==========================  ==========================  ======

Weaknesses that remain:

* Both rows' mutant scores are 25 of 30 against the bar of 26: two
  survivors in PEND0's capture gate cannot be seen by the locked row bench
  (the README's open points give why). Both rows end SIGNOFF OPEN on this
  item, and their release runs fail.
* LB's clock pins lead their capture registers by 0.12 to 0.14 ns on
  sign-off parasitics, short of the plan's 0.3 ns; LB's reads keep 0.42 to
  0.48 ns of setup.
* One clock net of the derivative below the trunk has loads in two
  channels, and seven registers of each product lie up to 6 um beyond
  100 um of a spare group.

Release 4.0
-----------

Release 4.0 is commit b55471b (r039). It was first cut at commit c971a2b
(r037) with the derivative's power open, and is cut again with the
derivative signed off. It adds a second product,
``rosefinch_2k``, a derivative of the block for cameras with rows of up to
2,048 pixels (2,048 x 1,088 at about 6 frames/s), and its row
``rosefinch_2k_row``. Both products build from one RTL, whose shared units
take the row length and LB's banking as parameters (specification,
Products). The derivative keeps the main line's ports, register map, bus
formats and slots, three-cycle latency, eight cycles a pixel and clocks.
Its ID reads 0x5253_0206, a pixel at column 2,048 or more is discarded, and
LB is two banks of the same macro, LB0 for columns 0 to 1,023 and LB1 for
1,024 to 2,047. Its memory test covers eight memories in the order LB0,
LB1, REF0 to REF3, PEND0, PEND1, with LB1 as code 7, and ends at edge
56,332. Its die is 906.24 x 2,717.82 um, and its pins keep release 3.0's
names, edges, layers and order, with the bus 8.82 um lower (integration
notes, Replacing ``rosefinch`` with ``rosefinch_2k``).

What changed for the 1,024-pixel block: nothing that a chip sees. Its
synthesized netlist, layout, GDS and abstract are byte-identical to
release 3.0's, its placed netlist is proved equal to release 3.0's RTL, and
its hand-off folder is named ``rosefinch-4.0``. Its documents gained the
derivative beside it, and the spine width that the signals passing an LB
strip need is corrected from 60 to 96 um (review case DR-25), which moves
nothing in its floorplan. The hand-off's stand-alone constraints of both
products are now written by the sign-off runs' timer from the layout's
DEF, so each budget counts from the register that the sign-off run picked
as nearest the mean arrival; where two registers lie within a picosecond
of it, a file may name another register than release 3.0's did.

Both derivative levels sign off. Longer rows score more candidates a
pixel, so the derivative's SRAMs draw 2.40 mW more than the main line's,
and its first layout drew 42.829 mW against the goal of 41.0 mW (r036).
Its clock tree's leaf buffers are therefore ``sg13g2_buf_2`` instead of
``sg13g2_buf_8``, which brings it to 40.584 mW with the RTL unchanged
(r038).

====================================  ==========================================  ======
Figure, ``rosefinch_2k``              Release 4.0                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.134 / +0.077 ns, both modes              r038
Insertion, skew, port spread, slow    2.500, 0.396, 0.226 ns                      r038
Starting utilization                  53.07% in a die of 2,462,985 um2            r036
Liberty arcs against the block        0.89%, 0.83%, 0.76%                         r038
IR drop, block and row together       0.188% VDD, 0.209% VSS                      r038
Power at the workload                 40.584 mW block, 162.9 mW row               r038
Power during the memory test          31.650 and 31.054 mW in LB0's and LB1's     r038
                                      phases, 28.001 mW over the test
Throughput of the workload            16.251 Mpixel/s on 2,048-pixel rows         r036
Row on the models, setup / hold       +1.928 / +0.126 ns                          r038
Row flat, setup slow / hold fast      +0.134 / +0.099 ns, port paths 3% / 4%      r038
Memory test length                    56,332 cycles of ``clk``, exact in          r033
                                      ``memory_test``
Mutants, block / row                  27 of 30 and 17 of 20 / 27 of 30 and 18     r036
                                      of 20
Coverage, block / row                 100% lines, 99.74% branches, both           r036
Nets past LB1                         147 on 370 tracks outside the trunk,        r038
                                      39.7%
====================================  ==========================================  ======

Weaknesses that remain:

* The derivative meets its power goal by 0.416 mW, and its smaller leaf
  buffers leave +0.134 ns of setup on LB0's read (r038).
* Both LB clock pins of the derivative lead their capture registers by
  about 0.13 ns on the tree's estimate.
* The derivative's bench decodes 1,088 and 1,536-row frames with full-width
  rows at the top only, and no whole 2,048 x 1,088 frame.
* The main line's weaknesses of release 3.0 below stay as they were; the
  proofs of its test-logic survivors were undecided (r034).

Release 3.0
-----------

Release 3.0 is commit 3700587. It adds a built-in self-test of the seven
SRAMs, which a chip's test program starts by a register write and which
runs each memory at the ``clk`` rate through the macros' BIST inputs
(specification, Memory test; integration notes, Running the memory test).
Its function is otherwise that of release 2.0. It is a new base on a new
outline, 848.64 x 2,547.72 um, and every pin keeps its name, edge, layer,
order and offset from the die's south-west corner (integration notes,
Replacing release 2.0 with release 3.0).

What changed against 2.0:

* A sequencer beside the register file runs March C- on a solid and a
  checkerboard background and a masked pass on LB and PEND0, memory by
  memory, 44,032 operations with DONE at the 44,044th ``clk`` edge after
  the start write (338.8 us at 130 MHz). A collar in each channel that
  memory pins face drives the BIST pins, compares the existing capture
  registers and passes its first failure down the chain. MBIST_CTRL (0x05)
  starts the test and chooses the self-check's place; MBIST_STATUS (0x06)
  reports BUSY, DONE, PASS and the first failing memory, address and bit.
* The start write clears the decode path once, and pixels and flushes are
  kept from it until the cycle after DONE, so that the pending state
  restarts as after a reset and no test pattern comes out as a result.
  The first pixel taken is the frame start at edge T + 1.
* The test logic is 27,799 um2 and 1,546 cells at synthesis against the
  plan's 25,000 um2; the outline is sized for the plan and the netlist
  starts at 53.14%.
* Each port's BIST clock pin is on its clock pin's net, and the tree
  treats the two as one sink (``make clock-pairs``). LB's clock pin is no
  longer hoisted past the skew window. The collars are held in their
  channels at placement.
* The bench keeps twelve runs, three of them for the memory test; four
  planted memory defects are faults of the block's sign-off, and ``make
  check-mbist-faults`` checks the place each is named at. The row bench
  runs the test in all four blocks.

====================================  ==========================================  ======
Figure                                Release 3.0                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.176 / +0.101 ns, both modes              r031
Insertion, skew, port spread, slow    2.363, 0.394, 0.183 ns                      r031
Starting utilization                  53.14% in a die of 2,162,097 um2            r031
Liberty arcs against the block        1.29%, 1.20%, 1.05%                         r031
IR drop, block and row together       0.183% VDD, 0.228% VSS                      r031
Power at the workload                 37.979 mW block, 152.4 mW row               r031
Power during the memory test          29.697 mW in LB's phase, 25.305 mW over     r031
                                      the test (the project's own figure)
IR drop in LB's phase of the test     0.086% VDD, 0.113% VSS                      r031
Throughput of the workload            16.251 Mpixel/s                             r031
Row on the models, setup / hold       +1.762 / +0.175 ns                          r031
Row flat, setup slow / hold fast      +0.175 / +0.101 ns, port paths 3% / 5%      r031
Memory test length                    44,044 cycles of ``clk``, exact in          r030
                                      ``memory_test``
Mutants, block / row                  26 of 30 and 17 of 20 / 27 of 30 and 19     r031
                                      of 20
Coverage, block / row                 100% / 100% lines, 99.73% / 99.73%          r031
                                      branches
Pins against release 2.0              345 signal pins and 23 supply stripes       r031
                                      held, the die the one difference
====================================  ==========================================  ======

Weaknesses that remain:

* The test logic is 2,799 um2 over its plan, so the block starts at
  53.14% rather than 53%.
* Block mutants 15, 17, 26, 32, 92, 97 and 103 survive. Five of them are
  in or near the test logic and cannot be seen at the ports with sound
  memories (r031); mutant 26 fails the wrappers' assertion on RTL, which
  the mutant runs do not carry. No proof was run on the new survivors.
* 25 clock nets below the trunk have loads in two channels, all under 13
  clock gates whose registers span two channels (``make clock-strips``).
* The spare groups reach 96 um in the port band and 158 to 383 um in the
  channels (``make spare-reach``), short of the plan's 100 um, as in 2.0.
* The planted PEND0 and PEND1 defects fail the sign-off bench at a
  decoding mismatch before the test's status; the project's script reads
  the status with a raised error limit.

Release 2.0
-----------

Release 2.0 is commit fc23461, a faster grade of the block: ``clk`` at 130 MHz (7.692 ns),
one pixel every 61.5 ns within a line, 16.25 Mpixel/s. With the blanking
that the requirements allow, that serves 1,024 x 768 cameras at 16.9
frames/s. It is a new base with every mask renewed, and a chip can put it
in place of release 1.4 without changing its floorplan, its row or its slot
timing (integration notes, Replacing release 1.4 with release 2.0). Its
function is that of release 1.4: the dropped-start change is in the RTL,
built natively, and the spare groups are all unused again (r028). From a
clean clone of this commit, ``make signoff``, ``make handoff`` and
``signoff run --release`` at both levels passed with the same figures, and
CI passed with an empty ``HOME`` (r029).

What changed against 1.4:

* The CORDIC selects its shifts with a one-hot register that rotates with
  the step, and the seed loads straight into the core registers. The placed
  CORDIC went from -0.262 to -0.020 ns on one placement, and 48 registers
  went. Synthesis aims at 92% of the period.
* LB's read has no repair: its clock to data is 6.79 ns. LB's clock pin is
  taken up the tree and padded to arrive as early as the skew window allows,
  and its read-data registers are delayed towards the latest register.
  LB's read keeps +0.232 ns at sign-off, the worst path of the block, with
  LB's clock pin 0.22 ns ahead of its capture registers on the tree's
  estimate, short of the plan's 0.3 ns.
* Hold repair keeps the setup margin, and the ECO stage repairs setup on the
  extracted routes to 0.2 ns before it repairs hold.
* Every signal pin is placed from release 1.4's abstract, and ``make
  pin-compat`` compares the outline, the pins and the TopMetal1 supply pins
  with it, with a self-test that refuses a moved pin.
* Power at the workload is 37.675 mW against 33.829 mW, 2.318 nJ a pixel
  against 2.353 nJ. Clock network 7.202 mW (6.681), registers 12.673 mW
  (11.319), SRAMs 13.517 mW (11.935), combinational logic 4.282 mW (3.894).

Held from 1.4: the die, every pin's name, layer, offset and order, the
supply pins on TopMetal1 and the three-cycle bus latency. Renewed: the
abstract's ring shapes and obstructions, the pins' antenna data, GDS,
netlists, scan chain lengths (573 flip-flops in chains 0 to 5, 571 in
chain 6, 80 in the cfg_clk chain), the mean register latency, Liberty,
SPEF, SDC and power.

The change in metal of release 1.4 (its patch, scripts, sign-off
configurations and mask comparison) is not in the main line. It rebuilds
from release 1.4's commit.

====================================  ==========================================  ======
Figure                                Release 2.0                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.232 / +0.090 ns, both modes              r028
Insertion, skew, port spread, slow    2.302, 0.381, 0.130 ns                      r028
Starting utilization                  53.03% in the held die                      r028
Liberty arcs against the block        1.64%, 1.52%, 1.36%                         r028
IR drop, block and row together       0.251% VDD, 0.220% VSS                      r028
Power                                 37.675 mW block, 151.1 mW row               r028
Throughput of the workload            16.251 Mpixel/s                             r028
Row on the models, setup / hold       +1.960 / +0.170 ns                          r028
Row flat, setup slow / hold fast      +0.232 / +0.090 ns, port paths 2% / 7%      r028
Bench runs                            12 at 7.692 ns, every result equal          r028
Mutants, block / row                  29 of 30 and 18 of 20 / 28 of 30 and 19     r028
                                      of 20
Pins against release 1.4              345 signal pins and 2 supply pins held      r028
====================================  ==========================================  ======

Weaknesses that remain:

* Setup keeps 0.232 ns (3.0% of the period) on LB's read, and the CORDIC
  read +0.217 ns on the router's extraction. Placements of one netlist moved the CORDIC by 0.3 to 0.4 ns
  before the ECO stage's setup repair.
* The spare groups reach 51 um in the port band and 213 to 365 um in the
  channels. No placement of 17 groups reaches 100 um (at least 140 um over
  all registers), and 100 um needs 34 to 59 groups, 2.1% to 3.7% of the
  cells.
* Block mutants 15, 98 and 104 and row mutants 20 and 107 stay undecided.

Release 1.4
-----------

Release 1.4 is commit f8646cd. It makes the first change of function after
release 1.3 in metal alone, on the spare cells of 1.3's base layers. A line or frame start that
an overrun drops is now carried to the next pixel of the head that is
taken, which starts the row or frame at column 0 (Rosefinch-SLD
specification, Pixel acceptance). OVERRUN is still set. Up to 1.3 such a
start was lost and two rows merged (r026, r027).

It needs the base layers of release 1.3, which ``make`` rebuilds exactly
from the unchanged scripts and checks against 1.3's GDS by checksum before
the change starts.

* The RTL, model and testbench edits are ``eco/dropped_start.patch``, which
  ``make`` applies to a copy. The patched bench adds one run,
  ``dropped_starts``, that covers every case and drops starts at random,
  every result compared with the patched model. It fails on the pixel issue
  logic of 1.3 and passes on the change.
* ``eco/dropped_start.tcl`` makes the change on the routed database of 1.3
  with 9 cells of the spare group ``spare_c0_1``: two flip-flops for the
  carried line and frame start, their clock gate, OR2, NOR2 and an
  inverter at the two decode nets, AND2, NAND2 and an inverter for the
  flags' data. It names each connection that it makes or breaks, leaves the
  other spares in place and routes only the nets that it touches.
* Masks: Metal1, Via1, Metal2, Via2 and Metal3 carry the change's wires,
  and Via3 and Metal4 lose the old wire of one rerouted net (8.8 um2 of
  Metal4 and 5 vias). Every layer below Metal1, Via4, Metal5, TopVia1 and
  TopMetal1 are unchanged, and so are the pins, their order, the outline
  and the abstract. No cell was added, removed, moved or resized.

====================================  ==========================================  ======
Figure                                Release 1.4                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.988 / +0.106 ns                          r026
Insertion, skew, port spread, slow    2.380, 0.436, 0.242 ns                      r026
Liberty arcs against the block        2.48%, 2.30%, 2.03%                         r026
Power                                 33.829 mW block, 135.7 mW row               r026
Bench runs                            12, every result equal to the model         r026
Spare cells used                      9 of 289, in group ``spare_c0_1``           r026
Masks changed against 1.3             7 of the metal and via masks                r026
Frozen check                          0 cells added, removed, moved or resized,   r026
                                      18 nets rerouted
====================================  ==========================================  ======

Weaknesses that remain:

* A rerouted net gives up its old Metal4 wire, so Metal4 and Via3 change
  although every new wire stays on Metal1 to Metal3.
* The router moved two nets that the change does not touch.
* The cases of the new run after a flush, a new head's frame start and a
  reset cannot be told apart at the ports from a cleared flag, because the
  next pixel taken is a frame start in each.
* The spare groups reach their farthest registers at 182 to 368 um in the
  channels.
* Block mutants 15, 96 and 102 and row mutants 20 and 105 stay undecided.

Release 1.3
-----------

Release 1.3 is commit be8735a. It puts spare cells into the base layers, so that a chip that has
made them can take a later change of function in metal alone. Its function
is that of release 1.2: the RTL is frozen at d745471 and the testbench is
that of release 1.1, and both levels sign off (r024, r025).

* 17 spare groups of 17 cells, 289 cells or 1.07% of the block, are placed
  after global placement and fixed. Each holds two scan flip-flops with
  reset behind its own clock gate, NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21
  and OAI21 gates, two inverters, a buffer and three tie cells. The gate's
  clock pin is a sink of the tree, its enable is held off by the group's
  first flip-flop, and the flip-flops are on the scan chains (r024).
* The groups are shared out by register count. The farthest register lies
  62 um from a group in the port band and 182 to 368 um in the channels,
  above the plan's 100 um, which about 1% of the cells cannot reach over
  this outline (specification, Spare cells).
* Synthesis builds the pixel issue logic apart, against port times that it
  writes for a later synthesis of a changed source, and keeps its start
  decode and its ``taken`` and ``drop`` strobes as nets, each one net in
  the routed netlist.
* The outline is the one frozen with the RTL, no longer derived from the
  synthesized area. The clock tree's register window is 0.30 ns, and the
  clock ECO stage repairs hold on the extracted routes.
* ``make signoff`` also checks that every spare keeps its place and master
  from placement on, and that the kept nets are whole.
* The GDS merge writes each shape of the top cell once, since the router
  had written one patch twice (r024).

====================================  ==========================================  ======
Figure                                Release 1.3                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.988 / +0.106 ns                          r024
Insertion, skew, port spread, slow    2.380, 0.436, 0.242 ns                      r024
Liberty arcs against the block        2.48%, 2.30%, 2.03%                         r024
Power                                 33.822 mW block, 6.680 mW of it clock       r024
Block cells, area                     27,094, 491,940 um2                         r024
====================================  ==========================================  ======

Weaknesses that remain:

* The spare groups reach their farthest registers at 182 to 368 um in the
  channels, and a change far from a group pays that wire.
* The clock gates were left where the placer put them, some on the spine
  far from their registers.
* Block mutants 15, 96 and 102 and row mutants 20 and 105 stay undecided.
* The RTL check rests 274 of 14,568 points on random cycles.

Release 1.2
-----------

Release 1.2 is commit 094bcaa, with the RTL frozen at d745471 and the
testbench of release 1.1. Both levels are signed off. In a clean clone of
that commit beside the locked limits, ``make signoff`` rebuilt both levels
and passed every step, ``signoff run --release`` gave SIGNOFF PASS for
``rosefinch`` and for ``rosefinch_row``, and ``make handoff`` wrote
``build/handoff/rosefinch-1.2`` without ``HANDOFF_ALLOW_OPEN`` (r023).
``signoff/pending`` is empty.

This release recovers the block's clock power. The limits now hold the
block's power at the workload to 36.5 mW, and the block draws 33.411 mW,
against 40.996 mW in release 1.1 (r021). No target or margin was eased and
the RTL is unchanged.

===================================  ============  ============
Power at the workload, mW            1.1 (r020)    1.2 (r021)
===================================  ============  ============
Trunk nodes and channel hubs         0.738         0.505
Taps                                 2.530         0.647
Pads                                 5.376         0.274
Tree builder's buffers and gates     5.094         4.940
``cfg_clk`` tree                     0.052         0.052
**Clock network**                    13.789        6.417
Registers                            11.281        11.303
SRAMs                                11.936        11.935
Combinational cells                  3.989         3.756
**Block**                            40.996        33.411
**Row of four**                      164.38        134.06
===================================  ============  ============

Changes since 1.1:

* The clock tree is planned for the outline. The trunk replaces the tree
  builder's buffers above level 2, and the cut pins of each channel share
  31 taps at the centres of their clusters. Each channel's hubs hang on a
  ladder of pads at its trunk node, so the delay that the southern channels
  need is paid once per channel. Single taps get pads only where a register
  would arrive more than the window before the latest one. Pads fell from
  904 to 45 (21 on the ladders, 19 ahead of taps, 5 for the SRAM clock pins)
  (r021).
* The windows keep 0.1 ns margins and no more. Insertion is 2.382 ns, skew
  with the SRAM pins 0.417 ns and port register spread 0.204 ns at the slow
  corner on sign-off parasitics, and ``make check-targets`` now fails a
  window that keeps less than 0.1 ns.
* After the tree, repair gives spare setup slack back for power within the
  0.5 ns setup margin. That saved only 0.07 mW, because the logic is sized
  close to need.
* ``make power-breakdown`` splits a sign-off run's power by part (clock
  network by level and reason, registers by unit and clock, SRAMs by access,
  logic by unit) and draws the clock tree. ``make signoff`` runs it.
* The abstract shows the block's metal of a pin's own net inside the pin's
  free ring as further shapes of that pin, and the hand-off check fails any
  block metal in a free ring that the abstract does not show. The row routes
  into the rings without blockages and passes DRC (r022).
* The row is laid out at the slow and fast corners together, each corner a
  mode with its own source latency. Its constraints are read again after
  every estimate, so the flow's figures equal sign-off's, and the 5 delay
  cells of 1.1 are gone (r022).
* Mutants 15 and 20 were run again on the corrected proof model and stay
  undecided (r021).

====================================  ==========================================  ======
Figure                                Release 1.2                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.698 / +0.039 ns                          r023
Row on the models, setup / hold       +2.772 / +0.149 ns                          r023
Row flat, setup slow / hold fast      +0.698 / +0.039 ns                          r023
Row port paths, models against flat   1,224 paths a corner, worst 3% and 5% of    r023
                                      the tolerance
Insertion, skew, port spread, slow    2.382, 0.417, 0.204 ns                      r021
Liberty arcs against the block        1.42%, 1.33%, 1.22%                         r021
Static drop, VDD                      block 0.120%, row 0.090%, together 0.210%   r021
Power                                 33.411 mW block, 134.06 mW row              r023
Block cells, area                     26,485, 483,911 um2                         r021
Row cell area                         10,621 um2 (no delay cells)                 r022
====================================  ==========================================  ======

Weaknesses that remain:

* Hold at the fast corner is +0.039 ns in the block, 15 ps less than in
  1.1, because the tree now uses its skew window.
* The clock gates were left where the placer put them, some on the spine
  far from their registers.
* With both corners loaded, the row's setup repair leaves more bus input
  buffers large, and its cell area rose about 8%.
* The abstract shows a pin's own metal where it touches the pin on the
  pin's layer, and its check tells nets apart by geometry, not by name.
* The kit's LVS compares the SRAMs at their pins alone (r019). It matches
  the block and the flat row of 1.2 (r023).
* Block mutants 15, 96 and 102 and row mutants 20 and 105 stay undecided.
* The RTL check rests 273 of 14,568 points on random cycles.

Release 1.1
-----------

Release 1.1 is commit 632e0ce, with the RTL still frozen at d745471. Both
levels are signed off. In a clean clone of that commit beside the locked
limits, ``make signoff`` rebuilt both levels and passed every step in 28
minutes, ``signoff run --release`` gave SIGNOFF PASS for ``rosefinch`` and
for ``rosefinch_row``, and ``make handoff`` wrote
``build/handoff/rosefinch-1.1`` in 54 s without ``HANDOFF_ALLOW_OPEN``
(r020). ``signoff/pending`` is empty.

Changes since 1.0:

* The row's port budgets count from two virtual clocks, ``clk_chip`` and
  ``cfg_clk_chip``, the chip's register edge, and ``clk`` and ``cfg_clk``
  carry the negative source latency that puts the blocks' mean register
  arrival on that edge. The sign-off command reads this form, so the row's
  open item of 1.0 is closed (r017).
* The block's mean register latency is written as a table by clock pin
  slew, and the row reads it at each block pin. The row's models then agree
  with flat timing within 1 ps in their source latency, and every row port
  path on the models agrees with its flat twin within 6% of its tolerance
  (r017). The row takes 5 delay cells, where 1.0 took 16.
* The abstract leaves a ring free around every pin, 0.60 um on Metal1 to
  Metal5 and 1.64 um on TopMetal1, obstructs the block's other metal inside
  those rings, and keeps TopMetal2 free (r018).
* The GDS merge takes each cell once. The row GDS no longer places 416
  cells inside the SRAMs twice, and the block GDS lost 37 duplicate SRAM
  cells with its geometry unchanged (r018).
* The hand-off GDS of each level is shown by checksum to be the file that
  its sign-off checked, and the kit's LVS deck matches the block's supply
  netlist to its GDS in 8 min and the flat row's, four blocks expanded, in
  25 min, with the SRAMs compared at their pins (r019).
* The interface states the outcome of a register write cut by a bridge
  reset, and the ``bridge_write`` run checks exactly that. The mutant
  proofs hold the resets for their first 4 steps, which the model of 1.0
  had lost, and the unit-level miters are seen to fail (r014).

====================================  ==========================================  ======
Figure                                Release 1.1                                 Run
====================================  ==========================================  ======
Block setup, slow / hold, fast        +0.942 / +0.054 ns                          r020
Row on the models, setup / hold       +3.029 / +0.184 ns                          r020
Row flat, setup slow / hold fast      +0.941 / +0.054 ns                          r020
Row port paths, models against flat   1,224 paths a corner, worst 3% and 6% of    r020
                                      the tolerance
Insertion, skew, port spread, slow    2.510, 0.391, 0.183 ns                      r020
Liberty arcs against the block        1.60%, 1.49%, 1.33%                         r020
Static drop, VDD                      block 0.165%, row 0.110%, together 0.275%   r020
Power                                 40.996 mW block, 164.38 mW row              r020
Row cell area                         9,790.5 um2 (5 delay cells)                 r020
Stand-alone SDC against sign-off      within 0.35% in 20 items                    r020
====================================  ==========================================  ======

Weaknesses that remain:

* The kit's LVS of the block and of the flat row compares the SRAMs at
  their pins alone, because the kit's two-port SRAM layout does not match
  the kit's own SRAM netlist with that deck (r019).
* Block mutants 15, 96 and 102 and row mutants 20 and 105 stay undecided.
  Mutant 96 had been proved in 1.0 on a model whose resets were free from
  the first step (r014). Mutants 15 and 20 were not rerun on the new model.
* The abstract does not show the block's metal of a pin's own net inside
  the pin's free ring. A row wire beside a pin there left a notch, so the
  row keeps its wires on the pin shapes (r018).
* The row is laid out at the slow corner alone, so its fast corner is
  judged by the sign-off run and flat timing only.
* The RTL check rests 265 of 14,568 points on random cycles rather than a
  proof, and the 904 clock pads of the block cost about 6 mW (r012).
* No chip tree that balances the blocks was built. The row's constraints
  model one with the virtual clocks and the negative source latency.

Release 1.0
-----------

Release 1.0 hands ``rosefinch``, the hardened phase and fringe-order decoder
of one head, and ``rosefinch_row``, four abutted blocks, to chip
integration. It is commit e43f095, with the RTL frozen at d745471
(``WINDOW_W`` = 6). ``make signoff`` in a clean clone of that commit rebuilt
both levels and passed every step in 26 minutes, and ``make handoff`` after
it wrote the hand-off into ``build/handoff/rosefinch-1.0`` in 30 s (r016).

The block is signed off. The row is not: its whole sign-off run passes every
check but one, the constraint check's refusal of
``-source_latency_included``, which stands open in ``signoff/pending`` with
a reason that starts with 'tool:' (r013). Under ``--release``, which allows
nothing open, the block gives SIGNOFF PASS and the row SIGNOFF FAIL on that
item alone (r016). The hand-off is
therefore written with ``HANDOFF_ALLOW_OPEN=1``, and its manifest says that
it is not signed off.

Contents
~~~~~~~~

==========================================  =============================================
File in the hand-off                        Content
==========================================  =============================================
``rosefinch/rosefinch.gds``                 block layout, the kit's cells and SRAMs merged
``rosefinch/rosefinch.lef``                 abstract, TopMetal1 supply pins, TopMetal2 free
``rosefinch/rosefinch_CORNER.lib``          timing models at slow, typ and fast, each from
                                            its corner's parasitics
``rosefinch/rosefinch_CORNER.spef``         parasitics, maximum RC at slow, nominal at typ,
                                            minimum RC at fast
``rosefinch/rosefinch.v``, ``_pg.v``        final netlist, and with supply connections
``rosefinch/rosefinch_MODE_CORNER.sdc``     stand-alone constraints of ``func`` and
                                            ``shift``
``rosefinch_row/``                          row GDS, netlists, parasitics, constraints on
                                            the block models and flat
``scripts/``                                the row's flat timing and the clean-timer test
``model/``                                  reference model and its usage note
``MANIFEST.json``, ``README.txt``           every file with its checksum, the commit and
                                            the sign-off verdicts
==========================================  =============================================

The integration notes (Rosefinch-SLD integration notes) tell you how to
place, supply, clock, time and verify four blocks from these files.

Targets
~~~~~~~

==================================  ============================  ==========================================  ======
Target                              Limit                         Measured                                    Run
==================================  ============================  ==========================================  ======
Setup at the slow corner            8.695 ns period               +0.942 ns, both modes                       r012
Hold at the fast corner             0.05 ns uncertainty           +0.054 ns                                   r012
Throughput of the workload          14.375 Mpixel/s               14.376 Mpixel/s                             r012
Results against the model           bit-exact                     every result of 11 runs equal               r012
Outline                             3:1 within 0.1%, at most      839.52 x 2,517.48 um, 2.99871,              r012
                                    2,116,400 um2                 2,113,475 um2
Size                                40,000 cells                  28,035 routed without fill                  r012
Insertion delay, slow               2.7 ns                        2.510 ns                                    r012
Skew with the SRAM pins, slow       0.6 ns                        0.391 ns on the tree as built               r012
Port register spread, slow          0.4 ns                        0.183 ns                                    r012
Liberty arcs against the block      3%                            1.60%, 1.49%, 1.33% at slow, typ, fast      r012
Static drop, block and row          2%, 1%, 3% together           0.165% / 0.127%, 0.110% / 0.107%,           r013
                                                                  0.275% / 0.234% together, VDD / VSS
Row, ports from the blocks'         setup and hold at 115 MHz     +2.982 / +0.176 ns on the models,           r016
registers                                                         +0.941 / +0.054 ns flat
Stand-alone SDC against sign-off    1%                            within 0.35% in 24 figures                  r015
==================================  ============================  ==========================================  ======

Power at the workload is 40.996 mW for the block and 164.39 mW for the row
(r012, r013).

Known weaknesses
~~~~~~~~~~~~~~~~

* The row's sign-off cannot express its port reference, and its sdc item
  stays open (r013). Flat timing of both levels stands in.
* The row is laid out at the slow corner alone, because one constraint file
  holds one corner's block latency. Its fast corner is judged by the
  sign-off run and by flat timing only.
* Block mutants 15 and 102 and row mutants 20 and 105 survive the benches
  and stay undecided by the equivalence proofs. Block 96 and row 1 are
  proved equivalent, and block 7 is caught by the new ``bridge_write`` run,
  which requires the design's own outcome of a write cut by a bridge reset
  where the interface leaves it free (r014).
* The RTL check rests 265 of 14,568 points (the residual filters' sums) on
  random cycles rather than a proof (r012).
* The trunk's and SRAM pads are 904 buffers, which raised the block's power
  from 34.67 to 40.996 mW (r012).
* The phase unit's setup slack moved by about 0.5 ns between placements of
  one netlist. The 0.5 ns setup margin of repair covers what was seen.
* The timing models leave out the wire from each output buffer to its pin,
  so the outputs are driven by ``sg13g2_buf_4`` buffers that hold repair
  keeps (r012).
* The block's abstract obstructs Metal1 to TopMetal1 over the whole
  outline, pins included, and the row's GDS holds 416 placements inside the
  SRAM cells twice at the same place (r015).

What was not run
~~~~~~~~~~~~~~~~

* DRC inside the kit's SRAM cells, whose Metal1 pins are off the 5 nm grid,
  and metal density and fill, which fall to the chip.
* LVS of the netlists with supplies against the GDS, DRC of the hand-off
  GDS, and a flat LVS of the row (r015).
* A chip tree that balances the blocks by their models. The row's
  constraints model one with a negative source latency.
* The strict antenna deck on the current row GDS. It ran once by hand on an
  earlier row and found no marker.
