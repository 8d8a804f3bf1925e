# ------------------------------------------------------------------------------
# grid.tcl : block power grid, edge bars and supply taps
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/2_4_scan.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x1    [um [$core xMin]]
set core_y1    [um [$core yMin]]
set core_x2    [um [$core xMax]]
set core_y2    [um [$core yMax]]

connect_supplies

# ------------------------------------------------------------------------------
# Supply current
# ------------------------------------------------------------------------------

# Peak power is 110 mW and the grid is sized at 1.25 times that. The worst
# case puts all six reading banks in the west column at 8.1 mW each, while the
# other memory accesses share 15.4 mW and the logic takes the remaining 46 mW.
set supply_volts  1.2
set power_scale   1.25
set bank_read_mw  8.1
set other_sram_mw 15.4
set logic_mw      46.0
set rail_ma [expr {$power_scale * (6 * $bank_read_mw + $other_sram_mw + $logic_mw) / $supply_volts}]

# Sources of current as boxes in um with their current in A
set loads {}
set macro_area_um2 0.0
set reading {}
set others {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set area [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
  set macro_area_um2 [expr {$macro_area_um2 + $area}]
  if {[regexp {g_bank\\?\[([0-5])\\?\]} [$inst getName]]} {
    lappend reading $rect
  } else {
    lappend others [list $rect $area]
  }
}
set other_area 0.0
foreach item $others {
  set other_area [expr {$other_area + [lindex $item 1]}]
}
set logic_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $macro_area_um2}]
set logic_density [expr {$power_scale * $logic_mw * 1e-3 / $supply_volts / $logic_area}]
foreach rect $reading {
  lappend loads $rect [expr {$power_scale * $bank_read_mw * 1e-3 / $supply_volts}]
}
foreach item $others {
  lappend loads [lindex $item 0] \
    [expr {$power_scale * $other_sram_mw * 1e-3 / $supply_volts * [lindex $item 1] / $other_area}]
}

