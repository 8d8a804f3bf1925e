# ------------------------------------------------------------------------------
# ir_estimate.tcl : static drop with the planned peak currents
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/3_2_detail_place.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

# The grid's own sizing case, at 1.25 times the 110 mW peak: the six west
# banks reading at 8.1 mW each, 15.4 mW for the other memories by area, and
# 46 mW of logic spread by cell area.
set scale 1.25
set bank_read_mw  8.1
set other_sram_mw 15.4
set logic_mw      46.0

set cells {}
set cell_area 0.0
set others {}
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[regexp {g_bank\\?\[([0-5])\\?\]} [$inst getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $bank_read_mw * 1e-3}]
    } else {
      lappend others [$inst getName] $area
      set other_area [expr {$other_area + $area}]
    }
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach {name area} $others {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $other_sram_mw * 1e-3 * $area / $other_area}]
}
foreach {name area} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $logic_mw * 1e-3 * $area / $cell_area}]
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $reports/ir.rpt w]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner slow -voltage_file $reports/ir_$net.csv
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  puts -nonewline $report $log
}
close $report
