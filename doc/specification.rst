Rosefinch-SLD specification
===========================

Rosefinch-SLD decodes one head of a structured-light inspection controller.
Each head projects a fringe carrier with an eight-pixel period and an embedded
random speckle onto two synchronized cameras. The block takes its head's camera
pair from a shared 92-bit pixel bus, computes the wrapped carrier phase of
every camera-1 pixel, and finds the fringe order by matching speckle residuals
against eight candidate columns of camera 2. It writes a 15-bit absolute
phase and an 8-bit confidence into its own slot of a shared 32-bit result bus.

The chip places four copies of the block in a row. The block is therefore a
hard macro in IHP SG13G2 that passes both buses from its west edge to its east
edge in exactly three cycles, so that you can abut any number of copies.

The ports, the bus formats, the registers and the register handshake are in
the interface description (Rosefinch-SLD interface). This document defines the
function bit-exactly, the schedule that the hardware follows, the resets, and
the physical plan.

Names
-----

======================================  ==========================
Item                                    Name
======================================  ==========================
Hardened block                          ``rosefinch``
Row of four abutted blocks              ``rosefinch_row``
Compute clock, 130 MHz                  ``clk``
Configuration clock, 25 MHz             ``cfg_clk``
Resets, active low                      ``rst_n``, ``cfg_rst_n``
Timing modes                            ``func``, ``shift``
Window width parameter                  ``WINDOW_W`` (4 to 6)
======================================  ==========================

Products
--------

Two products are built from the same RTL. The main line, ``rosefinch``,
takes rows of up to 1,024 pixels and keeps the function and ports of
release 3.0. The derivative, ``rosefinch_2k``, is added in release 4.0 for
inspection lines that trade frame rate for resolution with cameras of
2,048-pixel rows. A chip places four of either block abutted as a row.

===========  ================  ====================  ===========  ==========================  ===========
Product      Block             Row                   Row length   LB macros                   ID
===========  ================  ====================  ===========  ==========================  ===========
Main line    ``rosefinch``     ``rosefinch_row``     1,024        one RM_IHPSG13_1P_512x64    0x5253_0106
                                                                  (LB)
Derivative   ``rosefinch_2k``  ``rosefinch_2k_row``  2,048        two RM_IHPSG13_1P_512x64    0x5253_0206
                                                                  (LB0, LB1)
===========  ================  ====================  ===========  ==========================  ===========

The IDs are those at ``WINDOW_W`` = 6 (interface description, Registers).

The derivative's function is the main line's with longer rows. A pixel
whose column would be 2,048 or more is discarded, as column 1,024 is in the
main line, and columns and LB addresses are one bit wider. Everything else
is unchanged: the disparity span under 256 columns, REF and PEND, the bus
formats and slots, the 3-cycle bus latency, eight cycles a pixel and the
memory test. Its results are bit-exact against the reference model run at
a row length of 2,048. The shared units take the column width and the
number of LB banks as RTL parameters (``COLUMN_BITS``, 10 or 11, and
``LB_BANKS``, 1 or 2), which the derivative's top sets. Where the two
products differ, the sections below give the derivative's figure beside
the main line's.

Both products are signed off as a block alone and as a row on the block's
models, with the same clocks, modes, port prefixes, port budgets, virtual
clocks, layers and IR limits. The derivative is held to 45,000 cells, a die
of at most 2,477,000 um2 (Outline), 16.25 Mpixel/s and 40.0 mW.

Release 4.1 lowers the power of both products on their release 4.0
footprints. Each keeps its release 4.0 die, pins and supply stripes, and
its function, ports, register map, bus timing and memory test. The
capture registers of LB and PEND0 are clocked only after a read
(Memories), and the layout is new. With those capture gates held open
(the define ``ROSEFINCH_CAPTURE_OPEN``), each product's RTL must be
equivalent to release 4.0's RTL (b55471b), which replaces the main line's
proof against release 3.0. The equivalence checker takes a word-level
reference only as the golden design, so ``make equivalence-release``
proves both RTLs against one netlist that synthesis builds from the new
RTL with the define. ``make equivalence-release-self-test`` builds that
netlist without the define, and its proof against release 4.0 must find
the difference.

Release 4.2 keeps MBIST_STATUS as the test left it through later writes of
MBIST_CTRL (Memory test, Structure), and its layout is new on the same
footprints. That change is the one intended difference in function from
release 4.0. The proof applies it to release 4.0's RTL as a patch
(``formal/held_check_bit.patch``) before the comparison. ``make
equivalence-release-patch-self-test`` proves the memory test sequencer
alone against release 4.0's, without the patch, and must find the
difference, because in the whole block it shows only after a finished
test, too deep for the checker. The placed netlist is proved against the RTL by ``make
equivalence`` with the clones of the clock gates (Clock tree) folded back,
and the folded netlist is proved against the placed one register by
register, where a clone may stand for its gate.

Normal operation
----------------

The block watches the fields of one head on the pixel bus. After a reset it
waits for a frame-start pixel of the selected head and then takes every
valid pixel of that head. Each pixel it takes becomes a *position* in one
sequence that runs on across rows and frames. A position is issued at most
once every 8 cycles. The block also issues *empty positions* when it is
flushed.

For every position n, the block runs one 8-cycle *job*, started when position
n + 2 is issued, because position n + 2 completes the window of position n.
Job n

* stores the camera-1 reference window of pixel n and its phase and energy,
* scores camera 2's window at the column of pixel n against the reference
  windows of up to eight earlier pixels of the same row that list this column
  as a candidate, keeping each such pixel's best score,
* finalizes the pixel of position n - 255, whose candidates are all scored by
  then, and passes its result to the result merger.

Results leave in raster order, one per job at most, 255 positions after
their own pixel. The last 257 positions of a frame leave when later pixels
push them out, or when a flush runs empty positions. At one pixel every 8
cycles, 61.5 ns, the block decodes 130 MHz / 8 = 16.25 Mpixel/s within a
line, with no gap between rows. The block is rated by this in-line rate. With
the line and frame blanking that the requirements allow (14.4 Mpixel/s in
line for 11.8 Mpixel/s on average), it serves 1,024 x 768 cameras at
16.9 frames/s. With the same rate and blanking, ``rosefinch_2k`` serves
2,048 x 1,088 cameras at about 6 frames/s.

A camera that sends the pixels of a line faster than one every eight cycles
overruns the one-pixel buffer and loses pixels (Pixel acceptance), even when
its average rate is lower than the block's. A 1,024 x 768 camera run at
20 frames/s averages 15.73 Mpixel/s, but with the same blanking it sends a
pixel about every 6.8 cycles within a line (19.2 Mpixel/s), and about 157
pixels of every row are dropped.

Pixel acceptance
----------------

The block samples ``pix_in`` at every rising edge of ``clk``. Let H be the
pending head of the SELECT register and A the active head. The head field of
head h holds camera 1 in bits 9:0, camera 2 in bits 19:10, valid in bit 20,
line start in bit 21 and frame start in bit 22. A frame-start pixel counts as
a line start too.

The issue logic has a one-pixel buffer, a flush count F, a *waiting* flag and
a timer T that counts cycles since the last issued position and stops at 8.
After a reset the buffer is empty, F = 0, waiting = 1 and T = 8. In each
cycle the logic first selects at most one arriving pixel:

1. If waiting = 1 or H differs from A, a valid frame-start pixel of head H
   is taken: A becomes H, waiting becomes 0, F becomes 0, the buffer is
   emptied, and the frame's slot and band height are taken from the
   registers.
2. Otherwise, if waiting = 0, a valid pixel of head A is taken. Pixels of a
   pending head H before its frame start are not taken, so the old head goes
   on until the new one starts a frame. A frame start taken here takes the
   slot and band height from the registers only if H equals A.
3. A taken pixel that is not a line start and whose column would be 1,024 or
   more (2,048 or more in ``rosefinch_2k``) is discarded, and the sticky flag
   ROW_LONG is set.

Then, if T = 8, the logic issues, in this order of preference, the buffered
pixel (the taken pixel, if any, then enters the buffer), the taken pixel, or
an empty position if F > 0 (F is then decremented). If T < 8, a taken pixel
enters an empty buffer. If the buffer is full, the taken pixel is dropped and
the sticky flag OVERRUN is set. T is the number of cycles since the last
issue: it is 1 in the cycle after an issue and counts up by one a cycle to at
most 8, so positions can issue exactly 8 cycles apart.

A pixel's column is the number of pixels of its row issued or buffered before
it, and its row is the number of line starts since its frame's start, not
counting the frame start itself. An empty position belongs to no row.
A column fits 10 bits, and 11 bits in ``rosefinch_2k``.