# Current drawn inside x1..x2, y1..y2: logic everywhere outside the macros,
# plus each macro's share by overlap
proc current_in {x1 y1 x2 y2} {
  global loads logic_density
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set current 0.0
  foreach {rect amps} $loads {
    lassign $rect mx1 my1 mx2 my2
    set ox [expr {min($x2, $mx2) - max($x1, $mx1)}]
    set oy [expr {min($y2, $my2) - max($y1, $my1)}]
    if {$ox > 0 && $oy > 0} {
      set overlap [expr {$ox * $oy}]
      set area [expr {$area - $overlap}]
      set current [expr {$current + $amps * $overlap / (($mx2 - $mx1) * ($my2 - $my1))}]
    }
  }
  return [expr {$current + $logic_density * $area}]
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Taps at W/10, 3W/10, 5W/10, 7W/10 and 9W/10: VDD VSS VDD VSS VDD on the
# north edge and VSS VDD VSS VDD VSS on the south edge
set taps {}
# Each tap centre is rounded to 10 nm, so that the tap and the cuts in the
# outer bars lie on the 5 nm manufacturing grid
foreach k {1 3 5 7 9} {
  set x [expr {round($k * $die_width / 10.0 * 100.0) / 100.0}]
  set inner_tap [expr {$k == 3 || $k == 7}]
  dict set taps north $x [expr {$inner_tap ? "VSS" : "VDD"}]
  dict set taps south $x [expr {$inner_tap ? "VDD" : "VSS"}]
}
set outer_net [dict create north VDD south VSS]
set inner_net [dict create north VSS south VDD]

set edge_gap    1.0
set bar_space   2.0
set pair_space  4.0
set landing     8.0
set tap_width   12.0

# The outermost strap pairs stand in the middle of the side strips, whose
# rows no other strap crosses, and the pairs between them are evenly spaced.
# The count is the lowest from 20 up that keeps every pair and its link clear
# of the taps and the cuts in the outer bars.
set west_edge $core_x2
set east_edge $core_x1
foreach inst [macro_insts] {
  set west_edge [expr {min($west_edge, [um [[$inst getBBox] xMin]])}]
  set east_edge [expr {max($east_edge, [um [[$inst getBBox] xMax]])}]
}
set strap_first [expr {round(($core_x1 + $west_edge) / 2.0 * 100.0) / 100.0}]
set strap_last  [expr {round(($core_x2 + $east_edge) / 2.0 * 100.0) / 100.0}]

proc plan_pairs {strap_width} {
  global strap_first strap_last taps pair_space tap_width bar_space pair_count pair_pitch
  set clearance [expr {$pair_space / 2.0 + 2 * $strap_width + $tap_width / 2.0 + $bar_space + 1.0}]
  for {set count 20} {$count <= 30} {incr count} {
    set pitch [expr {round(($strap_last - $strap_first) / ($count - 1) * 100.0) / 100.0}]
    set clear 1
    foreach x [dict keys [dict get $taps north]] {
      for {set pair 0} {$pair < $count} {incr pair} {
        if {abs($strap_first + $pair * $pitch - $x) < $clearance} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set pair_count $count
      set pair_pitch $pitch
      return
    }
  }
  flow_error "no strap pitch keeps the pairs clear of the taps"
}

# The inner net's straps end on the inner bar, so the outer bar must leave
# that net's rail nearest the edge under them.
proc edge_rows {} {
  global block
  set bottom {}
  set top {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$bottom eq "" || $y < [[$bottom getBBox] yMin]} {
      set bottom $row
    }
    if {$top eq "" || $y > [[$top getBBox] yMin]} {
      set top $row
    }
  }
  return [list $bottom $top]
}

proc rail_limit {} {
  global edge_gap bar_space
  lassign [edge_rows] bottom top
  # R0 rows have VSS along the bottom and VDD along the top, MX the reverse
  set top_vss [expr {[$top getOrient] eq "MX" ? 0.0 : 3.78}]
  set bottom_vdd [expr {[$bottom getOrient] eq "R0" ? 3.78 : 0.0}]
  set north [expr {20.0 + $top_vss - 0.5 - $edge_gap - $bar_space}]
  set south [expr {20.0 + $bottom_vdd - 0.5 - $edge_gap - $bar_space}]
  return [expr {min($north, $south)}]
}
set outer_limit [rail_limit]

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# Each net is solved as a resistor network of its TopMetal1 straps, Metal5
# links and edge bars, fed at its five taps. The Metal5 mesh is left out,
# which errs on the safe side.
set rho_top1  0.021
set rho_metal5 0.103
set topvia1_ohm 4.0

proc topvia1_cuts {dx dy} {
  set cols [expr {max(1, int(floor(($dx - 2 * 0.61 - 0.42) / 0.84)) + 1)}]
  set rows [expr {max(1, int(floor(($dy - 2 * 0.61 - 0.42) / 0.84)) + 1)}]
  return [expr {$cols * $rows}]
}

proc strap_x {net pair strap_width} {
  global strap_first pair_pitch pair_space
  set centre [expr {$strap_first + $pair * $pair_pitch}]
  set shift [expr {($pair_space + $strap_width) / 2.0}]
  return [expr {$net eq "VDD" ? $centre - $shift : $centre + $shift}]
}

# A Metal5 link is twice its strap's width, and at most 30 um (Slt.c)
proc link_width_of {strap_width} {
  return [expr {min(2.0 * $strap_width, 30.0)}]
}

proc solve_net {net strap_width outer_width inner_width} {
  global die_width die_height core_x1 core_x2 core_y1 core_y2 taps outer_net
  global rho_top1 rho_metal5 topvia1_ohm edge_gap bar_space landing pair_count
  set segments 24
  set length [expr {$core_y2 - $core_y1}]
  set step [expr {$length / $segments}]
  set xs {}
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend xs [strap_x $net $pair $strap_width]
  }
  array set load {}
  array set links {}
  array set fixed {}
  set nodes {}

  # Straps
  set last [expr {$pair_count - 1}]
  for {set m 0} {$m < $pair_count} {incr m} {
    set x1 [expr {$m == 0 ? $core_x1 : ([lindex $xs $m] + [lindex $xs [expr {$m - 1}]]) / 2.0}]
    set x2 [expr {$m == $last ? $core_x2 : ([lindex $xs $m] + [lindex $xs [expr {$m + 1}]]) / 2.0}]
    for {set k 0} {$k < $segments} {incr k} {
      set y1 [expr {$core_y1 + $k * $step}]
      lappend nodes "s $m $k"
      set load(s\ $m\ $k) [current_in $x1 $y1 $x2 [expr {$y1 + $step}]]
      set links(s\ $m\ $k) {}
    }
    set conductance [expr {$strap_width / ($rho_top1 * $step)}]
    for {set k 1} {$k < $segments} {incr k} {
      lappend links(s\ $m\ $k) [list "s $m [expr {$k - 1}]" $conductance]
      lappend links(s\ $m\ [expr {$k - 1}]) [list "s $m $k" $conductance]
    }
  }

  # Bars, with their taps; the outer bar is cut at the other net's taps
  foreach edge {north south} {
    set outer [expr {[dict get $outer_net $edge] eq $net}]
    set width [expr {$outer ? $outer_width : $inner_width}]
    set points {}
    for {set m 0} {$m < $pair_count} {incr m} {
      lappend points [list [lindex $xs $m] "b $edge $m"]
    }
    set cuts {}
    dict for {x tap_net} [dict get $taps $edge] {
      if {$tap_net eq $net} {
        lappend points [list $x "t $edge $x"]
        set fixed(t\ $edge\ $x) 1
      } elseif {$outer} {
        lappend cuts $x
      }
    }
    set points [lsort -real -index 0 $points]
    foreach point $points {
      lappend nodes [lindex $point 1]
      set load([lindex $point 1]) 0.0
      set links([lindex $point 1]) {}
    }
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] xa a
      lassign [lindex $points $i] xb b
      set cut 0
      foreach x $cuts {
        if {$x > $xa && $x < $xb} {
          set cut 1
        }
      }
      if {!$cut} {
        set conductance [expr {$width / ($rho_top1 * ($xb - $xa))}]
        lappend links($a) [list $b $conductance]
        lappend links($b) [list $a $conductance]
      }
    }

    # Strap ends: onto the inner bar directly, or to the outer bar by a
    # Metal5 link (link_width_of) with a TopVia1 array at each end
    set k [expr {$edge eq "north" ? $segments - 1 : 0}]
    set half [expr {$rho_top1 * $step / 2.0 / $strap_width}]
    if {$outer} {
      set span [expr {$inner_width + 2 * $bar_space + $landing / 2.0 + $outer_width / 2.0}]
      set cuts_landing [topvia1_cuts $strap_width $landing]
      set cuts_bar [topvia1_cuts [link_width_of $strap_width] $outer_width]
      set resistance [expr {$half + $rho_metal5 * $span / [link_width_of $strap_width] \
        + $topvia1_ohm / $cuts_landing + $topvia1_ohm / $cuts_bar}]
    } else {
      set resistance [expr {$half + $rho_top1 * ($inner_width / 2.0) / $strap_width}]
    }
    for {set m 0} {$m < $pair_count} {incr m} {
      lappend links(s\ $m\ $k) [list "b $edge $m" [expr {1.0 / $resistance}]]
      lappend links(b\ $edge\ $m) [list "s $m $k" [expr {1.0 / $resistance}]]
    }
  }

  # Successive over-relaxation for the drop at every node
  foreach node $nodes {
    set drop($node) 0.0
  }
  for {set iteration 0} {$iteration < 20000} {incr iteration} {
    set change 0.0
    foreach node $nodes {
      if {[info exists fixed($node)]} {
        continue
      }
      set total 0.0
      set sum $load($node)
      foreach link $links($node) {
        set total [expr {$total + [lindex $link 1]}]
        set sum [expr {$sum + [lindex $link 1] * $drop([lindex $link 0])}]
      }
      set delta [expr {1.9 * ($sum / $total - $drop($node))}]
      set drop($node) [expr {$drop($node) + $delta}]
      set change [expr {max($change, abs($delta))}]
    }
    if {$change < 1e-8} {
      break
    }
  }

  # Worst drops and currents
  set worst 0.0
  set worst_bar 0.0
  set strap_amps 0.0
  set bar_amps(inner) 0.0
  set bar_amps(outer) 0.0
  set link_amps 0.0
  foreach node $nodes {
    set worst [expr {max($worst, $drop($node))}]
    if {[lindex $node 0] eq "b"} {
      set worst_bar [expr {max($worst_bar, $drop($node))}]
    }
    foreach link $links($node) {
      set amps [expr {abs($drop($node) - $drop([lindex $link 0])) * [lindex $link 1]}]
      set other [lindex $link 0]
      if {[lindex $node 0] eq "s" && [lindex $other 0] eq "s"} {
        set strap_amps [expr {max($strap_amps, $amps)}]
      } elseif {[lindex $node 0] ne "s" && [lindex $other 0] ne "s"} {
        set kind [expr {[dict get $outer_net [lindex $node 1]] eq $net ? "outer" : "inner"}]
        set bar_amps($kind) [expr {max($bar_amps($kind), $amps)}]
      } elseif {[lindex $node 0] eq "s" && [dict get $outer_net [lindex $other 1]] eq $net} {
        set link_amps [expr {max($link_amps, $amps)}]
      }
    }
  }
  return [list $worst $worst_bar $strap_amps $bar_amps(outer) $bar_amps(inner) $link_amps]
}

