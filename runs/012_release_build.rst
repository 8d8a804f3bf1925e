..
   ----------------------------------------------------------------------------
   012_release_build.rst : release build of release 1.0 from a clean checkout
   ----------------------------------------------------------------------------

======================================================
Run 012: release build of release 1.0
======================================================

1 Purpose
=========

Run 011 built the release layout from a clean checkout, but its sign-off
step was refused, since make signoff passed --record together with
--release (runs/011). scripts/signoff.sh now passes --release alone. This
run is the release build: one uninterrupted `RELEASE=1 RUN=012 make signoff`
from a fresh clone of 486ecd4 with an empty build folder, at the 12 threads
that scripts/signoff.sh pins (06:32 to 11:29, nothing else running on
the machine). It runs the flow to GDS, writes every hand-off view, runs
`signoff run signoff/burst_rx.toml --release` and every own check, and
writes doc/ir_em.rst and the layout tables of the integration notes.

2 Changes since run 011
=======================

No file that the flow or the views read has changed since run 011
(e7211f4). scripts/signoff.sh runs the sign-off step with --release alone
under RELEASE=1, so that it compares its figures with the committed
runs/signoff.csv (written by run 010's --record run), and refuses RELEASE=1
together with RECORD=1 before the flow starts.

3 Results
=========

3.1 Flow
--------

Every database from synthesis to the final stage is byte-identical to run
011's (compared file by file with cmp: floorplan to the second ECO round,
final database). Stage times (from the stage logs):

.. code-block:: text

   synthesis 213 s, floorplan to scan 25 s, grid 58 s, global placement 601 s,
   detailed placement 69 s, scan chains 75 s, clock tree 666 s,
   clock tree repair 687 s, route repair 857 s, global route 481 s,
   detailed route 2,802 s, ECO round 1 3,993 s, ECO round 2 3,278 s,
   final 163 s, GDS 17 s; flow_to_gds 13,989 s in all (congestion map
   beside, 583 s); views 132 s (stage) of the views step

   route repair       wire overflow 0; setup -1.587 -> -0.190, hold -0.140 -> +0.050 (func)
   global route       wire overflow 0
   detailed route     0 violations, 409 antenna violations
   ECO round 1        antenna violations 409 -> 16 -> 0; router violations 0
   ECO round 2        104 cells added, moved or resized (runs/011, section 3.2); antenna and router violations 0

3.2 Global route (R7)
---------------------

The global route that the detailed router follows (after route repair)
ends with no wire overflow:

.. code-block:: text

   Total          3056296        921947           30.17%             0 /  0 /  0
   wire overflow                                 0

The congestion map by channel (flow/congestion.tcl) routes the clock tree
repair's database, before route repair, with 10 congestion iterations. It
reads 5 overflowing edges, 4 in west channel 2 and 1 in west channel 0, and
none over any macro or in the east column; run 011's map is the same. West
channel 2 is where run 007 overflowed (595 CUGR edges). The route of record
is the one after route repair, which clears them, and detailed routing ends
with no violation.

3.3 Flow against sign-off
-------------------------

The final stage's own report gives the same figures as run 011's (the
database is the same), and the comparison with sign-off per mode and corner
of runs/011, section 3.3, holds for this build: with the SDC read after the
extraction the flow's figures equal sign-off's within 0.4 ps; the final
stage's own func setup figure (+0.015 ns) counts input budgets from an
arrival without wire parasitics, since it reads the SDC before its
extraction (listed in the README).

3.4 Sign-off
------------

