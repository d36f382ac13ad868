r037: release 4.0 from a clean clone
====================================

Release 4.0 was rebuilt from a clean clone of commit c971a2b beside the
locked limits, with an empty ``build/`` folder, by one script that ran
each step in turn and kept its log and time.

==============================================  ======================  ======
Step                                            Result                  Time
==============================================  ======================  ======
``make signoff``, both products side by side    49 of 49 steps passed   2,711 s
``make handoff PRODUCTS=rosefinch``             ``rosefinch-4.0``       46 s
``make handoff PRODUCTS=rosefinch_2k``          refused: SIGNOFF OPEN   53 s
same with ``HANDOFF_ALLOW_OPEN=1``              ``rosefinch_2k-4.0``    53 s
``make handoff-sdc-test``                       20 of 20 passed         48 s
``make handoff-sdc-test DESIGN=rosefinch_2k``   20 of 20 passed         56 s
``signoff run --release``, ``rosefinch``         SIGNOFF PASS, 31        800 s
``signoff run --release``, ``rosefinch_row``     SIGNOFF PASS, 30        752 s
``signoff run --release``, ``rosefinch_2k``      FAIL: power goal        1,116 s
``signoff run --release``, the 2k row           FAIL: levels            770 s
``make DESIGN=rosefinch_2k pv-block-lvs``       kit LVS matched         621 s
``make DESIGN=rosefinch_2k pv-row-lvs``         kit LVS matched         1,725 s
==============================================  ======================  ======

In ``make signoff`` the main line passed its 25 steps, its proof against
release 3.0's RTL among them, with SIGNOFF PASS for ``rosefinch`` (31
checks) and ``rosefinch_row`` (30). The derivative passed its 24 steps,
with SIGNOFF OPEN for ``rosefinch_2k`` (30 passed, the power goal open) and
``rosefinch_2k_row`` (29 passed, levels open on the block). The power goal
is the one row of ``signoff/pending``:

::

  OPEN  goals        2 of 3 items passed
          fail power_mw: 42.829 (at most 41) [open: ...]
  SIGNOFF OPEN rosefinch_2k (not signed off): 30 passed; open: goals

The GDS of every level equals the working tree's, and the main line's
equal release 3.0's:

===================  ================  ====================
Level                GDS sha256        Release 3.0
===================  ================  ====================
rosefinch            db1c215d795e191f  the same
rosefinch_row        173a24934717cb8a  the same
rosefinch_2k         55d7ee4ef89de046  (new)
rosefinch_2k_row     97b64382bacd76e9  (new)
===================  ================  ====================

The derivative's hand-off was refused without ``HANDOFF_ALLOW_OPEN``,
because its sign-off is open, and written with it; its manifest records
the open verdicts. The main line's hand-off was written without it.

CI ran from a clean clone of c971a2b with an empty ``HOME``: 16 passed, 0
failed in 529 s, both products within the 20 minutes.

The release runs of the main line passed at both levels. A release run
has nothing open, so the derivative's block failed on its power goal alone
(30 of its other checks passed) and its row on levels alone, because the
block's release run failed (29 passed). The release runs went side by side
with 5 threads each and the kit's LVS beside them.

What was not run: the kit's LVS of the main line outside sign-off (its GDS
is release 3.0's, matched in r032).
