..
   ----------------------------------------------------------------------------
   010_clean_build.rst : make signoff from a clean checkout, SRAM branch retuned
   ----------------------------------------------------------------------------

==============================================================
Run 010: make signoff from a clean checkout at 12 threads
==============================================================

1 Purpose
=========

Run 009 left three items open on its final layout: the clock slew of three
APB bridge registers at the typical corner, one SRAM write-data pin and one
net over their electrical limits, and the SRAM clock offset of the west
column. This run judges the fixes for all three in one uninterrupted
`make signoff` (RECORD=1 RUN=010) from a fresh clone of 7545666 with an
empty build folder, at the 12 threads that scripts/signoff.sh pins: the
flow, the views, the full sign-off run with --record, and every own check.

2 Changes since run 009
=======================

* ECO round 1, far clock pins (b7656ac). A flip-flop clock pin with over
  0.12 ns of slew at the slow corner and over 200 um from its buffer gets a
  copy of that buffer beside it, fed from the buffer's input.
* ECO rounds, repair margins (b2dad56). repair_design keeps 5% on slew and
  capacitance.
* ECO rounds, antennas (2472268). Three passes of one iteration of diodes;
  before the third, the nets still over the ratio lose their wires and are
  routed anew.
* ECO round 2, SRAM clock (7545666). The delay cell ahead of the SRAM branch
  is chosen again on the first round's extraction: of the five candidates,
  those that leave every SRAM at least 1.03 ns ahead of the mean register
  arrival are preferred, and among them the one with the fewest SRAMs over
  1.17 ns. Each pin trim of the first round is chosen again, and an SRAM
  still over 1.17 ns gets one, all aimed at 1.10 ns. On run 009's first-round
  database this put every SRAM 1.061 to 1.148 ns ahead (run 009 final: west
  column 0.959 to 0.982 ns).

3 Results
=========

3.1 Flow
--------

Synthesis to the clock tree repeat run 009's databases. Stage times (from
the stage logs):

.. code-block:: text

   synthesis 175 s, floorplan to scan 73 s, grid 54 s, global placement 440 s,
   detailed placement 60 s, scan chains 80 s, clock tree 611 s,
   clock tree repair 496 s, route repair 623 s, global route 353 s,
   detailed route 2,361 s, ECO round 1 3,648 s, ECO round 2 1,630 s,
   final 161 s, GDS 16 s; flow_to_gds 10,733 s in all (congestion map beside)

   route repair       wire overflow 0; setup -1.587 -> -0.190, hold -0.140 -> +0.050
                      (func); shift +0.427 / +0.050
   global route       wire overflow 0
   detailed route     0 violations, 409 antenna violations

3.2 ECO rounds
--------------

.. code-block:: text

                                                   round 1      round 2
   setup slack before (ns)                          -1.409       -0.954
   hold slack before (ns)                           -0.162       -0.011
   slew misses before                                   38            1
   capacitance misses before                            24            0
   nets over fanout 8 before                            10           18
   SRAM clock offset (ns)                   1.405 -> 1.121   lowest 0.989 -> 1.098
   cell ahead of the SRAM branch              dlygate4sd1_1        buf_1
   SRAM clock pins trimmed                               6            9
   late port registers moved up                         64            -
   clock buffer clones                                  23            -
   copies beside far clock pins                          4            -
   nets over fanout 8 by diodes only                     0           18
   overloaded nets buffered                             23            0
   shift setup slack before (ns)                     0.401        0.465
   cells added, moved or resized                       214           98
   antenna violations                    409 -> 16 -> 0            0
   router violations                                     0            0
   run time                                     61 minutes   27 minutes

The setup figures before each round time the functional mode with scan_en and
test_mode free; repair runs with them held. Round 1 gave four far clock
groups a copy of their buffer: the three APB bridge registers of run 009
(clknet_3_4_0_u_bridge.hold_clk), one pin of clknet_leaf_32_clk and two
groups of three of the tracker's request clock. Round 2's branch choice, on
the first round's extraction:

.. code-block:: text

   cell ahead of the branch   lowest   highest   SRAMs over 1.17 ns
   sg13g2_buf_1                1.098     1.288     9
   sg13g2_buf_2                1.141     1.331     9
   sg13g2_dlygate4sd1_1        0.989     1.179     2   (round 1's cell)
   sg13g2_dlygate4sd2_1        0.905     1.095     0
   sg13g2_dlygate4sd3_1        0.597     0.787     0

buf_1 stayed, and the nine SRAMs over 1.17 ns got (or kept) a pin trim,
each landing 1.086 to 1.104 ns ahead.

3.3 Final layout, the flow's own figures
----------------------------------------

On the final extraction, scaled by corner as sign-off scales it:

.. code-block:: text

   func   slow setup  +0.015 ns   slow hold  +0.187 ns   fast setup  +2.413 ns   fast hold  +0.046 ns
   shift  slow setup  +0.466 ns   slow hold  +0.187 ns   fast setup  +6.282 ns   fast hold  +0.046 ns

The flow's worst func setup path is an input port path (s_axis_tvalid to
u_input.beat_data[18], +0.015 ns), which the flow times from its own port
delays; sign-off times port paths from the budgets of its SDC, relative to
the mean register arrival, and its worst func setup is +0.139 ns on a
register path. On the worst recovery path (core reset to bank 5
capture_q[30]) both read +1.285 ns.

3.4 Sign-off on the final layout
--------------------------------

