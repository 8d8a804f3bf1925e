..
   ----------------------------------------------------------------------------
   016_release_1_1_release_build.rst : release build of release 1.1
   ----------------------------------------------------------------------------

=====================================
Run 016: release build of release 1.1
=====================================

1 Purpose
=========

Run 015 wrote runs/signoff.csv from release 1.1's layout with ``signoff run
--record`` (runs/015). This run is the release build: one uninterrupted
``RELEASE=1 RUN=016 make signoff`` from a fresh clone of 9afb64d with an
empty build folder, at the 12 threads that scripts/signoff.sh pins (01:25 to
05:22, nothing else running on the machine), with the lock folder in place
beside the clone. It ran the flow to GDS, wrote every hand-off view, ran
``signoff run signoff/burst_rx.toml --release``, which compares its figures
with the committed record, and every own check, and wrote doc/ir_em.rst and
the layout tables of the integration notes.

2 Changes since run 015
=======================

9afb64d holds run 015's record: runs/signoff.csv, the LEF and Liberty views,
doc/ir_em.rst and the integration tables were committed in 0c03632, and
9afb64d adds one paragraph to run 015's record. No file that the flow, the
views or the checks read differs from e052362, with whose files every stage
of run 015's build folder was made: ``git diff e052362 9afb64d`` touches
only the README, doc/, runs/ and the committed views, which the flow writes
and the sign-off run compares.

3 Results
=========

3.1 Flow
--------

Every database from synthesis to the final stage is byte-identical to run
015's build folder (compared file by file with cmp as each stage finished:
floorplan to grid, global and detailed placement, scan chains, clock tree
and its repair, route repair, global route, detailed route, both ECO
rounds, 6_final.odb, the final netlist and DEF). The SPEF files of the
stages and of the views differ only in their DATE line; the GDS (12,403,285
records) differs only in the timestamps of its library and structure
headers (272 records, compared record by record); the LEF abstract, both
netlists, the three timing models and the two mode SDCs are byte-identical,
and so is the final stage's layout picture (runs/layout_015.png).

Stage times (from the stage logs):

.. code-block:: text

   synthesis 183 s, floorplan to scan 21 s, grid 58 s, global placement 402 s,
   detailed placement 60 s, scan chains 77 s, clock tree 602 s,
   clock tree repair 469 s, route repair 597 s, global route 256 s,
   detailed route 2,319 s, ECO round 1 3,464 s, ECO round 2 2,137 s,
   final 153 s, GDS 15 s; flow_to_gds 10,808 s in all (congestion map
   beside, 161 s)

The final stage's own report, with the SDC read after its extraction,
equals run 015's:

.. code-block:: text

   func   slow max +0.051 ns   slow min +0.141 ns   fast min +0.049 ns
   shift  slow max +0.495 ns   slow min +0.141 ns   fast min +0.049 ns

3.2 Sign-off
------------

make signoff's sign-off step, ``signoff run signoff/burst_rx.toml -j 12
--out build/signoff/burst_rx --release`` (2,227 s), ends in

.. code-block:: text

   SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels

The lock check passes (2 of 2 items: no locked file missing or changed).
The record check passes 21 of 21 items: every recorded figure of
runs/signoff.csv was measured again and lies within its tolerance, and each
equals the record to the figure that the file holds:

.. code-block:: text

   setup_slack_ns      0.051078, recorded as 0.051078
   hold_slack_ns       0.048957, recorded as 0.048957
   power_mw            89.46, recorded as 89.46
   synth_cells         1.6535e+05, recorded as 1.6535e+05
   cell_area_um2       1.6238e+06, recorded as 1.6238e+06
   wire_length_um      6.7883e+06, recorded as 6.7883e+06
   timed_endpoints     62690, recorded as 62690
   excepted_endpoints  40976, recorded as 40976
   bench_cycles        45710, recorded as 45710
   search_fill_cycles  21, recorded as 21

