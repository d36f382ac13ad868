r034: equivalence proofs of release 3.0's memory-test survivors
===============================================================

The mutation check of release 3.0 (r031) left four block mutants and one
row mutant of the memory test with no proof: block mutants 26, 32, 92 and
97 and row mutant 12. Each was put to the sequential equivalence proof of
r014, on a copy of commit 3700587. None is proved. Mutants 32, 97 and the
row's 12 are visible at the ports with a defective memory, which planted
defects in the bench show, and each needs a test. Mutants 26 and 92 stay
undecided.

Mutants
-------

Each script in ``formal/mutants/`` makes the change that the sign-off run's
mutated netlist makes (``build/signoff/rosefinch/mutants/mutated.v`` and the
row's). Where the change sits in one collar, the script gives that
collar a renamed copy of ``mbist_collar``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 44 42

   * - #
     - Bench
     - Sign-off run's change
     - Script
   * - 26
     - block
     - ``rtl/mbist_collar.sv:119``, ``read & select[m]`` stuck at 1 in LB's
       ``bist_read``
     - C0's ``bist_read`` is ``1'b1 & block_n``
   * - 32
     - block
     - ``rtl/mbist_sequencer.sv:214``, ``count[1]`` inverted in ``count ^
       last_address``
     - the down elements' address is ``(count ^ 9'd2) ^ last_address``
   * - 92
     - block
     - ``rtl/mbist_collar.sv:85``, C0's ``test`` never reset
     - C0's ``test`` loads ``next_test`` at every edge of the collar's
       clock, with no clear
   * - 97
     - block
     - ``rtl/mbist_collar.sv:189``, ``armed`` inverted in ``armed |
       next_test`` in C2 (``u_lane.u_ref_collar1``)
     - C2's ``armed <= ~next_restart & (~armed | next_test)``
   * - 12
     - row
     - ``rtl/mbist_collar.sv:175``, ``difference[50]`` stuck at 0 in the
       lowest-bit search, in block 2's C0
     - ``if (difference[i] && i != 50)``, which only the 64-bit collar (C0)
       reaches

Every one survives the sign-off run's bench, and the bench's
``memory_test`` run passes on each script's copy without a defect.

The driver on release 3.0
-------------------------

Three changes to ``formal/prove_mutants.py`` were needed before these
mutants could be proved.

* The reader stopped on the SRAM wrappers' concurrent assertions, which
  release 3.0 added (``encountered unsupported SVA feature``), so no proof
  ran on release 3.0's RTL. The file list now gives ``--ignore-assertions``.
  The assertions were dropped by ``chformal -remove`` anyway.
* ABC reports a difference found by ``dprove`` as ``Networks are NOT
  EQUIVALENT.``, in capitals, which the driver did not match. Mutant 32's
  first run therefore ended as ``dprove undecided`` although ``dprove`` had
  found a difference in frame 2,575. The row mutant 107 of release 2.0
  (105 in r014) ended the same way in its last run, whose log shows
  ``Property DISPROVED in frame 19 using interpolation``. It was not run
  again.
* The cut of r014 loads a macro's output only on a read through its
  functional pins, and compares the test pins as constants. During the
  memory test the kit's model takes the test pins (``*_BIST_EN`` high), so
  the cut kept one word through the whole test, and every mutant that moves
  a test pin differed at once. For these five mutants the driver now feeds
  each macro's functional pins in both copies through the kit's multiplexer
  (``TEST_PORTS``) and ties the test pins off. Every access of the test is
  then compared as an access, and each read loads a fresh word, shared by
  both copies. The other mutants keep the cut of r014.

The first runs proved the collar mutants at the unit that holds the
collar, with the unit's inputs free, and with the cut of r014. A difference
at a unit's ports is not one of the block's (r014), and the free command
input gave such differences within a few steps. For mutant 92 the mutant's
collar loaded a free command during the reset hold, which the block's
sequencer, itself in reset, never sends. Every mutant now runs at
``rosefinch``.

