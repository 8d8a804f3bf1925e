# ------------------------------------------------------------------------------
# global_route.tcl : global route and fill
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/5_0_route_repair.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
free_test_ports
set_routing_resources
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The CUGR router takes seconds where FastRoute took half an hour on this
# floorplan. The congestion map by channel comes from FastRoute in a run of
# its own (congestion.tcl).
proc route_globally {} {
  utl::redirectStringBegin
  global_route -use_cugr -allow_congestion -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {Total wire overflow:\s+(\d+)} $log -> overflow] ||
      ![regexp {Nets with overflow: (\d+)\.\s*Routing statistics} $log -> nets]} {
    flow_error "the global route log has no overflow figures"
  }
  return [list $overflow $nets]
}

lassign [route_globally] overflow overflow_nets
set report [open $reports/global_route.rpt w]
puts $report [format "%-36s %10d" "wire overflow" $overflow]
puts $report [format "%-36s %10d" "nets with overflow" $overflow_nets]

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
