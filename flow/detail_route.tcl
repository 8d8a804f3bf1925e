# ------------------------------------------------------------------------------
# detail_route.tcl : detailed route on Metal2 to Metal5
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl
load_design $build/5_1_global_route.odb
set_corner_rc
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

# Diodes follow in the ECO stage, once the channel fences are gone and
# repair has changed the wires
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# Violations are judged by the sign-off DRC. They are reported here so that
# the run record can count them.
set report [open $reports/detail_route.rpt w]
puts $report [format "%-36s %10d" "router violations" $markers]
puts $report [format "%-36s %10d" "antenna violations" $antennas]
close $report
puts [exec cat $reports/detail_route.rpt]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The ECO stage repairs on these parasitics, extracted as sign-off extracts
extract_corners $build/5_2_detail_route
