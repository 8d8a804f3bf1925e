# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed database against the floorplan targets
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_floorplan.tcl, from the project root.
# PLACED and START name the placed and the scan-inserted databases, and
# DAMAGE a Tcl file that is sourced on the placed design before the checks.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build  [setting BUILD build/flow]
set placed [setting PLACED $build/3_2_detail_place.odb]
set start  [setting START $build/2_4_scan.odb]
set flow   [setting FLOW flow]

set misses 0

proc result {name value target ok} {
  global misses
  puts [format "%-44s %-22s %-26s %s" $name $value $target [expr {$ok ? "pass" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

proc figure {name value} {
  puts [format "%-44s %-22s" $name $value]
}

proc within {value goal tolerance} {
  return [expr {abs($value - $goal) <= $tolerance}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

proc flow_value {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line -- $pattern $text -> value]} {
    return ""
  }
  return $value
}

set utilization_setting [flow_value $flow/floorplan.tcl {^set utilization\s+(\S+)}]
set inset_setting       [flow_value $flow/floorplan.tcl {^set inset\s+(\S+)}]
set strip_setting       [flow_value $flow/macros.tcl {^set strip\s+(\S+)}]
set halo_setting        [flow_value $flow/macros.tcl {^set halo\s+(\S+)}]
set signal_layers       [flow_value $flow/common.tcl {set_routing_layers\s.*-signal\s+(\S+)}]
set clock_layers        [flow_value $flow/common.tcl {set_routing_layers\s.*-clock\s+(\S+)}]

puts "Flow settings ($flow)"
result "utilization setting" $utilization_setting "0.56 +- 0.01" \
  [expr {[string is double -strict $utilization_setting] && [within $utilization_setting 0.56 0.01]}]
result "core inset setting (um)" $inset_setting "20" \
  [expr {[string is double -strict $inset_setting] && [within $inset_setting 20.0 0.001]}]
result "pin strip setting (um)" $strip_setting "60" \
  [expr {[string is double -strict $strip_setting] && [within $strip_setting 60.0 0.001]}]
result "macro halo setting (um)" $halo_setting "at least 4" \
  [expr {[string is double -strict $halo_setting] && $halo_setting >= 4.0}]
result "signal routing layers" $signal_layers "up to Metal5" \
  [regexp {^Metal[1-5]-Metal5$} $signal_layers]
result "clock routing layers" $clock_layers "up to Metal5" \
  [regexp {^Metal[1-5]-Metal5$} $clock_layers]

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Cells and macros of the scan-inserted netlist over the core, as the outline
# was sized, before placement adds its buffers
proc utilization {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_utilization [utilization [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db

puts "\nUtilization"
result "starting utilization ([file tail $start])" [format %.4f $start_utilization] "0.56 +- 0.01" \
  [within $start_utilization 0.56 0.01]

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

read_db $placed
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

if {[setting DAMAGE ""] ne ""} {
  puts "\nDeliberate faults from $::env(DAMAGE)"
  source $::env(DAMAGE)
}

set placed_utilization [utilization $block]
figure "placed utilization ([file tail $placed])" [format %.4f $placed_utilization]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]

puts "\nOutline"
figure "die (um)" [format "%.2f x %.2f" $die_width $die_height]
result "die aspect (width / height)" [format %.4f $aspect] "1.5 +- 0.001" [within $aspect 1.5 0.001]

foreach {side inset} [list \
  west  [um [expr {[$core xMin] - [$die xMin]}]] \
  east  [um [expr {[$die xMax] - [$core xMax]}]] \
  south [um [expr {[$core yMin] - [$die yMin]}]] \
  north [um [expr {[$die yMax] - [$core yMax]}]]] {
  result "core inset, $side (um)" [format %.3f $inset] "20 +- 0.005" [within $inset 20.0 0.005]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Columns by role; the database keeps the brackets of generate blocks escaped
set roles {
  {^u_crossbar\.g_bank\\?\[[0-5]\\?\]\.u_bank\.u_macro$}    west
  {^u_crossbar\.g_bank\\?\[[67]\\?\]\.u_bank\.u_macro$}     east
  {^u_tracker\.g_store\\?\[[0-3]\\?\]\.u_store\.u_macro$}   east
  {^u_tracker\.u_table_[ab]\.u_macro$}                      east
  {^u_detector\.u_accumulator\.u_macro$}                    accumulator
}

set strip [expr {[string is double -strict $strip_setting] ? $strip_setting : 60.0}]
set west_x1 [expr {[um [$core xMin]] + $strip}]
set east_x2 [expr {[um [$core xMax]] - $strip}]
set grid    [um [$tech getManufacturingGrid]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

puts "\nMacros"
result "macro count" [llength $macros] "15" [expr {[llength $macros] == 15}]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x1 [um [$box xMin]]
  set x2 [um [$box xMax]]
  set y1 [um [$box yMin]]
  set y2 [um [$box yMax]]

  set column ""
  foreach {pattern role} $roles {
    if {[regexp $pattern $name]} {
      set column $role
    }
  }

  # The accumulator leaves the west column for the north edge of the central
  # region, pins down, when the outline is lower than the column.
  switch $column {
    west {
      set ok [expr {[within $x1 $west_x1 $grid] && $y1 >= [um [$core yMin]] && $y2 <= [um [$core yMax]]}]
    }
    east {
      set ok [expr {[within $x2 $east_x2 $grid] && $y1 >= [um [$core yMin]] && $y2 <= [um [$core yMax]]}]
    }
    accumulator {
      set in_west [within $x1 $west_x1 $grid]
      set central [expr {$x1 >= $west_x1 + ($x2 - $x1) && $x2 <= $east_x2 - ($x2 - $x1)
                         && [within $y2 [um [$core yMax]] $grid] && [$inst getOrient] eq "R0"}]
      set ok [expr {($in_west || $central) && $y2 <= [um [$core yMax]]}]
    }
    default {
      set ok 0
      set column "no column"
    }
  }
  result "$name" "[$inst getOrient] $column" "R0 or MX, in its column" \
    [expr {[$inst getOrient] in {R0 MX} && $ok}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No standard cell within the halo of a macro (which also covers the 4 um gap
# between macros back to back), nor over a hard placement blockage
set halo [expr {[string is double -strict $halo_setting] ? $halo_setting : 5.0}]
set halo_dbu [expr {round($halo * $units)}]

set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set hard_blockages 0
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
    continue
  }
  incr hard_blockages
  set box [$blockage getBBox]
  lappend keepouts [list "blockage at ([um [$box xMin]], [um [$box yMin]])" \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set intruders {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout label kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
      lappend intruders "[$inst getName] in the $label"
      break
    }
  }
}

puts "\nKeep-outs"
figure "macro halo (um)" $halo
figure "hard placement blockages" $hard_blockages
figure "soft placement blockages (not keep-outs)" $soft_blockages
result "cells inside a keep-out" "[llength $intruders] of $cells" "0" [expr {[llength $intruders] == 0}]
foreach line [lrange $intruders 0 9] {
  puts "    $line"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The first pattern that matches a port gives its edge
set sides {
  s_axis_*  west
  m_axis_*  east
  apb_*     east
  pclk      east
  presetn   east
  scan_*    south
  test_mode south
  clk       south
  rst_n     south
}

proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set signal_top [[$tech findLayer Metal5] getRoutingLevel]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [edge_of $box]
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$wanted eq "" || [llength $found] == 0 || [lsort -unique $found] ne $wanted} {
    lappend misplaced "$name on [expr {[llength $found] ? [lsort -unique $found] : {no pin}}], wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
  }
}

puts "\nPins"
result "signal ports off their edge or layer" "[llength $misplaced] of $pin_count" "0" \
  [expr {[llength $misplaced] == 0}]
foreach line [lrange $misplaced 0 9] {
  puts "    $line"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# TopMetal2 belongs to the chip: no wire, pin or obstruction of the block on it
set top_metal2 [$tech findLayer TopMetal2]
set on_top_metal2 {}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2} {
        lappend on_top_metal2 "special wire of [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        lappend on_top_metal2 "pin of [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal2} {
    lappend on_top_metal2 "obstruction"
  }
}

puts "\nRouting layers"
result "shapes on TopMetal2" [llength $on_top_metal2] "0" [expr {[llength $on_top_metal2] == 0}]
foreach line [lrange [lsort -unique $on_top_metal2] 0 9] {
  puts "    $line"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
  puts "\nFLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "\nFLOORPLAN CHECK PASSED"
