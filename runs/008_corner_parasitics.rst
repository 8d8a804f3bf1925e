..
   ----------------------------------------------------------------------------
   008_corner_parasitics.rst : corner parasitics, FastRoute and two ECO rounds
   ----------------------------------------------------------------------------

==============================================================
Run 008: corner parasitics, FastRoute and two ECO rounds
==============================================================

1 Purpose
=========

Run 007 left setup, hold, recovery, electrical and clock misses after
extraction, and the flow's own final figures did not predict sign-off's
(setup -1.349 ns in the flow against -2.278 ns in sign-off). The correlation
study on run 007's databases (runs/correlation_007.rst) found three causes:
the flow read its extraction unscaled at both corners while sign-off scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one, the
platform's wire model gives Metal5 half its extracted capacitance, and CUGR's
guides took hundreds of nets round the west column and back. This run fixes
the flow at those causes and restarts from the clock tree stage's database of
run 007.

The run is incremental: synthesis to the clock tree (4_1_cts.odb) are run
007's files, whose flow scripts are unchanged; the stages from the clock tree
repair to the detailed route ran at 12 threads and the ECO rounds onward at
14, in one build folder. It is therefore not the clean, single-thread-count
run that closes the block; that run comes once the figures below meet.

2 Changes
=========

* Corner parasitics (flow/repair.tcl). The estimates use a wire model fitted
  to run 007's extraction (Metal2 to Metal5, 20 ohm vias, average signal and
  clock wires; scripts/wire_model_fit.py) with capacitance scaled by 1.12 at
  the slow corner and 0.88 at the fast one. The detailed-route, ECO and final
  stages extract as sign-off extracts and read a capacitance-scaled copy of
  the SPEF at each corner. On run 007 this reproduces sign-off's -2.278 ns
  exactly; the flow's unscaled SPEF had been byte-identical to sign-off's
  typical one. In this run the stages before the ECO stage estimated with the
  platform's model scaled by corner, and the fitted model came with the ECO
  stage (section 3).
* FastRoute for the real global route (route_repair.tcl, global_route.tcl).
  CUGR's guides on run 007 exceeded the pin box of 504 nets by over 200 um,
  up to 1,690 um; the worst setup path's o21ai_1 net (343 um between its
  pins) was laid 2,429 um out to the west strip and back, which gave it
  471 fF and 5.15 ns. FastRoute's guides on this run exceed the pin box of
  65 nets by over 200 um, at most 685 um, with no overflow.
* Shift mode in every repair stage. After the functional repair, the shift
  constraints are read over the functional ones (which reproduces sign-off's
  shift figures exactly on run 007) and setup, recovery and hold are repaired
  again. Timing repair in the functional mode holds scan_en and test_mode low
  as sign-off does; repair_design still sees them free, so their nets keep
  buffer trees.
* SRAM read data: a read-data net whose loads lie over 100 um from the pin
  gets a sg13g2_buf_4 beside the pin after the clock tree (690 of 960 nets).
* ECO stage in two rounds (5_3_eco.odb, 5_4_eco.odb), the second on the
  first round's extraction. Round one also trims any SRAM still over 1.18 ns
  ahead of the registers with a cell of its own, moves port registers over
  0.26 ns after the mean up one level of the clock tree, and gives every net
  still over its slew or capacitance limit after repair_design a sg13g2_buf_8
  beside its driver (repair_design buffers by the Steiner estimate and had
  left the detoured nets of run 007). Hold repair keeps a 0.05 ns margin
  (0.03 before).
* The floorplan-stage grid estimate reads the kit's resistances and no
  Liberty and spreads the workload's measured power (runs/grid_estimate_007.rst).

3 Results
=========

The stages ran with the flow files of these commits:

.. table:: Flow files by stage

   ==================================  =======  =======  ===============================
   Stages                              Commit   Threads  Note
   ==================================  =======  =======  ===============================
   synthesis to the clock tree         304d7da  8        run 007's databases
   clock tree repair to global route   91e524e  12       platform wire model by corner
   detailed route                      134ebc5  12
   ECO rounds 1 and 2, final, GDS      5f90ff0  14       fitted wire model by corner
   ==================================  =======  =======  ===============================


3.1 Clock tree repair to the detailed route
-------------------------------------------

