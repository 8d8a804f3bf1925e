# ------------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of one corner
# ------------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(CORNER)
set views  $build/views
set work   $build/views_work
file mkdir $work

# One corner a session, since write_timing_model mixes the corners when
# several are loaded
read_db $build/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $views/burst_rx_$corner.spef

# ------------------------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------------------------

# The functional SDC without its port drivers and loads, which belong to the
# top that uses the model. With set_driving_cell every arc carries the
# driver's delay, and with set_load every clock-to-output table carried the
# port load on top of its own load axis (93 ps on m_axis_tdata[0] at the slow
# corner of run 007).
set stream [open constraints/func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    lappend dropped $command
    continue
  }
  if {[regexp {\\$} $line]} {
    flow_error "constraints/func.sdc continues a command on the next line, which this filter cannot follow" [list $line]
  }
  lappend kept $line
}
if {[lsort -unique $dropped] ne {set_driving_cell set_load}} {
  flow_error "constraints/func.sdc has no set_driving_cell or no set_load to leave out"
}
set model_sdc $work/func_model_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
set ::env(SDC) $model_sdc
read_constraints

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set lib $views/burst_rx_$corner.lib
write_timing_model -library_name burst_rx_$corner -cell_name burst_rx $lib

# The writer leaves the area without its semicolon and the comment empty
set stream [open $lib]
set text [read $stream]
close $stream
set areas [regsub {\n(\s*area : [0-9.]+) *\n} $text "\n\\1;\n" text]
set comments [regsub {\n(\s*comment\s*: )"";} $text "\n\\1\"burst_rx $corner corner, written by flow/timing_model.tcl\";" text]
if {$areas != 1 || $comments != 1} {
  flow_error "$lib has $areas area and $comments comment attributes in the expected form, not one of each"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "Timing model $lib written"
