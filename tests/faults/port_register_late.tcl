# ------------------------------------------------------------------------------
# port_register_late.tcl : an output-stream register clocked 2 delay cells late
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit tests/faults/port_register_late.tcl, from the root of
# a copy of the project, on build/flow/6_final.odb.
#
# Two delay cells go between the clock pin of m_axis_tdata bit 0's register and
# its leaf net, which puts that port register about 1 ns behind the mean
# arrival at the slow corner (the check allows 0.3 ns). The database is written
# next to the original and renamed over it, so that a linked file is replaced
# and its target never written.

set database build/flow/6_final.odb
read_db $database
set block [ord::get_db_block]

# Names in the database escape their brackets
set register [$block findInst {u_output.m_axis_tdata\[0\]$_DFFE_PN0P_}]
if {$register eq "NULL"} {
  error "no register for m_axis_tdata bit 0 in $database"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
  error "the clock pin of [$register getName] is not connected"
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$register getLocation] x y
$clock_pin disconnect
foreach stage {1 2} {
  set cell [odb::dbInst_create $block $master "fault_port_delay_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "fault_port_delay_$stage"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "[$register getName]/CLK now behind fault_port_delay_1 and fault_port_delay_2"

write_db $database.fault
file rename -force $database.fault $database
