# burst_rx

burst_rx is one slice of the uplink demodulator of an ultra-narrowband IoT base
station, in IHP SG13G2 at 117.5 MHz. It receives 512 complex FFT bins every
10 ms frame over AXI4-Stream, finds DBPSK bursts by their 32-symbol preamble
and sync word, tracks each burst through its payload, combines the three copies
of each message by SNR and sends the soft bits to the host over AXI4-Stream.
Configuration is APB3 on its own 50 MHz clock. The chip places four slices.

![Routed burst_rx, release 1.1, runs 015 and 016](runs/layout_015.png)

The picture shows the routed layout of release 1.1, drawn by run 015, its
record build; run 016, its release build, drew the same picture byte for
byte (power nets hidden; release 1.0's, run 012, is runs/layout_012.png, with
the same macros, pins and grid): the spectrogram banks 0 to 5 and the detector's accumulator in the west column,
the soft-bit store, burst table and banks 6 and 7 in the east column, and the
logic between and around them.

## Status

Release 1.0 (commit 486ecd4) is signed off: its release build, run 012,
ends in `SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels`
with every own layout check passing (section Release 1.0). It stays as
released, and `RELEASE=1 make signoff` from a clean checkout of 486ecd4
rebuilds it.

Release 1.1 (commit 9afb64d) is signed off: its release build, run 016
(runs/016), `RELEASE=1 RUN=016 make signoff` from a fresh clone of that
commit with an empty build folder at the pinned 12 threads, ends in
`SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels`
against the record that run 015 wrote from the same layout, with every own
layout check passing (section Release 1.1). It fixes the two faults that
release 1.0 listed in the specification's Known limitations: a candidate at
bin 511 that raced its burst's completion, and a tracker path that was never
re-centred on its burst. Release 1.0 stays as released and is rebuilt by
`RELEASE=1 make signoff` from a clean checkout of 486ecd4. In the table
below, rows marked release 1.1 are of the release 1.1 layout (runs 015 and
016, byte-identical) or of its RTL, where so named; the others are release
1.0's.

Main is ahead of release 1.1. It carries the release 1.2 power work (clock
gates on register groups and a clock tree of smaller cells) and the fix that
keeps a burst's re-crossing a duplicate in the cycle after the tracker takes
its winner (specification, sections 5 and 7.5). Release 1.2 carries that
fix. Its layout, run 020 (runs/020, built from synthesis in an empty folder
at the pinned 12 threads with the flow files of 9a7f9bf, picture
runs/layout_020.png), is signed off by its record run:
`SIGNOFF PASS burst_rx: 31 passed; not applicable: frozen, levels, record`,
with every own layout check of make signoff passing and signoff/pending
empty. It meets setup (+0.022 ns) and hold (+0.049 ns) in every mode and
corner, at 62.31 mW on the workload against the goal of 80.0 mW (release
1.1: 89.46 mW). The layout is built from synthesis by the flow alone, whose
clock ECO stage (flow/clock_eco.tcl, `make clock-eco`) after the ECO rounds
closes the clock slew and port register misses of the earlier build, run
019; no ECO script or patch of an earlier layout lies outside the flow.
The committed views, runs/signoff.csv, doc/ir_em.rst and the integration
tables are run 020's. Release 1.2 is not yet declared: its release build,
`RELEASE=1 make signoff` from a fresh clone of the commit that holds run
020's record, has not been run, so hand-off of a released layout is still
from 9afb64d (release 1.1), whose views stay at that commit.

## Release 1.0

Release 1.0 is commit 486ecd4. Its release build is run 012 (runs/012):
`RELEASE=1 RUN=012 make signoff` from a fresh clone of that commit with an
empty build folder, in one uninterrupted run at 12 threads. The verdict of
its `signoff run signoff/burst_rx.toml --release` is

    SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels

and every own layout check of make signoff passes on its layout (runs/012,
section 3.5). The sign-off command does not accept --record together with
--release (a release compares its figures with the record and may not
write it), so the build's release run compared its figures with the
committed runs/signoff.csv, and its record check passed 21 of 21 figures (for example setup +0.13886 ns against the recorded +0.13896 ns, power 89.262 mW against 89.265 mW). runs/signoff.csv at 486ecd4 is therefore the record written by run 010's `--record` run (runs/010); no record was written from the release layout itself (section Closed and open). On main, runs/signoff.csv is now the record of release 1.2's layout (run 020); 9afb64d holds release 1.1's (run 015). The commits after
486ecd4 hold this build's record, its layout picture, doc/ir_em.rst and the
layout tables of the integration notes as that build wrote them, and
documents; they change no file that the build reads.

