# ------------------------------------------------------------------------------
# floorplan_faults.tcl : deliberate faults for the floorplan check
# ------------------------------------------------------------------------------
#
# Sourced by scripts/check_floorplan.tcl (DAMAGE) on the placed design in
# memory. The database file is not written. The check must then miss the pin
# side, the macro orientation and the keep-out.

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Input stream pin on the east edge
place_pin -pin_name s_axis_tvalid -layer Metal3 -pin_size {1.2 0.2} -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units / 2.0}]]

# Bank 0 turned upside down
set bank [$block findInst {u_crossbar.g_bank\[0\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R180

# A standard cell inside the halo of bank 1, 2 um from its east edge
set box [[$block findInst {u_crossbar.g_bank\[1\].u_bank.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$box xMax] + 2 * $units}] [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
