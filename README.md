# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Routed burst_rx, run 008](runs/layout_008.png)

The picture shows the routed layout of run 008 (power nets hidden): the
spectrogram banks 0 to 5 and the detector's accumulator in the west column,
the soft-bit store, burst table and banks 6 and 7 in the east column, and the
logic between and around them.

## Status

The block is not signed off, and release 1.0 is not made. The RTL is frozen
(below). The last full sign-off run is that of run 007, the first run of
`make signoff` from a clean checkout (runs/007): 24 checks passed there, and
slack, electrical and clocks failed.

Run 009 (runs/009) is the first build since run 007 from a fresh clone with an
empty build folder, at one thread count (12), with the fixes that run 008
called for. Its first three attempts stopped in the clock tree repair, where
hold repair could not buffer a path through a dont-touch column mouth buffer
(RSZ-3009); the mouth buffers are now released while hold repair runs. The
global route has no overflow and the detailed route no violation. After the
first ECO round, sign-off's slack, electrical, clocks and antenna checks on
that layout read: setup and recovery pass in both modes at every corner (the
recovery misses of run 008 are gone); hold misses by 0.019 ns at the fast
corner on 5 scan inputs; 8 SRAM write-data pins are over the SRAM's 0.595 ns
slew limit (worst 0.614 ns) and one net over 300 fF (302.5 fF); clock slew at
the typical corner is 159.7 ps against 150 ps on 3 clock pins of the APB
bridge, whose leaf net reaches registers 900 um apart; one antenna net is
left (Metal2, ratio 329 against 200). The second ECO round, which repairs on
the first round's extraction, was still running when the session ended, so
run 009 has no final layout and no full sign-off run.

Run 008 (runs/008) reworked the flow at the causes that a correlation study
of run 007 found (runs/correlation_007.rst): a wire model fitted to the
extraction and scaled by corner as sign-off scales it, extraction as
sign-off extracts, shift-mode repair in every repair stage, FastRoute in place
of CUGR, and an ECO stage in two rounds. Its final figures agreed with
sign-off's within 1 ps; they are the last figures of a final layout, and the
table below gives them where run 009 has none.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, eleven runs under 40 s together | PASS, 15 of 15 items, runs 28.4 s of CPU | signoff --only bench | dbc5eab |
| coverage, 90% of lines and branches | lines 98.8%, branches 95.1% | signoff --only coverage | 6960731 |
| sustained workload under 50,000 cycles | 45,710 cycles | +test=workload, run 007 sign-off | 304d7da |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557) | +test=workload, run 007 sign-off | 304d7da |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 28 of 30 (93%), 20 of 20 (100%) | run 007 sign-off | 304d7da |
| no control output unknown after reset (R8) | 0 of 52,745 edges a control output | scripts/reset_xcheck.sh, run 007 | 304d7da |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 | runs/003 | 1a679c3 |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um; 60.25% final | scripts/check_utilization.tcl, run 008 | 5f90ff0 |
| 16 scan chains, clk chains within one flip-flop | 652 to 653 flip-flops, chain 15 89; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 008's final netlist | 5f90ff0 |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | 1.008 to 1.155 ns, all 15 SRAMs | scripts/check_clocks.tcl on run 008's final layout | 5f90ff0 |
| port registers within 300 ps of the mean arrival | +0.231 ns at the slow corner, +0.162 ns at the fast one, 0 of 330 beyond, both modes | scripts/check_clocks.tcl, run 008 | 5f90ff0 |
| slack after the tree and repair, both corners | setup +0.061 ns, hold +0.050 ns (shift +0.062 ns), placement parasitics scaled by corner | runs/009 | 1bde50c |
| global route with no overflow (R7) | 0 wire overflow (FastRoute, the route that the detailed router follows) | runs/009 (and runs/008) | 1bde50c |
| slack on global-route parasitics | setup -0.297 ns; hold -0.467 ns on scan paths, repaired in the ECO stage | runs/008 | 91e524e |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate (R5) | VDD 6.27 mV, VSS 6.04 mV, at the workload's measured power | scripts/grid_estimate.py on run 007's placement, runs/grid_estimate_007.rst | 38b31d6 |
| current density under 70% of the LEF limits, estimate | TopMetal1 2.41 of 10.5 mA/um, Metal5 0.25 of 1.4, Metal1 0.185 of 0.7, Via1 to Via4 0.018 of 0.28 mA a cut | scripts/grid_estimate.py on run 007's placement | 38b31d6 |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 8.80 mV, VSS 9.53 mV (24 mV); every layer and via under 70% of its limit; sign-off ir PASS | scripts/ir_em_check.py and doc/ir_em.rst on run 007's sign-off files | 304d7da |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 008's GDS | 5f90ff0 |
| detailed route with no violation, antenna repair | 0 router violations; 409 antenna nets after the detailed route, 1 left after the first ECO round's three antenna passes (sign-off antenna fails on it) | runs/009 | 1bde50c |
| slack and limits after the first ECO round, sign-off's parasitics | setup -0.187 ns, hold -0.005 ns, 1 slew and 5 capacitance misses (run 007 after its ECO stage: -2.278 ns, 193 and 170) | runs/008 | 5f90ff0 |
| slack after extraction, both modes and corners | sign-off: func setup -0.099 ns, recovery -1.635 ns; shift recovery -2.075 ns; hold +0.040 ns at the fast corner; the flow's figures within 1 ps | runs/008 | 5f90ff0 |
| DRC | no violation in any part of the deck (density not checked) | run 007 sign-off | 304d7da |
| full sign-off, both modes, three corners | 24 checks pass; slack, electrical and clocks fail (pending); antenna and DRC failed only on stale pending rows | signoff run, runs/007 | 304d7da |
| sign-off subset on run 008's final layout | SIGNOFF FAIL: 14 checks pass; slack, electrical and clocks open; antenna fails; goals error on the bench figures that the subset did not measure; the rest not run | signoff run --only, runs/008 | 5f90ff0 |
| sign-off slack, electrical, clocks and antenna on run 009's first ECO round | setup and recovery pass in both modes at every corner (worst +0.092 ns); hold -0.019 ns at the fast corner (5 endpoints); 8 SRAM write-data slew pins (0.614 ns against 0.595 ns) and 1 capacitance pin (302.5 fF); clock slew 159.7 ps at the typical corner on 3 pins; 1 antenna net | signoff run --only, runs/009 | 1bde50c |
| hand-off views and the four-copies test | every view written; models within 0.228 ps of the layout (slow); rebuilt PASS; 40 of 40 taps joined, TM2.bR 6.000 um | make views, make four-copies, run 008 | 5f90ff0 |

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
(signoff/burst_rx.toml, tests/faults/; port skew's, port_register_late, was
seen to fail the check on run 008's final layout with two delay cells planted
and to pass without them). The floorplan-stage grid estimate
passes since it reads the kit's resistances and the workload's power (R5,
runs/grid_estimate_007.rst), and the own clock check passes on run 008.

