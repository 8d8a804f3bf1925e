..
   ----------------------------------------------------------------------------
   008_corner_parasitics.rst : corner parasitics, FastRoute and two ECO rounds
   ----------------------------------------------------------------------------

==============================================================
Run 008: corner parasitics, FastRoute and two ECO rounds
==============================================================

1 Purpose
=========

Run 007 left setup, hold, recovery, electrical and clock misses after
extraction, and the flow's own final figures did not predict sign-off's
(setup -1.349 ns in the flow against -2.278 ns in sign-off). The correlation
study on run 007's databases (runs/correlation_007.rst) found three causes:
the flow read its extraction unscaled at both corners while sign-off scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one, the
platform's wire model gives Metal5 half its extracted capacitance, and CUGR's
guides took hundreds of nets round the west column and back. This run fixes
the flow at those causes and restarts from the clock tree stage's database of
run 007.

The run is incremental: synthesis to the clock tree (4_1_cts.odb) are run
007's files, whose flow scripts are unchanged, and every stage from the clock
tree repair on ran at 12 threads in one build folder. It is therefore not the
clean, single-thread-count run that closes the block; that run comes once the
figures below meet.

2 Changes
=========

* Corner parasitics (flow/repair.tcl). The estimates use a wire model fitted
  to run 007's extraction (Metal2 to Metal5, 20 ohm vias, average signal and
  clock wires; scripts/wire_model_fit.py) with capacitance scaled by 1.12 at
  the slow corner and 0.88 at the fast one. The detailed-route, ECO and final
  stages extract as sign-off extracts and read a capacitance-scaled copy of
  the SPEF at each corner. On run 007 this reproduces sign-off's -2.278 ns
  exactly; the flow's unscaled SPEF had been byte-identical to sign-off's
  typical one.
* FastRoute for the real global route (route_repair.tcl, global_route.tcl).
  CUGR's guides on run 007 exceeded the pin box of 504 nets by over 200 um,
  up to 1,690 um; the worst setup path's o21ai_1 net (343 um between its
  pins) was laid 2,429 um out to the west strip and back, which gave it
  471 fF and 5.15 ns. FastRoute's guides on this run exceed the pin box of
  65 nets by over 200 um, at most 685 um, with no overflow.
* Shift mode in every repair stage. After the functional repair, the shift
  constraints are read over the functional ones (which reproduces sign-off's
  shift figures exactly on run 007) and setup, recovery and hold are repaired
  again. Timing repair in the functional mode holds scan_en and test_mode low
  as sign-off does; repair_design still sees them free, so their nets keep
  buffer trees.
* SRAM read data: a read-data net whose loads lie over 100 um from the pin
  gets a sg13g2_buf_4 beside the pin after the clock tree (690 of 960 nets).
* ECO stage in two rounds (5_3_eco.odb, 5_4_eco.odb), the second on the
  first round's extraction. Round one also trims any SRAM still over 1.18 ns
  ahead of the registers with a cell of its own, moves port registers over
  0.26 ns after the mean up one level of the clock tree, and gives every net
  still over its slew or capacitance limit after repair_design a sg13g2_buf_8
  beside its driver (repair_design buffers by the Steiner estimate and had
  left the detoured nets of run 007). Hold repair keeps a 0.05 ns margin
  (0.03 before).
* The floorplan-stage grid estimate reads the kit's resistances and no
  Liberty and spreads the workload's measured power (runs/grid_estimate_007.rst).

3 Results
=========

@RESULTS@