The full `signoff run signoff/burst_rx.toml -j 12 --record` (6,503 s, DRC
the longest at 6,289 s):

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, antenna, grid,
         crossings, equiv, macros, coverage, parasitics, slack, corners,
         exceptions, constrained, sdc, gatesim, power, mutants, routing, rtl,
         ir, lvs, drc, goals
   PASS  slack        39 of 39 items: every setup, recovery, hold and removal
                      item in both modes at every corner
         setup/func/slow      +0.139 ns  bank_q[8] to lane 3 select_sample[6]
         recovery/func/slow   +1.285 ns  core reset to bank 5 capture_q[30]
         hold/func/fast       +0.046 ns
   OPEN  electrical   17 of 19 items passed
         capacitance/slow place29703/X 300.4 fF (300); 1 pin, in both modes
         slew/slow        0 pins over; worst bank 3 A_DIN[48] 0.5913 ns (0.5952)
   FAIL  clocks       16 of 17 items passed: every item passes (clock slew at
                      the typical corner 89.4 ps against 150 ps; port skew
                      0.259 ns against 0.5 ns); the failed item is the pending
                      row, which nothing fails under
   FAIL  rebuilt      the committed views are run 009's
   ERROR faults       7 of 10 items passed; ir_load_tripled, weak_vss_grid and
                      chip_grid_wide_pitch: the clean copy lacks
                      build/signoff/burst_rx/ir and report.json, which this
                      same run was writing
   PASS  power        89.27 mW on the workload (typical corner)
   PASS  ir           VSS 8.27 mV, VDD 7.76 mV at 1.0 x (at most 1.6%)
   PASS  drc          3 of 3 items (density not checked)

   SIGNOFF FAIL burst_rx (not signed off): 27 passed; failed: clocks,
   rebuilt, faults; open: electrical; not applicable: frozen, levels, record

The recorded figures (runs/signoff.csv): setup slack +0.138962 ns, hold
slack +0.046419 ns, power 89.265 mW, wire length 6,682,690 um, cell area
1,609,180 um2.

3.5 Own checks
--------------

Every own check of `make signoff` passed (15 of 16 steps; the failed one is
the sign-off run):

.. code-block:: text

   timing models against the layout   757 arcs each; 0.225 ps slow, 0.148 ps typical,
                                      0.096 ps fast (tolerance 1 ps)
   reset X check                      pass
   scan shift of the final netlist    16 chains, 9,882 flip-flops, no mismatch
   SRAM clock offset (R6)             every SRAM 1.067 to 1.112 ns ahead (slow;
                                      fast 0.503 to 0.560 ns), target 1.0 to 1.2
   port registers                     +0.2587 ns slow, +0.1750 ns fast, 0 of 330 beyond 0.300
   starting utilization               55.83% (60.19% final)
   IR and current density, 1.25 x     VSS 10.33 mV, VDD 9.70 mV (24 mV); worst layer
                                      Metal1 35.8% of its limit
   nothing on TopMetal2               0 shapes
   four copies                        pass; 6 bad inputs caught
   clock, scan and view faults        each planted fault caught

doc/ir_em.rst and the layout tables of doc/integration.rst
(doc/integration_tables.rst) are this run's, as make signoff wrote them.

4 Diagnosis and next
====================

* SRAM clock offset (R6): met. Choosing the branch cell again on the first
  round's extraction moved the lowest SRAM from 0.989 to 1.098 ns there; the
  final layout reads 1.067 to 1.112 ns.
* Clock slew at the typical corner: met (89.4 ps). The copies beside far
  clock pins took the APB bridge registers off their 900 um leaf net.
* Slack and antenna: met, in both modes at every corner. The flow's own
  worst setup, +0.015 ns on an input port path, is pessimistic against
  sign-off's port budgets; on register and recovery paths the two agree
  (recovery +1.285 ns both; hold +0.046 ns both).
* Electrical: net29703 is a buf_1 on 1,170 um of wire from placement's
  buffering, 300.4 fF against 300 fF on the extraction. repair_design's 5%
  margin applies to its Steiner estimate, which reads the net lighter than
  the router laid it. Fix (069eee2, 5a93205): in the second ECO round, a net
  within 5% of its capacitance limit on the extraction gets a strong buffer
  beside its driver before repair_design. On this run's first-round database
  it finds 6 nets, net29703 among them (the first version made its edits
  after the placement estimate was set, and repair_design stopped with
  EST-0104). The second round of 5a93205, run on this run's first-round
  database (8 threads, outside make signoff), left 0 router and 0 antenna
  violations, and on its extraction no pin over a slew or capacitance limit
  (worst capacitance u_tracker.table_b_rdata[38] at 280 fF against 300 fF;
  net29703 10 fF), setup +0.015 ns and hold +0.046 ns as before. Sign-off has
  not judged that layout.
* Faults: the fault entries of the IR check, the IR report and the
  integration tables read sign-off files from build/signoff/burst_rx. The
  faults check copies a sign-off output folder (one marked by a .signoff
  file) with its report.json alone, whatever needs lists, as a probe of the
  copy showed. make signoff now runs parasitics, power and IR ahead of the
  full run and copies the files that these entries read to build/supply, a
  plain folder, which the three entries read. On run 010's layout, with
  build/supply copied in that way from a run of parasitics, power and IR
  (784 s), `signoff run --only faults` passes 10 of 10 planted faults
  (503 s).
* Rebuilt: the views of this run are committed. A release build repeats
  the first ECO round exactly; whether the second round's new buffers change
  a view is for the next clean build to show.
* Run time: flow to GDS 10,733 s, views 139 s, sign-off 6,503 s; make signoff
  4 h 57 min in all (17:54 to 22:51).