Writing 1 to CTRL.FLUSH ends the current frame. From the cycle in which the
write is performed, the buffer is emptied, waiting = 1 and F = 257, so the
block issues up to 257 empty positions, one every 8 cycles, until a
frame-start pixel of head H ends the flush. Two empty positions complete the
windows of the frame's last two pixels, and 255 more finalize everything that
is pending. Empty positions are never issued inside a row.

A line or frame start that is dropped is carried to the next pixel of
head A that is taken, and that pixel starts the row, or the frame, at
column 0 in its place. OVERRUN is set and the dropped pixel's camera values
are lost, as for any dropped pixel. Releases up to 1.3 lose a dropped start
and merge two rows, and release 1.4 added the carrying as a change in metal.

The carried start is held in two flags, *carried line start* and *carried
frame start*. Each taken pixel writes both. A dropped pixel sets the line
flag if it is a line start and the frame flag if it is a frame start, and a
pixel that is issued or enters the buffer clears both. Pixels that are not
taken leave the flags unchanged. A taken pixel is a line start if its bit 21
or 22 is set or the line flag is set, and a frame start if its bit 22 is set
or the frame flag is set. It then acts in every way as a pixel with those
bits set. This defines the following cases:

* A frame start dropped during a running frame. The next pixel of head A
  that is taken starts a frame at row 0 and band 0. It takes the slot and
  band height from the registers in its own cycle if H equals A (rule 2).
* A second drop while a start is carried. The start stays carried. A dropped
  frame start sets both flags, so a line start and a frame start dropped in
  either order give a frame start. Two dropped line starts give one row
  start, and the rows after it are numbered one lower than sent.
* A row that is too long. The pixel that takes a carried start is a line
  start, so rule 3 never discards it, even after a row that reached column
  1,023 (2,047 in ``rosefinch_2k``).
* A flush, or a frame start of a new head, in between. After a flush the
  next pixel taken is a frame start of head H (rule 1), which is never
  dropped because rule 1 empties the buffer, so it clears both flags. A
  frame start of a pending head H clears them in the same way. While H
  differs from A and H has not started a frame, pixels of head A are still
  taken, and the first of them takes the carried start.
* A reset. ``rst_n`` clears both flags.

Note that a row that loses a pixel, its start included, is shorter than the
rows above it, and windows of later rows that reach past its end read
unspecified elements (Windows).

Residual filters
----------------

Each camera has a residual filter. For pixel value p(x) at column x of a row,
with pixels left of column 0 taken as 0,

* S(x) = p(x) + p(x-1) + ... + p(x-7), an unsigned 13-bit sum,
* d(x) = 8 p(x) - S(x), a signed 14-bit difference,
* r(x) = d(x) >>> 6 (arithmetic shift, rounding toward minus infinity),
  saturated to the 4-bit signed range -8 to 7.

One residual step is eight grey levels of difference from the carrier period's
mean.

Phase unit
----------

The phase of pixel (x, y) is the carrier phase of camera 1 over the same
eight pixels, p1(x-7) to p1(x), again with columns left of 0 taken as 0.
With the coefficient tables indexed by column modulo 8

=====  ====  ====  ====  ====  ====  ====  ====  ====
k      0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
C[k]   181   128   0     -128  -181  -128  0     128
N[k]   0     -128  -181  -128  0     128   181   128
=====  ====  ====  ====  ====  ====  ====  ====  ====

the block forms I = sum of p1(x-j) C[(x-j) mod 8] and Q = sum of p1(x-j)
N[(x-j) mod 8] for j = 0 to 7. Both are signed 21-bit values. For
p1 = a + b cos(2 pi x / 8 + phi), the angle of (I, Q) is phi.

The angle is found by a CORDIC in vectoring mode, with 16 iterations, two per
cycle. Angles are 16-bit unsigned fractions of a turn and wrap modulo 2^16.
X and Y are signed 24-bit.

1. If I < 0, start with X = -I, Y = -Q and Z = 32768. Otherwise X = I,
   Y = Q and Z = 0.
2. For i = 0 to 15: if Y >= 0, then X' = X + (Y >>> i), Y' = Y - (X >>> i),
   Z' = Z + T[i]; otherwise X' = X - (Y >>> i), Y' = Y + (X >>> i),
   Z' = Z - T[i]. Both shifts use the old X and Y.
3. The 12-bit wrapped phase is Z / 16 rounded to nearest with ties to even,
   modulo 4096: q = Z >> 4, and q + 1 if Z mod 16 > 8, or if Z mod 16 = 8 and
   q is odd.

T[i] = round(65536 atan(2^-i) / (2 pi)):

=====  =====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7
T[i]   8192   4836   2555   1297   651    326    163    81
i      8      9      10     11     12     13     14     15
T[i]   41     20     10     5      3      1      1      0
=====  =====  =====  =====  =====  =====  =====  =====  =====

I = Q = 0 gives the phase that these steps produce, which is a fixed value.

Windows
-------

The window of pixel (x, y) for one camera has ``WINDOW_W`` columns, x + 3 -
``WINDOW_W`` to x + 2, and five rows, y - 4 to y. Element (r, j), with r = 0
to 4 and j = 0 to ``WINDOW_W`` - 1, is the residual at row y - 4 + r and
column x + 3 - ``WINDOW_W`` + j. An element is 0 when its row lies above the
frame's first row, or when its column is below 0 or not less than the number
of pixels in row y. The window therefore looks two columns ahead of its
pixel at every width.

Rows of a frame are expected to have equal lengths. Where an older row is
shorter than row y, the elements that it did not have are unspecified.

The reference window a of pixel n is camera 1's window at the pixel. The
candidate window b of job n is camera 2's window at the same place. Their
energies are ea = sum of a^2 and eb = sum of b^2, and the correlation of a
reference window with a candidate window is c = sum of a b over the
5 x ``WINDOW_W`` elements. For ``WINDOW_W`` = 6, ea and eb fit 11 bits
unsigned and c fits 12 bits signed.

Candidates and scores
---------------------

A row band is a group of rows with one pair of settings. The band of row y is
min(15, floor(y / R)), where R is the BAND_ROWS register taken at the frame's
start (0 counts as 1). Band b has an offset d0 and a period P, both unsigned
Q8.8, in register BAND[b]. The pair of a row is taken at the job of that row's
column-0 pixel, so that every job of one row, its last two included, uses one
pair.

No counter bounds the height of a frame, because the band stops at 15 and
the line buffer keeps its rows by row modulo 4. A frame of H rows gives no
band more than R rows when 16 R is at least H, so the reset value of 48
covers 768 rows, 68 covers 1,088 rows and 96 covers 1,536 rows. With a
smaller R, every row from 15 R on uses band 15.

The offsets of a row are

    off[k] = floor(d0 + k P + 1/2), for k = 0 to 7,

computed as acc[0] = d0 + 128, acc[k] = acc[k-1] + P, off[k] = acc[k] >> 8,
in 12 bits. Offsets never fall with k.

Job n, at column x of row y, scores candidate k of position n - off[k] when

* position n is a pixel, not an empty position,
* off[k] <= 253,
* off[k] <= x, so that the reference pixel lies in the same row, and
* k = 0, or off[k] differs from off[k-1]. A repeated offset can only tie with
  the previous candidate, and ties go to the lower order.

Candidate k of reference pixel p is then the camera-2 window at column
x(p) + off[k]. If candidate 0 of a pixel is not scored, none of its candidates
is, because the offsets do not fall.

The score of a candidate is sign(c) c^2 / (ea eb), and 0 when ea or eb is 0.
The largest score wins, and ties keep the lower order. All candidates of one
pixel share ea, so the block compares sign(c) c^2 / eb. A new candidate
(c1, e1) beats the best so far (c0, e0) when

* e1 > 0 and e0 > 0, and sign(c1) c1^2 e0 > sign(c0) c0^2 e1,
* e1 = 0 and e0 > 0, and c0 < 0 (a zero score beats a negative one),
* e1 > 0 and e0 = 0, and c1 > 0.

When both energies are 0 the scores tie. Cross-multiplication alone would
call the middle two cases ties, which is why they are listed.

Candidate 0 of a pixel sets its best to (c, eb, 0) without comparing.

Results
-------

Pixel p is finalized by job p + 255. If its candidate 0 was scored, its
result is *matched*: the order is the best candidate's k, and the confidence
is

    conf = floor(255 c^2 / (ea eb)) if c > 0, ea > 0 and eb > 0, else 0,

which is at most 255 because c^2 <= ea eb. Otherwise the result is a
*no-match* result with order 0 and confidence 0. The absolute phase is
4096 x order + phase, 15 bits. The result word also carries the frame-start
and line-start markers of the pixel and the slot that was selected when its
frame started. Its layout is in the interface description.

The first 255 jobs after a reset finalize nothing, because no pixel is
pending. Jobs of empty positions score nothing and their positions give no
result.

