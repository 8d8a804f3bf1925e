# ------------------------------------------------------------------------------
# utilization_faults.tcl : deliberate faults for the utilization check
# ------------------------------------------------------------------------------
#
# Sourced by scripts/check_utilization.tcl (DAMAGE) on the placement in
# memory, with FAULT naming the fault. The database file is not written.

set block [ord::get_db_block]
set core  [$block getCoreArea]

switch $::env(FAULT) {
  extra_cells {
    # NAND2 cells over 5% of the core, which no netlist holds
    set master [[ord::get_db] findMaster sg13g2_nand2_2]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {int(ceil(0.05 * [$core dx] * [$core dy] / $size))}]
    for {set index 0} {$index < $total} {incr index} {
      set inst [odb::dbInst_create $block $master "extra_$index"]
      $inst setLocation [expr {[$core xMin] + ($index % 1000) * [$master getWidth]}] \
        [expr {[$core yMin] + ($index / 1000) * [$master getHeight]}]
      $inst setPlacementStatus PLACED
    }
    puts "added $total sg13g2_nand2_2 cells"
  }
  wide_core {
    # Core 10% wider, past the die edge
    set wider [odb::Rect]
    $wider init [$core xMin] [$core yMin] [expr {[$core xMin] + round(1.1 * [$core dx])}] [$core yMax]
    $block setCoreArea $wider
    puts "core widened by 10%"
  }
  unplaced {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
        puts "[$inst getName] unplaced"
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
