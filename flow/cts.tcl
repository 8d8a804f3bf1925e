# ------------------------------------------------------------------------------
# cts.tcl : register clock trees and the early SRAM branch
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/3_3_scan_chains.odb
set block [ord::get_db_block]
set db    [ord::get_db]

read_constraints
free_test_ports
set_routing_resources
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [macro_insts] {
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    flow_error "[$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend srams $inst
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree, so leaves take 8 sinks at most.
# Sink and tree buffers are named, since the builder's own choice is the
# strongest of the list: with buf_16 throughout, the buffers' inputs were the
# tree's largest load (run 017).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -balance_levels \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------

# The branch leaves the clock port ahead of the register trees: a root
# buffer at the port, one buffer at the inner edge of each column, and one
# beside each SRAM clock pin.
set clock_net [[$block findBTerm clk] getNet]
set clock_x   [um [[[$block findBTerm clk] getBBox] xMin]]
set core      [$block getCoreArea]
set core_mid  [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]

set branch_root [place_cell sram_clock_root_buffer sg13g2_buf_16 $clock_x 25.0]
[$branch_root findITerm A] connect $clock_net
set branch_net [odb::dbNet_create $block sram_clock]
[$branch_root findITerm X] connect $branch_net
$branch_net setSigType CLOCK

set channels [channel_regions]
set columns [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  dict lappend columns [expr {[um [$box xMax]] < $core_mid ? "west" : "east"}] $inst
}

dict for {side insts} $columns {
  set y_sum 0.0
  foreach inst $insts {
    set y_sum [expr {$y_sum + [lindex [clock_pin_point $inst] 1]}]
  }
  set box [[lindex $insts 0] getBBox]
  set x [expr {$side eq "west" ? [um [$box xMax]] + 10.0 : [um [$box xMin]] - 20.0}]
  set column [place_cell sram_clock_buffer_$side sg13g2_buf_16 $x [expr {$y_sum / [llength $insts]}]]
  [$column findITerm A] connect $branch_net
  set column_net [odb::dbNet_create $block sram_clock_$side]
  [$column findITerm X] connect $column_net
  $column_net setSigType CLOCK

  # One buffer at each channel mouth for the SRAMs that face that channel,
  # so that the column net stays a trunk along the inner edge. A single net
  # to all leaves had left the far SRAMs late once routed (1.8 ns of wire
  # delay at the fast corner).
  set groups [dict create]
  foreach inst $insts {
    set channel [facing_channel $inst $channels]
    dict lappend groups [expr {$channel eq "" ? [$inst getName] : [lindex $channel 0]}] $inst
  }
  set mouth_index 0
  dict for {group members} $groups {
    set y_sum 0.0
    foreach inst $members {
      set y_sum [expr {$y_sum + [lindex [clock_pin_point $inst] 1]}]
    }
    set mouth [place_cell sram_clock_mouth_${side}_$mouth_index sg13g2_buf_8 $x [expr {$y_sum / [llength $members]}]]
    [$mouth findITerm A] connect $column_net
    set mouth_net [odb::dbNet_create $block sram_clock_${side}_$mouth_index]
    [$mouth findITerm X] connect $mouth_net
    $mouth_net setSigType CLOCK
    incr mouth_index

    foreach inst $members {
      lassign [clock_pin_point $inst] leaf_x leaf_y
      set leaf [place_cell "[$inst getName]_clock_buffer" sg13g2_buf_4 $leaf_x $leaf_y]
      [$leaf findITerm A] connect $mouth_net
      set leaf_net [odb::dbNet_create $block "[$inst getName]_clock"]
      [$leaf findITerm X] connect $leaf_net
      $leaf_net setSigType CLOCK
      [$inst findITerm A_CLK] connect $leaf_net
    }
  }
}

adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock offset
# ------------------------------------------------------------------------------

# The offset is set at the slow corner in three steps. The leaf buffers are
# sized to even out the wire lengths from the column buffers. Delay cells then
# go ahead of the register trees until the branch is about 1.1 ns early, and
# last the branch root buffer is sized for the remainder.
set_propagated_clock [all_clocks]
set target 1.10
set margin 0.04
set leaf_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

set leaves {}
foreach inst $srams {
  lappend leaves [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
}

# Arrival of every SRAM with each leaf size
set table [dict create]
foreach master $leaf_masters {
  foreach leaf $leaves {
    $leaf swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  lassign [sram_clock_offset $srams] offset spread register arrivals
  foreach inst $srams arrival $arrivals {
    dict set table [$inst getName] $master $arrival
  }
}

# Each leaf takes the size whose arrival lies nearest the latest of the
# fastest arrivals
set latest -1e9
foreach inst $srams {
  set fastest [tcl::mathfunc::min {*}[dict values [dict get $table [$inst getName]]]]
  set latest [expr {max($latest, $fastest)}]
}
foreach inst $srams leaf $leaves {
  set best ""
  foreach master $leaf_masters {
    set gap [expr {abs([dict get $table [$inst getName] $master] - $latest)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
}
estimate_parasitics -placement
lassign [sram_clock_offset $srams] offset spread
puts [format "SRAM clock offset %.3f ns, spread %.3f ns after leaf sizing" $offset $spread]

# Delay cells ahead of the register trees until the branch is early enough.
# A weaker root buffer can then only make it later.
set delays {}
for {set round 0} {$round < 10 && $offset < $target} {incr round} {
  set cell [delay_cell_for [expr {$target - $offset}]]
  set name "clock_register_delay_$round"
  set moved {}
  foreach pin [$clock_net getITerms] {
    if {[$pin getInst] ne $branch_root && ![$pin isOutputSignal]} {
      lappend moved $pin
    }
  }
  insert_driver $name $cell $clock_net $moved $clock_x 30.0
  lappend delays $name $cell
  estimate_parasitics -placement
  lassign [sram_clock_offset $srams] offset spread
  puts [format "SRAM clock offset %.3f ns after %s" $offset $cell]
}

# The branch root buffer drives two long column nets, so its size moves the
# whole branch in small steps. Root and columns aim a little above the
# target, because the steps after them can delay an early SRAM but cannot
# bring a late one forward.
set aim [expr {$target + 0.04}]
set best ""
foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
  $branch_root swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  lassign [sram_clock_offset $srams] offset spread
  puts [format "SRAM clock offset %.3f ns with a %s root" $offset $master]
  if {$best eq "" || abs($offset - $aim) < $best_gap} {
    set best $master
    set best_gap [expr {abs($offset - $aim)}]
  }
}
$branch_root swapMaster [[ord::get_db] findMaster $best]

# Each column buffer is then sized for its own column's mean offset
set column_table [dict create]
foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
  foreach side [dict keys $columns] {
    [$block findInst sram_clock_buffer_$side] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  lassign [sram_clock_offset $srams] offset spread register arrivals
  foreach side [dict keys $columns] {
    set sum 0.0
    foreach inst [dict get $columns $side] {
      set sum [expr {$sum + $register - [lindex $arrivals [lsearch $srams $inst]]}]
    }
    dict set column_table $side $master [expr {$sum / [llength [dict get $columns $side]]}]
  }
}
foreach side [dict keys $columns] {
  set chosen ""
  dict for {master mean} [dict get $column_table $side] {
    puts [format "SRAM clock offset %.3f ns in the %s column with a %s buffer" $mean $side $master]
    if {$chosen eq "" || abs($mean - $aim) < $chosen_gap} {
      set chosen $master
      set chosen_gap [expr {abs($mean - $aim)}]
    }
  }
  [$block findInst sram_clock_buffer_$side] swapMaster [[ord::get_db] findMaster $chosen]
}

# Last, each leaf is sized again for its own SRAM's offset, from the
# differences between leaf sizes measured at the start
estimate_parasitics -placement
lassign [sram_clock_offset $srams] offset spread register arrivals
foreach inst $srams leaf $leaves arrival $arrivals {
  set sizes [dict get $table [$inst getName]]
  set base [dict get $sizes [[$leaf getMaster] getName]]
  set chosen ""
  foreach master $leaf_masters {
    set own [expr {$register - ($arrival + [dict get $sizes $master] - $base)}]
    if {$chosen eq "" || abs($own - $target) < $chosen_gap} {
      set chosen $master
      set chosen_gap [expr {abs($own - $target)}]
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $chosen]
}

# An SRAM that is still early even with the weakest leaf, being the nearest
# to its column buffer, gets a small buffer ahead of its leaf
estimate_parasitics -placement
lassign [sram_clock_offset $srams] offset spread register arrivals
foreach inst $srams leaf $leaves arrival $arrivals {
  if {$register - $arrival > $target + 0.06} {
    set pin [$leaf findITerm A]
    lassign [clock_pin_point $inst] x y
    insert_driver "[$inst getName]_clock_delay" sg13g2_buf_1 [$pin getNet] [list $pin] $x $y
    puts [format "Delay buffer ahead of the clock leaf of %s at %.3f ns" [$inst getName] [expr {$register - $arrival}]]
  }
}

adopt_channel_cells
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
lassign [sram_clock_offset $srams] offset spread register arrivals
puts [format "SRAM clock offset %.3f ns, spread %.3f ns" $offset $spread]

# Every SRAM must lie within 1.0 to 1.2 ns
set misses {}
foreach inst $srams arrival $arrivals {
  set own [expr {$register - $arrival}]
  if {$own < 1.0 || $own > 1.2} {
    lappend misses [format "%s %.3f ns" [$inst getName] $own]
  }
}
if {[llength $misses] > 0} {
  flow_error "SRAM clock offsets outside 1.0 to 1.2 ns" $misses
}

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
global_connect
check_supply_pins

set report [open $reports/cts.rpt w]
puts $report [format "%-34s %10.3f ns" "SRAM clock offset, slow corner" $offset]
puts $report [format "%-34s %10.3f ns" "SRAM clock arrival spread" $spread]
puts $report [format "%-34s %s" "SRAM branch root" $best]
foreach side [dict keys $columns] {
  puts $report [format "%-34s %s" "SRAM column buffer, $side" [[[$block findInst sram_clock_buffer_$side] getMaster] getName]]
}
foreach inst $srams leaf $leaves arrival $arrivals {
  puts $report [format "%-48s %-14s offset %6.3f ns" [$inst getName] [[$leaf getMaster] getName] [expr {$register - $arrival}]]
}
foreach {name cell} $delays {
  puts $report [format "%-34s %s" $name $cell]
}
close $report
report_clock_skew

write_db $build/4_1_cts.odb
