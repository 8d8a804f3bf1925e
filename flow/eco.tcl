# ------------------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics of the routed database, antenna
#           diodes, incremental detailed route and fill
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl

# Each round repairs on the extraction of the one before
set round $::env(ECO_ROUND)
set input [dict get {1 5_2_detail_route 2 5_3_eco} $round]
set output [dict get {1 5_3_eco 2 5_4_eco} $round]
load_design $build/$input.odb
set_corner_rc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
free_test_ports
set_routing_resources
set_dont_use $dont_use_cells

set report [open $reports/eco_$round.rpt w]
set route_args [list -droute_end_iter 30 -or_seed 42 -verbose 1]

# Timing, slew, capacitance and fanout on the parasitics that the stage
# before extracted. Extraction here would change the wires that the router
# is to keep.
proc extracted_figures {label} {
  global build report input
  read_corner_spef $build/$input
  puts $report [format "%-36s %10.3f" "setup slack $label (ns)" [sta::worst_slack -max -scene slow]]
  puts $report [format "%-36s %10.3f" "hold slack $label (ns)" [sta::worst_slack -min -scene fast]]
  puts $report [format "%-36s %10d" "slew misses $label" [sta::max_slew_violation_count]]
  puts $report [format "%-36s %10d" "capacitance misses $label" [sta::max_capacitance_violation_count]]
  puts $report [format "%-36s %10d" "nets over fanout 8 $label" [count_fanout_over 8]]
  flush $report
}

# Instances by master and place, nets by the pins they join
proc snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# The wires of every net whose pins changed, or whose cells moved or changed
# master, are removed so that the router lays them again
proc destroy_changed_wires {before} {
  lassign $before insts_before nets_before
  lassign [snapshot] insts_after nets_after
  set changed_insts {}
  dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
      lappend changed_insts $name
    }
  }
  set names {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set names $name 1
    }
  }
  set block [ord::get_db_block]
  foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [llength $changed_insts] $destroyed]
}

# The mouth buffers that split nets across a macro column also split some
# upper clock nets of the register trees. At the size chosen for data they
# put 0.55 ns into those branches, which left the output-stream registers
# 0.52 ns behind the mean arrival: clock ones take the tree's own size.
proc size_clock_mouth_buffers {} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match colbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr sized
    }
  }
  return $sized
}

# ------------------------------------------------------------------------------
# Figures of the routed database
# ------------------------------------------------------------------------------

# The antenna diodes of the round before stay, but repair_design counts them
# as fanout where sign-off does not: in run 008 it split 28 nets that were
# over Liberty's limit of 8 only through their diodes, with buf_1 fanout
# buffers on the core reset tree. Such nets are held from repair_design.
proc diode_fanout_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set sinks 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$sinks > $limit && $sinks - $diodes <= $limit} {
      lappend nets $net
    }
  }
  return $nets
}

extracted_figures "before"

# The channel fences served placement. Cells that repair adds in a channel
# would find no site in an exclusive fence that they do not belong to, so the
# fences go; every placed cell stays where it is.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
remove_fillers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Placed cells are locked, so that only new and resized cells move
set before [snapshot]
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
global_route -start_incremental

# Clock trims: the SRAM branch back to 1.1 ns ahead of the registers (the
# offset grows once the register trees are routed), and clock nets over
# Liberty's fanout limit shared among clones of their buffer
set_propagated_clock [all_clocks]
if {$round == 1} {
  puts $report [format "%-36s %10d" "mouth buffers on clock nets resized" [size_clock_mouth_buffers]]
  lassign [trim_sram_branch 1.10] offset_before offset_after offset_cell
  puts $report [format "%-36s %10.3f" "SRAM clock offset before (ns)" $offset_before]
  puts $report [format "%-36s %10.3f" "SRAM clock offset after (ns)" $offset_after]
  puts $report [format "%-36s %10s" "cell ahead of the SRAM branch" $offset_cell]
  puts $report [format "%-36s %10d" "SRAM clock pins trimmed" [llength [trim_sram_pins 1.10 1.18]]]
  puts $report [format "%-36s %10d" "late port registers moved up" [llength [advance_port_registers 0.26]]]
  puts $report [format "%-36s %10d" "clock buffer clones" [llength [split_clock_fanout]]]
  puts $report [format "%-36s %10d" "copies beside far clock pins" [llength [copy_far_clock_drivers 0.12 200.0]]]
} else {
  lassign [retune_sram_branch 1.03 1.17] offset_before offset_after offset_cell
  puts $report [format "%-36s %10.3f" "lowest SRAM clock offset before (ns)" $offset_before]
  puts $report [format "%-36s %10.3f" "lowest SRAM clock offset after (ns)" $offset_after]
  puts $report [format "%-36s %10s" "cell ahead of the SRAM branch" $offset_cell]
  puts $report [format "%-36s %10d" "SRAM clock pins trimmed" [llength [trim_sram_pins 1.10 1.17]]]
}

