r017: the row's port reference as virtual chip clocks
=====================================================

Release 1.0 counted the row's port budgets from the blocks' registers with
``-source_latency_included`` on every port delay, which the sign-off
command refused (r013). The row now writes the same reference as two
virtual clocks, ``clk_chip`` and ``cfg_clk_chip``, with the period of
``clk`` and ``cfg_clk`` in each mode and no latency. Every port delay counts
from them, and ``clk`` and ``cfg_clk`` keep a negative source latency that
puts their mean arrival at the blocks' registers on that edge.

Sign-off of the form
--------------------

On the unchanged row layout of r016, ``signoff run
signoff/rosefinch_row.toml --only lock,design,timing`` read the new
constraints at once:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 8 s
         note: nothing fails under the pending row rosefinch_row:sdc:read/* in signoff 1.6d: remove the row if its fault is mended
   figures: period_ns=8.695 setup_slack_ns=2.982 hold_slack_ns=0.1763 ...

The slacks equal r016's, as the two forms state the same timing. The
'tool:' row left ``signoff/pending``.

The latency that the models carry
---------------------------------

The comparison below first showed every ``cfg_clk`` port path 65 ps and
every ``clk`` path 48 ps apart between the models and flat timing at the
slow corner. The source latency on the models added the block's mean
register latency from its views, which time the block with an ideal clock
pin, while the row tree reaches the block pins with about 84 ps of slew.
Timed in the block alone, the mean latency at slow grows with that slew:

=========  ========  ========  ========  ========  ========
Slew (ns)  0         0.05      0.1       0.2       0.4
=========  ========  ========  ========  ========  ========
``clk``    2.3178    2.3471    2.3753    2.4184    2.4831
cfg_clk    0.6580    0.6874    0.7151    0.7576    0.8216
=========  ========  ========  ========  ========  ========

Each view now writes its latency as this table, and the row's constraints
read it at each block pin's slew. The source latency on the models then
came within 1 ps of the flat one (slow ``clk`` -2.7498 against -2.7493 ns,
fast ``cfg_clk`` -0.5072 against -0.5076 ns).

Models against flat timing
--------------------------

``make row-flat-timing`` times every data port of the row, setup and hold,
at slow and fast, once with the blocks as their models and once flat, and
compares each port's worst path. A path may differ by 3% of the model's arc
on it (the check at a block input, or the clock-to-output delay of a block
output) plus 3% of the block's latency at an ideal pin, and never by less
than 2 ps. The arc and the latency are the path's two figures that come
from the models, and 3% is the accuracy required of the models. The resets
are skipped: they carry a wire bound and no budget, and the models end them
at the block pin. On the routed row of commit 93c1b16:

.. code-block:: text

   port compare: slow: 1224 paths compared, 4 unconstrained in both views, 4 skipped (rst_n, cfg_rst_n), 0 timed in one view only
     reg_rdata[76]      max     16.4671   16.4688  +0.0018   1.742  0.0720
   port compare: slow: worst difference 3% of its limit, 0 paths over
   port compare: fast: worst difference 6% of its limit, 0 paths over

With the source latency deleted from a copy of the constraints, the models
fail the comparison, as the self-test requires:

.. code-block:: text

   flat timing: slow: clk source latency 0.0000 ns
   port compare: slow: worst difference 5752% of its limit, 1224 paths over
   self-test: models without source latency fail the comparison, as they must

=============================  ===================  ===================
Row, slow setup / fast hold    r016                 this run
=============================  ===================  ===================
On the models                  +2.982 / +0.176 ns   +3.029 / +0.184 ns
Flat over both levels          +0.941 / +0.054 ns   +0.941 / +0.054 ns
Delay cells                    16                   5
Cell area                      10,104 um2           9,790.5 um2
sdc item of the sign-off       open, 'tool:'        pass
=============================  ===================  ===================

The delay cells fell from 16 to 5 once the latency was read at the pins'
slew, which moves the hold of every port by up to 65 ps. The whole sign-off of the row on the
layout of commit 93c1b16 passed every check but the record of figures,
whose row figures then went into ``runs/signoff.csv``.
