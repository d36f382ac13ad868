r026: the dropped-start change in metal
=======================================

Up to release 1.3 a line or frame start that an overrun drops is lost, and
the block merges two rows. The change of release 1.4 carries such a start to
the next pixel taken (Rosefinch-SLD specification, Pixel acceptance). The
RTL, model and testbench edits are ``eco/dropped_start.patch``, which
``make`` applies to a copy in ``build/eco/source``; ``rtl/`` and ``tb/``
stay those of release 1.3.

Bench
-----

The patched bench adds one run, ``dropped_starts``, as the twelfth. It
drives every case of the specification (a line start and a frame start
dropped in a running frame, a flush and a new head's frame start while a
start is carried, second drops of each kind, dropped starts after rows of
1,024 and 1,029 pixels, a reset while a start is carried) and 120 random
frames with bursts, and compares every result and STATUS read with the
patched model. The model's counters confirm each case was reached: in the
simulator 491 pixels dropped, 106 of them starts (26 frame starts), 13
drops while a start was carried, 66 line and 24 frame starts carried.

On the RTL of release 1.3 the run fails at the first merged row:

.. code-block:: text

   cycle 3189: result 76 (position 76, row 1, column 28) is 64000d0e, expected 64200d84

On the patched RTL all twelve runs pass, and the row's bench passes its
eight runs with the patched model. The change's sign-off plants the
pixel issue logic of 1.3 into a copy (fault ``released_issue_logic``) and
sees the bench fail.

Mapping onto spares
-------------------

``make change`` rebuilds release 1.3 from the unchanged scripts, checks its
GDS against ``eco/base_gds.sha256`` and runs ``eco/dropped_start.tcl`` on
its routed database. The script takes the C0 group nearest the decode,
``spare_c0_1``, 107 um from the decode's drivers, and uses 9 of its 17
cells. It moves each decode driver onto a net of its own and drives the kept
nets from the spares:

.. code-block:: text

   eco: break u_front_end.u_pixel_issue._0519_/Y from u_front_end.u_pixel_issue.taken_line_start
   eco: connect u_front_end.u_pixel_issue._0519_/Y to u_front_end.u_pixel_issue.taken_line_start_decoded
   eco: connect spare_c0_1_or2_1_1/A to u_front_end.u_pixel_issue.taken_line_start_decoded
   eco: connect spare_c0_1_or2_1_1/B to spare_c0_1_sdfrbpq_1_1_q
   eco: connect spare_c0_1_or2_1_1/X to u_front_end.u_pixel_issue.taken_line_start
   ...
   eco: break spare_c0_1_slgcp_1_1/GATE from spare_c0_1_sdfrbpq_1_1_q
   eco: connect spare_c0_1_slgcp_1_1/GATE to u_front_end.u_pixel_issue.taken

The log names the 9 spares used, 6 new nets, 15 connections broken (12 from
tie cells, the two decode drivers and the gate's enable from its first
flip-flop) and 21 made. The other 8 cells of the group,
its ties and the 16 other groups stay as placed. The two flags are the
group's flip-flops, which were on the scan chains from the base on, and the
gate's clock pin was a sink of the tree, so neither the chains nor the tree
changed.

Routing and masks
-----------------

The script destroys the wires of the 15 nets that it touched and routes
them again with the router's incremental global route and a detailed
route, new wires on Metal1 to Metal3. The detailed route ended with no
violation and no antenna fault. Two nets that the change does not touch
(``_02994_``, ``net3985``) were moved by the router, and one touched net,
``taken_frame_start``, had run on Metal4 in the base, so its old Metal4
wire went with it. ``make change-masks`` compares the two GDS files layer
by layer:

.. code-block:: text

   layer                  source         base     change  changed um2   vias  state
   Metal1.drawing         8/0           31835      31840       16.466     50  changed
   Metal2.drawing         10/0         129327     129379      173.998    160  changed
   Via1.drawing           19/0              0          0        0.000     50  changed
   Via2.drawing           29/0              0          0        0.000    110  changed
   Metal3.drawing         30/0          67965      67996      125.768    115  changed
   Via3.drawing           49/0              0          0        0.000      5  changed
   Metal4.drawing         50/0          12080      12077        8.816      5  changed
   library cell placements that differ: 0
   cells drawn differently: 0
   mask diff: pass, 7 layers changed (...), every held layer unchanged