Of the 100 figures in the sign-off report (report.json), 99 equal run 015's
exactly; the one that differs is the RTL simulation time (27.8 s against
36.8 s, measured beside a flow run in run 015). Excerpts:

.. code-block:: text

   slack        39 of 39 items; setup +0.0511 ns (m_axis_tready to
                u_output.skid_data[8]), hold +0.0490 ns at the fast corner
   electrical   19 of 19 items; capacitance 297.6 of 300 fF (place29760/X),
                slew 0.5765 of 0.5952 ns (tracker store 0 A_BM[15]) at the
                slow corner; SRAM read data 23.25 of 64 fF at the fast corner
   clocks       16 of 16 items; clock slew 82.154 ps (at most 150) at the
                typical corner; port skew 0.22861 ns (at most 0.5) at the
                slow corner
   rebuilt      4 of 4: the committed LEF equals the built one, and 0 entries
                of each of the three models differ
   power        89.46 mW on test=workload at the typical corner
   ir           VSS 6.91 mV, VDD 7.11 mV at 1.0 x (at most 1.6%)
   drc          590 KLayout rules of the main deck, no marker; the kit's
                extra rules are not run for a release of over 10,000 cells
                (run 015's record run ran 862 rules on the same layout, no
                marker), and density is not checked
   lvs          309,639 instances, 110,770 nets and 261 ports compared; no
                open, short or port fault
   mutants      28 of 30 and 20 of 20 caught; the survivors are the two
                flip-flops without a reset listed in the README
   faults       10 of 10 planted faults of the own checks caught

The step summary of make signoff:

.. code-block:: text

   flow_to_gds              pass  10808 s
   views                    pass    149 s
   signoff_supply           pass    792 s
   signoff_run              pass   2227 s
   ir_em                    pass    138 s
   ir_em_report             pass     18 s
   integration_notes        pass    132 s
   check_views              pass    795 s
   reset_xcheck             pass     50 s
   scan_shift               pass    121 s
   clocks                   pass    204 s
   utilization              pass      8 s
   no_topmetal2             pass      5 s
   four_copies              pass      4 s
   clock_faults             pass    350 s
   scan_shift_faults        pass    151 s
   views_faults             pass    133 s
   0 open, listed in signoff/pending
   17 passed, 0 failed

3.3 Own checks
--------------

Every own check of make signoff passes on this build's layout, with run
015's figures:

.. code-block:: text

   IR and current density, 1.25 x peak   VDD 8.89 mV, VSS 8.64 mV (at most 24 mV);
                                         Metal1 0.2983 mA/um (at most 0.7),
                                         TopMetal1 2.5552 mA/um (at most 10.5)
   timing models against the layout      757 arcs each; 0.229 ps slow, 0.152 ps
                                         typical, 0.107 ps fast (tolerance 1 ps)
   reset X check                         pass
   scan shift of the final netlist       16 chains, 10,111 flip-flops, clk chains
                                         668 to 669, no mismatch
   SRAM clock offset (R6)                every SRAM 1.073 to 1.138 ns ahead (slow;
                                         fast 0.508 to 0.539 ns), both modes
   port registers                        +0.2286 ns slow, +0.1636 ns fast, none
                                         beyond 0.300
   utilization                           56.08% starting, 60.43% final
   nothing on TopMetal2                  0 shapes
   four copies                           40 of 40 taps joined, 480 TopVia2 cuts;
                                         6 bad inputs caught
   clock, scan and view faults           each planted fault caught

doc/ir_em.rst and doc/integration_tables.rst are the ones that this build
wrote; they differ from run 015's only in the run they name.

4 Result
========

Release 1.1 is commit 9afb64d, signed off by this build: a fresh clone with
an empty build folder repeats run 015's layout byte for byte and ends in
SIGNOFF PASS of ``signoff run --release`` against the record written from
that layout, with every own layout check passing. The commits after 9afb64d
hold this record and documents; they change no file that the build reads.
