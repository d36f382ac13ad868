r025: release 1.3 from a clean clone
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
be8735a beside the locked limits, with ``build/`` a new empty folder. It
rebuilt both levels from synthesis to GDS and views, ran the whole sign-off
of each as a release run (``signoff run --release``, nothing may be open),
the power breakdown and the project's own checks, and passed every step
in 24 minutes (05:30 to 05:54):

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
   signoff: 16 passed, 0 failed

The lock check and both record checks ran and passed. The block's GDS has
the checksum of ``eco/base_gds.sha256``, so the base that the change of
release 1.4 starts from is this release's.

Release runs and hand-off
-------------------------

``make handoff`` without ``HANDOFF_ALLOW_OPEN`` then wrote
``build/handoff/rosefinch-1.3`` in 46 s: 40 files at commit be8735a, its
view checks 38 passed, 0 failed. ``make handoff-sdc-test`` passed 20 of 20
items, every slack equal to the sign-off run's within 0.06%, and
``make handoff-views-self-test`` passed. Both sign-off runs above were
release runs, so no separate ``signoff run --release`` was made.

Two earlier clean rebuilds
--------------------------

The first clean rebuild, of commit 01b1644, signed off both levels, but
``make handoff`` stopped: the row GDS held a Metal1 patch of one block net
twice, as the router had written it twice (r024). The GDS merge now writes
each shape of the top cell once (e64e465). The second rebuild, of that
commit, wrote the hand-off, but its stand-alone SDC test failed the block
in all six modes and corners, every slack equal to the sign-off run's:

.. code-block:: text

   FAIL  rosefinch/func/slow  374 warnings or errors, the first: Warning 101: handoff_timing.tcl line 1, object 'NULL' not found.
   pass  rosefinch/func/slow/setup  +0.9878 ns against +0.9878 ns signed off, +0.00%

The clean timer names the net of an open output NULL, and the test asked
for the pins of that net for each of the 187 open outputs of the spare
gates. An output without a net now counts as unloaded (be8735a).

Not run
-------

The kit's LVS outside the sign-off (``make pv-block-lvs``,
``make pv-row-lvs``) was not run on this release. The sign-off's own LVS
passed at both levels.