Every layer below Metal1, Via4, Metal5, TopVia1 and TopMetal1 are
unchanged, and no cell moved, changed or was added. A first trial that
kept the detailed router to Metal3 as well (``-top_routing_layer``) made it
treat the whole block's Metal4 and Metal5 wiring as violations (22,945
after the first pass, 1,522 left after six rounds), and was dropped. On an
earlier base the same script changed only Metal1 to Metal3, Via1 and Via2,
because there the touched nets had no Metal4 wire.

Sign-off
--------

The change's sign-off (``signoff/rosefinch_eco.toml``) includes the block's
locked limits, takes the base's netlist with the patched pixel issue logic
synthesized anew (``1_synth_patched.v``) as its synthesis view, the patched
RTL and bench, and holds the layout to the base's DEF:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 102 s
   PASS  frozen       8 of 8 items passed, 109 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 30 s
   SIGNOFF PASS rosefinch_eco: 31 passed; not applicable: rebuilt, levels, record

The frozen check found 0 changes in the base layers, pins, pin order,
outline, Via4, Metal5, TopVia1 and TopMetal1, with 0 cells added, removed,
moved or resized and 18 nets rerouted (goal at most 20). The fault
``released_issue_logic`` put the pixel issue logic of 1.3 back into a copy,
and the new run failed there:

.. code-block:: text

   caught by bench:run/test=dropped_starts: ... cycle 3189: result 76 (position 76, row 1, column 28) is 642f5223, expected 642f528f

=============================  ==================  ==================  ===========
Figure                         1.3 (r024)          1.4 (this run)      Limit
=============================  ==================  ==================  ===========
Setup, slow                    +0.988 ns           +0.988 ns           0
Hold, fast                     +0.106 ns           +0.106 ns           0
Insertion delay                2.380 ns            2.380 ns            2.6 ns
Skew with SRAM pins            0.436 ns            0.436 ns            0.5 ns
Port register spread           0.242 ns            0.242 ns            0.3 ns
Liberty, worst arc             2.48 / 2.30 /       2.48 / 2.30 /       3%
                               2.03%               2.03%
Power                          33.822 mW           33.829 mW           36.5 mW
Bench runs                     11                  12
Mutants, all / control         29 / 18             29 / 18             26, 14
RTL check, random points       274 of 14,568       119 of 14,574
=============================  ==================  ==================  ===========

The clock limits are given less their 0.1 ns margins. The two flags sit
behind a gate whose clock pin was already a sink, so the clock windows are
those of 1.3. ``make check-scan`` on the changed netlist shifts every chain
in full, the two flags included. The kept nets are still one net each,
now driven by the spares (``make kept-nets``). The worst setup path is the
phase unit's, as in 1.3.

The row of four changed blocks (``make change-row``) was laid out on the
change's views. Its figures were recorded from a run of every check but
the bench, mutants, equivalence, DRC, LVS and grid, which the release run
of r027 makes in full. The project's own checks on the change
(``make change-checks``) passed 13 of 13, self-tests included, once the
utilization check read the base's floorplan, which the change has no copy
of.

=================================  ====================  ====================
Row figure                         1.3 (r024)            1.4 (this run)
=================================  ====================  ====================
Setup on the models, slow          +3.130 ns             +3.130 ns
Hold on the models, fast           +0.127 ns             +0.127 ns
Flat setup slow / hold fast        +0.987 / +0.106 ns    +0.987 / +0.106 ns
Port paths, models against flat    4% / 8% of the limit  4% / 8% of the limit
Static drop, sum VDD / VSS         0.231% / 0.189%       0.231% / 0.189%
Power                              135.71 mW             135.74 mW
=================================  ====================  ====================

No model value of the block moved by as much as 1 ps, and the abstract and
constraints are the same files as those of 1.3.