Schedule
--------

Every job has eight cycles, numbered from 0, and a job starts at least 8
cycles after the previous one. The job's memory accesses are fixed.

=====================  =====================  ==================================
Cycle of job n         Memory, port           Access
=====================  =====================  ==================================
0                      REF0-3, port B         write reference window of n
0                      PEND0, port B          write phase, ea, markers of n
1                      PEND0, port A          read entry of n - 255
1                      PEND1, port A          read best of n - 255 (finalize)
k + 1, k = 1 to 7      PEND1, port A          read best of n - off[k]
k + 1, k = 0 to 7      REF0-3, port A         read reference of n - off[k]
k + 9, k = 0 to 7      PEND1, port B          write best of n - off[k]
k + 9, k = 0           PEND0, port B          set scored flag of n - off[0]
=====================  =====================  ==================================

Cycles 8 and above fall into the next job. Candidate 0 writes without
reading, so its PEND1 read cycle is used by the finalize read. Reads are made
only for scored candidates, and a PEND1 write only for candidate 0 or a new
best, since any other write would store the value already there. When the
next job starts exactly 9 cycles after this one, its cycle-0 entry write
takes PEND0's port B, and the scored-flag write moves to cycle 10. The flag
is then still written long before the pixel's finalize read, and it cannot
meet a read of its own address, which would need off[0] = 254.

A memory index is the position modulo 256. The two-port memories have no
conflict handling, so no cycle may read and write one address. The
largest offset follows from three conditions.

* PEND1 read-modify-write. A pixel is scored at most once in a job, and two
  scorings of one pixel are at least 9 cycles apart, because a scored offset
  rises by at least 1 from one candidate to the next. The write 8 cycles
  after its read therefore lands before the next read, and needs no bypass.
* Last write before the finalize read. With jobs back to back, the last write
  of pixel p is in cycle 8 (p + off) + 16 at the latest, counted from job p's
  cycle 0, and the finalize read is in cycle 8 (p + 255) + 1. The write is
  earlier if 8 off + 16 < 2041, that is off <= 253.
* REF reuse. The oldest reference read of index i is in cycle
  8 (i + off) + 8, and the next write of that index is in cycle 8 (i + 256).
  With off <= 253 they are 16 cycles apart or more.

The largest scored offset is therefore 253. Offsets from 254 on are not
scored, as if outside the row. The two-port memory wrapper asserts in
simulation that no cycle reads and writes one address.

Errors and limits
-----------------

==========================================  ========================================
Case                                        Outcome
==========================================  ========================================
Pixel arrives while the buffer is full      Pixel dropped, OVERRUN set. Later pixels of
                                            the row take the dropped pixel's column. A
                                            dropped line or frame start is carried to
                                            the next pixel taken
Row longer than 1,024 pixels                Pixels from column 1,024 on are discarded,
                                            ROW_LONG set
Row longer than 2,048 pixels (derivative)   Pixels from column 2,048 on are discarded,
                                            ROW_LONG set
Result merger full when a result arrives    Result dropped, DROP set
d0 + 1/2 >= 254                             No candidate scored, every result no-match
P = 0, or P below 1                         Repeated offsets are skipped
Window energy 0                             Score 0, confidence 0
Frame ends without flush                    Its last 257 positions stay pending until
                                            later pixels push them out
Register address not in the map             Read returns 0, write is ignored
==========================================  ========================================

Resets
------

Each reset is asserted and released synchronously to its own clock. A raw
reset input passes through two synchronizer flip-flops. The first cycle in
which the synchronized reset is asserted only blocks writes: the merger writes
no result word and the register file takes no write strobe. The flip-flops of
that reset's logic are cleared one cycle later. On release the blocking
ends two cycles after the raw release, and the flip-flops stay cleared until
three cycles after it. Blocking first avoids
a through register or a clock-gated register capturing a half-cleared word
while an asynchronous clear is in progress. The clock must run during reset.
In ``scan_mode`` the synchronizers are bypassed, so that the tester controls
the resets directly.

``rst_n`` clears the compute path and the register file. The through
registers of both buses have no reset and keep passing both buses while this
instance is in reset, so one instance's reset never breaks its neighbours'
traffic. While the compute path is in reset it takes no pixel and writes no
result, and a register request that arrives is held and performed after the
reset ends. Pending results and the merger's queue are lost, and the block
waits for a frame start of head 0.

``cfg_rst_n`` clears only the register bridge, on both sides of the crossing:
its ``cfg_clk`` side through a synchronizer in ``cfg_clk``, and its ``clk``
side (request synchronizer, acknowledge and read data) through a
synchronizer in ``clk``. ``reg_ack`` is low while the bridge is in reset, and
an access in progress is either performed whole or not at all. The
bridge's ``clk`` side is not cleared by ``rst_n``, so a reset of ``clk``
alone never withdraws an acknowledge or repeats an access. It only holds a
new access off until it ends.

Minimum lengths, with both clocks running:

==============  ==========================================================
Reset           Minimum low time
==============  ==========================================================
``rst_n``       4 cycles of ``clk``
``cfg_rst_n``   4 cycles of ``cfg_clk`` and 4 cycles of ``clk``
==============  ==========================================================

Two cycles let the synchronizer catch the reset, one blocks the writes, and
one clears. Every pipeline and handshake of the reset's logic is cleared
directly by that clear, so no longer time is needed. The requester must keep
``reg_req`` low while ``cfg_rst_n`` is low.

Power-up is the exception for blocks in a row. The through registers have no
reset, and a block reads unknown words from the through pipes of the blocks
west of it for 3 cycles per block. It must not leave its clear while its
``pix_in`` can still look like a frame start. At power-up, hold
``rst_n`` low for 4 cycles plus 3 for each block to the west, 13 cycles in
a row of four, counted from the first cycle in which the row's inputs are
known. A single block needs the 4 cycles.

Clocks and modes
----------------

``clk`` runs at 130 MHz (7.692 ns) and ``cfg_clk`` at 25 MHz. They have no
phase relation. Every register of the compute path, the register file
included, is on ``clk``. Only the requester side of the register bridge is on
``cfg_clk``. The request and acknowledge levels cross through two-flop
synchronizers. Address, write data and read data are held stable by the
handshake while they cross, and are sampled only when the synchronized level
that qualifies them has changed.

============  ==============  ==============  ==============================
Mode          ``clk``         ``cfg_clk``     ``scan_en``, ``scan_mode``
============  ==============  ==============  ==============================
``func``      130 MHz         25 MHz          low
``shift``     25 MHz          25 MHz          high
============  ==============  ==============  ==============================

Every flip-flop is a scan flip-flop on one of eight chains. A chain that
passes from one clock to the other does so through a lockup latch. Register
groups that do not change in every cycle are clock-gated (window registers,
lane stages by their valid, the register file by its write strobes, the phase
unit while idle, the read-data capture registers of LB and PEND0 between
reads), with the gate's test enable tied to ``scan_en``. SRAM clock
pins are not gated, and their enables are used instead.

Leaving scan needs both resets, asserted while ``scan_mode`` is still high.
Drop ``scan_mode`` under reset. After a shift every flip-flop holds an
arbitrary value, and ``*_BIST_EN`` is forced low only in ``scan_mode``. A
collar register left at 1 would raise it again while a BIST port is enabled
(Memory test, Structure).

Units
-----

====================  ======================================================
Unit                  Function
====================  ======================================================
Through pipes         both buses, input register at the west edge, one in
                      the middle, output register at the east edge
Head select, issue    head field, pixel acceptance, buffer, flush, positions
Residual filters      two, one per camera
Phase unit            I and Q, iterative CORDIC, rounding
Line buffer           LB, four rows of both cameras' residuals, in two
                      banks in ``rosefinch_2k``
Column stream         five-row column of both cameras per position
Window formers        two, one per lane slice, each with its share of both
                      windows and their energies
Candidate generator   offsets of the row's band
Lane slices           two, each with two REF memories and partial
                      correlations
Lane back end         sum, square, cross-multiplication, PEND1 update
Finalize              PEND0 and PEND1 read, confidence divider
Result merger         four-entry queue, writes into empty words of the slot
Register bridge       four-phase handshake across the clocks
Register file         control, select, bands, status, memory test registers
Memory test           sequencer beside the register file, and a collar in
                      each channel that memory pins face
====================  ======================================================

The controllers (pixel issue, job control, register bridge) have fewer
than ten states each. They are written as separate flags and counters in the
order of the schedule, not as encoded state registers, and synthesis keeps
them so. For machines this small the choice of encoding matters little; the
comparison of encodings after layout by Jacomme and Pétrot (Du codage des
automates en vue de la synthèse sur silicium, Conclusion) finds one
flip-flop a state almost always best in area and delay from ten states on.

