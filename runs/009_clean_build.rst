..
   ----------------------------------------------------------------------------
   009_clean_build.rst : clean build at 12 threads, and the ECO fixes
   ----------------------------------------------------------------------------

==============================================
Run 009: clean build at 12 threads
==============================================

1 Purpose
=========

Run 008 was incremental (from run 007's clock tree) and its second ECO round
made the core reset tree late. This run is the first build since run 007 from
a fresh clone with an empty build folder, at one thread count, with the ECO
fixes that run 008's record names: it judges them, and its views are the
ones that a release build must reproduce.

The run is the flow and views part of `make signoff` (`make -j2 gds
congestion` and `make -j5 views`, THREADS=12), followed by the sign-off run
split in two for the session's time: every check but DRC in one run with
--record, and DRC in a run of its own beside it.

2 Changes since run 008
=======================

* ECO stage, repair (5ffbb9e). The antenna diodes of the round before stay;
  nets over Liberty's fanout limit of 8 only through their diodes are held
  (dont-touch) while repair_design runs, since sign-off does not count diodes
  as fanout. The placement estimate is set before the extraction is read, so
  that nets made by repair get a Steiner estimate (0561c1a). On run 008's
  first-round database the repair then inserts 2 buffers in 6 nets instead of
  49 in 34.
* ECO stage, port registers (00d2526). A late port register that moves up one
  level of the clock tree gets a copy of the upper net's driver beside it, fed
  from that driver's input, where the upper net's slew at its leaf buffers is
  over 0.3 ns at the slow corner. In run 008 the input stream's registers
  joined nets driven 860 and 907 um away (0.75 and 0.41 ns at the leaf
  buffers) and read 204 ps of clock slew at the typical corner.
* ECO stage, antennas (5ffbb9e). A third antenna round, which adds diodes over
  three iterations.
* Hold repair (d107c7a, 1bde50c). The column mouth buffers are released from
  dont-touch while hold repair runs, and a repair that still stops with
  RSZ-3009 gives the driver's failing loads a delay cell and starts again
  (section 3.1).
* make signoff (6d69448, df8ce0e): the own checks that read no sign-off output
  run beside the sign-off run, the timing models and mode SDCs in sessions
  side by side, the congestion map beside the later stages; THREADS pinned
  at 12; RELEASE=1 for a release run. A planted fault for port skew
  (port_register_late).

3 Results
=========

3.1 Attempts and stages
-----------------------

The first attempt (5ffbb9e, 14 threads) stopped in the clock tree repair:
repair_timing -hold ended with RSZ-3009 on u_crossbar.g_bank[6].capture_q[23],
whose scan output reaches the reset synchroniser's first stage through a
column mouth buffer. Two attempts at 12 threads stopped at the same place,
with the test ports free (13c8ca7) and with a delay cell as fallback
(d107c7a, RSZ-3017 on colbuf_160/A): the mouth buffers are dont-touch, so
the repair found no load that it could put a buffer ahead of. From 1bde50c
the hold repair releases them while it runs, and the stage passed. Run 008's
clock tree repair had been built before that hold repair met this path.

Synthesis to the clock tree are the first attempt's databases (14 threads,
5ffbb9e), whose flow files are unchanged since; they are byte-identical with
run 007's, which were built at 8 threads (2_5_grid.odb to 4_1_cts.odb, same
MD5). From the clock tree repair on, the stages ran at 12 threads with the
flow files of 1bde50c.

.. code-block:: text

   clock tree repair (483 s)      setup +0.061, hold +0.050; shift setup +0.062, hold +0.050
                                  323 hold buffers, 168 mouth buffers, no net across a column
   route repair (641 s)           wire overflow 0; before repair -1.587 / -0.140,
                                  after repair -0.190 / +0.050; shift +0.427 / +0.050
   global route (363 s)           wire overflow 0; setup -1.565 (every worst path starts at
                                  scan_en, which the stage's report leaves free and sign-off
                                  holds constant in both modes), hold -0.161
   detailed route (2,837 s)       0 violations, 409 antenna violations

