r020: release 1.1 from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit 632e0ce beside the locked
limits, with ``build/`` a new empty folder. It rebuilt both levels from
synthesis to GDS and views, ran the whole sign-off of each and the
project's own checks, and passed every step in 28 minutes (15:22 to 15:50):

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
   signoff: 10 passed, 0 failed

The lock check ran and passed at both levels, where r016 read N/A outside
the project's folder. Both record checks compared their figures with
``runs/signoff.csv`` and passed.

=============================  ==================  ==================  ===========
Figure, this run               Block               Row                 Limit
=============================  ==================  ==================  ===========
Setup, slow                    +0.942 ns           +3.029 ns           0
Hold, fast                     +0.054 ns           +0.184 ns           0
Flat setup, slow               (both levels)       +0.941 ns           0
Flat hold, fast                (both levels)       +0.054 ns           0
Port paths, models and flat                        worst 3% / 6% of    100%
                                                   the tolerance
Insertion delay                2.510 ns                                2.7 ns
Skew with SRAM pins            0.391 ns                                0.6 ns
Port register spread           0.183 ns                                0.4 ns
Liberty, worst arc             1.60% slow                              3%
Static drop, VDD / VSS         0.165% / 0.127%     0.110% / 0.107%     2%, 1%
Power                          40.996 mW           164.38 mW
Cell area                      507,551 um2         9,790.5 um2
Mutants, all / control         29 of 30, 18 of 20  28 of 30, 19 of 20  85%, 70%
=============================  ==================  ==================  ===========

The drop of both levels together is 0.275% on VDD and 0.234% on VSS,
against 3%.

Release runs
------------

In the same clone, with their own output folders, ``signoff run --release
-j 6`` allowed nothing open:

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults

Hand-off
--------

``make handoff``, without ``HANDOFF_ALLOW_OPEN``, wrote
``build/handoff/rosefinch-1.1`` in 54 s: 40 files with their checksums and
commit 632e0ce. Its view checks gave 31 passes and 3 notes, with the new
abstract and row GDS checks of r018. ``make handoff-sdc-test`` passed 20 of
20 items in 65 s, every figure within 0.35% of the sign-off runs, and the
stand-alone row constraints carry the virtual clocks and each corner's
source latency as numbers. ``make handoff-sdc-self-test`` (20 s) and
``make handoff-views-self-test`` (24 s) failed their damaged copies, as they
must. The checksums of the hand-off's GDS files against the sign-off runs,
and the kit's LVS, are in r019.

CI
--

``.ci/run`` in a clean clone of commit 984a4a5 with an empty ``HOME`` gave
``ci: 8 passed, 0 failed`` in 5.2 minutes.
