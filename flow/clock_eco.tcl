# ------------------------------------------------------------------------------
# clock_eco.tcl : clock edits on the routed database after the ECO rounds
# ------------------------------------------------------------------------------
#
# The ECO rounds judge the clock by the slow corner and trim it by levels.
# Two clock items can stay open after them:
#  - port registers whose leaf buffers hang under a tree buffer with a slow
#    output slew, which adds its slew to every leaf below it and puts the
#    registers late against clk's mean arrival (the own clock check allows
#    0.300 ns at the slow corner);
#  - clock pins far from their driver, whose wire slew exceeds the sign-off
#    limit of 150 ps at the typical corner.
# The first pass (CLOCK_ECO_PASS=1) sizes up the buffers with the slowest
# output on the clock path of each late port register, puts a buffer ahead of
# the clock gate of each early one, gives each group of far clock pins over
# the slew limit a buffer beside them, repairs timing on the estimate, routes
# what changed and extracts. Its estimate cannot see the wires that the edits
# add to nets that the extraction already holds, so the second pass
# (CLOCK_ECO_PASS=2) repairs setup and hold on the first pass's extraction
# and routes again. Set CLOCK_ECO_PREVIEW=1 to stop the first pass after the
# edits and their figures, with nothing written.

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl

set pass $::env(CLOCK_ECO_PASS)
set input [dict get {1 5_4_eco 2 5_5_clock_eco} $pass]
set output [dict get {1 5_5_clock_eco 2 5_6_clock_repair} $pass]
load_design $build/$input.odb
set_corner_rc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
free_test_ports
set_routing_resources
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
read_corner_spef $build/$input
hold_test_ports

set preview [expr {[info exists ::env(CLOCK_ECO_PREVIEW)] && $::env(CLOCK_ECO_PREVIEW) eq "1"}]
set report [open $reports/clock_eco_$pass[expr {$preview ? "_preview" : ""}].rpt w]
proc figure {label value {format %10.3f}} {
  global report
  puts $report [format "%-44s $format" $label $value]
  flush $report
}

# Targets at the slow corner. The own clock check allows 0.300 ns of port
# register skew; sign-off allows 150 ps of clock slew at the typical corner,
# which the slow corner reads about 1.3 times higher on a long wire.
set port_limit  0.22
set slew_limit  0.16
set reach       120.0
set radius      150.0
set fanout      8

set upsize [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 \
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port registers as {skew pin}, skew from clk's mean arrival at the slow
# corner in ns, latest first
proc port_register_skews {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set ports [dict create]
  foreach pin [port_register_clock_pins] {
    dict set ports $pin 1
  }
  set skews {}
  dict for {pin corners} $latencies {
    set full [get_full_name $pin]
    if {[dict exists $ports $full] && [dict exists $corners slow]} {
      lappend skews [list [expr {([dict get $corners slow] - $mean) * 1e9}] $full]
    }
  }
  return [lsort -real -decreasing -index 0 $skews]
}

# Flip-flop clock pins over limit ns of slew at the slow corner
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isSequential] && [$iterm getNet] ne "NULL"} {
      lappend pins [list $iterm $slew]
    }
  }
  return $pins
}

# The buffers of the clock path that ends at a clock pin, leaf first, up to
# the first cell that is not a buffer (a clock gate or the port)
proc clock_path_buffers {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    lappend path $inst
    set net [$input getNet]
  }
  return $path
}

# The clock gate above a clock pin, through buffers only, or ""
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Skew from clk's mean at the slow corner (ns) of every flip-flop behind the
# clock gate, the latest first
proc gate_register_skews {gate} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set skews {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getInst] ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
        && [clock_gate_of $iterm] eq $gate} {
      lappend skews [expr {([dict get $corners slow] - $mean) * 1e9}]
    }
  }
  return [lsort -real -decreasing $skews]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# The latest port register's clock path gives its buffer with the slowest
