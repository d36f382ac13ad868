Rosefinch-SLD interface
=======================

This is what you see at the ports and registers of ``rosefinch``, which
takes rows of up to 1,024 pixels, and of its derivative ``rosefinch_2k``,
which takes rows of up to 2,048 pixels, and of the rows ``rosefinch_row``
and ``rosefinch_2k_row`` that abut four of them. The function behind the
ports is defined in the Rosefinch-SLD specification. Releases 4.1 and 4.2
have the ports, registers, handshake, bus timing and memory test of release
4.0, so everything below holds for all three, with one exception. In
releases 4.0 and 4.1, when a test's first failure was its self-check, a
later write of MBIST_CTRL without START makes MBIST_STATUS.FAIL_BIT read the
lower of the newly written CHECK_BIT and the lowest differing bit of that
read.

Ports
-----

``rosefinch`` and ``rosefinch_2k`` have exactly these ports.

==========================  =====  =====  =========  =====  =================================
Port                        Dir    Width  Clock      Edge   Function
==========================  =====  =====  =========  =====  =================================
``pix_in``                  in     92     clk        west   pixel bus from the west neighbour
``pix_out``                 out    92     clk        east   pixel bus to the east neighbour
``res_in``                  in     32     clk        west   result bus from the west neighbour
``res_out``                 out    32     clk        east   result bus to the east neighbour
``reg_req``                 in     1      cfg_clk    south  register request
``reg_we``                  in     1      cfg_clk    south  write strobe
``reg_addr``                in     8      cfg_clk    south  word address
``reg_wdata``               in     32     cfg_clk    south  write data
``reg_ack``                 out    1      cfg_clk    south  acknowledge
``reg_rdata``               out    32     cfg_clk    south  read data, valid with ``reg_ack``
``scan_en``                 in     1      none       south  shift enable
``scan_mode``               in     1      none       south  test mode
``scan_in``                 in     8      both       south  scan chain inputs
``scan_out``                out    8      both       south  scan chain outputs
``clk``                     in     1                 south  compute clock, 130 MHz
``cfg_clk``                 in     1                 south  configuration clock, 25 MHz
``rst_n``                   in     1      clk        south  compute reset, active low
``cfg_rst_n``               in     1      cfg_clk    south  bridge reset, active low
==========================  =====  =====  =========  =====  =================================

The parameter ``WINDOW_W`` (4 to 6, default 6) sets the window width.

Through buses
-------------

``pix_out`` equals ``pix_in`` of exactly three ``clk`` cycles earlier, in
every cycle, whatever the block's state and through either reset.
``res_out`` equals ``res_in`` of three cycles earlier, except that the block
may replace bits 29:0 of an empty word of a result's slot with that result.
Both through pipes have no reset, so after power-up their outputs are
unknown until three cycles of ``clk`` have passed.

Pixel bus
---------

Head h (0 to 3) occupies ``pix_in[23h+22:23h]``.

=========  =============  ================================================
Bits       Field          Meaning
=========  =============  ================================================
9:0        camera 1       pixel value
19:10      camera 2       pixel value
20         valid          the fields of this head carry a pixel
21         line start     first pixel of a row
22         frame start    first pixel of a frame, and of its first row
=========  =============  ================================================

Each head's pixels arrive at most once every 8 cycles (61.5 ns at 130 MHz),
counted within a line and not as an average over the frame. Pixel
acceptance, buffering and overrun are defined in the specification. A pixel
that arrives too early can be dropped. A line or frame start dropped in this
way passes to the next pixel of the head that the block takes, so the row
or frame still starts there. Releases up to 1.3 lose the start and merge two
rows, and release 1.4 added the carrying as a change in metal.

Result bus
----------

The result bus is time-multiplexed in four slots. The chip's source at the
west end of the row sends words whose slot numbers count 0, 1, 2, 3 and
repeat, with valid low. Every instance passes every word through with its
slot number unchanged.

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
31:30      slot            slot number, never changed by the block
29         valid           word holds a result
28         frame start     result of a frame's first pixel
27         line start      result of a row's first pixel
26         matched         candidate 0 of the pixel was scored
25:23      zero
22:20      order           fringe order, the best candidate's k
19:8       phase           12-bit wrapped phase
7:0        confidence      0 to 255
=========  ==============  ===============================================

Bits 22:8 together are the 15-bit absolute phase. A no-match result has
order 0, the pixel's phase and confidence 0.

Results queue in a four-entry merger in raster order. The merger writes the
oldest queued result into the next word whose slot field equals the
result's slot and whose valid bit is 0, as that word passes the middle of the
block. The word leaves on ``res_out`` three cycles after it entered, with
bits 29:0 replaced. Words of other slots, and valid words, pass unchanged.
The result's slot is the SELECT.SLOT value taken at its frame's start, so
the last results of a frame leave in that frame's slot even after a slot
change.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. Addresses are
word addresses.

