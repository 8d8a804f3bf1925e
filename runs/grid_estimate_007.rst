..
   ----------------------------------------------------------------------------
   grid_estimate_007.rst : floorplan-stage grid estimate on run 007
   ----------------------------------------------------------------------------

=========================================
Grid estimate on run 007's placement
=========================================

1 Cause
=======

The floorplan-stage estimate (scripts/grid_estimate.py) read 25.98 mV on VSS
and 19.83 mV on VDD on run 007's placement, while the routed analysis
(scripts/ir_em_check.py on the sign-off run's files) reads 9.53 mV and
8.80 mV. Both solve the same grid with analyze_power_grid. Only the grid stage
writes supply wires, so the placement already holds the routed layout's 20
TopMetal1 strap pairs (18 um, 156.35 um pitch), edge bars (16 um outer, 30 um
inner), Metal5 links, Metal5 straps, TopVia1 arrays and rail via stacks of
1 x 4 cuts. Both feed each net at its five TopMetal1 taps. The same solve on
the routed database, with the sign-off run's power per instance and the kit's
resistances, gives exactly 8.80 mV and 9.53 mV. The routed analysis was
found to miss nothing, and the estimate was wrong on three counts.

* Liberty. The estimate read the Liberty files, and analyze_power_grid then
  adds every cell's Liberty power at default activity (139 mW by report_power
  on the placement) to the powers that the script sets. Its report shows only
  the set total. With every set power at 1 pW, VDD still dropped 12.0 mV.
  Without Liberty the old case reads 8.95 mV on VSS instead of 25.98 mV.
* Resistances. The flow's set_layer_rc values are stored in the layers of
  every database it writes, and the estimate solved with them. They are
  fitted to signal wires: Metal1 1.367 ohm/sq against the kit's 0.135,
  Metal2 to Metal5 0.51 to 0.13 against 0.103, Via1 to Via4 2 ohm a cut
  against 20, TopVia1 0.4 against 4. Ten times the kit's Metal1 sheet
  resistance raises the drop along the rails beside the west column, which
  are fed from one end only (the first strap of each net east of the column
  is 100 to 130 um away). Without Liberty and with Metal1 at the kit's value,
  the old case reads 6.42 mV on VSS.
* Power. The estimate spread an assumed 110 mW peak with six west banks
  reading at 8.1 mW each. The workload's measured power in run 007 is
  89.86 mW, of which 21.03 mW are in the SRAMs (1.85 to 1.97 mW a crossbar
  bank, 5.42 mW in the accumulator) and 68.83 mW in the standard cells
  (32.15 mW of these in the clock network).

2 Fix
=====

scripts/grid_estimate.py and flow/ir_estimate.tcl set every grid layer to the
technology LEF's resistance before the solve, read no Liberty, and spread the
workload's power from run 007's sign-off power report: each SRAM at the
highest figure of its group and 68.83 mW over the standard cells by cell
area, at 1.25 times (112.9 mW). The estimate fails when a grid layer has no
resistance in the LEF (tests/cases/grid_estimate_faults.sh) or when an SRAM
has no figure.

3 Results
=========

The table below gives the worst static drop on run 007's placement at 1.25
times each case's power, with the trials that separate the three causes.
"Later cells" are the clock tree, repair and ECO cells that the routed layout
adds to the placement.

.. table:: Worst static drop at 1.25 times power, run 007

   ==============================  ==========  =======  ==============================  ======================  ======================
   Case                            Resistance  Liberty  Power                           VDD (mV, place um)      VSS (mV, place um)
   ==============================  ==========  =======  ==============================  ======================  ======================
   estimate before                 database    read     110 mW assumed                  19.83 (2183, 1249)      25.98 (884, 1237)
   trial                           database    -        110 mW assumed                  7.82 (2183, 1249)       8.95 (885, 526)
   trial, Metal1 at the kit's      database    -        110 mW assumed                  6.39 (584, 810)         6.42 (454, 806)
   trial                           kit         -        110 mW assumed                  6.76 (436, 810)         6.79 (437, 806)
   trial                           kit         read     per instance, later by area     15.17 (889, 1248)       13.70 (892, 1252)
   trial                           kit         -        per instance, later by area     6.53 (886, 1044)        6.90 (899, 1048)
   trial                           kit         -        per instance, later in place    8.98 (2190, 508)        8.94 (889, 1033)
   estimate after                  kit         -        SRAMs by figure, cells by area  6.27 (2171, 1248)       6.04 (871, 1101)
   routed analysis (of record)     kit         -        per instance, routed layout     8.80 (872, 1475)        9.53 (876, 542)
   ==============================  ==========  =======  ==============================  ======================  ======================

The estimate now passes the 24 mV limit on both rails, and make ir-estimate
(flow/ir_estimate.tcl) reads the same 6.27 mV and 6.04 mV:

.. code-block:: text

   worst drop, VDD                              6.27 mV                at most 24 mV              pass
       at place31036 (2171, 1248)
   worst drop, VSS                              6.04 mV                at most 24 mV              pass
       at place34698 (871, 1101)
   TopMetal1 (mA/um)                            2.408                  at most 10.500             pass
   Metal1 (mA/um)                               0.185                  at most 0.700              pass
   GRID ESTIMATE PASSED

On the LEF copy without Metal1's resistance the estimate stops with "grid
layers with a LEF resistance 10 of 11 ... MISS" and names Metal1.

4 Open and unchecked
====================

The estimate reads 2.5 to 3.5 mV below the routed analysis. Its worst places
lie in the same strips beside the two columns, but the routed worst points are
clock buffers (clkbuf_leaf_31_clk on VSS), which the placement does not yet
have. The trial that puts each later cell's power at its place in the routed
layout reads 8.98 mV and 8.94 mV, so the difference is that distribution and
not the grid. The estimate is therefore no bound on the routed drop, which
stays the figure of record.

The specification (Power grid section) and flow/grid.tcl's sizing still use
the 110 mW estimate, and the current densities in the README are those of the
old estimate.

The trials ran a copy of the estimate with these inputs switched, which is
not kept in the repository.
