# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Routed burst_rx, run 007](runs/layout_007.png)

The picture shows the routed layout of run 007 (power nets hidden): the
spectrogram banks 0 to 5 and the detector's accumulator in the west column,
the soft-bit store, burst table and banks 6 and 7 in the east column, and the
logic between and around them.

## Status

The block is not signed off. The RTL is frozen (below). Run 007 is the first
run of `make signoff` from a clean checkout: a fresh clone with an empty build
folder, through synthesis, scan stitching, clock trees with the early SRAM
branch, repair on global-route parasitics, global and detailed routing, the
ECO stage on the routed database (repair on the detailed route's own
extraction, clock trims, antenna diodes), extraction and GDS, then the full
sign-off run and the project's own layout checks (runs/007). The ECO stage
stopped once on overlapping cells and was fixed; it and the stages after it
ran again in the same build folder (runs/007, section 1). The routed layout
has no router violation and no antenna violation, and the DRC deck finds
nothing (density is not checked by the command).

In the full sign-off run, lock, design, placement, bench, size, structure,
grid, coverage, equivalence, macros, crossings, parasitics, corners, mutants,
exceptions, constrained, sdc, gate-level simulation, power, routing, RTL
match, IR, LVS and goals pass. Electrical, slack and clocks fail and stand in
signoff/pending with their figures. The command's verdict on that run was
SIGNOFF FAIL, on antenna and DRC only because their pending rows from run
006 no longer had a miss under them ("nothing fails under the pending row:
remove the row"); both rows are gone, and `signoff run --only antenna` passes
on the same layout.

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
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um; 59.99% final | scripts/check_utilization.tcl, run 007 | 304d7da |
| 16 scan chains, clk chains within one flip-flop | 652 to 653 flip-flops, chain 15 89; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 007's final netlist | 304d7da |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | west column and accumulator 1.094 to 1.192 ns; east column 1.245 to 1.271 ns, missed | scripts/check_clocks.tcl on run 007's final layout | 304d7da |
| port registers within 300 ps of the mean arrival | up to +0.419 ns at the slow corner (34 of 330, output stream), missed; fast corner +0.278 ns | scripts/check_clocks.tcl, run 007 | 304d7da |
| slack after the tree and repair, both corners | setup +0.072 ns, hold +0.050 ns, placement parasitics | runs/007 | 304d7da |
| global route with no overflow (R7) | 595 wire overflow (CUGR); 6 in FastRoute's map by channel, all in one west channel | runs/007, make congestion | 304d7da |
| slack on global-route parasitics | setup -1.509 ns, hold -0.088 ns | runs/007 | 304d7da |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate | VDD 19.83 mV; VSS 25.98 mV, missed, pending | scripts/grid_estimate.py on run 007's placement | 304d7da |
| current density under 70% of the LEF limits, estimate | TopMetal1 5.86 of 10.5 mA/um, Metal5 0.83 of 1.4, Metal1 0.46 of 0.7, vias under a third of their limits | scripts/grid_estimate.py on run 007's placement | 304d7da |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 8.80 mV, VSS 9.53 mV (24 mV); every layer and via under 70% of its limit; sign-off ir PASS | scripts/ir_em_check.py on run 007's sign-off files | 304d7da |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 007's GDS | 304d7da |
| detailed route with no violation, antenna repair | 0 router violations, 0 antenna violations after the ECO stage | runs/007 | 304d7da |
| slack after extraction, both corners | flow: setup -1.349 ns, hold -0.085 ns (fast corner); sign-off: setup -2.278 ns, hold -0.074 ns | runs/007 | 304d7da |
| DRC | no violation in any part of the deck (density not checked) | run 007 sign-off | 304d7da |
| full sign-off, both modes, three corners | 24 checks pass; slack, electrical and clocks fail (pending); antenna and DRC failed only on stale pending rows | signoff run, runs/007 | 304d7da |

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
reset simulation, RTL freeze, and the first full pass: `make signoff` from a
clean checkout to a routed GDS with no router, antenna or DRC violation, the
full sign-off run in both modes at every corner and every own layout check on
it, with each miss recorded below and in signoff/pending (run 007).

Open:

- Timing after extraction (run 007 sign-off): setup -2.278 ns at the slow
  corner (95 endpoints; the crossbar's bank 0 transport register to the
  scheduler's start cache), hold -0.074 ns at the fast corner (64 endpoints;
  the input stream's beat data into the detector's work register), recovery
  -0.039 ns in func (core reset tree) and -1.407 ns in shift (rst_n to the
  crossbar). The ECO stage's repair saw no wire on the nets it created; a
  second round on a fresh extraction is next.
- Electrical (run 007): 193 slew and 170 capacitance pins over at the slow
  corner (worst 6.99 ns against 2.51 ns, 471 fF against 300 fF), and SRAM
  read-data pins over their 64 fF limit at the fast corner (46 pins); same
  cause and next step.
- Clocks (run 007): clock slew 214 ps against 150 ps at the typical corner on
  7 of 9,882 clock pins (sign-off). The own clock check: the ECO stage delays
  the whole SRAM branch by one cell, which brought the west column and the
  accumulator to 1.094 to 1.192 ns but leaves the east column 1.245 to
  1.271 ns ahead of the registers (R6, 1.0 to 1.2 ns); a trim per column is
  next. Output-stream port registers see the clock up to 0.419 ns after the
  mean at the slow corner (0.300 ns), because the mouth buffers that split
  nets across a macro column also split an upper clock net after the tree was
  balanced; sizing them up recovered 0.10 ns. Sign-off's own port skew check
  passes.
- Global route still overflows (R7): 595 wire overflow in CUGR and 6 in
  FastRoute's map by channel, all in west channel 2 (run 007).
- The floorplan-stage grid estimate misses on VSS: 25.98 mV against 24 mV at
  1.25 times an assumed 110 mW peak (run 007's placement), in the central
  logic next to the west column. The routed layout's own IR check, from the
  sign-off run's workload currents at 1.25 times, reads 9.53 mV. The item
  stands in signoff/pending, and make check reports that step as OPEN.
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

`make signoff` rebuilds from a clean checkout to GDS, writes the hand-off
views and checks the timing models against the layout, runs the full
`signoff run signoff/burst_rx.toml --record` (on THREADS cores; it writes
runs/signoff.csv, which is that command's output) and the project's own
layout checks: reset X check, scan shift of the final netlist, clock offset
and port skew, utilization, IR and current density at 1.25 times peak power
and the report doc/ir_em.rst, nothing on TopMetal2, the four-copies test, the
planted faults of the clock, scan and view checks, and the layout tables of
the integration notes. In run 007 (RECORD=1) synthesis to the detailed route
took about 80 minutes at eight threads, the ECO stage to the GDS and
congestion map 51 minutes at 14, and the sign-off run 92 minutes.

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make eco`, `make gds`,
`make congestion`, `make ir-estimate`, `make views`, `make check-views`,
`make four-copies`, `make integration-notes`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
