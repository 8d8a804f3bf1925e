# ------------------------------------------------------------------------------
# check_clocks.tcl : SRAM clock offset, port register skew, clock slew
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_clocks.tcl, from the project root.
# CLOCKED names the database (by default the clock tree stage), SPEF (or
# SPEF_SLOW and SPEF_FAST) extracted parasitics to use in place of the
# placement estimate, and DAMAGE a Tcl file sourced after the constraints.
#
# An arrival is the clock latency of the pin's active edge, midway between
# its early and its late value, with the SDC's derates. A clock's mean is
# taken over the clock pins of its flip-flops, macros left out.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build    [setting BUILD build/flow]
set database [setting CLOCKED $build/4_1_cts.odb]
set modes    {func constraints/func.sdc shift constraints/shift.sdc}

set offset_low  1.0
set offset_high 1.2
set port_skew   0.300

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# An SDC cannot be taken back once read, so each mode is timed in a session
# of its own, and this outer run only collects their verdicts.
if {[setting CHECK_MODE ""] eq ""} {
  set failed {}
  foreach {mode sdc} $modes {
    set ::env(CHECK_MODE) $mode
    set status [catch {exec openroad -no_init -exit -threads 4 [info script] 2>@1} output]
    set lines [split $output "\n"]
    set first [lsearch -glob $lines "Mode *"]
    foreach line [lrange $lines [expr {max($first, 0)}] end] {
      if {$line ne "child process exited abnormally"} {
        puts $line
      }
    }
    puts ""
    if {$status != 0} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    puts "CLOCK CHECK FAIL: [join $failed {, }]"
    exit 1
  }
  puts "CLOCK CHECK PASS"
  exit 0
}

set mode $::env(CHECK_MODE)
set sdc  [dict get $modes $mode]
set misses 0

proc stop {message} {
  global mode
  puts "ERROR: $message"
  puts "\nMODE $mode FAIL: cannot be checked"
  exit 1
}

