# ------------------------------------------------------------------------------
# check_views.tcl : Liberty model against the layout's port timing
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_views.tcl, from the project root, as
# 'make check-views' runs it. CORNER is slow, typ or fast, MODEL the Liberty
# file, SPEF the corner's parasitics, and CORNER_LIBS (or the Makefile's
# SLOW_LIB_FILES, TYP_LIB_FILES and FAST_LIB_FILES) the corner's libraries.
#
# write_timing_model leaves out the SDC's derates and clock uncertainty, so
# the layout is timed without them too. An input arc is the worst over the
# port's endpoints of the check that the model states: for setup, the data
# delay from the port plus the library setup time less the capture clock
# latency, and for hold, the latency plus the hold time less the data delay.
# A clock-to-output arc is read from its table at the output pin's own
# capacitance, which is the load of the layout without a port load.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build     [setting BUILD build/flow]
set corner    [setting CORNER slow]
set model     [setting MODEL $build/views/burst_rx_$corner.lib]
set spef      [setting SPEF $build/views/burst_rx_$corner.spef]
set database  [setting DATABASE $build/6_final.odb]
set libraries [setting CORNER_LIBS [setting [string toupper $corner]_LIB_FILES ""]]

# Rounding of the model's five decimals and of its pin capacitance (four
# decimals, at up to 5 ns/pF) stays below 0.3 ps
set tolerance 0.001

proc stop {message} {
  global corner
  puts "ERROR: $message"
  puts "MODEL $corner FAIL: cannot be checked"
  exit 1
}

if {[llength $libraries] == 0} {
  stop "no libraries are given for the $corner corner"
}
foreach file [list $database $model $spef constraints/func.sdc {*}$libraries] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# Every line of the model must be one of the forms that write_timing_model
# writes, so that no arc can hide in a line that is not understood.
set pins {}
set arcs {}
set stack {}
set stream [open $model]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
    lappend stack $group
    switch $group {
      pin {
        set pin $argument
        dict set pins $pin {}
      }
      timing {
        set arc [dict create related "" type ""]
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
        set table [dict create template $argument index {} values {}]
      }
      library - lu_table_template - type - cell - bus {}
      default {
        stop "$model line $number: group $group is not expected"
      }
    }
  } elseif {$line eq "\}"} {
    if {[llength $stack] == 0} {
      stop "$model line $number: a brace closes no group"
    }
    set group [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    switch $group {
      timing {
        set list [expr {[dict exists $pins $pin arcs] ? [dict get $pins $pin arcs] : {}}]
        dict set pins $pin arcs [lappend list $arc]
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
        set count [llength [dict get $table values]]
        set points [llength [dict get $table index]]
        if {$count == 0 || ($points > 0 && $points != $count) || ($points == 0 && $count != 1)} {
          stop "$model line $number: table $group of $pin has $count values on $points points"
        }
        dict set arc tables $group $table
      }
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $line -> name value]} {
    set group [lindex $stack end]
    if {$group eq "pin" && $name in {direction capacitance clock}} {
      dict set pins $pin $name $value
    } elseif {$group eq "timing" && $name eq "related_pin"} {
      dict set arc related $value
    } elseif {$group eq "timing" && $name eq "timing_type"} {
      dict set arc type $value
    }
  } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> name list]} {
    set numbers {}
    foreach item [split $list ,] {
      set item [string trim $item]
      if {![string is double -strict $item]} {
        stop "$model line $number: '$item' is not a number"
      }
      lappend numbers $item
    }
    if {[lindex $stack end] ne "lu_table_template"} {
      dict set table [expr {$name eq "index_1" ? "index" : "values"}] $numbers
    }
  } elseif {[regexp {^(capacitive_load_unit|library_features)\s*\([^)]*\)\s*;$} $line]} {
  } else {
    stop "$model line $number is not understood: $line"
  }
}
close $stream
if {[llength $stack] != 0} {
  stop "$model ends inside the groups $stack"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_db $database
foreach lib $libraries {
  read_liberty $lib
}
read_spef $spef

# The functional SDC without port drivers, loads and delays, which the check
# sets itself
set stream [open constraints/func.sdc]
set kept {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s} $line]} {
    lappend kept $line
  }
}
close $stream
set check_sdc [file join [setting TMPDIR /tmp] check_views_[pid].sdc]
set stream [open $check_sdc w]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $check_sdc
file delete $check_sdc
unset_timing_derate

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# {pin related type edge} -> ns, from the layout
set layout {}

