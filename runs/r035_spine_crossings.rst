r035: signal nets past the first strip above C0
===============================================

In ``rosefinch_2k`` LB1 sits back to back with REF0 just north of C0, so the
nets that pass REF0 in release 3.0 will pass LB1, beside a narrower spine.
The specification (Outline, Derivative) sized that spine for about 200
signals. This record counts them on release 3.0's routed layout
(``build/rosefinch/6_final.odb`` of commit 3700587): 139 signal nets pass
REF0, and they would take 29.9% of the spine's Metal2 and Metal4 tracks
outside the clock trunk.

Method
------

``scripts/spine_crossings.tcl`` runs in the router on a routed database,
named by ``SPINE_DATABASE``, with the strip's macro instance in
``SPINE_STRIP``. It reads the halo and track pitch from
``flow/settings.tcl``.

* A net crosses the strip when it has pins both south and north of the
  strip's y extent. Pins of the strip itself count on the side of the edge
  that holds them. Supply nets and clock nets are left out. The clock nets
  are the nets of clock type and every net that the clock ports reach
  through buffers, inverters and clock gates, so the trunk's nets count as
  clock although the database types them as signal.
* The spine runs from the core's west edge to the strip's west edge less
  the 10.0 um macro halo. Its tracks are the Metal2 and Metal4 lines of the
  database's track grid, at 0.48 um.
* A clock wire takes every track on which a wire of the layer's width would
  come closer to it than the wire's own spacing rule. Only runs along the
  tracks count, because a via or a short jog crosses a track at one point.
  The supply's via stacks under the TopMetal1 stripes take tracks in the
  same way at the layer's minimum spacing, since they recur at every pair
  of rails.
* Each crossing net's wire shapes beside the strip's y extent are sorted
  into the spine, over the strip and east of it.
* Each net is named by its driver's module path, through buffers, and
  through unnamed logic to the nearest cells that kept their path. A net
  that crosses only for scan data pins counts as a scan chain.

Strip and spine
---------------

=============================  ==========================================
Item                           Release 3.0
=============================  ==========================================
Strip                          ``u_lane.u_ref0.u_macro`` (REF0, pins up)
Strip, y extent                994.14 to 1,131.11 um
Strip, west edge               x = 135.36 um
Spine                          x = 10.08 to 125.36 um
Spine width                    115.28 um after the halo, 125.28 um to the
                               strip
=============================  ==========================================

The clock wires beside the strip are the trunk (``clock_trunk_3_out`` and
``clock_trunk_4_out`` at x = 32.64 um, with a jog at x = 24.96 um), two taps
and a hub of C1, and 8 nets of the tree builder. The trunk's Metal4 wires
are 0.40 um wide with 0.42 um spacing, twice the layer's width and spacing
as the trunk's rule in ``flow/clock_trunk.tcl`` asks, so each takes 3
tracks. The tree builder's wires are 0.20 um with 0.21 um spacing.

===========  ======  =====  ===========  ============  ====
Layer        Tracks  Trunk  Other clock  Supply vias   Free
===========  ======  =====  ===========  ============  ====
Metal2       241     2      2            21            216
Metal4       241     15     9            20            197
Both         482     17     11           41            413
===========  ======  =====  ===========  ============  ====

=======================================  ======  =====
Tracks counted                           Tracks  Share
=======================================  ======  =====
Outside the trunk                        465     29.9%
Outside every clock net                  454     30.6%
Outside the clock and the supply vias    413     33.7%
=======================================  ======  =====

Each share is 139 nets over the tracks, and each is within the rule of half
use at most. The run printed:

