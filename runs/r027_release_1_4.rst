r027: release 1.4 from a clean clone
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
f8646cd beside the locked limits, with ``build/`` a new empty folder. It
rebuilt the base of release 1.3 from synthesis to GDS and views, checked
that GDS against ``eco/base_gds.sha256``, synthesized the patched RTL,
made the change on the base's routed database and laid out the row of four
changed blocks. It then ran the sign-off of the change and of its row as
release runs, the mask comparison with its self-test, and the project's own
checks on the change with their self-tests, and passed every step
in 26 minutes (05:30 to 05:57):

.. code-block:: text

   change: base GDS matches the released checksum
   SIGNOFF PASS rosefinch_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rosefinch_row_eco: 30 passed; not applicable: frozen, rebuilt, goals, faults
   mask diff: pass, 7 layers changed (Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4), every held layer unchanged
   change checks: 13 passed, 0 failed
   signoff: 5 passed, 0 failed

The change's run passed its frozen check (0 changes to the base layers,
pins, pin order, outline, Via4, Metal5, TopVia1 and TopMetal1; 0 cells
added, removed, moved or resized; 18 nets rerouted), its equivalence check
against the base's netlist with the patched pixel issue logic synthesized
anew, its RTL check against the patched RTL, the twelve bench runs, the
fault that plants 1.3's pixel issue logic, its goals and its record. The
base's two levels are those of release 1.3 and were not signed off again
here (``make signoff-base`` does that).

Hand-off
--------

``make handoff`` without ``HANDOFF_ALLOW_OPEN`` wrote
``build/handoff/rosefinch-1.4`` in 46 s: 40 files at commit f8646cd, its
view checks 38 passed, 0 failed. Its notes say that the block is a change
in metal on release 1.3, whose base layers it needs. The abstract and the
block constraints are the same files as those of 1.3.
``make handoff-sdc-test`` passed 20 of 20 items and
``make handoff-views-self-test`` passed.

CI
--

``.ci/run`` ran in a clean clone of commit f8646cd with an empty
``HOME``. It ran ``make ci``, which now includes the change's bench with its
added run (``ci-bench-eco``), and passed 9 of 9 steps in 386 s.

Not run
-------

The kit's LVS outside the sign-off (``make pv-block-lvs``,
``make pv-row-lvs``) was not run on this release. The sign-off's own LVS
passed at both levels of the change.