proc result {name value target ok} {
  global misses
  puts [format "%-56s %-14s %-18s %s" $name $value $target [expr {$ok ? "pass" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

puts "Mode $mode, $database, constraints $sdc"
if {![file exists $database]} {
  stop "$database does not exist"
}

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set default_slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set default_fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach name $sram_names {
  lappend default_slow $sram_libs/${name}_slow_1p08V_125C.lib
  lappend default_fast $sram_libs/${name}_fast_1p32V_m55C.lib
}

read_db $database
define_corners slow fast
foreach lib [setting SLOW_LIB_FILES $default_slow] {
  read_liberty -corner slow $lib
}
foreach lib [setting FAST_LIB_FILES $default_fast] {
  read_liberty -corner fast $lib
}
source $platform/setRC.tcl

# Clock-path transition limits are recorded as the SDC sets them, so that
# this check measures the slews that they name.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  set value ""
  set objects {}
  set paths {}
  foreach word $args {
    if {$word in {-clock_path -data_path}} {
      lappend paths $word
    } elseif {[string index $word 0] ne "-" && $value eq "" && [string is double -strict $word]} {
      set value $word
    } elseif {[string index $word 0] ne "-"} {
      lappend objects {*}$word
    }
  }
  if {$paths ne "-data_path"} {
    foreach object $objects {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        lappend clock_limits [list [sta::get_name $object] $value]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc failed: $message"
}

if {[setting DAMAGE ""] ne ""} {
  puts "Deliberate faults from $::env(DAMAGE)"
  source $::env(DAMAGE)
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks $clock
  }
}
if {[llength $clocks] == 0} {
  stop "$sdc creates no clock"
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# Without a tree the clock port drives the registers itself
set hanging {}
foreach clock $clocks {
  if {![$clock is_propagated]} {
    stop "clocks are not propagated: [get_name $clock] is ideal"
  }
  foreach source [$clock sources] {
    set count 0
    foreach pin [get_fanout -from $source -pin_levels 1 -flat] {
      if {[dict exists $register_pins [get_full_name $pin]]} {
        incr count
      }
    }
    if {$count > 0} {
      lappend hanging "$count register clock pins on the net of [get_full_name $source]"
    }
  }
}
if {[llength $hanging] > 0} {
  stop "clocks are not propagated, there is no clock tree: [join $hanging {, }]"
}

set spef_slow [setting SPEF_SLOW [setting SPEF ""]]
set spef_fast [setting SPEF_FAST [setting SPEF ""]]
if {$spef_slow ne "" || $spef_fast ne ""} {
  foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
    if {![file exists $spef]} {
      stop "no parasitics file for the $corner corner: '$spef'"
    }
    read_spef -corner $corner $spef
  }
  puts "Parasitics from $spef_slow and $spef_fast"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}

# Path iterators read the arrivals without searching, so a full search is
# run first
sta::worst_slack -max

set falling [all_registers -clock_pins -fall_clock [all_clocks]]
if {[llength $falling] > 0} {
  stop "[llength $falling] registers are clocked on a falling edge, which this check does not time"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# {corner {early late}} of a rising clock pin, from the paths of one clock.
# A path's tag reads "index corner transition clock edge (clock prop) ...".
proc arrivals {pin clock} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name edge]} {
        continue
      }
      if {$name ne [get_name $clock]} {
        continue
      }
      set time [expr {[$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      set index [expr {$side eq "min" ? 0 : 1}]
      set known [expr {[dict exists $found $corner] ? [dict get $found $corner] : {{} {}}}]
      set old [lindex $known $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        lset known $index $time
      }
      dict set found $corner $known
    }
    $paths finish
  }
  return $found
}

proc midway {times corner} {
  if {![dict exists $times $corner]} {
    return ""
  }
  lassign [dict get $times $corner] early late
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set macro_masters [dict create]
proc is_macro {pin} {
  global macro_masters
  set reference [get_property [$pin instance] ref_name]
  if {![dict exists $macro_masters $reference]} {
    set master [[ord::get_db] findMaster $reference]
    dict set macro_masters $reference [expr {$master ne "NULL" && [$master isBlock]}]
  }
  return [dict get $macro_masters $reference]
}

set corners {slow fast}
set means [dict create]
set macro_pins [dict create]
set latency [dict create]

puts "\nMean register clock arrival"
puts [format "%-8s %-8s %10s %10s" "Clock" "Corner" "Registers" "Mean (ns)"]
foreach clock $clocks {
  set name [get_name $clock]
  set sums [dict create]
  set pins [all_registers -clock_pins -rise_clock $clock]
  foreach pin $pins {
    set times [arrivals $pin $clock]
    dict set latency $name [get_full_name $pin] $times
    if {[is_macro $pin]} {
      dict lappend macro_pins $name $pin
      continue
    }
    foreach corner $corners {
      set value [midway $times $corner]
      if {$value eq ""} {
        stop "[get_full_name $pin] has no $corner arrival of $name"
      }
      dict lappend sums $corner $value
    }
  }
  foreach corner $corners {
    if {![dict exists $sums $corner]} {
      stop "$name reaches no flip-flop"
    }
    set values [dict get $sums $corner]
    dict set means $name $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-8s %10d %10s" $name $corner [llength $values] [ns [dict get $means $name $corner]]]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock offset
# ------------------------------------------------------------------------------

# The offset is judged at the slow corner and given at the fast corner
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set sram_pins [expr {[dict exists $macro_pins clk] ? [dict get $macro_pins clk] : {}}]

puts "\nSRAM clock offset, mean register arrival of clk minus the SRAM's (ns)"
puts [format "%-56s %-14s %-18s %s" "SRAM clock pin" "slow (fast)" "slow target" "Verdict"]
result "SRAM clock pins on clk" "[llength $sram_pins] of $macro_count" "every macro" \
  [expr {$macro_count > 0 && [llength $sram_pins] == $macro_count}]
foreach pin $sram_pins {
  set times [dict get $latency clk [get_full_name $pin]]
  set offsets {}
  foreach corner $corners {
    set arrival [midway $times $corner]
    if {$arrival eq ""} {
      stop "[get_full_name $pin] has no $corner arrival of clk"
    }
    lappend offsets [expr {[dict get $means clk $corner] - $arrival}]
  }
  lassign $offsets slow fast
  result [get_full_name $pin] "[ns $slow] ([ns $fast])" "$offset_low to $offset_high" \
    [expr {$slow >= $offset_low * 1e-9 - 1e-15 && $slow <= $offset_high * 1e-9 + 1e-15}]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that capture from an input port (a setup check on the pin that
# the port reaches) or launch to an output port. Ports held constant by the
# mode's case analysis reach nothing here.
proc has_setup_check {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[has_setup_check $pin]} {
      foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
        if {[dict exists $register_pins [get_full_name $clock_pin]]} {
          dict lappend port_registers [get_full_name $clock_pin] [get_full_name $port]
        }
      }
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict lappend port_registers [get_full_name $pin] [get_full_name $port]
    }
  }
}

puts "\nPort registers, within [ns [expr {$port_skew * 1e-9}]] ns of their clock's mean arrival"
puts [format "%-56s %-14s %-18s %s" "Corner" "worst (ns)" "target" "Verdict"]
foreach corner $corners {
  set worst ""
  set far {}
  set count 0
  dict for {pin ports} $port_registers {
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $latency $name $pin]} {
        continue
      }
      set arrival [midway [dict get $latency $name $pin] $corner]
      if {$arrival eq ""} {
        stop "$pin has no $corner arrival of $name"
      }
      incr count
      set skew [expr {$arrival - [dict get $means $name $corner]}]
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $pin $name]
      }
      if {abs($skew) > $port_skew * 1e-9} {
        lappend far [list [expr {abs($skew)}] [format "%s %+.4f ns from the mean of %s (%s)" $pin \
          [expr {$skew * 1e9}] $name [lindex [lsort -unique $ports] 0]]]
      }
    }
  }
  if {$count == 0} {
    puts [format "%-56s %s" "$corner, port registers" "none found"]
    continue
  }
  result "$corner, [llength $far] of $count port registers beyond" \
    [format "%+.4f" [expr {[lindex $worst 0] * 1e9}]] "at most [ns [expr {$port_skew * 1e-9}]]" \
    [expr {[llength $far] == 0}]
  puts "    worst [lindex $worst 1] on [lindex $worst 2]"
  foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
    puts "    [lindex $item 1]"
  }
}

