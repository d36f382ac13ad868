r032: release 3.0 from a clean clone
=====================================

Release 3.0 is commit 3700587. It was cloned beside the locked limits of
the memory-test release into an empty build folder, and each step ran in
turn:

=====================================================  ======  ========
Step                                                   Result  Time
=====================================================  ======  ========
``make signoff`` (both levels, 24 steps)               passed  2,274 s
``make handoff`` (no ``HANDOFF_ALLOW_OPEN``)           passed  37 s
``make handoff-sdc-test``                              passed  41 s
``signoff run signoff/rosefinch.toml --release``       PASS    577 s
``signoff run signoff/rosefinch_row.toml --release``   PASS    577 s
=====================================================  ======  ========

.. code-block:: text

   signoff: 24 passed, 0 failed
   SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
   handoff: MANIFEST.json, 40 files at commit 370058767842fd03b9fb9a1dc3d48de64d99c7a9
   handoff: build/handoff/rosefinch-3.0 written in 37 s
   handoff sdc test: 20 passed, 0 failed

In ``make signoff`` the lock and record checks ran and passed, and the
figures equal those of r031: setup +0.176 ns, hold +0.101 ns, 37.979 mW,
16.251 Mpixel/s for the block, +1.762 / +0.175 ns and 152.35 mW for the
row. The block's and the row's GDS have the same checksums as those of the
working tree that r031 signed off (``db1c215d...`` and ``173a2493...``).
The project's steps (planted defects, the test's power and drop, clock
pairs, pins of release 2.0 and the rest) passed in the same run.

Two release attempts were stopped and started again on a later commit.
On 58a34fc the working tree's ``make handoff`` refused both GDS files,
because the die's 848.64 um is not exact in binary floating point and the
GDS extent came out a hair beyond it (dda2651 allows half a database
unit). On dda2651 the specification and the interface still described the
decode path as held in clear through the test, as the first RTL did
(3700587 corrects them). Neither change touches the RTL or the layout.

The kit's LVS outside sign-off ran in the working tree on the hand-off of
the same layout: ``make pv-block-lvs`` matched in 581 s at 1.77 GB
resident, and ``make pv-row-lvs`` matched the flat row in 1,468 s at
2.17 GB. ``make pv-block-checksums`` passed 5 of 5 on that hand-off.

CI ran ``.ci/run`` from a clean clone of 3700587 with an empty ``HOME``:
8 passed, 0 failed in 387 s.
