# ------------------------------------------------------------------------------
# detail_place.tcl : legal placement, timing reports and picture
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/3_1_global_place.odb
set block [ord::get_db_block]

read_constraints
check_constrained
set_routing_resources

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

adopt_channel_cells
detailed_placement -max_displacement {2000 400}
optimize_mirroring
adopt_channel_cells
detailed_placement -max_displacement {2000 400}

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
check_macros
global_connect
check_supply_pins

write_db $build/3_2_detail_place.odb

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

# 5% on-chip variation on cells and nets, late and early
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

estimate_parasitics -placement

set timing $reports/timing_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing

set worst [sta::worst_slack -max -scene slow]
set tns   [sta::total_negative_slack -max -scene slow]
set summary [open $reports/timing_summary.rpt w]
puts $summary "Corner slow, placement parasitics, 5% derates, ideal clocks"
puts $summary [format "%-24s %10.3f ns" "worst negative slack" [expr {min(0.0, $worst)}]]
puts $summary [format "%-24s %10.3f ns" "worst slack" $worst]
puts $summary [format "%-24s %10.3f ns" "total negative slack" $tns]
close $summary
puts [exec cat $reports/timing_summary.rpt]

report_design_area

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $reports/placement.png
