# ------------------------------------------------------------------------------
# cts_repair.tcl : timing repair on propagated clocks at both corners
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl
load_design $build/4_1_cts.odb
set_corner_rc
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
# Nets across a column
# ------------------------------------------------------------------------------

# Register tree nets and signal nets with loads in two compartments of a
# macro column get a buffer at each compartment's mouth, so that their wire
# runs in the central region, as the router will take it.
set column_nets_before [count_column_nets]
set column_buffers [split_column_nets colbuf]
puts "$column_nets_before nets across a column; $column_buffers buffers at compartment mouths."
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# A register at a data port must see the clock within 300 ps of the mean
# arrival, which the port budgets count from. Test and reset inputs reach
# every flip-flop once freed, so they are left out. One that the tree reaches over 260 ps
# early at the slow corner gets a small buffer ahead of its clock pin.
lassign [::clock_arrival::measure clk] name latencies means
set mean [dict get $means slow]
set port_registers {}
foreach port [get_ports -filter "direction == input" {s_axis_* m_axis_* apb_* scan_in*}] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![regexp {/(D|SCD)$} [get_full_name $pin]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
    if {[llength $clock_pin] == 1 && [get_full_name $clock_pin] ni $port_registers} {
      lappend port_registers [get_full_name $clock_pin]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_full_name $pin] ni $port_registers} {
      lappend port_registers [get_full_name $pin]
    }
  }
}
set trimmed 0
dict for {pin corners} $latencies {
  set full [get_full_name $pin]
  if {$full ni $port_registers || ![dict exists $corners slow]} {
    continue
  }
  set skew [expr {([dict get $corners slow] - $mean) * 1e9}]
  if {$skew < -0.26} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    insert_driver "[$inst getName]_clock_skew" sg13g2_buf_1 [$iterm getNet] [list $iterm] \
      [um [$box xMin]] [um [$box yMin]]
    puts [format "Clock buffer ahead of %s, %.3f ns from the mean" $full $skew]
    incr trimmed
  }
}
puts "$trimmed port registers trimmed."
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM read data
# ------------------------------------------------------------------------------

set sram_buffers [buffer_sram_outputs 100.0]
puts "$sram_buffers SRAM read-data nets buffered beside the pin."
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
hold_test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
repair_hold -hold_margin 0.05 -max_buffer_percent 20
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.02 -max_passes 10
adopt_channel_cells
detailed_placement -max_displacement {2000 400}

estimate_parasitics -placement
timing_reports cts

# Shift mode: the reset tree behind the test-mode bypass and the scan paths
read_shift_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5
adopt_channel_cells
detailed_placement -max_displacement {2000 400}

# Repair can put new buffers on Steiner points over a macro: split again
incr column_buffers [split_column_nets colbuf]
detailed_placement -max_displacement {2000 400}
set column_nets_after [count_column_nets]
set report [open $reports/column_nets.rpt w]
puts $report [format "%-44s %8d" "nets across a column before" $column_nets_before]
puts $report [format "%-44s %8d" "buffers at compartment mouths" $column_buffers]
puts $report [format "%-44s %8d" "nets across a column after" $column_nets_after]
close $report
puts [exec cat $reports/column_nets.rpt]

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
# global_connect leaves dont_touch cells alone
unset_dont_touch [get_cells colbuf_*]
global_connect
set_dont_touch [get_cells colbuf_*]
check_supply_pins

write_db $build/4_2_cts_repair.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
timing_reports cts_shift
