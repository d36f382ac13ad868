r015: hand-off views and the stand-alone constraints
====================================================

``make handoff`` (``flow/handoff.mk``) writes ``build/handoff/rosefinch-1.0``
from the signed-off layouts and runs no stage of the flow. It copies the
block's GDS, abstract, Liberty, netlist and corner parasitics, writes the
netlists with supplies, resolves the block's and the row's constraints into
stand-alone SDC for every mode and corner, checks the views against the
layouts and writes ``MANIFEST.json`` and ``README.txt``. The manifest
refuses a hand-off that the sign-off runs do not cover unless
``HANDOFF_ALLOW_OPEN=1`` is given, and it then records why. The row's run
is SIGNOFF OPEN (r013), so the hand-off is written with that variable and
says that it is not signed off.

Constraints
-----------

Each SDC is read in a session of its own with the corner's libraries, the
final database and that corner's parasitics, behind the built tree, and
written again as plain SDC. The block's budgets resolve to a register clock
pin near the mean arrival at each corner, so the block gets one file a mode
and corner, like the row, whose files hold the blocks' source latency of
their corner as a number. The writer refuses any ``source``, environment
variable or helper procedure left in a file.

``make handoff-sdc-test`` times every mode and corner in a clean ``sta``
session with nothing but hand-off files and the kit's Liberty, and compares
the worst setup and hold slacks with the sign-off runs' figures. On the
layouts of r012 and r013 every session printed no warning, left no loaded
driver without parasitics and no port without a budget:

.. code-block:: text

   pass  rosefinch/func/slow/setup       +0.9418 ns against +0.9418 ns signed off, +0.00%
   pass  rosefinch/func/fast/hold        +0.0541 ns against +0.0541 ns signed off, +0.00%
   pass  rosefinch_row/func/slow/setup   +2.9713 ns against +2.9712 ns signed off, +0.00%
   pass  rosefinch_row/func/fast/hold    +0.1773 ns against +0.1773 ns signed off, +0.04%
   handoff sdc test: 20 passed, 0 failed

The largest difference of the 24 figures is 0.35% (the block's shift hold
at the typical corner). ``make handoff-sdc-self-test`` drops the 248 bus
input delay lines of one file, and the test then fails on 124 inputs without
a budget and 124 unconstrained endpoints, as it must. The slacks alone do
not move, so the test also counts ports without budgets.

The first trials of this test ran on the parasitics that the router itself
extracted. The block's setup at the slow corner came out 8.9% to 13.8% off
the sign-off run's, because the router's extraction gives each net about
6% more capacitance with the same rules (230.13 against 223.93 pF over the
block) while resistance agrees within 0.6%. The corner parasitics now come
from the open extractor, which matches the sign-off run's files net for net
(r012).

Views
-----

=======================  ====================================================
Check                    Result
=======================  ====================================================
GDS                      top cells and extents equal the dies; the SRAMs
                         merged (6,264,281 and 2,764,122 shapes)
Abstract                 outline equals the DEF, 345 signal pins equal the
                         DEF shape for shape, VDD and VSS on TopMetal1 only,
                         nothing on TopMetal2
Netlists with supplies   VDD and VSS connected on every cell, written from
                         the final databases
Liberty                  three corners, each from its own parasitics
Manifest                 40 files with SHA-256, size, source, commit and the
                         sign-off verdicts
=======================  ====================================================

Notes that stay open:

* The abstract obstructs Metal1 to TopMetal1 over the whole outline, and the
  obstructions cover the pins. The row's router reached them, but a router
  that does not take a macro's pin shapes out of its obstructions will not.
* The models' area is 1,952,160 um2, against the outline's 2,113,475 um2.
* In the row's GDS, 416 placements and 15,437 shapes under the block's cell
  stand twice at the same place, and 57 kit cells appear twice, once with a
  ``$1`` suffix and the same geometry, from the GDS merge. A flat LVS of the
  row could count those devices twice. It was not run.

``make handoff`` took 34 s, the test 38 s and its self-test 12 s. Not run:
LVS of the netlists with supplies against the GDS, DRC of the hand-off's
GDS and a flat LVS of the row.
