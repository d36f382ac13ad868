Runs
====

One row for each run that decided something. Figures are at the slow corner
in the ``func`` mode unless a row says otherwise. A dash means that the stage
did not produce the figure. Each run has a record beside this file.

The RTL is frozen at commit d745471, with ``WINDOW_W`` = 6. At freeze, 53%
starting utilization gave a die of 845.76 x 2,502.36 um (2,116,396 um2)
and a core of 825.60 x 2,479.68 um (2,047,224 um2). From r012 on the die is
three times as tall as wide, 839.52 x 2,517.48 um (2,113,475 um2), with a
core of 819.36 x 2,494.80 um. Every run from r002 to r027 uses that RTL
(with release 1.4's patch in r026 and r027). From r028 the clock is
7.692 ns and the RTL is that of release 2.0, frozen at commit dda2ddd.
From r030 the RTL is that of release 3.0, with the memory test, frozen at
commit df5bce6, and the die is 848.64 x 2,547.72 um (2,162,097 um2) with a
core of 828.48 x 2,525.04 um. From r033 the runs also cover the
derivative ``rosefinch_2k``, frozen at commit 79f245b, in a die of
906.24 x 2,717.82 um (2,462,985 um2) with a core of 886.08 x 2,695.14 um;
the main line's RTL and layout stay those of release 3.0. From r040 both
products run release 4.1's RTL, frozen at commit 00ef1c1, in the dies of
release 4.0, and from r042 release 4.2's, frozen at commit 9bac0f9.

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
   * - `r004 <r004_clock_trunk.rst>`_
     - 7f42616
     - routed, filled, GDS and views
     - +1.156
     - 0.00
     - +0.073 (fast)
     - 5 edges over derated capacity, none over real tracks
     - 0
     - 492,356 cells (60%)
   * - `r005 <r005_chain_end.rst>`_
     - 90b2bcf
     - routed, scan chains reordered
     - +0.824
     - 0.00
     - +0.064 (fast)
     - -
     - 0
     - 488,335 cells
   * - `r006 <r006_capacitance_margin.rst>`_
     - 4ab7672
     - routed, sign-off electrical and slack
     - +1.058
     - 0.00
     - +0.051
     - -
     - 0
     - 482,701 cells
   * - `r007 <r007_block_signoff.rst>`_
     - 4ab7672
     - whole sign-off of the block, SIGNOFF PASS
     - +1.058
     - 0.00
     - +0.051
     - -
     - 0
     - 482,701 cells
   * - `r008 <r008_row.rst>`_
     - 9ff9b1b
     - row routed and streamed, sign-off partial
     - +0.639 (models), +0.313 (flat)
     - 0.00
     - +0.354 (models), +0.064 (flat)
     - 0
     - 4096 (sign-off DRC, capped)
     - 30,607 row cells
   * - `r009 <r009_clock_eco.rst>`_
     - 28de8af
     - clock ECO, whole sign-off of the block, SIGNOFF PASS
     - +1.058
     - 0.00
     - +0.051
     - -
     - 0
     - 482,692 cells
   * - `r010 <r010_row_signoff.rst>`_
     - 4a675d9
     - whole sign-off of the row on the signed-off block, SIGNOFF PASS
     - +0.613 (models), +0.372 (flat)
     - 0.00
     - +0.331 (models), +0.047 (flat)
     - 0
     - 0
     - 30,649 row cells
   * - `r011 <r011_clean_signoff.rst>`_
     - 66a4c1e, 3dfbbcc
     - make signoff from a clean clone, both levels SIGNOFF PASS
     - +1.058 (block), +0.613 (row)
     - 0.00
     - +0.051 (block), +0.331 (row)
     - 0
     - 0
     - -
   * - `r012 <r012_outline_clock.rst>`_
     - 43f32b2
     - 3:1 die, SRAM clock pins on the tree, corner parasitics, whole
       sign-off of the block, SIGNOFF PASS
     - +0.942
     - 0.00
     - +0.054
     - 0
     - 0
     - 507,550 cells
   * - `r013 <r013_row_reference.rst>`_
     - cf1ecc8
     - row ports counted from the blocks' registers, whole sign-off of the
       row, SIGNOFF OPEN (sdc, tool:)
     - +2.971 (models), +0.941 (flat)
     - 0.00
     - +0.177 (models), +0.053 (flat)
     - 0
     - 0
     - 10,086 row cells
   * - `r014 <r014_mutant_proofs.rst>`_
     - f656150
     - sequential equivalence of the surviving mutants: 2 proved, 1
       counterexample now caught by the bench, 4 undecided
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r015 <r015_handoff.rst>`_
     - 6944d4e
     - hand-off views, stand-alone constraints within 0.35% of sign-off
     - +0.942 (block), +2.971 (row)
     - -
     - +0.054 (block), +0.177 (row)
     - -
     - -
     - -
   * - `r016 <r016_release.rst>`_
     - e43f095
     - release 1.0: make signoff from a clean clone, 10 of 10 steps; block
       SIGNOFF PASS with --release, row OPEN (sdc, tool:)
     - +0.942 (block), +2.982 (row)
     - 0.00
     - +0.054 (block), +0.176 (row)
     - 0
     - 0
     - 507,550 cells, 10,104 row cells
   * - `r017 <r017_chip_clocks.rst>`_
     - 93c1b16
     - row routed, whole sign-off; port budgets from virtual chip clocks,
       sdc item passes, models against flat within 6% of tolerance
     - +3.029 (row)
     - 0.00
     - +0.184 (row)
     - 0
     - 0
     - 9,790.5 row cells
   * - `r018 <r018_handoff_views.rst>`_
     - 93c1b16
     - abstract with free pin rings, each GDS cell merged once; row DRC
       M2.b twice, then clean
     - +3.029 (row)
     - 0.00
     - +0.184 (row)
     - 0
     - 2, then 0
     - 9,790.5 row cells
   * - `r019 <r019_physical_verification.rst>`_
     - 91ba6c0
     - hand-off GDS against sign-off inputs; kit LVS of the supply
       netlists, block (8 min) and flat row (25 min) match
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r020 <r020_release.rst>`_
     - 632e0ce
     - release 1.1: make signoff from a clean clone beside the lock, 10 of
       10 steps; SIGNOFF PASS at both levels with --release
     - +0.942 (block), +3.029 (row)
     - 0.00
     - +0.054 (block), +0.184 (row)
     - 0
     - 0
     - 507,551 cells, 9,790.5 row cells
   * - `r021 <r021_power_recovery.rst>`_
     - dafc1e9
     - clock tree planned for the outline, 33.411 mW against the 36.5 mW
       goal, whole sign-off of the block, SIGNOFF PASS
     - +0.698
     - 0.00
     - +0.039
     - 0
     - 0
     - 483,911 cells
   * - `r022 <r022_abstract_row_corners.rst>`_
     - 094bcaa
     - pins' own metal in the abstract, row at both corners without ring
       blockages, whole sign-off of the row on the r021 block, SIGNOFF PASS
     - +2.772 (models), +0.698 (flat)
     - 0.00
     - +0.149 (models), +0.039 (flat)
     - 0
     - 0
     - 10,621 row cells
   * - `r023 <r023_release.rst>`_
     - 094bcaa
     - release 1.2: make signoff from a clean clone beside the lock, 12 of
       12 steps; SIGNOFF PASS at both levels with --release
     - +0.698 (block), +2.772 (row)
     - 0.00
     - +0.039 (block), +0.149 (row)
     - 0
     - 0
     - 483,911 cells, 10,621 row cells
   * - `r024 <r024_spare_cells.rst>`_
     - be8735a
     - release 1.3 layout: 17 spare groups, pixel issue logic built apart,
       outline frozen; SIGNOFF PASS for the block, row re-signed
     - +0.988 (block)
     - 0.00
     - +0.106 (block)
     - 0
     - 0
     - 491,940 cells
   * - `r026 <r026_dropped_start_change.rst>`_
     - f8646cd
     - release 1.4: dropped-start change in metal on 9 spares of 1.3;
       SIGNOFF PASS with its frozen check, row re-signed
     - +0.988 (block)
     - 0.00
     - +0.106 (block)
     - 0
     - 0
     - 491,940 cells
   * - `r025 <r025_release_1_3.rst>`_
     - be8735a
     - release 1.3: make signoff from a clean clone beside the lock, 16 of
       16 steps, SIGNOFF PASS at both levels as release runs
     - +0.988 (block), +3.130 (row)
     - 0.00
     - +0.106 (block), +0.127 (row)
     - 0
     - 0
     - 491,940 cells, 10,592 row cells
   * - `r027 <r027_release_1_4.rst>`_
     - f8646cd
     - release 1.4: make signoff from a clean clone, 5 of 5 steps, SIGNOFF
       PASS for the change and its row as release runs; CI 9 of 9
     - +0.988 (block), +3.130 (row)
     - 0.00
     - +0.106 (block), +0.127 (row)
     - 0
     - 0
     - 491,940 cells, 10,592 row cells
   * - `r028 <r028_speed_grade_130.rst>`_
     - 717f8bf
     - release 2.0 layout at 7.692 ns: CORDIC one-hot shifts, LB clocked
       early, pins of 1.4 held; SIGNOFF PASS at both levels
     - +0.232 (block), +1.960 (row)
     - 0.00
     - +0.090 (block), +0.170 (row)
     - 0
     - 0
     - 494,880 cells, 10,295 row cells
   * - `r029 <r029_release_2_0.rst>`_
     - fc23461
     - release 2.0: make signoff from a clean clone, 18 of 18 steps, hand-off
       2.0, SIGNOFF PASS at both levels as release runs; CI 8 of 8; kit LVS
       of block and row matched
     - +0.232 (block), +1.960 (row)
     - 0.00
     - +0.090 (block), +0.170 (row)
     - 0
     - 0
     - 494,880 cells, 10,295 row cells
   * - `r030 <r030_memory_test.rst>`_
     - df5bce6
     - memory test RTL and bench: test logic 27,799 um2 at synthesis,
       placed worst -0.19 ns, bench 16 of 16, four planted defects named
     - -0.19 (placed)
     - -
     - -
     - -
     - -
     - 384,098 cells at synthesis
   * - `r031 <r031_memory_test_layout.rst>`_
     - a8d7760
     - release 3.0 layout: outline of the plan, pins held by offset, clock
       pairs, collars in their channels; every sign-off check passed but
       the record and the row's coverage
     - +0.176 (block), +1.762 (row)
     - 0.00
     - +0.101 (block), +0.175 (row)
     - 0
     - 0
     - 523,763 cells, 10,237 row cells
   * - `r032 <r032_release_3_0.rst>`_
     - 3700587
     - release 3.0: make signoff from a clean clone, 24 of 24 steps, hand-off
       3.0, SIGNOFF PASS at both levels as release runs; CI 8 of 8; kit LVS
       of block and row matched
     - +0.176 (block), +1.762 (row)
     - 0.00
     - +0.101 (block), +0.175 (row)
     - 0
     - 0
     - 523,763 cells, 10,237 row cells
   * - `r033 <r033_derivative_rtl.rst>`_
     - 79f245b
     - derivative RTL and bench: main line byte-identical to 3.0 at
       synthesis, derivative 22,175 cells, bench 16 of 16, six memory
       defects named
     - -
     - -
     - -
     - -
     - -
     - 389,543 um2 at synthesis (2k)
   * - `r034 <r034_mutant_proofs_3_0.rst>`_
     - 3700587
     - proofs of release 3.0's test-logic survivors 26, 32, 92, 97 and row
       12: all undecided; 32, 97 and row 12 seen with a planted defect
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r035 <r035_spine_crossings.rst>`_
     - 3700587
     - nets past REF0 on release 3.0's routed block: 139 on 465 tracks
       outside the trunk, 29.9%
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r036 <r036_derivative_layout.rst>`_
     - 79f245b
     - derivative layout and sign-off: 29 checks passed, power 42.829 mW
       open; row open on the block; 149 nets past LB1, 40.3%
     - +0.205 (block), +1.896 (row)
     - 0.00
     - +0.098 (block), +0.156 (row)
     - 0
     - 0
     - 539,096 um2 (2k), 12,568 um2 row cells
   * - `r037 <r037_release_4_0.rst>`_
     - c971a2b
     - release 4.0: make signoff from a clean clone, 49 of 49 steps; main
       line SIGNOFF PASS as release runs, derivative OPEN on its power;
       hand-offs 4.0; CI 16 of 16; kit LVS of the derivative matched
     - +0.176 (rosefinch), +0.205 (rosefinch_2k)
     - 0.00
     - +0.101 (rosefinch), +0.098 (rosefinch_2k)
     - 0
     - 0
     - 523,763 and 539,096 um2
   * - `r038 <r038_derivative_power.rst>`_
     - d541347
     - derivative's power: leaves ``sg13g2_buf_2``, 40.584 mW (goal 41.0);
       SIGNOFF PASS at both derivative levels; ``sg13g2_buf_4`` leaves
       41.465 mW and gated capture registers 41.381 mW not kept
     - +0.134 (block), +1.928 (row)
     - 0.00
     - +0.077 (block), +0.126 (row)
     - 0
     - 0
     - 530,023 um2 (2k), 12,538 um2 row cells
   * - `r039 <r039_release_4_0.rst>`_
     - b55471b
     - release 4.0 cut again: make signoff from a clean clone, 49 of 49
       steps, SIGNOFF PASS at all four levels and as release runs;
       hand-offs 4.0 without HANDOFF_ALLOW_OPEN; CI 16 of 16; kit LVS of
       the derivative matched
     - +0.176 (rosefinch), +0.134 (rosefinch_2k)
     - 0.00
     - +0.101 (rosefinch), +0.077 (rosefinch_2k)
     - 0
     - 0
     - 523,763 and 530,023 um2
   * - `r040 <r040_power_recovery.rst>`_
     - 26ce9b7
     - release 4.1 layouts of both products: capture gates, capture
       registers at their pins, gates split by channel, logic-only spares,
       sg13g2_buf_2 leaves; leaf and window trials; signoff run of all four
       levels, both rows OPEN on their mutant scores
     - +0.394 (rosefinch), +0.384 (rosefinch_2k)
     - 0.00
     - +0.099 (rosefinch), +0.101 (rosefinch_2k)
     - 0
     - 0
     - 521,740 and 533,780 um2
   * - `r041 <r041_release_4_1.rst>`_
     - 393e6a2
     - release 4.1 from a clean clone: make signoff 52 of 52 steps; blocks
       SIGNOFF PASS and PASS as release runs, rows OPEN and FAIL as release
       runs on their mutant scores; hand-offs 4.1 with HANDOFF_ALLOW_OPEN;
       CI 16 of 16; kit LVS of both blocks and both flat rows matched
     - +0.394 (rosefinch), +0.384 (rosefinch_2k)
     - 0.00
     - +0.099 (rosefinch), +0.101 (rosefinch_2k)
     - 0
     - 0
     - 521,740 and 533,780 um2
   * - `r042 <r042_status_hold.rst>`_
     - addad80
     - release 4.2: MBIST_STATUS.FAIL_BIT held from the test's first
       cycle; bench failed on 4.1's RTL (memory_checks, memory_resets) and
       passes; proof against 4.0's RTL with the change as a patch; new
       layouts of both products; make signoff 54 of 54, blocks SIGNOFF
       PASS, rows OPEN on their mutant scores
     - +0.348 (rosefinch), +0.302 (rosefinch_2k)
     - 0.00
     - +0.093 (rosefinch), +0.090 (rosefinch_2k)
     - 0
     - 0
     - 525,018 and 533,708 um2
   * - `r043 <r043_release_4_2.rst>`_
     - 4e11fcf
     - release 4.2 from a clean clone: make signoff 54 of 54 steps; blocks
       SIGNOFF PASS and PASS as release runs, rows OPEN and FAIL as release
       runs on their mutant scores; hand-offs 4.2 with HANDOFF_ALLOW_OPEN;
       CI 16 of 16; kit LVS of both blocks and both flat rows matched
     - +0.348 (rosefinch), +0.302 (rosefinch_2k)
     - 0.00
     - +0.093 (rosefinch), +0.090 (rosefinch_2k)
     - 0
     - 0
     - 525,018 and 533,708 um2
