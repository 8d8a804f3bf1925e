# burst_rx views

The views describe the routed burst_rx block to the top level that places it.
`make views` writes them from the final database (`6_final.odb`) and GDS into
`build/flow/views/`, and `scripts/signoff.sh` runs it once the flow has reached
the GDS. The abstract and the three timing models are committed in this folder
as well, and the sign-off run compares them with the ones just built.

The committed abstract and the three timing models are those of the release
1.2 layout of run 020, its record build, signed off by that run's sign-off
run (SIGNOFF PASS). They were written by `make views` (`flow/views.tcl`,
`flow/timing_model.tcl`) from the final database of run 020 (flow files of
commit 9a7f9bf) at the 12 threads that `make signoff` pins, and that run's
sign-off run compared them with the ones it had just built (rebuilt check:
pass). Release 1.2's release build has not been run. Against release 1.1
(commit 9afb64d, runs 015 and 016) the abstract differs only in the antenna
areas of 17 signal pins; its outline, pin shapes, supply taps and
obstructions are unchanged (runs/020, section 4). Release 1.1's and 1.0's
views stay at their commits.

## 1. Files

The following files are written into `build/flow/views/`.

| File | Content | Written by |
|---|---|---|
| `burst_rx.gds` | layout, a copy of `6_final.gds` | Makefile |
| `burst_rx.v` | netlist without fill cells, as the final stage writes it | `flow/views.tcl` |
| `burst_rx.pg.v` | the same netlist with supply connections | `flow/views.tcl` |
| `burst_rx.lef` | abstract: outline, pins, antenna areas, obstructions | `flow/views.tcl` |
| `burst_rx_slow.spef`, `_typ`, `_fast` | parasitics at each corner | `flow/views.tcl` |
| `burst_rx_slow.lib`, `_typ`, `_fast` | Liberty timing model of each corner | `flow/timing_model.tcl` |
| `burst_rx_func.sdc`, `_shift` | constraints of each mode | `flow/mode_sdc.tcl` |

The views depend on the content of `6_final.odb` and `6_final.gds` only, so
they never start a flow stage again. A change of either file, or of a script
or SDC that a view reads, writes that view again.

## 2. Abstract

The abstract starts from OpenROAD's `write_abstract_lef -bloat_occupied_layers`
and is completed in the same session, where its pins are compared with the
layout's pins, shape by shape, before the file is written. The abstract
contains the following.

| Item | Content |
|---|---|
| Outline | 3070.72 x 2047.18 um, CLASS BLOCK |
| Signal pins | 259, on Metal2 (south edge) and Metal3 (east and west edges), each where it is drawn |
| Supply pins | VDD (USE POWER) and VSS (USE GROUND), five 12 x 16 um TopMetal1 taps each, along the north and south edges |
| Obstructions | the whole block on Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1, with the pin shapes cut out |
| TopMetal2 | nothing |
| Antenna | ANTENNAGATEAREA and ANTENNADIFFAREA of every signal pin |

OpenROAD's abstract covers the pins with the obstruction of their layer. The
pin shapes are cut out, so that a router at the top reaches them whatever its
rule for a pin under an obstruction. OpenROAD also writes no antenna areas,
which leaves nets across the block's edge unchecked at the top. Each signal pin
gets the sum of the gate and diffusion areas (the antenna diodes included) of
the cell pins on its net, from the cells' and SRAMs' LEFs. The block's own
wiring up to those cells is not given as a partial metal area. The six inputs
that no cell reads have no antenna area.

## 3. Parasitics and netlists

The parasitics come from one extraction, made exactly as the sign-off
extraction is made. The cut resistances are set to 22 ohm (Cont), 20 ohm
(Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2), and the kit's
`IHP_rcx_patterns.rules` are read with model index 0. The corners differ only
in the capacitance unit of the header, which is 1.12 pF at the slow corner,
1 pF at the typical one and 0.88 pF at the fast one. On run 007 the three files
equal the sign-off run's own, apart from the date.

Both netlists leave out the fill cells, and `burst_rx.v` equals `6_final.v` of
the same run.

## 4. Timing models

Each model is written by `write_timing_model` in an OpenROAD session of its
own, which reads only that corner's libraries and parasitics, because the tool
mixes the corners when several are loaded. The corners use the following
libraries.

| Corner | Standard cells | SRAMs |
|---|---|---|
| slow | `sg13g2_stdcell_slow_1p08V_125C` | `slow_1p08V_125C` |
| typ | `sg13g2_stdcell_typ_1p20V_25C` | `typ_1p20V_25C` |
| fast | `sg13g2_stdcell_fast_1p32V_m40C` | `fast_1p32V_m55C` |

The models are written under the functional SDC without its
`set_driving_cell` and `set_load` commands, which belong to the top. With the
port loads kept, the clock-to-output table of `m_axis_tdata[0]` (20 fF) was
93 ps too slow at the slow corner of run 007, since the tool adds the SDC's
load to the load of its table axis. The output tables are indexed by the
total load, which includes the pin capacitance that the model states.

Note that the models carry neither the SDC's derates (0.95 and 1.05) nor its
clock uncertainty. The top applies its own to the block's arcs. The
functional SDC holds `scan_en` and `test_mode` at 0, so these two ports have no
arc, and shift mode at the top needs the shift constraints of the block. Setup
and hold values are scalars taken at zero input transition.

## 5. Model check

`make check-views` (`scripts/check_views.tcl`) compares every arc of each
model with the final layout timed at the model's corner with its own SPEF.
The layout is timed without derates and uncertainty, as the model is. An
input arc is the worst over the port's endpoints of the data delay plus the
library setup time less the capture clock latency (for setup), or of the
latency plus the hold time less the data delay (for hold). A clock-to-output
arc is read at the pin capacitance, and the clock tree arcs are the least and
largest latency over the registers' clock pins. An arc that differs by more
than 1 ps fails the check, as do an arc that only one side has, a line of the
model that the check does not understand, and a missing file.

The results on run 020, the record build of release 1.2, are listed below
(release 1.1, run 016: 0.229, 0.152 and 0.107 ps).

| Corner | Arcs compared | Largest difference |
|---|---|---|
| slow | 757 | 0.262 ps |
| typ | 757 | 0.154 ps |
| fast | 757 | 0.101 ps |

`tests/cases/views_faults.sh` runs the check on damaged copies of the slow
model. It must fail on a setup arc moved by 5 ps together with a hold arc left
out, on the area attribute without its semicolon (as `write_timing_model`
writes it), and on a missing model.

## 6. Constraints

Each mode's SDC is read with both corners and their parasitics loaded, as the
flow reads it, and written back by `write_sdc`. The copy needs neither the port
budget procedures that the source SDC sources nor the layout, since the
reference register that they pick for each clock is written out by name, and it
names only ports and leaf pins of the final netlist. The source files in
`constraints/` stay the reference for any change.