==========  =========  ==============================================
#           Unit       First run, cut of r014
==========  =========  ==============================================
26          front_end  undecided, 162 s, only macro pins differ,
                       ports agree for 20 steps
32          rosefinch  undecided, 323 s, difference in frame 2,575
                       read as undecided
92          front_end  different at the unit, 14 s, step 1
97          lane       different at the unit, 27 s, step 8
12 (row)    front_end  different at the unit, 12 s, step 4
==========  =========  ==============================================

Results
-------

Each proof ran alone on one thread with a budget of 1,500 s.

=====  =====  ==============  =======  ====================================
#      Bench  Result          Time     Depth
=====  =====  ==============  =======  ====================================
26     block  undecided       197 s    read strobes differ in step 13, ports
                                       agree for 29 steps
32     block  undecided       591 s    test address differs in frame 2,575,
                                       ports agree for 31 steps
92     block  undecided       1,688 s  no difference in 21 steps, the
                                       reductions did not finish
97     block  undecided       1,688 s  no difference in 20 steps, the
                                       reachability run reached frame 492
12     row    undecided       1,693 s  no difference in 20 steps, the
                                       reachability run reached frame 591
=====  =====  ==============  =======  ====================================

The run printed:

.. code-block:: text

   rosefinch_92           rosefinch      UNDECIDED        1688 s  reductions stopped at the time limit, no difference in 21 steps
   rosefinch_26           rosefinch      UNDECIDED         197 s  only macro pins differ, ports of rosefinch agree for 29 steps
   rosefinch_97           rosefinch      UNDECIDED        1688 s  pdr reached frame 492, no difference in 20 steps
   rosefinch_row_12       rosefinch_row  UNDECIDED        1693 s  pdr reached frame 591, no difference in 20 steps
   rosefinch_32           rosefinch      UNDECIDED         591 s  only macro pins differ, ports of rosefinch agree for 31 steps

For 97 the reductions left 1,810 of 8,745 registers and for 12 left 1,550.
For 92 they ran until the budget ended, so the reachability run never
started. For 32 ``dprove`` found the test address apart in frame 2,575,
the first read of M3 on LB, in 239 s.

A difference that these three mutants make at the ports shows only in
MBIST_STATUS after DONE, at edge 44,044 of the test, and only with a memory
that fails. That is far beyond the search's 20 steps and the reachability
runs' frames, so the proofs could not find it, and the bench was used
instead.

Planted defects
---------------

Each defect was planted in a wrapper of a copy of the tree, with and without
the mutant, and the block bench's ``memory_test`` run read MBIST_STATUS after
the end:

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - Defect
     - #
     - RTL
     - Mutant
   * - Bit 50 of LB word 100 stuck at 1
     - 12
     - ``00643202``, LB, address 100, bit 50
     - ``00643f02``, LB, address 100, bit 63
   * - A write that raises bit 0 of LB word 511 sets bit 0 of word 509
     - 32
     - ``01fd0002``, LB, address 509, bit 0
     - ``00000006``, pass
   * - A read of PEND1 word 255 straight after a read that gave bit 0 high
       returns bit 0 inverted
     - 97
     - ``00ff0062``, PEND1, address 255, bit 0
     - ``00000006``, pass
   * - None
     - all
     - ``00000006``, pass
     - ``00000006``, pass for 26, 32, 92, 97 and 12

Tests to write
--------------

Each test is the memory test of the bench's ``memory_test`` run: both
resets held for 4 cycles, MBIST_CTRL written with START and no CHECK, and
MBIST_STATUS read after DONE. Only the memory differs.

* Mutant 12: LB returns a word whose lowest differing bit is 50. The RTL
  names bit 50, the mutant bit 63, the all-ones index. In the row the same
  holds at block 2's register port. The planted defect ``lb_stuck_bit``
  sits at bit 37, which the mutant leaves alone.
