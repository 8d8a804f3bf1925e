..
   ----------------------------------------------------------------------------
   006_first_routed_layout.rst : rail via stacks and the first routed layout
   ----------------------------------------------------------------------------

==================================================
Run 006: rail via stacks and the first routed layout
==================================================

1 Purpose
=========

Run 005 traced its Metal4 shorts to the rail via stacks under the TopMetal1
straps. This run cut those stacks to four cuts a via layer and took the design
from synthesis through detailed route, final extraction and GDS. The flow is
make gds at commit fb98401, five threads up to global route, 12 for the
detailed route and the final stage.

2 Change
========

add_pdn_connect -max_columns 4 on the Metal1 to TopMetal1 connection leaves
1.43 um pads on Metal2 to Metal4 in place of 16 um ones, and opens the
vertical tracks under every strap.

3 Global route
==============

.. table:: Global route, runs 005 and 006

   ==============================  ===========  ===========
   Figure                          Run 005      Run 006
   ==============================  ===========  ===========
   FastRoute map, total overflow   1,853        3
   CUGR wire overflow              1,494        613
   CUGR nets with overflow         9,778        5,833
   setup, global-route estimate    -1.608 ns    -1.875 ns
   hold, global-route estimate     -1.036 ns    -0.400 ns
   ==============================  ===========  ===========

FastRoute's map by channel (make congestion, one thread, 6 minutes against
71 in run 005) leaves three overflow, all of it in the west channel between
banks 2 and 3. The map by channel reads:

.. code-block:: text

   Metal2          394932        191791           48.56%             1 /  0 /  1
   Metal4          954438        199113           20.86%             0 /  0 /  0
   Metal5         1047968        217060           20.71%             1 /  0 /  2
   Total          3054788        918678           30.07%             2 /  0 /  3
   west channel 2                                3          0        3

Repair on CUGR parasitics reached +0.030 ns setup and +0.014 ns hold on the
route it repaired against; the fresh route of the repaired netlist lays some
long nets longer, hence the figures above.

4 Detailed route
================

The router reached no violation after its last iteration, 43 minutes in all
including pin access.

.. code-block:: text

   violations by iteration   16605  2591  2016  77  36  23  20  16 ... 4  3  0
   router violations                             0
   antenna violations                          423

The antenna round after the route stopped: repair_antennas put diodes where
the detailed placer found no site (DPL-0036), and the same happened on a copy
with the fill removed first. The routed database from before the round
stands.

5 Timing after extraction
=========================

.. code-block:: text

   slow   max  worst slack   -4.764 ns  total negative   -821.389 ns
   slow   min  worst slack   -0.090 ns  total negative     -0.142 ns
   fast   max  worst slack    2.141 ns  total negative      0.000 ns
   fast   min  worst slack   -0.302 ns  total negative     -3.696 ns

The worst paths are SRAM inputs (the writer's read pointer to bank DIN, the
crossbar's transport registers to the burst table), driven through
sg13g2_buf_1 repair buffers that carry 0.36 to 0.46 pF on the routed nets,
with slews near 3 ns. The clock check on the clock-tree database also misses:
port registers of the output stream, now south of the lengthened east column,
see the clock up to 0.555 ns after the mean at the slow corner.

6 Next fixes
============

* Repair on the routed database as a scripted ECO stage (resizing the weak
  drivers of long routed nets, hold buffers), then the antenna round with
  room for the diodes.
* Clock buffers that bring the output-stream registers back within 300 ps.
* The grid estimate's VSS drop of 26.50 mV (signoff/pending).
