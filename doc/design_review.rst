Rosefinch-SLD design review
===========================

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. A second review of the plan added
cases R2-1 to R2-5, the review of the spare cells and changes in metal
added DR-8 to DR-12, and the review of the 130 MHz grade (release 2.0) added
DR-13 to DR-16, the review of the memory test (release 3.0) added DR-17
to DR-23, the review of the derivative for 2,048-pixel rows (release
4.0) added DR-24 to DR-26, and the review of the power recovery on the 4.0
footprints (release 4.1) added DR-27 to DR-30. Every case below held for the plan as first written. The
table gives the fix now in the specification and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 1,024-pixel rows with a largest offset of 255 left about 255 pixels
       pending at each row end. Draining them took about 1,020 cycles from
       the row gap, so rows at full rate came too soon and back-to-back rows
       gave only 12.8 Mpixel/s.
     - high
     - The position count runs on across rows and frames. Every pixel is
       finalized 255 jobs after its own, in the PEND1 read cycle that
       candidate 0 leaves free, so results leave in raster order at one a job
       and rows need no gap.
     - ``workload`` (1,024-pixel rows, no gap, largest span, prints
       ``mpixels_per_s``), ``frames`` (one pixel every 9 cycles, short
       blanking)
   * - DR-2
     - d0 = 40, P = 1: pixels 982 to 1,021 of a 1,024-pixel row have no
       candidate inside the row, and PEND1 still held the best of pixels
       726 to 765, or unknown data after reset. d0 = 255.5 gives no candidate
       at all.
     - high
     - Candidate 0 sets a scored flag in PEND0 by a bit-masked write. A pixel
       whose flag is clear gives the no-match result, and its PEND1 entry is
       never read.
     - ``spans`` (d0 = 40, P = 1 and d0 = 255.5), gate-level runs from
       random and all-ones starts
   * - DR-3
     - d0 = 0, P = 36.43 gives offsets 0 to 255. At full rate slot 7 of job c
       read the index that job c + 1 writes in the next cycle, with no free
       cycle, and the macro's model would hide a same-cycle collision.
     - high
     - Scored offsets are at most 253, derived from the schedule in the
       specification (Schedule). The two-port wrapper asserts that no cycle
       reads and writes one address.
     - ``workload`` and ``spans`` (offsets 0 to 253 at full rate), the
       wrapper assertion in every run
   * - DR-4
     - Pixel (100, 0) of the first frame after reset took rows -4 to -1 from
       line buffer words never written.
     - low
     - Rows above the frame's first row and columns outside the row read as
       zero residuals, in the RTL and the model.
     - first frame of every run, gate-level runs from random starts
   * - DR-5
     - A read acknowledged in ``clk``, then ``rst_n`` before the requester
       drops ``reg_req``: the acknowledge fell, the access was repeated after
       the reset and the port stayed one pulse out of step.
     - medium
     - The bridge's ``clk`` side is cleared from ``cfg_rst_n`` synchronized
       into ``clk``, never from ``rst_n``. A ``clk`` reset only holds a new
       access off.
     - ``transfers`` (``rst_n`` in every cycle of a transfer), ``resets``
       (an access in the first cycle after each reset)
   * - DR-6
     - At 0.43 to 0.47 mm2 of standard cells the 3:1 core is 854 to 869 um
       wide, so the spine beside the 784.5 um LB was 70 to 85 um, not the
       100 um first asked for.
     - medium
     - The spine is sized from its signal count (about 200 signals, about
       60 um). Below that width LB moves to the south end under C0.
     - floorplan run after the first synthesis; the floorplan check in CI
       holds spine width and LB position
   * - DR-7
     - The slow Liberty asks 0.85 ns of hold on SRAM addresses and up to
       1.05 ns on data and bit masks, against about 0.3 ns from a scan
       flip-flop, so hold failed at the slow corner too.
     - low
     - About 700 delay cells on the roughly 360 driven SRAM inputs, absorbed
       by their negative setup times.
     - hold at the slow and fast corners in the sign-off timing, hold cell
       count in the run table
   * - R2-1
     - Band d0 = 10, P = 20 followed by d0 = 30, P = 20. The jobs of columns
       1022 and 1023 start after the next row's line start, which latched the
       new pair, so column 1023 became candidate 0 of pixel 993 and its best
       was overwritten without a comparison.
     - high
     - A row's pair is taken at the job of its column-0 pixel, so every job
       of a row, its last two included, uses one pair.
     - ``frames`` (two rows a band, five bands with different pairs)
   * - R2-2
     - A head change waited for a frame start on the old head, which may
       never come if the old head's cameras are off, and landed in the middle
       of a frame of the new head.
     - medium
     - The block watches the pending head's frame start on the raw bus and
       switches there. The old head is decoded until then, and no pixel of
       the new head is taken before its frame start.
     - ``frames`` (heads with frame starts out of step; the old head goes
       on until the new one starts a frame)
   * - R2-3
     - ``rst_n`` falling just before a ``clk`` edge cleared the merger's
       data while a through register sampled it, so a half-cleared word
       could leave as a good result. ``cfg_rst_n`` could likewise cut a
       register-file strobe.
     - medium
     - Assertion is synchronized as well as release. The first synchronized
       cycle blocks merger writes and register strobes, and flip-flops are
       cleared a cycle later. The minimum reset lengths include these cycles.
     - structure of the reset synchronizer, recovery and removal checks on
       the internal resets in sign-off timing, ``resets`` and ``transfers``
   * - R2-4
     - A slot change took effect at the next frame start, while about 257
       results of the previous frame were still inside the block, which then
       left in the new slot.
     - medium
     - The slot is taken at each frame's start and travels with every pixel
       of that frame, so each result leaves in its own frame's slot.
     - ``frames`` (slot changed while the previous frame is pending)
   * - R2-5
     - A flush overlapped by the next frame's pixels either dropped them as
       early or doubled the position count between them, so matches shifted
       without any flag.
     - medium
     - A flush ends the frame. Pixels are not taken until a frame start of
       the selected head, which ends the flush. The frame start waits in the
       one-pixel buffer for the position slot, and empty positions never
       fall inside a row.
     - ``limits`` (flush while idle, and a flush overlapped by the next
       frame's start)
   * - DR-8
     - A change that edits the RTL and testbench in place makes ``make``
       rebuild a base that already holds the change. Its GDS is not the
       released base's, a frozen check then compares the change with itself,
       and the base's bench runs the new tests against the old logic.
     - high
     - The base's RTL, testbench and flow scripts stay as released (RTL and
       testbench locked). The change's RTL and test edits are a patch that
       ``make`` applies to a copy in ``build/eco/source``. The change has its
       own sign-off configuration with the block's limits and a ``[frozen]``
       table, and starts only from a base whose GDS matches the released
       checksum.
     - ``signoff/rosefinch_eco.toml`` with its frozen check, the checksum of
       the rebuilt base in ``build/eco/base_check.txt`` (r026); both stay
       with release 1.4's commit, since release 2.0 builds the change
       natively
   * - DR-9
     - The work order opened a testbench that the lock still held. Copying
       the lock back restores the old bench, and every landing that changes
       the model fails the lock check.
     - medium
     - The testbench stays locked and so does the RTL. The change's test
       edits live in its patch.
     - the lock check of every sign-off run; from release 2.0 the locked
       bench is that of 1.4 and the RTL is not locked
   * - DR-10
     - The sign-off allows twelve bench runs and the block has eleven. One
       run for each case of the dropped start and a random run would make
       eighteen.
     - medium
     - Every case of the dropped start, with random drops, is one added run
       (``dropped_starts``) compared with the model.
     - ``dropped_starts`` in the patched bench, and the change's fault
       ``released_issue_logic``, which fails it on the issue logic of
       release 1.3 (r026); from release 2.0 the run is in ``tb/`` and the
       fault in the block's sign-off (r028)
   * - DR-11
     - A spare flip-flop with its clock tied off is on no chain, so full scan
       fails in the base. A change that hangs new flip-flops or a spare clock
       gate on a leaf adds a sink and a gate delay to a branch with 83 ps of
       skew left inside the margin.
     - high
     - Each group's flip-flops are on the chains behind the group's own clock
       gate, whose clock pin is a sink of the tree from the base on. The
       change connects only the flip-flops' data and the gate's enable. The
       enable is held off by the group's first flip-flop rather than a tie
       cell, because a constant enable leaves the group unclocked in static
       timing and its chain hops untimed.
     - ``check-scan`` and the clock windows of the base (r024) and of the
       change (r026)
   * - DR-12
     - The start decode drives about 150 register bits in the pixel issue
       logic. If synthesis merges the decode into those loads, a patch must
       cut every load and copy each changed register's fan-in, hundreds of
       gates against about 265 spare cells.
     - high
     - The base's synthesis keeps the start decode, and the taken and drop
       strobes, as nets. The patch is a gate at each decode net and two
       flags.
     - the netlist query in r024 (each is one net in the routed netlist),
       and the nine spare cells that the change uses (r026)
   * - DR-13
     - Timed at 7.692 ns, the layouts of release 1.3 leave the phase unit's
       worst path (``core_step`` to ``core_x`` and ``core_y``) at -0.01 ns on
       the best of them and -0.30 to -0.34 ns on others of one netlist, after
       repair, and at -0.70 ns placed before repair. The lane back end and
       finalize lose 0.26 to 0.42 ns before repair. One iteration a cycle
       breaks the eight-cycle schedule, and a stage added to the PEND1
       read-modify-write puts offset 253's last write on the finalize read's
       cycle.
     - high
     - The shift amounts are selected by the one-hot register
       ``step_select``, which rotates with ``core_step``, so that each
       shifter is a single level of AND-OR select, and the seed loads
       straight into the core registers, so that no merge stands before
       the shifts. The eight-cycle schedule, the latency and the results
       are unchanged, and the PEND1 read-modify-write stays within eight
       cycles. Synthesis aims at 92% of the period, and the routed block's
       setup is repaired again on its extracted routes.
     - the ``cordic`` class in the path-class reports
       (``build/rosefinch/reports/*_classes.txt``) of the placed and final
       layouts and in the block's sign-off timing, the bench runs at
       7.692 ns, and the two-port wrapper's collision assertion in every run
   * - DR-14
     - LB's worst read, 6.77 ns from clock to data with the late derate,
       leaves its capture registers +0.02 to +0.07 ns at 7.692 ns when LB's
       clock pin is as late as they are. A two-cycle read does not fit,
       because LB is read on four consecutive edges at each group's first column and written
       at every column, and rows of 8m + 1 pixels put two group-first
       columns back to back. The plan's memory table counted one LB write
       in eight columns, an eighth of the real count.
     - high
     - The tree gives LB's clock pin its early side, up to 0.4 ns ahead of
       its capture registers and no more than 0.42 ns below the latest
       register, within the 0.6 ns skew window and its 0.1 ns margin, and
       delays the capture registers to within 0.1 ns of the latest
       register. LB's address and data inputs, with 4 ns or more to spare,
       pay for it. The specification counts a write at every column.
     - the ``lb_read`` class in the path-class reports and LB's read paths
       in the block's sign-off timing, the ``LB clock pin`` lines of the
       clock-tree log (``build/rosefinch/logs/4_cts.log``), and the skew
       with SRAM pins in ``make check-targets``
   * - DR-15
     - 1,024 x 768 at 20 frames/s averages 15.73 Mpixel/s, but a camera
       sends its lines with blanking between them. At the requirements'
       allowance (14.4 Mpixel/s in line for 11.8 Mpixel/s on average) such
       a camera sends a pixel about every 6.8 cycles at 130 MHz, the
       one-pixel buffer fills and about 157 pixels a row are dropped. A
       throughput goal on the in-line rate cannot show this.
     - medium
     - The grade is stated by its in-line rate, 61.5 ns a pixel
       (16.25 Mpixel/s), which serves 16.9 frames/s at the requirements'
       blanking allowance.
     - the statement of the grade in the specification (Normal operation)
       and the integration notes (Replacing release 1.4 with release 2.0),
       and the throughput goal of 16.25 Mpixel/s on ``workload``
   * - DR-16
     - Pin-compatible was written as "only the timing views differ". The
       abstract's pin-ring shapes and obstructions come from the block's
       routing, the pins' antenna data from the netlist, and the scan chain
       lengths and mean register latency from the new tree. A chip that
       kept its top-level routing at the pins would meet new block metal
       inside the rings.
     - medium
     - The integration notes list what is held (die, every pin's name,
       layer, offset and order, the TopMetal1 supply pins, the three-cycle
       latency) and what a chip renews. A project check compares the held
       items with release 1.4's abstract, kept as
       ``tests/compat/rosefinch-1.4.pins``.
     - ``make pin-compat``, and ``make pin-compat-self-test``, which must
       see it fail on a moved pin, and the table in the integration notes
   * - DR-17
     - The job count and its warm-up flag ran on across a test, so the
       first jobs after it finalized PEND0 words that the test wrote last.
       A word of 0xAAAA_AAAA reads as present, slot 1 and line start, so a
       no-match result with a false line start landed in instance 1's slot,
       and all ones put 255 results with frame starts into slot 3. Ending
       the test as by a flush fails the same way, since a flush pushes
       pending entries out as results.
     - high
     - The start write blocks and then clears the compute path through the
       reset synchronizer, as a reset does, and pixels and flushes are kept
       from it until the cycle after DONE. The pending state restarts with
       the 255-job warm-up that finalizes nothing, and the block takes
       pixels again from its head's next frame start.
     - the ``memory_test`` run, which checks every slot of the result bus
       during the test and for the 256 jobs after it, and the decoding
       bit-exact from the next frame start
   * - DR-18
     - The tree's script moves and pads one clock pin of LB. With
       ``A_BIST_CLK`` on ``clk`` there are two, and the other stays on the
       capture registers' leaf, about 0.22 ns later. If it is ``A_CLK``, the
       functional read loses most of its margin; if it is ``A_BIST_CLK``,
       BIST reads launch later than sign-off assumes, because the Liberty
       model times ``A_DOUT`` from ``A_CLK`` alone.
     - high
     - The tree is built with the BIST clock pins off the clock net, each
       rejoins its port's clock pin before the trunk is made, and every
       later move and pad of a port takes both pins. A check after the tree
       and at the end of the flow finds each pair on one net.
     - ``make clock-pairs`` and ``make clock-pairs-self-test``, which must
       see it fail on a split pair, the ``check:`` line of the clock-tree
       and final logs, and LB's read paths (``lb_read``) at sign-off
   * - DR-19
     - ``*_BIST_EN`` has no setup or hold arc in the macro's Liberty model
       and switches the memory's clock, address, data and enables. If it
       changes near an edge while an enable is high, the memory sees a mix
       of functional and BIST inputs and may write, and no timing report can
       show it.
     - medium
     - ``*_BIST_EN`` changes only in a cycle in which every enable of the
       port, functional and BIST, is low in the cycle before and after. The
       compute path is cleared before the test raises it and released after
       it falls, and a reset blocks the BIST enables one cycle before the
       clear drops ``*_BIST_EN``. Each wrapper asserts the rule.
     - the wrappers' assertions in every bench run, on RTL and netlists
   * - DR-20
     - 2,048 words at about 23N give about 47,000 cycles, which is 360 us at
       7.692 ns, not under 7 us. A test program that reads the status after
       7 us reads busy.
     - medium
     - The specification derives the length from its March elements
       (44,032 operations, DONE at edge 44,044, 338.8 us), and the
       integration notes tell a test program to poll for DONE.
     - the ``memory_test`` run, which checks the exact cycle count at the
       register port
   * - DR-21
     - LB sees about 0.19 accesses a cycle in function and one a cycle
       under test, about five times its own current. The test's total power
       is below the workload's, but static drop is set by local current, so
       the total does not bound the drop at LB's strip.
     - medium
     - The static drop is computed with LB's phase of the test as its own
       activity case.
     - ``make test-power`` (the project's own figure, from a test run's
       activity) against the block's 2%
   * - DR-22
     - The pin check compared each pin's rectangle and each supply shape
       exactly. In a die 9 um wider and 30 um taller every east pin's x moves
       (124) and every TopMetal1 stripe lengthens (23 shapes, 46
       differences), 171 differences with the die size.
     - medium
     - South pins are compared by their offset from the west edge, west and
       east pins by their offset from the south edge, supply stripes by x and
       width, and the die size is named as the one expected difference.
     - ``make pin-compat`` against release 2.0's abstract
       (``tests/compat/rosefinch-2.0.pins``), and ``make
       pin-compat-self-test``, which must see it fail on a moved pin
   * - DR-23
     - The kit's memory models cannot be made to fail from a bench, which
       may not reach inside the design. No run then sees the test fail, the
       fail flags and the reported place are never checked, and a mutant
       that holds a fail flag low survives.
     - medium
     - A self-check option of MBIST_CTRL makes every read of one chosen bit
       at one chosen address of one chosen memory fail, so the bench sees
       the test fail and the status name that place. Planted memory defects
       in the sign-off configuration's faults show that real defects are
       caught too.
     - the ``memory_checks`` run (the self-check in each memory), the
       block's ``[[fault]]`` entries, and ``make check-mbist-faults``, which
       checks the place that the status names for each planted defect
   * - DR-24
     - The derivative's area goal was its core at 53%: (395,000 + 877,780) /
       0.53 = 2,401,500 um2. A 3:1 die around that core with the main line's
       margins is about 908.6 x 2,725.8 um, 2,476,600 um2, 3.1% over a goal
       of 2,402,000 um2. Held to that goal the budgeted netlist would start
       at 54.7%.
     - high
     - The goal is the die around the budgeted core, 2,477,000 um2, and the
       spine and trunk figures are restated from that die (spine beside an
       LB strip about 94 um, trunk about 180 um longer).
     - the derivative's sign-off area goal, and the floorplan's own
       utilization figure (``make DESIGN=rosefinch_2k floorplan`` and the
       floorplan check)
   * - DR-25
     - The spine beside LB was sized for about 200 signals as 60 um, but 200
       signals at a 0.48 um pitch on Metal2 and Metal4 at half use need
       about 96 um beside the trunk. The main line never depended on it,
       because LB sits at the south end, but the derivative puts LB1 between
       C0 and C1 beside a spine of about 94 um.
     - medium
     - The track count is corrected, the nets that pass LB1 are counted on
       release 3.0's routed netlist and again on the derivative's, and the
       spine must carry them on no more than half of its tracks outside the
       trunk, or logic moves so that fewer nets cross.
     - ``make spine-crossings`` on both routed blocks, the floorplan check's
       spine width beside LB1, and the derivative's global route without
       overflow
   * - DR-26
     - With LB1 as code 7 tested after PEND1, C0's collar, which also holds
       LB0, would report LB1's failure ahead of PEND0's, against the rule
       that the status names the first failing memory in test order.
     - low
     - The order is LB0, LB1, REF0 to REF3, PEND0, PEND1, and C0's collar
       tests both banks in turn.
     - the derivative's ``memory_checks`` run (the self-check in LB1), its
       ``lb1_pend0_pair`` fault, whose status must name LB1, and ``make
       DESIGN=rosefinch_2k check-mbist-faults``
   * - DR-27
     - The derivative was held 1.0 mW under the 41.0 mW that a chip budgets
       for an instance, for the error of an estimate from one workload's
       activity, while the main line was held to 36.5 mW for the budget of
       chips built on releases 1.x, which cannot take the 3.0 die anyway.
       A main line signed off near its goal could draw about 1 mW more on
       another workload, against a figure called a budget.
     - medium
     - Both products follow one rule, at most 40.0 mW at the workload. It
       binds the derivative, and the main line's recovery is measured and
       stated beside release 4.0's.
     - the sign-off power goal of both blocks, and the power breakdown of
       each beside release 4.0's (``make power-breakdown``)
   * - DR-28
     - A chip that swaps release 4.1's views for 4.0's and changes nothing
       else keeps a tree balanced on the old mean register latency, which
       the new leaves and placed gates move, and 4.0's scan patterns, which
       the read-enable registers no longer fit.
     - medium
     - A chip keeps its floorplan, row pitch, slot timing and supply straps,
       and re-balances its tree on the renewed latency, regenerates its scan
       patterns and reruns its timing.
     - the integration notes and release notes, and each row's port paths
       on the block models against flat timing
   * - DR-29
     - A gate split by channel keeps its enable, so a proof that holds every
       added gate open would make the second channel's registers load in
       cycles where release 4.0's hold, and could not pass.
     - low
     - Only the capture registers' gates are held open in the proof against
       release 4.0's RTL. The gates split by channel are cloned in the
       layout and proven with the placed netlist on their own enables.
     - ``make equivalence-release`` for both products, and ``make
       equivalence`` on each placed netlist
   * - DR-30
     - The plan quoted a derivative bank's 9.2% of cycles as its read share,
       but that figure counts writes too. LB is read four times in eight
       column jobs, about 6% of cycles, and a derivative bank about 3%.
     - low
     - The gate's enable is the read strobe alone, so a write does not open
       it. The decision stands, and the saving can only be larger.
     - the power breakdown's line for the line buffer's capture registers,
       and the clock gates' open share in the same report