# Budget at 1.25 times peak power: 8 mV in the bars, 6 mV in the straps,
# 5 mV in Metal5, vias and Metal1, 5 mV margin. Current density at 70% of
# the LEF's DC limits: 10.5 mA/um on TopMetal1, 1.4 mA/um on Metal5.
set bar_budget   0.008
set strap_budget 0.006
set topmetal1_limit 10.5e-3
set metal5_limit 1.4e-3

# The search takes the narrowest straps that fit with the widest inner bar,
# and then the narrowest inner bar that still fits with them.
set outer_width [expr {min(16.0, floor($outer_limit))}]

proc try_widths {strap_width inner_width} {
  global outer_width bar_budget strap_budget topmetal1_limit metal5_limit
  plan_pairs $strap_width
  set fits 1
  set results {}
  foreach net {VDD VSS} {
    set result [solve_net $net $strap_width $outer_width $inner_width]
    lassign $result worst worst_bar strap_amps outer_amps inner_amps link_amps
    if {$worst_bar > $bar_budget || $worst - $worst_bar > $strap_budget \
        || $worst > $bar_budget + $strap_budget \
        || $strap_amps > $topmetal1_limit * $strap_width \
        || $outer_amps > $topmetal1_limit * $outer_width \
        || $inner_amps > $topmetal1_limit * $inner_width \
        || $link_amps > $metal5_limit * [link_width_of $strap_width]} {
      set fits 0
    }
    dict set results $net $result
  }
  puts [format "grid sizing: strap %4.1f um, inner bar %4.1f um: VDD %.2f mV (bars %.2f), VSS %.2f mV (bars %.2f)%s" \
    $strap_width $inner_width \
    [expr {1000 * [lindex [dict get $results VDD] 0]}] [expr {1000 * [lindex [dict get $results VDD] 1]}] \
    [expr {1000 * [lindex [dict get $results VSS] 0]}] [expr {1000 * [lindex [dict get $results VSS] 1]}] \
    [expr {$fits ? " (fits)" : ""}]]
  return [list $fits $results]
}