Memories
--------

=============  ==================================  =====================================
Instance       Macro                               Content
=============  ==================================  =====================================
LB             RM_IHPSG13_1P_512x64_c2_bm_bist     4 rows x 128 groups of 8 columns, two
                                                   4-bit residuals a column
LB0, LB1       RM_IHPSG13_1P_512x64_c2_bm_bist     in ``rosefinch_2k``, each as LB,
                                                   columns 0 to 1,023 in LB0 and 1,024
                                                   to 2,047 in LB1
REF0 to REF3   RM_IHPSG13_2P_256x32_c2_bm_bist     reference window elements, eight
                                                   4-bit elements a word
PEND0          RM_IHPSG13_2P_256x32_c2_bm_bist     phase, ea, markers, slot, present and
                                                   scored flags of each position
PEND1          RM_IHPSG13_2P_256x32_c2_bm_bist     best c, its eb and its order
=============  ==================================  =====================================

LB is read four times at the first column of every 8-column group (rows y - 1
to y - 4) and written once for every column with a bit mask, always in that
order, so row y overwrites row y - 4 only after its group has been read. A
word's address holds the row modulo 4 in its two high bits and the group
(column bits 9:3) below them. Every SRAM sits behind a wrapper. Its read
data is captured in a register at its pins with no logic before it, and
``A_DLY`` and ``B_DLY`` are tied high. Its BIST inputs belong to the memory
test (Memory test), and its functional inputs are those of release 2.0.

REF0 to REF3 and PEND1 are read in 84 to 92% of cycles, and their capture
registers are clocked in every cycle. LB is read four times in eight
column jobs, about 6% of cycles (a bank of ``rosefinch_2k`` about 3%), and
PEND0 once a job (12.2%). From release 4.1 the wrappers of LB (LB0 and LB1)
and PEND0 therefore clock their capture registers only after a read. Each
registers its port's read strobe, functional or BIST, in ``read_strobe`` at
the read's edge, and a write does not set it. The capture register is
clocked through ``sg13g2_slgcp_1`` clock gates, one for each group of eight
neighbouring data pins, so eight on each LB bank and four on PEND0, all
enabled by ``read_strobe``. A read at edge e is captured at edge e + 1, as
before, and held until the next read. The data path from the pins stays
free of logic. Scan shift opens the gates through their test enable
(``scan_en``). The memory test's compare reads the same registers, and its
reads open the gates as functional reads do.

In ``rosefinch_2k`` LB holds four rows of 2,048 pixels of both cameras,
65,536 bits, in two banks (Timing budgets gives the reason). The LB address
gains column bit 10, the high bit of the group, which selects the bank, and
each bank's address is the main line's. Each bank therefore sees the main
line's LB schedule in its half of the row, at most one LB access falls in a
cycle, and the enables of the idle bank stay low. Each bank's read data is
captured at its own pins, and the bank select follows the two capture
registers. A window whose columns span 1,023 and 1,024 reads the two banks
as one row, with results exactly those of one memory. A row of 2,041
pixels (8m + 1) puts the group-first column 2,040 in LB1 and the next row's
column 0 in LB0 in consecutive positions, and each bank is read only for
its own group.

Memory test
-----------

The block tests its seven SRAMs with a built-in self-test, so that a chip's
test program can screen the 81,920 bits of every instance (eight SRAMs and
114,688 bits in ``rosefinch_2k``). Scan reaches the memories' pins but not
their cells. The test is started by a register write (MBIST_CTRL, in the
interface description), runs each memory at the ``clk`` rate through the
macro's own BIST inputs, and reports in MBIST_STATUS whether every read
matched and, if not, the first failing memory, address and bit.

The memories are tested one at a time in the order LB, REF0, REF1, REF2,
REF3, PEND0, PEND1, so the test's SRAM current stays near that of one memory.
``rosefinch_2k`` tests LB1 right after LB0, in the order LB0, LB1, REF0,
REF1, REF2, REF3, PEND0, PEND1, so that C0's collar tests its two banks in
turn. LB is accessed through its one port. Each two-port memory is written
through port B and read through port A, as in function. Every bit of every word is
tested, the bits that the function leaves unused included.

Algorithm
~~~~~~~~~

The test runs March C- twice on each memory, first on a solid background and
then on a checkerboard, and then, on LB (both banks in ``rosefinch_2k``) and
PEND0, which are written with bit masks in function, a pass of masked
writes. B(a) is the background word at address a. The solid background is
0. In the checkerboard, bit i of B(a) is 1 when i + a is even, so even
addresses hold 0x5555... and odd ones 0xAAAA....
E is the word with the even bits set and O the word with the odd bits set.

=======  =========  ===========================  ===========================
Element  Addresses  Operations at each address   Bits written
=======  =========  ===========================  ===========================
M0       up         write B                      all
M1       up         read B, write ~B             all
M2       up         read ~B, write B             all
M3       down       read B, write ~B             all
M4       down       read ~B, write B             all
M5       up         read B                       none
K0       up         write ~B                     even
K1       up         read B ^ E, write B ^ O      odd
K2       up         read ~B                      none
=======  =========  ===========================  ===========================

"Up" runs from address 0 to N - 1 and "down" from N - 1 to 0. Elements M0 to
M5 run on the solid background and then on the checkerboard. K0 to K2 follow
on LB, LB1 and PEND0 only, starting from the checkerboard that M5 has read.
The data of K0 and K1 are chosen so that each masked write changes the bits
that it must not write. A mask that leaks is then read as an error.

Each operation takes one ``clk`` cycle, with no idle cycle between
elements, backgrounds or memories. A memory of N words takes 20N operations,
and 24N with the masked pass:

=================================  =======  =================  ==========
Memory                             Words    Operations a word  Operations
=================================  =======  =================  ==========
LB (LB0 in ``rosefinch_2k``)       512      24                 12,288
LB1 (``rosefinch_2k`` only)        512      24                 12,288
REF0-3                             4 x 256  20                 20,480
PEND0                              256      24                 6,144
PEND1                              256      20                 5,120
Total, ``rosefinch``                                           44,032
Total, ``rosefinch_2k``                                        56,320
=================================  =======  =================  ==========

Count the edges of ``clk`` from the one at which the start write is
performed (edge 0). Three entry cycles let the collars raise ``*_BIST_EN``
with the memories idle, the 44,032 operations leave the sequencer at edges
4 to 44,035, and nine cycles drain the last read of PEND1 through the collars,
its capture and compare and the return chain. DONE is set at edge
T = 44,044, which is 338.8 us at 130 MHz. In ``rosefinch_2k`` the 56,320
operations leave at edges 4 to 56,323, PEND1 is still the last memory, and
DONE is set at edge T = 3 + 56,320 + 9 = 56,332, which is 433.3 us. Poll
MBIST_STATUS for DONE rather than wait a fixed time, because the figure is
counted in cycles of ``clk``.

Compare and status
~~~~~~~~~~~~~~~~~~

The read data of a memory is captured in its wrapper's register at the pins
one cycle after the read, as in function, and compared with the expected
word in the following cycle. Every bit of every read counts. The first read
of a memory that differs is kept with its address and the lowest differing
bit. At the end, MBIST_STATUS reports PASS, or the first memory in test
order that failed, with that memory's first failing address and bit. In
``rosefinch_2k`` a defect in LB1 and another in PEND0 therefore report LB1.

A self-check inverts the expected value of one chosen bit (CHECK_BIT) at one
chosen address (CHECK_ADDRESS) of one chosen memory (CHECK_MEMORY) in every
read of that place, when MBIST_CTRL.CHECK is set. With sound memories the
test then fails and MBIST_STATUS names exactly that memory, address and bit.
Use it to see the test fail on the chip and to check the path from the
compare to the status, since a good memory never fails otherwise. A place
that does not exist (memory 7 in ``rosefinch``, a bit beyond the memory's
width or an address beyond its size) inverts nothing, so the test passes on
sound memories. In ``rosefinch_2k`` memory 7 is LB1, which the self-check
reaches at bits 0 to 63 and addresses 0 to 511, as LB0.

The decode path around a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test takes the memories from the decode path. The start write clears
the compute path (head select and issue, filters, phase unit, line buffer,
lane and merger) once, as a reset of ``clk`` does: it is blocked in the
cycle after the write and cleared at edge 1, so pending and queued results
are lost, and the clear is released at edge 2. From then until the cycle
after DONE, the valid bits of the pixel bus and the flush pulse are kept
from it, so it stays idle as after a reset, with every clock gate of the
decode path shut. Holding it in clear instead would keep those gates open,
because each gate runs its clock while its clear is low. The register file
and the register bridge are not cleared, and every register can be read
and written during the test. Both buses pass the block unchanged in 3
cycles, the block takes no pixel of its head and writes no result word.

