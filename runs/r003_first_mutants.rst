r003: first mutation and coverage runs
======================================

The first ``make ci`` with the full bench ran ``signoff run --only
lock,design,bench,mutants``. The bench passed (11 of 11 items) and the
mutation check passed: 26 of 30 mutants caught over all modules and 17 of 20
in control logic, against bars of 85% and 70%. A separate coverage run
reached 100% of lines and 99.3% of branches. The two branches not reached are
the scan-mode arms of the reset synchronizer, which every functional run
holds low.

Survivors and what followed. Each new check was seen to catch its mutant,
planted by hand in a copy of the repository, in the run named.

====  ==============================================  ==========================================
#     Mutant                                          Answer
====  ==============================================  ==========================================
7     bridge reset block taken from the raw reset     none: the access in the first cycles of a
                                                      ``cfg_rst_n`` is performed whole or not at
                                                      all either way, which the interface allows
9     address bit 6 ignored in the band decode        caught by ``limits``: writes to every
                                                      unmapped address, then every register
                                                      read back
11    read-data register on the falling ``cfg_clk``   caught by every run: ``reg_rdata`` may
      edge                                            change only as ``reg_ack`` rises
15    residual history gate always open               none: the registers reload the values they
                                                      hold, so only power changes
90    frame start of the active head taken as a head  caught by ``limits``: frame start against
      switch                                          a buffered pixel of the same head
96    zero-energy flag of the new candidate stuck     none: a window of zero energy has zero
      at 0                                            correlation, and the signed comparison
                                                      that follows gives the same outcome; the
                                                      zero-energy rules themselves are now
                                                      checked in ``limits``, where removing the
                                                      rule is caught
102   empty positions score candidates                none: an empty position's job can only
                                                      reach its own index, which gives no result
====  ==============================================  ==========================================

Before these checks the bench also ran from random start states
(``+verilator+rand+reset+2``). Seeds 7 and 14 failed: gated registers whose
clear was already low at time 0 never saw an edge and kept their random
values, so a phase and the merger's queue survived the reset. Every clock
gate now opens while its clear is asserted, and both seeds pass. In silicon
the asynchronous clear alone suffices, so the change costs nothing but a gate
input. From random starts the phase unit's and the SRAM wrapper's assertions
still fired at the first edges, before the reset synchronizer had cleared
the enables that they watch; the benches now hold assertions off until the
reset has acted, and seeds 2, 3 and 5 pass.