.. code-block:: text

   spine crossings: strip u_lane.u_ref0.u_macro, y 994.14 to 1131.11 um, west edge at x 135.36 um
   spine crossings: spine from x 10.08 to 125.36 um, 115.28 um wide after the 10.0 um halo
   spine crossings: 1073 clock nets
   spine crossings: 139 of 27983 signal nets have pins both south and north of the strip
   spine crossings: 20 more reach pins beside the strip from one side only
   spine crossings: 482 tracks on Metal2 and Metal4, 465 outside the trunk, 454 outside every clock net, 413 outside the clock and the supply
   spine crossings: 139 crossing nets on 465 tracks outside the trunk, 29.9% (within half)
   spine crossings: 12 cells, fill and taps apart, placed in the spine beside the strip
   spine crossings: 107 of 139 crossing nets run in the spine beside the strip (107 there alone), 3 over the strip, 32 east of it (32 there alone)

A parse of ``6_final.def`` that places each pin at its cell's row found the
same 139 nets and the 3 trunk nets that the DEF types as signal.

Where the nets run
------------------

107 of the 139 nets run in the spine beside REF0. The other 32 run east of
it, in the 10.08 um margin between the strip's east edge (838.19 um) and the
die's (848.64 um), outside the core: 30 bits of the command and result
chains between C0's and C1's collars, which sit at the east end of their
channels, and two nets of ``u_core_reset``. Three nets jog over the strip's
edge on Metal5. In the spine, 72 nets use Metal4, 64 Metal2, 37 Metal3, 8
Metal1 and 6 Metal5 (a net may use several). Nothing forces the chains east,
so the share above counts all 139 nets in the spine.

What the nets are
-----------------

=================================  ====  ==========================================
Kind, by driver                    Nets  Drivers and what they carry
=================================  ====  ==========================================
Memory test command and result     40    20 bits of C0's command up to C1
                                         (``u_lb_collar``), C1's 20-bit result
                                         down to C0 (``u_ref_collar0``)
Window formers                     27    ``u_lane.u_window_former1``, whose
                                         column registers the placer put partly
                                         in C0
Back end and finalize              26    ``u_lane.u_finalize`` and
                                         ``u_lane.u_lane_back_end`` in C3, down
                                         to C0 and the port band
Column stream                      9     ``u_front_end.u_column_stream``
                                         (``column_data``, ``column_valid``)
Candidate addresses                7     ``u_lane.u_candidate_generator``
Job control                        7     ``u_lane.u_job_control``
Phase unit                         6     ``u_front_end.u_phase_unit``
Scan enable and mode               6     ports ``scan_en`` (4) and
                                         ``scan_mode`` (2)
Resets                             5     ``u_core_reset``
Constants                          3     tie cells buffered across
Scan chains                        3     ports ``scan_in[5]`` and ``scan_in[6]``
                                         to their chains' first flip-flops, and
                                         one link that crosses only for its scan
                                         data pin
Partial sums, register band table  0
Total                              139
=================================  ====  ==========================================

Of the 40-bit column stream, 9 nets cross as column-stream nets and most of
the rest as window-former nets, because the second window former straddles
REF0.

The derivative
--------------

The specification gives the spine beside an LB strip as about 94 um after
the halo, against REF0's 115.28 um after the halo in release 3.0 (125.28 um
to the strip). At 0.48 um that is about 195 tracks a layer, 390 on Metal2
and Metal4, which at half use carries the 195 nets that the specification
gives. That figure counts the trunk's and the supply's tracks as free. With
the losses measured beside REF0 (17 tracks under the trunk, 11 under other
clock nets, 41 under supply vias) about 373 tracks remain outside the trunk
and about 321 outside the clock and the supply. Release 3.0's 139 nets
would take about 37% and 43% of them, within the rule, with room for about
47 more nets outside the trunk and 21 outside the clock and the supply. The
derivative's wider column counts add crossing bits, so its own count must
come from its routed layout, with ``SPINE_STRIP`` set to
``u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro``.

Not checked
-----------

* The count is for release 3.0's placement. The window former and the
  collars' chains depend on where the placer and the regions put them.
* Tracks are counted over the whole spine width. The 12 cells placed beside
  REF0 and the 20 nets that reach into the spine from one side also use
  Metal2 there, and were not subtracted.
* The derivative's figures above are estimates from release 3.0's losses,
  not a run on its layout.
