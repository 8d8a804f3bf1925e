# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Placed burst_rx with channel fences, run 004](runs/placement_fenced.png)

The picture shows the placed design of run 004: the spectrogram banks and the
detector's accumulator in the west column, the soft-bit store, burst table and
banks 6 and 7 in the east column, the logic between them, and in each channel
only the cells of the SRAMs that face it.

## Status

The block is not signed off. The RTL is frozen (below). The flow runs from
synthesis through scan stitching, clock trees with the early SRAM branch and
global routing. The first detailed route of run 004 was stopped after three
iterations, as it was not converging, so no routed GDS and no full sign-off
run exist yet.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, ten runs under 40 s together | PASS, 14 of 14 items, runs 30.8 s of CPU | signoff --only bench | 23cd06c |
| coverage, 90% of lines and branches | lines 98.8%, branches 95.1% | signoff --only coverage | 6960731 |
| sustained workload under 50,000 cycles | 45,710 cycles | +test=workload | 23cd06c |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557) | +test=workload | 23cd06c |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 27 of 30 (90%), 15 of 20 (75%) | signoff --only mutants | 23cd06c |
| no control output unknown after reset (R8) | 0 of 52,745 edges a control output | scripts/reset_xcheck.sh | cfc25ee |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 | runs/003 | 1a679c3 |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um | scripts/check_utilization.tcl, runs/004 | 05c2497 |
| 16 scan chains, clk chains within one flip-flop | 652 to 653 flip-flops, chain 15 89; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on the clock-tree database | 6fd3216 |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | 1.058 to 1.121 ns, placement parasitics | flow/cts.tcl, runs/004 | 05c2497 |
| port registers within 300 ps of the mean arrival | -0.238 to +0.233 ns, both modes, placement parasitics; CLOCK CHECK PASS | scripts/check_clocks.tcl on the clock-tree database | 6fd3216 |
| slack after the tree and repair, both corners | setup -0.179 ns (reset recovery), hold +0.049 ns | runs/004 | 05c2497 |
| global route with no overflow (R7) | 3,480 wire overflow (CUGR); 10,732 in FastRoute's map by channel | runs/004, make congestion | 05c2497 |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate | VDD 19.36 mV; VSS 24.30 mV, missed, pending | scripts/grid_estimate.py on runs/003 | 1a679c3 |
| current density under 70% of the LEF limits, estimate | TopMetal1 5.97 of 10.5 mA/um, Metal5 0.83 of 1.4, Metal1 0.44 of 0.7, vias under a quarter of their limits | scripts/grid_estimate.py on runs/003 | 1a679c3 |
| detailed route with no violation | 32,155 after three iterations, stopped | runs/004 | 05c2497 |
| full sign-off, both modes, both corners | not run: no routed database yet | | |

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
four-state reset simulation and RTL freeze.

Open:

- Routing (runs/004). Detailed routing of the first pass left 47,526, 34,734
  and 32,155 violations after its first three iterations, half of them Metal4
  shorts, and was stopped as it was not converging. The routed GDS, the full sign-off run and the
  layout checks on it (IR and current density, TopMetal2, SRAM offset and port
  skew after extraction, scan shift of the final netlist) follow once it does.
  `make signoff` runs all of them.
- Timing on global-route parasitics (runs/004): -6.231 ns setup on the burst
  table's byte mask, driven through weak buffers round the east column, and
  -1.342 ns hold at 1,492 endpoints, since register clock nets that reach into
  the channels detour round the macros. The next fix is a tree that sees the
  macros.
- Global route leaves overflow with the channel fences: 3,480 wire overflow in
  CUGR, 10,732 in FastRoute's map by channel (R7), most of it in the east
  column around the burst table's 60 um channel and the soft-bit stores
  (runs/004).
- After the tree, the recovery of the core reset tree misses by 0.179 ns at the
  slow corner.
- The clock check (SRAM offset, port skew) has passed only with placement
  parasitics on the clock-tree database; it must run again on the extracted
  layout.
- The floorplan-stage grid estimate misses on VSS: 24.30 mV against 24 mV at
  1.25 times peak power, near the detector east of the west column. The grid
  was sized by the flow's own solve, which leaves out Metal5 and reads 10.2 mV.
  The item stands in signoff/pending, and make check reports that step as OPEN.
- The design is about 2.5 times the planned 31,000 cells (78,512 at four lanes),
  so the outline is 3070.72 x 2047.18 um instead of the planned 2,760 x 1,840 um
  (runs/001, runs/003).
- The tracker follows the winning drift without correcting its bin path, so a
  long payload with a drift error can lose decisions (specification, section 16).
- A burst at bin 511 can post a candidate that races its own completion, so the
  candidate counters can depend on timing there (specification, section 16).
- Three mutants survive: a clock gate of burst entry 41 (needs 42 bursts at
  once) and two flip-flops without a reset whose inputs are reset, so the first
  clock in reset clears them.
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
TopMetal2, and the planted faults of the clock and scan checks).

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make gds`,
`make congestion`, `make ir-estimate`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