=========  ============  ======  =========  ========================================
Address    Name          Access  Reset      Function
=========  ============  ======  =========  ========================================
0x00       ID            R       see below  identification
0x01       CTRL          W       0          bit 0 FLUSH: write 1 to flush; reads 0
0x02       SELECT        R/W     0          bits 1:0 HEAD, bits 5:4 SLOT
0x03       BAND_ROWS     R/W     48         bits 9:0, rows in each band (0 as 1)
0x04       STATUS        R/W1C   0x200      flags, below
0x05       MBIST_CTRL    R/W     0          memory test control, below
0x06       MBIST_STATUS  R       0          memory test status, below
0x10-0x1F  BAND0-15      R/W     0          bits 15:0 D0, bits 31:16 PERIOD,
                                            both unsigned Q8.8
=========  ============  ======  =========  ========================================

ID reads 0x5253 in bits 31:16, the row length in units of 1,024 pixels in
bits 15:8 and ``WINDOW_W`` in bits 7:0. It is the one register that tells
the two products apart.

================  ==========================  =================
Block             ID                          At ``WINDOW_W`` 6
================  ==========================  =================
``rosefinch``     0x5253_0100 + ``WINDOW_W``  0x5253_0106
``rosefinch_2k``  0x5253_0200 + ``WINDOW_W``  0x5253_0206
================  ==========================  =================

Bits that a register does not define read 0 and ignore writes. Any other
address reads 0 and ignores writes.

STATUS:

=====  ===========  ======  ================================================
Bit    Name         Access  Meaning
=====  ===========  ======  ================================================
0      OVERRUN      W1C     a pixel was dropped because the buffer was full
1      DROP         W1C     a result was dropped because the merger was full
2      ROW_LONG     W1C     a pixel beyond column 1,023 (2,047 in
                            ``rosefinch_2k``) was discarded
8      FLUSHING     R       empty positions of a flush are still to come
9      WAITING      R       no frame in progress, or a head change pending
=====  ===========  ======  ================================================

A pixel on ``pix_in`` at edge p that is dropped or discarded sets OVERRUN or
ROW_LONG at edge p + 2. A sticky flag that is set in the same cycle as a
write of 1 clears it stays set.

MBIST_CTRL:

=====  =============  ======  ================================================
Bits   Name           Access  Meaning
=====  =============  ======  ================================================
0      START          W       write 1 to start the memory test; reads 0
1      CHECK          R/W     self-check: invert one expected bit
6:4    CHECK_MEMORY   R/W     memory of the self-check, coded as below
13:8   CHECK_BIT      R/W     bit of the self-check
24:16  CHECK_ADDRESS  R/W     address of the self-check
=====  =============  ======  ================================================

A write of MBIST_CTRL while BUSY is set is ignored, fields and START alike.

Memory codes, and each memory's place in the test order:

====  ===============================  =============  ================
Code  Memory                           ``rosefinch``  ``rosefinch_2k``
====  ===============================  =============  ================
0     LB (LB0 in ``rosefinch_2k``)     1              1
1     REF0                             2              3
2     REF1                             3              4
3     REF2                             4              5
4     REF3                             5              6
5     PEND0                            6              7
6     PEND1                            7              8
7     LB1                              none           2
====  ===============================  =============  ================

LB, LB0 and LB1 have bits 0 to 63 and addresses 0 to 511, and the two-port
memories bits 0 to 31 and addresses 0 to 255. In ``rosefinch`` code 7
matches no memory, so a self-check that names it inverts nothing and the
test passes on sound memories, as it does for a bit or an address that the
memory does not have.

MBIST_STATUS:

=====  =============  ================================================
Bits   Name           Meaning
=====  =============  ================================================
0      BUSY           the memory test runs
1      DONE           a test has ended since the last start or reset
2      PASS           with DONE, every read matched
6:4    FAIL_MEMORY    first failing memory, numbered as CHECK_MEMORY
13:8   FAIL_BIT       lowest failing bit of that memory's first failing
                      read
24:16  FAIL_ADDRESS   address of that read
=====  =============  ================================================

The write that starts a test sets BUSY and clears DONE, PASS and the FAIL
fields. When the test ends, BUSY falls and DONE, PASS and the FAIL fields are
set in the same cycle. They then hold until the next start or reset of
``clk``. A later write of MBIST_CTRL without START changes no field of
MBIST_STATUS, FAIL_BIT included. The FAIL fields read 0 when the test passed, and
FAIL_MEMORY names the first failing memory in test order. DONE is set at
``clk`` edge T, counted from the edge at which the start write is performed
(edge 0), with T = 44,044 in ``rosefinch`` and T = 56,332 in
``rosefinch_2k``. The test, its timing and the self-check are defined in the
specification (Memory test).

