r029: release 2.0 from a clean clone
=====================================

Release 2.0 is commit fc23461. It was cloned beside the locked limits of
the 130 MHz grade into an empty build folder, and each step ran in turn:

=====================================================  ======  ========
Step                                                   Result  Time
=====================================================  ======  ========
``make signoff`` (both levels, 18 steps)               passed  1,801 s
``make handoff`` (no ``HANDOFF_ALLOW_OPEN``)           passed  38 s
``make handoff-sdc-test``                              passed  38 s
``signoff run signoff/rosefinch.toml --release``       PASS    419 s
``signoff run signoff/rosefinch_row.toml --release``   PASS    457 s
=====================================================  ======  ========

.. code-block:: text

   signoff: 18 passed, 0 failed
   SIGNOFF PASS rosefinch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rosefinch_row: 30 passed; not applicable: frozen, rebuilt, goals, faults
   handoff: MANIFEST.json, 40 files at commit fc23461e8b3b6b0ef17ce82c45b604d5f7706f05
   handoff: build/handoff/rosefinch-2.0 written in 38 s
   handoff sdc test: 20 passed, 0 failed

In ``make signoff`` the lock and record checks ran and passed, and the
figures equal those of r028: setup +0.232 ns, hold +0.090 ns, 37.675 mW,
16.251 Mpixel/s for the block, +1.960 / +0.170 ns and 151.14 mW for the
row. The block's and the row's GDS have the same checksums as those of the
working tree that r028 signed off (``ff60633e...`` and ``1e0da778...``).
``pin-compat`` and its self-test passed in the same run.

CI ran ``.ci/run`` from a clean clone of fc23461 with an empty ``HOME``:
8 passed, 0 failed in 305 s. An earlier CI run on 717f8bf failed in the
floorplan check, whose starting utilization counted the placed design
(55.007% against 53% within 2 points); fc23461 measures it at the floorplan
(53.03%), as ``make check-targets`` does.

The kit's LVS outside sign-off ran in the working tree on the hand-off of
the same layout: ``make pv-block-lvs`` matched in 481 s at 1.65 GB
resident, and ``make pv-row-lvs`` matched the flat row in 1,278 s at
2.14 GB. That hand-off was written from the working tree before the record
commit, so its manifest names fc23461 as modified; its GDS files are those
of the clean clone by checksum.
