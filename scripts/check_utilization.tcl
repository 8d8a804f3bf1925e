# ------------------------------------------------------------------------------
# check_utilization.tcl : starting utilization of the first placement
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_utilization.tcl, from the project root.
# PLACED names the first placement, START the scan-inserted database, FINAL
# the finished layout, and DAMAGE a Tcl file sourced on the placement first.
#
# The starting utilization is the area of the cells of the scan-inserted
# netlist, at the size that they have in the placement, plus the macros, over
# the core area. Buffers and inverters that placement repair added are left
# out, and so are fill, decap and tap cells. Any other cell that the netlist
# lacks is counted.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build  [setting BUILD build/flow]
set placed [setting PLACED $build/3_2_detail_place.odb]
set start  [setting START $build/2_4_scan.odb]
set final  [setting FINAL $build/6_final.odb]

set target    0.56
set tolerance 0.01

set repair_masters {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$}
set physical_types {CORE_SPACER CORE_WELLTAP}

proc stop {message} {
  puts "ERROR: $message"
  puts "\nUTILIZATION CHECK FAIL: input cannot be read"
  exit 1
}

proc line {name value {target ""} {verdict ""}} {
  puts [format "%-48s %-24s %-16s %s" $name $value $target $verdict]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

foreach path [list $start $placed] {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}

# ------------------------------------------------------------------------------
# Scan-inserted netlist
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $start} message]} {
  stop "$start: $message"
}
set netlist [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set netlist [$inst getName] [[$inst getMaster] getName]
  }
}
odb::dbDatabase_destroy $start_db
if {[dict size $netlist] == 0} {
  stop "$start holds no standard cell"
}

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

if {[catch {read_db $placed} message]} {
  stop "$placed: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set square [expr {double($units) * $units}]

if {[setting DAMAGE ""] ne ""} {
  puts "Deliberate faults from $::env(DAMAGE)\n"
  source $::env(DAMAGE)
}

set sums [dict create]
foreach group {netlist resized repair other physical macros unplaced} {
  dict set sums $group count 0
  dict set sums $group area 0.0
}
proc add {group value} {
  global sums
  dict set sums $group count [expr {[dict get $sums $group count] + 1}]
  dict set sums $group area [expr {[dict get $sums $group area] + $value}]
}

set others {}
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set size   [area $master]
  if {![$inst isPlaced]} {
    add unplaced $size
  }
  if {[$master isBlock]} {
    add macros $size
  } elseif {[$master getType] in $physical_types} {
    add physical $size
  } elseif {[dict exists $netlist $name]} {
    add netlist $size
    dict set seen $name 1
    set was [dict get $netlist $name]
    if {$was ne [$master getName]} {
      add resized [expr {$size - [area [[ord::get_db] findMaster $was]]}]
    }
  } elseif {[regexp $repair_masters [$master getName]]} {
    add repair $size
  } else {
    add other $size
    lappend others "$name ([$master getName])"
  }
}
set missing [expr {[dict size $netlist] - [dict size $seen]}]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0.0} {
  stop "$placed has no core area"
}

proc um2 {group} {
  global sums square
  return [format "%.0f um2" [expr {[dict get $sums $group area] / $square}]]
}

proc count {group} {
  global sums
  return [dict get $sums $group count]
}

set counted [expr {[dict get $sums netlist area] + [dict get $sums other area] + [dict get $sums macros area]}]
set utilization [expr {$counted / $core_area}]
set with_repair [expr {($counted + [dict get $sums repair area]) / $core_area}]
set ok [expr {abs($utilization - $target) <= $tolerance + 1e-9}]

puts "First placement $placed, netlist $start\n"
line "Item" "Figure" "Target" "Verdict"
line "core area" [format "%.0f um2" [expr {$core_area / $square}]]
line "macros ([count macros])" [um2 macros]
line "scan-inserted cells ([count netlist])" [um2 netlist]
line "  of which resized by repair ([count resized])" [um2 resized]
line "other cells not in the netlist ([count other])" [um2 other]
line "repair buffers and inverters ([count repair]), left out" [um2 repair]
line "fill, decap and tap ([count physical]), left out" [um2 physical]
line "netlist cells not in the placement" $missing
line "unplaced instances" [count unplaced] "0" [expr {[count unplaced] == 0 ? "pass" : "MISS"}]
line "starting utilization" [format "%.2f%%" [expr {100.0 * $utilization}]] \
  [format "%.0f%% +- %.0f" [expr {100.0 * $target}] [expr {100.0 * $tolerance}]] [expr {$ok ? "pass" : "MISS"}]
line "with repair buffers (information)" [format "%.2f%%" [expr {100.0 * $with_repair}]]
foreach item [lrange $others 0 9] {
  puts "    not in the netlist: $item"
}

# ------------------------------------------------------------------------------
# Finished layout
# ------------------------------------------------------------------------------

# Cells other than fill, decap and tap, and macros, over the core
puts ""
if {![file exists $final]} {
  line "final utilization (information)" "no [file tail $final] yet"
} else {
  set final_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $final_db $final} message]} {
    stop "$final: $message"
  }
  set final_block [[$final_db getChip] getBlock]
  set cells 0.0
  set filler 0.0
  foreach inst [$final_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
      set filler [expr {$filler + [area $master]}]
    } else {
      set cells [expr {$cells + [area $master]}]
    }
  }
  set final_core [$final_block getCoreArea]
  set final_area [expr {double([$final_core dx]) * [$final_core dy]}]
  line "final utilization, [file tail $final] (information)" \
    [format "%.2f%%" [expr {100.0 * $cells / $final_area}]]
  line "  with fill and decap (information)" [format "%.2f%%" [expr {100.0 * ($cells + $filler) / $final_area}]]
  odb::dbDatabase_destroy $final_db
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {!$ok || [count unplaced] > 0} {
  puts "\nUTILIZATION CHECK FAIL"
  exit 1
}
puts "\nUTILIZATION CHECK PASS"
