# ------------------------------------------------------------------------------
# core_shortened.tcl : first placement on a floorplan 5% shorter
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit tests/faults/core_shortened.tcl, from the root of a
# copy of the project, on build/flow/3_2_detail_place.odb.
#
# Die and core lose their top 5%, so the same cells fill a smaller core. The
# database is written next to the original and renamed over it, so that a
# linked file is replaced and its target never written.

set database build/flow/3_2_detail_place.odb
set share 0.05

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]
set cut  [expr {round($share * [$core dy])}]

set new_core [odb::Rect]
$new_core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $cut}]
$block setCoreArea $new_core

set new_die [odb::Rect]
$new_die init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $cut}]
$block setDieArea $new_die

set units [$block getDbUnitsPerMicron]
puts [format "die and core %.3f um shorter" [expr {double($cut) / $units}]]

write_db $database.fault
file rename -force $database.fault $database
