# ------------------------------------------------------------------------------
# global_route.tcl : global route and fill
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl
load_design $build/5_0_route_repair.odb
set_corner_rc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
free_test_ports
set_routing_resources
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# FastRoute, since CUGR's guides took hundreds of nets round the west column
# and back in run 007
utl::redirectStringBegin
set failed [catch {global_route -allow_congestion -congestion_iterations 30 -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  flow_error "global route failed: $message"
}
set report [open $reports/global_route.rpt w]
puts $report [format "%-36s %10d" "wire overflow" [total_overflow $log]]

estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "setup slack (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "hold slack (ns)" [sta::worst_slack -min -scene fast]]
puts $report [format "%-36s %10d" "nets across a column" [count_column_nets]]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in before detailed routing, so the router sees it. The kit's
# decap cells break Metal1 spacing, so only plain fill is used. Antenna
# diodes follow the detailed route, where the wires are known.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}

close $report
puts [exec cat $reports/global_route.rpt]

write_db $build/5_1_global_route.odb
timing_reports global_route
read_shift_constraints
estimate_parasitics -global_routing
timing_reports global_route_shift
