# ------------------------------------------------------------------------------
# late.tcl : shared procedures of the clock tree and routing stages
# ------------------------------------------------------------------------------

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc place_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A new cell drives the given pins, fed from net
proc insert_driver {name master net pins x y} {
  set inst [place_cell $name $master $x $y]
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $out setSigType [$net getSigType]
  [$inst findITerm X] connect $out
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
  return $inst
}

# Where a buffer beside an SRAM clock pin goes: in the channel the pin faces
proc clock_pin_point {inst} {
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set x [um [$pin xMin]]
  if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
    set y [expr {[um [$box yMin]] - 6.0}]
  } else {
    set y [expr {[um [$box yMax]] + 2.0}]
  }
  return [list $x $y]
}

proc sta_pin {inst name} {
  set pin [sta::find_pin "[$inst getName]/$name"]
  if {$pin eq "NULL" || $pin eq ""} {
    flow_error "no timing pin [$inst getName]/$name"
  }
  return $pin
}

# Mean register arrival on clk minus the mean SRAM clock arrival, and the
# spread of the SRAM arrivals, at the slow corner in ns. Arrivals are taken
# midway between early and late, as the port budgets take them.
proc sram_clock_offset {srams {corner slow}} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means $corner]} {
    flow_error "no register arrival on clk at corner $corner"
  }
  set register [expr {[dict get $means $corner] * 1e9}]
  set arrivals {}
  foreach inst $srams {
    set vertex [lindex [[sta_pin $inst A_CLK] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk $corner]} {
      flow_error "no clock arrival at [$inst getName]/A_CLK"
    }
    lappend arrivals [expr {[dict get $times clk $corner] * 1e9}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  return [list [expr {$register - $mean}] $spread $register $arrivals]
}

proc delay_cell_for {gap} {
  if {$gap > 0.70} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.40} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_8
}

# Worst paths and slack at both corners, setup and hold
proc timing_reports {stage} {
  global reports
  set summary [open $reports/timing_$stage.rpt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [sta::worst_slack -$side -scene $corner]
      set tns   [sta::total_negative_slack -$side -scene $corner]
      puts $summary [format "%-6s %-4s worst slack %8.3f ns  total negative %10.3f ns" $corner $side $worst $tns]
    }
  }
  close $summary
  puts [exec cat $reports/timing_$stage.rpt]
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/paths_${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/paths_${stage}_hold.rpt
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

proc total_overflow {log} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      set total $overflow
    }
  }
  if {$total eq ""} {
    flow_error "the global route log has no congestion total"
  }
  return $total
}

# Regions of the floorplan: the channels between macros of one column, the
# macros themselves, and the central region between the columns
proc floorplan_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_mid [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
  set columns [dict create]
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set side [expr {[um [$box xMax]] < $core_mid ? "west" : "east"}]
    dict lappend columns $side [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]] [$inst getName]]
  }
  set regions {}
  dict for {side stack} $columns {
    set stack [lsort -real -index 0 $stack]
    set below [um [$core yMin]]
    set index 0
    foreach macro $stack {
      lassign $macro y1 y2 x1 x2 name
      if {$y1 - $below > 1.0} {
        lappend regions [list "$side channel $index" $x1 $below $x2 $y1]
        incr index
      }
      regsub {\.u_macro$} $name {} short
      lappend regions [list "over $short" $x1 $y1 $x2 $y2]
      set below $y2
    }
    if {[um [$core yMax]] - $below > 1.0} {
      lappend regions [list "$side channel $index" $x1 $below $x2 [um [$core yMax]]]
    }
  }
  return $regions
}

# Overflow of every global-route marker counted in the region that holds the
# centre of its box, with the tool's own per-layer table ahead of it
proc congestion_by_channel {log report markers} {
  set regions [floorplan_regions]
  set totals [dict create]
  foreach region $regions {
    dict set totals [lindex $region 0] {0 0 0}
  }
  dict set totals "central and edge strips" {0 0 0}
  if {![file exists $markers]} {
    flow_error "global route wrote no marker file $markers"
  }
  set stream [open $markers r]
  set kind ""
  set overflow 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (\w+) congestion} $line -> kind]} {
      continue
    }
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set name "central and edge strips"
    foreach region $regions {
      lassign $region region_name rx1 ry1 rx2 ry2
      if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
        set name $region_name
        break
      }
    }
    lassign [dict get $totals $name] horizontal vertical markers_count
    if {$kind eq "Horizontal"} {
      incr horizontal $overflow
    } else {
      incr vertical $overflow
    }
    dict set totals $name [list $horizontal $vertical [incr markers_count]]
  }
  close $stream

  set out [open $report w]
  set keep 0
  foreach line [split $log "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set keep 1
    }
    if {$keep || [string match "*GRT-0018*" $line]} {
      puts $out $line
    }
    if {$keep && [string match "Total*" $line]} {
      set keep 0
    }
  }
  puts $out ""
  puts $out [format "%-36s %10s %10s %8s" region "H overflow" "V overflow" markers]
  dict for {name counts} $totals {
    puts $out [format "%-36s %10d %10d %8d" $name {*}$counts]
  }
  close $out
  puts [exec cat $report]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Channels between two macros of a column, as {name x1 y1 x2 y2}. Gaps at
