# ------------------------------------------------------------------------------
# scan_chain_open.tcl : scan input of one flip-flop left open
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit tests/faults/scan_chain_open.tcl, from the root of a
# copy of the project, on build/flow/6_final.odb.
#
# Chain 4 is followed back from scan_out[4], and the scan input of its 300th
# flip-flop is taken off the chain. The database is written next to the
# original and renamed over it, so that a linked file is replaced and its
# target never written.

set database build/flow/6_final.odb
set chain 4
set depth 300

read_db $database
set block [ord::get_db_block]

# Walk back through buffers and scan flip-flops
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set position 0
while {1} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "chain $chain ends at [$net getName] after $position flip-flops"
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_sdfrbp_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    continue
  }
  incr position
  set scan_pin [$inst findITerm SCD]
  if {$position == $depth} {
    break
  }
  set net [$scan_pin getNet]
}

set from [[$scan_pin getNet] getName]
$scan_pin disconnect
puts "[$inst getName]/SCD, flip-flop $position of chain $chain from scan_out, disconnected from $from"

write_db $database.fault
file rename -force $database.fault $database
