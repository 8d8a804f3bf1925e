# ------------------------------------------------------------------------------
# pins.tcl : signal pins by interface and edge
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/2_2_macros.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set core_y1    [um [[$block getCoreArea] yMin]]

# Pins sit on the tracks of their layer: Metal3 across the west and east
# edges, Metal2 across the south edge.
set metal2_track [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
set metal3_track [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridY]
set x_offset [um [lindex $metal2_track 0]]
set y_offset [um [lindex $metal3_track 0]]

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# A column of pins up an edge from y, one every pitch, in the given order
proc place_column {names edge y pitch} {
  global die_width y_offset
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [on_track $y $y_offset 0.42]] \
      -pin_size {1.2 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# A row of pins along the south edge from x, one every step (negative steps
# go west)
proc place_row {names x step} {
  global x_offset
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [on_track $x $x_offset 0.48] 0.0] \
      -pin_size {0.2 1.2} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# ------------------------------------------------------------------------------
# West edge: input stream
# ------------------------------------------------------------------------------

# Centred on the die height, six Metal3 tracks apart
set stream_in [concat [ports s_axis_tdata*] [ports s_axis_tuser*] \
  s_axis_tvalid s_axis_tlast s_axis_tready]
set pitch [expr {6 * 0.42}]
set y [expr {($die_height - [llength $stream_in] * $pitch) / 2.0}]
place_column $stream_in west $y $pitch

# ------------------------------------------------------------------------------
# East edge: output stream and APB
# ------------------------------------------------------------------------------

# The output stream leaves beside the combiner at the south end of the east
# column, with the APB port above it.
set stream_out [concat [ports m_axis_tdata*] m_axis_tvalid m_axis_tlast m_axis_tready]
set y [place_column $stream_out east [expr {$core_y1 + 10.0}] $pitch]

set apb [concat pclk presetn [ports apb_addr*] apb_sel apb_enable apb_write \
  [ports apb_wdata*] [ports apb_rdata*] apb_ready apb_slverr apb_irq]
place_column $apb east [expr {$y + 10.0}] $pitch

# ------------------------------------------------------------------------------
# South edge: clock, reset and scan
# ------------------------------------------------------------------------------

# Clock and reset at the centre, where the clock root stands, scan inputs to
# the west of them and scan outputs to the east, ten Metal2 tracks apart.
set centre [expr {$die_width / 2.0}]
set step   [expr {10 * 0.48}]
place_row clk $centre 0
place_row rst_n [expr {$centre + $step}] 0
place_row [concat scan_en test_mode [ports scan_in*]] [expr {$centre - $step}] -$step
place_row [ports scan_out*] [expr {$centre + 2 * $step}] $step

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_error "ports without a pin" $unplaced
}

set report [open $reports/pins.rpt w]
puts $report [format "%-20s %-8s %10s %10s" Port Layer x y]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report [format "%-20s %-8s %10.3f %10.3f" [$bterm getName] \
        [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
close $report

write_db $build/2_3_pins.odb