# the ends of a column or over 200 um are open floor, and 4 um gaps are
# keep-outs, so none of them counts.
proc channel_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_y1 [um [$core yMin]]
  set core_y2 [um [$core yMax]]
  set channels {}
  foreach region [floorplan_regions] {
    lassign $region name x1 y1 x2 y2
    set height [expr {$y2 - $y1}]
    set inner [expr {$y1 > $core_y1 + 1.0 && $y2 < $core_y2 - 1.0}]
    if {[string match "*channel*" $name] && $inner && $height > 10.0 && $height < 200.0} {
      lappend channels $region
    }
  }
  return $channels
}

# The channel that an SRAM's pins face, or "" when they face open floor
proc facing_channel {inst channels} {
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set pin_y [expr {[$inst getOrient] eq "MX" ? [um [$box yMax]] : [um [$box yMin]]}]
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && (abs($pin_y - $y1) < 1.0 || abs($pin_y - $y2) < 1.0)} {
      return $channel
    }
  }
  return ""
}

# An exclusive fence over every channel, holding the standard cells whose
# SRAM connections all face that channel
proc channel_fences {} {
  set block [ord::get_db_block]
  set channels [channel_regions]
  set owner [dict create]
  foreach inst [macro_insts] {
    set channel [facing_channel $inst $channels]
    set name [expr {$channel eq "" ? "open" : [lindex $channel 0]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        if {[dict exists $owner $cell] && [dict get $owner $cell] ne $name} {
          dict set owner $cell shared
        } else {
          dict set owner $cell $name
        }
      }
    }
  }

  set fences {}
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    set tag [string map {" " _} $name]
    set region [odb::dbRegion_create $block $tag]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $tag]
    set members 0
    dict for {cell owner_name} $owner {
      if {$owner_name eq $name} {
        $group addInst $cell
        incr members
      }
    }
    puts [format "%-16s %8.1f %8.1f %8.1f %8.1f %6d cells" $name $x1 $y1 $x2 $y2 $members]
    lappend fences $name
  }
  return $fences
}

# Cells of a fence that lie outside it go to the middle of its channel, and
# other cells inside a fenced channel go past its mouth, for the detailed
# placer to legalize.
proc sort_into_channels {} {
  set block [ord::get_db_block]
  set core_mid [expr {([um [[$block getCoreArea] xMin]] + [um [[$block getCoreArea] xMax]]) / 2.0}]
  set boxes {}
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend boxes $group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
  set moved_in 0
  set moved_out 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set group [$inst getGroup]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set width [um [[$inst getMaster] getWidth]]
    foreach {fence x1 y1 x2 y2} $boxes {
      set inside [expr {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 + 5.0 && $y < $y2 - 5.0}]
      if {$group eq $fence && !$inside} {
        set new_x [expr {min(max($x, $x1 + 5.0), $x2 - 5.0 - $width)}]
        $inst setLocation [dbu $new_x] [dbu [expr {($y1 + $y2) / 2.0}]]
        incr moved_in
      } elseif {$group ne $fence && $x + $width > $x1 && $x < $x2 && $y + 3.0 > $y1 && $y < $y2} {
        set new_x [expr {$x2 < $core_mid ? $x2 + 2.0 : $x1 - 2.0 - $width}]
        $inst setLocation [dbu $new_x] [dbu $y]
        incr moved_out
      }
    }
  }
  puts "Moved $moved_in cells into their channels and $moved_out out of fenced channels."
}

