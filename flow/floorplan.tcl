# ------------------------------------------------------------------------------
# floorplan.tcl : outline, rows and tracks from the synthesized area
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/synth/results/1_synth.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# Cell count and area, with buffers, ties and flip-flops counted apart
proc count_cells {} {
  set counts [dict create cells 0 area 0.0 logic_area 0.0 buffers 0 ties 0 flops 0 macros 0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
      dict incr counts buffers
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
      dict incr counts ties
    } else {
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
      if {[$master isSequential] && [regexp {^sg13g2_s?df} $name]} {
        dict incr counts flops
      }
    }
  }
  return $counts
}

set synthesized [count_cells]

# ABC leaves a buffer on roughly every other net, and placement repair sizes
# the real drivers better than these do.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# One tie cell for each load, so that no constant crosses the die
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]

# The new tie cells come out placed beside their unplaced loads
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

set cleaned [count_cells]

# ------------------------------------------------------------------------------
# Scan growth
# ------------------------------------------------------------------------------

# Every flip-flop becomes an sg13g2_sdfrbp_1 in the scan stage, after the
# outline is fixed, so its growth is counted here.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [regexp {^sg13g2_df} [$master getName]]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of 3:2 with the core 20 um inside it on every side. The outline was
# sized at RTL freeze so that that netlist's scan-inserted cells and the
# macros filled 56% of the core, and it stays fixed since, because four
# copies are placed on the chip. A later netlist only changes the utilization.
set utilization 0.56
set inset       20.0
set site_width  0.48
set row_height  3.78
set row_count   531
set site_count  6314

set cell_area  [expr {[dict get $cleaned area] + $scan_growth}]
set macro_area [dict get $cleaned macro_area]

set core_height [expr {$row_count * $row_height}]
set die_height  [expr {$core_height + 2.0 * $inset}]
set core_width  [expr {$site_count * $site_width}]
set die_width   [expr {$core_width + 2.0 * $inset}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]] \
  -site CoreSite

# initialize_floorplan snaps the core to whole sites from the die origin, so
# the rows are made again from the exact 20 um inset.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block ROW_$index $site [dbu $inset] \
    [dbu [expr {$inset + $index * $row_height}]] $orient HORIZONTAL $site_count [dbu $site_width]
}
set core [odb::Rect]
$core init [dbu $inset] [dbu $inset] [dbu [expr {$inset + $core_width}]] [dbu [expr {$inset + $core_height}]]
$block setCoreArea $core

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks follow the cells' own grid (0.48 um across, 0.42 um up from the row
# origin) rather than the platform's, so that pins sit on tracks.
set x_offset [expr {fmod($inset, $site_width)}]
set y_offset [expr {fmod($inset, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $site_width -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set core_area_um2 [expr {$core_width * $core_height}]
set planned [expr {($cell_area + $macro_area) / $core_area_um2}]

set report [open $reports/floorplan.rpt w]
puts $report "Synthesized netlist"
puts $report [format "  %-36s %10d" "cells" [dict get $synthesized cells]]
puts $report [format "  %-36s %10d" "buffers" [dict get $synthesized buffers]]
puts $report [format "  %-36s %10d" "tie cells" [dict get $synthesized ties]]
puts $report [format "  %-36s %10d" "cells without buffers and ties" \
  [expr {[dict get $synthesized cells] - [dict get $synthesized buffers] - [dict get $synthesized ties]}]]
puts $report [format "  %-36s %10d" "flip-flops" [dict get $synthesized flops]]
puts $report [format "  %-36s %10.0f um2" "cell area" [dict get $synthesized area]]
puts $report [format "  %-36s %10.0f um2" "cell area without buffers and ties" \
  [dict get $synthesized logic_area]]
puts $report "After buffer removal and tie repair"
puts $report [format "  %-36s %10d" "cells" [dict get $cleaned cells]]
puts $report [format "  %-36s %10d" "tie cells" [dict get $cleaned ties]]
puts $report [format "  %-36s %10.0f um2" "cell area" [dict get $cleaned area]]
puts $report [format "  %-36s %10.0f um2" "scan growth (sg13g2_sdfrbp_1)" $scan_growth]
puts $report [format "  %-36s %10.0f um2" "cell area with scan" $cell_area]
puts $report [format "  %-36s %10d" "macros" [dict get $cleaned macros]]
puts $report [format "  %-36s %10.0f um2" "macro area" $macro_area]
puts $report "Outline"
puts $report [format "  %-36s %10.2f" "target utilization" $utilization]
puts $report [format "  %-36s %10.2f um" "die width" $die_width]
puts $report [format "  %-36s %10.2f um" "die height" $die_height]
puts $report [format "  %-36s %10.4f" "die width / height" [expr {$die_width / $die_height}]]
puts $report [format "  %-36s %10.2f um" "core width" $core_width]
puts $report [format "  %-36s %10.2f um" "core height" $core_height]
puts $report [format "  %-36s %10.0f um2" "core area" $core_area_um2]
puts $report [format "  %-36s %10.4f" "utilization" $planned]
close $report
puts [exec cat $reports/floorplan.rpt]

write_db $build/2_1_floorplan.odb