# output one size up, until every port register is within limit or no
# buffer on the latest path can grow. Returns the cells sized.
proc size_late_branches {limit steps} {
  global upsize
  set sized {}
  for {set step 0} {$step < $steps} {incr step} {
    lassign [lindex [port_register_skews] 0] worst pin
    if {$worst <= $limit} {
      break
    }
    set chosen ""
    set chosen_slew 0.0
    foreach inst [clock_path_buffers [sta::sta_to_db_pin [get_pins $pin]]] {
      if {![dict exists $upsize [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set slew [get_property [sta_pin $inst X] slew_max]
      if {$slew > $chosen_slew} {
        set chosen $inst
        set chosen_slew $slew
      }
    }
    if {$chosen eq ""} {
      puts [format "%s %.3f ns after the mean: no buffer on its path can grow" $pin $worst]
      break
    }
    set from [[$chosen getMaster] getName]
    $chosen swapMaster [[ord::get_db] findMaster [dict get $upsize $from]]
    puts [format "%s %.3f ns after the mean: %s (slew %.3f ns) %s to %s" $pin $worst \
      [$chosen getName] $chosen_slew $from [dict get $upsize $from]]
    lappend sized [$chosen getName]
  }
  return $sized
}

# The earliest port register's clock gate gets a buffer ahead of its clock
# input, which delays every flip-flop behind the gate, while that port
# register is more than limit ns ahead of the mean and the gate's latest
# flip-flop stays limit ns after it at most. Returns the buffers placed.
proc delay_early_gates {limit steps} {
  set placed {}
  for {set step 0} {$step < $steps} {incr step} {
    lassign [lindex [port_register_skews] end] earliest pin
    if {$earliest >= -$limit} {
      break
    }
    set gate [clock_gate_of [sta::sta_to_db_pin [get_pins $pin]]]
    if {$gate eq ""} {
      puts [format "%s %.3f ns ahead of the mean: behind no clock gate" $pin $earliest]
      break
    }
    set latest [lindex [gate_register_skews $gate] 0]
    set clock_input [$gate findITerm CLK]
    set before [get_property [sta_pin $gate CLK] arrival_max_rise]
    lassign [$gate getLocation] x y
    set name "[$gate getName]_delay_[llength $placed]"
    insert_driver $name sg13g2_buf_8 [$clock_input getNet] [list $clock_input] [um $x] [um $y]
    set added [expr {[get_property [sta_pin $gate CLK] arrival_max_rise] - $before}]
    if {$latest + $added > $limit} {
      puts [format "%s %.3f ns ahead of the mean: a buffer ahead of %s would put its latest flip-flop %.3f ns after it" \
        $pin $earliest [$gate getName] [expr {$latest + $added}]]
      set buffer [[ord::get_db_block] findInst $name]
      set source [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm X] getNet]
      $clock_input disconnect
      $clock_input connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      break
    }
    puts [format "%s %.3f ns ahead of the mean: %s ahead of %s (+%.3f ns; its latest flip-flop %.3f ns)" \
      $pin $earliest $name [$gate getName] $added $latest]
    lappend placed $name
  }
  return $placed
}

# Clock pins over the slew limit that lie more than reach um from their
# driver are gathered into groups of at most fanout pins within radius um of
# the group's first pin; each group gets a buffer at its centre. A pin over
# the limit near its driver has the driver sized up once. Returns
# {copies sized}.
proc split_far_clock_pins {limit reach radius fanout} {
  global upsize
  set port_pins [dict create]
  foreach pin [port_register_clock_pins] {
    dict set port_pins $pin 1
  }
  set by_net [dict create]
  foreach entry [slow_clock_pins $limit] {
    lassign $entry iterm slew
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  set copies {}
  set sized {}
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set dinst [$driver getInst]
    set master [[$dinst getMaster] getName]
    set feed [$dinst findITerm A]
    if {$feed eq "NULL" || [$feed getNet] eq "NULL" || ![string match sg13g2_buf_* $master]} {
      puts "$net_name: [llength $iterms] clock pins over the limit behind [$dinst getName] ($master), not a buffer"
      continue
    }
    lassign [$dinst getLocation] dx dy
    set far {}
    set near 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] > $reach} {
        lappend far [list $iterm $x $y]
      } else {
        incr near
      }
    }
    if {$near > 0 && [dict exists $upsize $master] && ![$dinst isDoNotTouch]} {
      $dinst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
      puts "$net_name: $near clock pins over the limit near [$dinst getName]: $master to [dict get $upsize $master]"
      lappend sized [$dinst getName]
    }
    set groups {}
    foreach entry [lsort -integer -index 1 $far] {
      lassign $entry iterm x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {[llength $members] < $fanout && [um [expr {abs($x - $gx) + abs($y - $gy)}]] <= $radius} {
          lappend members $iterm
          lset groups $i [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    set feed_net [$feed getNet]
    foreach group $groups {
      set members [lindex $group 2]
      # Port registers take a copy fed from the driver's input, which keeps
      # them as early as they were. Other pins take a repeater on the
      # driver's own net, which delays them by one buffer and leaves their
      # neighbours' clock as it was; so do port registers where the input
      # net is at Liberty's fanout limit.
      set source $net
      set ports_only 1
      foreach iterm $members {
        set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $port_pins $pin]} {
          set ports_only 0
        }
      }
      if {$ports_only && [llength [$feed_net getITerms]] <= $fanout} {
        set source $feed_net
      }
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set name "[$dinst getName]_far_[llength $copies]"
      insert_driver $name $master $source $members \
        [um [expr {$sx / [llength $members]}]] [um [expr {$sy / [llength $members]}]]
      puts "$net_name: [llength $members] far clock pins get $name, fed from [$source getName]"
      lappend copies $name
    }
  }
  return [list $copies $sized]
}

