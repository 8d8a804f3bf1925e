# ------------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and design repair
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/2_5_grid.odb
set block [ord::get_db_block]

read_constraints
free_test_ports
check_constrained
check_macros
check_supply_pins
set_routing_resources

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# The placer packs logic where a channel opens into the central region, and
# global routing then overflows there. A soft blockage over each mouth keeps
# the first placement out, while repair may still put buffers in it.
set mouth_inside  30.0
set mouth_outside 40.0
set halo 5.0

set columns [dict create]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
}
set core_x_mid [expr {([um [[$block getCoreArea] xMin]] + [um [[$block getCoreArea] xMax]]) / 2.0}]
set mouths {}
dict for {x stack} $columns {
  set stack [lsort -real -index 0 $stack]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    lassign [lindex $stack [expr {$i - 1}]] below_y1 below_y2 x1 x2
    lassign [lindex $stack $i] above_y1
    if {$above_y1 - $below_y2 < 20.0} {
      continue
    }
    set y1 [expr {$below_y2 + $halo}]
    set y2 [expr {$above_y1 - $halo}]
    if {($x1 + $x2) / 2.0 < $core_x_mid} {
      set region [list [expr {$x2 - $mouth_inside}] $y1 [expr {$x2 + $mouth_outside}] $y2]
    } else {
      set region [list [expr {$x1 - $mouth_outside}] $y1 [expr {$x1 + $mouth_inside}] $y2]
    }
    create_blockage -region $region -soft
    lappend mouths $region
  }
}
puts "Soft blockages over [llength $mouths] channel mouths."

# ------------------------------------------------------------------------------
# Channel keep-outs
# ------------------------------------------------------------------------------

# No signal layer crosses a macro vertically, so a net between two channels
# of one column must leave by the channel mouths, and global routing cannot
# see such a detour. The channels are closed to the global placer, which
# then leaves the cells of their SRAMs at the mouths. Region placement
# diverged on the shorter channels, so fences are set only afterwards.
set keepouts {}
foreach channel [channel_regions] {
  lassign $channel name x1 y1 x2 y2
  lappend keepouts [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Target density from the measured cell utilization of the free rows, with a
# fifth of the headroom added, as the timing repair still has to grow cells.
set lower_bound [gpl::get_global_placement_uniform_density]
set density [expr {min(0.85, $lower_bound + (1.0 - $lower_bound) * 0.20 + 0.01)}]
puts [format "Placement density %.3f from a uniform density of %.3f" $density $lower_bound]

global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Channel fences
# ------------------------------------------------------------------------------

# Each channel holds only the cells that connect to the pins of the SRAMs
# facing it, behind an exclusive fence, and every other cell stays out.
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
channel_fences
sort_into_channels
detailed_placement -max_displacement {2000 400}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Ports get their own buffers, and long or heavily loaded nets (scan_en to
# every flip-flop) are buffered before detailed placement.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

global_connect
check_supply_pins

write_db $build/3_1_global_place.odb
