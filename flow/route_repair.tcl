# ------------------------------------------------------------------------------
# route_repair.tcl : timing repair on global-route parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl
load_design $build/4_2_cts_repair.odb
set_corner_rc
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

# CUGR's guides took 369 nets of run 007 round the west column and back
# (a 343 um net laid 2,429 um), so FastRoute routes here as in the later
# stages.
proc route_globally {} {
  utl::redirectStringBegin
  set failed [catch {global_route -allow_congestion -congestion_iterations 30 -verbose} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    flow_error "global route failed: $message"
  }
  return [total_overflow $log]
}

set overflow [route_globally]
set report [open $reports/route_repair.rpt w]
puts $report [format "%-36s %10d" "wire overflow" $overflow]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The routes serve only the estimate here, since the next stage routes the
# repaired netlist again from scratch.
estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "setup slack before repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "hold slack before repair (ns)" [sta::worst_slack -min -scene fast]]

repair_design
hold_test_ports
global_route -start_incremental
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "setup slack after repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "hold slack after repair (ns)" [sta::worst_slack -min -scene fast]]
timing_reports route_repair

# Shift mode: the reset tree behind the test-mode bypass and the scan paths
read_shift_constraints
estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "shift setup slack before repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "shift hold slack before repair (ns)" [sta::worst_slack -min -scene fast]]
repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5
global_route -start_incremental
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts $report [format "%-36s %10.3f" "shift setup slack after repair (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "shift hold slack after repair (ns)" [sta::worst_slack -min -scene fast]]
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
timing_reports route_repair_shift