When the test ends, the compute path goes on from that state. It waits for
a frame-start pixel of the head in SELECT, and its first 255 jobs finalize
nothing, so that the test patterns left in PEND0, whose present, slot and
start bits would otherwise read as results of any slot, never leave the
block. A start that was dropped or sent during the test is not carried.
Ending the test as by a flush would not do, because a flush pushes pending
entries out as results. The first pixel that it can take is the one on
``pix_in`` at edge T + 1, which the issue logic takes at edge T + 2.

Requests during a test, and the resets, are in the interface description
(Where requests meet).

Structure
~~~~~~~~~

A sequencer beside the register file, in the port band, steps the
algorithm. It sends a command (operation, address, background, data and mask
polarity, memory and the self-check bit) up a chain of collars, one in each
channel that memory pins face: C0 for LB (LB0 and LB1 one at a time in
``rosefinch_2k``), C1 for REF0 and REF1, C2 for REF2 and REF3, and C3 for
PEND0 and PEND1. Each collar registers the command, drives the BIST inputs
of its memories from that register, and passes it on to the next channel,
so no test signal crosses more than one channel between registers. The
BIST data and mask of a memory are two nets each (the even and the odd
bits), fanned out at the pins. Each collar keeps a sticky fail
flag with the first failing memory, address and bit of its memories, and
passes down the chain its own first failure, or else the one from the
channel above. The sequencer reports the word that arrives at the end of
the test in MBIST_STATUS. It keeps the self-check bit in a register of its
own from the test's first cycle, because MBIST_CTRL can be written again
once the test has ended and the status must not follow it.

Each macro selects its BIST inputs and clock while its ``*_BIST_EN`` is
high, so the functional address, data and read paths stay as they are, LB's
read included. The ``*_BIST_CLK`` pin of each port is on the net of the
port's ``*_CLK``. ``*_BIST_EN`` comes from a collar register that the
compute reset clears, and is forced low in ``scan_mode``, so scan shift never
switches a memory to its BIST inputs. The macro's Liberty model has no setup
or hold arc on ``*_BIST_EN``, which switches the memory's clock, address,
data and enables, so no timing check covers it. It therefore changes only in
a cycle in which every enable of that port, functional and BIST, is low in
the cycle before and the cycle after. The test clears the compute path
before it raises ``*_BIST_EN``, keeps pixels and flushes from it while
``*_BIST_EN`` is up and lowers it before they come in again, and each
wrapper asserts the rule in simulation (outside ``scan_mode``).

The sequencer and each collar are behind a clock gate of their own, shut
while no test runs, so the test logic draws no clock power in function.
Every flip-flop of the test is a scan flip-flop on the chains and is cleared
by ``rst_n``.

Physical plan
-------------

The outline is a rectangle three times as tall as it is wide, with the
neighbours on its long west and east edges. It is sized from the first
synthesis at 53% utilization, counting standard cells and macros over the
core.

The seven SRAMs are horizontal strips (702.8 x 137.0 um, and 784.5 x
191.3 um for LB, LB0 and LB1) with all pins on one long edge, and
``rosefinch_2k`` has eight (Outline). They block Metal1 to Metal4, so they
are placed flush with the east side of the core, back to back in pairs,
leaving a spine on the west side for vertical wiring and the clock trunk.

=====================================  ============================================
Band, south to north                   Contents
=====================================  ============================================
Port band                              register bridge and file, reset
                                       synchronizers, scan ports, clock entry
C0                                     bus pins and through pipes, head select,
                                       filters, phase unit, line buffer control,
                                       merger
LB (pins down), REF0 (pins up)         back to back
C1                                     window former and lane slice 0 (REF0,
                                       REF1), candidate generator
REF1 (pins down), REF2 (pins up)       back to back
C2                                     window former and lane slice 1 (REF2, REF3)
REF3 (pins down), PEND0 (pins up)      back to back
C3                                     lane back end, finalize
PEND1 (pins down)                      against the north edge
=====================================  ============================================

Only the 40-bit column stream, the candidate addresses and the partial sums
travel between channels, through the spine. The spine is sized from its
signal count: about 200 signals and the trunk pass LB. At half track use on
Metal2 and Metal4 (pitch 0.48 um) they need 200 x 0.48 um / 2 layers / 0.5 =
96 um beside the trunk. If the core is so narrow that the spine beside LB
falls under that width, LB moves to the south end under C0, so that only the
south-edge ports pass beside it. In ``rosefinch_2k`` the spine beside LB1 is
sized from a count of the nets that pass it (Outline).

From release 4.1 every capture register of every SRAM is placed by a
scripted step before global placement, in the first four rows beside the
memory's pin edge and each beside its own data pin, and is kept there, so
that the pin drives it with no buffer. The capture gates sit in the rows
beside their eight registers. In release 4.0 repair had put buffers on 71 of
the 256 capture nets of the main line and on 133 of the 320 of the
derivative, and LB's read was the worst path of both products.

The bus pins are on Metal3 at identical offsets on the west and east edges
within C0. Register, scan, clock and reset pins are on the south edge.
Signals use Metal1 to Metal5. The supply grid is Metal1 rails, horizontal
Metal5 stripes, which also cross the SRAMs' vertical Metal4 supply pins, and
vertical TopMetal1 stripes, which are the block's supply pins. TopMetal2 is
left to the chip.

Static drop is within 3% per rail over the block and the row's grid together.
It is shared out as 2% for the block and 1% for the row's grid, because the
two drops add. Both products have these limits. The memory test's power
stays below the workload's, but static drop is set by local current, and a
memory under test is accessed in every cycle. The drop is therefore also
checked in LB's phase of the test, and in ``rosefinch_2k`` in the phase of
each LB bank.

Clock tree
----------

The tree enters at the south edge and runs up the spine as a trunk of large
buffers on wide wires, then branches into each channel. The farthest sinks
(PEND1 and C3) are about 3 mm of wire from the clock pin. The targets are an
insertion delay of at most 2.7 ns at the slow corner, all port registers
(west and east ends of C0) within 0.4 ns of each other, and skew within
0.6 ns. The 13 SRAM ports (one on LB, two on each two-port macro) are on
the same tree and count in the skew. Each port has a clock pin and a BIST
clock pin on one net, 26 pins in all. ``rosefinch_2k`` has 14 ports, with
14 clock pins and their 14 BIST clock pins. The tree is built with the BIST
clock pins taken off, so that each port is one sink, and each rejoins its
port's clock pin before the trunk and its pads are made. Every later move or pad of
a port takes both pins, and a check after the tree and at the end of the flow
fails on a BIST clock pin off its port's clock net (``make clock-pairs``,
seen to fail on a split pair in ``make clock-pairs-self-test``). The macro's
model times the read data from the port's clock pin alone, so a BIST clock
on another branch would launch reads that no timing report shows. Each window keeps 0.1 ns of margin at the slow
corner on sign-off parasitics and is not balanced tighter, because every
pad costs power at 130 MHz. A chip budgets 41.0 mW for an instance, which
is 2.52 nJ a pixel at 16.25 Mpixel/s. That is no more energy a pixel than
the 115 MHz grade allowed with 36.5 mW at 14.375 Mpixel/s, a goal set about
5% above the 34.67 mW of the first outline (r009) for the longer trunk of
the 3:1 die. From release 4.1 the block's power at the workload may be at
most 40.0 mW, 1.0 mW under that budget, for the error of an estimate from
one workload's activity (Rosefinch-SLD design review, DR-27). Release 4.0
drew 37.979 mW in the main line and 40.584 mW in the derivative.

``rosefinch_2k`` has the same goal, because its pixel rate is the main
line's. With its memory enable low a macro draws no clock power in
its Liberty model, so the second bank costs its branch of the tree, its
share of the collar and the bank select, but no access energy. Its SRAMs
are read more often a pixel, though: a candidate is scored only where its
column lies in the row, and on 2,048-pixel rows REF0 to REF3 and PEND1 are
read in 91.6% of cycles against 83.6% on 1,024-pixel rows, 2.4 mW more
(r036). Release 4.0's tree made up for it at its leaves. The Liberty's
fanout limit holds each leaf buffer to eight clock pins, which a
``sg13g2_buf_2`` drives at about 0.17 ns of slew, so the derivative's leaf
buffers were ``sg13g2_buf_2`` where the main line's were ``sg13g2_buf_8``
(r038). In release 4.1 the capture gates (Memories) save power in both
products, and the leaf buffer is chosen on each product's own layout among
``sg13g2_buf_8``, ``sg13g2_buf_4`` and ``sg13g2_buf_2`` by power, setup
and the hold delay cells that it needs. Both products use
``sg13g2_buf_2``, which drew the least power in both (r040).

