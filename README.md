# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Placed burst_rx, run 003](runs/placement_trial.png)

The picture shows the placed design of run 003: the spectrogram banks and the
detector's accumulator in the west column, the soft-bit store, burst table and
banks 6 and 7 in the east column, the logic between them.

## Status

The block is not signed off. The RTL, its bench and the flow reach a placed
database on the designed floorplan; clock tree, routing, GDS and the full
sign-off run are the next work.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, ten runs under 40 s together | PASS, 14 of 14 items, runs 30.8 s of CPU | signoff --only bench | 23cd06c |
| sustained workload under 50,000 cycles | 45,710 cycles | +test=workload | 23cd06c |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557) | +test=workload | 23cd06c |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 27 of 30 (90%), 15 of 20 (75%) | signoff --only mutants | 23cd06c |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 | runs/003 | 1a679c3 |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um | runs/003 | 1a679c3 |
| placed slow-corner worst slack at least -0.43 ns | +0.045 ns, no negative slack | runs/003 | 1a679c3 |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate | VDD 19.36 mV; VSS 24.30 mV, missed, pending | scripts/grid_estimate.py on runs/003 | 1a679c3 |
| current density under 70% of the LEF limits, estimate | TopMetal1 5.97 of 10.5 mA/um, Metal5 0.83 of 1.4, Metal1 0.44 of 0.7, vias under a quarter of their limits | scripts/grid_estimate.py on runs/003 | 1a679c3 |
| full sign-off, both modes, both corners | not run | | |

## Closed and open

Closed: the trial netlist (specification, model, RTL, bench, constraints, flow
to placement, CI) and the cases of the second design review (doc/design_review.rst,
section 3).

Open:

- The first full pass: scan chains, clock trees, routing, GDS, the full sign-off
  run, coverage and RTL freeze.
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
- A global route estimate of an earlier netlist overflowed over the SRAM
  columns (runs/002); routing has not been tried on the current placement.
- Three mutants survive: a clock gate of burst entry 41 (needs 42 bursts at
  once) and two flip-flops without a reset whose inputs are reset, so the first
  clock in reset clears them.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and its unit tests |
| scripts/ | case generator, phase table generator, check scripts |
| tests/cases/ | generated stimulus and expected results, and the bad input of the floorplan check |
| tb/ | top-level testbench |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the Tcl stages from floorplan to placement |
| signoff/ | sign-off configuration and the locked limits of the specification |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges every
check; only its SIGNOFF PASS signs the block off. It also needs OpenROAD,
OpenROAD-flow-scripts (in $FLOW_HOME), Yosys with read_slang, Verilator 5,
Python 3 with pytest, and the IHP SG13G2 kit in $PDK_ROOT.

## Test

The test command is

    make check

It runs the model's unit tests, `signoff run signoff/burst_rx.toml --only
lock,design,bench,mutants`, the flow through detailed placement, the floorplan
check on the placed database and on a planted bad input, the floorplan-stage
grid estimate, and `signoff run --early` on the placed database. It takes about
32 minutes on 15 cores. A step whose name is a key in signoff/pending still runs
and prints its misses, and is reported as OPEN instead of failing the checks. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`,
`make route-estimate`, `make ir-estimate`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
