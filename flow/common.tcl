# ------------------------------------------------------------------------------
# common.tcl : shared settings and checks of the flow stages
# ------------------------------------------------------------------------------

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Errors
# ------------------------------------------------------------------------------

proc flow_error {message {details {}}} {
  puts "ERROR: $message"
  foreach line [lrange $details 0 49] {
    puts "ERROR:   $line"
  }
  if {[llength $details] > 50} {
    puts "ERROR:   ... and [expr {[llength $details] - 50}] more"
  }
  exit 1
}

# ------------------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------------------

proc load_design {db} {
  read_db $db
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Signals stay on Metal2 to Metal5, with Metal1 left to cell pins and rails.
# Metal2 and Metal3 carry most pin access, so they keep the most headroom.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages are captured and any such warning stops the flow.
proc read_constraints {} {
  set sdc $::env(SDC)
  if {![file exists $sdc]} {
    flow_error "constraints file $sdc does not exist"
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    flow_error "reading $sdc failed: $message"
  }
  set unmatched {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|no valid objects|is not a valid|matches nothing} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    flow_error "$sdc names objects that match nothing" $unmatched
  }
}

# The functional SDC holds scan_en and test_mode by case analysis, and repair
# then leaves their nets alone (scan_en reaches every flip-flop). The flow
# frees them, so that they get buffer trees and shift paths are timed too.
proc free_test_ports {} {
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] > 0} {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set endpoints {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    }
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
    flow_error "$count unconstrained endpoints" $endpoints
  }
  puts "Every endpoint is constrained."
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Every macro inside the core, on the manufacturing grid, upright (R0 or MX),
# fixed, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name at ([um $x1], [um $y1]) lies outside the core"
    }
    if {$x1 % $grid != 0 || $y1 % $grid != 0} {
      lappend faults "$name at ([um $x1], [um $y1]) is off the manufacturing grid"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
  if {[llength $faults] > 0} {
    flow_error "illegal macro placement" $faults
  }
  puts "[llength [macro_insts]] macros are legal."
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_error "[llength $open] supply pins are not on a supply net" $open
  }
}

proc check_grid {} {
  check_supply_pins
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "power grid check of $net failed: $message"
    }
  }
  puts "Every supply pin reaches the grid."
}
