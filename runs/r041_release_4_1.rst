r041: release 4.1 from a clean clone
====================================

Release 4.1 is commit 393e6a2. It was rebuilt from a clean clone beside
the locked limits, with an empty ``build/`` folder, by one script that ran
each step in turn and kept its log and time. CI ran from its own clean
clone of the same commit with an empty ``HOME``, beside ``make signoff``.

==============================================  ========================  ======
Step                                            Result                    Time
==============================================  ========================  ======
``make signoff``, both products side by side    52 of 52 steps passed     2,976 s
CI, ``.ci/run`` with an empty ``HOME``          16 of 16 passed           650 s
``make handoff PRODUCTS=rosefinch``             refused, row OPEN         282 s
the same with ``HANDOFF_ALLOW_OPEN=1``          ``rosefinch-4.1``         270 s
``make handoff PRODUCTS=rosefinch_2k``          refused, row OPEN         286 s
the same with ``HANDOFF_ALLOW_OPEN=1``          ``rosefinch_2k-4.1``      274 s
``make handoff-sdc-test``                       20 of 20 passed           47 s
``make handoff-sdc-test DESIGN=rosefinch_2k``   20 of 20 passed           41 s
``signoff run --release``, ``rosefinch``        SIGNOFF PASS, 31          894 s
``signoff run --release``, ``rosefinch_row``    SIGNOFF FAIL, mutants     850 s
``signoff run --release``, ``rosefinch_2k``     SIGNOFF PASS, 31          1,081 s
``signoff run --release``, the 2k row           SIGNOFF FAIL, mutants     970 s
``make pv-block-lvs``, main line                kit LVS matched           484 s
``make pv-row-lvs``, main line, flat row        kit LVS matched           1,343 s
``make DESIGN=rosefinch_2k pv-block-lvs``       kit LVS matched           536 s
``make DESIGN=rosefinch_2k pv-row-lvs``         kit LVS matched           1,689 s
==============================================  ========================  ======

In ``make signoff`` each product passed its 26 steps, the proof against
release 4.0's RTL and its self-test among them. The blocks end SIGNOFF PASS
(31 checks, the lock and the record included) and the rows SIGNOFF OPEN
(29 passed), each with its row mutants open in ``signoff/pending``:

::

  SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN rosefinch_row (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, goals, faults
  SIGNOFF PASS rosefinch_2k: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN rosefinch_2k_row (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, goals, faults

``make handoff`` refused both products, because each row's verdict is
SIGNOFF OPEN (``handoff manifest: rosefinch_row: the sign-off verdict is
SIGNOFF OPEN``), after its view checks had passed 38 of 38. It then wrote
``rosefinch-4.1`` and ``rosefinch_2k-4.1`` with ``HANDOFF_ALLOW_OPEN=1``,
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
  figures: ... power_mw=36.047 period_ns=7.692 setup_slack_ns=0.39422 hold_slack_ns=0.098985 ...   (rosefinch)
  figures: ... power_mw=39.214 period_ns=7.692 setup_slack_ns=0.38393 hold_slack_ns=0.1006 ...     (rosefinch_2k)

The rows' mutant scores, 25 of 30 against 26, are those of r040: two
survivors sit in PEND0's capture gate, where the locked row bench cannot
see them (r040 and the README give why). They stay open.

The GDS of every level equals the working tree's (r040):

===================  ================  =========================
Level                GDS sha256        Release 4.0
===================  ================  =========================
rosefinch            9c84e218cfff4554  db1c215d795e191f
rosefinch_row        8d195331fbd0d34e  173a24934717cb8a
rosefinch_2k         ce1224579eadfbc5  ff4a4f2dd0a8048e
rosefinch_2k_row     1f13a75dfe8222a0  47adbf3789bf3a17
===================  ================  =========================
