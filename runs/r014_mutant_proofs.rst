r014: equivalence proofs of the surviving mutants
=================================================

The mutation check of the sign-off command left four survivors in the block
bench (r003) and three in the row bench (r010). Each was put to a sequential
equivalence proof against the unchanged RTL, from reset, with every output
compared in every cycle. Two are proved equivalent (96 and the row's 1), one
is visible at the block's ports (7), and four are left undecided. The block
bench has a new run, ``bridge_write``, that catches mutant 7.

Method
------

Each survivor is a small shell script in ``formal/mutants/``, which
``formal/prove_mutants.py`` applies to a copy of ``rtl/`` under
``build/formal/``. Where the mutant sits in one instance of a shared module
(7 and 15), the script makes a renamed copy of the module for that instance.
Yosys reads both copies (``formal/copy.ys``) and flattens them,
``formal/abstract.py`` turns each into a cycle model on one step clock, and
``formal/miter.ys`` builds the miter and writes it as an AIG with every
register at 0. ABC first searches for a difference (``bmc3``, 150 s). Where
it finds none, ``dprove`` runs (sequential reductions, induction,
interpolation and 250 s of property directed reachability), then ``pdr -c
-r`` on the reduced miter that ``dprove`` leaves, until 1,500 s have passed.
Each proof runs on one thread, four at a time.

A mutant inside ``front_end`` or ``lane`` is proved at that module's ports,
with its inputs free. The rest of the block is the same in both copies, so
equal outputs of the module for every input sequence give equal block
ports, and for the row mutants equal row ports. A difference at such a unit
does not carry over to the block, so it is reported as undecided. A
counterexample is claimed only at the ports of ``rosefinch`` itself.

The model, and why each step is sound:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Model and reason
   * - Two clocks
     - In each step ``clk`` and ``cfg_clk`` each tick or not, as free
       inputs. Every interleaving of the two clocks' edges, simultaneous
       edges included, is a sequence of steps. Glitches and metastability
       at the crossings are not modelled.
   * - Clock gates
     - ``sg13g2_slgcp_1`` latches ``GATE | SCE`` while its clock is low and
       passes the next rising edge only when the latch holds 1. A register
       on a gated clock is therefore the same register on the gate's clock,
       enabled by ``GATE | SCE`` of the step before the edge, through every
       gate on the way.
   * - Asynchronous clears
     - Yosys's ``async2sync`` clears the output in the step in which the
       clear is asserted and the state from the next step on, whether or
       not the clock ticks.
   * - SRAMs
     - Each macro is cut. Its pins become compared outputs wherever the
       macro uses them: the write and read strobes (``MEN`` with ``WEN`` or
       ``REN``, on a tick), the address during an access, the mask and the
       masked data during a write, and the constant pins in every step.
       Each ``DOUT`` is a register that loads a free input, shared by both
       copies, in a step in which its port reads, and holds otherwise, as
       the kit's model does. While these pins agree, both memories hold the
       same words, so one free value covers both copies' read data.
   * - Start
     - Every register of both copies starts at 0. ``rst_n`` and
       ``cfg_rst_n`` are held low and both clocks tick for the first 4
       steps. After that every input is free, the resets included.
       ``scan_en`` and ``scan_mode`` are held at 0.
   * - Undefined values
     - The undefined inputs that Yosys's ``proc`` leaves in multiplexers
       are replaced by the other input (``opt_expr -mux_undef``), and any
       left over by 0, in the same way in both copies.

Results
-------

=====  =====  ==========================================  =========  ==============  =======
#      Bench  Mutant                                      Unit       Result          Time
=====  =====  ==========================================  =========  ==============  =======
7      block  bridge ``clk`` side blocks on the raw       rosefinch  counterexample  48 s
              ``cfg_rst_n``
15     block  camera 1 history gate always open           front_end  undecided       1,658 s
96     block  ``stage8_energy_zero`` read as 0            lane       proved          1,363 s
102    block  ``job_present`` read as 1 in ``scored``     lane       undecided       55 s
1      row    block 3, row 3 line buffer gate always      front_end  proved          1,284 s
              open
20     row    block 0, ``pixel_load`` held at 1           front_end  undecided       1,657 s
105    row    block 3, ``best_write_enable`` without      lane       undecided       175 s
              reset
=====  =====  ==========================================  =========  ==============  =======

The run printed:

.. code-block:: text

   rosefinch_7            rosefinch      COUNTEREXAMPLE     48 s  ports of rosefinch differ in step 10
   rosefinch_15           rosefinch      UNDECIDED        1658 s  pdr reached frame 13, no difference in 14 steps
   rosefinch_96           rosefinch      PROVED           1363 s  dprove, then pdr on the reduced miter
   rosefinch_102          rosefinch      UNDECIDED          55 s  only macro pins differ, ports of lane agree for 60 steps
   rosefinch_row_1        rosefinch_row  PROVED           1284 s  dprove, then pdr on the reduced miter
   rosefinch_row_20       rosefinch_row  UNDECIDED        1657 s  pdr reached frame 6, no difference in 14 steps
   rosefinch_row_105      rosefinch_row  UNDECIDED         175 s  only macro pins differ, ports of lane agree for 60 steps

For 96 the reachability run closed on an invariant of 12,423 clauses over
the 1,267 registers left after the reductions, and for 1 on 14,897 clauses
over 348 registers. ABC checked each invariant before it reported the
proof. The reasoning of r003 and r010 on these two mutants is now proved.

Mutant 7 makes the ``clk`` side of the bridge block on the raw
``cfg_rst_n`` instead of its synchronized copy. The search found ``reg_ack``
and ``reg_rdata`` apart in step 10. The unchanged bridge performs a write
whose request has reached the ``clk`` side when ``cfg_rst_n`` falls,
because that side's synchronizer blocks the access only two ``clk`` cycles
after the raw reset. The mutant drops the write whenever the third ``clk``
edge after the request comes after the reset. The interface allows either
outcome, which is why the ``transfers`` run accepts both. The new run
``bridge_write`` asserts ``cfg_rst_n`` at the falling ``cfg_clk`` edge after
the request, at 24 clock phases, holds it for its minimum length, and
requires the written word on read-back. It passes on the RTL and fails
on the mutant at its first attempt. It takes 0.16 s, and the 11 bench runs
take 7.7 s together.

Mutants 102 and 105 change what the lane does with its memories. With 102
an empty position scores candidates, which drives the memories' read
strobes where the unchanged lane does not. With 105 a best write left over
from a compute reset reaches the best memory in the first cycle of the
clear. The cut compares those pins, so the proof ends at the first such
access. The lane's own ports agreed for 60 steps in both, as deep as the
search went. Settling them needs the memories modelled as memories.

Mutants 15 and 20 of the front end stay open. The reductions left 790 and
1,109 registers, and the reachability runs stopped at frames 13 and 6 with
no difference. Both mutants load the residual filters outside a pixel load,
and the reasoning of r003 and r010 rests on the flush schedule of the pixel
issue, which the reachability runs did not capture in an invariant.

Mutation check after the new run
--------------------------------

``signoff run signoff/rosefinch.toml --only lock,design,bench,mutants -j 4
--out build/formal_so/rosefinch`` gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 157 s
         note: survivor 15 (all): rtl/residual_filter.sv:33: '!rst_n' stuck at 1, in the logic of u_front_end.u_camera1_filter.u_history_gate.enable
         note: survivor 96 (control): rtl/lane_back_end.sv:273: u_lane.u_lane_back_end.stage8_energy_zero stuck at 0
         note: survivor 102 (control): rtl/candidate_generator.sv:85: u_lane.u_job_control.job_present stuck at 1 in 'assign scored = active', in the logic of u_lane.u_candidate_generator.scored

==============================  ==========  ==========
Block mutants caught            Before      After
==============================  ==========  ==========
All modules                     28 of 30    29 of 30
Control logic                   18 of 20    18 of 20
==============================  ==========  ==========

Mutant 7 is now caught by ``test=bridge_write``. The row's bench was not
changed and its check was not run again.

Reset hold and start state
--------------------------

The unit self-test showed that the first proofs never held the resets.
The four registers of the hold in ``formal/abstract.py`` load a constant 1
and had no start value, so the ``opt`` pass of ``formal/miter.ys`` replaced
them by that constant. Every miter above therefore started from all zeros
with both resets and both clocks free from step 0. The miter log of every
mutant shows it, for example:

.. code-block:: text

   Setting constant 1-bit at position 0 on $flatten\gate.$formal$1 ($dff) from module miter.

The hold registers now carry a start value of 0 as an attribute, and the
log has no such line. With the hold in place the counterexample of mutant 14
moved from step 10 to step 14.

Every flip-flop of the block has an asynchronous clear except 637 bits (620
in the synthesized netlist, whose other bits are unused SRAM output bits).
The clears come from the third stage of one of three reset synchronizers
(``core_clear_n`` for 3,361 bits, ``cfg_clear_n`` for 77 and ``clk_clear_n``
for 35). The registers without a clear are:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Registers
     - Bits
     - After 4 steps of reset
   * - Stages of ``u_core_reset``, ``u_bridge_cfg_reset`` and
       ``u_bridge_clk_reset`` (``rtl/reset_sync.sv:16``)
     - 9
     - 0, whatever the start, because each has three stages and sees four
       edges of its clock with its reset low
   * - ``u_pix_pipe`` and ``u_res_pipe`` (``rtl/through_pipe.sv:16``)
     - 372
     - the bus inputs of the last three steps, because each pipe has three
       stages and ``replace`` is cleared
   * - SRAM wrapper outputs (``rtl/sram_1p_512x64.sv:35``,
       ``rtl/sram_2p_256x32.sv:54``)
     - 256
     - the macro's output, which has no reset and holds any word at
       power-up

Four steps flush every synchronizer. A reset synchronizer needs three
edges, the bridge's request and acknowledge synchronizers are cleared by
``clk_clear_n`` and ``cfg_clear_n`` in the third step, and every cleared
register holds its reset value from the fourth step on. The SRAM outputs
are not flushed, and a start at 0 covered one power-up word only. Their
consumers load them only two cycles after a read (``data_valid`` in
``rtl/lane_slice.sv:20`` and ``rtl/finalize.sv:71``, ``capture`` in
``rtl/line_buffer.sv:36``), and ``stage4`` in ``rtl/lane_back_end.sv:153``
loads a stale word for candidate 0 alone, which the comparison skips. That
holds for the RTL, but a mutant can change a consumer, as mutant 1 of the
row does. The cycle model therefore loads each macro output from its shared
free input in every reset step as well, so that the proofs start from any
power-up word, the same in both copies.

The changed model was run again for the mutants that finished within the
budget. Mutants 15 and 20 were not run again then (about 1,650 s each).
They were run on the changed model in r021, and both stay undecided.

.. code-block:: text

   rosefinch_7            rosefinch      COUNTEREXAMPLE     25 s  ports of rosefinch differ in step 14
   rosefinch_96           rosefinch      UNDECIDED        1664 s  pdr reached frame 12, no difference in 12 steps
   rosefinch_102          rosefinch      UNDECIDED          26 s  only macro pins differ, ports of lane agree for 60 steps
   rosefinch_row_1        rosefinch_row  PROVED           1161 s  dprove, then pdr on the reduced miter
   rosefinch_row_105      rosefinch_row  UNDECIDED         246 s  dprove undecided, no difference in 11 steps

=====  ==========================  ==========================
#      Zero start, resets free     Reset hold, free SRAM word
=====  ==========================  ==========================
7      counterexample, 48 s        counterexample, 25 s
96     proved, 1,363 s             undecided, 1,664 s
102    undecided, 55 s             undecided, 26 s
1      proved, 1,284 s             proved, 1,161 s
105    undecided, 175 s            undecided, 246 s
=====  ==========================  ==========================

Mutant 96 is no longer proved. Its reachability run stopped at frame 12
with no difference, so the reasoning of r003 stands for it again, without
a proof. The earlier proof from all zeros remains sound for a start at 0,
because both copies are then in the clear of every synchronizer in step 0,
but it does not cover other power-up words of the memories. For 105 the
search no longer reaches a difference at the best memory's pins within its
11 steps.

Unit miters seen to fail
------------------------

The self-test now takes three mutants of known difference, one for each
unit, and fails unless each is found at the ports of its own unit. A
difference at the ports of ``front_end`` or ``lane`` is reported as
``DIFFERENT``, still not as a counterexample of the block. No survivor gave
one.

* ``front_end_valid_invert`` loads ``column_valid`` with ``!output_load``
  (``rtl/column_stream.sv:51``). ``delay`` is cleared, so in the first step
  after the hold the RTL loads 0 and the mutant 1.
* ``lane_bit29_cleared`` drives bit 29 of ``result_word`` to 0
  (``rtl/finalize.sv:247``), which the RTL ties to 1. Its miter keeps no
  register, which the search could not take, and the prover's answer was
  not read, so the first run reported it as undecided. A miter without
  registers now goes to one SAT call, and a search that prints no result is
  an error.

.. code-block:: text

   rosefinch_14_caught    rosefinch      COUNTEREXAMPLE     32 s  ports of rosefinch differ in step 14
   front_end_valid_invert rosefinch      DIFFERENT          11 s  ports of front_end differ in step 5
   lane_bit29_cleared     rosefinch      DIFFERENT           3 s  ports of lane differ in step 0
   prove-mutants: self-test passed, 3 known differences found

The whole self-test took 33 s on three threads. With the lane mutant
replaced by a script that changes nothing, it gave ``PROVED`` for that
mutant and failed:

.. code-block:: text

   prove-mutants: lane_bit29_cleared gave PROVED, expected DIFFERENT
   prove-mutants: self-test FAILED, 1 of 3 known differences missed

Bridge write under reset
------------------------

The interface now states the outcome of a write cut by ``cfg_rst_n``. It is
performed when ``cfg_rst_n`` falls more than two ``clk`` cycles after the
``cfg_clk`` edge that samples the request, and otherwise performed whole or
not at all. ``bridge_write`` now asserts the reset at 20 delays from 0.5 ns
to 140 ns after that edge, three times each at shifting clock phases. It
requires the written word after a late reset, the old or the new word after
an early one, and the same word on a second read 40 cycles later. On the
RTL it printed:

.. code-block:: text

   [cycle 13648] 30 of 30 late resets left the written word, of 30 early ones 20 wrote and 10 kept the old word
   BENCH PASS

Mutant 7, applied to a copy of ``rtl/`` and run in the simulator, failed
at 10 late resets, the first at 18 ns:

.. code-block:: text

   [cycle 13648] 20 of 30 late resets left the written word, of 30 early ones 0 wrote and 30 kept the old word
   BENCH FAIL

``transfers`` accepts either word after a bridge reset, which the interface
still allows for early resets, and passed. The mutation check gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 146 s
         note: survivor 15 (all): rtl/residual_filter.sv:33: '!rst_n' stuck at 1, in the logic of u_front_end.u_camera1_filter.u_history_gate.enable
         note: survivor 96 (control): rtl/lane_back_end.sv:273: u_lane.u_lane_back_end.stage8_energy_zero stuck at 0
         note: survivor 102 (control): rtl/candidate_generator.sv:85: u_lane.u_job_control.job_present stuck at 1 in 'assign scored = active', in the logic of u_lane.u_candidate_generator.scored

The run took 147 s, and ``bridge_write`` 0.33 s of it.

Commands
--------

.. code-block:: text

   make prove-mutants                      # every survivor, four at a time
   make prove-mutants-self-test            # caught mutant 14, must give a counterexample
   python3 formal/prove_mutants.py --only rosefinch_96 --jobs 1
   make prove-mutant-checker CHECKER_MUTANT=rosefinch_15

The results go to ``build/formal/results.txt``, and each mutant's logs stay
in ``build/formal/NAME/``. The driver exits non-zero only when a proof
fails to run. The self-test takes block mutant 14, which turns every
register access into a write and which ``passthrough`` catches, and it
passes when the flow gives a counterexample at the block's ports (step 10,
37 s).

The last command puts mutant 15 to the equivalence check of
``tools/README.rst`` in its reset mode, with the synthesized mutant as the
candidate, because it takes no RTL as a candidate. It found no relation
between the registers within 400 s, with clock gates as enables and the
unreset registers coupled, nor within 600 s without those options, so the
open tools take its place here.

Weak points
-----------

* The start state is all zeros in both copies. After the 4 steps of reset
  only the registers without a reset still hold their start values, and
  those start equal, but other equal start states are not covered.
* The resets are free after the first steps, so the proofs also cover
  reset pulses shorter than the specified minimum, and the search of
  mutant 7 used such pulses. The bench test uses legal resets only.
* The self-test covers the top level. The front end and lane miters were
  not tried on a caught mutant of their own, although the differences
  found for 102 and 105 show that the lane miter compares its pins.
* An earlier trial compared every macro pin in every step. There the
  reachability run for 20 found a difference of the front end in step 15,
  which was not traced to a port or a pin, and 96 closed faster (339 s).
* The mutants were written from the sign-off command's descriptions and
  its mutated netlist. A mutant that differs from the sign-off command's
  in some detail would prove something else.
* The proofs rely on Yosys's reading of the RTL and on ABC's reductions of
  the miter.