On the detailed route's extraction, scaled by corner as sign-off scales it,
with the test ports held low: setup -0.671 ns (SRAM write data: the tracker's
table A A_DIN[54], banks 6 and 7 A_DIN[27]), hold -0.162 ns (scan inputs of
the writer's FIFO and the input stream), shift setup +0.398 ns.

3.2 ECO rounds
--------------

.. code-block:: text

                                                   round 1      round 2
   setup slack before (ns)                          -1.409       -1.464
   hold slack before (ns)                           -0.162       -0.019
   slew misses before                                   38            8
   capacitance misses before                            24            1
   nets over fanout 8 before                            10           19
   SRAM clock offset (ns)                   1.405 -> 1.121            -
   SRAM clock pins trimmed                               6            -
   late port registers moved up                         64            -
   clock buffer clones                                  23            -
   nets over fanout 8 by diodes only                     0           19
   overloaded nets buffered                             31            0
   shift setup slack before (ns)                     0.397        0.492
   cells added, moved or resized                       194           77
   antenna violations                  410 -> 20 -> 1 -> 1  1 -> 1 -> 0
   router violations                                     0            0
   run time                                     86 minutes   55 minutes

The setup figures before each round time the functional mode with scan_en and
test_mode free, and their worst paths start at scan_en, which sign-off holds
constant in both modes; repair runs with them held. In round 1 the 14 input
stream registers that moved up one clock level got a copy of their upper
net's driver beside them (clkbuf_7_1__f_clk_regs_port_0, fed from
clknet_6_0_0_clk_regs; 0.756 ns at that net's leaf buffers), which the clock
fanout split then shared between two copies. The third antenna pass, with
three iterations of diodes, left the last net as it was.

The first round's layout (5_3_eco.odb) was judged by sign-off's slack,
electrical, clocks and antenna checks while the second round ran:

.. code-block:: text

   OPEN  slack        35 of 39 items passed
         setup and recovery pass in both modes at every corner
         hold/func/fast   -0.0190 ns, bank 2 capture_q[63] to bank 3 capture_q[63]/SCD; 5 miss
         hold/func/typ    -0.0040 ns, queue best_mag[15] to event_count[110]/SCD; 1 miss
         (shift the same)
   OPEN  electrical   15 of 19 items passed
         slew/slow        8 SRAM write-data pins, worst bank 3 A_DIN[34] 0.614 ns (0.595)
         capacitance/slow _253007_/Y 302.5 fF (300)
   OPEN  clocks       14 of 16 items passed
         slew/typ         159.72 ps (150) at u_bridge.req_wdata[15]/CLK; 3 of 9882 pins
         (shift the same); port skew passes, worst 0.248 ns (0.5) at the slow corner
   OPEN  antenna      u_crossbar.g_bank[4].capture_q[3] on Metal2 at
                      bank 4 transport_q[3]/D, ratio 329.04 (200)

   SIGNOFF PARTIAL burst_rx (not signed off): 0 passed; open: antenna, slack,
   clocks, electrical; not run: (every other check)

3.3 Second round and final layout
---------------------------------

The second round repaired on the first round's extraction: 19 nets over the
fanout limit only through their diodes were held, repair_design inserted 3
buffers in 5 nets and hold repair 23 buffers, and the router left no
violation. The antenna rounds met one net again and cleared it in the
second pass. The final stage's own figures, on the extraction scaled by
corner:

.. code-block:: text

   func   slow setup  +0.056 ns   slow hold  +0.167 ns   fast setup  +2.456 ns   fast hold  +0.046 ns
   shift  slow setup  +0.491 ns   slow hold  +0.167 ns   fast setup  +6.266 ns   fast hold  +0.046 ns

The views were written in sessions side by side (3 minutes), and the
congestion map beside the flow.

3.4 Sign-off on the final layout
--------------------------------

Every sign-off check but DRC, LVS, power, IR, gate-level simulation, RTL
match, bench, coverage, mutants, crossings, levels, goals and faults, at 12
jobs, with --record:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, grid, macros,
         parasitics, corners, exceptions, constrained, sdc, routing
   FAIL  slack        39 of 40 items passed: every setup, recovery, hold and
                      removal item passes in both modes at every corner; the
                      failed item is the pending row, which nothing fails under
   FAIL  antenna      1 of 2 items passed: no net over the ratio; the failed
                      item is the pending row, which nothing fails under
   OPEN  electrical   15 of 19 items passed
         slew/slow        u_detector.u_accumulator.u_macro/A_DIN[34] 0.5964 ns (0.5952); 1 pin
         capacitance/slow place29703/X 300.4 fF (300); 1 pin
         (shift the same)
   OPEN  clocks       14 of 16 items passed
         slew/typ         159.72 ps (150) at u_bridge.req_wdata[15]/CLK; 3 of 9882 pins
         (shift the same); port skew passes
   FAIL  rebuilt      the committed views are run 008's

   SIGNOFF FAIL burst_rx (not signed off): 14 passed; failed: antenna, slack,
   rebuilt; open: clocks, electrical; not applicable: record; not run: bench,
   coverage, mutants, gatesim, rtl, crossings, frozen, power, ir, drc, lvs,
   levels, goals, faults

The rows of signoff/pending for slack and antenna were removed after this
run. A second sign-off run (bench, coverage, mutants, gate-level simulation,
RTL match, crossings, power, IR, LVS, levels, goals, faults, at 12 jobs,
without --record) had passed these checks when it was stopped at the
session's end, after 20 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  crossings    11 of 11 items passed
   PASS  coverage      3 of  3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants       2 of  2 items passed
   PASS  power         4 of  4 items passed

RTL match, IR, LVS, levels, goals and faults had not finished, and DRC was
not started; their last figures are run 007's.

3.5 Own checks
--------------

Beside the sign-off run: the timing models against the layout pass at every
corner (757 arcs each, largest difference 0.229 ps slow, 0.147 ps typical,
0.096 ps fast, tolerance 1 ps); the reset X check, the scan shift of the
final netlist (16 chains, 717-bit pattern), the starting utilization
(55.83%; 60.18% final), the TopMetal2 check and the four-copies test (40 of
40 taps, 6 bad inputs caught) pass. The clock check fails on the SRAM clock
offset of the west column:

.. code-block:: text

   u_crossbar.g_bank[0..5] A_CLK    0.959 to 0.982 (fast 0.476 to 0.504)   1.0 to 1.2   MISS
   banks 6 and 7, accumulator,
   stores, tables                   1.035 to 1.152                         1.0 to 1.2   pass
   port registers                   +0.2498 slow, +0.1596 fast             0.300        pass

The first round put a sg13g2_dlygate4sd1_1 ahead of the SRAM branch for an
estimated 1.121 ns; routed and extracted, the west branch came out about
0.14 ns later than that estimate.

4 Diagnosis and next
====================

* Setup, recovery and hold: met in sign-off at every corner in both modes.
  The held diode nets and the placement estimate ahead of the extraction
  ended run 008's late reset tree; the second round cleared the first
  round's hold misses (-0.019 ns).
* Antenna: met. The second round's second pass cleared the one net that
  every pass of the first round had left. The third pass now routes such
  nets anew (2472268), which has not run yet.
* Electrical: one SRAM write-data pin 1.2 ps over its slew limit and one net
  0.4 fF over 300 fF, both repaired to the limit on the extraction before
  the last reroute. The ECO rounds' repair_design now keeps a 5% margin on
  slew and capacitance (b2dad56).
* Clock slew at the typical corner: the APB bridge's leaf net
  clknet_3_4_0_u_bridge.hold_clk reaches three registers 900 um from its
  buffer (0.145 ns at the slow corner on the detailed route), and the first
  round's antenna pass put nine diodes on it. Fix committed (b7656ac): the
  first round gives flip-flop clock pins over 0.12 ns of slow-corner slew and
  over 200 um from their buffer a copy of that buffer beside them. On this
  run's detailed-route database it makes 8 copies and the bridge pins read
  0.028 ns on the placement estimate.
* SRAM clock offset: the branch's delay cell is chosen in the first round on
  estimated wires. Next: choose it again in the second round on the
  extraction, where a change of master changes no wire, and trim per SRAM
  from there.
* Run time: synthesis to the detailed route about 95 minutes, the ECO rounds
  86 and 55 minutes, final, GDS and views 8 minutes; with the sign-off run
  (92 minutes in run 007) a clean `make signoff` takes about five and a
  half hours.
* Next: a clean build of the flow files above (run 010). If it passes, its
  views are committed, and the release build, which repeats it at the same
  thread count, compares equal.