The hand-off files of release 1.0 are those that `make views` writes into
build/flow/views/ (section Hand-off): the GDS, the netlist with and without
supply connections, the LEF abstract, Liberty models at the slow, typical
and fast corners, SPEF at the three corners and the SDC of each mode. The
LEF and the three models are committed in views/, and the release build's
sign-off run found them equal to the ones it built. Every other view is
rebuilt from the commit by the same command; GDS, netlists and SPEF are not
committed.

What release 1.0 leaves open is listed under Closed and open: none of it is
a failed or pending sign-off item. Release 1.0 is rebuilt by
`RELEASE=1 make signoff` from a clean checkout of commit 486ecd4 with an
empty build folder. The testbench and its cases are now locked at release
1.1's, so such a rebuild fails the sign-off lock check on the case files
that differ from 1.0's: eight expected-output files of c03 to c13, and the
twelve files of c18 to c21 that 1.0 does not have. These are the only locked
files that 486ecd4 does not hold as locked (the testbench and the limits are
equal), so the lock check is the one check that such a rebuild fails for
the lock's sake.

## Release 1.1

Release 1.1 is commit 9afb64d. Its release build is run 016 (runs/016):
`RELEASE=1 RUN=016 make signoff` from a fresh clone of that commit with an
empty build folder, in one uninterrupted run at 12 threads, with the lock
in place. The verdict of its `signoff run signoff/burst_rx.toml --release`
is

    SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels

Its record check passed 21 of 21 figures of runs/signoff.csv, which run 015
wrote with `--record` from the same layout (setup +0.051078 ns, hold
+0.048957 ns, power 89.46 mW, each equal to the record), and every own
layout check of make signoff passes (runs/016, section 3.3). Every database
from synthesis to the final stage is byte-identical to run 015's; the GDS
differs only in its header timestamps. So the README's release 1.1 figures
are runs/signoff.csv's, of the released layout.

Release 1.0 (commit 486ecd4, run 012) stays as released, and is rebuilt by
`RELEASE=1 make signoff` from a clean checkout of 486ecd4 with an empty
build folder (section Release 1.0).

The hand-off files of release 1.1 are those that `make views` writes at
9afb64d (section Hand-off); the LEF abstract and the three timing models
committed in views/ at 9afb64d are byte-identical to run 016's, and its
sign-off run's rebuilt check passed on them. On main, views/ now holds run
020's.

What changed from release 1.0, in short: the function in two places of the
specification (below); 80,130 cells at synthesis against 78,512 (2.1%
more) and 10,111 flip-flops against 9,882; on the same outline, pins,
macros, grid and taps, 56.08% starting utilization (55.83%), setup slack
+0.051 ns (+0.139 ns), hold +0.049 ns (+0.046 ns), power 89.46 mW (89.26
mW); the LEF abstract only in the antenna areas of 14 pins, and the timing
models in their values (doc/integration.rst, section 1.1).

Release 1.1 changes the function in two places of the specification, and
nothing else in the RTL:

- A burst that completed in frame F is still a duplicate source for the
  candidates of frame F (section 5). A burst at bin 511 re-crosses in its
  last frame, and whether that candidate was a duplicate depended on
  whether the detector or the tracker came first.
- The tracker re-centres its path with a correction g in 1/8 bin, voted
  in every frame from the magnitudes of the bins beside the path, and
  reads the neighbouring bank word where it needs one (sections 7.3 and
  9). The header's bin follows the final path (section 8.3). In the
  model's sweep of 800 bursts (tests/cases/path_sweep.rst), the 1.0 tracker
  lost 0.4 to 5.2 decisions a burst at noise 2 to 8, because a burst near
  a bin's edge falls towards the null of the path's bin; release 1.1 loses
  none at noise 2 and 4, and at most 0.011 a burst at noise 6 and 0.037 at
  noise 8.

The change was reviewed before its RTL (doc/design_review.rst, section 4;
findings T1 to T6, each with its case). Four cases cover it:
c18_edge_race (under two schedules, back to back and with 45% stalls, with
every counter checked), c19_path_offset (half a step of drift error and a
winner one bin off), c20_strong_neighbour (a burst 8 dB stronger 2.5 bins
away) and c21_completion_sweep (a message read from table A during a
sweep). Run 013 (runs/013) recorded the 1.0 model and RTL on the first
three before the RTL changed: the 1.0 model fails c18 and c19 and the sweep, and the
1.0 RTL fails c19 and c20 and the eight cases whose expected output the
corrected model changed. The 1.0 RTL passes c18 under both schedules,
because its detector checks the bin 511 candidate 6 to 7 cycles after the
frame and its tracker completes the burst 19 to 22 cycles after it; release
1.1 makes the rule explicit instead of resting on those latencies.

