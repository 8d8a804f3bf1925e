..
   ----------------------------------------------------------------------------
   011_release_build.rst : release build from a clean checkout; its sign-off step refused
   ----------------------------------------------------------------------------

======================================================================
Run 011: release build from a clean checkout, sign-off step refused
======================================================================

1 Purpose
=========

Run 010 passed every own layout check and 27 sign-off checks, and left one
net over its capacitance limit (place29703/X, 300.4 fF against 300 fF), a
stale pending row, the previous run's committed views and three planted
faults that found no supply files. This run is the release build: one
uninterrupted `make signoff` with RELEASE=1 RECORD=1 RUN=011 from a fresh
clone of e7211f4 with an empty build folder, at the 12 threads that
scripts/signoff.sh pins (01:08 to 05:59). It ran the flow to GDS, wrote every
hand-off view, and was to run `signoff run signoff/burst_rx.toml --release --record` and every
own check, and write doc/ir_em.rst and the layout tables of the integration
notes.

Outcome in short: the flow, the views and the supply run passed; the
sign-off command refused the release run at once, since a release run may
not write the record (section 3.4), so this build has no sign-off verdict of
record and release 1.0 is not made. scripts/signoff.sh now refuses
RELEASE=1 with RECORD=1 before the flow starts.

2 Changes since run 010
=======================

* ECO round 2, capacitance margin (069eee2, 5a93205). A net within 5% of its
  capacitance limit on the first round's extraction gets a strong buffer
  beside its driver before repair_design, ahead of the placement estimate.
* Planted faults of the IR check, the IR report and the integration tables
  (0e84168, 224a84a). make signoff runs sign-off's parasitics, power and IR
  checks into build/signoff/supply ahead of the full run and copies the
  files that these faults read to build/supply.
* Synthesis with one job (1be5f03). The stock flow names its two synthesis
  outputs as separate targets of one recipe, so under make signoff's -j2 two
  Yosys runs went side by side on the same files. Run 010 survived it; the
  first attempt of this build failed in synthesis on a half-written memory
  list and was stopped. The netlist is byte-identical to run 010's.
