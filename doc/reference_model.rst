Reference model
===============

``tb/rosefinch_model.sv`` holds ``rosefinch_model``, a behavioural model of
one block's compute path. It watches the pixel bus as the block sees it and
predicts every result word that the block writes into the result bus, in
order, with its slot, flags, fringe order, phase and confidence. It also
keeps the register file, so that it can tell you what a register read must
return. It is untimed SystemVerilog with queues and functions, and it runs in
Verilator and in four-state simulators alike.

Instantiation
-------------

You place the model beside the block and give it the block's own ``clk``,
``rst_n`` and ``pix_in``. Its parameters must match the block.

==============  =======  ======================================================
Parameter       Default  Function
==============  =======  ======================================================
``WINDOW_W``    6        window width, equal to the block's
``ROW_LENGTH``  1024     longest row in pixels, 1024 for ``rosefinch`` and
                         2048 for ``rosefinch_2k``
==============  =======  ======================================================

A pixel whose column would be ``ROW_LENGTH`` or more is discarded and sets
ROW_LONG, as in the block, and ``read_register`` returns an ID with
``ROW_LENGTH`` / 1024 in bits 15:8. For ``rosefinch`` you can leave
``ROW_LENGTH`` at its default:

.. code-block:: systemverilog

   rosefinch dut (.clk(clk), .rst_n(rst_n), .pix_in(pix_in), .res_in(res_in), .res_out(res_out) /* ... */);

   rosefinch_model #(.WINDOW_W(6)) model (
     .clk    (clk),
     .rst_n  (rst_n),
     .pix_in (pix_in)
   );

For ``rosefinch_2k`` you set it to 2048:

.. code-block:: systemverilog

   rosefinch_2k dut (.clk(clk), .rst_n(rst_n), .pix_in(pix_in), .res_in(res_in), .res_out(res_out) /* ... */);

   rosefinch_model #(.WINDOW_W(6), .ROW_LENGTH(2048)) model (
     .clk    (clk),
     .rst_n  (rst_n),
     .pix_in (pix_in)
   );

==========  =====  ===========================================================
Port        Width  Function
==========  =====  ===========================================================
``clk``     1      the block's compute clock
``rst_n``   1      the block's compute reset, sampled at each rising edge
``pix_in``  92     the pixel bus at the block's west edge
==========  =====  ===========================================================

In a row, each block sees the pixel bus three ``clk`` cycles later than its
west neighbour. You give block i's model ``pix_in`` delayed by 3i cycles, as
``tb/rosefinch_row_tb.sv`` does with ``pix_delay``.

What it compares
----------------

The model has no result bus of its own. You take from ``res_out`` every word
that the block wrote: a word whose ``res_in`` three cycles earlier had valid
(bit 29) low, and that leaves with the same slot and valid high. You compare
such words in order with the front of ``expected``, all 32 bits, with
``!==`` so that an unknown bit fails.

=========================  ===================================================
Member                     Content
=========================  ===================================================
``expected``               result words, oldest first
``expected_position``      position number of each word
``expected_column``        column of each word's pixel
``expected_row``           row of each word's pixel
``read_register(a)``       the value that a read of address ``a`` must return
``write_register(a, d)``   the model's side of a completed write
``forget_expected()``      drops every queued word
``drop``                   STATUS.DROP, which the model cannot predict
=========================  ===================================================

Pop ``expected_position``, ``expected_column`` and ``expected_row`` along with
``expected``, because the four queues stay in step. A result that the merger
drops when its queue is full is not known to the model. In a test that lets
the merger drop results, skip expected words until one matches, and set
``drop`` from the block's STATUS before you compare a STATUS read.

Register sequences
------------------

The model does not see the register port. Once a write has completed
(``reg_ack`` has risen and fallen again, as in the Rosefinch-SLD interface,
Register handshake), you call ``write_register`` with the same address and
data. The model takes the write at that moment, while the block took it a few
cycles after ``reg_req`` rose. A frame start or a column-0 pixel of the
selected head in between can therefore use different values in the two.
Write SELECT and BAND_ROWS between frames, and a band's BAND register while
no row of that band runs (Rosefinch-SLD interface, Where requests meet).

For a read, you compare ``reg_rdata`` at the acknowledge with
``read_register`` of the same address. ID, SELECT, BAND_ROWS, STATUS and
BAND0 to BAND15 are modelled, and every other address reads 0.

A run normally goes as follows:

1. Hold both resets low for at least their minimum times (Rosefinch-SLD
   interface, Resets), then release them.
2. Write BAND0 to BAND15, BAND_ROWS and SELECT, calling ``write_register``
   after each.
3. Send frames on the selected head: a frame start (bit 22) on its first
   pixel, a line start (bit 21) on the first pixel of every further row, at
   most one pixel every 8 cycles, and every row of a frame equally long.
4. Compare each written result word with the front of ``expected``.
5. Write CTRL.FLUSH, wait 257 x 8 + 200 cycles, and check that ``expected``
   is empty and no result word is left over.

Resets
------

The model clears its registers and its pixel acceptance in every ``clk``
cycle in which ``rst_n`` is low. It keeps the words already queued in ``expected``,
because the block may still write one in the first cycle of the reset. Wait
about 8 cycles after the reset, compare what arrived, and then call
``forget_expected``. The model has no ``cfg_rst_n``, because the bridge reset
changes no register value. A transfer cut by either reset is performed once
or not at all (Rosefinch-SLD interface, Where requests meet), so you read the
register back and call ``write_register`` only with the value that the block
holds.

Checks inside the model
-----------------------

The model carries a line or frame start that an overrun drops to the next
pixel taken, as the block does from release 1.4 (Rosefinch-SLD
specification, Pixel acceptance). A dropped pixel changes no row, column,
slot or band state of the model. Blocks up to release 1.3 lose the start and
merge the two rows, which the model does not follow, so with such a block
keep overruns away from line starts or send a frame start next.

The model counts in ``unspecified_hits`` every window element that the
specification leaves unspecified, such as one of an
older row that is shorter than the current one (Rosefinch-SLD specification,
Windows). A test must end with ``unspecified_hits`` at 0, or its stimulus
reached results that the model only guesses.

The counters ``pixels_issued``, ``empty_issued``, ``pixels_dropped``,
``pixels_discarded``, ``buffered_discarded``, ``results_made`` and
``matched_results`` let a test confirm that its stimulus reached the case it
was written for. For dropped starts, ``line_starts_dropped`` counts dropped
line and frame starts, ``starts_dropped_again`` drops while a start was
carried, ``line_starts_carried`` and ``frame_starts_carried`` the pixels that
took a carried start, and ``carried_starts_replaced`` carried starts that
met a start of the pixel's own. ``carried_line_start`` and
``carried_frame_start`` hold the start carried at the moment.
``last_issue_time`` is the time at which the model last
sent a position on to its compute path, from which the bench measures the
throughput.
