r043: release 4.2 from a clean clone
====================================

Release 4.2 is commit 4e11fcf. It was rebuilt from a clean clone beside
the locked limits, with an empty ``build/`` folder, by one script that ran
each step in turn and kept its log and time. CI ran from its own clean
clone of the same commit with an empty ``HOME``, beside ``make signoff``.

==============================================  ========================  ======
Step                                            Result                    Time
==============================================  ========================  ======
``make signoff``, both products side by side    54 of 54 steps passed     2,474 s
CI, ``.ci/run`` with an empty ``HOME``          16 of 16 passed           564 s
``make handoff PRODUCTS=rosefinch``             refused, row OPEN         258 s
the same with ``HANDOFF_ALLOW_OPEN=1``          ``rosefinch-4.2``         269 s
``make handoff PRODUCTS=rosefinch_2k``          refused, row OPEN         280 s
the same with ``HANDOFF_ALLOW_OPEN=1``          ``rosefinch_2k-4.2``      284 s
``make handoff-sdc-test``                       20 of 20 passed           45 s
``make handoff-sdc-test DESIGN=rosefinch_2k``   20 of 20 passed           40 s
``signoff run --release``, ``rosefinch``        SIGNOFF PASS, 31          982 s
``signoff run --release``, ``rosefinch_row``    SIGNOFF FAIL, mutants     954 s
``signoff run --release``, ``rosefinch_2k``     SIGNOFF PASS, 31          1,247 s
``signoff run --release``, the 2k row           SIGNOFF FAIL, mutants     1,008 s
``make pv-block-lvs``, main line                kit LVS matched           519 s
``make pv-row-lvs``, main line, flat row        kit LVS matched           1,403 s
``make DESIGN=rosefinch_2k pv-block-lvs``       kit LVS matched           555 s
``make DESIGN=rosefinch_2k pv-row-lvs``         kit LVS matched           1,648 s
==============================================  ========================  ======

In ``make signoff`` each product passed its 27 steps, the proof against
release 4.0's RTL with the held check bit patched in and both of its
self-tests among them. The blocks end SIGNOFF PASS (31 checks, the lock and
the record included) and the rows SIGNOFF OPEN (29 passed), each with its
row mutants open in ``signoff/pending``:

::

  SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN rosefinch_row (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, goals, faults
  SIGNOFF PASS rosefinch_2k: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN rosefinch_2k_row (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, goals, faults

``make handoff`` refused both products, because each row's verdict is
SIGNOFF OPEN (``handoff manifest: rosefinch_row: the sign-off verdict is
SIGNOFF OPEN``), after its view checks had passed 38 of 38. It then wrote
``rosefinch-4.2`` and ``rosefinch_2k-4.2`` with ``HANDOFF_ALLOW_OPEN=1``,
whose manifests record that reason.

The release runs went two products side by side with 4 threads each and
the kit's LVS beside them. Both blocks pass under ``--release``, their goals
(throughput, die area and power) among them; each row fails on its mutant
score alone, since a release run takes nothing as open:

::

  SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL rosefinch_row (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, goals, faults
  SIGNOFF PASS rosefinch_2k: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL rosefinch_2k_row (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, goals, faults
  figures: ... power_mw=35.773 period_ns=7.692 setup_slack_ns=0.34807 hold_slack_ns=0.092544 ...   (rosefinch)
  figures: ... power_mw=39.299 period_ns=7.692 setup_slack_ns=0.30205 hold_slack_ns=0.090022 ...   (rosefinch_2k)

The rows' mutant scores, 25 of 30 against 26, are those of r042 and of
release 4.1: two survivors sit in PEND0's capture gate, where the locked
row bench cannot see them. They stay open.

The GDS of every level equals the working tree's (r042):

===================  ================  =========================
Level                GDS sha256        Release 4.1
===================  ================  =========================
rosefinch            e2282092f276c55e  9c84e218cfff4554
rosefinch_row        eccbee7287d2da9a  8d195331fbd0d34e
rosefinch_2k         84a3a22c7a45353e  ce1224579eadfbc5
rosefinch_2k_row     c2ebbb56cbd89dd6  1f13a75dfe8222a0
===================  ================  =========================
