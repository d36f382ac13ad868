r001: window width from the first synthesis
===========================================

The full design was synthesized at the slow corner (1.08 V, 125 C) with the
``func`` constraints, for each accepted window width, with ``make sweep``.

==========  ======  =====================  =========  ===============
WINDOW_W    Cells   Logic without buffers  Registers  Cell area (um2)
==========  ======  =====================  =========  ===============
4           18,174  17,716                 3,891      328,495
5           19,185  18,711                 3,992      342,009
6           20,242  19,765                 4,093      355,582
==========  ======  =====================  =========  ===============

Each column of the window adds about 1,050 cells, mostly the window
registers of both cameras, their energy terms and the wider partial
correlation trees. No width comes near the planned 31,000 cells, so the
design uses ``WINDOW_W`` = 6, the nearest, and the specification's Size
section now plans about 20,000 cells at synthesis. Nothing was added or
removed to move the count.

The width change touched the default of ``WINDOW_W`` in the RTL and in the
bench, and the build folder naming. The bench passed at 6 afterwards
(``bench`` 11 of 11 items, ``bench_mpixels_per_s`` = 14.376).
