# ------------------------------------------------------------------------------
# scan_chain_faults.tcl : deliberate faults for the scan chain trace
# ------------------------------------------------------------------------------
#
# Sourced by scripts/scan_shift.sh (DAMAGE) on the stitched design in memory,
# before the netlist is written. The database file is not written. The trace
# must then find the clk chains out of balance, chain 15 mixing clocks and
# ending on a synchroniser's first stage, and a clock gate off scan_en.

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Pins that carry a chain on from a net, through buffers: scan inputs, and the
# input of the buffer in front of a scan output port
proc chain_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins $iterm
    } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
      set out [[$inst findITerm X] getNet]
      if {[lsearch -glob [lmap bterm [$out getBTerms] {$bterm getName}] {scan_out*}] >= 0} {
        lappend pins $iterm
      } else {
        lappend pins {*}[chain_pins $out]
      }
    }
  }
  return $pins
}

proc flop_behind {net} {
  set inst [[driver $net] getInst]
  while {[is_buffer $inst]} {
    set inst [[driver [[$inst findITerm A] getNet]] getInst]
  }
  if {![regexp {^sg13g2_sdfrbp_} [[$inst getMaster] getName]]} {
    error "[$net getName] comes from [$inst getName], not a scan flip-flop"
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

proc out_pin {chain} {
  global block
  set inst [[driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  return [$inst findITerm A]
}

proc in_pin {chain} {
  global block
  set pins [chain_pins [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {[llength $pins] != 1} {
    error "scan_in\[$chain\] reaches [llength $pins] scan inputs"
  }
  return [lindex $pins 0]
}

proc last_flop {chain} {
  return [flop_behind [[out_pin $chain] getNet]]
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# The flip-flop's successors take its scan input, and it goes in before pin
proc move {inst pin} {
  set from [[$inst findITerm SCD] getNet]
  foreach next [chain_pins [[$inst findITerm Q] getNet]] {
    $next disconnect
    $next connect $from
  }
  set to [$pin getNet]
  $pin disconnect
  $pin connect [[$inst findITerm Q] getNet]
  set scan [$inst findITerm SCD]
  $scan disconnect
  $scan connect $to
  puts "planted: [$inst getName] moved before [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Chain 3 gives its last two flip-flops to the end of chain 4, and its next
# one to the start of chain 15
foreach count {1 2} {
  move [last_flop 3] [out_pin 4]
}
move [last_flop 3] [in_pin 15]

# The first stage of the interrupt synchroniser at the end of chain 15
set stage NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_bridge\.u_irq_sync\.stage1} [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq "NULL"} {
  error "no first stage of u_bridge.u_irq_sync"
}
move $stage [out_pin 15]

# The clock gate of the APB hold register with its test enable on its own
# functional enable
set gate [$block findInst u_bridge.u_hold_gate.u_cell]
if {$gate eq "NULL"} {
  error "no clock gate u_bridge.u_hold_gate.u_cell"
}
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect [[$gate findITerm GATE] getNet]
puts "planted: [$gate getName]/SCE on [[$enable getNet] getName]"
