# ------------------------------------------------------------------------------
# power_estimate.tcl : workload power of a placed or clock tree database
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/power_estimate.tcl, from the project root.
#
#   DATABASE  the stage's database (by default build/flow/4_1_cts.odb)
#   ACTIVITY  the workload activity of a sign-off run (its activity/activity.tcl),
#             applied by pin name; pins it does not name take the activity
#             that the timer propagates from the clocks and the named pins
#   MATCH     all (default) applies every pin of the activity file; registers
#             applies only the ports, the pins of the SRAMs and clock gates
#             and the flip-flops' D and Q, found by register name whatever
#             cell the synthesis chose. It serves a netlist of the same
#             function whose generated cell names no longer match the file's.
#             The logic then takes the activity that the timer propagates,
#             which overstates it several times over.
#   LOGIC_SCALE  factor on the logic's propagated power in the total, taken
#             from a database whose own activity is known (release 1.1's clock
#             tree database: 9.58 mW by name against 36.33 mW propagated)
#   ENABLES   optional Tcl file of set_power_activity commands, for the
#             enables of clock gates that the activity's netlist did not have
#   SPEF      optional typical-corner parasitics; by default the placement
#             estimate
#
# It prints the power by group (clock network, registers, SRAM, logic) at the
# typical corner. This is the flow's estimate for judging changes before
# routing; the signed-off figure is the sign-off run's power check.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/flow/4_1_cts.odb]
set activity [setting ACTIVITY build/signoff/burst_rx/activity/activity.tcl]
foreach file [list $database $activity] {
  if {![file exists $file]} {
    puts "ERROR: $file does not exist"
    exit 1
  }
}

set platform  [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_libs/${name}_typ_1p20V_25C.lib
}
read_db $database
source $platform/setRC.tcl
if {[setting SPEF ""] ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The workload's ports are annotated by the activity file; the constraints'
# driving cells only shape the input slews.
namespace eval ::so {}
if {[setting MATCH all] eq "all"} {
  source $activity
} else {
  set registers [dict create]
  set handle [open $activity]
  while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      continue
    }
    if {[regexp {^(.*)\\\$_[A-Z0-9_]+_\.(Q|Q_N|D)$} $name -> register pin]} {
      dict set registers "[string map {\\ {}} $register]/$pin" [list $density $duty]
    } elseif {[regexp {^(u_\S*\.u_(macro|cell))\.(\w+(\\\[\d+\\\])?)$} $name -> cell kind pin]} {
      set sta_pin [sta::find_pin "$cell/[string map {\\ {}} $pin]"]
      if {$sta_pin ne "NULL" && $sta_pin ne ""} {
        sta::set_power_pin_activity $sta_pin $density $duty
      }
    } elseif {[string first . $name] < 0} {
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        sta::set_power_input_port_activity $port $density $duty
      }
    }
  }
  close $handle
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      continue
    }
    foreach pin {Q Q_N D} {
      set key "[string map {\\ {}} $register]/$pin"
      if {[dict exists $registers $key]} {
        set sta_pin [sta::find_pin "$name/$pin"]
        if {$sta_pin ne "NULL" && $sta_pin ne ""} {
          sta::set_power_pin_activity $sta_pin {*}[dict get $registers $key]
          incr matched
        }
      }
    }
  }
  puts "Register outputs matched by name: $matched"
}
set enables [setting ENABLES ""]
if {$enables ne ""} {
  source $enables
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Clock network: every buffer, inverter, delay cell and clock gate that a
# clock port reaches through such cells. Its pins toggle at the clock's rate
# times the enable duties of the gates above them, whatever the activity
# file says, so that trees of different cells are compared alike.
proc set_clock_activity {pin density} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin ne "" && $sta_pin ne "NULL"} {
    sta::set_power_pin_activity $sta_pin $density 0.5
  }
}

# The tree is walked twice: once to read the enable duties of its gates,
# before any activity is set, since every setting restarts the propagation
proc walk {block visit} {
  set cells [dict create]
  foreach {clock_port period} {clk 8.51e-9 pclk 20.0e-9} {
    set queue [list [list [[$block findBTerm $clock_port] getNet] [expr {2.0 / $period}]]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net density
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set gate [regexp {slgcp|lgcp} $master]
        if {$gate && $pin_name ne "CLK"} {
          continue
        }
        $visit "$name/$pin_name" $density
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] || [dict exists $cells [string map {\\ {}} $name]]} {
          continue
        }
        dict set cells [string map {\\ {}} $name] 1
        set out_density $density
        if {$gate} {
          set out_density [expr {$density * [gate_duty $name]}]
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            $visit "$name/[[$other getMTerm] getName]" $out_density
            lappend queue [list [$other getNet] $out_density]
          }
        }
      }
    }
  }
  return $cells
}

set duties [dict create]
proc gate_duty {name} {
  global duties
  if {![dict exists $duties $name]} {
    dict set duties $name [lindex [get_property [sta::find_pin "$name/GATE"] activity] 1]
  }
  return [dict get $duties $name]
}

proc nothing {pin density} {}
walk $block nothing
set clock_cells [walk $block set_clock_activity]

set sums [dict create "clock network" 0.0 registers 0.0 SRAM 0.0 logic 0.0]
set counts [dict create "clock network" 0 registers 0 SRAM 0 logic 0]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[dict exists $clock_cells $name]} {
    set group "clock network"
  } elseif {[string match RM_IHPSG13* $cell]} {
    set group SRAM
  } elseif {[regexp {dfrbp|dfrbpq|sdfrbp} $cell]} {
    set group registers
  } else {
    set group logic
  }
  set power [lindex [sta::instance_power $inst $scene] 3]
  dict set sums $group [expr {[dict get $sums $group] + $power}]
  dict incr counts $group
}

set scale [setting LOGIC_SCALE 1.0]
dict set sums logic [expr {[dict get $sums logic] * $scale}]
set total 0.0
puts [format "%-16s %8s %9s" Group Cells mW]
dict for {group value} $sums {
  puts [format "%-16s %8d %9.2f" $group [dict get $counts $group] [expr {$value * 1e3}]]
  set total [expr {$total + $value}]
}
if {$scale != 1.0} {
  puts "logic scaled by $scale"
}
puts [format "%-16s %8s %9.2f" total "" [expr {$total * 1e3}]]
puts "POWER ESTIMATE $database: [format %.2f [expr {$total * 1e3}]] mW"