# repair_design below sees nets by their Steiner estimate; in the second
# round a net within 5% of its capacitance limit on the extraction gets a
# strong buffer beside its driver first (an edit, so before the estimate
# below)
if {$round == 2} {
  puts $report [format "%-36s %10d" "nets near a capacitance limit buffered" \
    [buffer_nets_of_pins [near_capacitance_violators $build/$input 5]]]
}

# The placement estimate is set ahead of the extraction again, so that nets
# which repair makes get a Steiner estimate. With the SPEF alone they had no
# wire at all, and run 008's second round sized buf_1 fanout buffers on the
# reset tree for nets that routed to 451 fF. The estimate comes after the
# edits above, which it would not follow (EST-0104).
estimate_parasitics -placement
read_corner_spef $build/$input
set held [diode_fanout_nets 8]
puts $report [format "%-36s %10d" "nets over fanout 8 by diodes only" [llength $held]]
foreach net $held {
  $net setDoNotTouch 1
}
# A margin of 5% on slew and capacitance: run 009's final layout, repaired
# to the limits on the extraction before its last reroute, read one SRAM
# write-data pin at 0.5964 ns against 0.5952 ns and one net at 300.4 fF
repair_design -slew_margin 5 -cap_margin 5
foreach net $held {
  $net setDoNotTouch 0
}
puts $report [format "%-36s %10d" "overloaded nets buffered" [buffer_overloaded_nets]]
hold_test_ports
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5

# Shift mode last, over the functional constraints
read_shift_constraints
puts $report [format "%-36s %10.3f" "shift setup slack before (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "shift hold slack before (ns)" [sta::worst_slack -min -scene fast]]
repair_timing -setup -setup_margin 0.0 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5
puts $report [format "%-36s %10.3f" "shift setup slack estimate (ns)" [sta::worst_slack -max -scene slow]]
puts $report [format "%-36s %10.3f" "shift hold slack estimate (ns)" [sta::worst_slack -min -scene fast]]
# Resized cells were locked with the rest, and may now overlap their
# neighbours: they move with the new cells
set insts_before [lindex $before 0]
set unlocked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
puts $report [format "%-36s %10d" "resized cells legalized" $unlocked]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -allow_congestion
lassign [destroy_changed_wires $before] changed destroyed
puts $report [format "%-36s %10d" "cells added, moved or resized" $changed]
puts $report [format "%-36s %10d" "nets routed again" $destroyed]

# A round that changed nothing leaves the wires as they are
set markers 0
if {$changed > 0} {
  detailed_route {*}$route_args -output_drc $reports/eco_drc.rpt
  set markers [detailed_route_num_drvs]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes and another pass of the router, three rounds at most. A round that
# cannot place its diodes stops the stage. In runs 008 and 009 one net kept
# its Metal2 ratio (334, then 329 against 200) through every round, a third
# one of three iterations too, since its diodes joined it away from the
# violating island: before the third round, the nets still over the ratio
# lose their wires, so that the router lays them anew.
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts $report [format "%-36s %10d" "antenna violations after repair" $antennas]
for {set pass 1} {$pass <= 3 && $antennas > 0} {incr pass} {
  if {$pass == 3} {
    set stream [open $reports/eco_antennas.rpt]
    set rerouted 0
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
    close $stream
    puts $report [format "%-36s %10d" "antenna nets routed anew" $rerouted]
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args -output_drc $reports/eco_drc.rpt
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  puts $report [format "%-36s %10d" "antenna violations, pass $pass" $antennas]
  flush $report
}

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::redirectStringEnd]
if {$failed} {
  flow_error "placement is not legal: $message" [split [string trim $log] "\n"]
}
write_db $build/$output.odb

puts $report [format "%-36s %10d" "router violations" $markers]
puts $report [format "%-36s %10d" "antenna violations" $antennas]
close $report
puts [exec cat $reports/eco_$round.rpt]

# The next round repairs on this extraction
extract_corners $build/$output
