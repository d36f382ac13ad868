r024: spare cells in the base
=============================

Release 1.2 had no spare cells, so any change of function after a chip had
made its base layers would cost a full set of masks. This run adds 17 spare
groups to the base and keeps the pixel issue logic's start decode as nets,
and is the layout of release 1.3. The RTL and testbench are those of
release 1.2.

Spare groups
------------

Each group holds two scan flip-flops with reset behind the group's own clock
gate, NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21 and OAI21 gates, two
inverters, a buffer and three tie-low cells, 17 cells in four rows 18.72 um
wide. ``flow/spares.tcl`` places them right after global placement, before
the chains are stitched, shares them out by register count with at least one
a band, and puts each band's groups where its farthest register is nearest.
They are fixed, and the logic cells and ties are dont_touch.

The first layout tied each clock gate's enable to a tie cell, as planned.
Static timing then passed no clock through the gates in either mode, and the
early sign-off run failed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 18 s
         fail endpoints/func: 17 endpoints are unconstrained: scan_out[2], u_bridge.read_hold[19]$_DFF_PP0_/SCD, ...
         fail endpoints/shift: 17 endpoints are unconstrained: scan_out[2], ...

The 17 endpoints are the scan inputs that follow a spare flip-flop on a
chain. A constant on the gate's enable, 0 or 1, leaves its flip-flops
unclocked, and their chain hops untimed. The enable now comes from the
group's first flip-flop, which the clear resets and whose data input is
tied low: the gate stays shut in function, and timing sees a register. The
early run then passed 19 of 19.

A second trial gave each further group to the band whose farthest register
lay farthest from its groups (C0 7, C1 3, C2 2, C3 4). It brought the
farthest register from 354 to 201 um, but the tree came out with 0.514 ns
of skew and -0.010 ns of hold at the fast corner on the router's
extraction, against 0.414 ns and +0.077 ns with the groups shared by
register count. The spare gates join the latest branches (the spare
flip-flops of C0 came 2.47 to 2.49 ns late on a tree whose latest register
was 2.51 ns), and the plan asks for the share by registers, so the layout
keeps that share and the reach stands as measured.

=========  ======  ==========  =============  ===========
Band       Groups  Registers   Farthest (um)  Median (um)
=========  ======  ==========  =============  ===========
Port band  1       13          96.6           43.8
C0         10      2,521       175.0          89.0
C1         2       472         266.4          98.9
C2         1       265         376.4          158.0
C3         3       822         217.4          98.9
=========  ======  ==========  =============  ===========

The groups hold 289 cells, 1.06% of the block's 27,311. ``make spare-check``
finds every spare at its place, master and orientation of placement in the
routed block, and its self-test refuses a spare moved by one site, one of
another master and a list without one spare. The picture
``doc/images/rosefinch_spares.png`` (``make spare-picture``) marks the groups
and the reach of each.

Kept nets and the pixel issue logic apart
-----------------------------------------

Synthesis keeps ``taken_line_start``, ``taken_frame_start``, ``taken`` and
``drop`` of the pixel issue logic as nets (``set_dont_touch``), the first two
as the cut points of a change to the start decode, the strobes because a
change that carries a dropped start must read them.

