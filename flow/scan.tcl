# ------------------------------------------------------------------------------
# scan.tcl : scan flip-flops in place of every flip-flop
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/2_3_pins.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace crashes on IHP once the grid exists, and it would leave the
# enable open, so the flip-flops are swapped here, before the grid. Each scan
# input takes its own Q until the chains are stitched, so the chains stay
# open while the mux already sees scan_en.
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  flow_error "the netlist has no scan_en port"
}
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_term connect $enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped [dict create]
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[dict exists $scan_masters $name]} {
    lappend flops $inst
  } elseif {![regexp {^sg13g2_(sdfrbp_[12]|s?lgcp_1)$} $name]} {
    lappend unknown "[$inst getName] ($name)"
  }
}
if {[llength $unknown] > 0} {
  flow_error "sequential cells without a scan equivalent" $unknown
}

foreach inst $flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set nets   [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $net
    dict set nets Q $net
  }
  [$scan findITerm SCD] connect [dict get $nets Q]
  [$scan findITerm SCE] connect $enable
  dict incr swapped $master
}

# ------------------------------------------------------------------------------
# Check and report
# ------------------------------------------------------------------------------

set left {}
set scan_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_masters $name]} {
    lappend left [$inst getName]
  }
  if {[regexp {^sg13g2_sdfrbp_[12]$} $name]} {
    incr scan_count
    if {[[$inst findITerm SCE] getNet] ne $enable} {
      lappend left "[$inst getName] (SCE)"
    }
  }
}
if {[llength $left] > 0} {
  flow_error "flip-flops left without scan" $left
}

set report [open $reports/scan.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-20s -> %-18s %8d" $master [dict get $scan_masters $master] $count]
}
puts $report [format "%-42s %8d" "scan flip-flops" $scan_count]
puts $report [format "%-42s %8d" "loads of scan_en" [llength [$enable getITerms]]]
close $report
puts [exec cat $reports/scan.rpt]

write_db $build/2_4_scan.odb
