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

6 Sign-off
==========

signoff run signoff/burst_rx.toml (eight cores) ran on this layout. The table
gives each check's verdict in the order the command printed them.

.. table:: Sign-off of run 006

   ============  =======  =========================================================
   Check         Verdict  Figure or first miss
   ============  =======  =========================================================
   lock          PASS     2 of 2
   design        PASS     14 of 14
   size          PASS     2 of 2
   structure     FAIL     3 constant and 6 unread APB bits not listed [1]_
   bench         PASS     15 of 15
   crossings     PASS     11 of 11
   equiv         PASS     6 of 6, final netlist against the synthesized one
   coverage      PASS     3 of 3
   placement     PASS     3 of 3
   parasitics    PASS     3 of 3
   electrical    FAIL     466 slew and 241 capacitance pins at the slow corner
   slack         FAIL     setup -5.915 ns, hold -0.242 ns, recovery -2.940 ns
   corners       PASS     12 of 12
   antenna       FAIL     423 nets, worst ratio 458 against 200
   grid          PASS     7 of 7
   clocks        FAIL     port skew 0.554 ns against 0.5 ns, clock slew 221.6 ps
   exceptions    PASS     3 of 3
   constrained   PASS     19 of 19
   sdc           PASS     21 of 21
   macros        PASS     11 of 11
   routing       PASS     6 of 6
   power         PASS     4 of 4
   gatesim       PASS     22 of 22
   ir            PASS     2 of 2
   rtl           PASS     6 of 6
   mutants       PASS     28 of 30 and 20 of 20
   lvs           PASS     11 of 11
   drc           -        not finished, 106 violations in its finished parts [2]_
   ============  =======  =========================================================

.. [1] These bits are unused by the register map (interface, sections 3 and
   4). They are now listed under [[allow]] with that reason, and the
   structure check passes on the same layout (signoff run --only structure).

.. [2] The deck runs in parts, one thread each. After about 65 minutes the
   front end, back end, wells and four of the six rule-set parts had
   finished; the other two parts were still running when the session ended,
   so the check has no verdict and goals, faults and record were not reached.
   Apart from the findings below, every finished part reports nothing.
   The finished parts report 64 off-grid TopMetal1 edges where the edge bars
   are cut for the taps at 3W/10 and 7W/10 (921.216 and 2149.504 um are off
   the 5 nm grid), and 42 Slt.c misses on the 32 um Metal5 links and TopMetal1
   inner bars, which need slits above 30 um. The fix, not yet made, is to
   round the taps to the grid in flow/grid.tcl and keep links and bars at
   30 um or less.

The project's own layout checks on the same layout:

.. code-block:: text

   scan shift, final netlist     16 chains, 717 bits each, no mismatch   SCAN SHIFT PASS
   IR at 1.25 x peak             VDD 9.12 mV, VSS 9.90 mV (24 mV)         IR AND CURRENT DENSITY CHECK PASS
   TopMetal2                     0 shapes                                 TOPMETAL2 CHECK PASS
   utilization                   59.89% final, 97.78% with fill           UTILIZATION CHECK PASS
   SRAM clock offset             1.359 to 1.443 ns (1.0 to 1.2 ns)        CLOCK CHECK FAIL
   port registers, slow corner   +0.520 ns (0.300 ns)

7 Next fixes
============

* Taps on the manufacturing grid, and Metal5 links and TopMetal1 bars no
  wider than 30 um (the DRC findings above).

* Repair on the routed database as a scripted ECO stage (resizing the weak
  drivers of long routed nets, hold buffers), then the antenna round with
  room for the diodes.
* Clock buffers that bring the output-stream registers back within 300 ps.
* The grid estimate's VSS drop of 26.50 mV (signoff/pending).
