r042: MBIST_STATUS held after a test (release 4.2)
==================================================

Release 4.1 formed MBIST_STATUS.FAIL_BIT from the live MBIST_CTRL.CHECK_BIT,
so after a failed self-check a write of other MBIST_CTRL fields without
START changed the reported bit. The specification's testbench now writes
such a write after each self-check test and reads the status again. This
run records the fix, its proof against release 4.0's RTL, the new layouts
of both products and their sign-off in the working tree.

Fault and fix
-------------

The sequencer reported the bit as
``result[0] && check_bit < result[6:1] ? check_bit : result[6:1]``, with
``check_bit`` the register of MBIST_CTRL, which follows every write while
BUSY is clear. On release 4.1's RTL (``signoff run --only
lock,design,bench`` of ``rosefinch``) the bench fails in two runs:

::

  fail run/test=memory_checks: ... MBIST_STATUS reads 01ff3e02 after a write of other fields, the model has 01ff3f02
  fail run/test=memory_resets: ... MBIST_STATUS reads 00741052 after a write of other fields, the model has 00741152

Commit 9bac0f9 loads the check bit into a register of the sequencer,
``test_bit``, in the test's first entry cycle, when MBIST_CTRL can no longer
be written, and reports from it. The bench then passes 16 of 16 on both
products. The other fields were checked for the same fault: DONE and BUSY
are sequencer registers, and PASS, FAIL_MEMORY and FAIL_ADDRESS come from
the result that the collars hold. STATUS's sticky flags are set by events,
and WAITING is defined to include a pending head change of SELECT, so it
follows SELECT by design.

Proof against release 4.0
-------------------------

The change is the one intended difference in function, so ``make
equivalence-release`` applies it to release 4.0's copy of the RTL as
``formal/held_check_bit.patch`` before it writes that reference. Both
products then prove equal (main line 9 s and 26 s for the two legs).
Without the patch the whole block's proof gave no answer (exit 2 after
737 s): the checker's budget ran out before it found a relation between the
registers, and it named the six ``u_mbist.test_bit`` registers as having no
partner (``tools/README.rst`` keeps the checker's own lines). The
difference needs a finished memory test, over 44,000 cycles deep. The
patch's self-test therefore proves the sequencer alone without the patch,
whose status inputs are then ports; it ends in a difference on
``fail_bit[5:0]`` (exit 1) in 1 s for both products, and the same module
proves equal to the new reference.

Layout
------

The layouts were run anew from synthesis, since the change adds six scan
flip-flops to each product; no change in metal was tried. Release 4.1's
layouts were rebuilt beside them on this machine from commit 393e6a2, and
their GDS checksums equal release 4.1's (9c84e218cfff4554 and
ce1224579eadfbc5), so the figures below compare like with like. Each
product's flow to the final views took about two minutes.

``signoff run --record`` of all four levels from ``make signoff``, with the
project's own checks, on the working tree at commit addad80 (54 of 54
steps in 37 minutes):

=====================================  ======================  ======================
Figure                                 rosefinch               rosefinch_2k
=====================================  ======================  ======================
Block sign-off                         SIGNOFF PASS, 30        SIGNOFF PASS, 30
Power at the workload                  35.773 mW (36.047)      39.299 mW (39.214)
Clock network, registers               5.461, 12.289 mW        5.699, 12.984 mW
SRAMs, logic                           13.501, 4.522 mW        15.902, 4.713 mW
Setup, slow (worst path)               +0.348 ns (+0.394),     +0.302 ns (+0.384),
                                       the CORDIC              the CORDIC
LB's read, slow                        +0.416 ns (+0.477)      +0.450, +0.455 ns
                                                               (+0.416, +0.432)
LB's lead, with the credit             0.081 ns (0.140)        0.152, 0.157 ns
                                                               (0.123, 0.138)
