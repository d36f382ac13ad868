r013: the row's port reference
==============================

The row has no registers of its own. Its port budgets counted from the
clock at the blocks' pins, while the bus registers that launch and capture
them sit about 2.3 ns later inside each block, behind the insertion that the
block models carry. Every row input at its shortest budget then reached the
blocks' registers ahead of their clock, and hold repair padded the row's
inputs with 1,346 delay cells (r010). Flat timing of both levels did not
need them.

Decision
--------

A chip's tree takes a hard block whose models carry its clock insertion (the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs) as a sink with
that insertion, and sends the clock to its pin that much earlier than to the
chip's own registers. The reference of the row's ports is therefore the
mean clock arrival at the blocks' registers, the same reference as each
block's own budgets (specification, Row ports). The row's constraints give
each clock a negative source latency, the blocks' mean register latency at
the corner plus the mean arrival at the four blocks' clock pins, and the port
delays leave it out with ``-source_latency_included``. The blocks' latency
comes from each corner's view session:

.. code-block:: text

   rosefinch_slow_latency.tcl: set block_clock_latency(clk) 2.3179
                               set block_clock_latency(cfg_clk) 0.6580
   rosefinch_fast_latency.tcl: set block_clock_latency(clk) 1.0160
                               set block_clock_latency(cfg_clk) 0.2943

One constraint file holds one corner's latency, so the row's layout is now
timed and repaired at the slow corner alone. A first version kept both
corners in the row's sessions with the slow latency, and fast hold then
read -1.04 ns where the fast corner's own latency gives +0.105 ns.

A timer without the layout database counts the blocks' clock pins as
registers, so the sign-off helper's reference pin replaced the source
latency there (a clean ``sta`` read hold at -1.8 ns). Where the blocks are
models, the row's ports now name the clock alone.

Result
------

====================================  ============  ============
Row                                   r010          r013
====================================  ============  ============
Delay cells                           1,346         15
Row cells                             2,658         1,263
Cell area                             30,649 um2    10,086 um2
Setup, slow, block models             +0.613 ns     +2.971 ns
Hold, all corners, block models       +0.331 ns     +0.177 ns
Setup, slow, flat                     +0.372 ns     +0.941 ns
Hold, fast, flat                      +0.047 ns     +0.053 ns
====================================  ============  ============

The figures on the block models come from the row's whole sign-off run on
its layout of commit cf1ecc8, made with ``--record`` (28 checks passed, the sdc check
open as below, SIGNOFF OPEN). The flat figures come from ``make
row-flat-timing`` with each level's own corner parasitics, and their worst
paths lie inside the blocks. The row's power is 164.39 mW, and its grid
drops 0.110% on VDD and 0.107% on VSS, 0.275% and 0.234% with the block's.

Open item
---------

The sign-off command's constraint check refuses the flag:

.. code-block:: text

   FAIL  sdc  19 of 21 items passed
         fail read/func: constraints/rosefinch_row.sdc:102, ... : -source_latency_included
              and -network_latency_included are not supported

Its own timer applies the flag, and the row's slack passes at every corner.
The item stands in ``signoff/pending`` with a reason that starts with
'tool:', and flat timing of both levels stands in for the reference. The
budgets are unchanged. Counting the budgets from the ideal edge at the
row's pin, which the command does take, is the old reference, which needs
the 1,346 delay cells.
