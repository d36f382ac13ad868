r039: release 4.0 cut again, from a clean clone
===============================================

Release 4.0 was first cut at commit c971a2b (r037) with the derivative's
power open. After r038 met it, the release was rebuilt from a clean clone
of commit b55471b beside the locked limits, with an empty ``build/``
folder, by one script that ran each step in turn and kept its log and
time. CI ran from its own clean clone of the same commit with an empty
``HOME``, beside the hand-offs.

==============================================  ======================  ======
Step                                            Result                  Time
==============================================  ======================  ======
``make signoff``, both products side by side    49 of 49 steps passed   2,630 s
CI, ``.ci/run`` with an empty ``HOME``          16 of 16 passed         495 s
``make handoff PRODUCTS=rosefinch``             ``rosefinch-4.0``       279 s
``make handoff PRODUCTS=rosefinch_2k``          ``rosefinch_2k-4.0``    298 s
``make handoff-sdc-test``                       20 of 20 passed         41 s
``make handoff-sdc-test DESIGN=rosefinch_2k``   20 of 20 passed         45 s
``signoff run --release``, ``rosefinch``        SIGNOFF PASS, 31        734 s
``signoff run --release``, ``rosefinch_row``    SIGNOFF PASS, 30        749 s
``signoff run --release``, ``rosefinch_2k``     SIGNOFF PASS, 31        1,062 s
``signoff run --release``, the 2k row           SIGNOFF PASS, 30        713 s
``make DESIGN=rosefinch_2k pv-block-lvs``       kit LVS matched         552 s
``make DESIGN=rosefinch_2k pv-row-lvs``         kit LVS matched         1,794 s
==============================================  ======================  ======

In ``make signoff`` the main line passed its 25 steps, its proof against
release 3.0's RTL among them, with SIGNOFF PASS for ``rosefinch`` (31
checks) and ``rosefinch_row`` (30), and the derivative its 24 steps, with
SIGNOFF PASS for ``rosefinch_2k`` (31) and ``rosefinch_2k_row`` (30);
``signoff/pending`` is empty. Both hand-offs were written without
``HANDOFF_ALLOW_OPEN``. The release runs went side by side with 5 threads
each and the kit's LVS beside them.

The release runs' verdicts, and the derivative's goals (throughput, die
area and power) in its release run:

::

  SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
  SIGNOFF PASS rosefinch_2k: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS rosefinch_2k_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... die_area_um2=2.463e+06 ... power_mw=40.584 period_ns=7.692 setup_slack_ns=0.13425 hold_slack_ns=0.077168 ...

The GDS of every level equals the working tree's; the main line's equal
release 3.0's, and the derivative's are r038's layout:

===================  ================  =========================
Level                GDS sha256        Before
===================  ================  =========================
rosefinch            db1c215d795e191f  the same in release 3.0
rosefinch_row        173a24934717cb8a  the same in release 3.0
rosefinch_2k         ff4a4f2dd0a8048e  55d7ee4ef89de046 (r037)
rosefinch_2k_row     47adbf3789bf3a17  97b64382bacd76e9 (r037)
===================  ================  =========================

A first attempt at commit e027c9c failed the derivative's stand-alone SDC
test at the fast corner, in both modes:

::

  FAIL  rosefinch_2k/func/fast/hold  +0.0784 ns against +0.0772 ns signed off, +1.55%
  FAIL  rosefinch_2k/shift/fast/hold  +0.0784 ns against +0.0772 ns signed off, +1.55%
  handoff sdc test: 18 passed, 2 failed

The worst hold path runs from ``scan_in[7]``, whose budget counts from a
register of ``cfg_clk``. The hand-off's session, then in the layout tool,
named ``u_bridge.access_data[13]`` as that register; the sign-off run's
timer named ``access_data[25]``, 1.2 ps earlier, both next to the mean
arrival of the tree with its new leaves. The same SDC read in the
sign-off run's timer from the DEF names ``access_data[25]``, so the
hand-off now writes its constraints there (commits dafaab3 and c860226),
and the run was stopped and started again from the fixed commit. At
e027c9c, ``make signoff`` had passed 49 of 49 steps (2,650 s), both
hand-offs had been written, the main line's SDC test had passed 20 of 20,
the release runs of both blocks had passed and the kit's LVS had matched
the derivative's block when the run was stopped.

What was not run: the kit's LVS of the main line outside sign-off (its GDS
is release 3.0's, matched in r032).