# Instances by master and place, and nets by their pins
proc layout_state {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return [list $insts $nets]
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

proc clock_figures {label} {
  global slew_limit
  figure "setup slack $label (ns)" [sta::worst_slack -max -scene slow]
  figure "hold slack $label (ns)" [sta::worst_slack -min -scene fast]
  set skews [port_register_skews]
  figure "latest port register $label (ns)" [lindex $skews 0 0]
  figure "earliest port register $label (ns)" [lindex $skews end 0]
  figure "clock pins over $slew_limit ns $label" [llength [slow_clock_pins $slew_limit]] %10d
}
clock_figures "before"

remove_fillers
set before [layout_state]
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock edits, first pass
# ------------------------------------------------------------------------------

if {$pass == 1} {
  set sized [size_late_branches $port_limit 40]
  figure "clock buffers sized on late port branches" [llength $sized] %10d
  set delays [delay_early_gates $port_limit 4]
  figure "buffers ahead of early clock gates" [llength $delays] %10d
  lassign [split_far_clock_pins $slew_limit $reach $radius $fanout] copies near_sized
  figure "buffers beside far clock pins" [llength $copies] %10d
  figure "drivers sized for near clock pins" [llength $near_sized] %10d
}

# ------------------------------------------------------------------------------
# Timing repair, as in the ECO rounds
# ------------------------------------------------------------------------------

# New nets get a Steiner estimate, every other net keeps its extraction
estimate_parasitics -placement
read_corner_spef $build/$input
clock_figures "after edits"
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5
clock_figures "estimate"
read_shift_constraints
figure "shift setup slack before repair (ns)" [sta::worst_slack -max -scene slow]
figure "shift hold slack before repair (ns)" [sta::worst_slack -min -scene fast]
repair_timing -setup -setup_margin 0.0 -max_passes 10
repair_hold -hold_margin 0.05 -max_buffer_percent 5
figure "shift setup slack estimate (ns)" [sta::worst_slack -max -scene slow]
figure "shift hold slack estimate (ns)" [sta::worst_slack -min -scene fast]

if {$preview} {
  close $report
  puts [exec cat $reports/clock_eco_${pass}_preview.rpt]
  exit 0
}

# ------------------------------------------------------------------------------
# Legalisation and routing of what changed
# ------------------------------------------------------------------------------

# Resized cells move with the new ones; every other cell stays
lassign $before insts_before nets_before
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -allow_congestion

# The wires of nets whose pins changed, or whose cells changed or moved, are
# laid again
lassign [layout_state] insts_after nets_after
set rewire [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rewire $name 1
  }
}
set changed 0
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rewire [$net getName] 1
      }
    }
  }
}
set destroyed 0
foreach name [dict keys $rewire] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
figure "cells added, moved or resized" $changed %10d
figure "nets laid again" $destroyed %10d

# A pass that changed nothing leaves the wires as they are
set route_args [list -droute_end_iter 30 -or_seed 42 -verbose 1]
set markers 0
if {$changed > 0} {
  detailed_route {*}$route_args -output_drc $reports/clock_eco_drc.rpt
  set markers [detailed_route_num_drvs]
}

# Antenna diodes and another pass of the router, three at most
set antennas [check_antennas -report_file $reports/clock_eco_antennas.rpt]
figure "antenna violations after routing" $antennas %10d
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args -output_drc $reports/clock_eco_drc.rpt
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/clock_eco_antennas.rpt]
  figure "antenna violations, round $round" $antennas %10d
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
# Antenna nets that the first pass leaves go to the second one's repair
if {$markers > 0 || ($antennas > 0 && $pass == 2)} {
  flow_error "clock ECO pass $pass leaves $markers router and $antennas antenna violations"
}
write_db $build/$output.odb
figure "router violations" $markers %10d
figure "antenna violations" $antennas %10d
close $report
puts [exec cat $reports/clock_eco_$pass.rpt]

# The second pass repairs on this extraction
if {$pass == 1} {
  extract_corners $build/$output
}