make signoff's sign-off step, `signoff run signoff/burst_rx.toml -j 12
--out build/signoff/burst_rx --release` (2,492 s), ends in

.. code-block:: text

   SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels

Excerpts of its checks (build/signoff/burst_rx/report.json):

.. code-block:: text

   slack        39 of 39 items: every setup, recovery, hold and removal item
                in both modes at the slow, typical and fast corners
     setup/func/slow       +0.13886 ns  u_crossbar.bank_q[8] to lane 3 select_sample[6]
     recovery/func/slow    +1.2847 ns   core reset to bank 5 capture_q[30]
     recovery/shift/slow   +0.46612 ns  rst_n to bank 5 capture_q[42]
     hold/func/fast        +0.046414 ns sum_new_q[6] to g_sum[2].value_q[63]/SCD
   electrical   19 of 19 items
     capacitance/slow      worst 283.1 fF (at most 300), u_tracker.table_b_rdata[38]/Q
     slew/slow             worst 0.5913 ns (at most 0.5952), bank 3 A_DIN[48]
     capacitance/fast      worst 24.29 fF (at most 64), bank 3 A_DOUT[30]
   clocks       16 of 16 items; clock slew 89.428 ps (at most 150) at the typical
                corner; port skew 0.2588 ns (at most 0.5) at the slow corner
   rebuilt      4 of 4: the committed LEF equals the built one, and 0 entries
                of each of the three models differ
   faults       10 of 10 planted faults of the own checks caught
   record       21 of 21 figures within tolerance of runs/signoff.csv
                (run 010's record): setup 0.13886 against 0.13896 ns, hold
                0.046414 against 0.046419 ns, power 89.262 against 89.265 mW
   power        89.26 mW on test=workload at the typical corner
   ir           VSS 8.27 mV, VDD 7.76 mV at 1.0 x (at most 1.6%)
   drc          590 KLayout rules of the main deck, no marker; the kit's
                extra rules are not run for a release of over 10,000 cells,
                and density is not checked
   lvs          308,713 instances, 108,826 nets and 261 ports compared; no
                open, short or port fault
   mutants      28 of 30 and 20 of 20 caught; survivors 23 and 26 are the two
                flip-flops without a reset listed in the README

The step summary of make signoff:

.. code-block:: text

   flow_to_gds              pass  13989 s
   views                    pass    132 s
   signoff_supply           pass    825 s
   signoff_run              pass   2492 s
   ir_em                    pass    170 s
   ir_em_report             pass     22 s
   integration_notes        pass    186 s
   check_views              pass    801 s
   reset_xcheck             pass     37 s
   scan_shift               pass    119 s
   clocks                   pass    278 s
   utilization              pass     12 s
   no_topmetal2             pass      8 s
   four_copies              pass      6 s
   clock_faults             pass    380 s
   scan_shift_faults        pass    131 s
   views_faults             pass    126 s
   0 open, listed in signoff/pending
   17 passed, 0 failed

3.5 Own checks
--------------

Every own check of make signoff passes on this build's layout:

.. code-block:: text

   IR and current density, 1.25 x peak   VDD 9.70 mV, VSS 10.33 mV (at most 24 mV);
                                         Metal1 0.358 mA/um (at most 0.7), TopMetal1
                                         2.523 mA/um (at most 10.5), every layer and
                                         via under 70% of its LEF limit
   timing models against the layout      757 arcs each; 0.234 ps slow, 0.153 ps typical,
                                         0.096 ps fast (tolerance 1 ps)
   reset X check                         pass; 0 unknown on any control output (52,745 edges)
   scan shift of the final netlist       16 chains, 9,882 flip-flops, clk chains 652 to
                                         653, no mismatch
   SRAM clock offset (R6)                every SRAM 1.067 to 1.112 ns ahead (slow; fast
                                         0.503 to 0.560 ns), target 1.0 to 1.2, both modes
   port registers                        +0.2588 ns slow, +0.1751 ns fast, none beyond 0.300
   starting utilization                  55.83% (60.19% final)
   nothing on TopMetal2                  0 shapes
   four copies                           pass; 6 bad inputs caught
   clock, scan and view faults           each planted fault caught

doc/ir_em.rst and doc/integration_tables.rst are the ones that this build
wrote. The hand-off views are byte-identical to run 011's, apart from the
dates: the GDS differs from run 011's only in the timestamps of its library
and structure headers (270 records, compared record by record), and the SPEF
files only in their DATE line.

4 Diagnosis and next
====================

* Release 1.0 is commit 486ecd4, signed off by this build.
* runs/signoff.csv stays run 010's record: the command refuses --record with
  --release, and a record written from this layout needs a full `signoff
  run --record` of its own (run 010's took 108 minutes), not yet run.
* Left as they are, listed in the README: the final stage's own func setup
  figure (runs/011, section 3.3), the narrow slew margin at bank 3's
  write-data pin (0.5913 against 0.5952 ns), density (not checked by the
  command) and the congestion map's five edges in the west channels before
  route repair (section 3.2).
