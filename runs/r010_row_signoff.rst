r010: whole sign-off of the row on the signed-off block
=======================================================

The row was built again (``make row``) on the block's views of commit
28de8af, after the block's own whole run had passed on that same GDS (r009).
In the working tree, only the floorplan, the clock tree stage and the GDS
merge ran again, because the stamps of placement and routing left out the
block's Liberty models. ``make signoff`` in a clean clone then built a
slightly different row (30,649 against 30,638 um2 of row cells, +0.613
against +0.605 ns of setup slack). Every row stage after the floorplan now
stamps both models (commit f22b222), and the working tree's row equals the
clean build stage by stage and in GDS. The figures below come from that
build, with the bench of commit 4a675d9.

DRC and LVS
-----------

In r008 the kit's main deck marked ``metal1_pin_Offgrid`` 4096 times
inside the blocks. The markers lie on Metal1 pin shapes of the kit's SRAM
cell ``RM_IHPSG13_1P_BLDRV`` inside LB, whose corners are off the 5 nm grid
(the first at x = 474.231 um, y = 168.48 um in the block, 256 shapes in
each block). The block's own run treats the kit's SRAMs as black boxes, so
it never looks inside them. In r008 the row's run had no passing run of the
block on the same GDS, and it checked the block flat, SRAM cells included.
With the block's passing run of r009 on the same GDS, the row's run treats
``rosefinch`` as a black box in DRC and LVS:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 409 s
         note: black boxes, not checked inside: rosefinch (passed in build/signoff/rosefinch/report.json)
   PASS  drc          3 of 3 items passed, 495 s
         note: decks.extra_rules = false holds only over 10,000 cells, and this design has 2,662: the extra rules were run
         note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s

The extra rules that ran for over two hours in r008 took a few minutes on
the row with its blocks as black boxes.

The sign-off command does not judge antennas on nets that cross a block's
edge, and the row's 636 antenna cells stand beside the blocks' inputs and
the gates that the blocks drive. As a separate run outside ``make signoff``,
a stricter copy of the kit's antenna deck, made at run time from the kit's
deck with the diode credit removed, was run on the row's GDS by KLayout with
4 threads. It took 11 minutes and found no marker. This run is not a check
of the project and was not tried on a damaged input.

Timing and supplies
-------------------

============================  ===========  ===========
Row, commit 4a675d9           Slow         Fast
============================  ===========  ===========
Setup on the block models     +0.613 ns    +3.346 ns
Hold on the block models      +0.890 ns    +0.331 ns
Flat setup, both levels       +0.372 ns    +3.262 ns
Flat hold, both levels        +0.047 ns    +0.051 ns
============================  ===========  ===========

The flat figures come from ``make row-flat-timing`` on each level's final
netlist and parasitics. Its worst hold paths lie inside the blocks and
equal the block's own.

The drop of both levels, from the two sign-off reports (``make
target-ir``):

.. code-block:: text

   pass  block/VDD              0.122% (limit 2.0%)
   pass  row/VDD                0.096% (limit 1.0%)
   pass  sum/VDD                0.218% (limit 3.0%)
   pass  block/VSS              0.088% (limit 2.0%)
   pass  row/VSS                0.098% (limit 1.0%)
   pass  sum/VSS                0.187% (limit 3.0%)

Mutants and the record
----------------------

The first whole run on this layout left two items open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 517 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN rosefinch_row (not signed off): 28 passed; open: mutants, record

The row bench had loaded block 0 far more than the others, and never used
scan mode or filled a merger. Five mutants survived: block 3's line buffer
row gate, block 0's configuration reset in scan mode, block 0's pixel load,
a bit of block 3's best-candidate fields, and block 1's merger write
pointer. The bench now has four more runs. ``traffic`` (two seeds) keeps
every block busy with uneven pixel timing, strong, inverted and flat
speckle, several band settings and bursts on the result bus that fill each
merger, with register traffic to all four blocks at once. ``limits`` takes
the block bench's limit cases to every block: out-of-range registers, every
unmapped address, all 16 bands, overrun, long rows, dropped results, and a
frame start meeting a buffered pixel. ``scan`` runs register traffic and
both resets with ``scan_mode`` at 1 and ``scan_en`` at 0, then leaves scan
mode and decodes frames. ``resets`` (two seeds) pulses the compute reset
twelve times while all four blocks decode, stepping through the job cycles
of block 3 and holding one reset until every block has results queued, and
pulses the bridge reset while every port has a transfer open. It fails
unless its resets find the cases that it counts. The eight runs take about
8 s together.

The whole run of commit 4a675d9, made with ``--record``:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  lvs          10 of 10 items passed, 455 s
   PASS  drc          3 of 3 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=8.8108e+06 cell_area_um2=30649 power_mw=139.67 period_ns=8.695 setup_slack_ns=0.61332 hold_slack_ns=0.33112
   SIGNOFF PASS rosefinch_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Mutants now give 28 of 30 (93.3%) and 19 of 20 in control (95%), with
100% of lines and branches covered. What is left:

* Two mutants of the draw survive: block 3's row-3 line buffer gate held
  open, and block 0's pixel load held at 1. No pixel timing, flush, long
  row, head move or frame-start case of the new runs showed either. From
  reading the RTL, both may be invisible at the ports. With the gate held
  open, the row-3 register follows the SRAM's read data, which changes only
  during the next group's reads, at least 8 cycles after the last column of
  the group has used it. With the load held at 1, the filters reload their
  last issued pixel into the same lane in every idle cycle, and differ only
  on the empty positions of a flush, whose effect the next line start
  clears. This is reasoning, not a
  proof, and both stay listed as survivors.
* One control mutant survives: block 3's ``best_write_enable`` without its
  reset. The ``resets`` runs catch all 19 other control mutants on their
  own, but not this one, even with resets at each of the eight job cycles
  of block 3 and up to 384 pixels without candidates after them. By the
  schedule, the candidate-0 write of a pixel always comes after a stray
  write to its best entry and before any read of it that counts, so a write
  left over from a reset is overwritten before it can reach the result bus.
  This is reasoning, not a proof.
* The row bench builds a head move with a buffered pixel of the old head,
  but the pixel timing never leaves the old head's pixel in the buffer when
  the new head's frame starts, so the discard of that pixel is not seen at
  the row. The block bench's ``limits`` run produces that case, and
  fails if the model counts no discarded pixel.
* The row bench repeats the block bench's frame builder and pixel timing
  code instead of sharing it.
