# ------------------------------------------------------------------------------
# macros.tcl : SRAM columns, channels and keep-outs
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/2_1_floorplan.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------

# The database keeps the brackets of generate blocks escaped.
set patterns {
  {^u_crossbar\.g_bank\\?\[(\d)\\?\]\.u_bank\.u_macro$}    bank
  {^u_detector\.u_accumulator\.u_macro$}             accumulator
  {^u_tracker\.u_table_(a|b)\.u_macro$}              table
  {^u_tracker\.g_store\\?\[(\d)\\?\]\.u_store\.u_macro$}   store
}
set expected_masters {
  bank        RM_IHPSG13_1P_512x64_c2_bm_bist
  accumulator RM_IHPSG13_1P_512x64_c2_bm_bist
  table       RM_IHPSG13_1P_64x64_c2_bm_bist
  store       RM_IHPSG13_1P_512x64_c2_bm_bist
}

set roles [dict create]
set unknown {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set found 0
  foreach {pattern role} $patterns {
    if {[regexp $pattern $name -> index]} {
      if {$role eq "accumulator"} {
        set key accumulator
      } else {
        set key "$role $index"
      }
      if {[[$inst getMaster] getName] ne [dict get $expected_masters $role]} {
        flow_error "$name is a [[$inst getMaster] getName], not a [dict get $expected_masters $role]"
      }
      dict set roles $key $inst
      set found 1
    }
  }
  if {!$found} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  flow_error "macros outside the plan" $unknown
}

set missing {}
foreach key {
  {bank 0} {bank 1} {bank 2} {bank 3} {bank 4} {bank 5} {bank 6} {bank 7}
  accumulator {table a} {table b} {store 0} {store 1} {store 2} {store 3}
} {
  if {![dict exists $roles $key]} {
    lappend missing $key
  }
}
if {[llength $missing] > 0} {
  flow_error "macros missing from the netlist" $missing
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# R0 puts the pins on the bottom edge and MX on the top edge. Each channel
# faces the pins of the macros on both sides of it.
set strip       60.0
set back_gap     4.0
set macro_width [um [[[dict get $roles {bank 0}] getMaster] getWidth]]

set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

set west_x [expr {$core_x1 + $strip}]
set east_x [expr {$core_x2 - $strip - $macro_width}]

proc place_sram {key x y orient} {
  global roles
  set inst [dict get $roles $key]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc sram_height {key} {
  global roles
  return [um [[[dict get $roles $key] getMaster] getHeight]]
}

# West column, stacked up from the south edge: gap below each macro, macro,
# orientation. Gaps of 140 um are the spectrogram channels A, B and C. The
# plan's 100 um overflowed at global route (run 004): the channel's mouth
# carries both banks' DIN, DOUT and byte masks east on Metal3 and Metal5.
set west {
  0.0   {bank 0} MX
  140.0 {bank 1} R0
  4.0   {bank 2} MX
  140.0 {bank 3} R0
  4.0   {bank 4} MX
  140.0 {bank 5} R0
}
set y $core_y1
foreach {gap key orient} $west {
  set y [expr {$y + $gap}]
  place_sram $key $west_x $y $orient
  set y [expr {$y + [sram_height $key]}]
}

# The accumulator stands flush with the north edge, with at least its 80 um
# channel below it. On a lower outline it moves to the top of the central
# region, pins down, between the columns.
set accumulator_channel 80.0
set accumulator_y [expr {$core_y2 - [sram_height accumulator]}]
if {$accumulator_y - $y >= $accumulator_channel} {
  place_sram accumulator $west_x $accumulator_y R0
  set accumulator_place "west column, north edge"
} else {
  set central_x1 [expr {$west_x + $macro_width}]
  set central_x2 $east_x
  set x [expr {round(($central_x1 + $central_x2 - $macro_width) / 2.0 / 0.48) * 0.48}]
  place_sram accumulator $x $accumulator_y R0
  set accumulator_place "central region, north edge"
}

# East column, stacked down from the north edge: gap above each macro, macro,
# orientation. Channel E is the spectrogram channel. The plan's 60 um burst
# table and 80 um soft-bit channels overflowed at global route (run 004), so
# every channel of the column is 140 to 150 um; the column still ends above
# the south edge, leaving open floor to the combiner.
set east {
  0.0   {table b} R0
  150.0 {table a} MX
  4.0   {store 1} R0
  140.0 {store 0} MX
  4.0   {store 3} R0
  140.0 {store 2} MX
  4.0   {bank 7}  R0
  140.0 {bank 6}  MX
}
set y $core_y2
foreach {gap key orient} $east {
  set y [expr {$y - $gap - [sram_height $key]}]
  place_sram $key $east_x $y $orient
}
if {$y < $core_y1} {
  flow_error "the east column needs [format %.2f [expr {$core_y1 - $y}]] um more core height"
}

check_macros

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut 5 um around every macro, which also clears the 4 um gaps
# between macros that stand back to back. Slivers of row between two macros
# go too, as no strap would cross them.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $reports/macros.rpt w]
puts $report "Accumulator: $accumulator_place"
puts $report [format "%-44s %-32s %-6s %9s %9s %9s %9s" \
  Instance Master Orient x1 y1 x2 y2]
foreach inst [lsort -command {apply {{a b} {
  set ax [[$a getBBox] xMin]
  set bx [[$b getBBox] xMin]
  if {$ax != $bx} { return [expr {$ax - $bx}] }
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}}} [macro_insts]] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-32s %-6s %9.2f %9.2f %9.2f %9.2f" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [exec cat $reports/macros.rpt]

write_db $build/2_2_macros.odb