# Bars and links stay at 30 um or less, the widest wire on Metal5 and
# TopMetal1 that needs no slit (Slt.c)
set inner_widths {30 28 24 20 16 12}
set chosen {}
foreach strap_width {8 10 12 14 16 18 20 22 24} {
  lassign [try_widths $strap_width [lindex $inner_widths 0]] fits results
  if {!$fits} {
    continue
  }
  set chosen [list $strap_width [lindex $inner_widths 0] $results]
  foreach inner_width [lrange $inner_widths 1 end] {
    lassign [try_widths $strap_width $inner_width] fits results
    if {!$fits} {
      break
    }
    set chosen [list $strap_width $inner_width $results]
  }
  break
}
if {[llength $chosen] == 0} {
  flow_error "no strap and bar width meets the drop and current density budgets"
}
lassign $chosen strap_width inner_width sizing
plan_pairs $strap_width
set link_width [link_width_of $strap_width]

# Metal1 rails: a rail between two straps of its net is fed from both ends
set rail_width 0.44
set rail_amps_per_um [expr {$logic_density * 3.78}]
set rail_drop [expr {$rail_amps_per_um * 0.135 / $rail_width * $pair_pitch * $pair_pitch / 8.0}]
set rail_amps [expr {$rail_amps_per_um * $pair_pitch / 2.0}]

# Metal5 straps over the SRAMs: width, pitch and the VDD centre above each
# macro's lower edge. Both orientations then put a VDD strap on the VDD!
# stripes (lowest or highest 38.8 um) and on the VDDARRAY! stripes.
set sram_strap_width  5.0
set sram_strap_pitch  40.0
set sram_strap_offset 8.0
set logic_strap_width 5.0
set logic_strap_pitch 120.0

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $pair_space \
  -pitch $pair_pitch -offset [expr {[strap_x VDD 0 $strap_width] - $core_x1}] -starts_with POWER
# A rail carries a few microamps into each strap, so four cuts a via layer
# serve. Stacks the full strap width wide would close Metal2 and Metal4 under
# every strap, a fifth of the vertical tracks, and the first detailed route
# failed on Metal4 shorts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# The macro grid's halo stays inside the 5 um row keep-out, as the via stacks
# of a rail that touches that halo are left out.
define_pdn_grid -macro -name sram -grid_over_boundary -halo {1 1 1 1} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -skip_trim

# The edits below find the straps where the sizing put them, and a strap
# that pdngen adds on its own would cross the bars.
set misplaced {}
foreach net {VDD VSS} {
  set planned {}
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend planned [strap_x $net $pair $strap_width]
  }
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      set match [lsearch -real -sorted -bisect $planned [expr {$centre + 0.003}]]
      if {$match < 0 || abs([lindex $planned $match] - $centre) > 0.003} {
        lappend misplaced "$net strap at [format %.3f $centre] um is not planned"
      } else {
        lappend found $match
      }
    }
  }
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    if {$pair ni $found} {
      lappend misplaced "$net strap $pair at [format %.3f [lindex $planned $pair]] um is missing"
    }
  }
}
if {[llength $misplaced] > 0} {
  flow_error "pdngen did not put the TopMetal1 straps where planned" $misplaced
}

