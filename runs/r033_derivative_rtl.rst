r033: the 2,048-pixel derivative in the RTL and the bench
=========================================================

Release 4.0 adds ``rosefinch_2k``, which takes rows of up to 2,048 pixels,
beside ``rosefinch``. This record covers the RTL (commit 79f245b, frozen for
the derivative there), the equivalence of the main line with release 3.0,
the derivative's bench and its planted defects.

One RTL, two products
---------------------

The shared units take two parameters, ``COLUMN_BITS`` (10) and ``LB_BANKS``
(1), whose defaults give release 3.0's logic. ``rosefinch`` and
``rosefinch_2k`` are each a module of their own with the same ports, and
both read one body, so every instance keeps its name in both products and
the layout scripts find the same cells. The derivative sets 11 column bits
and two LB banks. LB1 takes the columns whose bit 10 is set, each bank has
its own enable register and its own capture register at its pins, and the
bank of a group is registered at the issue and selects between the capture
registers on the way into the held rows. C0's collar serves both banks,
and the sequencer tests LB1 (code 7) straight after LB0.

Synthesized through the block's script, the main line's netlist is
byte-identical to release 3.0's ``1_synth.v``, and so are its floorplan,
placement and tree, its GDS and its abstract, built by the same scripts.
``make equivalence-release`` proves the placed netlist against the RTL of
release 3.0 (commit 3700587) taken from the repository's history, and
``make equivalence`` proves it against today's RTL.

============================  ===========  ============
At synthesis                  rosefinch    rosefinch_2k
============================  ===========  ============
Cells                         21,871       22,175
Registers                     4,383        4,460
Standard cell area (um2)      383,906      389,543
SRAMs, area (um2)             7, 727,702   8, 877,805
============================  ===========  ============

The derivative is 5,637 um2 over the main line, within the plan's budget of
395,000 um2, so its die is sized from its own netlist.

First checks
------------

Before its own bench existed, the main line's bench was run on the
derivative with only the DUT swapped (scratch copy, not kept). On rows of
up to 1,024 pixels it decoded bit-exactly (workload, frames, spans,
passthrough, resets, transfers, bridge_write). Four runs failed where the
products differ, as they should: the ID (0x5253_0206), the rows longer than
1,024 pixels that the derivative keeps (limits, dropped_starts) and the test
length (BUSY still set at edge 44,044). With the test length set to 56,332
edges the memory_test and memory_resets runs passed, and a self-check of
code 7 failed in LB1 at the chosen place (status 0x0005_0172), where the
main line passes.

The derivative's bench
----------------------

The model takes ``ROW_LENGTH`` (1,024 by default), with the ID and the
memory codes that follow from it. Both products' benches share their
bodies through ``tb/rosefinch_tb_common.svh``, which derives the test
length, the memory names and the watchdog from the row length. The main
line's block and row benches gave the same logs as release 3.0's, apart
from the simulator's timing lines.

=====================  ========  =========  ================
Bench                  Runs      Items      Simulated (ms)
=====================  ========  =========  ================
rosefinch              12        16 of 16   (as release 3.0)
rosefinch_row          9         13 of 13   (as release 3.0)
rosefinch_2k           12        16 of 16   20.691
rosefinch_2k_row       9         13 of 13   2.839
=====================  ========  =========  ================

The derivative's workload runs 2,048-pixel rows at 16.251 Mpixel/s. The
frames run takes full-width rows at the top of frames of 1,088 rows
(BAND_ROWS 68) and 1,536 rows (BAND_ROWS 96), then 8-pixel rows to the
frame's height, because a full 2,048 x 1,088 frame would take about 137 ms
of simulated time, more than the bench's budget. bank_edges forces matches
whose windows and candidate columns cross columns 1,023 and 1,024, with
line and frame starts there. row_ends sends a 2,057-pixel row, starts at
columns 2,041, 2,047 and 2,048, and four 2,041-pixel rows back to back. The
memory test ends at edge 56,332 exactly, read at the register port on both
sides of that edge, and decodes a 2,048 x 5 frame after it; memory_checks
puts the self-check into LB0 and LB1 at (0, 0) and (511, 63) and into the
two-port memories. Coverage of the derivative's block and row benches is
100% of lines and 99.74% of branches (the missed branch is the else of
``rtl/phase_unit.sv`` line 127).

The bench took 27 to 34 s of processor time in the simulator, depending on
the machine's load, against its budget of 40 s.

Planted defects
---------------

The derivative's sign-off configuration keeps the main line's five faults
and adds two: bit 45 of LB1's word 300 stuck at 1 behind LB1's capture
register, and that defect together with PEND0's mask leak. ``make
DESIGN=rosefinch_2k check-mbist-faults`` named all six memory defects at
their places; the pair reads MBIST_STATUS 0x012c_2d72, memory 7 (LB1),
address 300, bit 45, because LB1 is tested before PEND0. The release 1.3
issue-logic patch was regenerated on the parameterized pixel issue logic.
