r008: the row of four abutted blocks
====================================

The row places four block abstracts R0 at x = 60.48 + 845.76 i um, y =
34.02 um, in a die of 3,473.76 x 2,536.38 um (8.811 mm2). The abutment check
finds all 124 bus pins of each block on the next block's pins. The row's own
cells lie in margins of 60.48 um (west), 30.24 um (east) and 34.02 um
(south): 616 port buffers, 6 clock buffers, 1,344 hold delay cells and 636
antenna cells, 2,654 cells and 30,607 um2 in all. Every stage takes seconds.

Decisive runs, in order:

* Hold at the block inputs was -2.58 ns at slow and -1.24 ns at fast on 324
  inputs, because the block models carry about 1.7 to 1.9 ns of internal
  clock insertion in their hold arcs, while the row, which has no registers
  of its own, counts its port budgets from the ideal clock edge. Hold repair
  in rounds left +0.11 ns at the worse corner. Flat timing does not need this
  padding, and it costs setup on the bus inputs.
* Global routing overflowed (1,992 tracks over, GRT-0116) where the delay
  chains of the west bus inputs crowded a 30 um margin. The west margin is
  now 60.48 um and the layer adjustments 0.15, with no overflow.
* 1,331 Metal1 shorts came from rails that met the blocks' obstructions. A
  0.96 um halo around the blocks removed them.
* Sign-off found 372 nets without parasitics: the abutted bus pins touch, so
  the router left those nets with no wire. Each pair now gets a 0.6 um wire
  inside the pins.
* Flat timing first read -2.95 ns setup and -1.29 ns hold, because the row's
  constraints do not bound the blocks' internal clock crossings. The script
  applies the block constraints' crossing lines.

Final figures:

=======================  ==========  =========  ==========  =========
Timing                   Setup slow  Hold slow  Setup fast  Hold fast
=======================  ==========  =========  ==========  =========
row on block models      +0.639 ns   +0.954 ns  +3.355 ns   +0.354 ns
flat, both levels        +0.313 ns   +0.073 ns  +3.237 ns   +0.064 ns
=======================  ==========  =========  ==========  =========

The router reports no DRC marker and no antenna violation. A whole sign-off
run of the row, made on the block's earlier views, passed layout, timing,
logic, bench and coverage, but:

.. code-block:: text

   mutants   25 of 30 caught (83.3 %, at least 85)
   drc       metal1_pin_Offgrid 4096 markers (the report's cap), inside the
             blocks along LB's pin edge, y 202.5 to 203.1 um
   lvs       inside/rosefinch open until the block's own run passed
   levels    the block's own run did not say PASS yet

The block's own DRC shows no such marker on the same GDS, which points at
the SRAM's pins being checked inside each nested block at the row level; this
is not confirmed. The DRC's extra rules ran for over two hours on the 8.8 mm2
row without finishing, and the run was stopped. The row's whole run has not
been made again on the signed-off block, so the row is open.