# ------------------------------------------------------------------------------
# Shape editing
# ------------------------------------------------------------------------------

set metal5    [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set topvia1   [$tech findLayer TopVia1]
set viagen56  [$tech findViaGenerateRule viagen56]

proc own_wire {net} {
  global block
  set net [$block findNet $net]
  foreach swire [$net getSWires] {
    return $swire
  }
  return [odb::dbSWire_create $net ROUTED]
}

# The layer of a wire, or the cut layer of a via
proc shape_layer {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    set cuts {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
    return [dict get $cuts [[$via getBottomLayer] getName]]
  }
  return [[$sbox getTechLayer] getName]
}

# Shapes are found through buckets of 20 um in x. The long Metal1 rails are
# never edited and stay out of the index.
set bucket_size 20.0
array set buckets {}
array set removed {}

proc index_shape {net sbox} {
  global bucket_size buckets removed
  unset -nocomplain removed($sbox)
  set first [expr {int(floor([um [$sbox xMin]] / $bucket_size))}]
  set last  [expr {int(floor([um [$sbox xMax]] / $bucket_size))}]
  for {set bucket $first} {$bucket <= $last} {incr bucket} {
    lappend buckets($net,$bucket) $sbox
  }
}

proc remove_shape {sbox} {
  global removed
  set removed($sbox) 1
  odb::dbSBox_destroy $sbox
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} {
        index_shape $net $sbox
      }
    }
  }
}

# Shapes of a net that touch a box, as {sbox layer x1 y1 x2 y2}
proc shapes_in {net x1 y1 x2 y2} {
  global bucket_size buckets removed
  set found {}
  set seen [dict create]
  set first [expr {int(floor($x1 / $bucket_size))}]
  set last  [expr {int(floor($x2 / $bucket_size))}]
  for {set bucket $first} {$bucket <= $last} {incr bucket} {
    if {![info exists buckets($net,$bucket)]} {
      continue
    }
    foreach sbox $buckets($net,$bucket) {
      if {[dict exists $seen $sbox] || [info exists removed($sbox)]} {
        continue
      }
      dict set seen $sbox 1
      set bx1 [$sbox xMin]
      set by1 [$sbox yMin]
      set bx2 [$sbox xMax]
      set by2 [$sbox yMax]
      if {$bx1 < [dbu $x2] && [dbu $x1] < $bx2 && $by1 < [dbu $y2] && [dbu $y1] < $by2} {
        lappend found [list $sbox [shape_layer $sbox] [um $bx1] [um $by1] [um $bx2] [um $by2]]
      }
    }
  }
  return $found
}

proc add_rect {net layer x1 y1 x2 y2} {
  index_shape $net [odb::dbSBox_create [own_wire $net] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE]
}

# A TopVia1 array filling a box where Metal5 and TopMetal1 of one net overlap
proc add_topvia1 {net x1 y1 x2 y2} {
  global block viagen56 metal5 topmetal1 topvia1
  set cut 0.42
  set pitch 0.84
  set cols [expr {int(floor(($x2 - $x1 - 2 * 0.61 - $cut) / $pitch)) + 1}]
  set rows [expr {int(floor(($y2 - $y1 - 2 * 0.61 - $cut) / $pitch)) + 1}]
  if {$cols < 1 || $rows < 1} {
    return
  }
  set name "topvia1_${cols}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $viagen56
    set params [odb::dbViaParams]
    $params setBottomLayer $metal5
    $params setCutLayer $topvia1
    $params setTopLayer $topmetal1
    $params setXCutSize [dbu $cut]
    $params setYCutSize [dbu $cut]
    $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    $params setXBottomEnclosure [dbu 0.1]
    $params setYBottomEnclosure [dbu 0.1]
    $params setXTopEnclosure [dbu 0.61]
    $params setYTopEnclosure [dbu 0.61]
    $via setViaParams $params
  }
  set x [dbu [expr {($x1 + $x2) / 2.0}]]
  set y [dbu [expr {($y1 + $y2) / 2.0}]]
  index_shape $net [odb::dbSBox_create [own_wire $net] $via [expr {$x - $x % 5}] [expr {$y - $y % 5}] STRIPE]
}