The first layout with spares was synthesized flat. It signed off (SIGNOFF
PASS, 29 checks, setup +0.661 ns, hold +0.073 ns, skew 0.413 ns), but the
dropped-start change on it could not be proved (r026): its patched RTL,
synthesized anew, came out different well outside the pixel issue logic
(about 40,000 of 132,000 netlist lines, with the clock met by 0.33 ns
where the base's was met by 0.08 ns), and the equivalence check left 10
registers undecided, all in a correlation sum of lane slice 1:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 720 s
         error registers: 10 of 4095 registers' next states are undecided: u_lane.u_lane_slice1.correlation[10], ...

Building the operators as the base had (``choices.txt``) matched 61 of 62
of them and left the same 10 registers undecided, and four times the
patience did too. The pixel issue logic is therefore synthesized apart,
against times at its ports that the base's run writes (``borders.txt``),
so that a change inside it leaves the rest of the netlist as it was. The
layout still reads one flat netlist (``1_synth.v``), and the hierarchical
one (``1_synth_modules.v``) lets a change swap in its resynthesized module.

That raised the synthesized cell area by 531 um2, and the floorplan, which
sized the die from it, grew the die by one site and one row to
2,117,858 um2, over the locked 2,116,400:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 2.1179e+06 (at most 2.1164e+06)

The floorplan now takes the core width frozen with the RTL (819.36 um), so
the die is again 839.52 x 2,517.48 um at 53.03% starting utilization. On
the way, the rebuilt tree came out with 0.549 ns of skew and -0.003 ns of
hold at the fast corner on the router's extraction, the hold on an SRAM
address input (REF3 ``B_ADDR[2]``, library hold 0.311 ns) that detailed
routing had taken below its repair margin. Two fixes went into the same
run: the register window of the tree narrowed from 0.35 to 0.30 ns, since
routing had widened the spread by up to 0.2 ns over the placement's
estimate, and the clock ECO stage now repairs hold on the extracted routes
with a 0.05 ns margin.

The first clean rebuild of this release (r025) signed off both levels, but
the hand-off's check that each cell is drawn once refused the row GDS: the
block's top cell held a Metal1 patch of net
``u_lane.u_job_control.slot[1][0]`` twice, as the router had written it
twice into the DEF:

.. code-block:: text

   FAIL  gds/rosefinch_row/once  349 cells under the top, ... 1 cells with more: rosefinch (0 placements, 1 shapes)

The GDS merge now writes each shape of the top cell once. It dropped 24
repeated shapes: that patch and 23 TopMetal1 stripes that the DEF gives
both as a pin and as a wire. The geometry is the same, and the base's
checksum was taken again.

``make kept-nets`` reads the routed netlist:

.. code-block:: text

   pass  u_front_end.u_pixel_issue.taken_line_start: one net, driven by \u_front_end.u_pixel_issue._0519_/Y (sg13g2_nand3_1), 3 loads
   pass  u_front_end.u_pixel_issue.taken_frame_start: one net, driven by \u_front_end.u_pixel_issue._0509_/Y (sg13g2_nand3_1), 4 loads
   pass  u_front_end.u_pixel_issue.taken: one net, driven by \u_front_end.u_pixel_issue._0525_/X (sg13g2_a21o_1), 3 loads
   pass  u_front_end.u_pixel_issue.drop: one net, driven by \u_front_end.u_pixel_issue._0917_/Y (sg13g2_nor2b_1), 1 loads
   kept nets: 4 of 4 are one net in build/rosefinch/6_final.v

No other net is kept.

Sign-off
--------

The block's sign-off run gave SIGNOFF PASS with 29 checks passed, and its
figures were recorded. The row was laid out again on the new views.

.. code-block:: text

   SIGNOFF PASS rosefinch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================  ===========
Figure                         1.2 (r023)          1.3 (this run)      Limit
=============================  ==================  ==================  ===========
Setup, slow                    +0.698 ns           +0.988 ns           0
Hold, fast                     +0.039 ns           +0.106 ns           0
Insertion delay                2.382 ns            2.380 ns            2.6 ns
Skew with SRAM pins            0.417 ns            0.436 ns            0.5 ns
Port register spread           0.204 ns            0.242 ns            0.3 ns
Liberty, worst arc             1.42 / 1.33 /       2.48 / 2.30 /       3%
                               1.22%               2.03%
Power                          33.411 mW           33.822 mW           36.5 mW
Clock network                  6.417 mW            6.680 mW
Cell area                      483,911 um2         491,940 um2
Scan flip-flops on chains      4,093               4,127
RTL check, random points       273 of 14,568       274 of 14,568
Mutants, all / control         29 / 18             29 / 18             26, 14
=============================  ==================  ==================  ===========

The clock limits are given less their 0.1 ns margins. The block draws
0.411 mW more than release 1.2: 0.263 mW in the clock network, where the
spare gates' clock pins toggle and the narrower window added pads, and the
rest in the hold cells and the pixel issue logic built apart. The latest
register is a spare flip-flop behind its gate (``spare_c0_6``, 2.380 ns).
The 34 spare flip-flops are on the scan chains, which ``make check-scan``
shifts in full, 579 flip-flops on chains 0 to 5 and 573 on chain 6.

The row of four blocks was laid out again on the new views and its figures
recorded. Its whole sign-off ran beside the block's, and its LVS item
failed there only because the block's run had not yet written that its GDS
is clean; run again after the block's, LVS passed 10 of 10. The row's whole
sign-off from a clean clone is in r025.

===================================  ====================  ====================
Row figure                           1.2 (r023)            1.3 (this run)
===================================  ====================  ====================
Setup on the models, slow            +2.772 ns             +3.130 ns
Hold on the models, fast             +0.149 ns             +0.127 ns
Flat setup slow / hold fast          +0.698 / +0.039 ns    +0.987 / +0.106 ns
Port paths, models against flat      3% / 5% of the limit  4% / 8% of the limit
Static drop, block + row, VDD/VSS    0.210% / 0.196%       0.231% / 0.189%
Power                                134.06 mW             135.71 mW
Cell area                            10,621 um2            10,592 um2
===================================  ====================  ====================


