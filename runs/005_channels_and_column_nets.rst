..
   ----------------------------------------------------------------------------
   005_channels_and_column_nets.rst : wider channels and nets across a column
   ----------------------------------------------------------------------------

================================================
Run 005: wider channels and nets across a column
================================================

1 Purpose
=========

Run 004 left 10,732 overflow in FastRoute's map by channel and its detailed
route stalled at 32,155 violations. This run widened the channels, kept every
net out of the area over the macros and repaired timing on global-route
parasitics before a second detailed route. The flow is make global-route and
make detail-route at commit e62d9c9, 12 threads up to global route and 9 for
the detailed route.

2 Changes
=========

* Every channel between two macros is 140 um high (burst table 150 um),
  against 100, 80 and 60 um in run 004. The west column stacks to 1,576 um and
  the east column to 1,859 um (flow/macros.tcl).
* A net with loads in two compartments of one macro column gets a buffer at
  the mouth of each compartment that holds its loads, after the tree and after
  each repair (split_column_nets in flow/late.tcl). A clock net gets one at its
  driver's compartment as well.
* Timing is repaired on CUGR parasitics in a stage of its own
  (flow/route_repair.tcl). FastRoute's incremental reroute after CUGR leaves a
  few pins uncovered (GRT-0304), so the repaired netlist is routed again from
  scratch by the global route stage.

.. code-block:: text

   nets across a column before                       106
   buffers at compartment mouths                     168
   nets across a column after                          0

3 Congestion
============

FastRoute's map by channel on the clock-tree database (make congestion, two
threads, 71 minutes) fell from 10,732 to 1,853. The channels are nearly clear.
What is left lies over the soft-bit stores 0 and 3, over bank 7 and in the
central region.

.. code-block:: text

   Total          2786929        992818           35.62%             6 /  9 / 1853

   region                               H overflow V overflow  markers
   west channel 2                              102         38      114
   over u_crossbar.g_bank\[7\].u_bank           33        130      163
   over u_tracker.g_store\[3\].u_store          53        344      372
   over u_tracker.g_store\[0\].u_store         117        321      398
   central and edge strips                       0        451      359

.. table:: Global route, runs 004 and 005

   ==============================  ===========  ===========
   Figure                          Run 004      Run 005
   ==============================  ===========  ===========
   FastRoute map, total overflow   10,732       1,853
   CUGR wire overflow              3,480        1,494
   CUGR nets with overflow         8,962        9,778
   setup, global-route estimate    -6.231 ns    -1.608 ns
   hold, global-route estimate     -1.342 ns    -1.036 ns
   ==============================  ===========  ===========

4 Timing
========

After the tree and repair, with placement parasitics, the design meets
timing at both corners (setup +0.072 ns, hold +0.050 ns), and every SRAM is
clocked 1.078 to 1.159 ns ahead of the mean register arrival. Repair on CUGR
parasitics took setup from -2.671 to -0.744 ns. On the fresh route of the
repaired netlist setup reads -1.608 ns (the combiner's accumulator) and hold
-1.036 ns at the fast corner. The hold misses come from upper clock nets of
the register tree that run far, such as the one below, whose 0.83 pF makes the
branch to bank 2's pipeline gate 1.4 ns late.

.. code-block:: text

     3    0.830    0.051    0.086    0.654 ^ clkbuf_3_0_0_clk/X (sg13g2_buf_16)
     2    0.066    0.072    1.399    2.053 ^ clkbuf_leaf_31_clk/X (sg13g2_buf_16)

That net joins a leaf buffer in the west strip (x = 68 um) and one beside
bank 1 to a driver beside bank 4.

5 Detailed route
================

The detailed route started with the CUGR overflow above and was stopped after
its second iteration, as it was not converging fast enough to finish in the
session. Shorts on Metal4 are again most of it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52160.
   [INFO DRT-0199]   Number of violations = 32508.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Metal Spacing     3015    160    662      0     29
   Short             5212   6894  15902      1    633

The global-route guides show why. Counted over 7.2 um cells, CUGR put almost
no vertical wire on Metal2 and all of it on Metal4, and Metal4 is over its
capacity in the tiles east of the west column between y = 250 and 1,000 um,
where the channels' wires turn north and south. The grid's via stacks from
the Metal1 rails to the TopMetal1 straps were 39 cuts wide, the strap's full
16 um, on every via layer, so their Metal2 and Metal4 pads closed both
vertical layers under each of the 40 straps, a fifth of the vertical tracks
of the core.

.. code-block:: text

   guide cells by layer   Metal2 4,168   Metal3 248,214   Metal4 543,559   Metal5 577,035
   via1_2_16000_440_1_39_410_410   3,515 per net

6 Next fix
==========

The rail stacks are limited to four cuts a via layer
(add_pdn_connect -max_columns 4), which leaves 1.43 um pads and opens the
vertical layers under the straps (run 006). Each rail carries a few
microamps into a strap, so four cuts serve. The long upper clock nets still
need a tree that keeps each branch on its own side of the macros.
