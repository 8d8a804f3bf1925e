# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Routed burst_rx, run 010](runs/layout_010.png)

The picture shows the routed layout of run 010 (power nets hidden): the
spectrogram banks 0 to 5 and the detector's accumulator in the west column,
the soft-bit store, burst table and banks 6 and 7 in the east column, and the
logic between and around them.

## Status

The block is not signed off, and release 1.0 is not made. The RTL is frozen
(below).

Run 011 (runs/011) was the release build: `make signoff` with RELEASE=1
from a fresh clone of e7211f4 with an empty build folder, at the pinned 12
threads. Its flow, views and supply run passed and its final database is
byte-identical to the one predicted from run 010's first-round database, but
its sign-off step was refused at once (SIGNOFF ERROR: a release run compares
its figures with runs/signoff.csv and may not write it, and make signoff
passed --record with --release). It therefore has no sign-off verdict of
record. The same layout, predicted ahead of it, passed `signoff run
--release` in a scratch build folder (not of record): every check, electrical
(worst 283.1 fF against 300 fF), rebuilt (the committed views) and the ten
planted faults among them. scripts/signoff.sh now passes --release alone and
refuses RELEASE=1 with RECORD=1 before the flow. The release needs one more
`RELEASE=1 make signoff` from a fresh clone; no flow file has changed since
run 011.
Every own layout check of run 011 that reads no sign-off output passed
(SRAM clock offsets 1.067 to 1.112 ns, port registers +0.259 ns, scan shift,
reset X check, utilization, nothing on TopMetal2, four copies, timing models
within 0.234 ps), and its views are byte-equal to the committed ones.

The sign-off of record is still run 010's, summarised below.

Run 010 (runs/010) is the first `make signoff` from a clean checkout since
run 007, in one uninterrupted run at the pinned 12 threads (commit 7545666,
4 h 57 min): the flow, the views, the full sign-off run with --record and
every own check. Sign-off passes 27 checks, among them slack (every setup,
recovery, hold and removal item in both modes at the slow, typical and fast
corners; worst setup +0.139 ns, worst hold +0.046 ns), antenna, routing,
DRC, LVS, equivalence, power, IR, gate-level simulation, bench, coverage and
mutants. Its verdict is SIGNOFF FAIL, on four items:

- electrical is open on one net, place29703/X at 300.4 fF against 300 fF at
  the slow corner (fix committed, not yet run in a whole flow);
- clocks passes every item (clock slew 89.4 ps against 150 ps at the
  typical corner) and failed only on its pending row, since removed;
- rebuilt compared run 009's committed views; run 010's are now committed;
- faults errs on three planted faults whose copies lacked the sign-off
  supply files; they now read copies of them from a supply run that make
  signoff makes ahead of the full one, and on run 010's layout the faults
  check then passes 10 of 10.

