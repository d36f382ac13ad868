Dropped starts
==============

``dropped_start.patch`` holds the functional change of release 1.4 to the
RTL, the reference model and the testbench. The released ``rtl/`` and
``tb/`` stay as they are. You apply the patch to a copy of both folders:

.. code-block:: sh

   cp -a rtl tb COPY/
   patch -p1 -d COPY < eco/dropped_start.patch

Up to release 1.3, a line or frame start that an overrun drops is lost, and
the block merges two rows. With the patch, the start is carried to the next
pixel of the head that is taken, which starts the row or the frame at
column 0. The rule and each of its cases are given in the Rosefinch-SLD
specification, Pixel acceptance.

Block
-----

``pixel_issue`` gets two flags, ``carried_line_start`` and
``carried_frame_start``, cleared by ``rst_n``. They are clocked through a
clock gate of their own (``u_carry_gate``), enabled by ``taken``, and load
``drop`` ANDed with the taken pixel's line start and frame start. The flags
are ORed into ``taken_line_start`` and ``taken_frame_start``. Everything
that reads those two nets is unchanged, so a carried start acts as a start
of the pixel that takes it.

Layout
------

The change is made in metal on the routed block of release 1.3.
``make change`` rebuilds that block from the unchanged scripts, checks its
GDS against ``base_gds.sha256``, and runs ``dropped_start.tcl`` on its
database into ``build/eco``. The script takes the spare group of C0 nearest
the start decode and uses nine of its cells:

==========================  ===================================================
Spare                       Use
==========================  ===================================================
``sdfrbpq_1_1``             ``carried_line_start``
``sdfrbpq_1_2``             ``carried_frame_start``
``slgcp_1_1``               the flags' clock gate, enabled by ``taken``
``or2_1_1``                 line decode OR line flag onto ``taken_line_start``
``nor2_1_1``, ``inv_1_1``   frame decode OR frame flag onto
                            ``taken_frame_start``
``and2_1_1``                ``drop`` AND line start into the line flag
``nand2_1_1``, ``inv_1_2``  ``drop`` AND frame start into the frame flag
==========================  ===================================================

Each decode's driver moves to a net of its own
(``taken_line_start_decoded``, ``taken_frame_start_decoded``), and the kept
nets are driven from the spares. The script prints every connection that it
makes or breaks (``eco:`` lines in ``build/eco/logs/6_final.log``), leaves
the other spares and the unused tie cells in place, and routes only the
touched nets, on Metal1 to Metal3. ``make change-masks`` compares the two
GDS files layer by layer.

The change is synthesized too, with the pixel issue logic rebuilt against
the base's port times. ``build/eco/1_synth_patched.v`` is the base's
netlist with that module swapped in, and the change's sign-off
(``signoff/rosefinch_eco.toml``) proves the routed change against it.

Model
-----

The model places a taken pixel without changing its row, column, slot or
band state, and keeps that place only when the pixel is issued or buffered.
A dropped pixel therefore leaves that state exactly as the block does, and
its start is carried in two flags of the model's own. The check that stopped
the model after a dropped line start is removed. A frame start taken while a
head change is pending keeps the old slot and band height, as in the block.

Testbench
---------

The new run ``+test=dropped_starts`` is the twelfth bench run. Every result
word and STATUS read is compared with the model, as in the other runs. It
contains these cases:

* a line start dropped in a running frame,
* a frame start dropped during a running frame, with the slot and band
  height changed before the pixel that takes it,
* a flush while a start is carried,
* a frame start of a new head (SELECT written) while a start is carried,
* a frame start carried while a head change is pending, taken by the old
  head's next pixel,
* a second drop while a start is carried (a plain pixel, line then line,
  line then frame, frame then line),
* a dropped start after a row of 1,024 pixels and after a row of 1,029,
  and between two rows of 600 pixels,
* a compute reset while a start is carried,
* 120 random frames with bursts of pixels less than 8 cycles apart, mostly
  near row and frame ends.

Each case checks the model's counters, so that a run fails if its stimulus
missed the case. Each row of the random frames is shorter than the row
above by the early pixels of that row above, so no window reads an element
that the specification leaves unspecified.

The change's design description (``designs/rosefinch_eco.json``) lists the
run as the twelfth. It must fail on the released RTL, where the results
around the first dropped line start differ from the model, and pass on the
patched RTL. The change's sign-off plants the released pixel issue logic in
a copy and sees the run fail (fault ``released_issue_logic``). The row
testbench includes the model and passes its runs with the patched RTL.