When a write takes effect:

==============  ==========================================================
Register        Takes effect
==============  ==========================================================
CTRL.FLUSH      in the cycle the write is performed
SELECT.HEAD     at the next frame-start pixel of the new head; until then
                the old head is decoded
SELECT.SLOT     at the next frame-start pixel of the selected head, for
                that frame's results
BAND_ROWS       at the next frame-start pixel of the selected head
BANDb           at the column-0 job of every row that uses band b
STATUS          in the cycle the write is performed
MBIST_CTRL      in the cycle the write is performed; START begins the test
==============  ==========================================================

Register handshake
------------------

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until it sees ``reg_ack``.
2. The block performs the access in ``clk`` and raises ``reg_ack``. For a
   read, ``reg_rdata`` holds the data from the rising edge of ``reg_ack``
   until the next acknowledge. For a write, ``reg_rdata`` is 0 from that
   edge.
3. The requester drops ``reg_req``. It may change the other inputs from then
   on.
4. The block drops ``reg_ack``. The requester may start the next request in
   any cycle after it sees ``reg_ack`` low.

The acknowledge rises about 4 ``cfg_clk`` cycles and 4 ``clk`` cycles after
``reg_req``, and falls about as long after ``reg_req`` falls. Every access
is performed exactly once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Register write while a frame runs
     - Takes effect as in the table above
   * - BANDb written near the column-0 job of a row of band b
     - The row uses the old or the new pair when the write is performed
       within 24 cycles after the issue of position n + 2, n being the
       row's column-0 position. It uses the new pair when the write is
       performed earlier and the old one when it is performed later. Write
       a band that is not in use, or write between frames
   * - SELECT.HEAD written twice before the switch
     - The last value counts
   * - Frame start of the pending head while a pixel of the old head is
       buffered
     - The buffered pixel of the old head is discarded; the old frame ends
       there
   * - CTRL.FLUSH while pixels arrive
     - Pixels on ``pix_in`` at and after the ``clk`` edge at which the write
       is performed are not taken until a frame start of the selected head
   * - Frame start during a flush
     - The frame start ends the flush, waits in the buffer until 8 cycles
       after the last empty position, and starts the frame
   * - Pixel arriving while the buffer is full
     - Dropped, OVERRUN set. A dropped line or frame start is carried to the
       next pixel taken
   * - Columns 1,023 and 1,024 in ``rosefinch_2k`` (the bank boundary), in a
       window or a candidate column
     - Both columns are taken. A window or a candidate column that spans the
       boundary reads both banks' rows as one row, and the results are
       exactly those of one memory
   * - Columns 2,047 and 2,048 in ``rosefinch_2k``
     - Column 2,047 is the last column taken. A pixel that would be column
       2,048 or more is discarded and sets ROW_LONG, as column 1,024 does in
       ``rosefinch``
   * - Row of 2,041 pixels (8m + 1) in ``rosefinch_2k``
     - The group-first column 2,040 in LB1 and the next row's column 0 in
       LB0 fall in consecutive positions. Each bank is read only for its own
       group, so no two LB accesses share a cycle
   * - Row longer than 2,048 pixels in ``rosefinch_2k``
     - Pixels from column 2,048 on are discarded and set ROW_LONG until the
       next line or frame start, and the row is decoded as a row of 2,048
       pixels
   * - Line or frame start at column 1,024, 2,047, 2,048 or later in
       ``rosefinch_2k``
     - The start is taken and begins a new row, or a new frame, at column 0
       as in ``rosefinch``, whatever column it arrives at. Only the column
       count discards a pixel, when it has reached 2,048 (bit 11 set) and
       the pixel is not a line or frame start, a carried start included
   * - STATUS write of 1 while the flag is set again
     - The flag stays set
   * - ``rst_n`` asserted in any cycle of a register transfer
     - The access is performed once: before the reset if it had started,
       else after it; ``reg_ack`` is never withdrawn
   * - ``cfg_rst_n`` asserted in any cycle of a register transfer
     - The transfer is abandoned, and ``reg_ack`` is low from the third
       rising ``cfg_clk`` edge after ``cfg_rst_n`` falls until the next
       request. Whether a write is performed is given under Resets. If
       ``rst_n`` is asserted in the same transfer, the register holds its
       reset value or the written value
   * - ``rst_n`` asserted while results are queued
     - Queued and pending results are lost; a word being written in the
       first reset cycle is either written whole or not at all
   * - MBIST_CTRL.START written while the decode path runs
     - The test starts; pending and queued results are lost, as in a reset
       of ``clk``
   * - MBIST_CTRL written while a test runs
     - Ignored, START and fields alike; the running test goes on
   * - CTRL.FLUSH written while a test runs
     - No effect: flushes are kept from the compute path, and after the test
       the block waits for a frame start as after a flush
   * - SELECT written while a test runs
     - Performed; the head and slot are taken at the first frame start after
       the test
   * - BAND_ROWS or BANDb written while a test runs
     - Performed; used from the first frame after the test
   * - STATUS or any read while a test runs
     - Performed as usual; STATUS reads WAITING 1 and FLUSHING 0
   * - Pixels, and starts among them, during a test
     - Not taken; a start dropped or sent during the test is not carried to
       a later pixel
   * - End of a test
     - DONE is set at edge T (Memory test in the specification). The block
       then restarts as after a reset of ``clk`` but keeps its registers:
       the first frame-start pixel of the head in SELECT that it can take is
       the one on ``pix_in`` at edge T + 1, and its first 255 jobs give no
       result
   * - ``rst_n`` asserted while a test runs
     - The test is aborted: MBIST_STATUS reads 0 and the memories leave
       their BIST inputs. The block restarts as after any reset
   * - ``cfg_rst_n`` asserted while a test runs
     - The test runs on to its end; only the bridge is reset. Read
       MBIST_STATUS after the reset
   * - ``scan_mode`` high while a test runs
     - The memories leave their BIST inputs at once, and MBIST_STATUS is
       undefined until the resets that leaving scan needs. Assert both while
       ``scan_mode`` is still high, and drop ``scan_mode`` under reset