Every own layout check passes on run 010: the SRAM clock offset (R6, every
SRAM 1.067 to 1.112 ns ahead), port register skew, starting utilization, IR
and current density at 1.25 times peak power, nothing on TopMetal2, scan
shift of the final netlist, the four-state reset check, the timing models
against the layout and the four-copies test.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, eleven runs under 40 s together | PASS, 15 of 15 items | run 010 sign-off | 7545666 |
| coverage, 90% of lines and branches | lines 98.8% (2,398 of 2,427), branches 95.1% (797 of 838) | run 010 sign-off | 7545666 |
| sustained workload under 50,000 cycles | 45,710 cycles | +test=workload, run 010 sign-off (runs/signoff.csv) | 7545666 |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557) | +test=workload, run 010 sign-off | 7545666 |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 28 of 30 (93%), 20 of 20 (100%) | run 010 sign-off | 7545666 |
| no control output unknown after reset (R8) | 0 unknown on any control output over 52,745 edges; RESET XCHECK PASS | scripts/reset_xcheck.sh, run 010 | 7545666 |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 | runs/003 | 1a679c3 |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um; 60.19% final | scripts/check_utilization.tcl, run 010 | 7545666 |
| 16 scan chains, clk chains within one flip-flop | 9,882 flip-flops on chains, clk chains 652 to 653; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 010's final netlist | 7545666 |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | every SRAM 1.067 to 1.112 ns at the slow corner (fast 0.503 to 0.560 ns), both modes | scripts/check_clocks.tcl on run 010's final layout | 7545666 |
| port registers within 300 ps of the mean arrival | +0.259 ns at the slow corner, +0.175 ns at the fast one, 0 of 330 beyond, both modes | scripts/check_clocks.tcl, run 010 | 7545666 |
| slack after the tree and repair, both corners | setup +0.061 ns, hold +0.050 ns, placement parasitics scaled by corner | runs/010 (as runs/009) | 7545666 |
| global route with no overflow (R7) | 0 wire overflow (FastRoute, the route that the detailed router follows) | runs/010 (and runs/008, runs/009) | 7545666 |
| slack on global-route parasitics | setup -0.297 ns; hold -0.467 ns on scan paths, repaired in the ECO stage (run 009's stage report times scan_en free, which sign-off holds: -1.565 ns on scan_en paths) | runs/008 | 91e524e |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate (R5) | VDD 6.27 mV, VSS 6.04 mV, at the workload's measured power | scripts/grid_estimate.py on run 007's placement, runs/grid_estimate_007.rst | 38b31d6 |
| current density under 70% of the LEF limits, estimate | TopMetal1 2.41 of 10.5 mA/um, Metal5 0.25 of 1.4, Metal1 0.185 of 0.7, Via1 to Via4 0.018 of 0.28 mA a cut | scripts/grid_estimate.py on run 007's placement | 38b31d6 |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 9.70 mV, VSS 10.33 mV (24 mV); worst layer Metal1 at 35.8% of its limit, every layer and via under 70%; sign-off ir PASS (VSS 8.27 mV at 1.0 x) | scripts/ir_em_check.py and doc/ir_em.rst on run 010's sign-off files | 7545666 |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 010's GDS | 7545666 |
| detailed route with no violation, antenna repair | 0 router violations; 409 antenna nets after the detailed route, none after the first ECO round's second pass (sign-off antenna and routing PASS) | runs/010 | 7545666 |
| slack after extraction, both modes and corners | sign-off: every setup, recovery, hold and removal item passes in func and shift at the slow, typical and fast corners (worst setup +0.139 ns, worst hold +0.046 ns); the flow's own: hold +0.046 ns (fast), setup +0.015 ns on an input port path that sign-off times from its port budgets | runs/010, runs/signoff.csv | 7545666 |
| DRC | no violation, 862 rules (density not checked) | run 010 sign-off | 7545666 |
| full sign-off, both modes, three corners | SIGNOFF FAIL: 27 checks pass (slack, antenna, routing, DRC, LVS, equivalence, power, IR among them); electrical open on one net (place29703/X 300.4 fF against 300 fF); clocks failed only on its stale pending row; rebuilt on run 009's views; faults errs on three planted faults (section Closed and open) | signoff run --record, runs/010 | 7545666 |
| hand-off views and the four-copies test | every view written; models within 0.234 ps of the layout (slow), 0.153 ps (typical), 0.096 ps (fast); four copies pass, 6 bad inputs caught; the committed LEF and models are byte-equal to the ones run 011 wrote | make views, make check-views, make four-copies, run 011 (runs/011) | e7211f4 |

## RTL freeze

The RTL is frozen at commit 1a679c3, the last commit that changed rtl/. The
synthesized netlist has 78,512 cells without buffers and ties and a cell area
of 1,126,632 um2 (1,343,805 um2 with scan flip-flops). At 56% the outline is a
die of 3070.72 x 2047.18 um and a core of 3030.72 x 2007.18 um, as derived in
the specification, section 13. From here on an RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Closed and open

Closed: the trial netlist, the cases of the second design review
(doc/design_review.rst, section 3), scan stitching and its shift simulation,
the clock trees with the early SRAM branch, coverage in CI, the four-state
reset simulation, RTL freeze, the first full pass (run 007), and the scripts
of the hand-off: `make views` with its model check, the integration notes and
their generated tables, the IR and EM report, the four-copies test under a
chip TopMetal2 grid, and planted faults for the project's own layout checks
(signoff/burst_rx.toml, tests/faults/). The floorplan-stage grid estimate
passes since it reads the kit's resistances and the workload's power (R5,
runs/grid_estimate_007.rst). On run 010's final layout, from a clean
`make signoff`: sign-off's slack (setup, recovery, hold and removal in both
modes at every corner), antenna, routing, DRC, LVS and clocks (every item)
pass, and so does every own layout check, the SRAM clock offset (R6) and the
global route without overflow (R7) among them.