proc note {key value} {
  global layout
  if {![dict exists $layout $key] || $value > [dict get $layout $key]} {
    dict set layout $key $value
  }
}

set combinational {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $inputs {
    set pin [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $name} {
            continue
          }
          if {[$end is_output_delay]} {
            lappend combinational "$pin to [get_full_name [$end pin]]"
            continue
          }
          set path [$end path]
          set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          if {$side eq "max"} {
            set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
          }
          note [list $pin $name $type $edge] [ns $value]
        }
      }
    }
  }

  foreach port [all_outputs] {
    set pin [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max \
                  -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        note [list $pin $name rising_edge $edge] [ns [$end data_arrival_time]]
      }
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]

  # Clock tree latency over the registers' clock pins
  set sinks [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} {
    set edge_time [ns [$clock time $edge]]
    set early {}
    set late {}
    foreach sink $sinks {
      lappend early [expr {[get_property $sink arrival_min_$edge] - $edge_time}]
      lappend late  [expr {[get_property $sink arrival_max_$edge] - $edge_time}]
    }
    set port [lindex [get_property $clock sources] 0]
    dict set layout [list [get_full_name $port] "" min_clock_tree_path $edge] [tcl::mathfunc::min {*}$early]
    dict set layout [list [get_full_name $port] "" max_clock_tree_path $edge] [tcl::mathfunc::max {*}$late]
  }
}
if {[llength $combinational] > 0} {
  stop "paths from inputs to outputs, which this check does not compare: [lrange $combinational 0 9]"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc table_value {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x1 x2
  lassign [lrange $values $segment [expr {$segment + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

set compared 0
set misses {}
set worst 0.0
set modelled {}
dict for {pin attributes} $pins {
  foreach arc [expr {[dict exists $attributes arcs] ? [dict get $attributes arcs] : {}}] {
    set type [dict get $arc type]
    switch $type {
      setup_rising - hold_rising {
        set tables {rise rise_constraint fall fall_constraint}
      }
      rising_edge - min_clock_tree_path - max_clock_tree_path {
        set tables {rise cell_rise fall cell_fall}
      }
      default {
        stop "arc $type of $pin is of a kind that this check does not compare"
      }
    }
    foreach {edge group} $tables {
      if {![dict exists $arc tables $group]} {
        continue
      }
      set key [list $pin [dict get $arc related] $type $edge]
      if {[dict exists $modelled $key]} {
        stop "the model has two $type arcs for $key"
      }
      dict set modelled $key 1
      set load [expr {[dict exists $attributes capacitance] ? [dict get $attributes capacitance] : 0.0}]
      set value [table_value [dict get $arc tables $group] $load]
      if {![dict exists $layout $key]} {
        lappend misses "$key: the model has $value ns, the layout has no such path"
        continue
      }
      set difference [expr {$value - [dict get $layout $key]}]
      set worst [expr {max($worst, abs($difference))}]
      incr compared
      if {abs($difference) > $tolerance} {
        lappend misses [format "%s: model %.5f ns, layout %.5f ns" $key $value [dict get $layout $key]]
      }
    }
  }
}
dict for {key value} $layout {
  if {![dict exists $modelled $key]} {
    lappend misses [format "%s: the layout has %.5f ns, the model has no arc" $key $value]
  }
}

puts [format "MODEL %s: %d arcs compared, largest difference %.3f ps, tolerance %.1f ps" \
        $corner $compared [expr {$worst * 1000}] [expr {$tolerance * 1000}]]
foreach miss [lrange $misses 0 49] {
  puts "  $miss"
}
if {[llength $misses] > 0} {
  puts "MODEL $corner FAIL: [llength $misses] arcs differ"
  exit 1
}
if {$compared == 0} {
  stop "no arc was compared"
}
puts "MODEL $corner PASS"
