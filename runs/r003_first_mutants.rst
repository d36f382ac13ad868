r003: first mutation and coverage runs
======================================

The first ``make ci`` with the full bench ran ``signoff run --only
lock,design,bench,mutants``. The bench passed (11 of 11 items) and the
mutation check passed: 26 of 30 mutants caught over all modules and 17 of 20
in control logic, against bars of 85% and 70%. A separate coverage run
reached 100% of lines and 99.3% of branches. The two branches not reached are
the scan-mode arms of the reset synchronizer, which every functional run
holds low.

Survivors and what followed:

====  ==============================================  ==========================================
#     Mutant                                          Answer
====  ==============================================  ==========================================
7     bridge reset block taken from the raw reset     none: the access in the first cycles of a
                                                      ``cfg_rst_n`` is performed whole or not at
                                                      all either way, which the interface allows
9     address bit 6 ignored in the band decode        new check: writes to every unmapped address
                                                      leave every register unchanged
11    read-data register on the falling ``cfg_clk``   new check: ``reg_rdata`` changes only with a
      edge                                            rising ``reg_ack``
15    residual history gate always open               none: the registers reload the values they
                                                      hold, so only power changes
90    frame start of the active head taken as a head  new check: frame start against a buffered
      switch                                          pixel of the same head
96    zero-energy case of the new candidate lost      new check: a flat candidate beats a
                                                      negative candidate 0
102   empty positions score candidates                none: an empty position's job can only
                                                      reach its own index, which gives no result
====  ==============================================  ==========================================

Before these checks the bench also ran from random start states
(``+verilator+rand+reset+2``). Seeds 7 and 14 failed: gated registers whose
clear was already low at time 0 never saw an edge and kept their random
values, so a phase and the merger's queue survived the reset. Every clock
gate now opens while its clear is asserted, and both seeds pass. In silicon
the asynchronous clear alone suffices, so the change costs nothing but a gate
input.