Open:

- Closure and release 1.0 need a `RELEASE=1 make signoff` from a fresh
  clone that ends in SIGNOFF PASS. Run 011 built the layout but its sign-off
  step was refused (above). Of record is run 010's sign-off, whose only
  failing items were one net at 300.4 fF against 300 fF, a stale pending
  row, run 009's views and three planted faults without supply files. Each
  has a fix that run 011's layout carries: the second ECO round buffers
  nets within 5% of their capacitance limit (069eee2, 5a93205), the pending
  list is empty, the committed models are the ones that this layout gives
  (e7211f4), and the planted faults read build/supply (224a84a). On the
  predicted layout, byte-identical to run 011's, each of these passed
  `signoff run --release`, which is not of record. A clean make signoff
  takes about 4 h 45 min without other work beside it (runs/011).
- The sign-off command does not check density (its note on run 007).
- The final stage's own timing report reads the functional SDC before its
  extraction, so its input port budgets count from an arrival without wire
  parasitics: on run 011's layout it reports func setup +0.015 ns on an
  input port path, where the same session with the SDC read after
  extraction, and sign-off on the same layout, read +0.139 ns (runs/011,
  section 3.3). The order changes the report only.
- The design is about 2.5 times the planned 31,000 cells (78,512 at four lanes),
  so the outline is 3070.72 x 2047.18 um instead of the planned 2,760 x 1,840 um
  (runs/001, runs/003).
- The tracker follows the winning drift without correcting its bin path, so a
  long payload with a drift error can lose decisions (specification, section 16).
- A burst at bin 511 can post a candidate that races its own completion, so the
  candidate counters can depend on timing there (specification, section 16).
- Two mutants survive in the draw of 30: flip-flops without a reset
  (u_tracker.shape_valid, u_crossbar.lane_valid_q) whose inputs are reset, so
  the first clock in reset clears them. No behaviour that the specification
  defines tells them apart, since every core flip-flop sees a clock edge
  while the synchronised reset is held.
- Mutant 106 (tracker granted a bank that a lane reads) is caught only
  because case c16's correlation threshold sits 0.6% under its weakest
  winner. The arithmetic is exact, so the margin holds, but it is narrow.
- Icarus 13 rejects one enum conditional in copy_combiner.sv, so the reset
  simulation compiles a copy of that file with an explicit cast of the same
  value; the RTL is unchanged for it.
- The shift constraints time rst_n from a port delay that counts from the
  mean register arrival (2.87 ns at the slow corner) against a
  `set_max_delay -ignore_clock_latency` bound, so that arrival is not offset
  on the capture side (runs/correlation_007.rst). The bound is kept; the tree
  is built to meet it.

## Hand-off

`make views` writes the hand-off views from the final database and GDS into
build/flow/views/: the GDS, the netlist with and without supply connections,
the LEF abstract (the ten TopMetal1 taps as VDD and VSS pins, obstructions on
Metal1 to TopMetal1, nothing on TopMetal2), Liberty timing models at the slow,
typical and fast corners (each written in a session of its own, from the
functional SDC without driving cells and loads), SPEF at the three corners
(extracted as sign-off extracts) and the SDC of each mode. `make check-views`
compares every arc of each model with the layout's own timing at its corner
within 1 ps. The LEF and the three models are committed in views/ and the
sign-off run compares them with the rebuilt ones; views/README.md describes
them.

