# ------------------------------------------------------------------------------
# cap_margin.tcl : nets within a margin of their capacitance limit
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/cap_margin.tcl, from the project root.
# DATABASE (by default build/flow/6_final.odb) is read with the slow-corner
# SPEF that sign-off extracted (SPEF, by default that of build/signoff/burst_rx)
# and every capacitance 100 / (100 - MARGIN) times heavier (MARGIN 5 by
# default). The driver pins that then miss their limit are listed with their
# real load and limit.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/flow/6_final.odb]
set spef     [setting SPEF build/signoff/burst_rx/parasitics/slow_1p08V_125C.spef]
set margin   [setting MARGIN 5]
set out      [setting OUT build/cap_margin]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "ERROR: $file does not exist"
    exit 1
  }
}
file mkdir $out

set platform  [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_libs/${name}_slow_1p08V_125C.lib
}
read_db $database

# The capacitance unit of the SPEF is scaled, which scales every capacitance
set unit [exec grep -m1 {^\*C_UNIT} $spef]
if {![regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $unit -> value name]} {
  puts "ERROR: no capacitance unit in $spef"
  exit 1
}
set factor [expr {100.0 / (100.0 - $margin)}]
set heavy $out/heavy.spef
exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT.*/*C_UNIT [expr {$value * $factor}] $name/" $spef > $heavy
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $heavy
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/func.sdc

utl::redirectStringBegin
report_check_types -max_capacitance -violators -digits 3
set log [utl::redirectStringEnd]

set count 0
puts [format "%-48s %10s %10s %8s" "Driver pin" "Load fF" "Limit fF" "Share"]
foreach line [split $log "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin limit load]} {
    set real [expr {$load / $factor}]
    puts [format "%-48s %10.1f %10.1f %7.1f%%" $pin [expr {$real * 1e3}] [expr {$limit * 1e3}] [expr {100.0 * $real / $limit}]]
    incr count
  }
}
puts "CAPACITANCE MARGIN: $count driver pins within $margin% of their limit on $spef"
