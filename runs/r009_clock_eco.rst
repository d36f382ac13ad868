r009: clock ECO on the earliest SRAM clock pin
==============================================

The skew target counts the 13 SRAM clock pins with the registers. On the
sign-off run's slow-corner parasitics of r007, it read 3 ps over:

.. code-block:: text

   clock: registers 2.080 to 2.389 ns, SRAMs 1.786 to 2.005 ns, port registers 2.260 to 2.329 ns
   FAIL  skew  0.603 ns (limit 0.600 ns), 1.786 ns at u_lane.u_pend0.u_macro/A_CLK
         to 2.389 ns at u_lane.u_window_former1.columns[0][29]$_DFF_PP0_/CLK

Every SRAM clock pin hangs alone on its own ``sg13g2_buf_8`` leaf, so the
early pin can be delayed without touching any register. A trial on the
routed database showed that a ``sg13g2_buf_4`` leaf adds about 25 ps at the
slow corner and 10 ps at the fast corner, and that the smaller sizes add
less, because their lighter input speeds up the branch above them. The fast
hold slack of the SRAM inputs is 0.05 to 0.11 ns, so only the pins that need
it are changed.

The new stage ``5_eco`` (``make eco``, between routing and fill) extracts
the routed block, finds each SRAM clock pin that arrives less than the
skew limit minus a margin before the latest register, gives its leaf the
smaller buffer and reroutes the leaf's two nets. The router's extraction
reads this skew 20 ps lower than sign-off's (0.582 against 0.603 ns), so
the margin is 50 ps. The stage log of commit 28de8af:

.. code-block:: text

   eco: 4013 registers 2.018 to 2.310 ns at slow, SRAM clock pins wanted from 1.760 ns
   eco: u_lane.u_pend0.u_macro/A_CLK  1.728 ns, leaf clkbuf_leaf_39_clk (sg13g2_buf_8, 1 loads)
   eco: 1 leaf buffers resized, 2 nets rerouted
   eco: 0 antenna violations
   eco: u_lane.u_pend0.u_macro/A_CLK  now 1.755 ns behind clkbuf_leaf_39_clk (sg13g2_buf_4)

The flow from floorplan to GDS gave the same DEF and GDS twice in a row. A
whole sign-off run of the block on that layout gave SIGNOFF PASS again, and
the clock targets were measured on its parasitics:

=========================  ============  ============
Slow corner, sign-off RC   r007          r009
=========================  ============  ============
SRAM clock pins            1.786-2.005   1.808-2.005
Skew with SRAM pins        0.603 ns      0.581 ns
Insertion delay            2.389 ns      2.389 ns
Port register spread       0.069 ns      0.069 ns
Setup slack                +1.0579 ns    +1.0579 ns
Hold slack (fast)          +0.050827 ns  +0.050823 ns
=========================  ============  ============

The earliest pin is now REF0's port A at 1.808 ns, which leaves 19 ps of
margin. The next ECO on this pin would cost hold at REF0, whose inputs have
0.08 ns at the fast corner.