The stages before the ECO ran with the flow files of 91e524e (corner
capacitance scaling on the platform's wire model, shift repair, FastRoute,
SRAM read-data buffers); the fitted wire model, the held test ports and the
ECO changes came in later commits, as the table above says. Figures
are at the slow corner for setup and the fast corner for hold, in the
functional mode with scan_en and test_mode free unless marked shift:

.. code-block:: text

   clock tree repair (placement)   setup +0.050, hold +0.050; shift setup +0.054, hold +0.050
                                   690 SRAM read-data nets buffered, 169 mouth buffers
   repair on FastRoute parasitics  wire overflow 0; before repair -1.147 / -0.377,
                                   after repair -2.392 / +0.036; shift +0.457 / +0.036
   fresh FastRoute route           wire overflow 0, setup -0.297, hold -0.467;
                                   shift setup +0.411, hold -0.408 (slow) and -0.467 (fast)
   detailed route                  0 violations, 425 antenna violations, 54 minutes at 12 threads

The -2.392 ns after repair on global-route parasitics is a path from scan_en
into an SRAM's enable, which no sign-off mode times (scan_en is constant in
both). Repair had timed it with the port free, put a 0.9 ns hold cell on the
scan_en tree and could not then meet setup. From 134ebc5 timing repair holds
scan_en and test_mode low in the functional mode, as sign-off does; the stage
ran before that commit. On the fresh route the functional setup miss is
-0.297 ns against -1.509 ns in run 007.

FastRoute's guides exceed the pin box of 65 nets by more than 200 um (at most
685 um); CUGR's guides in run 007 did so on 504 nets (up to 1,690 um). After
the detailed route, on sign-off's parasitics, the layout read setup
-0.486 ns, 19 slew and 27 capacitance misses, against -5.885 ns, 468 and 262
in run 007 (the same measure).

3.2 ECO rounds
--------------

The first round stopped once at its very end, after 59 minutes: the antenna
loop reused the variable that names the round, so the stage looked for the
report of round 2 and failed, and make removed the written database. The
loop variable was renamed (5f90ff0) and the round ran again at 14
threads. In between, the stage stamps from the clock tree repair on had been
rewritten with the later flow files, so the restart named those databases
with make -o to keep them. Both attempts gave the same figures.

.. code-block:: text

                                         round 1     round 2
   setup slack before (ns)                -0.486      -0.187
   hold slack before (ns)                 -0.131      -0.005
   slew misses before                         19           1
   capacitance misses before                  27           5
   nets over fanout 8 before                  10          28
   SRAM clock offset (ns)          1.403 -> 1.118           -
   SRAM clock pins trimmed                     7           -
   late port registers moved up               65           -
   clock buffer clones                        24           -
   overloaded nets buffered                   30           5
   shift setup slack before (ns)           1.309       1.080
   cells added, moved or resized             180         199
   antenna violations            422 -> 22 -> 5  10 -> 1 -> 1
   router violations                           0           0
   run time                           62 minutes  52 minutes

3.3 Final layout
----------------

The final stage's own figures, on the extraction scaled as sign-off scales
it, in each mode:

.. code-block:: text

   func   slow setup  -1.635 ns (TNS -255.3)   fast hold  +0.040 ns
   shift  slow setup  -2.076 ns (TNS -457.1)   fast hold  +0.040 ns

The second round made setup worse. The first round's antenna diodes put 28
nets over Liberty's fanout limit of 8, among them branches of the core reset
tree, and repair_design split them with sg13g2_buf_1 fanout buffers. The
stage reads only the extracted SPEF, so the new nets had no wire at all
(EST-0027) and a single buf_1 looked enough; routed, fanout40913 drives
451 fF with a 2.84 ns slew, and the reset reaches the crossbar's capture
registers 1.6 ns late for recovery (shift: rst_n through the test-mode
bypass, 2.1 ns). The figures before the second round (-0.187 ns setup,
-0.005 ns hold) are the best this run reached.

Next fix: the ECO stage sets the placement estimate as the parasitics source
before it reads the extraction, so that nets that repair creates get a
Steiner estimate instead of none, and counts the antenna diodes out of the
fanout that it repairs. The stages before the ECO then run again from the
clock tree repair with 134ebc5's held test ports.

3.4 Sign-off checks on the final layout
---------------------------------------

The final layout was judged by a subset of the sign-off run, at ten jobs
(signoff run --only, with --record for those checks):