Eight 1.0 cases have new expected outputs, each because the corrected path
reads some frames of a burst from the bin nearest it, which changes soft
bits and the SNR weight; no hard decision of those cases changes (commit
9781f66 lists them).

The RTL adds 1,618 cells without buffers and ties at synthesis (80,130
against 78,512, 2.1%) and 229 flip-flops, and the planned utilization on the
fixed 1.0 outline is 56.07% against 55.83%. The outline, pins, macro
placement, grid and taps are release 1.0's by construction: the floorplan
script now holds the outline at its RTL freeze values.

Run 014 (runs/014) took release 1.1 from synthesis to global route at the
pinned 12 threads. Its first placement missed by 0.954 ns in the new vote,
which the RTL now pipelines (601ac38), and its clock tree repair stopped on
a placement buffer that legalization had pushed round bank 5 into the next
channel, which the fence adoption now prevents (e052362). On e052362 the
clock tree and its repair meet setup and hold in both modes (func setup
+0.014 ns, hold +0.048 ns), the congestion map before route repair has no
overflowing edge (release 1.0 had five), the global route has no overflow,
and with scan_en held as sign-off holds it the global-route parasitics give
func setup -0.103 ns and hold +0.048 ns (release 1.0: -0.297 ns and -0.467
ns at this stage). The detailed route ends with no router violation, and
after the first ECO round the layout misses setup by 0.060 ns and hold by
0.052 ns on extracted parasitics, with one antenna net left (release 1.0
after its first round: +0.092 ns and -0.019 ns).

