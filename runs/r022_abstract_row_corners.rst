r022: the pins' own metal in the abstract, and the row at both corners
======================================================================

Pins' own metal
---------------

The abstract of release 1.1 cut a free ring around each pin and obstructed
the block's metal of other nets inside it, but it did not show the block's
metal of the pin's own net there (a via pad or the wire that leaves the
pin). A chip router could not see that metal, so the row blocked each ring
for its own router, but for minimum spacing next to the pin (r018).

Each piece of the block's metal that lies in a ring and touches the pin is
now written as a further ``RECT`` of that pin, on the pin's layer, cut
where the ring ends. The layout's own pin shape stays first in each pin. As
an obstruction the metal would touch the pin, and a router would keep its
wires a spacing off the pin itself. As pin shape the router treats it as
the pin's own net, may join its wire to it, and checks the same-net rules
(notch, minimum step) against it. Metal in a ring that does not touch the
pin stays obstructed, whatever its net. On the r021 block:

.. code-block:: text

   abstract: Metal2: 64 rectangles of the pins' own metal in the cleared ring added to 54 pins
   abstract: Metal3: 231 rectangles of the pins' own metal in the cleared ring added to 221 pins
   abstract: Metal4: 52 rectangles of the pins' own metal in the cleared ring added to 43 pins

The hand-off check ``lef/ring/LAYER`` reads the block GDS and fails a
metal layer where any of the block's metal lies where the abstract leaves
the layer free, or where a pin shape lies off the block's metal. The
abstract of release 1.1 fails it on three layers:

.. code-block:: text

   FAIL  lef/ring/Metal2  54 pieces of the block's metal shown neither as pin shape nor as obstruction,
                          54 of them touching a pin (its own net), 54 in the pins' free rings, one at (25.815, 0.32) um
   FAIL  lef/ring/Metal3  226 pieces ...
   FAIL  lef/ring/Metal4  43 pieces ...

``make handoff-views-self-test`` adds two damaged copies: one without two
of ``cfg_clk``'s own shapes on Metal4, and one without the obstructions of
other-net metal in the rings. Both fail the new item.

With the larger pins the row's abutment check read each pin's bounding box
and found 27 bus pins apart from the next block, so the row now takes a
block pin from its first shape. The row's 3,156 ring blockages are removed.
Its router then routes to 0 violations and the sign-off DRC passes, on the
release 1.1 block (3 of 3 items, 290 s) and on the r021 block in the run
below.

The row at both corners
-----------------------

The row's constraints give ``clk`` and ``cfg_clk`` the negative source
latency of one corner's block tables, and plain SDC has no corner on
``set_clock_latency``, so the row was laid out at the slow corner alone. The
router lets each corner be a scene with a mode of its own, and a mode holds
its own clocks. The row's tree, repair and final stages now define a slow
and a fast scene, each with its own mode, and read the constraints once
into each mode with that corner's tables. Two faults came to light:

* The constraints had been read before any wires were estimated or
  extracted, so the latency missed 0.18 to 0.26 ns of the row's tree, and
  hold looked 0.46 ns worse at the slow corner than it was. The 5 delay
  cells of release 1.1 came from repairing that false picture. The flow now
  reads the constraints again after every estimate or extraction, and its
  final figures equal the sign-off run's.
* With two modes, the constraints took the first scene's arrival for every
  mode, which gave the fast mode +1.31 ns of source latency instead of about
  -1.13 ns, and a pin's slew property averages over the scenes. The
  constraints now take the arrival and slew at the scene of the mode that
  reads them. Sessions with one corner, as in sign-off and flat timing,
  are unchanged, and the row flow stops if ``SIGNOFF_ROLE`` is set.

On the release 1.1 block, at each step:

=================================  ===========  ===========  ============
Row                                release 1.1  latency fix  both corners
=================================  ===========  ===========  ============
Delay cells                        5            0            0
Cell area                          9,791 um2    8,283 um2    10,540 um2
Sign-off, slow setup               +3.029 ns    +3.027 ns    +3.027 ns
Sign-off, slow hold                +0.539 ns    +0.481 ns    +0.453 ns
Sign-off, fast hold                +0.184 ns    +0.168 ns    +0.161 ns
Flat, slow setup / fast hold       +0.941 ns    +0.941 ns    +0.941 ns
                                   +0.054 ns    +0.054 ns    +0.054 ns
Port comparison, slow / fast       3% / 6%      3% / 7%      3% / 6%
=================================  ===========  ===========  ============

After the tree the worst fast hold on the models is +0.151 ns, above the
0.1 ns hold margin, so hold repair adds nothing at either corner. With both
corners loaded, the area recovery of setup repair leaves more of the bus
input buffers at ``sg13g2_buf_4``, which raised the cell area by 27% over
the latency fix alone. Why the repair does so was not found.

On the r021 block
-----------------

The row rebuilt on the views of the r021 block, with the new abstract and
without ring blockages, passes every check of its whole sign-off run, which
was made with ``--record``:

.. code-block:: text

   PASS  drc, lvs, slack, clocks, electrical, sdc, levels, power, ir and 20 more
         note: each rosefinch counts with the 33.41 mW of its own run
   figures: cell_area_um2=10621 wire_length_um=50496 power_mw=134.06
            setup_slack_ns=2.7716 hold_slack_ns=0.14873
   SIGNOFF PASS rosefinch_row: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

====================================  ===================  ===================
Row                                   release 1.1 (r020)   r021 block
====================================  ===================  ===================
Setup on the models, slow             +3.029 ns            +2.772 ns
Hold on the models, fast              +0.184 ns            +0.149 ns
Hold on the models, slow              +0.539 ns            +0.462 ns
Flat setup, slow                      +0.941 ns            +0.698 ns
Flat hold, fast                       +0.054 ns            +0.039 ns
Port paths, models against flat       3% / 6% of the       3% / 5% of the
(slow / fast, worst)                  tolerance            tolerance
Delay cells                           5                    0
Cell area                             9,790.5 um2          10,621 um2
Power                                 164.38 mW            134.06 mW
Static drop, row grid VDD / VSS       0.110% / 0.107%      0.090% / 0.087%
Drop of both levels, VDD / VSS        0.275% / 0.234%      0.210% / 0.196%
====================================  ===================  ===================

The flat figures are the block's own (its setup and hold at sign-off), so
they moved with the block of r021. The row's tree reaches the four block
pins 0.36 to 0.40 ns (``clk``) and 0.39 to 0.43 ns (``cfg_clk``) after the
row pin at the slow corner. ``make handoff-views-self-test`` fails both
damaged abstracts in ``lef/ring`` and the damaged row GDS.

What was not checked
--------------------

* Same-net metal in a ring that joins the pin only through another layer
  stays obstructed rather than shown as pin shape, and the further pin
  shapes end where the block's wire runs on under an obstruction.
* The ring check covers the metal layers. The abstract has no obstructions
  on via layers; no two adjacent metal layers are free at one place in
  this block, but nothing checks that.
* The ring check tells a pin's own net from others by geometry (metal that
  touches the pin), not by the net names that the GDS carries.
* The row takes a block pin from its first shape and stops on a block that
  is not placed in orientation N.
* The router's warning on virtual clocks that miss the tree names the fast
  mode's clock ``clk_chip_1`` and quotes an arrival that leaves out that
  mode's source latency. The slacks equal those of a session with the fast
  corner alone.
