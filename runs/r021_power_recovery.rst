r021: clock power recovered on the 3:1 outline
==============================================

Release 1.1 (r020) drew 40.996 mW at the workload, against 34.67 mW on
the first outline (r009) and a goal of 36.5 mW. The layout of commit
dafc1e9 draws 33.411 mW with the same RTL, testbench and targets, and its
whole sign-off run gives SIGNOFF PASS with the goal met:

.. code-block:: text

   PASS  power        4 of 4 items passed, 208 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=4.8391e+05 wire_length_um=1.5831e+06 power_mw=33.411
            period_ns=8.695 setup_slack_ns=0.69828 hold_slack_ns=0.038648 ...
   SIGNOFF PASS rosefinch: 29 passed; not applicable: frozen, rebuilt, levels, faults

Where the power went
--------------------

``make power-breakdown`` splits a sign-off run's power by part, from the
run's own database, typical parasitics, workload activity and power table
(it fails when its total differs from the table). The r009 layout was
rebuilt from its commit 28de8af and put through the sign-off power check
of today's configuration, which read 34.660 mW (34.67 mW in r009).

=========================================  =======  =======  =======
Part, mW at the workload                   r009     r020     r021
=========================================  =======  =======  =======
Trunk nodes (10 ``sg13g2_buf_16``)         0.248    0.279    0.239
Channel hubs                               0.158    0.459    0.266
Taps                                       0.839    2.530    0.647
Pads, centring branches or taps            0.633    4.534    0.103
Pads, channel ladders                      -        -        0.121
Pads, SRAM window                          0.078    0.842    0.050
Tree builder's buffers, level 2 and up     2.096    1.533    1.424
Leaf buffers                               3.316    3.314    3.271
Clock gates                                0.248    0.247    0.245
``cfg_clk`` tree                           0.044    0.052    0.052
**Clock network**                          7.658    13.789   6.417
Registers, free clock                      5.505    5.499    5.521
Registers, gated clock                     5.766    5.782    5.782
SRAMs                                      11.935   11.936   11.935
Logic                                      2.522    2.437    2.519
Repair buffers                             0.770    0.857    0.690
Hold delay cells and buffers               0.139    0.296    0.163
Port buffers                               0.366    0.400    0.384
**Total**                                  34.660   40.996   33.411
=========================================  =======  =======  =======

The clock network's switching, by what it charges:

==============================  =======  =======  =======
Load, mW (pF)                   r009     r020     r021
==============================  =======  =======  =======
Clock wire                      1.332    1.754    1.216
                                (17.25)  (20.26)  (17.01)
Clock buffer and gate inputs    0.826    1.621    0.665
                                (9.94)   (15.06)  (9.29)
Flip-flop clock pins            0.770    0.770    0.770
                                (12.19)  (12.19)  (12.19)
SRAM clock pins                 0.008    0.008    0.008
==============================  =======  =======  =======

Of the 6.34 mW that r020 drew over r009, 3.90 mW were the 820 pads that
centred each of the trunk's 111 branches on the latest one, 0.76 mW the
84 pads of the SRAM clock pins, 1.69 mW the 111 ``sg13g2_buf_16`` taps
that drove one long wire each across the channels, 0.30 mW the hubs that
fed them, and 0.16 mW the hold cells that the larger spread needed. The
clock gates and the sinks cost the same on both outlines, and the tree
builder's own buffers 0.6 mW less on the new one.

The cause lay in two places. The trunk is a chain of ten nodes up the
spine and reaches channel C0 about 1 ns before C3, and each branch below a
clock gate is as deep as the gate's registers need (up to six levels), so
the branches of C0 arrived between 0.80 and 1.55 ns and those of C2
between 1.46 and 2.48 ns. The trunk then delayed every early branch by its
own string of pads, up to 14 ``sg13g2_buf_4`` each. Both pictures show the layout with every clock
cell and each net as a line from its driver, in
``doc/images/rosefinch_clock_tree_r020.png`` and
``doc/images/rosefinch_clock_tree_r021.png``.

.. image:: ../doc/images/rosefinch_clock_tree_r021.png
   :width: 45%

The tree of r021
----------------

The tree builder still builds the tree. Its buffers above level 2 (a leaf
buffer is level 1, and a clock gate counts as a level) and those that
span channels are removed, which leaves 135 cut pins. Every clock gate
stays, with the tree below it.

* The cut pins of each channel are grouped by level, in order across the
  channel, into 31 clusters of up to 8. Each cluster has one
  ``sg13g2_buf_8`` tap at its centre, so the long wire runs from the hub to
  the tap once and each pin takes a short stub.
* The taps hang on hubs on the spine, four to a hub (8 hubs). The hubs of a
  channel hang on a ladder of ``sg13g2_buf_4`` pads at its trunk node, each
  hub at the rung that the earliest of its taps needs, so the channel
  shares its delay (C0 9 pads, C1 7, C2 5, C3 none).
* A single tap gets pads only where its first register arrives more than
  0.35 ns before the latest register on the placement's estimate (19 pads).
  Five pads bring the SRAM clock pins within 0.2 ns of the latest register.
* The trunk's double-width rule is now given before the delays are
  estimated. Without it the estimate read the trunk about 0.17 ns slow, so
  a spread of 0.40 ns on the estimate came out 0.59 ns after routing.
