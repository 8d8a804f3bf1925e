..
   ----------------------------------------------------------------------------
   007_make_signoff.rst : grid fixes, the ECO stage and make signoff
   ----------------------------------------------------------------------------

==========================================================
Run 007: grid fixes, the ECO stage and make signoff
==========================================================

1 Purpose
=========

Run 006 left DRC findings in the grid's edge bars and links, 423 antenna
violations that the antenna round could not place diodes for, and timing,
electrical and clock misses after extraction that needed repair on the routed
database. This run fixes the grid, adds that repair as a scripted ECO stage,
and is the first run of make signoff from a clean checkout: a fresh clone with
an empty build folder, from synthesis to GDS, then the full sign-off run and
the project's own layout checks.

The run started at commit d27c184 at eight threads. Three restarts followed
within the same build folder, each rerunning only the stages whose inputs had
changed:

* ef67ac9, before the detailed route began: the detailed-route stage writes
  its own extraction for the ECO stage. On a trial of the ECO stage on run
  006's database, extraction inside the ECO session had changed the wires
  that the router was to keep (49 non-orthogonal wires, DRT-1010).
* 80af9ae, a few minutes into the ECO stage: the ECO route stops after 30
  iterations and the antenna repair after two rounds. On run 006's database
  the ECO route had stood at 14 to 21 violations from its eleventh iteration
  to its thirtieth.
* 304d7da, after the ECO stage ended on 61 overlapping cells (check_placement;
  the stage stops on them): cells resized by repair and the clock trims had
  been locked with the rest, so the detailed placer left them in place. From
  here the ECO stage and everything after it ran at 14 threads.

Synthesis to the detailed route therefore ran at eight threads with the flow
files of 304d7da (the stages before the ECO stage have the same content
there), and the ECO stage, the final stage, the GDS and the sign-off run at
14.

2 Changes
=========

* Grid (flow/grid.tcl): the tap centres are rounded to 10 nm, so the taps and
  the cuts of the outer bars lie on the 5 nm grid (307.07, 921.22, 1535.36,
  2149.50 and 2763.65 um; power.sources follow). Inner bars and Metal5 links
  are at most 30 um wide, the widest wire without a slit (Slt.c). The sizing
  search then takes 18 um straps (16 before) with a 30 um inner bar: the
  flow's model reads VDD 9.72 mV and VSS 9.60 mV at 1.25 times 110 mW.
* ECO stage (flow/eco.tcl, 5_3_eco.odb), on the parasitics that the
  detailed-route stage extracts: the channel fences are removed (they had
  left the antenna diodes no site, DPL-0036), clock mouth buffers take the
  tree's buffer size, a delay cell ahead of the SRAM branch brings it back to
  1.1 ns ahead of the registers, clock buffers over fanout 8 are cloned,
  repair_design, setup and hold repair run with every placed cell locked but
  new and resized ones, the changed nets are routed again, two antenna rounds
  follow, then fill.
* make signoff also writes FastRoute's congestion map by channel and runs the
  sign-off command on the flow's thread count.

3 Global and detailed route
===========================

.. code-block:: text

   CUGR before repair          wire overflow 610, setup -2.357 ns, hold -0.133 ns
   CUGR after repair           setup -0.115 ns, hold -0.072 ns (route_repair.rpt)
   fresh CUGR route            wire overflow 595 (5,617 nets), setup -1.509 ns, hold -0.088 ns
   FastRoute map by channel    6 overflow (Metal3 2, Metal5 4), all in west channel 2
   detailed route              16506 2670 2072 58 15 12 ... 4 8 0: no violation, 47 minutes
   antenna violations          361 after the detailed route

The FastRoute map is make congestion on the clock-tree database, as in run
006 (3 then, in the same channel). Setup on the fresh route is 0.37 ns better
than run 006's and hold 0.31 ns better.

4 ECO stage
===========

