r002: first floorplan and global placement
==========================================

``make place`` on the synthesis of r001 at ``WINDOW_W`` = 6 sized the core
from 355,582 um2 of cells and 727,702 um2 of SRAM at 53%: a core of
825.60 x 2,479.68 um and a die of 845.76 x 2,502.36 um. The spine beside LB
would have been 41.1 um, under the 60 um that its signals need, so the
floorplan put LB at the south end under C0, as the specification plans for a
narrow core. After the scan swap and legal placement the design has 24,530
instances and 57% utilization.

The first placement of the same flow, before legalization was added, left
559 cells (mostly repair buffers from the timing-driven placer) inside the
SRAMs' 10 um keep-outs, up to 80 um deep, and the floorplan check failed on
``macros/keepout``. The place stage now runs a legalizing detailed placement
before timing, and the check passes on all 25 items.

Worst paths at the slow corner, 5% derates and 0.26 ns uncertainty, with
scan flip-flops and clock gates in and ideal clocks:

.. code-block:: text

   worst slack max 1.06
   wns max 0.00
   tns max 0.00
   worst slack min -0.66

   u_front_end.u_phase_unit.core_step[1] -> core_y[23]            1.06
   u_front_end.u_phase_unit.core_step[1] -> core_x[18]            1.08
   u_front_end.u_phase_unit.core_step[1] -> core_z[15]            1.18
   u_core_reset.stage3 -> u_lane.u_lane_back_end.energy[10]/RESET_B 1.81
   u_bridge.access_address[6] -> u_bridge.read_hold[15]           3.66

The ten worst paths are the phase unit's two CORDIC iterations in one cycle,
which the specification asks for, with 1.06 to 1.21 ns to spare. The target
for this stage, better than -0.43 ns, is met, so no RTL change was needed for
timing. Hold is negative into the SRAM inputs, as the timing budget expects
before the delay cells of the clock tree stage. The bus ports have about
4.8 ns of slack each way.