Resets
------

==============  ===================  ====================================================
Reset           Minimum low time     While in reset
==============  ===================  ====================================================
``rst_n``       4 ``clk`` cycles     no pixel taken, no result written, register accesses
                                     held until the reset ends; buses pass through
``cfg_rst_n``   4 ``cfg_clk`` and    ``reg_ack`` low, requests ignored; keep ``reg_req``
                4 ``clk`` cycles     low
==============  ===================  ====================================================

After ``rst_n`` the block decodes nothing until a frame-start pixel of the
head in SELECT (0 after the reset). Both clocks must run during reset.

The through pipes have no reset, so at power-up a block in a row reads
unknown words from the blocks west of it, which it could take as a frame
start. At power-up, hold ``rst_n`` low for 4 cycles plus 3 for each block to
the west, 13 cycles in a row of four, counted from the first cycle in which
the row's inputs are known.

A write that ``cfg_rst_n`` cuts is performed if ``cfg_rst_n`` falls more
than two ``clk`` cycles after the rising ``cfg_clk`` edge that first samples
``reg_req`` high, provided that ``rst_n`` is high from three ``clk`` cycles
before that edge until ``cfg_rst_n`` falls. The request reaches the ``clk``
side through a two-stage synchronizer and is performed at the third ``clk``
edge after that ``cfg_clk`` edge. The bridge's reset reaches the ``clk`` side
through a synchronizer of its own and stops accesses only from the third
``clk`` edge after ``cfg_rst_n`` falls, so a request that has crossed before
the reset is completed. With the clocks of the port table this holds
whenever ``cfg_rst_n`` is asserted at a later ``cfg_clk`` edge, rising or
falling, than the one that sampled the request. If ``cfg_rst_n`` falls
within two ``clk`` cycles of that edge, the write is either performed whole
or not performed, and it is never performed after the reset. A write cut
before its acknowledge is not acknowledged, so read the register back to
learn its value.

Rows ``rosefinch_row`` and ``rosefinch_2k_row``
-----------------------------------------------

The row ``rosefinch_row`` chains four instances from west to east:
``pix_in`` and ``res_in`` enter instance 0, and instance 3 drives
``pix_out`` and ``res_out``. Both buses cross the row in 12 cycles. The row shares ``clk``, ``cfg_clk``,
``rst_n``, ``cfg_rst_n``, ``scan_en`` and ``scan_mode``, and brings out each
instance's register port as packed vectors, instance i on bit i (``reg_req``,
``reg_we``, ``reg_ack``), bits 8i+7:8i (``reg_addr``) and bits 32i+31:32i
(``reg_wdata``, ``reg_rdata``). Its 32 scan chains are instance i's chains on
bits 8i+7:8i of ``scan_in`` and ``scan_out``.

The row ``rosefinch_2k_row`` abuts four ``rosefinch_2k`` in the same way and
has exactly the ports of ``rosefinch_row``.