.. code-block:: text

   PASS  lock, design, size, placement, structure, equiv, grid, macros,
         parasitics, corners, exceptions, constrained, sdc, routing
   OPEN  slack        35 of 39 items passed
         recovery/func/slow  -1.6352 ns, u_core_reset.stage2 to bank 2 capture_q[23]; 337 of 9882 miss
         setup/func/slow     -0.0994 ns, combiner add_lane[0] to accumulator[68]; 2 miss
         recovery/shift/slow -2.0752 ns, rst_n to bank 2 capture_q[23]; 466 miss
         setup/shift/slow    -1.7425 ns, rst_n to ANTENNA_421/A; 8 miss
   OPEN  electrical   11 of 19 items passed
         slew/slow           8 pins, worst place30978/A 2.909 ns (2.507)
         capacitance/slow    2 pins, fanout40913/X 450.6 fF, wire40920/X 333.3 fF (300)
   OPEN  clocks       14 of 16 items passed
         slew/typ            204.23 ps (150) at u_input.beat_data[38]/CLK; 9 of 9882 pins
   FAIL  antenna      _015935_ on Metal2 at colbuf_59/A, ratio 334.40 (200)
   ERROR goals        3 of 5; search_fill_cycles and bench_lanes need the
                      bench's figures, which this subset did not measure

   SIGNOFF FAIL burst_rx (not signed off): 14 passed; failed: antenna, goals;
   open: slack, clocks, electrical

Hold passes at every corner in both modes, and port skew passes. The misses
of slack and electrical lie on the reset tree of section 3.3, except the
combiner's two setup endpoints. Not run on this layout, for lack of time in
the session: bench, coverage, mutants, gate-level simulation, RTL match,
crossings, power, IR, DRC, LVS and faults. Their last figures are run 007's.

The flow's final figures and sign-off's, by mode and corner (worst setup or
recovery, and worst hold, in ns):

.. table:: Flow against sign-off

   =====  ======  ===============  ===============  ==============  ==============
   Mode   Corner  Setup, flow      Setup, sign-off  Hold, flow      Hold, sign-off
   =====  ======  ===============  ===============  ==============  ==============
   func   slow    -1.635           -1.6352          +0.166          +0.1663
   func   fast    +2.474           +2.5654          +0.040          +0.0402
   shift  slow    -2.076           -2.0752          +0.166          +0.1663
   shift  fast    +5.497           +5.4972          +0.040          +0.0402
   =====  ======  ===============  ===============  ==============  ==============

Every binding figure agrees within 1 ps. The fast corner's setup differs by
91 ps in the functional mode, on paths with over 2 ns to spare.

3.5 Own checks
--------------

On the final layout: the clock check passes in both modes (SRAM clock pins
1.008 to 1.155 ns ahead of the mean register arrival, port registers at most
+0.231 ns at the slow corner and +0.162 ns at the fast one), and so do the
scan shift of the final netlist, the starting utilization and the TopMetal2
check. make views wrote every view, the committed LEF and models were replaced
by these and sign-off's rebuilt check passes on them, and the four-copies test
passes on the new abstract (40 of 40 taps, TM2.bR 6.000 um). make check-views
passes at every corner (757 arcs each, largest difference 0.228 ps slow, 0.147
ps typical, 0.098 ps fast, tolerance 1 ps). The FastRoute map by channel on
the clock tree repair's database reads no overflow in any of its 30 regions
(R7). Its run on this build had first read run 007's six markers from a copied
reports folder, since FastRoute writes no marker file when nothing overflows;
the stage now removes the old file first (1463291). runs/signoff.csv holds
this run's figures for the checks above and run 007's for the rest (bench,
power).

4 Next
======

* ECO stage (0561c1a, not yet run through a whole round): the diodes of the
  round before are removed ahead of repair and placed again by the antenna
  passes, and the placement estimate is set before the extraction is read,
  so that nets made by repair are estimated. On this run's first-round
  database the stage's repair_design then inserts 2 buffers in 6 nets
  instead of 49 in 34, with no fanout miss.
* Clock slew at the typical corner on the input stream's registers, which
  moved up one level of the tree in the first round.
* The remaining antenna net, and the combiner's two setup endpoints.
* A clean make signoff at one thread count, with the full sign-off run.