The delays, slacks and clock windows in the rest of this section were
measured at 115 MHz on the layouts named by their runs, the last of them
release 1.3 (r024). The release notes give the figures of release 2.0.

The trunk reaches C0 about 1 ns before C3, and a branch below a clock gate
is as deep as the gate's registers need. The tree builder's buffers above
level 2 (a leaf buffer being level 1) therefore give way to the trunk, and
the pins below them are grouped by level and position into clusters of up
to eight behind one tap each. The hubs of a channel hang on a ladder of
pads at its trunk node, each at the rung that its taps need, so a channel
pays its delay once. A tap gets pads of its own only where its first
register would arrive more than 0.30 ns before the latest register on the
placement's estimate, which routing widened by up to 0.2 ns (r024).

From release 4.1 no gated clock crosses a strip. After the scan stitch's
incremental placement, a scripted step clones every clock gate whose
registers lie in two channels, one gate a channel on the same enable, test
enable and clock, and places every clock gate near its registers within
their channel. The capture gates stay where they were placed beside their
memories (Physical plan). A cell in a channel belongs to that channel, and
a cell beside a strip, in the spine, to the nearer channel, so channels
meet halfway across the strips. The port band beside LB belongs to C0.
``make clock-strips`` counts the clock nets below the trunk that have loads
in two channels by the same rule. Under it release 4.0 reads 19 in the main
line and 12 in the derivative.

The tree builder clocks the SRAMs on a shallower tree of their own, which
left their pins 0.3 to 0.6 ns ahead of the registers (r009). The SRAM paths
decide where the pins should sit. On that layout LB's read path had 1.34 ns
of slack at the slow corner and the two-port read paths 1.78 to 2.57 ns, the
write and address paths into the SRAMs 4.3 to 6.9 ns, and the SRAM inputs
held by 0.05 to 0.11 ns at the fast corner after repair. An early SRAM clock
helps only the read paths, and costs setup on paths that have more to
spare. A late one costs read slack and adds hold delay cells at the SRAM
inputs. The SRAM pins are therefore delayed only as far as the skew target
needs. Each SRAM clock pin gets pad buffers ahead of its own leaf buffer,
until it arrives no earlier than 0.2 ns before the latest register on the
placement's estimate. Routed and extracted, the SRAM pins come about 0.2 ns
earlier against the registers than that estimate, so the skew lands near
0.4 ns.

On the new outline this leaves LB's read path 0.94 ns of slack, the two-port
read paths 1.59 to 2.27 ns and the SRAM inputs 5.2 to 6.9 ns of setup, and
the SRAM inputs hold by 0.05 to 0.14 ns at the fast corner (r012). The
planned tree of r021 leaves +0.698 ns of setup and +0.039 ns of hold, and
with the spare groups of r024 +0.988 ns and +0.106 ns.

At 130 MHz LB's read has no margin left (Timing budgets), so LB's clock pin
is the one SRAM pin that is given the early side of the tree on purpose.
After the trunk is built, LB's clock pin is moved up the tree a buffer at a
time while it arrives later than wanted, and a buffer that it leaves
without loads is removed. Pads then delay the pin until it arrives about
0.4 ns ahead of the earliest of its read-data capture registers, but never
more than 0.42 ns ahead of the latest register on the placement's estimate.
That bound is the 0.6 ns skew target less its 0.1 ns margin and about
0.08 ns for routing. The capture registers' own leaves are padded until
they arrive within 0.1 ns of the latest register, so that the lead is
taken from the window rather than added to it. LB's address, data and
mask inputs have 4 ns or more of setup to
spare, and they pay for the early clock, which also eases their hold. The
clock-tree log (``build/rosefinch/logs/4_cts.log``) has a line for LB's
clock pin at every step, with its arrival, that of its capture registers
and the wanted arrival.

``make lb-lead`` measures the lead of each LB clock pin over its capture
registers on the sign-off parasitics at the worst bit. The report's clock
lines carry the late arrival at LB's pin and the early arrival at the
capture register, and the pessimism of their common branch comes back as
the reconvergence credit. The tree aims on mean arrivals, so the lead that
it builds is lost mainly to the 5% derates over the branches that LB's pin
and its capture registers do not share, about 0.06 ns.

The rest of the lead is set by the skew window. The trunk does not hoist
LB's pin past a leaf buffer where the move lands below its window. Letting
a pad delay the pin back into the window gave a lead of 0.27 to 0.33 ns,
but routed and extracted it left the skew 0.536 and 0.563 ns, over the
0.5 ns that the target's margin allows, so it was not kept (r040).

The gated capture registers arrive about 0.1 ns later than their
neighbours, and in the derivative both LB banks' capture registers are the
latest sinks. The derivative's trunk therefore pads every register that
arrives more than 0.2 ns before the latest on the placement's estimate,
where the main line allows 0.3 ns. With 0.3 ns its skew came out 0.575 ns
and its port register spread 0.381 ns, each over its margin (r040).

In ``rosefinch_2k`` the clock pins of LB0 and LB1 each lead their own
capture registers as LB's does. LB1 is placed north of C0, so the two banks
lead from different branches. The trunk is about 180 um longer than the
main line's, and the insertion delay must still stay within 2.7 ns with its
0.1 ns margin (release 3.0 measured 2.363 ns in r031).

