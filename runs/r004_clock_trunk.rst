r004: clock tree, routing and the spine trunk
=============================================

The first pass from placement to GDS used the tree builder alone. After
routing it gave 1.96 ns of insertion, 0.506 ns of skew and 0.073 ns of port
register spread at the slow corner, but its upper buffers sat in the
channels (x = 247 to 490 um), not on the spine that the plan keeps for the
trunk. The first whole sign-off run on that layout also failed on two real
faults:

.. code-block:: text

   electrical: 87 ports have no buffer (cfg_rst_n, pix_out[61], reg_ack, ...)
   slack recovery/shift/slow_1p08V_125C: -0.927 ns, rst_n to
     ...stage7_best_low[11]/RESET_B; 442 endpoints

The ports are now buffered at placement. In ``shift`` mode ``scan_mode``
bypasses the reset synchronizers, so ``rst_n`` reaches every clear pin
across the die; its bound there is 20 ns of the 40 ns period, and 5 ns stays
in ``func``.

Three ways of building the trunk were tried, each judged after routing:

=====================================  ==========  ========  ================
Tree                                   Insertion   Skew      Decision
=====================================  ==========  ========  ================
builder alone                          1.96 ns     0.506 ns  no spine trunk
trunk first, trees below the taps      3.26 ns     1.73 ns   rejected
builder, then its channel-spanning     2.49 ns     0.587 ns  kept
levels replaced by the spine trunk
=====================================  ==========  ========  ================

The kept tree has ten ``buf_16`` trunk nodes up the spine at x = 22 um, ten
hubs (to stay within the fanout of 8) and 58 channel taps, with pad buffers
that give each branch the arrival the builder planned. The pad delay is
measured each round rather than guessed: a guessed 0.06 ns (real 0.12 ns)
had sent insertion to 3.8 ns. Trunk node spacings of 300, 450 and 600 um gave
0.587, 0.634 and 0.709 ns of skew, so 300 um was kept.

Global routing with the stock layer adjustments of 0.65, 0.5 and 0.15 left
283 gcell edges over the derated capacity around the trunk; 0.3 on every
layer and 0.2 on Metal4 leave 5, none short of real tracks, and detailed
routing ends with no violation. Antenna repair left none (113 bridges, 3
diodes). Hold repair added 1,246 cells at a 0.1 ns margin, against about 700
planned, because both corners are repaired.

A second whole run stopped in the sign-off command's netlist reader on a
cell and a net of one name (``clock_hub_c0_0``); the trunk nets are now named
``*_out``.
