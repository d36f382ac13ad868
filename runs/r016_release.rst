r016: release 1.0 from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit e43f095, with ``build/`` a
new empty folder. It rebuilt both levels from synthesis to GDS and views,
ran the whole sign-off of each and the project's own checks, and passed
every step in 26 minutes:

.. code-block:: text

   SIGNOFF PASS rosefinch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN rosefinch_row (not signed off): 28 passed; open: sdc; not applicable: lock, frozen, rebuilt, goals, faults
   signoff: 10 passed, 0 failed

The lock check reads N/A because the clone lies outside the project's
folder. The block's DEF, GDS, Liberty views and parasitics equal the working
tree's of r012 byte for byte (the parasitics apart from their date line).
The row is the working tree's of commit e43f095, which differs from r013's
by one delay cell, because its port buffers are now placed with ideal
clocks (commit 4ba6dcb). Both runs' record checks compared their figures
with ``runs/signoff.csv`` and passed.

===========================  ==================  ==================  ===========
Figure, this run             Block               Row                 Limit
===========================  ==================  ==================  ===========
Setup, slow                  +0.942 ns           +2.982 ns           0
Hold, fast                   +0.054 ns           +0.176 ns           0
Flat setup, slow             (both levels)       +0.941 ns           0
Flat hold, fast              (both levels)       +0.054 ns           0
Insertion delay              2.510 ns                                2.7 ns
Skew with SRAM pins          0.391 ns                                0.6 ns
Port register spread         0.183 ns                                0.4 ns
Liberty, worst arc           1.60% slow                              3%
Static drop, VDD / VSS       0.165% / 0.127%     0.110% / 0.107%     2%, 1%
Power                        40.996 mW           164.39 mW
Cell area                    507,550 um2         10,104 um2
===========================  ==================  ==================  ===========

The drop of both levels together is 0.275% on VDD and 0.234% on VSS,
against 3%. The row takes 16 delay cells.

Hand-off
--------

``make handoff HANDOFF_ALLOW_OPEN=1`` in the same clone wrote
``build/handoff/rosefinch-1.0`` in 30 s: 40 files with their checksums, the
commit and the two verdicts, and a manifest that says the hand-off is not
signed off because the row is open. Its view checks gave 23 passes and five
notes, as in r015. ``make handoff-sdc-test`` passed all 20 items in 36 s,
every figure within 0.35% of the sign-off runs, and ``make
handoff-sdc-self-test`` failed the damaged copy in 11 s, as it must.

Release runs
------------

``signoff run --release`` allows nothing open. On the same layouts, in the
working tree at commit e43f095 with their own output folders:

.. code-block:: text

   SIGNOFF PASS rosefinch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rosefinch_row (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, goals, faults

The block is signed off for release 1.0. The row fails only on the sdc
item of ``signoff/pending``, which ``--release`` does not accept as open,
so release 1.0 goes out with the row not signed off and that item listed.

CI
--

``.ci/run`` in a clean clone of c785e2b, with an empty HOME, gave 8 passed,
0 failed in 5 minutes 14 seconds. On the commit that adds this record, 41a5be4, it gave
8 passed, 0 failed in 3 minutes 24 seconds.
