r005: scan chain ending on an SRAM capture register
===================================================

The four-state reset check of the routed netlist (``make check-reset``)
failed on one output:

.. code-block:: text

   reset: scan_out[6] unknown at clk cycle 20 (173.920 ns)
     scan_out[6] <- first unknown flip-flop u_lane.u_pend1.read_data[1]$_DFF_P_
       (sg13g2_sdfrbpq_1), no reset
       <- u_lane.u_pend1.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist), memory read data

Stitching by location had ended chain 6 on a capture register at an SRAM's
pins, which has no reset by design, so ``scan_out[6]`` stayed unknown in
``func`` mode until the memory was read. The stitcher now rotates each chain
until its last register is one that the reset clears and not a
synchronizer's first stage. The tie net of a register without reset passes
through repair buffers and inverters, which the stitcher follows.

After the change chain 6 ends on ``u_lane.u_lane_back_end.write_fields[14]``,
and the check passes: all 165 outputs are known in each of the 160 cycles
after both resets. The scan shift check passes through all eight chains
(six of 574, one of 569 and the ``cfg_clk`` chain of 80). The new chain
order moved the tree, which changed the routed figures:

===============================  ==========  ==========
Slow corner, routed              Before      After
===============================  ==========  ==========
setup worst                      +1.156 ns   +0.824 ns
hold worst                       +0.193 ns   +0.073 ns
clk insertion                    2.494 ns    2.320 ns
clk skew, SRAM pins included     0.587 ns    0.580 ns
port register spread             0.112 ns    0.064 ns
===============================  ==========  ==========