Run 015 (runs/015) went on in the same build folder with `RECORD=1 make
signoff`: the second ECO round (37 cells; setup and hold repaired, the last
antenna net cleared), the final stage, the GDS, the views, `signoff run
--record` and every own check. Against release 1.0 (run 012) the layout of
record has the same outline, pins, macros, grid and taps; 165,350 cells in
the final netlist (161,948), 60.43% final utilization (60.19%), 6.79 m of
wire (6.68 m); sign-off setup slack +0.051 ns (+0.139 ns), now on the
m_axis_tready input budget, and hold +0.049 ns (+0.046 ns); the narrowest
electrical margin is a buffer's load, 297.6 of 300 fF (1.0: the bank 3
A_DIN[48] slew, 0.5913 of 0.5952 ns, which is now 0.5765 ns at the slowest
SRAM input); SRAM clock offsets 1.073 to 1.138 ns (1.067 to 1.112 ns); port
skew 0.229 ns (0.259 ns); power 89.46 mW (89.26 mW); drop at 1.25 times
peak VDD 8.89 mV and VSS 8.64 mV (9.70 and 10.33 mV). The LEF abstract
changes only in the antenna areas of 14 pins; the timing models keep their
arcs with new values (doc/integration.rst, section 1.1). The final stage's
own report, which now reads the SDC after extraction, gives the same setup
and hold as sign-off.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| bench passes on the RTL, eleven runs under 40 s together | PASS, 15 of 15 items | run 012 sign-off | 486ecd4 |
| bench, release 1.1, twelve runs under 40 s together | PASS, 16 of 16 items, 28 s of simulation (37 s beside a flow run, run 015) | run 016 sign-off | 9afb64d |
| coverage, 90% of lines and branches | lines 98.8% (2,398 of 2,427), branches 95.1% (797 of 838) | run 012 sign-off | 486ecd4 |
| coverage, release 1.1 | lines 98.9% (2,520 of 2,549), branches 95.8% (847 of 884) | run 016 sign-off | 9afb64d |
| sustained workload under 50,000 cycles | 45,710 cycles (release 1.1: 45,710) | +test=workload, run 012 sign-off (release 1.1: run 016, runs/signoff.csv) | 486ecd4 (9afb64d) |
| search fill, search_cycles - 6144 / lanes <= 64 | 21 (search_cycles 1,557; release 1.1 the same) | +test=workload, run 012 sign-off (release 1.1: run 016) | 486ecd4 (9afb64d) |
| lanes 4 to 8 | 4 | runs/001 | 7950608 |
| mutants caught, 85% of 30 and 70% of 20 | 28 of 30 (93%), 20 of 20 (100%) | run 012 sign-off | 486ecd4 |
| mutants, release 1.1, drawn over the changed logic too | 28 of 30 (93%), 20 of 20 (100%); six of the 50 lie in the changed logic, all caught; the two survivors are release 1.0's (below) | run 016 sign-off | 9afb64d |
| no control output unknown after reset (R8) | 0 unknown on any control output over 52,745 edges; RESET XCHECK PASS | scripts/reset_xcheck.sh, run 012 | 486ecd4 |
| no control output unknown after reset, release 1.1 | RESET XCHECK PASS | scripts/reset_xcheck.sh | 949b4ab |
| model's path sweep: one bin off loses no more than centred | met at noise 2, 4 and 6; missed at noise 8 by one decision (0.037 a burst one bin off, 0 centred) | tests/cases/path_sweep.rst | 9781f66 |
| synthesized cells at most 93,000 (1.5 x 62,000) | 78,512 (release 1.1: 80,130) | runs/003 (release 1.1: runs/014) | 1a679c3 (949b4ab) |
| macro area at least 2,050,000 um2 | 2,052,310 um2 | runs/003 | 1a679c3 |
| starting utilization 56%, outline 3:2 | 55.83%, die 3070.72 x 2047.18 um; 60.19% final | scripts/check_utilization.tcl, run 012 | 486ecd4 |
| starting utilization, release 1.1 | 56.08%, the same die; 60.43% final | scripts/check_utilization.tcl, run 016 (run 015 the same) | 9afb64d |
| 16 scan chains, clk chains within one flip-flop | 9,882 flip-flops on chains, clk chains 652 to 653; all 16 chains return a 717-bit pattern, no mismatch | scripts/scan_shift.sh on run 012's final netlist | 486ecd4 |
| 16 scan chains, release 1.1 | 10,111 flip-flops on chains, clk chains 668 to 669, no mismatch | scripts/scan_shift.sh on run 016's final netlist (run 015 the same) | 9afb64d |
| SRAM clock 1.0 to 1.2 ns ahead of the registers (R6) | every SRAM 1.067 to 1.112 ns at the slow corner (fast 0.503 to 0.560 ns), both modes | scripts/check_clocks.tcl on run 012's final layout | 486ecd4 |
| SRAM clock offset, release 1.1 | every SRAM 1.073 to 1.138 ns at the slow corner (fast 0.508 to 0.539 ns), both modes | scripts/check_clocks.tcl on run 016's final layout (run 015 the same) | 9afb64d |
| port registers within 300 ps of the mean arrival | +0.259 ns at the slow corner, +0.175 ns at the fast one, 0 of 330 (func) or 332 (shift) beyond | scripts/check_clocks.tcl, run 012 | 486ecd4 |
| port registers, release 1.1 | +0.229 ns at the slow corner, +0.164 ns at the fast one, 0 of 330 (func) or 332 (shift) beyond | scripts/check_clocks.tcl, run 016 (run 015 the same) | 9afb64d |
| slack after the tree and repair, both corners | setup +0.061 ns, hold +0.050 ns, placement parasitics scaled by corner | runs/010; run 012's clock tree database is byte-identical (runs/012) | 486ecd4 |
| global route with no overflow (R7) | 0 wire overflow (FastRoute, the route that the detailed router follows) | runs/012 (and runs/008 to runs/011) | 486ecd4 |
| slack on global-route parasitics | setup -0.297 ns; hold -0.467 ns on scan paths, repaired in the ECO stage (run 009's stage report times scan_en free, which sign-off holds: -1.565 ns on scan_en paths) | runs/008 | 91e524e |
| global route, release 1.1 | 0 wire overflow; setup -0.103 ns, hold +0.048 ns with scan_en held (the stage report, with scan_en free: -2.792 ns on scan_en paths) | runs/014 | e052362 |
| static drop 24 mV (2%) at 1.25 x peak, floorplan estimate (R5) | VDD 6.27 mV, VSS 6.04 mV, at the workload's measured power | scripts/grid_estimate.py on run 007's placement, runs/grid_estimate_007.rst | 38b31d6 |
| current density under 70% of the LEF limits, estimate | TopMetal1 2.41 of 10.5 mA/um, Metal5 0.25 of 1.4, Metal1 0.185 of 0.7, Via1 to Via4 0.018 of 0.28 mA a cut | scripts/grid_estimate.py on run 007's placement | 38b31d6 |
| static drop and current density at 1.25 x peak, routed layout (R4, R5) | VDD 9.70 mV, VSS 10.33 mV (24 mV); worst layer Metal1 at 35.8% of its LEF limit (0.358 mA/um; 70% is 0.7), every layer and via under 70%; sign-off ir PASS (VSS 8.27 mV, VDD 7.76 mV at 1.0 x) | scripts/ir_em_check.py and doc/ir_em.rst on run 012's sign-off files | 486ecd4 |
| static drop and current density, release 1.1 | VDD 8.89 mV, VSS 8.64 mV at 1.25 x (24 mV); Metal1 0.298 of 0.7 mA/um, TopMetal1 2.555 of 10.5; sign-off ir PASS (VSS 6.91 mV, VDD 7.11 mV at 1.0 x) | scripts/ir_em_check.py and doc/ir_em.rst on run 016's sign-off files (run 015 the same) | 9afb64d |
| nothing drawn on TopMetal2 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 012's GDS | 486ecd4 |
| nothing drawn on TopMetal2, release 1.1 | 0 shapes, TOPMETAL2 CHECK PASS | scripts/check_topmetal2.py on run 016's GDS (run 015 the same) | 9afb64d |
| detailed route with no violation, antenna repair | 0 router violations; 409 antenna nets after the detailed route, none after the first ECO round's second pass (sign-off antenna and routing PASS) | runs/012 | 486ecd4 |
| detailed route and antenna repair, release 1.1 | 0 router violations; 502 antenna nets after the detailed route, 1 after the first ECO round, none after the second (sign-off antenna and routing PASS) | runs/014, runs/015; run 016 repeats every database (sign-off antenna and routing PASS) | 209ab4c (9afb64d) |
| slack after extraction, both modes and corners | sign-off: every setup, recovery, hold and removal item passes in func and shift at the slow, typical and fast corners (worst setup +0.139 ns, worst hold +0.046 ns, shift recovery +0.466 ns); the flow's own: hold +0.046 ns (fast), setup +0.015 ns on an input port path that its final report times before extraction (section Closed and open) | run 012 sign-off, runs/signoff.csv | 486ecd4 |
| slack after extraction, release 1.1 | sign-off: every setup, recovery, hold and removal item passes in func and shift at every corner (worst setup +0.051 ns on the m_axis_tready input budget, worst hold +0.049 ns, shift recovery +0.496 ns); the final stage's own report equals it (setup +0.051 ns, hold +0.049 ns) | run 016 sign-off, equal to run 015's record (runs/signoff.csv) | 9afb64d |
| electrical limits, every corner | worst capacitance 283.1 fF (300 fF), worst slew 0.5913 ns (0.5952 ns), SRAM read data within 64 fF at the fast corner; electrical 19 of 19 items | run 012 sign-off | 486ecd4 |
| electrical limits, release 1.1 | worst capacitance 297.6 fF (300 fF), worst slew 0.5765 ns (0.5952 ns), SRAM read data 23.25 fF (64 fF) at the fast corner; electrical 19 of 19 items | run 016 sign-off (run 015 the same) | 9afb64d |
| clock slew 150 ps at the typical corner | 89.4 ps; clocks 16 of 16 items (port skew 0.259 ns at the slow corner) | run 012 sign-off | 486ecd4 |
| clock slew, release 1.1 | 82.2 ps; clocks 16 of 16 items (port skew 0.229 ns at the slow corner) | run 016 sign-off (run 015 the same) | 9afb64d |
| DRC | no violation, 590 rules of the kit's main deck (a release of over 10,000 cells leaves out the extra rules; density not checked) | run 012 sign-off | 486ecd4 |
| DRC, release 1.1 | no violation: 590 rules of the main deck in the release build (run 016), and 862 rules, the main deck and the kit's extra rules, in the record build (run 015) on the same layout (density not checked) | run 016 and run 015 sign-off | 9afb64d (209ab4c) |
| LVS | 308,713 instances, 108,826 nets and 261 ports compared; no open, short or port fault | run 012 sign-off | 486ecd4 |
| LVS, release 1.1 | 309,639 instances, 110,770 nets and 261 ports compared; no open, short or port fault | run 016 sign-off (run 015 the same) | 9afb64d |
| full sign-off, both modes, three corners | SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels | signoff run --release, runs/012 | 486ecd4 |
| full sign-off, release 1.1 | release build: SIGNOFF PASS burst_rx: 32 passed; not applicable: frozen, levels (record 21 of 21 figures of run 015's record); record build: SIGNOFF PASS, 30 passed, lock, frozen, levels and record not applicable | signoff run --release, runs/016 (--record, runs/015) | 9afb64d (209ab4c) |
| hand-off views and the four-copies test | every view written; models within 0.234 ps (slow), 0.153 ps (typical), 0.096 ps (fast) of the layout; four copies pass, 6 bad inputs caught; rebuilt: the committed LEF and models equal the ones run 012 wrote | make views, make check-views, make four-copies, sign-off rebuilt, run 012 (runs/012) | 486ecd4 |
| hand-off views and four copies, release 1.1 | every view written; models within 0.229 ps (slow), 0.152 ps (typical), 0.107 ps (fast) of the layout; four copies pass, 6 bad inputs caught; rebuilt: the committed LEF and models equal the ones run 016 wrote (byte-identical to run 015's) | make views, make check-views, make four-copies, sign-off rebuilt, run 016 | 9afb64d |
| power at the workload, release 1.2 layout, at most 80.0 mW | 62.31 mW at the typical corner (clock network 15.12, registers 16.03, SRAM 20.99, logic 10.16; release 1.1: 89.46) | run 020 sign-off, runs/signoff.csv (runs/020) | 9a7f9bf |
| slack after extraction, release 1.2 layout | sign-off: every setup, recovery, hold and removal item passes in func and shift at every corner (worst setup +0.022 ns, m_axis_tready to m_axis_tdata[3]; worst hold +0.049 ns) | run 020 sign-off, runs/signoff.csv | 9a7f9bf |
| electrical limits, release 1.2 layout | worst capacitance 283 fF (300 fF), no driver within 5% of its limit; worst slew 0.5828 ns (0.5952 ns); electrical 19 of 19 items | run 020 sign-off, scripts/cap_margin.tcl | 9a7f9bf |
| clock slew, port registers and SRAM offset, release 1.2 layout | clock slew 97.5 ps (150 ps) at the typical corner; port registers +0.294 ns (pclk) and +0.220 ns (clk) at the slow corner, 0 beyond 0.300 ns; every SRAM 1.070 to 1.170 ns ahead at the slow corner; clocks 16 of 16 items | run 020 sign-off, scripts/check_clocks.tcl | 9a7f9bf |
| static drop and current density, release 1.2 layout | VDD 6.26 mV, VSS 5.87 mV at 1.25 x (24 mV); sign-off ir PASS (VDD 5.01 mV, VSS 4.70 mV at 1.0 x) | scripts/ir_em_check.py and doc/ir_em.rst on run 020's sign-off files | 9a7f9bf |
| full sign-off, release 1.2 layout | record build: SIGNOFF PASS burst_rx: 31 passed; not applicable: frozen, levels, record; every own layout check passes; release build not run | signoff run --record, runs/020 | 9a7f9bf |
| hand-off views and four copies, release 1.2 layout | every view written; models within 0.262 ps (slow), 0.154 ps (typical), 0.101 ps (fast) of the layout; four copies pass, 6 bad inputs caught; the committed LEF and models are the ones run 020 wrote (rebuilt: pass) | make views, make check-views, make four-copies, sign-off rebuilt, run 020 | 9a7f9bf |

## RTL freeze

The RTL of release 1.0 was frozen at commit 1a679c3. That netlist has
78,512 cells without buffers and ties and a cell area of 1,126,632 um2
(1,343,805 um2 with scan flip-flops). At 56% the outline is a die of
3070.72 x 2047.18 um and a core of 3030.72 x 2007.18 um, as derived in the
specification, section 13, and the floorplan script holds it there. Every
RTL change since names its reason from a report, a review or a failing test
in its commit: those of release 1.1 are a8c727b (c18_edge_race, section 5),
50e9d1e (c19 and c20 and the regenerated cases, sections 7.3, 8.3 and 9),
601ac38 (a placement path of -0.954 ns in the new vote, section 7.3) and
949b4ab (declaration order for Icarus).

## Closed and open

Closed: the trial netlist, the cases of the second design review
(doc/design_review.rst, section 3), scan stitching and its shift simulation,
the clock trees with the early SRAM branch, coverage in CI, the four-state
reset simulation, RTL freeze, the first full pass (run 007), the scripts
of the hand-off: `make views` with its model check, the integration notes and
their generated tables, the IR and EM report, the four-copies test under a
chip TopMetal2 grid, and planted faults for the project's own layout checks
(signoff/burst_rx.toml, tests/faults/). The floorplan-stage grid estimate
passes since it reads the kit's resistances and the workload's power (R5,
runs/grid_estimate_007.rst). Closure and release 1.0: the release build,
run 012, ends in SIGNOFF PASS of `signoff run --release` in both modes at
every corner, and every own layout check passes on its layout, the SRAM
clock offset (R6), the global route without overflow (R7) and IR and
current density at 1.25 times peak power (R5) among them.

Closed for release 1.1: its specification and review, the model and the
cases that show both faults on 1.0 (runs/013), the RTL, and bench, coverage,
mutants and the four-state reset check on it; the implementation on the 1.0
floorplan (runs/014) and its record build, run 015, with SIGNOFF PASS of
`signoff run --record`, every own layout check, runs/signoff.csv, the
committed LEF and Liberty views, the integration tables and the IR and EM
report from its layout (runs/015); the final stage's own report now reads the
SDC after extraction and equals sign-off's setup and hold (run 015); and
the release build, run 016, from a fresh clone of 9afb64d with an empty
build folder: SIGNOFF PASS of `signoff run --release` (32 passed, the lock
check among them), its record check 21 of 21 against run 015's record,
every own layout check passing, every database byte-identical to run 015's
(runs/016). Release 1.1 is declared (section Release 1.1).

Closed on main since release 1.1: the fix that keeps a taken winner
counted as queued until its burst is active (b75be38), with case
c24_taken_winner, which fails the bench on the RTL before it and passes
after it; the chain trace in CI on the stitched database and on a planted
bad input; and the specification's corrections of the level range (51 to
127 at any carrier phase), the eight-lane workload (writer waits for every
search; six and eight lanes measured on the RTL), the stronger neighbour,
malformed frames, the first APB access after reset, the message counter,
time-out order, run-time SEARCH and PAYLOAD writes and the fourth copy.

Closed on main for release 1.2's layout: the clock ECO stage after the ECO
rounds (flow/clock_eco.tcl), and the record build, run 020, from synthesis
with the fix of the taken winner: SIGNOFF PASS of `signoff run --record`,
every own layout check, runs/signoff.csv, the committed LEF and Liberty
views, the integration tables and the IR and EM report from its layout
(runs/020).

Open on main, release 1.2:

- The release build: `RELEASE=1 make signoff` from a fresh clone of the
  commit that holds run 020's record, with an empty build folder (about 4 h
  at 12 threads), and the declaration of release 1.2 with it.
- The narrowest margins of run 020's layout: setup +0.022 ns on
  m_axis_tready's input budget into the output data register
  m_axis_tdata[3] (+0.094 ns in run 019, before the clock ECO moved the
  output stream's registers towards clk's mean), hold +0.049 ns, and the
  pclk port register u_bridge.req_wdata[20] at +0.294 ns of the own check's
  0.300 ns at the slow corner.
- The mutant check catches 28 of 30 and 18 of 20. Besides the three
  survivors of release 1.1 (two unreset flip-flops, and
  u_detector.fetch_pointer_q, reloaded in its first clock of reset):
  - Mutant 94 of the control draw, u_tracker.finish_valid stuck at 1 as
    the load condition of u_tracker.derotated_q, survives because it is
    equivalent. The register is read only through shifted_q by the write-back
    registers, whose clock gate opens on shape_valid, which is finish_valid
    delayed by one clock. A finish_valid cycle is never in IDLE, the only
    state in which the tracker's clock gate can close, because DRAIN returns
    to IDLE only with the engines empty and only a swept row starts a symbol.
    The register therefore takes the same sum on the same edge with or
    without the condition, and any extra load is overwritten before the next
    read. A property proof of the tracker alone, run once outside the
    repository, agrees.
- The case c24_taken_winner meets the cycle after the handshake exactly at
  four lanes, with the input sent back to back. A change of search, tracker,
  writer or input timing can move that judgement and let the case pass on a
  faulty design; its generator checks the frames and bins, not the cycle.
- The flow's scan stitching finds synchroniser first stages by the pattern
  sync.stage1, which misses the three reset synchronisers; CI's chain trace
  checks every first stage.
- CI time against the 20-minute aim: a clean run of 80d287d with an empty
  HOME took 1,051 s on an idle machine, and the last landing's CI 1,162 s;
  a loaded machine can take it over the aim.
- The sign-off DRC runs the kit's main deck alone, as a release run of this
  size does; the extra rules were not run on release 1.2's layout (run 020).

Open for release 1.1 (none of these is a sign-off item):

- The narrowest margin of the released layout is the capacitance at one
  placement buffer's output, 297.6 fF against 300 fF at the slow corner
  (runs 015 and 016).
- The model's path sweep misses its comparison at noise 8 by one decision:
  a burst one bin off its centre loses one decision in 27, a centred one none
  in 170, from a lag of one or two frames when a fast-drifting burst crosses
  into the next bin (specification, section 16). It stays a listed miss.
- The limitations in the specification, section 16: the current bin follows
  the tracker's progress; a stronger burst within two bins can draw the
  path; 11 of the sweep's 800 bursts settle their phase loop half a turn off
  (their winners' drift is a whole step off); the crossing line is not always
  the one nearest zero slope.
- The sign-off command does not check density, and a release run of over
  10,000 cells leaves out the kit's extra DRC rules: run 016 ran the main
  deck's 590 rules; run 015's record run ran 862 on the same layout, with
  no marker.
Open for release 1.0 (none of these is a sign-off item):

- Release 1.0's record was run 010's; its release run compared its figures
  with it (21 of 21 within tolerance, runs/012), and no record was written
  from the release layout itself. runs/signoff.csv on main is now release
  1.1's (run 015); 486ecd4 holds release 1.0's.
- The sign-off command does not check density (its note on run 007).
- The final stage's own timing report reads the functional SDC before its
  extraction, so its input port budgets count from an arrival without wire
  parasitics: on the release layout (runs/011, section 3.3, and run 012,
  byte-identical) it reports func setup +0.015 ns on an input port path,
  where the same session with the SDC read after extraction, and sign-off on
  the same layout, read +0.139 ns. The order changes the report only.
- The congestion map by channel, a FastRoute run on the clock tree repair's
  database before route repair, reads 5 overflowing edges (4 in west
  channel 2, 1 in west channel 0); the global route of record, after route
  repair, has none, and detailed routing ends with no violation (runs/012,
  section 3.2).
- The narrowest sign-off margin is the slew at bank 3's SRAM write-data pin
  A_DIN[48], 0.5913 ns against 0.5952 ns at the slow corner.
- The design is about 2.5 times the planned 31,000 cells (78,512 at four lanes),
  so the outline is 3070.72 x 2047.18 um instead of the planned 2,760 x 1,840 um
  (runs/001, runs/003).
- The tracker follows the winning drift without correcting its bin path, so
  a burst near a bin's edge loses decisions (0.4 to 5.2 a burst in the
  release 1.1 sweep), and a burst at bin 511 can post a candidate that races
  its own completion in the model. Release 1.1 fixes both.
- Two mutants survive in the draw of 30: flip-flops without a reset
  (u_tracker.shape_valid, u_crossbar.lane_valid_q) whose inputs are reset, so
  the first clock in reset clears them. No behaviour that the specification
  defines tells them apart, since every core flip-flop sees a clock edge
  while the synchronised reset is held.
- In release 1.0's draw, mutant 106 (tracker granted a bank that a lane reads) is caught only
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
utilization checks, and `signoff run --early` on the placed database. It then
stitches the scan chains and holds them to the specification, section 15, with
the chain trace of the scan shift check on the stitched database and on a
planted bad input, which adds about a minute. From a clean clone with an
empty HOME on an idle 15-core machine its steps took 965 s (the chain steps
53 s), within the 20-minute aim for CI; the CI run of the landing before the
chain steps took 25 minutes, so on a loaded machine it can miss the aim. The
sign-off function checks with their mutant run and the flow to placement
take most of it. The chain trace checks
the 16 chains' ends on scan_in and scan_out, their clocks, the balance of the
clk chains, every flip-flop on one chain, no chain end on a synchroniser's
first stage and scan_en on every clock gate; it does not check the order by
placement. The flow's stitching finds first stages by the name pattern
sync.stage1, which misses the three reset synchronisers, so a chain end on one
of them would first show in this trace. A step whose name is a key in signoff/pending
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
the sign-off run. In run 016, the release build of release 1.1, the flow to GDS took 180 minutes (the ECO rounds 58 and 36 of them), the supply run 13 minutes and the sign-off run 37 minutes; make signoff took 3 h 57 min in all (run 012, release 1.0: 4 h 57 min). In run 020, the record build of release 1.2's layout, the flow to GDS took 2 h 33 min (the ECO rounds 37 and 30 minutes, the clock ECO's two passes 12 and 19), the supply run 10 minutes and the sign-off run 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make detail-route`, `make eco`,
`make clock-eco`, `make gds`,
`make congestion`, `make ir-estimate`, `make views`, `make check-views`,
`make four-copies`, `make integration-notes`, and
`python3 scripts/gen_cases.py` to regenerate the cases.