# Removes a net's vias and small pads inside a box, and splits its long
# Metal5 straps around it
proc clear_net {net x1 y1 x2 y2 {layers {Via1 Via2 Via3 Via4 TopVia1 Metal2 Metal3 Metal4 Metal5}}} {
  global metal5

  # A split that would leave a Metal5 stub under 10 um takes the stub too
  if {"Metal5" in $layers} {
    foreach shape [shapes_in $net $x1 $y1 $x2 $y2] {
      lassign $shape sbox layer bx1 by1 bx2 by2
      if {![$sbox isVia] && $layer eq "Metal5"} {
        if {$bx1 < $x1 && $x1 - $bx1 < 10.0} {
          set x1 $bx1
        }
        if {$bx2 > $x2 && $bx2 - $x2 < 10.0} {
          set x2 $bx2
        }
      }
    }
  }

  foreach shape [shapes_in $net $x1 $y1 $x2 $y2] {
    lassign $shape sbox layer bx1 by1 bx2 by2
    if {$layer ni $layers} {
      continue
    }
    set swire [$sbox getSWire]
    set split [expr {![$sbox isVia] && $layer eq "Metal5" && ($bx1 < $x1 || $bx2 > $x2)}]
    remove_shape $sbox
    if {$split && $bx1 < $x1} {
      index_shape $net [odb::dbSBox_create $swire $metal5 [dbu $bx1] [dbu $by1] [dbu $x1] [dbu $by2] STRIPE]
    }
    if {$split && $bx2 > $x2} {
      index_shape $net [odb::dbSBox_create $swire $metal5 [dbu $x2] [dbu $by1] [dbu $bx2] [dbu $by2] STRIPE]
    }
  }
}

