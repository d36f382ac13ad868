r018: the abstract's pins and the row GDS
=========================================

Release 1.0 listed two defects of its hand-off views (r015): the block's
abstract obstructed Metal1 to TopMetal1 over the whole outline, pins
included, and the row's GDS placed 416 cells inside the SRAM layouts twice
at the same spot. Both are fixed, and each has a check in the hand-off's
view checks that fails on the 1.0 file.

Row GDS
-------

The merge read every library GDS into one layout. Where two files hold a
cell of one name, the reader adds the second content to the first cell, and
``copy_tree`` of the block's layout added renamed copies (``X$1``) of every
cell that the layout already held. The two SRAM libraries share 37 cells, so
the block GDS held each of them twice. In the row, the block's SRAM cells
joined the kit's, so every two-port SRAM placed its inner cells twice, and
the row's own cells gained renamed twins.

Each library is now read on its own, every cell comes from the first file
that holds it (the kit's cells, then the SRAMs, then the block, which adds
only ``rosefinch`` and its vias), and a second copy that draws other shapes
stops the merge. A kit SRAM copy with one added box stopped it, as it must.
The block GDS lost its 37 duplicate cells, and an XOR of all 34 layers
against the GDS of r016 is empty.

=====================================  ==================  ===========
Row GDS                                1.0 (r016)          now
=====================================  ==================  ===========
Cells                                  407, 57 renamed     350
Placements twice at one transform      420                 4
Shapes twice                           22,728              596
Masters placed as the DEFs place them  50 of 60            60 of 60
=====================================  ==================  ===========

The 4 repeated placements and 596 repeated shapes that remain are the
kit's own (the two-port SRAM places ``FILL2`` twice in ``ROWDEC6`` and
three vias twice in ``COLDRV13X8_AB``). The check therefore compares each
cell with the kit's copy. It counts four blocks, seven SRAMs in each (one
single-port and six two-port), every master as often as the row and block
DEFs place it, and no name with a merge suffix.

.. code-block:: text

   1.0 row GDS:  FAIL  gds/rosefinch_row/cells  sg13g2_buf_1 360 for 11360 ...
                 FAIL  gds/rosefinch_row/once   57 under a merge suffix, 420 placements ...
   new row GDS:  5 of 5 pass

Abstract
--------

The abstract of the layout tool is now cut back on each layer around every
pin shape by the largest spacing that the layer's rules can require, 0.60 um
on Metal1 to Metal5 and 1.64 um on TopMetal1, because the remaining
obstruction is wide. TopMetal2 holds no shape, and the TopMetal1 supply
stripes are free. The first cut left five pieces of the block's own wiring
in those rings unobstructed, 0.275 to 0.484 um from a pin on Metal2 to
Metal4, where a chip wire could reach another net. Every piece of the
block's metal in a ring that does not touch a pin is now obstructed again.
The check fails where an obstruction overlaps a pin shape or comes nearer to
it than the layer's minimum spacing, and where any shape lies on TopMetal2.

.. code-block:: text

   1.0 abstract:  FAIL  lef/clearance/Metal3  248 pin shapes, 1 obstruction rectangles, 248 pairs nearer than 0.21 um
   new abstract:  pass  lef/clearance/Metal2  54 pin shapes, 9 obstruction rectangles, 0 pairs nearer than 0.21 um, nearest 0.275 um
                  pass  lef/clearance/TopMetal1  23 pin shapes, 31 obstruction rectangles, 0 pairs nearer than 1.64 um, nearest 1.640 um

``make handoff-views-self-test`` puts the full obstruction back on Metal3
and places one SRAM a second time in the row GDS, and each check must fail.

The row on the new abstract
---------------------------

With the rings free, the row's router ran a Metal2 jog inside block 1 and
block 2 beside a south pin, 0.175 um under the block's own via pad of the
same net, which the abstract does not show. The row's sign-off reported it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 318 s
         fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (927.68, 34.63) in rosefinch_row, (1767.20, 34.63) in rosefinch_row

A first blockage of each ring up to the pin shapes gave 502 spacing
violations in detailed routing, because the router keeps a wire on the pin
apart from a blockage that touches the pin. The row now blocks each ring
but for the layer's minimum spacing next to the pin, so a row wire can land
only on the pin shape. It routes without violations, and the row's DRC
passes (r017). A chip that routes into the rings must allow for the
block's own metal of the pin's net there, which the abstract leaves out.
