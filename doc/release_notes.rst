Rosefinch-SLD release 1.0
=========================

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
--------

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
-------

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
----------------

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
----------------

* DRC inside the kit's SRAM cells, whose Metal1 pins are off the 5 nm grid,
  and metal density and fill, which fall to the chip.
* LVS of the netlists with supplies against the GDS, DRC of the hand-off
  GDS, and a flat LVS of the row (r015).
* A chip tree that balances the blocks by their models. The row's
  constraints model one with a negative source latency.
* The strict antenna deck on the current row GDS. It ran once by hand on an
  earlier row and found no marker.
