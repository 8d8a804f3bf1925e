# ------------------------------------------------------------------------------
# cts_repair.tcl : timing repair on propagated clocks at both corners
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/4_1_cts.odb
set block [ord::get_db_block]

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
free_test_ports
check_constrained
set_routing_resources
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.02 -max_passes 10
adopt_channel_cells
detailed_placement -max_displacement {2000 400}

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
global_connect
check_supply_pins

write_db $build/4_2_cts_repair.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
timing_reports cts
