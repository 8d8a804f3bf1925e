# ------------------------------------------------------------------------------
# func.sdc : burst_rx functional mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period  8.51 [get_ports clk]
create_clock -name pclk -period 20.00 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The flow sets clock_tree_built before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off, so every flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The reset synchronisers are in circuit, not bypassed for the tester
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.020 [get_ports -filter "direction == output" m_axis_*]
set_load 0.010 [get_ports -filter "direction == output" {s_axis_* apb_* scan_*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port delays count from the mean register clock arrival once the tree is built
set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# clk: input stream (west)
# ------------------------------------------------------------------------------

set stream_in_inputs  [get_ports -filter "direction == input"  s_axis_*]
set stream_in_outputs [get_ports -filter "direction == output" s_axis_*]

set_input_delay  {*}$core_arrival -max 3.40 $stream_in_inputs
set_input_delay  {*}$core_arrival -min 0.00 $stream_in_inputs
set_output_delay {*}$core_arrival -max 3.40 $stream_in_outputs
set_output_delay {*}$core_arrival -min 0.00 $stream_in_outputs

# ------------------------------------------------------------------------------
# clk: output stream (east)
# ------------------------------------------------------------------------------

set stream_out_inputs  [get_ports -filter "direction == input"  m_axis_*]
set stream_out_outputs [get_ports -filter "direction == output" m_axis_*]

set_input_delay  {*}$core_arrival -max 4.30 $stream_out_inputs
set_input_delay  {*}$core_arrival -min 0.00 $stream_out_inputs
set_output_delay {*}$core_arrival -max 4.30 $stream_out_outputs
set_output_delay {*}$core_arrival -min 0.00 $stream_out_outputs

# ------------------------------------------------------------------------------
# clk: scan chains 0 to 14 and scan enable (south)
# ------------------------------------------------------------------------------

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.25 * 8.51}]

set_input_delay  {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0.00              $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.00              $core_scan_outputs

set_input_delay  {*}$core_arrival -max $core_scan_budget [get_ports scan_en]
set_input_delay  {*}$core_arrival -min 0.00              [get_ports scan_en]

# ------------------------------------------------------------------------------
# pclk: APB (east) and scan chain 15 (south)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_arrival -max 9.00 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0.00 $apb_inputs
set_output_delay {*}$apb_arrival -max 9.00 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.00 $apb_outputs

set apb_scan_budget [expr {0.25 * 20.0}]

set_input_delay  {*}$apb_arrival -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_arrival -min 0.00             [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0.00             [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends on a sync_2ff
# first stage or on a held field that a synchronised level qualifies two
# destination edges later, so setup is bounded to one core period and hold
# is not checked.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets are asserted without a clock and reach only reset_sync stages
# here, so they get a bound of one core period instead of a port budget, and
# no removal check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