# Moves the end of a TopMetal1 strap to y, on the side given by edge, and
# removes the TopVia1 cuts under the part that goes
proc set_strap_end {net x1 x2 edge y} {
  global topmetal1 core_y1 core_y2
  foreach shape [shapes_in $net $x1 $core_y1 $x2 $core_y2] {
    lassign $shape sbox layer bx1 by1 bx2 by2
    if {[$sbox isVia] || $layer ne "TopMetal1" || $by2 - $by1 < 100.0} {
      continue
    }
    set swire [$sbox getSWire]
    remove_shape $sbox
    if {$edge eq "north"} {
      index_shape $net [odb::dbSBox_create $swire $topmetal1 [dbu $bx1] [dbu $by1] [dbu $bx2] [dbu $y] STRIPE]
      if {$y < $by2} {
        clear_net $net $bx1 $y $bx2 $by2 {TopVia1}
      }
    } else {
      index_shape $net [odb::dbSBox_create $swire $topmetal1 [dbu $bx1] [dbu $y] [dbu $bx2] [dbu $by2] STRIPE]
      if {$y > $by1} {
        clear_net $net $bx1 $by1 $bx2 $y {TopVia1}
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Edge bars, links and taps
# ------------------------------------------------------------------------------

set bar_x1 $edge_gap
set bar_x2 [expr {$die_width - $edge_gap}]
set tap_pins [dict create VDD {} VSS {}]

# The y of a depth below the die edge
proc at {depth} {
  global edge die_height
  return [expr {$edge eq "north" ? $die_height - $depth : $depth}]
}

foreach edge {north south} {
  set outer [dict get $outer_net $edge]
  set inner [dict get $inner_net $edge]

  set outer_near $edge_gap
  set outer_far  [expr {$edge_gap + $outer_width}]
  set inner_near [expr {$outer_far + $bar_space}]
  set inner_far  [expr {$inner_near + $inner_width}]
  set dive_end   [expr {$inner_far + $bar_space}]
  set land_end   [expr {$dive_end + $landing}]

  # Outer bar, cut where the inner net's taps pass
  set cuts {}
  dict for {x net} [dict get $taps $edge] {
    if {$net eq $inner} {
      lappend cuts [expr {$x - $tap_width / 2.0 - $bar_space}] [expr {$x + $tap_width / 2.0 + $bar_space}]
    }
  }
  set start $bar_x1
  foreach {cut_x1 cut_x2} [concat $cuts [list $bar_x2 $bar_x2]] {
    set y1 [at $outer_near]
    set y2 [at $outer_far]
    add_rect $outer $topmetal1 $start [expr {min($y1, $y2)}] $cut_x1 [expr {max($y1, $y2)}]
    set start $cut_x2
  }

  # Inner bar across the die, and stubs from it to the inner net's taps
  set y1 [at $inner_near]
  set y2 [at $inner_far]
  add_rect $inner $topmetal1 $bar_x1 [expr {min($y1, $y2)}] $bar_x2 [expr {max($y1, $y2)}]
  dict for {x net} [dict get $taps $edge] {
    set y1 [at $outer_near]
    set y2 [at $inner_far]
    if {$net eq $inner} {
      add_rect $inner $topmetal1 [expr {$x - $tap_width / 2.0}] [expr {min($y1, $y2)}] \
        [expr {$x + $tap_width / 2.0}] [expr {max($y1, $y2)}]
    }
    set y2 [at $outer_far]
    dict lappend tap_pins $net [list [expr {$x - $tap_width / 2.0}] [expr {min($y1, $y2)}] \
      [expr {$x + $tap_width / 2.0}] [expr {max($y1, $y2)}]]
  }

  # The inner net's straps end on the inner bar. The outer net's straps stop
  # short of it and pass under it on a Metal5 link, which reaches out to the
  # outer bar; its rails near the edge reach the link through their own via
  # stacks.
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [strap_x $inner $pair $strap_width]
    set x1 [expr {$x - $strap_width / 2.0}]
    set x2 [expr {$x + $strap_width / 2.0}]
    set_strap_end $inner $x1 $x2 $edge [at $inner_near]

    set x [strap_x $outer $pair $strap_width]
    set x1 [expr {$x - $strap_width / 2.0}]
    set x2 [expr {$x + $strap_width / 2.0}]
    set_strap_end $outer $x1 $x2 $edge [at $dive_end]

    # The link widens away from the strap's partner, within the bars
    if {$outer eq "VDD"} {
      set link_x1 [expr {max($bar_x1, $x2 - $link_width)}]
      set link_x2 $x2
    } else {
      set link_x1 $x1
      set link_x2 [expr {min($bar_x2, $x1 + $link_width)}]
    }
    # The link reaches 1 um past the landing, over the Metal5 pads of the
    # rail via stacks whose TopVia1 cuts the landing array replaces
    set y1 [at $outer_near]
    set y2 [at [expr {$land_end + 1.0}]]
    set link_y1 [expr {min($y1, $y2)}]
    set link_y2 [expr {max($y1, $y2)}]
    clear_net $inner [expr {$link_x1 - 1.0}] [expr {$link_y1 - 1.0}] \
      [expr {$link_x2 + 1.0}] [expr {$link_y2 + 1.0}]
    set y1 [at $dive_end]
    set y2 [at $land_end]
    clear_net $outer $x1 [expr {min($y1, $y2)}] $x2 [expr {max($y1, $y2)}] {TopVia1}
    add_rect $outer $metal5 $link_x1 $link_y1 $link_x2 $link_y2
    add_topvia1 $outer $x1 [expr {min($y1, $y2)}] $x2 [expr {max($y1, $y2)}]
    set y1 [at $outer_near]
    set y2 [at $outer_far]
    add_topvia1 $outer $link_x1 [expr {min($y1, $y2)}] $link_x2 [expr {max($y1, $y2)}]
  }
}

# ------------------------------------------------------------------------------
# Metal5 straps over logic
# ------------------------------------------------------------------------------

# Horizontal straps over the logic between the columns, clear of the macros,
# their channels and the edge zones. Each meets its own net's TopMetal1 straps
# through a TopVia1 array, and the other net's rail via stacks under it go.
# Columns (macros that share an x) keep the straps out over their whole
# height, channels included, and a lone macro only where it stands.
set columns [dict create]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [expr {[um [$box xMin]] - 5.0}] [expr {[um [$box yMin]] - 5.0}] \
    [expr {[um [$box xMax]] + 5.0}] [expr {[um [$box yMax]] + 5.0}]]
}

proc free_spans {y1 y2} {
  global columns core_x1 core_x2
  set blocked {}
  dict for {x boxes} $columns {
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {[llength $boxes] > 1 || ($by1 < $y2 && $y1 < $by2)} {
        lappend blocked [list $bx1 $bx2]
      }
    }
  }
  set free {}
  set start $core_x1
  foreach span [lsort -real -index 0 $blocked] {
    if {[lindex $span 0] - $start > 100.0} {
      lappend free [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$core_x2 - $start > 100.0} {
    lappend free [list $start $core_x2]
  }
  return $free
}

# Each strap is centred on a rail of its own net, so that clearing the other
# net's via stacks from under it leaves that net's rails untouched.
set zone [expr {$edge_gap + $outer_width + 2 * $bar_space + $inner_width + $landing + 10.0}]
set first_row_vss [expr {[[lindex [edge_rows] 0] getOrient] eq "R0"}]
set logic_straps 0
for {set y [expr {$zone + $logic_strap_pitch / 4.0}]} {$y < $die_height - $zone} \
    {set y [expr {$y + $logic_strap_pitch / 2.0}]} {
  set net [expr {$logic_straps % 2 == 0 ? "VDD" : "VSS"}]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set rail [expr {int(round(($y - $core_y1) / 3.78))}]
  if {($rail % 2 == 0) != ($first_row_vss == ($net eq "VSS"))} {
    incr rail
  }
  set y1 [expr {$core_y1 + $rail * 3.78 - $logic_strap_width / 2.0}]
  set y2 [expr {$y1 + $logic_strap_width}]
  foreach span [free_spans $y1 $y2] {
    lassign $span x1 x2
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set x [strap_x $other $pair $strap_width]
      if {$x > $x1 && $x < $x2} {
        clear_net $other [expr {$x - $strap_width / 2.0}] [expr {$y1 - 0.3}] \
          [expr {$x + $strap_width / 2.0}] [expr {$y2 + 0.3}]
      }
    }
    add_rect $net $metal5 $x1 $y1 $x2 $y2
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set x [strap_x $net $pair $strap_width]
      if {$x > $x1 && $x < $x2} {
        set sx1 [expr {$x - $strap_width / 2.0}]
        set sx2 [expr {$x + $strap_width / 2.0}]
        clear_net $net $sx1 $y1 $sx2 $y2 {TopVia1}
        add_topvia1 $net $sx1 $y1 $sx2 $y2
      }
    }
  }
  incr logic_straps
}