flow/eco.tcl on the routed database, 14 threads, 44 minutes
(reports/eco.rpt):

.. code-block:: text

   setup slack before (ns)                  -4.631
   hold slack before (ns)                   -0.073
   slew misses before                          284
   capacitance misses before                   176
   nets over fanout 8 before                    10
   mouth buffers on clock nets resized          14
   SRAM clock offset before (ns)             1.398
   SRAM clock offset after (ns)              1.113
   cell ahead of the SRAM branch        sg13g2_dlygate4sd1_1
   clock buffer clones                          16
   resized cells legalized                     140
   cells added, moved or resized               253
   nets routed again                             0
   antenna violations after repair             368
   antenna violations, round 1                  12
   antenna violations, round 2                   0
   router violations                             0
   antenna violations                            0

repair_design resized 48 cells and put 21 buffers on 209 nets (95 slew and
138 capacitance misses as it counts them); setup repair resized 102 cells and
swapped pins on 36, and stopped at -0.985 ns by its own estimate, in which
new nets carry no wire; hold repair put in 75 buffers. The incremental global
route had already removed the wires of every changed net, so the stage's own
removal found none ("nets routed again" counts only those). The router
reached no violation in each of its three passes (3543 636 528 3 0; 7072 478
293 4 0; 486 20 7 0), and the antenna rounds placed 455 and then 14 diodes.

5 Timing after extraction
=========================

flow/final.tcl on the ECO database (reports/timing_final.rpt):

.. code-block:: text

   slow   max  worst slack   -1.349 ns  total negative    -12.439 ns
   slow   min  worst slack    0.010 ns  total negative      0.000 ns
   fast   max  worst slack    2.464 ns  total negative      0.000 ns
   fast   min  worst slack   -0.085 ns  total negative     -3.113 ns

Setup went from -4.631 ns (TNS -821 ns in run 006) to -1.349 ns (TNS
-12.4 ns). The worst paths run from the crossbar's bank 0 transport register
37 to the scheduler's start cache (cache_bins[85], [21], [53], [117]) and
from the crossbar's bank select to lane 0's sample select: nets that the ECO
repair buffered without wire in its estimate. Hold misses by up to 0.085 ns
at the fast corner on the input stream's beat data into the detector's work
register. Area 3,649,266 um2, 60% of the core.

6 Sign-off
==========

signoff run signoff/burst_rx.toml -j 14 --record, from make signoff, 92
minutes. The table gives each check's verdict in the order the command
printed them.

.. table:: Sign-off of run 007

   ============  =======  =========================================================
   Check         Verdict  Figure or first miss
   ============  =======  =========================================================
   lock          PASS     2 of 2
   design        PASS     14 of 14
   placement     PASS     3 of 3
   bench         PASS     15 of 15
   size          PASS     2 of 2
   structure     PASS     7 of 7
   antenna       FAIL     1 of 2: no antenna miss; the pending row is stale [1]_
   grid          PASS     7 of 7
   coverage      PASS     3 of 3
   equiv         PASS     6 of 6, final netlist against the synthesized one
   macros        PASS     11 of 11
   crossings     PASS     11 of 11
   parasitics    PASS     3 of 3
   electrical    OPEN     7 of 19: 193 slew, 170 capacitance pins at the slow corner
   slack         OPEN     30 of 39: setup -2.278 ns, hold -0.074 ns, recovery -1.407 ns
   corners       PASS     12 of 12
   mutants       PASS     28 of 30 and 20 of 20
   exceptions    PASS     3 of 3
   clocks        OPEN     14 of 16: clock slew 214.06 ps at the typical corner
   constrained   PASS     19 of 19
   sdc           PASS     21 of 21
   gatesim       PASS     22 of 22
   power         PASS     4 of 4
   routing       PASS     6 of 6
   rtl           PASS     6 of 6
   ir            PASS     2 of 2
   lvs           PASS     11 of 11
   drc           FAIL     3 of 4: no violation in any part; the pending row is stale [1]_
   goals         PASS     4 of 4
   ============  =======  =========================================================

