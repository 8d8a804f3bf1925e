# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Routed burst_rx, run 009](runs/layout_009.png)

The picture shows the routed layout of run 009 (power nets hidden): the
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
global route has no overflow, the detailed route no violation, and the two
ECO rounds left no antenna violation. On the final layout, sign-off's slack
check passes every setup, recovery, hold and removal item in both modes at
every corner, and antenna, equivalence, structure, placement, grid, macros,
parasitics, corners, exceptions, constraints, SDC and routing pass. Two checks stay
open, each narrowly: electrical (one SRAM write-data pin at 0.5964 ns
against 0.5952 ns, one net at 300.4 fF against 300 fF) and clocks (clock
slew 159.7 ps against 150 ps at the typical corner on 3 APB bridge registers
900 um from their leaf buffer). Fixes for both are committed and not yet run
in a whole flow (b7656ac, b2dad56). A second sign-off run on this layout had
passed bench, crossings, coverage, gate-level simulation, mutants and power
when the session ended; RTL match, IR, LVS, levels, goals, faults and DRC did
not finish, and their last figures are run 007's.

Run 008 (runs/008) reworked the flow at the causes that a correlation study
of run 007 found (runs/correlation_007.rst): a wire model fitted to the
extraction and scaled by corner as sign-off scales it, extraction as
sign-off extracts, shift-mode repair in every repair stage, FastRoute in place
of CUGR, and an ECO stage in two rounds. Its final figures agreed with
sign-off's within 1 ps.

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
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um; 60.18% final | scripts/check_utilization.tcl, run 009 | 1bde50c |
| 16 scan chains, clk chains within one flip-flop | 652 to 653 flip-flops, chain 15 89; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 009's final netlist | 1bde50c |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | MISS on run 009: west column (banks 0 to 5) 0.959 to 0.982 ns, the other 9 SRAMs 1.035 to 1.152 ns (run 008: 1.008 to 1.155 ns, pass) | scripts/check_clocks.tcl on run 009's final layout | 1bde50c |
| port registers within 300 ps of the mean arrival | +0.250 ns at the slow corner, +0.160 ns at the fast one, 0 of 330 beyond, both modes | scripts/check_clocks.tcl, run 009 | 1bde50c |
| slack after the tree and repair, both corners | setup +0.061 ns, hold +0.050 ns (shift +0.062 ns), placement parasitics scaled by corner | runs/009 | 1bde50c |
| global route with no overflow (R7) | 0 wire overflow (FastRoute, the route that the detailed router follows) | runs/009 (and runs/008) | 1bde50c |
| slack on global-route parasitics | setup -0.297 ns; hold -0.467 ns on scan paths, repaired in the ECO stage (run 009's stage report times scan_en free, which sign-off holds: -1.565 ns on scan_en paths) | runs/008 | 91e524e |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate (R5) | VDD 6.27 mV, VSS 6.04 mV, at the workload's measured power | scripts/grid_estimate.py on run 007's placement, runs/grid_estimate_007.rst | 38b31d6 |
| current density under 70% of the LEF limits, estimate | TopMetal1 2.41 of 10.5 mA/um, Metal5 0.25 of 1.4, Metal1 0.185 of 0.7, Via1 to Via4 0.018 of 0.28 mA a cut | scripts/grid_estimate.py on run 007's placement | 38b31d6 |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 8.80 mV, VSS 9.53 mV (24 mV); every layer and via under 70% of its limit; sign-off ir PASS | scripts/ir_em_check.py and doc/ir_em.rst on run 007's sign-off files | 304d7da |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 009's GDS | 1bde50c |
| detailed route with no violation, antenna repair | 0 router violations; 409 antenna nets after the detailed route, none after the second ECO round (sign-off antenna: no net over the ratio) | runs/009 | 1bde50c |
| slack and limits after the first ECO round | sign-off: setup and recovery pass at every corner (worst +0.092 ns); hold -0.019 ns (5 endpoints, fast); 8 slew and 1 capacitance pins; clock slew 159.7 ps on 3 pins (typical); 1 antenna net | signoff run --only on 5_3_eco.odb, runs/009 | 1bde50c |
| slack after extraction, both modes and corners | sign-off: every setup, recovery, hold and removal item passes in func and shift at the slow, typical and fast corners (worst setup +0.096 ns, worst hold +0.046 ns); the flow's own: func setup +0.056 ns, hold +0.046 ns (fast); shift setup +0.491 ns | runs/009 | 1bde50c |
| DRC | no violation in any part of the deck (density not checked) | run 007 sign-off | 304d7da |
| full sign-off, both modes, three corners | 24 checks pass; slack, electrical and clocks fail (pending); antenna and DRC failed only on stale pending rows | signoff run, runs/007 | 304d7da |
| sign-off subset on run 008's final layout | SIGNOFF FAIL: 14 checks pass; slack, electrical and clocks open; antenna fails; goals error on the bench figures that the subset did not measure; the rest not run | signoff run --only, runs/008 | 5f90ff0 |
| sign-off on run 009's final layout (every check but DRC, LVS, power, IR, gate-level simulation, RTL match, bench, coverage, mutants, crossings, levels, goals, faults) | 14 checks pass (routing among them), slack and antenna pass every item (they fail only on their stale pending rows, since removed); electrical: 1 slew pin (0.5964 ns against 0.5952 ns) and 1 capacitance pin (300.4 fF); clocks: slew 159.7 ps on 3 pins at the typical corner; rebuilt fails against run 008's views | signoff run --only --record, runs/009 | 1bde50c |
| hand-off views and the four-copies test | every view written; models within 0.229 ps of the layout (slow), 0.147 ps (typical), 0.096 ps (fast); 40 of 40 taps joined; the views of run 009 are committed | make views, make check-views, make four-copies, run 009 | 1bde50c |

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
On run 009's final layout, sign-off's slack (setup, recovery, hold and
removal in both modes at every corner) and antenna checks pass.

Open:

- Electrical (run 009, final layout): one SRAM write-data pin
  (u_detector.u_accumulator.u_macro/A_DIN[34]) at 0.5964 ns against the
  SRAM's 0.5952 ns slew limit and one net (place29703/X) at 300.4 fF against
  300 fF, both repaired to the limit on the extraction before the last
  reroute. Fix committed (b2dad56), not yet run: the ECO rounds' repair_design
  keeps a 5% margin on slew and capacitance.
- Clocks (run 009, final layout): clock slew 159.7 ps against 150 ps at the
  typical corner on 3 clock pins of the APB bridge (u_bridge.req_wdata[12],
  [15], req_write), whose leaf net (clknet_3_4_0_u_bridge.hold_clk) reaches
  registers 900 um from its buffer and gained 9 antenna diodes. The input
  stream's registers of run 008 (204 ps) now pass, behind a copy of their
  upper clock buffer. Fix committed (b7656ac), not yet run in a whole round:
  the first ECO round gives flip-flop clock pins over 0.12 ns of slow-corner
  slew and over 200 um from their buffer a copy of it beside them (on run
  009's detailed route, 8 copies; the bridge pins then read 0.028 ns).
- SRAM clock offset (R6; own clock check, run 009 final layout): the six
  west-column SRAMs (banks 0 to 5) read 0.959 to 0.982 ns ahead of the mean
  register arrival against 1.0 to 1.2 ns; the other nine pass (1.035 to
  1.152 ns). The first ECO round chose the delay cell ahead of the SRAM
  branch on estimated wires (1.121 ns on average); routed, the west branch
  came out about 0.14 ns later. Next: tune that cell again in the second
  round, on the extraction, where a change of master changes no wire.
  Listed in signoff/pending as the own check clocks.
- Antenna: met on run 009's final layout. In runs 008 and 009 one net per
  round kept its Metal2 ratio through the diode passes of a round (run 009's
  second round cleared it); the third pass now routes such nets anew
  (2472268, not yet run).
- Closure needs `make signoff` from a clean checkout, at the pinned 12
  threads, to end in SIGNOFF PASS with the full sign-off run, including DRC,
  LVS, power, IR and the faults check (DRC, LVS, IR and faults not yet run to the end on any layout after run
  007; on run 009 they did not finish in the session). A clean make signoff
  takes about five and a half hours (runs/009, section 4).
- doc/ir_em.rst and the layout tables of doc/integration.rst are still
  written from run 007's sign-off files: run 009's power and IR checks did
  not finish in the session.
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
