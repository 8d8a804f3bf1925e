# ------------------------------------------------------------------------------
# detail_route.tcl : detailed route on Metal2 to Metal5
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/5_1_global_route.odb
set block [ord::get_db_block]

set_routing_resources
set_dont_use $dont_use_cells

# The seed is fixed so that a rerun at the same thread count gives the same
# wires
set route_args [list -droute_end_iter 64 -or_seed 42 -verbose 1 \
  -output_drc $reports/route_drc.rpt]
detailed_route {*}$route_args
set markers [detailed_route_num_drvs]
global_connect
write_db $build/5_2_detail_route.odb

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes and another pass of the router, twice at most. The routed database
# above stands if a round fails.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
for {set round 0} {$round < 2 && $antennas > 0} {incr round} {
  if {[catch {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route {*}$route_args
  } message]} {
    puts "Antenna round [expr {$round + 1}] stopped: $message"
    break
  }
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  global_connect
  write_db $build/5_2_detail_route.odb
}

# Violations are judged by the sign-off DRC. They are reported here so that
# the run record can count them.
set report [open $reports/detail_route.rpt w]
puts $report [format "%-36s %10d" "router violations" $markers]
puts $report [format "%-36s %10d" "antenna violations" $antennas]
close $report
puts [exec cat $reports/detail_route.rpt]