Hold, fast                             +0.093 ns (+0.099)      +0.090 ns (+0.101)
Insertion, skew, port spread, slow     2.481, 0.455, 0.283     2.588, 0.477, 0.266
                                       (2.514, 0.426, 0.213)   (2.592, 0.430, 0.232)
Placed worst slack, flow               -0.15 ns (-0.70)        -0.05 ns (-0.28)
Delay cells, before BIST inputs        625, 96 (628, 93)       592, 75 (636, 86)
Liberty arcs, slow / typ / fast        1.05, 0.98, 0.88%       0.87, 0.82, 0.77%
                                       (1.14, 1.08, 1.02%)     (0.91, 0.85, 0.76%)
IR drop, block, VDD / VSS              0.097 / 0.126%          0.120 / 0.119%
                                       (0.114 / 0.143%)        (0.096 / 0.114%)
Test power, LB phase(s) / whole        28.771 / 24.207 mW      31.229, 30.687 /
                                                               27.498 mW
Clock nets below the trunk across      1 of 1,163 (0)          2 of 1,219 (1)
a strip
Spare groups, farthest register        17 + 52, 103 um         17 + 57, 110 um
                                       (17 + 49, 103 um)       (17 + 51, 106 um)
Registers beyond 100 um of a group     7 (7)                   8 (7)
Nets past the first strip north of C0  150 on 474 tracks,      140 on 367 tracks,
                                       31.6%                   38.1%
Scan chains                            621 x 6, 619, 80        632 x 6, 631, 80
Cells at synthesis, routed, spares     22,003, 29,745, 757     22,187, 30,253, 802
Starting utilization                   53.21% (53.17%)         53.11% (53.08%)
Mutants, block                         27 of 30, 17 of 20      27 of 30, 17 of 20
=====================================  ======================  ======================

Release 4.1's figures (r040) are in parentheses. Every block check passes,
the planted memory defects are named at their places (4 of 4 and 6 of 6),
and the pins, die and stripes equal release 4.0's (``make pin-compat``).

=====================================  ======================  ======================
Figure                                 rosefinch_row           rosefinch_2k_row
=====================================  ======================  ======================
Row sign-off                           SIGNOFF OPEN, 28        SIGNOFF OPEN, 28
                                       passed, mutants open    passed, mutants open
On the block models, setup / hold      +1.763 / +0.167 ns      +2.229 / +0.160 ns
Flat, setup slow / hold fast           +0.347 / +0.092 ns      +0.302 / +0.090 ns
Port paths against flat, slow / fast   3% / 8% of the limit    2% / 4% of the limit
Row power                              143.56 mW (144.74)      157.64 mW (157.30)
IR drop, row / block and row together  0.086, 0.101% /         0.094, 0.106% /
                                       0.182, 0.227%           0.214, 0.225%
Mutants                                25 of 30, 18 of 20      25 of 30, 18 of 20
=====================================  ======================  ======================

What moved
----------

The new placement shifts several plan figures, none of them a limit:

* LB's clock lead in the main line fell from 0.140 to 0.081 ns, and LB's
  read slack from +0.477 to +0.416 ns. The worst setup path of the block is
  the CORDIC at +0.348 ns.
* ``make clock-strips`` finds ``clknet_leaf_27_clk`` in the main line
  with four loads in C0 and C1 under the trunk tap ``clock_tap_16``, whose
  cluster is formed by position alone. The derivative has the same kind
  under that tap (``clknet_leaf_60_clk``) and one gated clone net,
  ``clknet_leaf_4__00612__c1``, with two loads in C1 and C2.
* The derivative needed 57 logic-only spare groups (51 in release 4.1),
  and eight registers lie beyond 100 um of a group, the farthest at 110 um.

Each stays an open point in the README. No layout setting was changed for
them, because the change asked for here is the status fix alone.

What was not run here: the kit's LVS outside sign-off, the hand-offs and
the release runs, which the release's own record gives from a clean clone.