* Mutant 32: a coupling defect in LB from word 511 to word 509. In the RTL,
  M3 of the solid background runs 511, 510, 509, so it writes the 1 into
  word 511 before it reads word 509, and the test fails at address 509,
  bit 0. The mutant runs each group of four addresses as 509, 508, 511,
  510, reads word 509 before it writes word 511 in M3 and M4, and misses the
  defect. Any memory's down elements will do, since the sequencer is
  shared.
* Mutant 97: a PEND1 defect that only one of the test's last three reads
  sees (addresses 253 to 255 in M5 of the checkerboard). The mutant's C2
  drops its ``armed`` flag at the first edge after its command's test bit
  falls, before the records of those reads arrive from C3, so the mutant
  reports a pass. A second defect, which inverts bit 0 of one word when the
  read before it gave bits 0 and 1 apart, was planted at each of the
  addresses 251 to 255. The mutant passed for 253, 254 and 255 and named
  251 and 252 as the RTL does. The self-check cannot make such a record,
  because it marks every read of the chosen address, and the first of them
  comes early in PEND1's test.

Mutants 26 and 92
-----------------

With mutant 26 LB's test port reads in every cycle of the test at the
collar's address, also in the write cycles, which write through. The
collar compares the word that the capture register took at the edge after
its own read, before the next read's word arrives, so nothing at the ports
changes. The search saw the read strobes differ in step 13 and the ports
agree for 29 steps. In the bench the wrapper's assertions fail on the
mutant, at the start and at the end of the test (``BIST_EN switched to 1
with the port enabled``), but the mutation check leaves assertions out. A proof
at the ports alone would be sound for this mutant, because both copies
write alike and read at the same address whenever both read, but the driver
proves only with the pins compared.

With mutant 92 C0's flag, which drives LB's BIST_EN, stays high from the
step in which the clear is asserted until the collar's next clock edge,
which loads the sequencer's cleared command. C0's read and write enables
are cleared with the flag in the unchanged RTL, so the test port is idle
while the flag outlives them. The search found no difference in 21 steps,
and the reductions of the 8,745 registers did not finish within the budget.

Checks of the driver
--------------------

A script that changes nothing, run with the test-port model at the block,
was proved by ``dprove`` in 229 s, so the model's two copies agree. The
self-test's two unit mutants still give their known differences:

.. code-block:: text

   front_end_valid_invert rosefinch      DIFFERENT          12 s  ports of front_end differ in step 5
   lane_bit29_cleared     rosefinch      DIFFERENT           3 s  ports of lane differ in step 0
   prove-mutants: self-test passed, 2 known differences found

The self-test's block mutant, ``rosefinch_14_caught``, no longer applies to
release 3.0, because the port list of ``u_bridge`` in ``rtl/rosefinch.sv``
is aligned wider, so ``make prove-mutants-self-test`` fails there. Its
script was not changed here.

Weak points
-----------

* The shared word of a read stands for any content, defective or not, and
  both copies get the same word in a step in which both read, whatever the
  address. While the pins agree both copies read the same address, so a
  proof stays sound, but a proof would also cover defective memories.
* The planted defects are patches of a copy of the wrappers, made for this
  record and not kept in the tree.
* The scripts were written from the sign-off run's mutated netlist, read by
  eye, and were not proved equal to it.
* The proofs ran on release 3.0's RTL. The release 4.0 tree was not tried,
  although each script applies to it.
* The older mutants of the driver's list still carry release 2.0's
  numbers (r014), and release 3.0's other survivors (15, 17, 103 and the
  row's 1, 23 and 112) were not mapped to them.

Commands
--------

.. code-block:: text

   python3 formal/prove_mutants.py --only rosefinch_26 --jobs 1
   python3 formal/prove_mutants.py --only rosefinch_32 rosefinch_92 rosefinch_97 rosefinch_row_12 --jobs 1

``make prove-mutants`` runs them with the others, four at a time, and each
proof's logs stay in ``build/formal/NAME/``.
