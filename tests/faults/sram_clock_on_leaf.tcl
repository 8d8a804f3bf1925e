# ------------------------------------------------------------------------------
# sram_clock_on_leaf.tcl : SRAM bank 0 clocked from a register leaf
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit tests/faults/sram_clock_on_leaf.tcl, from the root of
# a copy of the project, on build/flow/4_1_cts.odb.
#
# The clock pin of bank 0 leaves its early branch for the leaf net of the
# nearest flip-flop, as if the tree had balanced the SRAM with the registers.
# The database is written next to the original and renamed over it, so that
# a linked file is replaced and its target never written.

set database build/flow/4_1_cts.odb
read_db $database
set block [ord::get_db_block]

# Names in the database escape their brackets
set macro [$block findInst {u_crossbar.g_bank\[0\].u_bank.u_macro}]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
  error "no SRAM bank 0 in $database"
}
set clock_pin [$macro findITerm A_CLK]
set old_net [$clock_pin getNet]
lassign [$macro getLocation] macro_x macro_y

# Nearest flip-flop on another clock net
set best ""
set distance ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $old_net} {
    continue
  }
  lassign [$inst getLocation] x y
  set length [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
  if {$distance eq "" || $length < $distance} {
    set distance $length
    set best $inst
  }
}
if {$best eq ""} {
  error "no flip-flop clock net found in $database"
}

set leaf [[$best findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $leaf
puts "[$macro getName]/A_CLK moved from [$old_net getName] to [$leaf getName], the clock of [$best getName]"

write_db $database.fault
file rename -force $database.fault $database
