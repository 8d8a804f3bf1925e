# ------------------------------------------------------------------------------
# global_route.tcl : global route, antennas and fill
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/4_2_cts_repair.odb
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

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
adopt_channel_cells
detailed_placement -max_displacement {2000 400}

# ------------------------------------------------------------------------------
# Timing on global-route parasitics
# ------------------------------------------------------------------------------

# Repair is not run here: repair_timing reroutes incrementally with FastRoute,
# which stops on this floorplan's congestion (GRT-0232). Timing is repaired
# on the placement and judged on the extracted layout.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in before detailed routing, so the router sees it. The kit's
# decap cells break Metal1 spacing, so only plain fill is used.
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

estimate_parasitics -global_routing
timing_reports global_route
