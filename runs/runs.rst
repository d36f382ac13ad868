Runs
====

One row for each run that decided something. Figures are at the slow corner
in the ``func`` mode unless a row says otherwise. A dash means that the stage
did not produce the figure. Each run has a record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 8 8 8 8 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r001 <r001_width_sweep.rst>`_
     - d745471
     - synthesis, WINDOW_W 4, 5, 6
     - -
     - -
     - -
     - -
     - -
     - 355,582 cells at 6
   * - `r002 <r002_first_placement.rst>`_
     - e684bc5
     - global placement, legalized
     - +1.06
     - 0.00
     - -0.66
     - -
     - -
     - 1,173,932 (57%)
   * - `r003 <r003_first_mutants.rst>`_
     - 319689d
     - bench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