# Cells that repair or the tree builder put inside a fenced channel join its
# fence, so that the detailed placer keeps them by their loads. A cell joins
# the fence that holds its centre: repair places a buffer beside an SRAM pin
# across the channel's edge, and one left outside the fence was pushed by
# legalization into the next channel, round the macro (run 014).
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        $group addInst $inst
        incr adopted
      }
    }
  }
  puts "$adopted new cells joined the channel fences."
}

# ------------------------------------------------------------------------------
# Nets across a column
# ------------------------------------------------------------------------------

# The compartments of the macro columns: every gap between two macros of a
# column and the open floor at its ends, each open to the central region
# only at its mouth, as {name x1 y1 x2 y2 mouth_x}. The 4 um gaps between
# macros that stand back to back hold no cells and do not count.
proc column_compartments {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_mid [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
  set compartments {}
  foreach region [floorplan_regions] {
    lassign $region name x1 y1 x2 y2
    if {![string match "*channel*" $name] || $y2 - $y1 < 10.0} {
      continue
    }
    set mouth_x [expr {$x2 < $core_mid ? $x2 + 8.0 : $x1 - 12.0}]
    lappend compartments [list $name $x1 $y1 $x2 $y2 $mouth_x]
  }
  return $compartments
}

# The compartment that holds a pin, or "" in the central region and the
# strips. An SRAM pin counts in the compartment that its edge faces.
proc pin_compartment {iterm compartments} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst getMaster] isBlock]} {
    set pin [$iterm getBBox]
    set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [expr {[$inst getOrient] eq "MX" ? [um [$box yMax]] + 1.0 : [um [$box yMin]] - 1.0}]
  }
  foreach compartment $compartments {
    lassign $compartment name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}

# A net whose pins lie in two compartments of a column has no path but
# round the macros between them, which neither the Steiner estimate nor the
# global router takes (runs 004 and 005). Each such net gets a buffer at the
# mouth of every compartment other than its driver's that holds its loads,
# and a clock net one at its driver's too, so that its branches stay equal.
# Returns the number of buffers inserted.
proc split_column_nets {{tag colbuf}} {
  set block [ord::get_db_block]
  set compartments [column_compartments]
  set boxes [dict create]
  foreach compartment $compartments {
    dict set boxes [lindex $compartment 0] $compartment
  }
  set inserted 0
  set index 0
  while {[$block findInst "${tag}_$index"] ne "NULL"} {
    incr index
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [string match sram_clock* [$net getName]]} {
      continue
    }
    set driver ""
    set driver_place ""
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set place [pin_compartment $iterm $compartments]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_place $place
      } elseif {$place ne ""} {
        dict lappend loads $place $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set places [dict keys $loads]
    set foreign [lsearch -all -inline -not -exact $places $driver_place]
    if {[llength $foreign] == 0 || ([llength $places] < 2 && $driver_place eq "")} {
      continue
    }
    foreach place $places {
      if {$place eq $driver_place && !$clock} {
        continue
      }
      lassign [dict get $boxes $place] name x1 y1 x2 y2 mouth_x
      set y_sum 0.0
      set pins [dict get $loads $place]
      foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        set y_sum [expr {$y_sum + [um [$box yMin]]}]
      }
      set y [expr {min(max($y_sum / [llength $pins], $y1 + 4.0), $y2 - 8.0)}]
      set inst [insert_driver "${tag}_$index" sg13g2_buf_4 $net $pins $mouth_x $y]
      set_dont_touch [get_cells [$inst getName]]
      incr index
      incr inserted
    }
  }
  return $inserted
}

# Nets with loads in two compartments of a column, for the reports
proc count_column_nets {} {
  set compartments [column_compartments]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set place [pin_compartment $iterm $compartments]
      if {$place ne "" && $place ni $places} {
        lappend places $place
      }
    }
    if {[llength $places] >= 2} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Clock trims on extracted parasitics
# ------------------------------------------------------------------------------

