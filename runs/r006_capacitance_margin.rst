r006: capacitance over the limit at sign-off
============================================

A whole sign-off run on the layout of r005 passed every check but one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over;
       worst u_lane.u_window_former1.columns[0][33]$_DFF_PP0_/Q 306.2 fF (at most 300)

The router's own estimate had kept that net under 300 fF, and the repair
steps worked to the limit with no margin. Slew and capacitance are now
repaired with a 10% margin after the clock tree and after global routing.
The run was stopped, the layout rebuilt from the floorplan, and the quick
check passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.695 setup_slack_ns=1.0579 hold_slack_ns=0.050827

The routed cell count fell from 26,862 to 26,294 and the area from 488,335
to 482,701 um2, because the new repair found a smaller set of buffers.