# ------------------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------------------

# Ten TopMetal1 pins, where the chip's TopMetal2 grid lands its vias
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  $dbnet setSpecial
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $dbnet $net]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach rect [dict get $tap_pins $net] {
    set bpin [odb::dbBPin_create $bterm]
    lassign $rect x1 y1 x2 y2
    odb::dbBox_create $bpin $topmetal1 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $bpin setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Check and report
# ------------------------------------------------------------------------------

check_grid

set report [open $reports/grid.rpt w]
puts $report "Supply current at 1.25 times 110 mW: [format %.1f $rail_ma] mA per rail"
puts $report ""
puts $report [format "%-34s %8s %8s %8s" Layer Width Pitch Spacing]
puts $report [format "%-34s %8.2f %8.2f %8s" "Metal1 followpins" $rail_width 3.78 -]
puts $report [format "%-34s %8.2f %8.2f %8.2f" "Metal5 straps over SRAMs" $sram_strap_width $sram_strap_pitch \
  [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]]
puts $report [format "%-34s %8.2f %8.2f %8.2f" "Metal5 straps over logic" $logic_strap_width $logic_strap_pitch \
  [expr {$logic_strap_pitch / 2.0 - $logic_strap_width}]]
puts $report [format "%-34s %8.2f %8.2f %8.2f" "TopMetal1 strap pairs" $strap_width $pair_pitch $pair_space]
puts $report [format "%-34s %8.2f %8s %8.2f" "TopMetal1 outer bars" $outer_width - $bar_space]
puts $report [format "%-34s %8.2f %8s %8.2f" "TopMetal1 inner bars" $inner_width - $bar_space]
puts $report [format "%-34s %8.2f %8s %8s" "Metal5 links" $link_width - -]
puts $report [format "%-34s %8.2f %8s %8s" "TopMetal1 tap pins" $tap_width - -]
puts $report ""
puts $report [format "%d strap pairs, centred from %.2f um to %.2f um" $pair_count $strap_first \
  [expr {$strap_first + ($pair_count - 1) * $pair_pitch}]]
puts $report ""
puts $report [format "%-6s %10s %10s %12s %12s %12s %12s" Net Drop Bars Strap Outer Inner Link]
puts $report [format "%-6s %10s %10s %12s %12s %12s %12s" "" mV mV mA/um mA/um mA/um mA/um]
foreach net {VDD VSS} {
  lassign [dict get $sizing $net] worst worst_bar strap_amps outer_amps inner_amps link_amps
  puts $report [format "%-6s %10.2f %10.2f %12.2f %12.2f %12.2f %12.2f" $net \
    [expr {1000 * $worst}] [expr {1000 * $worst_bar}] [expr {1000 * $strap_amps / $strap_width}] \
    [expr {1000 * $outer_amps / $outer_width}] [expr {1000 * $inner_amps / $inner_width}] \
    [expr {1000 * $link_amps / $link_width}]]
}
puts $report ""
puts $report [format "Metal1 rail drop between straps: %.2f mV, rail current %.3f mA (%.2f mA/um)" \
  [expr {1000 * $rail_drop}] [expr {1000 * $rail_amps}] [expr {1000 * $rail_amps / $rail_width}]]
puts $report "Budgets: bars 8 mV, straps 6 mV, Metal5, vias and Metal1 5 mV, margin 5 mV"
puts $report "Limits: TopMetal1 10.5 mA/um, Metal2 to Metal5 1.4 mA/um, Metal1 0.7 mA/um"
close $report
puts [exec cat $reports/grid.rpt]

write_db $build/2_5_grid.odb
