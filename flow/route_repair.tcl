# ------------------------------------------------------------------------------
# route_repair.tcl : timing repair on global-route parasitics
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

# The mouth buffers were held through placement repair. Repair on routed
# lengths must be free to buffer behind them.
unset_dont_touch [get_cells colbuf_*]

# ------------------------------------------------------------------------------
# First global route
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
set report [open $reports/route_repair.rpt w]
puts $report [format "%-36s %10d" "wire overflow" $overflow]
puts $report [format "%-36s %10d" "nets with overflow" $overflow_nets]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# FastRoute's incremental reroute after CUGR leaves a few pins uncovered
# (GRT-0304). Its routes serve only the estimate here, since the next stage
# routes the repaired netlist again from scratch.
estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "setup slack before repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "hold slack before repair (ns)" [sta::worst_slack -min -scene fast]]

repair_design
global_route -start_incremental
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
global_route -start_incremental
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "setup slack after repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "hold slack after repair (ns)" [sta::worst_slack -min -scene fast]]
puts $report [format "%-36s %10d" "nets across a column" [count_column_nets]]
close $report
puts [exec cat $reports/route_repair.rpt]

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
global_connect
check_supply_pins
write_db $build/5_0_route_repair.odb
timing_reports route_repair
