# ------------------------------------------------------------------------------
# power_analysis.tcl : clock network, clock gates, registers and SRAM activity
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/power_analysis.tcl, from the project root,
# after a sign-off run. SIGNOFF_RUN names the run's folder (by default
# build/signoff/burst_rx): its final database, its typical-corner SPEF and
# the workload activity that its power check read. OUT names the folder for
# the tables, which scripts/power_analysis.py then reads with the run's
# instance power table (power/instances.tsv).
#
# Tables written:
#   clock_cells.tsv  every cell of the clk and pclk networks: level, driven
#                    net's wire and pin capacitance, output toggle rate, and
#                    for a clock gate the duty and toggle rate of its enable
#   sinks.tsv        every clock sink: the clock cell that drives it, the
#                    nearest clock gate above it, its typical-corner clock
#                    arrival, and for a flip-flop the toggle rates of D and Q
#   srams.tsv        every SRAM pin's duty and toggle rate

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set run [setting SIGNOFF_RUN build/signoff/burst_rx]
set out [setting OUT build/power_analysis]
file mkdir $out

foreach file [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef \
                $run/activity/activity.tcl $run/power/macro0.lib $run/power/macro1.lib] {
  if {![file exists $file]} {
    puts "ERROR: $file does not exist"
    exit 1
  }
}

set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $run/power/macro0.lib
read_liberty $run/power/macro1.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
sta::worst_slack -max

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc fF {farads} {
  return [format "%.2f" [expr {$farads * 1e15}]]
}

# {density duty} of a pin by its database name, or {- -} without annotation
proc activity {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {- -}
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "user"} {
    return {- -}
  }
  return [list [format "%.6g" $density] [format "%.6g" $duty]]
}

proc net_caps {net_name} {
  global scene
  set net [sta::find_net $net_name]
  if {$net eq "NULL" || $net eq ""} {
    return {- -}
  }
  return [list [fF [$net wire_capacitance $scene max]] [fF [$net pin_capacitance $scene max]]]
}

# The typical-corner arrival of a rising clock pin, latest of its paths
proc arrival {inst_name pin_name} {
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    return -
  }
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  if {$worst eq ""} {
    return -
  }
  return [format "%.4f" [expr {$worst * 1e9}]]
}

set clock_cells [open $out/clock_cells.tsv w]
puts $clock_cells [join {clock inst master level parent net loads wire_ff pin_ff out_density enable_density enable_duty} \t]
set sinks [open $out/sinks.tsv w]
puts $sinks [join {clock inst master kind driver gate arrival_ns d_density q_density} \t]

# Breadth first from each clock port through buffers, inverters, delay cells
# and clock gates; anything else that a clock net reaches is a sink.
foreach clock_port {clk pclk} {
  set root [[$block findBTerm $clock_port] getNet]
  # queue of {net level parent gate}
  set queue [list [list $root 0 $clock_port -]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level parent gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind ""
      if {[regexp {^sg13g2_(buf|inv|dlygate|dlyg|slgcp|lgcp)} $master]} {
        if {[regexp {slgcp|lgcp} $master] && $pin ne "CLK"} {
          set kind enable
        } else {
          set kind tree
        }
      }
      if {$kind eq "tree"} {
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
            set out_pin [[$other getMTerm] getName]
          }
        }
        if {$output eq ""} {
          continue
        }
        set loads 0
        foreach other [$output getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        set enable {- -}
        set below $gate
        if {[regexp {slgcp|lgcp} $master]} {
          set enable [activity $name GATE]
          set below $name
        }
        lassign [net_caps [$output getName]] wire pins
        lassign [activity $name $out_pin] density
        puts $clock_cells [join [list $clock_port $name $master [expr {$level + 1}] $parent \
                                   [$output getName] $loads $wire $pins $density {*}$enable] \t]
        lappend queue [list $output [expr {$level + 1}] $name $below]
      } elseif {$kind eq ""} {
        set driver [expr {$level == 0 ? $clock_port : $parent}]
        if {[[$inst getMaster] isBlock]} {
          set sink_kind sram
          set d {- -}
          set q {- -}
        } else {
          set sink_kind flop
          set d [activity $name D]
          set q [activity $name Q]
        }
        puts $sinks [join [list $clock_port $name $master $sink_kind $driver $gate \
                             [arrival $name $pin] [lindex $d 0] [lindex $q 0]] \t]
      }
    }
  }
}
close $clock_cells
close $sinks

set srams [open $out/srams.tsv w]
puts $srams [join {inst pin density duty} \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(CLK|MEN|WEN|REN|DLY|BIST_EN|ADDR\[0\])$} $pin]} {
      continue
    }
    lassign [activity [$inst getName] $pin] density duty
    puts $srams [join [list [$inst getName] $pin $density $duty] \t]
  }
}
close $srams
puts "POWER ANALYSIS TABLES WRITTEN to $out"
