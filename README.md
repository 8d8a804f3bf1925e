# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Placed burst_rx, run 006](runs/placement_006.png)

The picture shows the placed design of run 006: the spectrogram banks and the
detector's accumulator in the west column, the soft-bit store, burst table and
banks 6 and 7 in the east column, the logic between them, and in each channel
only the cells of the SRAMs that face it.

## Status

The block is not signed off. The RTL is frozen (below). Run 006 is the first
routed layout: the flow runs from synthesis through scan stitching, clock
trees with the early SRAM branch, repair on global-route parasitics, global
and detailed routing, extraction and GDS, and the router ends with no
violation. In the full sign-off run on this layout, bench, gate-level
simulation, equivalence, RTL match, crossings, coverage, mutants, routing,
grid, IR, power, macros and LVS pass. Slack, electrical, antenna and clocks
fail, and stand in signoff/pending with their figures. Structure failed on
nine APB bits that the register map leaves unused; they are now listed with
that reason, and the check passes on the same layout. The DRC deck had not
finished when the session ended; its finished parts report 106 violations in the grid's edge
bars and links (runs/006).

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, eleven runs under 40 s together | PASS, 15 of 15 items, runs 28.4 s of CPU | signoff --only bench | dbc5eab |
| coverage, 90% of lines and branches | lines 98.8%, branches 95.1% | signoff --only coverage | 6960731 |
| sustained workload under 50,000 cycles | 45,710 cycles | +test=workload | 23cd06c |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557) | +test=workload | 23cd06c |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 28 of 30 (93%), 20 of 20 (100%) | signoff --only mutants | dbc5eab |
| no control output unknown after reset (R8) | 0 of 52,745 edges a control output | scripts/reset_xcheck.sh | cfc25ee |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 | runs/003 | 1a679c3 |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um | scripts/check_utilization.tcl, runs/004 | 05c2497 |
| 16 scan chains, clk chains within one flip-flop | 652 to 653 flip-flops, chain 15 89; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 006's final netlist | fb98401 |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | 1.359 to 1.443 ns after extraction, missed (1.091 to 1.172 ns with placement parasitics) | scripts/check_clocks.tcl on the final layout, runs/006 | fb98401 |
| port registers within 300 ps of the mean arrival | up to +0.520 ns at the slow corner after extraction (50 of 330 late, output stream), missed; fast corner +0.295 ns | scripts/check_clocks.tcl on the final layout, runs/006 | fb98401 |
| slack after the tree and repair, both corners | setup +0.072 ns, hold +0.050 ns, placement parasitics | runs/005, runs/006 | fb98401 |
| global route with no overflow (R7) | 613 wire overflow (CUGR); 3 in FastRoute's map by channel, all in one west channel | runs/006, make congestion | fb98401 |
| slack on global-route parasitics | setup -1.875 ns, hold -0.400 ns | runs/006 | fb98401 |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate | VDD 17.40 mV; VSS 26.50 mV, missed, pending | scripts/grid_estimate.py, runs/006 | fb98401 |
| current density under 70% of the LEF limits, estimate | TopMetal1 5.81 of 10.5 mA/um, Metal5 0.82 of 1.4, Metal1 0.65 of 0.7, vias under a third of their limits | scripts/grid_estimate.py, runs/006 | fb98401 |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 9.12 mV, VSS 9.90 mV (24 mV); every layer and via under 70% of its limit; sign-off ir PASS | scripts/ir_em_check.py on run 006's sign-off files | fb98401 |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 006's GDS | fb98401 |
| detailed route with no violation | 0 router violations; 423 antenna violations left | runs/006 | fb98401 |
| slack after extraction, both corners | setup -4.764 ns, hold -0.302 ns (fast corner) | runs/006, flow/final.tcl | fb98401 |
| full sign-off, both modes, both corners | 22 checks pass; slack, electrical, antenna and clocks fail (pending); DRC not finished, 106 violations in its finished parts (pending) | signoff run, runs/006 | fb98401 |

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
the clock trees with the early SRAM branch at placement, coverage in CI, the
four-state reset simulation, RTL freeze, a global route whose FastRoute map
by channel is all but clear, and a detailed route with no router violation
(run 006).

Open:

- Routing. Run 004's detailed route stalled at 32,155 violations and run
  005's at 32,508 after two iterations, both mostly Metal4 shorts. The cause
  was traced to the rail via stacks, which closed Metal2 and Metal4 under
  every TopMetal1 strap (runs/005). With four cuts a layer, run 006's detailed
  route ends with no violation. The antenna round after it stopped (DPL-0036,
  no site for the diodes), so 423 antenna violations are left.
- DRC (run 006): two of the deck's parts were still running when the
  session ended, and every other part had finished. Those parts report 64 off-grid TopMetal1 edges where the edge bars are
  cut for the taps at 3W/10 and 7W/10, which lie off the 5 nm grid, and 42
  slit misses on the 32 um Metal5 links and TopMetal1 inner bars. The grid
  script must round the taps and keep those shapes at 30 um or less.
- Global route still overflows (R7): 613 wire overflow in CUGR and 3 in
  FastRoute's map by channel on run 006.
- Timing after extraction (run 006): setup -4.764 ns (TNS -821 ns) on SRAM
  inputs driven through sg13g2_buf_1 repair buffers that carry 0.36 to
  0.46 pF on the routed nets, and hold -0.302 ns at the fast corner, partly
  from upper clock nets of the register tree that run far. Repair on the
  routed database, as a scripted ECO stage, is not written yet.
- Clock offsets after extraction (scripts/check_clocks.tcl on run 006's
  final layout): every SRAM is clocked 1.359 to 1.443 ns ahead of the mean
  register arrival, against 1.0 to 1.2 ns (R6), since the register trees grow
  more than the SRAM branch once routed, and the branch is trimmed with
  placement parasitics only. Port registers of the output stream, in the open
  floor south of the east column, see the clock up to 0.520 ns after the mean
  arrival at the slow corner (50 of 330 beyond 300 ps) since the east column
  was lengthened in run 005. The repair stage trims only early registers.
- The floorplan-stage grid estimate misses on VSS: 26.50 mV against 24 mV at
  1.25 times peak power on run 006 (24.83 mV before the rail stacks were cut
  to four cuts), next to the west column. The grid was sized by the flow's
  own solve, which leaves out Metal5. The item stands in signoff/pending, and
  make check reports that step as OPEN.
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

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and its unit tests |
| scripts/ | case generator, phase table generator, check and sign-off scripts, own layout checks |
| tests/cases/ | generated stimulus and expected results, and the drivers that plant bad inputs for the own checks |
| tb/ | top-level testbench, reset X check and scan shift benches |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan to GDS |
| signoff/ | sign-off configuration and the locked limits of the specification |
| runs/ | run table, run records, layout picture |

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

`make signoff` rebuilds from a clean checkout to GDS, runs the full
`signoff run signoff/burst_rx.toml` and the project's own layout checks
(reset X check, scan shift of the final netlist, clock offset and port skew,
utilization, IR and current density at 1.25 times peak power, nothing on
TopMetal2, and the planted faults of the clock and scan checks). Run 006's
layout was built by make gds in an empty build folder; the sign-off command
and the own layout checks then ran on it one by one.

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make gds`,
`make congestion`, `make ir-estimate`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