# The register trees grow more than the SRAM branch once routed, which leaves
# the SRAMs too early. A cell between the clock port and the branch root
# delays the whole branch: of the candidates, the one that brings the offset
# nearest the target stays. Returns the offsets before and after.
proc trim_sram_branch {target} {
  set block [ord::get_db_block]
  set srams [macro_insts]
  set root [$block findInst sram_clock_root_buffer]
  if {$root eq "NULL"} {
    flow_error "no SRAM branch root buffer"
  }
  lassign [sram_clock_offset $srams] before
  if {$before <= $target + 0.05} {
    return [list $before $before none]
  }
  set pin [$root findITerm A]
  lassign [$root getLocation] x y
  set delay [insert_driver sram_clock_delay sg13g2_buf_1 [$pin getNet] [list $pin] \
    [um $x] [expr {[um $y] + 4.0}]]
  set best ""
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $delay swapMaster [[ord::get_db] findMaster $master]
    lassign [sram_clock_offset $srams] offset
    puts [format "SRAM clock offset %.3f ns with a %s ahead of the branch" $offset $master]
    if {$best eq "" || abs($offset - $target) < $best_gap} {
      set best $master
      set best_gap [expr {abs($offset - $target)}]
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  lassign [sram_clock_offset $srams] after
  return [list $before $after $best]
}

# The second round sees the SRAM branch again on the extraction of the first:
# run 009's west column ended 0.959 to 0.982 ns ahead, under the floor of
# 1.0 ns, while the tables stood at 1.152 ns. A pin trim only delays its SRAM,
# so the branch cell is chosen again for the SRAM furthest under the floor:
# of the candidates that leave every SRAM at least floor ns ahead, the one
# with the fewest SRAMs over the ceiling stays (pin trims then take those);
# if none does, the one with the highest floor. Returns the worst offsets
# before and after and the cell.
proc retune_sram_branch {floor ceiling} {
  set block [ord::get_db_block]
  set srams [macro_insts]
  set delay [$block findInst sram_clock_delay]
  if {$delay eq "NULL"} {
    return [list 0 0 none]
  }
  lassign [sram_clock_offset $srams] offset spread register arrivals
  set before [tcl::mathfunc::min {*}[sram_offsets $register $arrivals]]
  set best ""
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $delay swapMaster [[ord::get_db] findMaster $master]
    lassign [sram_clock_offset $srams] offset spread register arrivals
    set offsets [sram_offsets $register $arrivals]
    set low [tcl::mathfunc::min {*}$offsets]
    set over 0
    foreach value $offsets {
      if {$value > $ceiling} {
        incr over
      }
    }
    puts [format "SRAM clock offsets %.3f to %.3f ns, %d over %.2f, with a %s ahead of the branch" \
      $low [tcl::mathfunc::max {*}$offsets] $over $ceiling $master]
    if {$low >= $floor} {
      set score [list 1 [expr {-$over}] 0]
    } else {
      set score [list 0 0 $low]
    }
    if {$best eq "" || [score_better $score $best_score]} {
      set best $master
      set best_score $score
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  lassign [sram_clock_offset $srams] offset spread register arrivals
  set after [tcl::mathfunc::min {*}[sram_offsets $register $arrivals]]
  return [list $before $after $best]
}

proc sram_offsets {register arrivals} {
  set offsets {}
  foreach arrival $arrivals {
    lappend offsets [expr {$register - $arrival}]
  }
  return $offsets
}

# Lexical comparison of two score lists, larger first
proc score_better {a b} {
  foreach x $a y $b {
    if {$x > $y} {
      return 1
    } elseif {$x < $y} {
      return 0
    }
  }
  return 0
}

# A clock buffer that drives more than eight sinks gets clones of itself on
# the same input, each taking a share of the sinks by position, so that no
# clock net exceeds Liberty's fanout limit of 8. Returns the clones.
proc split_clock_fanout {{limit 8}} {
  set block [ord::get_db_block]
  set clones {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    # Sinks ordered by x, then cut into equal shares
    set placed {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sx sy
      lappend placed [list $sink $sx $sy]
    }
    set placed [lsort -integer -index 1 $placed]
    set shares [expr {int(ceil([llength $placed] / double($limit)))}]
    set size [expr {int(ceil([llength $placed] / double($shares)))}]
    for {set share 1} {$share < $shares} {incr share} {
      set members [lrange $placed [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
      set sx 0
      set sy 0
      set pins {}
      foreach member $members {
        lappend pins [lindex $member 0]
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      set name "[$inst getName]_clone_$share"
      set clone [insert_driver $name [$master getName] $input $pins \
        [um [expr {$sx / [llength $members]}]] [um [expr {$sy / [llength $members]}]]]
      lappend clones $name
    }
    puts [format "%s drove %d clock sinks; %d clones share them" [$inst getName] [llength $sinks] [expr {$shares - 1}]]
  }
  return $clones
}

# Nets with more than limit sinks (OpenSTA's own fanout count crashes here)
proc count_fanout_over {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] - 1 > $limit} {
      incr count
    }
  }
  return $count
}
