# ------------------------------------------------------------------------------
# scan_chains.tcl : scan chains stitched by placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/3_2_detail_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flip-flops by clock
# ------------------------------------------------------------------------------

# Each flip-flop's clock is traced back through clock gates and buffers to
# its port. Before the tree there are no other cells on a clock net.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {buf|inv} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set flops [dict create clk {} pclk {}]
set untraced {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp_[12]$} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    lappend untraced [$inst getName]
    continue
  }
  dict lappend flops $port $inst
}
if {[llength $untraced] > 0} {
  flow_error "flip-flops whose clock reaches neither clk nor pclk" $untraced
}

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------

# Every chain starts and ends at the scan pins in the middle of the south
# edge. The clk flip-flops are cut into 15 wedges of equal count by their
# angle around the pins. Each wedge goes out along one half and back along
# the other, in bands of equal distance swept in alternating directions.
proc pin_x {name} {
  return [um [[[[ord::get_db_block] findBTerm $name] getBBox] xMin]]
}
set root_x [expr {([pin_x {scan_in[0]}] + [pin_x {scan_out[0]}]) / 2.0}]
set root_y 0.0
set band 25.0

proc polar {inst} {
  global root_x root_y
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $root_x}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0 - $root_y}]
  return [list [expr {atan2($y, $x)}] [expr {hypot($x, $y)}]]
}

# Bands of distance, swept by angle in alternating directions
proc sweep {items outward} {
  global band
  set bands [dict create]
  foreach item $items {
    lassign $item inst angle radius
    dict lappend bands [expr {int($radius / $band)}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set forward 1
  foreach key $keys {
    set items [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend order [lindex $item 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc route_wedge {items} {
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [sweep [lrange $items 0 [expr {$half - 1}]] 1] \
                 [sweep [lrange $items $half end] 0]]
}

set items {}
foreach inst [dict get $flops clk] {
  lappend items [concat $inst [polar $inst]]
}
set items [lsort -real -index 1 $items]
set count [llength $items]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last  [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [route_wedge [lrange $items $first $last]]
}

set items {}
foreach inst [dict get $flops pclk] {
  lappend items [concat $inst [polar $inst]]
}
lappend chains [route_wedge $items]

# A chain enters each fenced channel once, from its mouth: the channel's
# flip-flops of that chain are taken out and put back as one run at the place
# of the first of them, out along the lower half and back along the upper.
set channels [channel_regions]
set core_mid [expr {([um [[$block getCoreArea] xMin]] + [um [[$block getCoreArea] xMax]]) / 2.0}]

proc channel_of {inst} {
  global channels
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $channel
    }
  }
  return ""
}

proc channel_run {insts channel} {
  global core_mid
  lassign $channel name x1 y1 x2 y2
  set mouth [expr {$x2 < $core_mid ? $x2 : $x1}]
  set middle [expr {($y1 + $y2) / 2.0}]
  set lower {}
  set upper {}
  foreach inst $insts {
    set box [$inst getBBox]
    set item [list $inst [expr {abs([um [$box xMin]] - $mouth)}]]
    if {[um [$box yMin]] < $middle} {
      lappend lower $item
    } else {
      lappend upper $item
    }
  }
  set run {}
  foreach item [lsort -real -index 1 $lower] {
    lappend run [lindex $item 0]
  }
  foreach item [lsort -real -index 1 -decreasing $upper] {
    lappend run [lindex $item 0]
  }
  return $run
}

proc group_channels {order} {
  set members [dict create]
  foreach inst $order {
    set channel [channel_of $inst]
    if {$channel ne ""} {
      dict lappend members $channel $inst
    }
  }
  set result {}
  set done {}
  foreach inst $order {
    set channel [channel_of $inst]
    if {$channel eq ""} {
      lappend result $inst
    } elseif {$channel ni $done} {
      lappend done $channel
      lappend result {*}[channel_run [dict get $members $channel] $channel]
    }
  }
  return $result
}

set chains [lmap chain $chains {group_channels $chain}]

# Wedges run from east (angle 0) to west (angle pi), so chain 0 takes the
# east wedge. The pins run the other way, so the wedges are handed out in the
# order of the pins along the edge.
set pins {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pins [list $chain [pin_x "scan_in\[$chain\]"]]
}
set by_pin {}
foreach pin [lsort -real -index 1 -decreasing $pins] {
  lappend by_pin [lindex $pin 0]
}

# ------------------------------------------------------------------------------
# Ends
# ------------------------------------------------------------------------------

# A chain that ends on a synchroniser's first stage would let the tester's
# capture reach scan_out through a metastable flip-flop, so such an end
# trades places with the flip-flop before it.
proc first_stage {inst} {
  return [regexp {sync\.stage1} [$inst getName]]
}

proc fix_end {chain} {
  set i [expr {[llength $chain] - 1}]
  while {$i > 0 && [first_stage [lindex $chain end]]} {
    incr i -1
    set swap [lindex $chain $i]
    lset chain $i [lindex $chain end]
    lset chain end $swap
  }
  return $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer [$db findMaster sg13g2_buf_2]

proc port_buffer {name x} {
  global block buffer
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [dbu $x] [dbu 22.0]
  $inst setPlacementStatus PLACED
  return $inst
}

proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %8s %12s %-s" chain clock flops "length um" "last flip-flop"]

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set index [expr {$chain < 15 ? [lsearch $by_pin $chain] : 15}]
  set order [fix_end [lindex $chains $index]]
  set clock [expr {$chain < 15 ? "clk" : "pclk"}]

  # Scan input pin through its own buffer to the first flip-flop
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set in_buffer [port_buffer "scan_in_buffer_$chain" [pin_x "scan_in\[$chain\]"]]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm X] connect $previous

  set length 0.0
  set last_box [$in_term getBBox]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $inst]
    set box [$inst getBBox]
    set length [expr {$length + [um [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]]}]
    set last_box $box
  }

  # Last flip-flop through its own buffer to the scan output pin, in place
  # of the tie cell that the netlist had there
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_buffer [port_buffer "scan_out_buffer_$chain" [pin_x "scan_out\[$chain\]"]]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$out_buffer findITerm X] connect $out_net
  $out_term connect $out_net

  lappend lengths $clock [llength $order]
  puts $report [format "%-6d %-6s %8d %12.0f %-s" $chain $clock [llength $order] $length [[lindex $order end] getName]]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Balance of the clk chains, every flip-flop on exactly one chain, and no
# chain ending on a synchroniser's first stage
set clk_lengths {}
foreach {clock length} $lengths {
  if {$clock eq "clk"} {
    lappend clk_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
puts $report [format "clk chains differ by at most %d flip-flops" $spread]
close $report
puts [exec cat $reports/scan_chains.rpt]
if {$spread > 1} {
  flow_error "clk chains differ by $spread flip-flops"
}

set faults {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp_[12]$} [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq [q_net $inst]} {
    lappend faults "[$inst getName] still takes its own output"
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set end [[[[$iterm getInst] findITerm A] getNet] getITerms]
      foreach end_term $end {
        if {[$end_term isOutputSignal] && [first_stage [$end_term getInst]]} {
          lappend faults "chain $chain ends on [[$end_term getInst] getName]"
        }
      }
    }
  }
}
if {[llength $faults] > 0} {
  flow_error "scan chains are not stitched" $faults
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

read_constraints
free_test_ports
set_routing_resources
estimate_parasitics -placement
repair_design
adopt_channel_cells
detailed_placement -max_displacement {2000 400}
utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
global_connect
check_supply_pins

write_db $build/3_3_scan_chains.odb
