r019: physical verification of the hand-off
===========================================

Release 1.0 ran no DRC on its hand-off GDS, no LVS of its netlists with
supplies and no flat LVS of the row (r015). This record covers the hand-off
of release 1.1 (``build/handoff/rosefinch-1.1`` of r020).

The sign-off runs' inputs
-------------------------

The sign-off command runs the kit's DRC deck on a copy of the level's GDS,
and its LVS compares the GDS, extracted afresh, with the database built
from the level's DEF. It records the checksum of each input in its report.
The GDS is among them, and no Verilog netlist is.
``make pv-block-checksums`` and ``make pv-row-checksums`` compare the
hand-off's GDS with those records and with the hand-off's manifest:

.. code-block:: text

   pass  .../signoff/rosefinch/report.json/gds: build/rosefinch/6_final.gds 7d76a797...7de5 equals the hand-off's GDS
   pass  .../signoff/rosefinch/report.json/drc: drc pass
   pass  .../signoff/rosefinch/report.json/lvs: lvs pass
   note  .../signoff/rosefinch/report.json/netlist: not among the inputs; its LVS compares the layout with the database of the DEF
   pv_checksums: 5 passed, 0 failed

The row's GDS (``9ab4ad97...0672``) equals the input of the row's passing
run in the same way. So the hand-off GDS of each level is the file that its
sign-off DRC and LVS checked, and no second DRC run was made. The
self-test changes one byte of a copy, and three items fail, as they must.

The supply netlists are not what the sign-off LVS compared, so the kit's
LVS deck was run on them.

Kit LVS of the supply netlists
------------------------------

``scripts/verilog_to_spice.py`` writes each supply netlist as SPICE with
the kit's cell netlists. ``scripts/pv_lvs.py`` runs the kit's deck in deep
mode on 4 threads, with two additions ahead of the deck's own steps. The
SRAMs are compared at their pins alone, because the kit's two-port SRAM
layout fails the kit's deck against the kit's own SRAM netlist (leaf cells
such as ``RSC_IHPSG13_CDLYX1_DUMMY``, ``DFPQD_MSAFFX2P`` and ``WLDRVX8``
differ, 45 s). Fill and via cells hold no devices and are flattened out of
the extracted netlist.

========  ===========================================  =====================  =======  ========
Run       Change                                       Outcome                Time     Memory
========  ===========================================  =====================  =======  ========
1         the deck as it is                            stopped in the deck's  28 min   1.65 GB
                                                       netlist purge
2         fill flattened in the layout                 extraction slowed,     19 min   1.65 GB
                                                       stopped
3         fill flattened out of the netlist            stopped in the purge   over     1.75 GB
                                                                              30 min
4         fill and 225,000 via instances flattened     finished: SRAMs        10 min   1.95 GB
          out of the netlist                           not blanked on the
                                                       schematic side
========  ===========================================  =====================  =======  ========

Runs 1 to 3 were on the 1.0 hand-off's block GDS, run 4 on the 1.1
hand-off. Flattening the 225,000 device-less via instances out first
ended the stall, which points at the purge's handling of such instances in
a circuit of about 300,000. Run 4 reported the two SRAM circuits as different, with 282,000
schematic devices against a blank layout circuit: the deck's SPICE reader
names the schematic circuits in capitals, which the blank list did not
match. The block circuit was then skipped, so run 4 did not check the
block.

With the names given in both forms, the fifth run matched the block in
8 min 15 s at a peak of 1.65 GB:

.. code-block:: text

   pv_lvs: flattened sg13g2_fill_* VIA* out of the layout netlist
   pv_lvs: every circuit matched
   pv_lvs: rosefinch: match, 481 s, peak 1.65 GB resident

``make pv-block-lvs-self-test`` swaps the ``D`` and ``SCE`` pins of the
first ``sg13g2_sdfrbpq_1`` in the schematic. The same run then reported
``circuit rosefinch / ROSEFINCH: no match`` in 9 min, as it must. What the
block LVS leaves unchecked is the inside of the seven SRAMs, which the
sign-off's DRC also takes as the kit's cells.

Flat row
--------

``make pv-row-lvs`` runs the same deck on the row GDS, with the four blocks
expanded, against the row's supply netlist with the block's as its
sub-circuit. It ran beside the block runs from 17:36, finished
extraction in 8 minutes, spent 16 minutes in the deck's step after
extraction (where the fill and via cells are flattened and the netlist is
purged), and matched in 25 min at a peak of 2.14 GB:

.. code-block:: text

   INFO : Congratulations! Netlists match.
   LVS Total Run time 1470.638780 seconds
   pv_lvs: rosefinch_row: match, 1497 s, peak 2.14 GB resident

The row LVS has no damaged-netlist run of its own. It uses the deck, the
converter and the hooks that the block's self-test saw fail.