* After the repairs, ``repair_timing -recover_power 100`` gives spare
  setup slack back within the 0.5 ns setup margin. That saved 0.07 mW and
  339 cells, and left +0.698 ns of setup at sign-off.

Each trial was built from the same placement to the routed GDS in about a
minute, its power read by the breakdown on the flow's own typical
extraction with the workload activity of the r020 run, and its windows by
``make target-clock`` on the flow's slow extraction:

===  =================================================  =====  =========  =====  ======  ======
     Change, each on the one above                      mW     Insertion  Skew   Spread  Pads
===  =================================================  =====  =========  =====  ======  ======
r20  release 1.1 (sign-off figures)                     41.00  2.510      0.391  0.183   904
T1   one chain of pads per channel, branches centred    38.00  2.485      0.379  0.149   363
     within 0.15 ns
T2   taps ``sg13g2_buf_8``                              36.82  2.455      0.370  0.185   352
T3   T2, with ``sg13g2_buf_4`` in the builder's list    36.52  2.601      0.308  0.174   531
     (dropped: insertion)
T4   cut at level 2, 31 cluster taps, ladders           33.50  2.484      0.530  0.151   55
T5   taps judged by their first register, window 0.40   33.53  2.466      0.586  0.143   45
T6   trunk rule before the estimate                     33.49  2.379      0.481  0.205   45
T7   window 0.35 ns, power recovery (kept)              33.42  2.382      0.417  0.204   45
T8   T7 without power recovery                          33.49  2.386      0.428  0.202   45
===  =================================================  =====  =========  =====  ======  ======

Sign-off parasitics, slow corner, from ``make target-clock``, which now
passes each window only 0.1 ns inside its limit:

=========================  ============  ============  ======  ======
Slow corner, sign-off RC   r020          r021          Limit   Margin
=========================  ============  ============  ======  ======
Registers                  2.215-2.510   1.965-2.382
SRAM clock pins            2.118-2.266   2.110-2.287
Insertion delay            2.510 ns      2.382 ns      2.7 ns  318 ps
Skew with SRAM pins        0.391 ns      0.417 ns      0.6 ns  183 ps
Port register spread       0.183 ns      0.204 ns      0.4 ns  196 ps
Setup slack                +0.942 ns     +0.698 ns     +0.5
Hold slack (fast)          +0.054 ns     +0.039 ns     0
Cells                      28,036        26,485
Cell area                  507,551 um2   483,911 um2
=========================  ============  ============  ======  ======

Pads by reason in r021: 21 on the channel ladders, 19 ahead of taps whose
first register would come too early, 5 ahead of SRAM leaves and none from
the clock ECO (45, against 904).

Clock gates, free registers and SRAM enables
--------------------------------------------

The breakdown gives each of the 76 clock gates' share of workload cycles
in which it opens, from its gated clock's edges against the clock's own.
The phase unit's CORDIC gate and the candidate slot gate open in 99% of
cycles and the lane back end's stage gates in 84%, because a job of eight
candidate slots follows every pixel and a pixel arrives on 12.4% of
cycles. The window formers, column stream, filters and pixel issue open on
12.0 to 12.4%, the merger entries on 3.1%, the line buffer rows on 1.6%,
and the register file and bridge gates on under 0.1%.

800 registers have a free clock, 5.52 mW. Of these 372 are the bus
pipelines (``u_pix_pipe``, ``u_res_pipe``) that take a word on every cycle.
The rest lie in small groups in every unit, 75 of them in the line buffer.

Each SRAM's memory enable is its access strobe: the line buffer's is the
pixel write or the row read (duty 0.179, of it 0.119 writes), each
reference table's read port the scored candidate (0.837) and its write
port the reference write (0.124), and the pending memories' ports the
entry read (0.119), best read (0.837) and their writes (0.243, 0.259).
No memory is enabled without an access, so the layout has nothing to fix
there and the RTL stays as it was. With every enable held off the line
buffer and PEND0 still draw 0.10 mW each, because their address and data
pins toggle between accesses. Holding those pins would be an RTL change
worth about 0.2 mW, which the power run does not call for.

Mutants 15 and 20
-----------------

Both were put to the corrected proof model of r014 (resets held four
steps, SRAM outputs free in reset) with a budget of 1,800 s:

.. code-block:: text

   rosefinch_15           rosefinch      UNDECIDED        1986 s  pdr reached frame 13, no difference in 18 steps
   rosefinch_row_20       rosefinch_row  UNDECIDED        1986 s  pdr reached frame 5, no difference in 18 steps

Both stay undecided, as on the earlier model.

What was not checked
--------------------

* The power comes from activity without cell delays, so glitch power is
  left out, as the sign-off note says.
* The trials were judged on the flow's extraction and the r020 run's
  activity, not by a sign-off run each. Only the kept layout went through
  sign-off.
* Hold at the fast corner is +0.039 ns, 15 ps less than in r020, because
  the register spread is wider by design.
* The clock gates sit where the placer put them, some on the spine far
  from their registers, and the tree below them is the tree builder's.
  Placing them among their sinks was not tried, since the goal was met.
* The breakdown gives a combinational cell without a unit of its own the
  unit that it drives, within 30 levels. 179 cells reach no unit, most of
  them the output ports' buffers.