A clock ECO stage after routing gives an SRAM pin's leaf a smaller buffer
where the pin still arrives within 0.15 ns of the skew limit (its 0.1 ns
margin and 0.05 ns for the difference between the router's extraction and
sign-off's). It finds nothing to change on the tree as built.

==============================  =========  ========  ======
Slow corner, sign-off RC,       Measured   Limit     Margin
release 1.3 at 115 MHz (r024)
==============================  =========  ========  ======
Insertion delay                 2.380 ns   2.7 ns    320 ps
Skew with SRAM pins             0.436 ns   0.6 ns    164 ps
Port register spread            0.242 ns   0.4 ns    158 ps
==============================  =========  ========  ======

Spare cells
-----------

From release 1.3 the block carries 17 spare groups in its base layers, so
that a later change of function can be made in metal alone. Release 2.0 is a
new base with the dropped-start logic in its RTL, and it keeps the groups
with every spare unused. Each group holds 17 cells:

=====================================  =====  ==================================
Cells                                  Count  Connected as built
=====================================  =====  ==================================
Scan flip-flop with reset              2      clock from the group's gate,
(``sg13g2_sdfrbpq_1``)                        data tied low, reset on the
                                              compute clear, on a scan chain
Clock gate (``sg13g2_slgcp_1``)        1      clock pin on the tree, test
                                              enable on ``scan_en``, enable
                                              from the first flip-flop
NAND2, NOR2, AND2, OR2, XOR2           5      inputs tied low
MUX2, AOI21, OAI21                     3      inputs tied low
Inverter                               2      input tied low
Buffer                                 1      input tied low
Tie-low cell                           3      eight inputs each at most
=====================================  =====  ==================================

The gate's enable comes from the group's first flip-flop, which the clear
resets and whose data input is tied low, so the gate stays shut in function
and the spares cost only the gate's clock pin. A tie cell on the enable
would make it a constant, and static timing then passes no clock through
the gate in any mode, which leaves the chain hops around the group
untimed. In scan shift the gate opens, and the flip-flops shift like any
other. A change connects only a flip-flop's data input and its gate's
enable, so the tree and its windows stay as built.

The groups are placed after global placement, fixed, and shared out among
the port band and the channels by register count, at least one to each
band. Within a band they sit where the farthest register is nearest.
Together they are 289 cells, 1.07% of the block's. The plan asked for a
group within about 100 um of every register. With full groups at about 1%
of the cells that is reached in the port band only: C0 alone spans
800 x 770 um of registers, and 100 um everywhere would take about 36 full
groups, 2.3% of the cells. On the layout of release 1.3 (r024) the farthest
register of each band lies this far from its nearest group:

=========  ======  ==========  =============  ===========
Band       Groups  Registers   Farthest (um)  Median (um)
=========  ======  ==========  =============  ===========
Port band  1       16          62             40
C0         10      2,517       182            98
C1         2       453         202            102
C2         1       291         368            184
C3         3       816         202            101
=========  ======  ==========  =============  ===========

From release 4.1 logic-only groups close the distance, and the 17 full
groups stay as they are. A logic-only group holds nine cells: NAND2, NOR2,
XOR2, MUX2, AOI21, OAI21, an inverter and two tie-low cells, because its 16
inputs need two ties at the Liberty's fanout limit of eight. It has no
clock pin. Its cells are fixed, dont_touch and named
``spare_logic_BAND_INDEX_ROLE``. The groups are placed after the scan
stitch by a greedy cover, until every register has a group of either kind
within about 100 um in its own band. A change that needs a flip-flop takes
it from a full group. ``make spare-reach`` and ``make spare-check`` cover
both kinds.

Synthesis builds the pixel issue logic apart from the rest of the block,
against times at its ports that the base's run writes, so that a change
inside it leaves the rest of the netlist as it was and the change's
netlist can be proved against the base's. It keeps four nets of that logic
whole, so that a change there has a point to cut: the start decode of the
taken pixel (``taken_line_start`` and ``taken_frame_start``) and the strobes
``taken`` and ``drop``. Each is one net in the routed netlist, with one
driver and no buffer before its loads (``make kept-nets``). The outline is
the one frozen with the RTL, whatever the synthesized area.

A change after a release keeps the base's RTL, testbench and flow scripts
as they are, so that ``make`` rebuilds the released routed database
exactly. Release 1.4 was made in this way. Its RTL and test edits were a
patch that ``make`` applied to a copy, and the change itself was a script on
the rebuilt database, which started only once the base's GDS matched the
released checksum. The change had its own sign-off configuration, with the
block's limits and a frozen check that kept the base layers, the pins, their
order, the outline, Via4, Metal5, TopVia1 and TopMetal1 as released. New
wires stayed on Metal1 to Metal3, but a net that was rerouted gave up its
old wires on Metal4 as well. The patch, the scripts and that configuration
stay with release 1.4's commit (f8646cd), which rebuilds with
``make signoff``.

Timing budgets
--------------

The period is 7.692 ns with 260 ps setup and 50 ps hold uncertainty and 5%
derates, early and late. The two-port SRAMs take 5.25 to 5.40 ns from clock
to data at the slow corner, which leaves their reads about 0.6 to 1.3 ns. LB
takes 6.42 to 6.56 ns, which makes its read the hardest path of the block.
With LB's clock pin as late as its capture registers, they would keep only
about 0.02 to 0.07 ns after the derates. Those registers therefore sit at
LB's pins with no buffer before them (Physical plan), and the clock tree
gives LB's clock pin its early side (Clock tree). A read over two cycles
does not fit, because LB is read on four
consecutive edges at each group's first column and written at every column,
and rows of 8m + 1 pixels put two group-first columns back to back. The SRAM
inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast
one, against about 0.3 ns from a scan flip-flop's clock to output, so about
360 driven address and data pins get delay cells (about 700 cells), which the
inputs' negative setup times absorb.

``rosefinch_2k`` holds its 65,536 bits of LB in two of the same macros
rather than in one larger one. The kit's RM_IHPSG13_1P_1024x64 takes 7.27
to 7.41 ns from clock to data at the slow corner, against the period less
0.26 ns of uncertainty and the capture register's setup. LB's clock lead of
about 0.18 ns does not cover that, and the 2048x64 macro is slower still.
Two banks of RM_IHPSG13_1P_512x64 (LB0 and LB1) keep LB's read at 6.42 to
6.56 ns, and the bank select after the capture registers keeps the read
path as it is.

Bus ports have 3.1 ns outside the block in each direction, counted from the
mean clock arrival at the registers, so the input and output registers sit at
the edges. The register port has 22 ns of the 40 ns ``cfg_clk`` period. The
through path crosses the block in three stages and has slack to spare, and it
must keep it, because the chip's slot timing fixes its latency. The lane's
adder trees, squarer and cross products are pipelined to about 3 ns of logic a
stage.

The CORDIC of the phase unit runs two iterations a cycle, and its shift
amounts (2 x step and 2 x step + 1) change with the step. Decoded from
``core_step``, the shifts left the path into ``core_x`` and ``core_y`` with
no slack at 7.692 ns, and repair had nothing more to give. The step is
therefore also held one-hot in the register ``step_select``, which rotates
with ``core_step``, so that each shifter is a single level of AND-OR select.
An assertion checks that the two agree. The eight-cycle schedule, the
latency and the results are unchanged. One iteration a cycle is not an
option, because the sixteen iterations already keep the unit busy in every
cycle at one pixel every eight.

The flow writes the worst setup path of each class of the compute path (the
CORDIC, LB's reads and writes, the two-port reads and inputs, the lane back
end, finalize, the buses and the register port) and of the memory test
(into the sequencer and collars, and into the BIST pins) at each corner,
for every stage from the clock tree on, in
``build/rosefinch/reports/STAGE_classes.txt``.

Every path of the memory test is a ``clk`` path in ``func`` at 7.692 ns,
with no exception. The command is registered once in each channel on its
way up, so no path of the test crosses more than one channel, and the
collars' flip-flops are held in their channels by the placement (a region
at the east end of the channel's strips, where the channels hold the
fewest cells). Each collar's compare is delayed by its own place in the
chain, and its first failure comes back down the chain, one register a
channel. The BIST address, data, mask and enables leave a collar register
through at most one gate and fan out at the pins, so the hold that the
SRAM inputs need at the fast corner is repaired on the few nets before each
fan-out.

The layout is extracted at nominal RC with the kit's via resistances, and the
capacitance is scaled by 1.12 for the slow corner (maximum RC) and by 0.88 for
the fast corner (minimum RC). Each corner's Liberty view of the block is
written from that corner's parasitics, in a session of its own.

Row ports
---------

The row has no registers of its own. Its buses, register and scan ports join
the blocks' ports, whose budgets count from the mean clock arrival at each
block's registers. A chip's tree takes a hard block whose clock insertion is
in its models (the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of
each Liberty view) as a sink with that insertion, and balances it by sending
the clock to the block's pin that much earlier than to its own registers. The
chip's registers and the blocks' registers then share one edge. That edge is
the reference of the row's ports, so every row budget counts from the mean
clock arrival at the blocks' registers, as each block's own budgets do, and a
bus path from one block to the next needs no delay of its own.

The row's constraints state the chip's register edge as two virtual clocks,
``clk_chip`` and ``cfg_clk_chip``, with the period and waveform of ``clk``
and ``cfg_clk`` in each mode and no latency. Every port delay of the row
counts from them. The real clocks get a negative source latency, so that
their mean arrival at the blocks' registers falls on that edge. On the block
models it is the row tree's arrival at each block's clock pin plus the
block's mean register latency at the slew there, averaged over the four
blocks. Timed flat, it is the measured mean arrival at the blocks'
registers.

The block's mean register latency grows with the slew at its clock pin,
which the Liberty views leave ideal. Each view therefore comes with a table
of latency against clock pin slew, and the row reads it between its points.
The table gives the views of release 1.3 at 115 MHz (r024). The release
notes give the table of release 2.0, whose tree is new.

=========  ===========  ==================  ======================
Corner     Clock        Latency at 0 slew   Latency at 0.1 ns slew
=========  ===========  ==================  ======================
slow       ``clk``      2.129 ns            2.186 ns
slow       ``cfg_clk``  0.565 ns            0.622 ns
typical    ``clk``      1.355 ns            1.404 ns
typical    ``cfg_clk``  0.366 ns            0.415 ns
fast       ``clk``      0.929 ns            0.967 ns
fast       ``cfg_clk``  0.253 ns            0.290 ns
=========  ===========  ==================  ======================

With the latency at an ideal slew, as release 1.0 used it, the mean arrival
on the models came 48 ps (``clk``) and 65 ps (``cfg_clk``) earlier than
timed flat at the slow corner, for a row tree that reaches the block pins
with about 84 ps of slew.

Every port path of the row on the block models must agree with the same
path timed flat within 3% of the sum of the model's arc on that path (the
check at a block input, or the clock-to-output delay of a block output) and
the block's latency at an ideal clock pin, and never closer than 2 ps. The
arc and the latency are the two figures of the path that come from the
models, and 3% is the accuracy required of the models. The resets are left
out, because they carry a wire bound and no budget, and the models end them
at the block's pin.

Counted from the blocks' clock pins instead, an input at its shortest
budget reached the blocks' registers about 2.4 ns ahead of their clock at
the slow corner, and hold repair padded the row's inputs with 1,346 delay
cells in its margins. A chip whose tree balances the blocks by their models
does not need that padding. With the reference above the row took 5 (r017),
and none once its constraints were read after each estimate (r022).

Size
----

The requirements plan about 31,000 cells, with the window width as the main
lever. The first synthesis of the full design at the slow corner gave these
sizes, before scan, clock tree and repair:

==========  ======  =====================  =========  ==================
WINDOW_W    Cells   Logic without buffers  Registers  Cell area (um2)
==========  ======  =====================  =========  ==================
4           18,174  17,716                 3,891      328,495
5           19,185  18,711                 3,992      342,009
6           20,242  19,765                 4,093      355,582
==========  ======  =====================  =========  ==================

