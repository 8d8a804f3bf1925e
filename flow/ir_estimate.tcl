# ------------------------------------------------------------------------------
# ir_estimate.tcl : static drop with the workload's measured power
# ------------------------------------------------------------------------------

source flow/common.tcl

# Neither Liberty nor the flow's RC settings are read. With Liberty the solver
# adds every cell's Liberty power at default activity to the powers set
# below, and set_layer_rc values are fitted to signal wires.
read_db $build/3_2_detail_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

# The database still carries those values from the stages that saved it
# (Metal1 ten times the kit's sheet resistance, vias a tenth of its cut
# resistance), so every grid layer takes the technology LEF's own.
set lef_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef [open $lef_file]
set layer ""
array set kit_ohms {}
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 2 && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {[llength $words] == 2 && [lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    set kit_ohms($layer) $ohms
  }
}
close $lef

set missing {}
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![info exists kit_ohms($name)]} {
    lappend missing $name
    continue
  }
  [$tech findLayer $name] setResistance $kit_ohms($name)
}
if {[llength $missing] > 0} {
  flow_error "$lef_file gives no resistance for [join $missing {, }]"
}

# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

# Workload power from run 007's sign-off power report, 89.86 mW of which
# 21.03 mW in the SRAMs, at 1.25 times. Each SRAM takes the highest figure of
# its group and the standard cells share the rest by cell area.
set scale            1.25
set workload_mw      89.86
set sram_measured_mw 21.03
set sram_mw {
  u_crossbar.g_bank[         1.972
  u_detector.u_accumulator.  5.415
  u_tracker.g_store[         0.050
  u_tracker.u_table_         0.067
}

set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    set power ""
    dict for {prefix mw} $sram_mw {
      if {[string first $prefix $name] == 0} {
        set power $mw
      }
    }
    if {$power eq ""} {
      flow_error "SRAM $name has no measured power"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power * 1e-3}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_w [expr {($workload_mw - $sram_measured_mw) * 1e-3}]
foreach {name area} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $logic_w * $area / $cell_area}]
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $reports/ir.rpt w]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  puts -nonewline $report $log
}
close $report
