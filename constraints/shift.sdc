# ------------------------------------------------------------------------------
# shift.sdc : burst_rx scan shift mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.00 [get_ports clk]
create_clock -name pclk -period 40.00 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The flow sets clock_tree_built before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is on, so every flip-flop takes its scan input and the clock
# gates and SRAM enables are forced by scan_en
set_case_analysis 1 [get_ports scan_en]

# The reset synchronisers are bypassed, so the tester drives every reset pin
set_case_analysis 1 [get_ports test_mode]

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

set port_budget [expr {0.25 * 40.0}]

# ------------------------------------------------------------------------------
# clk: streams, scan chains 0 to 14 and scan enable
# ------------------------------------------------------------------------------

set core_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_arrival -max $port_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0.00         $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.00         $core_outputs

# ------------------------------------------------------------------------------
# pclk: APB and scan chain 15
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  {apb_* scan_in[15]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[15]}]

set_input_delay  {*}$apb_arrival -max $port_budget $apb_inputs
set_input_delay  {*}$apb_arrival -min 0.00         $apb_inputs
set_output_delay {*}$apb_arrival -max $port_budget $apb_outputs
set_output_delay {*}$apb_arrival -min 0.00         $apb_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# No chain mixes the clocks, and the functional paths between them carry
# nothing while scan_en is high. They stay asynchronous as in functional mode,
# bounded to half a shift period, with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester drives both resets from its shift clock like any other input,
# rst_n into both domains and presetn into pclk.
set_input_delay {*}$core_arrival -max $port_budget [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.00         [get_ports rst_n]
set_input_delay {*}$apb_arrival  -max $port_budget [get_ports {rst_n presetn}] -add_delay
set_input_delay {*}$apb_arrival  -min 0.00         [get_ports {rst_n presetn}] -add_delay

# With the synchronisers bypassed each reset reaches every flip-flop of its
# domain directly. The tester changes a reset only while the shift clocks are
# stopped, so the path is bounded to half a period and removal is not checked.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