``WINDOW_W`` = 6 comes nearest the plan, so it is the design's width. The
planned size is corrected to about 20,000 cells at synthesis. Scan flip-flops,
the clock tree, the SRAM hold cells (about 700) and timing repair are
expected to add 15 to 25% (an estimate, to be replaced by the routed count).
The design is neither padded nor cut to reach the first figure.

The memory test of release 3.0 was planned at 25,000 um2 and about 1,400
cells at synthesis. It came out at 27,799 um2 and 1,546 cells (309 of them
flip-flops), measured against release 2.0's netlist through the same
synthesis script:

======================  =========  ==========  ============
Part                    Cells      Flip-flops  Area (um2)
======================  =========  ==========  ============
Collar C0 (LB)          339        68          6,045
Collars C1, C2, C3      298 each   67 each     5,525 each
Sequencer               241        21          3,097
MBIST_CTRL and reads    about 60   19          about 1,300
======================  =========  ==========  ============

The collars are synthesized alone for this table. The block's growth also
holds the 17 capture-register bits that the function leaves unread and the
compare now reads, and the buffers of the test nets. About half of the area is flip-flops:
each collar registers the command that drives its pins, follows each read
for two cycles to its compare, and keeps its first failure (20 bits), and
the plan had not counted the two pipeline stages. The compare of 160 bits
with the lowest failing bit takes most of the rest. The self-check first
inverted one expected bit per bit position, which took 4,900 um2 of
decoders. It now marks the chosen read as failing and puts the chosen bit
into the status, with the same result on a sound memory, and the figure
above is after that change. The plan's size is corrected to these figures,
and the outline stays sized for the plan (Outline).

Outline
-------

At 53% starting utilization the core holds the standard cells and the SRAMs.
The die, which the chip places and the neighbours abut, is three times as
tall as wide, with margins of 10.08 um at the sides and 11.34 um at the top
and bottom. Releases 1.0 to 2.0 had a die of 839.52 x 2,517.48 um, sized
from the first synthesis, (355,662 + 727,702) um2 / 0.53 = 2,044,084 um2 of
core.

Release 3.0 adds the memory test and is sized for its plan: release 2.0's
cells (356,298 um2), 25,000 um2 of test logic and the SRAMs (727,702 um2),
1,109,000 um2 in all, over 0.53 give a core of 2,092,453 um2. A die width W
then gives (W - 20.16)(3W - 22.68) = 2,092,453 um2, so W = 849.0 um. The
site grid (0.48 um) rounds the core width down to 828.48 um, so that the die
stays within the area that it was sized for, and the row grid (3.78 um)
gives 668 rows, a core height of 2,525.04 um and a die height of
2,547.72 um. The die is 848.64 x 2,547.72 um (2,162,097 um2, within the
specification's 2,163,000 um2), 3.00212 times as tall as wide. Release
3.0's floorplan took this outline from one setting (``outline_area`` in
``flow/settings.tcl``) and found the macros, channels, pins and grid from
the die and core.

The test logic came out at 27,799 um2 at synthesis, 2,799 um2 above the
plan (Size), so the synthesized netlist (384,098 um2 of cells) starts at
53.14% in this die, 0.14 points above the plan. The plan's figure is kept
for the outline, because the area goal was derived from it and a die sized
for the real figure would be 2,169,000 um2. The bus pins, register, scan,
clock and reset pins kept their names, edges, layers, order and offsets
from the die's south-west corner, and the supply stripes their x and width,
so that only the die size differed from release 2.0's abstract. A chip
still had to renew its row pitch, its floorplan and every view.

From release 4.1 each product holds the die, the pins (name, edge, layer,
order and offset) and the TopMetal1 stripes of its own release 4.0
abstract, and the floorplan takes the die from it. The main line's release
4.0 abstract is release 3.0's. ``make pin-compat`` compares the block's
abstract with ``tests/compat/rosefinch-3.0.pins``, or
``tests/compat/rosefinch_2k-4.0.pins`` for the derivative, and names no
expected difference, so a grown die fails. In the held dies the
synthesized netlists of release 4.2 start at 53.2% (385,442 um2 of cells)
in the main line and 53.1% (390,631 um2) in the derivative.

The core is narrow. LB (784.5 um) flush east with a 10 um halo leaves a
spine of 34.6 um beside it, under the 96 um that its signals need, so LB
moves to the south end under C0, with its pins facing north. Beside the
two-port strips (702.8 um) the spine is 116.5 um wide, halo included. The
seven strips take 6 x 137.0 + 191.3 = 1,013 um of the core's height, and the
channels share the rest.

With LB at the south end the stack, south to north, is as follows. The
channel heights come from the floorplan run.

===================================  ===========  ============================
Band                                 Height (um)  Contents
===================================  ===========  ============================
LB (pins up)                         191.3        line buffer, its pins facing
                                                  C0; the south pins pass
                                                  beside it in the spine
C0                                   787.7        port band, bus pins, through
                                                  pipes, front end, merger,
                                                  bridge and register file
REF0 (pins up)                       137.0
C1                                   199.5        window former and lane slice
                                                  0, candidate generator
REF1 (pins down), REF2 (pins up)     2 x 137.0    back to back
C2                                   123.9        window former and lane slice 1
REF3 (pins down), PEND0 (pins up)    2 x 137.0    back to back
C3                                   346.9        lane back end, finalize, job
                                                  control
PEND1 (pins down)                    137.0        against the north edge
===================================  ===========  ============================

Derivative
~~~~~~~~~~

``rosefinch_2k`` is sized in the same way, from its netlist's own area at
53% starting utilization and with the main line's margins. Its plan budgets
395,000 um2 of standard cells at synthesis, which is release 3.0's
384,098 um2 plus about 5,200 um2 for LB1's capture register, the bank
select, LB1's share of C0's collar and the wider counters, with margin. If
the netlist is larger than the budget, the die is sized for the budget and
the starting utilization is stated. With the eight SRAMs (877,780 um2) the
budget gives a core of (395,000 + 877,780) um2 / 0.53 = 2,401,472 um2, and
(W - 20.16)(3W - 22.68) = 2,401,472 um2 gives W = 908.6 um. The die is then
about 908.6 x 2,725.8 um, and its area goal is 2,477,000 um2. For the
budget, the site and row grids round the core down, as in release 3.0, to
888.00 x 2,702.70 um (715 rows) in a die of 908.16 x 2,725.38 um
(2,475,081 um2). These are the plan's figures. Release 4.0 sized the die
from its synthesized netlist, whose cells stayed within the budget, at
906.24 x 2,717.82 um with a core of 886.08 x 2,695.14 um, and release 4.1
holds that die.

LB0 stays at the south end with its pins facing C0. LB1 is placed back to
back with REF0, its pins facing C0 from the north and REF0's facing C1.
With the strips flush east and a 10 um halo, the spine is about 94 um wide
beside an LB strip and about 176 um beside a two-port strip. The eight
strips take 6 x 137.0 + 2 x 191.3 = 1,204.6 um of the core's height.

About 200 signals pass LB1 in the spine between C0 and the channels north
of it. At a pitch of 0.48 um on Metal2 and Metal4 and half track use they
need about 96 um beside the trunk (200 x 0.48 um / 2 layers / 0.5), while
the 94 um spine carries about 195. The nets that pass LB1 are counted on
release 3.0's routed netlist, and they must use no more than half of the
spine's Metal2 and Metal4 tracks beside the trunk. If they need more, logic
moves so that fewer nets cross. The column stream from
C0's capture registers to the window former in C1 crosses LB1 and REF0,
about 340 um with halos against about 150 um in release 3.0.

The stack, south to north, is as follows. The channel heights will come
from the floorplan run.

===================================  ===========  ============================
Band                                 Height (um)  Contents
===================================  ===========  ============================
LB0 (pins up)                        191.3        line buffer, columns 0 to
                                                  1,023, its pins facing C0;
                                                  the south pins pass beside
                                                  it in the spine
C0                                   floorplan    port band, bus pins, through
                                                  pipes, front end, merger,
                                                  bridge and register file
LB1 (pins down), REF0 (pins up)      191.3 +      back to back, LB1 (columns
                                     137.0        1,024 to 2,047) facing C0
                                                  and REF0 facing C1
C1                                   floorplan    window former and lane slice
                                                  0, candidate generator
REF1 (pins down), REF2 (pins up)     2 x 137.0    back to back
C2                                   floorplan    window former and lane slice 1
REF3 (pins down), PEND0 (pins up)    2 x 137.0    back to back
C3                                   floorplan    lane back end, finalize, job
                                                  control
PEND1 (pins down)                    137.0        against the north edge
===================================  ===========  ============================

The pins keep release 3.0's names, edges, layers and order. The bus pins
stay on Metal3 within C0, at identical offsets on the two long edges, and
their offsets follow the derivative's floorplan rather than the main
line's. Release 4.1 holds every pin at its release 4.0 offset.
