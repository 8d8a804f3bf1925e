..
   ----------------------------------------------------------------------------
   001_first_synthesis.rst : first synthesis and the lane count
   ----------------------------------------------------------------------------

=====================================
Run 001: first synthesis, LANES = 6
=====================================

1 Purpose
=========

The first synthesis of the full RTL sets the lane count. LANES takes the value
among 4, 6 and 8 whose cell count lies nearest the planned 31,000 cells.

2 Result
========

ORFS synthesis with the flow's settings (ABC area script, ABC buffers removed
before the count) gave the figures below at six lanes, from
build/flow/reports/floorplan.rpt.

.. code-block:: text

   Synthesized netlist
     cells                                    186318
     buffers                                   95726
     tie cells                                     2
     cells without buffers and ties            90590
     flip-flops                                10430

Unit synthesis of the search group gave one hypothesis lane at about 6,500
cells, against the 3,500 of the plan. Its eight multipliers (four 8 x 8 for
the differential product, four 17 x 8 for the derotation) take about 5,000 of
them.

.. table:: Cell counts without buffers and ties

   ======  ===============  ======================================
   LANES   Cells            Source
   ======  ===============  ======================================
   6       90,590           this run, full design
   4       76,987           run 002, full design
   ======  ===============  ======================================

3 Decision
==========

Four lanes lie nearest 31,000, so LANES = 4. The search then takes 1,556
cycles (6144 / 4 + 20), within the 64-cycle fill goal. The design is about 2.5
times the planned cell count at any lane count. The main causes are the lane
multipliers, the candidate queue's per-entry duplicate projection and best
state (about 13,700 cells) and the tracker's 64-entry bin file. The cell
ceiling of the specification (62,000, with synthesis allowed 1.5 times that)
still holds.

4 Unchecked
===========

The count at eight lanes was not synthesized for the full design; the unit
figure puts it near 103,000 cells.