doc/integration.rst gives the chip team the outline and orientation rules,
every pin, clocks and insertion delays, port timing by mode, resets, scan,
supply taps and their currents, the block grid and the TopMetal2 grid that the
chip must draw; its layout tables (doc/integration_tables.rst) are written by
`make integration-notes` (scripts/integration_tables.tcl) from the final
database and its sign-off files. doc/ir_em.rst is written by
scripts/ir_em_report.py from the sign-off run's power and IR files.
`make four-copies` (scripts/four_copies.py) places four copies of the LEF
abstract two by two, draws the chip grid of doc/chip_grid.toml on TopMetal2,
joins it to every tap by TopVia2 and checks that every tap of every copy is on
its own net and that the kit's TopMetal2 rules, TM2.bR included, hold.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes and their generated tables, chip TopMetal2 grid (chip_grid.toml), IR and EM report |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and its unit tests |
| scripts/ | case generator, phase table generator, check and sign-off scripts, own layout checks |
| tests/cases/ | generated stimulus and expected results, and the drivers that plant bad inputs for the own checks |
| tests/faults/ | patches and damage scripts of the sign-off configuration's planted faults |
| tb/ | top-level testbench, reset X check and scan shift benches |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan to GDS |
| signoff/ | sign-off configuration, planted faults of the own checks and the locked limits of the specification |
| views/ | committed LEF abstract and Liberty timing models, compared with the rebuilt ones in sign-off |
| runs/ | run table, run records, layout picture, sign-off figures (runs/signoff.csv, written by signoff run --record) |

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges every
check; only its SIGNOFF PASS signs the block off. It also needs OpenROAD,
OpenROAD-flow-scripts (in $FLOW_HOME), Yosys with read_slang, Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
IHP SG13G2 kit in $PDK_ROOT.

## Test

The test command is

    make check

It runs the model's unit tests, `signoff run signoff/burst_rx.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation and its
planted faults, the flow through detailed placement, the floorplan check on the
placed database and on a planted bad input, the floorplan-stage grid estimate,
the starting utilization, the planted faults of the IR, TopMetal2 and
utilization checks, and `signoff run --early` on the placed database. It takes
about 40 minutes on 15 cores. A step whose name is a key in signoff/pending
still runs and prints its misses, and is reported as OPEN instead of failing
the checks. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds from a clean checkout to GDS, at 12 threads (pinned in
scripts/signoff.sh, so that a rebuild repeats the layout), writes the
hand-off views, runs the full `signoff run signoff/burst_rx.toml`, with
--record under RECORD=1 (it writes runs/signoff.csv, which is that command's
output; RELEASE=1 runs it with --release instead, which compares the
figures with the committed runs/signoff.csv, and the script refuses the two
together), ahead of it a run of sign-off's parasitics, power and IR checks
whose files the planted faults of the IR check, the IR report and the
integration tables read (copied to build/supply), and the project's own
layout checks: the timing models against
the layout, reset X check, scan shift of the final netlist, clock offset and
port skew, utilization, IR and current density at 1.25 times peak power and
the report doc/ir_em.rst, nothing on TopMetal2, the four-copies test, the
planted faults of the clock, scan and view checks, and the layout tables of
the integration notes. The own checks that read no sign-off output run beside
the sign-off run. In run 010 the flow to GDS took 179 minutes (the ECO
rounds 61 and 27 of them) and the sign-off run 108 minutes, most of it in
the DRC deck; make signoff took 4 h 57 min in all.

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make eco`, `make gds`,
`make congestion`, `make ir-estimate`, `make views`, `make check-views`,
`make four-copies`, `make integration-notes`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
