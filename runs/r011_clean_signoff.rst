r011: make signoff from a clean clone
=====================================

``make signoff`` was run in a fresh clone with an empty ``build/``. It built
the block and the row from the committed files to GDS and views, ran the
sign-off command on both levels and then the project's own checks with
their self-tests. It was run twice: at commit 66a4c1e (34 minutes), and
again at commit 3dfbbcc (35 minutes), after the block and row flows came
to share their stage loading, checks and reports and the two testbenches
their common code. Both runs gave the lines below.

.. code-block:: text

   SIGNOFF PASS rosefinch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: signoff-block passed
   SIGNOFF PASS rosefinch_row: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults
   signoff: signoff-row passed
   signoff: check-scan passed
   signoff: check-reset passed
   targets: 5 passed, 0 failed
   signoff: check-targets passed
   signoff: row-flat-timing passed
   signoff: check-scan-self-test passed
   signoff: check-reset-self-test passed
   signoff: check-targets-self-test passed
   signoff: row-flat-timing-self-test passed
   signoff: 10 passed, 0 failed

Both levels gave the figures of runs/signoff.csv (the record check passed
with 17 and 15 items), and the row's figures equal those of r010 to the
last digit (setup +0.61332 ns, hold +0.33112 ns, 30,649 um2). The lock
check printed N/A in the clone, since the clone does not stand where the
locked limits are found. In the working tree it passes in both runs of r009
and r010.

The two changes between the runs left the block's DEF, GDS, LEF and
Liberty views and the row's DEF and GDS the same byte for byte, every bench
run log the same apart from timing lines, and the mutation and coverage
results of both levels the same (block 28 of 30 and 18 of 20, row 28 of 30
and 19 of 20).

``.ci/run`` in another fresh clone of each commit, with an empty home
folder, gave ``ci: 8 passed, 0 failed`` in 311 s and 375 s.
