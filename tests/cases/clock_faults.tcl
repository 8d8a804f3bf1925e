# ------------------------------------------------------------------------------
# clock_faults.tcl : deliberate faults for the clock check
# ------------------------------------------------------------------------------
#
# Sourced by scripts/check_clocks.tcl (DAMAGE) after the constraints, with
# FAULT naming the fault. The database file is not written.

# A chain of delay cells in front of one clock pin
proc delay_clock_pin {iterm count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set inst   [$iterm getInst]
  set driven [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master "fault_delay_$index"]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $driven
    set driven [odb::dbNet_create $block "fault_delay_net_$index"]
    [$cell findITerm X] connect $driven
  }
  $iterm disconnect
  $iterm connect $driven
  puts "$count delay cells in front of [$inst getName]/[[$iterm getMTerm] getName]"
}

switch $::env(FAULT) {
  sram_late {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        delay_clock_pin [$inst findITerm A_CLK] 6
        break
      }
    }
  }
  port_late {
    set clock_pin [lindex [get_fanin -to [get_ports m_axis_tvalid] -startpoints_only -flat] 0]
    delay_clock_pin [sta::sta_to_db_pin $clock_pin] 4
  }
  slew_limit {
    set_max_transition 0.010 -clock_path [get_clocks clk]
    puts "clock-path transition limit of 10 ps on clk"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
