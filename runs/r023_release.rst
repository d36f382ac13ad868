r023: release 1.2 from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit 094bcaa beside the locked
limits, with ``build/`` a new empty folder. It rebuilt both levels from
synthesis to GDS and views, ran the whole sign-off of each, the power
breakdown and the project's own checks, and passed every step in 34 minutes
(22:10 to 22:44):

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
   power breakdown: rosefinch 33.411 mW, clock network 6.417, registers 11.303, SRAMs 11.935, combinational 3.756
   signoff: 12 passed, 0 failed

The block GDS, the row GDS and the abstract are byte for byte those of the
working tree of r021 and r022. The lock check and both record checks ran
and passed.

=============================  ==================  ==================  ===========
Figure, this run               Block               Row                 Limit
=============================  ==================  ==================  ===========
Setup, slow                    +0.698 ns           +2.772 ns           0
Hold, fast                     +0.039 ns           +0.149 ns           0
Flat setup, slow / hold, fast  (both levels)       +0.698 / +0.039 ns  0
Port paths, models and flat                        worst 3% / 5% of    100%
                                                   the tolerance
Insertion delay                2.382 ns                                2.6 ns
Skew with SRAM pins            0.417 ns                                0.5 ns
Port register spread           0.204 ns                                0.3 ns
Liberty, worst arc             1.42% / 1.33% /                         3%
                               1.22%
Static drop, sum VDD / VSS     0.210% / 0.196%                         3%
Power                          33.411 mW           134.06 mW           36.5 mW
Cell area                      483,911 um2         10,621 um2
Mutants, all / control         29 of 30, 18 of 20  28 of 30, 19 of 20  85%, 70%
=============================  ==================  ==================  ===========

The clock limits are given less their 0.1 ns margins, which
``make check-targets`` now holds.

Release runs and hand-off
-------------------------

``make handoff`` without ``HANDOFF_ALLOW_OPEN`` wrote
``build/handoff/rosefinch-1.2`` in 52 s: 40 files at commit 094bcaa, its
view checks 38 passed, 0 failed. ``make handoff-sdc-test`` passed 20 of 20
items in 45 s, every figure within 0.05% of the sign-off runs, and
``make handoff-views-self-test`` passed in 33 s. In the same clone, with
their own output folders, ``signoff run --release`` allowed nothing open
and took 550 s for both levels side by side:

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults

Physical verification and CI
----------------------------

``make pv-block-checksums`` passed 5 of 5. In the same clone the kit's LVS
deck matched the block's supply netlist to the hand-off GDS in 554 s (peak
1.44 GB), and the flat row, four blocks expanded, in 1,613 s (peak 1.85 GB):

.. code-block:: text

   pv_lvs: rosefinch passed: expected match, found match
   pv_lvs: rosefinch_row passed: expected match, found match

CI was last run from a clean clone with an empty HOME on commit 60c7824
(8 passed, 0 failed, 284 s), not on the release commit.
