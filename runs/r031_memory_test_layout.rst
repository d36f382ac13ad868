r031: release 3.0's outline, tree and sign-off
==============================================

This record covers the layout of the memory-test RTL (frozen at commit
df5bce6) from its first flow to the sign-off of both levels on commit
a8d7760's flow. Every figure is at the slow corner in ``func`` unless it
says otherwise.

Outline and pins
----------------

The outline is sized for the plan, not for the netlist (specification,
Outline): 1,109,000 um2 at 53% gives a die of 848.64 x 2,547.72 um
(2,162,097 um2, 3.00212), with the core width rounded down to the site
grid. The netlist's 384,098 um2 of cells start at 53.14%. Rounding up, as
before, would have given 849.12 x 2,547.72 um, 320 um2 over the area goal.

Pins come from release 2.0's abstract at their offsets from the south-west
corner. The grid's channel repair had put one VDD stripe over the spine
west of LB in release 2.0; with a wider core it put it at x = 13.72 instead
of 16.0 um, a moved supply pin, so the power grid now draws that stripe
itself. ``make pin-compat`` passes against release 2.0's abstract with the
die as the one expected difference; the exact comparison of release 2.0
gives 171 differences on the new abstract (DR-22).

Clock pairs and LB's lead
-------------------------

The tree is built with the BIST clock pins off the clock, and each rejoins
its port's clock pin before the trunk (``check: 13 BIST clock pins on their
port's clock net`` after the tree and at the end). On one layout the hoist
of LB's clock pin went one buffer too far:

.. code-block:: text

   clock trunk: LB clock pin 1.960 ns, capture registers from 2.110 ns, wanted from 1.880 ns
   clock trunk: LB clock pin moved from clknet_6_0__f_clk to clock_tap_2_out
   clock trunk: LB clock pin 1.801 ns, capture registers from 2.110 ns, wanted from 1.880 ns
   clock trunk: sg13g2_buf_8 ahead of u_lb.u_macro/A would put its sinks at 2.218 ns

No pad fits a gap of 0.08 ns, and the skew ended at 0.536 ns on the
router's extraction, over its 0.5 ns with margin. The hoist now measures
each move and goes back where the pin would land below the window. On the
same netlist LB's pin then stayed at 1.960 ns and the skew was 0.385 ns.

Collars in their channels
-------------------------

Without a constraint the placer pulled each collar a channel down its
command chain. Cells of each collar by band, first layout:

==========================  ===============  ==================
Collar                      Free placement   East-end region
==========================  ===============  ==================
C0 (LB)                     C0 70            C0 70
C1 (REF0, REF1)             C0 51, C1 18     C1 69
C2 (REF2, REF3)             C1 65, C2 4      C2 69
C3 (PEND0, PEND1)           C1 50, C2 10,    C3 68
                            C3 8
==========================  ===============  ==================

Regions close their boxes to every other cell. A box at the middle of the
strips displaced the lane back end and the CORDIC (placed worst -0.66 and
-0.72 ns on two placements). At the east end of the strips, where the
channels hold the fewest cells (in C3 79 cells in the last 100 um against
about 600 to 1,200 elsewhere), the placed worst slack is -0.19 ns, 2.5% of
the period, which meets the freeze rule.

Clock nets across strips
------------------------

``make clock-strips`` counts the clock nets below the trunk whose loads lie
in more than one channel: 25 of 1,009 on the first layout. Every one lies
under a clock gate whose registers span two channels, 13 gates in all
(for example the window former's shift gate, the job control's position
gate, finalize's numerator gate and the phase unit's core gate). The trunk
can only hand a gate's branch to one channel, so these nets cross a strip
until such a gate is split per channel in the RTL, which release 3.0 does
not do.

Sign-off
--------

``make signoff-block`` and ``make signoff-row`` passed every check but the
record (the figures differ from release 2.0's recorded ones) and the row's
coverage; the row's bench did not run a memory test, and its branches were
86.757% against 90%. The row bench then gained a memory-test run in all
four blocks (commit 89e9d96), and its branches reach 99.73% (369 of 370).

==============================  ==============  ==============
Figure                          Release 2.0     Release 3.0
==============================  ==============  ==============
Setup, slow                     +0.232 ns       +0.176 ns
Hold, fast                      +0.090 ns       +0.101 ns
Insertion, sign-off RC          2.302 ns        2.363 ns
Skew, SRAM clock pins included  0.381 ns        0.394 ns
Port register spread            0.130 ns        0.183 ns
Liberty, slow / typ / fast      1.64/1.52/1.36  1.29/1.20/1.05%
Power at the workload           37.675 mW       37.979 mW
Cells, synthesis / routed       20,405/27,863   21,871/28,616
Delay cells                     716             666
Wire length                     1.641 m         1.934 m
IR block, VDD / VSS             0.150/0.122%    0.092/0.120%
IR sum, VDD / VSS               0.251/0.220%    0.183/0.228%
Row on models, setup / hold     +1.960/+0.170   +1.762/+0.175
Row flat, setup / hold          +0.232/+0.090   +0.175/+0.101
Row power                       151.1 mW        152.4 mW
==============================  ==============  ==============

The power at the workload rose by 0.30 mW: clock network 7.435 mW
(7.202), registers 12.802 (12.673), SRAMs 13.515 (13.517), combinational
logic 4.227 (4.282). The test logic's gates stay shut in function. Of the
666 delay cells (``make hold-cells``), 84 lead to BIST inputs, about 650
pins reached from few nets, 412 to functional memory inputs (430 in
release 2.0) and 170 elsewhere (286).

During the test (``make test-power``, the project's own figure from a test
run's activity on this layout, typical corner): LB's phase 29.697 mW, the
whole test 25.305 mW, both below the 37.979 mW of the workload. The static
drop is 0.086% VDD and 0.113% VSS in both windows, its worst near the west
edge's clock buffers and through pipe, 400 um from LB, and 0.036% and
0.037% inside LB's strip (DR-21).

Mutants and what survives
-------------------------

The block's mutants: 26 of 30 (86.7%) and 17 of 20 control mutants (85%),
both at or above their bars. Survivors:

=========  ====================================  ================================
Mutant     Change                                Why no port sees it
=========  ====================================  ================================
15         LB read enable at every column        as in release 2.0, undecided
17         a residual filter gate's clear term   the gate opens more often,
           stuck                                 power only
26         LB's BIST read enable stuck high      the wrapper's assertion fails
                                                 on RTL (checked on a patched
                                                 copy: three runs fail), but
                                                 mutants run without it
32         the down elements' address order      a complete March on a sound
           scrambled                             memory in another order
92         the C0 collar's BIST enable not       cleared by the first clock of
           cleared by the reset                  the reset anyway
97         C2's armed flag inverted after a      only records that arrive after
           test                                  C2's test ends, which sound
                                                 memories never give
103        the back end's zero-energy flag       as release 2.0's mutant 104
           stuck at 0
=========  ====================================  ================================

The row's mutants: 27 of 30 and 19 of 20 control mutants. Survivors 1
(an LB capture gate's enable), 12 (bit 50 of the LB collar's lowest-bit
search, which only a real mismatch of LB reaches, and the bench has only
sound memories; the planted LB defect of the faults sits at bit 37), 23
and 112.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 68f28e1 (35 min 41 s)
passed its 24 steps: SIGNOFF PASS for ``rosefinch`` (30 checks) and
``rosefinch_row`` (29), and the project's checks, the planted defects and
the test's power and drop among them. Its figures are those above and are
written to ``runs/signoff.csv``.

Not checked: the mutant proofs were not run on the new survivors.