Open:

- Slack (run 009, first ECO round's layout): hold -0.019 ns at the fast
  corner on 5 scan inputs and -0.004 ns at the typical corner on one; setup
  and recovery pass. The second round, which repairs hold on that extraction,
  is to be judged. Run 008's recovery misses came from the second round's
  fanout buffers on no wire; run 009 holds the nets that are over the fanout
  limit only through antenna diodes, and the first round's layout shows no
  recovery miss.
- Electrical (run 009, first round): 8 SRAM write-data pins over the SRAM's
  0.595 ns slew limit (worst 0.614 ns) and one net at 302.5 fF against 300 fF;
  the second round repairs them on the first round's extraction.
- Clocks (run 009, first round): clock slew 159.7 ps against 150 ps at the
  typical corner on 3 clock pins of the APB bridge (u_bridge.req_wdata[12],
  [15], req_write), whose leaf net (clknet_3_4_0_u_bridge.hold_clk) reaches
  registers 900 um apart and gained 9 antenna diodes. The input stream's
  registers of run 008 (204 ps) now pass, behind a copy of their upper clock
  buffer. Fix committed (b7656ac), not yet run in a whole round: the first
  ECO round gives flip-flop clock pins over 0.12 ns of slow-corner slew and
  over 200 um from their buffer a copy of it beside them (on run 009's
  detailed route, 8 copies; the bridge pins then read 0.028 ns).
- Antenna (runs 008 and 009): one net left over the ratio after every
  antenna pass (run 009: u_crossbar.g_bank[4].capture_q[3] on Metal2,
  ratio 329 against 200, after a third pass of three iterations): its diodes
  join it away from the violating island. Fix committed (2472268), not yet
  run: before the third pass such nets lose their wires and are routed anew.
- Closure needs `make signoff` from a clean checkout, at the pinned 12
  threads, to end in SIGNOFF PASS with the full sign-off run, including DRC,
  LVS, power, IR and the faults check (not yet run on any layout after run
  007). Run 009 had no time for its second ECO round and sign-off run.
- Release 1.0 is not made: it needs a signed-off release build whose views
  equal the committed ones. Since a rebuild repeats the layout exactly
  (synthesis to the clock tree gave byte-identical databases at 8 and 14
  threads), the committed views have to come from a clean build of the
  release's flow files, before the release build itself.
- The sign-off command does not check density (its note on run 007).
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
hand-off views, runs the full `signoff run signoff/burst_rx.toml --record`
(it writes runs/signoff.csv, which is that command's output; RELEASE=1 adds
--release) and the project's own layout checks: the timing models against
the layout, reset X check, scan shift of the final netlist, clock offset and
port skew, utilization, IR and current density at 1.25 times peak power and
the report doc/ir_em.rst, nothing on TopMetal2, the four-copies test, the
planted faults of the clock, scan and view checks, and the layout tables of
the integration notes. The own checks that read no sign-off output run beside
the sign-off run. In run 009, synthesis to the detailed route took about 95
minutes and the first ECO round 86; in run 007 the sign-off run took
92 minutes, most of it in the layout decks.

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make eco`, `make gds`,
`make congestion`, `make ir-estimate`, `make views`, `make check-views`,
`make four-copies`, `make integration-notes`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