.. [1] The command fails a pending row with nothing under it ("nothing fails
   under the pending row ...: remove the row"). Both rows came from run 006
   and are now removed; signoff run --only antenna passes on this layout.
   The DRC parts (front end, back end, wells and six rule-set parts) report
   no item; the command notes that density was not checked and that the
   SRAMs are black boxes, not checked inside.

Its verdict line:

.. code-block:: text

   SIGNOFF FAIL burst_rx (not signed off): 24 passed; failed: antenna, drc;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Slack and electrical, in detail (slow corner unless stated):

.. code-block:: text

   setup     func   -2.2777 ns  u_crossbar.g_bank[0].transport_q[37] to u_scheduler.cache_bins[85]; 95 of 21401 endpoints
   hold      fast   -0.073835 ns u_input.beat_data[55] to u_detector.work_data_q[41]/SCD; 64 of 21395 endpoints
   recovery  func   -0.038744 ns u_core_reset.stage2 to u_tracker.table_b_rdata[8]/RESET_B; 6 of 9882
   recovery  shift  -1.4068 ns  rst_n to u_crossbar.g_bank[5].capture_q[54]/RESET_B; 173 of 9882
   slew      func   193 pins; worst _217555_/A 6.993 ns (2.507)
   capacitance      170 pins; worst _217553_/Y 470.9 fF (300); fast corner: bank 7 A_DOUT[29] 158.7 fF (64)

The project's own layout checks, from the same make signoff:

.. code-block:: text

   reset X check                 0 of 52,745 edges unknown on a control output   RESET XCHECK PASS
   scan shift, final netlist     16 chains, 717 bits each, no mismatch           SCAN SHIFT PASS
   SRAM clock offset             west 1.094 to 1.192 ns, east 1.245 to 1.271 ns  CLOCK CHECK FAIL
   port registers, slow corner   +0.419 ns (0.300 ns), 34 of 330
   utilization                   55.83% start, 59.99% final                      UTILIZATION CHECK PASS
   IR at 1.25 x peak             VDD 8.80 mV, VSS 9.53 mV (24 mV)                 IR AND CURRENT DENSITY CHECK PASS
   TopMetal2                     0 shapes                                        TOPMETAL2 CHECK PASS
   clock check, planted faults   every fault caught                              CLOCK FAULTS PASS
   scan shift, planted faults    every fault found (16 unstitched, chain 7 cut)  pass

make signoff's own summary reads 8 passed, 1 open (the clock check, listed in
signoff/pending) and 1 failed, the sign-off step, on the two stale rows
above.

7 Diagnosis and next fixes
==========================

* Setup and electrical: the ECO repair estimated the nets it created as
  having no wire (EST-0027), so its own setup estimate (-0.985 ns) and the
  extracted result (-1.349 ns; sign-off -2.278 ns with its derates) differ,
  and long nets it buffered still break slew and capacitance. A second ECO
  round on a fresh extraction of the repaired layout, and SRAM read-data
  pins buffered next to the macro (64 fF limit at the fast corner).
* SRAM clock offset: one delay cell ahead of the whole branch centred the
  mean (1.113 ns on the ECO stage's parasitics) but the columns part once the
  trimmed layout is extracted (east 0.15 ns earlier): trim each column
  buffer on its own.
* Output-stream port registers: split_column_nets puts a mouth buffer on an
  upper clock net after the tree is balanced (colbuf_29 and 13 others). Let
  the tree builder see those nets, or leave clock nets out of the split.
* Recovery in shift mode (rst_n to the crossbar through the test-mode
  bypass) is not repaired by the flow, which times the func mode only.
* The last hold misses (64 endpoints, up to 0.074 ns) take the ECO stage's
  hold margin of 0.03 ns; a larger margin in the second round.
