r012: the 3:1 die, SRAM clock pins on the tree, corner parasitics
=================================================================

Outline
-------

The die was 845.76 x 2,502.36 um, 2.959 times as tall as wide, because the
margins were added to a 3:1 core. The floorplan now solves for a die three
times as tall as wide with the core at 53% inside its margins, and rounds
the core to the site and row grid (specification, Outline):

.. code-block:: text

   floorplan: cells 355662 um2, macros 727702 um2, core 819.36 x 2494.80 um,
              die 839.52 x 2517.48 um, height/width 2.99871, utilization 0.530

The die area is 2,113,475 um2, under the goal of 2,116,400 um2. The
floorplan check now holds the die's ratio within 0.1%, and its self-test
makes the die 20 um taller, in the sample design and in the placed one:

.. code-block:: text

   pass  outline/aspect  die 839.52 x 2517.48 um, height/width 2.99871 (target 3.0 within 0.1%)
   pass  die 20 um taller: outline/aspect fails

SRAM clock pins
---------------

On the new outline the tree builder's tree, with the trunk's pads keeping
its own offsets, put the 13 SRAM clock pins 1.54 ns and later, against
registers up to 2.72 ns on the placement's estimate, and the trunk's 537
pads pushed the latest register to 2.58 ns at routing. Two changes went in
together (specification, Clock tree):

* Each SRAM clock pin gets buffer pads ahead of its own leaf until it
  arrives no earlier than 0.2 ns before the latest register on the
  estimate. The first trial allowed 0.4 ns and the second 0.3 ns. Both
  came out about 0.15 to 0.2 ns earlier after routing (skew 0.543 and
  0.434 ns), so the window is 0.2 ns.
* The trunk's pads now centre each branch's registers on those of the
  latest branch, instead of keeping the tree builder's offsets between the
  cut pins. That took the latest register from 2.683 to 2.622 ns on the
  estimate of the same placement. Replacing the tree builder's deeper
  buffers too (more than 64 sinks) made it later (2.721 ns) and was
  dropped.

The ECO stage after routing finds nothing to change. From the stage log:

.. code-block:: text

   clock trunk: SRAM round 0, registers up to 2.545 ns, SRAM pins from 1.331 ns, wanted from 2.345 ns
   eco: 4013 registers 2.241 to 2.549 ns at slow, SRAM clock pins wanted from 1.999 ns
   eco: 0 leaf buffers resized

Parasitics of each corner
-------------------------

The Liberty models read one nominal SPEF at every corner. The routed block
is now extracted at nominal RC with the kit's via resistances and written
once a corner, with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as the sign-off run extracts. The router's own
extraction, with the same rules and via resistances, gave each net about 6%
more capacitance than the sign-off run's, so the corner files come from the
open extractor, which matches the sign-off run's files net for net (see
tools/README.rst). Written from its own corner's parasitics, each model
moved against one written from the nominal file on the same layout:

=====================  ========================  =========================
Arcs                   Slow (maximum RC)         Fast (minimum RC)
=====================  ========================  =========================
``pix_out`` clock to   +0.031 to +0.063 ns       -0.027 to -0.014 ns
output
``res_out``            +0.035 to +0.079 ns       -0.031 to -0.015 ns
``reg_rdata``          +0.028 to +0.049 ns       -0.020 to -0.011 ns
``scan_out`` (clk)     +0.090 to +0.147 ns       -0.062 to -0.036 ns
``pix_in`` setup       -0.023 to +0.017 ns       -0.005 to +0.010 ns
clock tree path        +0.052 ns                 (not compared)
=====================  ========================  =========================

Timed on these models, the row's worst setup slack at the slow corner fell
from +2.985 to +2.824 ns and its worst hold slack from +0.373 to +0.368 ns.
At the fast corner setup rose from +4.343 to +4.409 ns and hold from
+0.104 to +0.105 ns.

Liberty accuracy
----------------

With its own corner's parasitics, the 3% check failed on the register read
data at every corner (4.46% at slow, reg_rdata[8] at 1.5112 against
1.5817 ns). Every output model was 10 to 70 ps short. The open timer's
writer gives the same models, and neither the wire resistance (a copy with
every resistor at 1 mOhm), the flip-flop's drive nor the slew limit changed
the shortfall. It comes from the wire between each output buffer and its
pin, which the model leaves out: reg_rdata[8]'s ``sg13g2_buf_1`` drove
14 fF of wire to its pin. The output buffers are now ``sg13g2_buf_4``, and
hold repair may not turn them into delay cells. The models are then within
1.60%, 1.49% and 1.33% at the slow, typical and fast corners.

Setup margin
------------

The new placements moved the phase unit's CORDIC paths (core_step to
core_x, core_y, core_z) between +0.23 and +0.68 ns of slack with the same
netlist, against +1.058 ns in r009. Setup is now repaired to a margin of
0.5 ns, which gave +0.942 ns at sign-off with fewer cells (27,957 against
28,232).

Electrical
----------

The first whole sign-off run of this layout failed electrical: a 500 um
net behind an ``sg13g2_xor2_1`` that timing repair had left came out of
detailed routing at 2.635 ns of slew, against the 2.507 ns limit, while
global routing's estimate had kept it under. The ECO stage now repairs
slew and capacitance on the extracted routes, moves only the cells that it
adds or resizes, and reroutes their nets (4 cells and 7 nets).

Result
------

A whole sign-off run of the block on the layout of commit 43f32b2, made
with ``--record``, gave SIGNOFF PASS in both modes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=2.1135e+06 cell_area_um2=5.0755e+05 power_mw=40.996
            setup_slack_ns=0.9418 hold_slack_ns=0.054132
   SIGNOFF PASS rosefinch: 29 passed

The project's clock targets, on the run's slow-corner parasitics:

=========================  ============  ============  ======
Slow corner, sign-off RC   r009          r012          Limit
=========================  ============  ============  ======
Registers                  2.080-2.389   2.215-2.510
SRAM clock pins            1.808-2.005   2.118-2.266
Insertion delay            2.389 ns      2.510 ns      2.7 ns
Skew with SRAM pins        0.581 ns      0.391 ns      0.6 ns
Port register spread       0.069 ns      0.183 ns      0.4 ns
Setup slack                +1.058 ns     +0.942 ns
Hold slack (fast)          +0.051 ns     +0.054 ns
Liberty, worst arc         2.70%         1.60%         3%
=========================  ============  ============  ======

The margins left are 190 ps of insertion, 209 ps of skew and 217 ps of
port register spread. The skew is met on the tree as built, with no ECO.

Costs and what was not checked
------------------------------

* The trunk and SRAM pads are 904 buffers, against about 115 on the old
  outline, because the tree builder's tree on this placement has many
  small branches that arrive early. The block's power at the workload rose
  from 34.67 mW (r009) to 40.996 mW.
* The placement's estimate of the SRAM leaves is about 0.2 ns late, which
  the window absorbs. It was measured on three layouts only.
* The phase unit's setup slack depends on the placement by about 0.5 ns;
  the setup margin covers what was seen, not a bound.
