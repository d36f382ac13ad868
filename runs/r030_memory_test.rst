r030: the memory test in the RTL and the bench
==============================================

Release 3.0 adds a built-in self-test of the seven SRAMs. This record covers
the RTL from its first version to the freeze (commit df5bce6), the bench
that tests it and the planted memory defects.

First version and its size
--------------------------

The first RTL passed a full test (DONE at edge 44,044, PASS), the
self-check in every memory and an abort by ``rst_n`` in a scratch bench of
its own, and the release 2.0 runs. Synthesized through the block's script
and compared with release 2.0's netlist through the same script, the test
logic came out well over the plan's 25,000 um2:

=======================================  =====  ==========
Test logic at synthesis                  Cells  Area (um2)
=======================================  =====  ==========
First version                            1,890  31,538
Self-check on the record, not per bit    1,546  27,668
Final (record source, decode hold)       1,546  27,799
=======================================  =====  ==========

The self-check first inverted the expected value of the chosen bit, which
needed a 6-to-64 decoder and an XOR per bit in every collar, 4,900 um2 in
all, and a static 6-bit net from the register file to every collar, which
at placement missed the clock by 1.19 ns on its way from the port band to
C2. It now sends one bit with the command, marks that read as failing, and
the status puts in the chosen bit where no lower bit differs. On a sound
memory both give the same status. Flip-flops are about half of what is
left (309 of them, three pipeline and record registers in each collar), so
the plan's size is corrected in the specification (Size), and the outline
stays sized for the plan.

The first collars also took a run and a restart net straight from the
sequencer, which crossed every channel between registers. The restart now
travels up the command chain, and a collar takes nothing from the collar
above it in the cycle after its restart, while that one still holds the
last test's result.

The compare path at placement
-----------------------------

With ideal clocks and no repair, C3's compare missed by 1.32 ns at the
first placement, because the read's select drove the 32-bit multiplexer
and the compare's result drove the select of the 20-bit record:

.. code-block:: text

   u_pend_collar.read_stage2[1]/Q -> u_pend_collar.result_out[4]/D   -1.32
   u_phase_unit.step_select[3]/Q -> u_phase_unit.core_y[23]/D         -0.15

The record's source is now chosen by the registered read alone, and the
compare only opens the record's clock gate. The next placement had the
CORDIC as its worst path (-0.24 ns).

Clock gates during the test
---------------------------

The first RTL held the compute path in clear for the whole test. Every
clock gate of the decode path keeps its clock running while its clear is
low, so that two-state simulation clears flip-flops whose clear was low
from power-up, and the power script's first figure for the test was
46.0 mW (15.7 mW of it clock), above the workload's 37.7 mW. The start now
clears the compute path once (blocked in the cycle after the start write,
cleared at edge 1, released at edge 2), and pixels and flushes are kept
from it until the cycle after DONE. The decode path then sits idle with its
gates shut, and what the ports show is unchanged: the first pixel it can
take is still the one at edge T + 1.

Bench
-----

The bench keeps twelve runs. Three former repeats with another seed are
merged into their runs, which now go through both seeds' content in turn,
each after a power-up with both resets and fresh counters. Every check of
release 2.0's runs stays:

=========================  ==================================================
Release 2.0 run            Release 3.0 run
=========================  ==================================================
workload, spans,           unchanged
passthrough, transfers,
bridge_write,
dropped_starts
frames, frames seed 2      frames (seed 1, then seed 2)
limits, limits seed 3      limits (seed 1, then seed 3); the unmapped-address
                           loops start at 0x07, and MBIST_CTRL without START
                           and a write to MBIST_STATUS join the writes that
                           must change nothing
resets, resets seed 4      resets (seed 1, then seed 4)
=========================  ==================================================

The three new runs are ``memory_test``, ``memory_checks`` and
``memory_resets`` (specification, Memory test). The bench cannot look
inside the block, so the length is proved at the register port: the model
knows the edge at which each access is performed, and a test stretches one
``cfg_clk`` half-period so that one STATUS read lands on a chosen side of
edge T, which must read BUSY before and DONE from it. Copies of the bench
with T - 1, T + 1 and the release one edge early or late each failed.

In Verilator the first version of the new bench made every run about
twice as slow (58 s for the twelve). Each call of a task with a ``wait``
was inlined with a trigger of its own, evaluated at every scheduler pass
(621 triggers). The waits now share two events and each test is called
from one place (107 triggers), and the block's twelve runs take 15.7 s of
simulation against release 2.0's 17.0 s.

Planted memory defects
----------------------

========================  ======  =======  ===  ==============================
Patch                     Memory  Address  Bit  Defect
========================  ======  =======  ===  ==============================
``lb_stuck_bit``          0 (LB)  421      37   a bit stuck at one address
``ref2_address_alias``    3       32       0    address bit 5 lost, so words
                                                32 to 63 alias 0 to 31
``pend0_mask_leak``       5       0        13   a masked-off bit is written
``pend1_read_invert``     6       0        22   a bit reads back inverted
========================  ======  =======  ===  ==============================

Each is a ``[[fault]]`` of the block's sign-off, which the ``memory_test``
run must fail on, and ``make check-mbist-faults`` runs that run on each
patched copy and checks the place in the status (4 of 4). Given a wrong
expected place (LB bit 36) the script fails. The sign-off fault check
stops at the first error, which for PEND0 and PEND1 is a decoding
mismatch at cycle 2,470, before the test ends, so only the script reaches
the status for those two.

Not checked
-----------

The bench sees only sound memories apart from the patches. The order of
the March elements, and whether a BIST enable stays high outside the
operations, cannot be seen at the ports with sound memories; the mutants
of the sign-off run show which of them survive (r031).