* Views (e7211f4). The committed timing models are the ones that the
  current second ECO round, the final stage and `flow/timing_model.tcl` make
  of run 010's first-round database at 12 threads. The second round's
  buffers moved Liberty entries of run 010's models by up to 101 ps at the
  slow corner (45 entries beyond sign-off's 1% and 0.5 ps), so run 010's
  models could not have equalled this build's. The same round at 6 threads
  wrote a byte-identical database. The abstract is unchanged.
* signoff/pending is empty (4e8b9c7): a release run may leave nothing open,
  and a row with nothing under it fails its check.

While this build ran, the predicted final layout (the second round, final
stage and views made from run 010's first-round database, in a scratch build
folder) was given `signoff run --release` at 10 jobs, beside this build's
first ECO round, so that a failing check would show before this build
reached sign-off. It ended in SIGNOFF PASS. That run is not of record;
only a sign-off run of the release build itself is (section 3.4). This
build's final database is byte-identical to the predicted one.

3 Results
=========

3.1 Flow
--------

Synthesis to the first ECO round repeat run 010's databases byte for byte
(compared file by file through the clock tree). Stage times (from the stage
logs):

.. code-block:: text

   synthesis 208 s, floorplan to scan 23 s, grid 65 s, global placement 613 s,
   detailed placement 71 s, scan chains 85 s, clock tree 590 s,
   clock tree repair 608 s, route repair 720 s, global route 373 s,
   detailed route 2,795 s, ECO round 1 5,351 s, ECO round 2 3,278 s,
   final 245 s, GDS 26 s; flow_to_gds 15,057 s in all (congestion map
   beside, 505 s); views 270 s

   route repair       wire overflow 0; setup -1.587 -> -0.190, hold -0.140 -> +0.050 (func)
   global route       wire overflow 0
   detailed route     0 violations, 409 antenna violations
   ECO round 1        antenna violations 409 -> 16 -> 0; router violations 0

The stage times are longer than run 010's (flow_to_gds 10,733 s) since a
sign-off run on the same layout, written ahead of this build by the same
second round (section 2), ran beside the first ECO round; the databases
are byte-identical to run 010's up to the first ECO round and to that
prediction from there on.

3.2 Second ECO round
--------------------

The second round of the current ECO stage on the first round's extraction
(the first round is run 010's, runs/010):

.. code-block:: text

   setup slack before (ns)                      -0.954
   hold slack before (ns)                       -0.011
   slew misses before                                1
   capacitance misses before                         0
   SRAM clock offset, lowest (ns)       0.989 -> 1.098
   cell ahead of the SRAM branch          sg13g2_buf_1
   SRAM clock pins trimmed                           9
   nets near a capacitance limit buffered            6
   nets over fanout 8 by diodes only                18
   cells added, moved or resized                   104
   antenna violations                                0
   router violations                                 0
   run time                                   55 minutes

The six nets within 5% of their capacitance limit on the first round's
extraction each got a strong buffer beside the driver, net29703 (run 010's
300.4 fF) among them. The setup figure before the round times the functional
mode with scan_en and test_mode free; repair runs with them held.

3.3 Final layout, the flow's own figures
----------------------------------------

The final stage's report, on the final extraction scaled by corner as
sign-off scales it:

.. code-block:: text

   func   slow setup  +0.015 ns   slow hold  +0.187 ns   fast setup  +2.412 ns   fast hold  +0.046 ns
   shift  slow setup  +0.466 ns   slow hold  +0.187 ns   fast setup  +6.282 ns   fast hold  +0.046 ns

Against the sign-off figures of the same layout (the run on the predicted
layout of section 2, not of record), per mode and corner:

.. code-block:: text

                                 final stage   SDC read after    sign-off
                                 report        extraction
   func   setup, slow            +0.015        +0.1389           +0.1389
   func   hold, fast             +0.046        +0.0464           +0.0464
   func   hold, slow             +0.187        +0.1871           +0.1871
   func   recovery, slow         +1.285        +1.2847           +1.2847
   shift  worst max path, slow   +0.466        +0.4657           +0.4661 (recovery;
                                                                 setup +1.532)
   shift  hold, fast             +0.046        +0.0464           +0.0464

The one disagreement beyond 25 ps is the final stage's own func setup figure
(+0.015 ns, s_axis_tvalid to u_input.beat_data[18]). Its cause is the order
in flow/final.tcl: the functional SDC sets its port delays from the mean
register clock arrival at the moment it is read (at_mean_arrival), and the
final stage reads it before its extraction, so the input budgets count from
an arrival without wire parasitics. Read after the extraction, as sign-off
reads it, the same layout and SDC give +0.1389 ns, sign-off's figure, and
every other figure above agrees within 0.4 ps (an OpenROAD session on the
final database of the same second round, at 2 threads). The final stage
writes its database before the timing, so the order changes its report
only; it is left as it is in the release and listed in the README.

3.4 Sign-off
------------

make signoff's sign-off step, `signoff run signoff/burst_rx.toml -j 12
--out build/signoff/burst_rx --record --release`, stopped after 2 s with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with runs/signoff.csv and may not write
it. The three steps that read the sign-off run's files (ir_em, ir_em_report,
integration_notes) then failed for want of them, so doc/ir_em.rst and
doc/integration_tables.rst stay run 010's. The step summary of make signoff:

.. code-block:: text

   flow_to_gds              pass  15057 s
   views                    pass    270 s
   signoff_supply           pass   1138 s
   signoff_run              FAIL      2 s
   ir_em                    FAIL      0 s
   ir_em_report             FAIL      1 s
   integration_notes        FAIL      0 s
   check_views              pass    720 s
   reset_xcheck             pass     71 s
   scan_shift               pass    182 s
   clocks                   pass    275 s
   utilization              pass     11 s
   no_topmetal2             pass      7 s
   four_copies              pass      5 s
   clock_faults             pass    441 s
   scan_shift_faults        pass    203 s
   views_faults             pass    203 s
   13 passed, 4 failed

The predicted layout of section 2, byte-identical to this build's final
database, passed `signoff run --release` (not of record): every check but
frozen and levels (N/A) passes, among them slack 39 of 39 (setup +0.139 ns,
hold +0.046 ns, shift recovery +0.466 ns), electrical 19 of 19 (worst
capacitance 283.1 fF against 300 fF, worst slew 0.5913 ns against
0.5952 ns), clocks 16 of 16 (clock slew 89.4 ps), rebuilt 4 of 4, faults 10
of 10, record 21 of 21 against run 010's runs/signoff.csv, power 89.26 mW,
ir (VSS 8.27 mV, VDD 7.76 mV), drc (590 rules of the main deck; a release
leaves out the extra rules) and lvs (308,713 instances, 108,826 nets, 261
ports). A `signoff run --release` on this build's own folder, started by
hand once the sign-off step had been refused, was stopped unfinished after
7 minutes so that this record could land; it is not a result.

3.5 Own checks
--------------

The own checks that read no sign-off output ran beside the sign-off step and
are of record for this build:

.. code-block:: text

   timing models against the layout   757 arcs each; 0.234 ps slow, 0.153 ps typical,
                                      0.096 ps fast (tolerance 1 ps)
   committed views                    LEF and three models byte-equal to the ones built
   reset X check                      pass; 0 unknown on any control output (52,745 edges)
   scan shift of the final netlist    16 chains, clk chains 652 to 653 flip-flops, no mismatch
   SRAM clock offset (R6)             every SRAM 1.067 to 1.112 ns ahead (slow;
                                      fast 0.503 to 0.560 ns), target 1.0 to 1.2, both modes
   port registers                     +0.2588 ns slow, +0.1751 ns fast, none beyond 0.300
   starting utilization               55.83% (60.19% final)
   nothing on TopMetal2               0 shapes
   four copies                        pass; 6 bad inputs caught
   clock, scan and view faults        each planted fault caught

IR and current density at 1.25 times peak power read the sign-off run's
files and failed for want of them (section 3.4); on run 010's layout they
passed.

4 Diagnosis and next
====================

* Sign-off step: scripts/signoff.sh passed --record with --release, which
  the command refuses. Fixed: a release run passes --release alone and
  compares with the committed runs/signoff.csv (run 010's, which the
  predicted layout's release run matched within 2% on 21 figures), and the
  script refuses RELEASE=1 with RECORD=1 before the flow. The record, if
  renewed, is written by a run of its own (RECORD=1 without RELEASE).
* Synthesis race: fixed before this build (section 2).
* Electrical, rebuilt, faults: met on the predicted layout, which is this
  build's final database; not yet of record.
* Next: `RELEASE=1 RUN=012 make signoff` from a fresh clone of the commit
  with the fixed script. No flow file changed, so it repeats this build's
  layout; without a sign-off run beside it the flow takes about 3 h 20 min
  (run 010's stage times with this second round), and make signoff about
  4 h 45 min.
* Run time: the second ECO round took 55 minutes against run 010's 27, for
  its near-limit buffers and their routing.
* Left as it is: the final stage's own func setup figure (section 3.3),
  and the narrow slew margin at bank 3's write-data pin (0.5913 against
  0.5952 ns).
