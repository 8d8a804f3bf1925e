# ------------------------------------------------------------------------------
# mode_sdc.tcl : constraints of one mode as read for the final layout
# ------------------------------------------------------------------------------

source flow/common.tcl
set mode  $::env(MODE)
set views $build/views

# The mode's SDC is read with both corners and their parasitics loaded, as
# the flow reads it, and written back. The copy then needs no port budget
# procedures, since the reference register that they pick for each clock is
# written out by name.
load_design $build/6_final.odb
read_spef -corner slow $views/burst_rx_slow.spef
read_spef -corner fast $views/burst_rx_fast.spef

set ::clock_tree_built 1
set ::env(SDC) constraints/$mode.sdc
read_constraints
set sdc $views/burst_rx_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc

set stream [open $sdc]
set text [read $stream]
close $stream
set stream [open $sdc w]
puts $stream "# burst_rx $mode mode, read back from constraints/$mode.sdc by flow/mode_sdc.tcl"
puts -nonewline $stream $text
close $stream
puts "Constraints of $mode written"