# ------------------------------------------------------------------------------
# Clock-path transition
# ------------------------------------------------------------------------------

puts "\nClock-path transition"
if {[llength $clock_limits] == 0} {
  puts "$sdc sets no transition limit on a clock path"
} else {
  # Every pin of the clock network, from the tree's buffers and gates to the
  # register and macro clock pins, held to the tightest limit of the clocks
  # that reach it
  set limits [dict create]
  foreach entry $clock_limits {
    lassign $entry name limit
    if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
      dict set limits $name $limit
    }
  }
  set network {}
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set vertex [lindex [$pin vertices] 0]
    set limit ""
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [[$paths next] tag] -> name]
            && [dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
          set limit [dict get $limits $name]
        }
      }
      $paths finish
    }
    if {$limit ne ""} {
      lappend network $pin $limit
    }
  }
  if {[llength $network] == 0} {
    stop "no clock pin is reached by a clock that has a transition limit"
  }
  foreach corner $corners {
    set scene [list [sta::find_scene $corner]]
    set worst ""
    set over {}
    set edges 0
    foreach {pin limit} $network {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        incr edges
        set slew [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 4]
        if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
          set worst [list $slew $limit [get_full_name $pin]]
        }
        if {$slew > $limit} {
          lappend over [list [expr {$slew - $limit}] "[get_full_name $pin] $edge $slew ns, limit $limit"]
        }
      }
    }
    result "$corner, [llength $over] of $edges pin edges over" \
      [lindex $worst 0] "at most [lindex $worst 1]" [expr {[llength $over] == 0}]
    puts "    worst at [lindex $worst 2], limits [join [lmap {name limit} $limits {string cat "$name $limit"}] {, }]"
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
      puts "    [lindex $item 1]"
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
  puts "\nMODE $mode FAIL: $misses misses"
  exit 1
}
puts "\nMODE $mode PASS"
