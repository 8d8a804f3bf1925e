# ------------------------------------------------------------------------------
# integration_tables.tcl : layout tables of the integration notes
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit -threads 4 scripts/integration_tables.tcl, from the
# project root. ODB names the final database (by default in BUILD), SIGNOFF
# the --out folder of the sign-off run on that database, NOTES the file to
# write, CHIP_GRID the chip grid of the four-copies test and RUN_NAME the run
# that the figures belong to (by default the commit of the checkout).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build     [setting BUILD build/flow]
set database  [setting ODB $build/6_final.odb]
set signoff   [setting SIGNOFF build/signoff/burst_rx]
set notes     [setting NOTES doc/integration_tables.rst]
set chip_grid [setting CHIP_GRID doc/chip_grid.toml]
set platform  [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rule_deck [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set tech_lef  $platform/lef/sg13g2_tech.lef

set supply_scale 1.25
set drop_limit_mv 24.0
set density_share 0.70
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corners {
  slow slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C
}

proc stop {message} {
  puts "ERROR: $message"
  puts "\nINTEGRATION TABLES FAIL: nothing written"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
}

proc number {text where} {
  if {![string is double -strict $text] || [regexp -nocase {nan|inf} $text]} {
    stop "$where: not a number: '$text'"
  }
  return [expr {double($text)}]
}

proc fixed {value {digits 2}} {
  return [format "%.${digits}f" $value]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach path [list $database $chip_grid $rule_deck $tech_lef $signoff/report.json] {
  need_file $path
}
foreach net {VDD VSS} {
  foreach kind {current.csv voltage.csv log} {
    need_file $signoff/ir/$net.$kind
  }
}
foreach {corner std_name sram_name spef_name} $corners {
  need_file $platform/lib/sg13g2_stdcell_$std_name.lib
  foreach name $sram_names {
    need_file $sram_libs/${name}_$sram_name.lib
  }
  need_file $signoff/parasitics/$spef_name.spef
}

set run_name [setting RUN_NAME ""]
if {$run_name eq ""} {
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    stop "no RUN_NAME given and no commit to name: $commit"
  }
  set run_name "the build of commit $commit"
}

# The sign-off files must belong to this database
if {[catch {exec sha256sum $database} digest]} {
  stop "cannot hash $database: $digest"
}
set digest [lindex $digest 0]
set handle [open $signoff/report.json]
set report [read $handle]
close $handle
if {![regexp {"[^"]*6_final\.odb"\s*:\s*"([0-9a-f]{64})"} $report -> signed]} {
  stop "$signoff/report.json names no final database among its inputs"
}
if {$signed ne $digest} {
  stop "the sign-off files in $signoff are of another database ($signed, not $digest)"
}

# ------------------------------------------------------------------------------
# Chip grid
# ------------------------------------------------------------------------------

# A TOML subset: [section], key = number or "string", and an array of inline
# tables of numbers and strings that may run over several lines
proc grid_scalar {text where} {
  if {[regexp {^"([^"]*)"$} $text -> value]} {
    return $value
  }
  return [number $text $where]
}

set grid [dict create]
set handle [open $chip_grid]
set section ""
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^\[([a-z0-9_]+)\]$} $text -> section]} {
    continue
  }
  if {$section eq ""} {
    stop "$chip_grid line $line_number: a value before the first section: $line"
  }
  set where "$chip_grid line $line_number"
  if {[regexp {^([a-z0-9_]+)\s*=\s*\[(.*)$} $text -> key array]} {
    while {![regexp {^(.*)\]$} $array -> body]} {
      if {[gets $handle line] < 0} {
        stop "$where: the array $key is not closed"
      }
      incr line_number
      append array " " [string trim [regsub {#.*$} $line ""]]
    }
    set tables {}
    foreach {whole inner} [regexp -all -inline {\{([^{}]*)\}} $body] {
      set table [dict create]
      foreach pair [split $inner ,] {
        if {![regexp {^\s*([a-z0-9_]+)\s*=\s*(\S+)\s*$} $pair -> name value]} {
          stop "$where: unparsed in $key: '[string trim $pair]'"
        }
        dict set table $name [grid_scalar $value $where]
      }
      lappend tables $table
    }
    if {[string trim [regsub -all {\{[^{}]*\}\s*,?} $body ""]] ne ""} {
      stop "$where: unparsed in $key: $body"
    }
    dict set grid $section $key $tables
  } elseif {[regexp {^([a-z0-9_]+)\s*=\s*("[^"]*"|\S+)$} $text -> key value]} {
    dict set grid $section $key [grid_scalar $value $where]
  } else {
    stop "$where: unparsed: $line"
  }
}
close $handle

proc grid_value {section key} {
  global grid chip_grid
  if {![dict exists $grid $section $key]} {
    stop "$chip_grid has no $key in \[$section\]"
  }
  return [dict get $grid $section $key]
}

foreach {section key} {
  copies columns copies rows copies gap_x copies gap_y
  topmetal2 width topmetal2 pitch topmetal2 overhang topmetal2 pairs
  topvia2 cuts_per_tap
} {
  grid_value $section $key
}
foreach {section key} {copies columns copies rows topvia2 cuts_per_tap} {
  set value [grid_value $section $key]
  if {![string is double -strict $value] || $value < 1 || $value != floor($value)} {
    stop "$chip_grid: $key in \[$section\] is not a whole number: $value"
  }
}
set pairs [grid_value topmetal2 pairs]
if {[llength $pairs] == 0} {
  stop "$chip_grid has no TopMetal2 pair"
}
foreach pair $pairs {
  if {[lsort [dict keys $pair]] ne {lower upper y} || ![string is double -strict [dict get $pair y]]
      || [lsort [list [dict get $pair lower] [dict get $pair upper]]] ne {VDD VSS}} {
    stop "$chip_grid: a pair must give y and one VDD and one VSS line: $pair"
  }
}

# Kit rules, from the same deck as the four-copies test, and the DC limits of
# the technology LEF
set rule_text [read [set handle [open $rule_deck]]]
close $handle
proc kit_rule {name} {
  global rule_text rule_deck
  if {![regexp "\"$name\"\\s*:\\s*(\[^,\\s\}\]+)" $rule_text -> value]} {
    stop "$rule_deck gives no $name"
  }
  return [number $value "$rule_deck $name"]
}
set tech_text [read [set handle [open $tech_lef]]]
close $handle
proc dc_limit {layer} {
  global tech_text tech_lef
  set start [string first "\nLAYER $layer\n" $tech_text]
  set end [string first "\nEND $layer\n" $tech_text $start]
  set body [string range $tech_text $start $end]
  if {$start < 0 || $end < 0
      || ![regexp {DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;} $body -> value]} {
    stop "$tech_lef gives no DCCURRENTDENSITY AVERAGE for $layer"
  }
  return [number $value "$tech_lef $layer"]
}

# ------------------------------------------------------------------------------
# Supply files of the sign-off run
# ------------------------------------------------------------------------------

set current_columns "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set voltage_columns "Instance,Terminal,Layer,X location,Y location,Voltage"

foreach net {VDD VSS} {
  set path $signoff/ir/$net.log
  set handle [open $path]
  set log [read $handle]
  close $handle
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> watts]
      || ![regexp {Supply voltage\s*:\s*(\S+) V} $log -> volts]} {
    stop "$path: no total power or supply voltage"
  }
  set total_watts($net) [number $watts $path]
  set net_volts($net) [number $volts $path]
}
set supply_volts $net_volts(VDD)
if {$supply_volts <= 0.0 || $net_volts(VSS) != 0.0} {
  stop "supply voltages VDD $net_volts(VDD) V and VSS $net_volts(VSS) V are not a supply and a ground"
}

# Only the TopMetal1 resistors can reach into a tap, so only they are kept,
# but every line is read and must parse.
foreach net {VDD VSS} {
  set path $signoff/ir/$net.current.csv
  set handle [open $path]
  gets $handle header
  if {$header ne $current_columns} {
    stop "$path: columns '$header'"
  }
  set resistors($net) {}
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      stop "$path line $line_number: [llength $fields] fields: $line"
    }
    lassign $fields layer_a xa ya layer_b xb yb amps
    foreach value [list $xa $ya $xb $yb $amps] {
      number $value "$path line $line_number"
    }
    if {$layer_a eq "TopMetal1" && $layer_b eq "TopMetal1"} {
      lappend resistors($net) [list $xa $ya $xb $yb [expr {abs($amps)}]]
    }
  }
  close $handle
  if {$line_number < 2} {
    stop "$path holds no resistors"
  }
}

# Worst drop from the supply at any cell pin
foreach net {VDD VSS} {
  set path $signoff/ir/$net.voltage.csv
  set handle [open $path]
  gets $handle header
  if {$header ne $voltage_columns} {
    stop "$path: columns '$header'"
  }
  set worst_drop($net) ""
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      stop "$path line $line_number: [llength $fields] fields: $line"
    }
    set volts [number [lindex $fields 5] "$path line $line_number"]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$worst_drop($net) eq "" || $drop > $worst_drop($net)} {
      set worst_drop($net) $drop
    }
  }
  close $handle
  if {$worst_drop($net) eq ""} {
    stop "$path holds no pins"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  stop "the die does not start at the origin"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set parts {}

# A simple table with columns sized to their widest cell
proc table {caption headers rows} {
  set widths {}
  foreach header $headers {
    lappend widths [string length $header]
  }
  foreach row $rows {
    if {[llength $row] != [llength $headers]} {
      stop "table '$caption': row of [llength $row] cells under [llength $headers] columns: $row"
    }
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text ".. table:: $caption\n\n   $rule\n"
  set line {}
  foreach header $headers width $widths {
    lappend line [format "%-${width}s" $header]
  }
  append text "   [string trimright [join $line {  }]]\n   $rule\n"
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-${width}s" $cell]
    }
    append text "   [string trimright [join $line {  }]]\n"
  }
  append text "   $rule\n"
  return $text
}

proc part {name text} {
  global parts
  lappend parts $name $text
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set rows {}
lappend rows [list "die" "[fixed $die_width] x [fixed $die_height] um"]
lappend rows [list "core" "([fixed [um [$core xMin]]], [fixed [um [$core yMin]]]) to ([fixed [um [$core xMax]]], [fixed [um [$core yMax]]]) um"]
lappend rows [list "SRAM macros" [llength $macros]]
set used [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[dict exists $used [$layer getName]]} {
    lappend supply_layers [$layer getName]
  }
}
lappend rows [list "supply grid layers" [join $supply_layers ", "]]
part outline [table "Outline, $run_name" {Quantity Value} $rows]

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

set taps {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    stop "no $net port"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      set edge [expr {($y1 + $y2) / 2.0 > $die_height / 2.0 ? "north" : "south"}]
      lappend taps [list $net $edge $x1 $y1 $x2 $y2 [[$box getTechLayer] getName]]
    }
  }
}
if {[llength $taps] == 0} {
  stop "the supply ports have no pins"
}
set taps [lsort -real -index 2 [lsort -index 1 $taps]]

# Current into a tap: every TopMetal1 resistor with one node inside it
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 - 1e-6 && $x <= $x2 + 1e-6 && $y >= $y1 - 1e-6 && $y <= $y2 + 1e-6}]
}

set tap_rows {}
set tap_total [dict create VDD 0.0 VSS 0.0]
set tap_currents {}
foreach tap $taps {
  lassign $tap net edge x1 y1 x2 y2 layer
  set box [list $x1 $y1 $x2 $y2]
  set amps 0.0
  set found 0
  foreach resistor $resistors($net) {
    lassign $resistor xa ya xb yb current
    if {[inside $xa $ya $box] != [inside $xb $yb $box]} {
      set amps [expr {$amps + $current}]
      incr found
    }
  }
  if {$found == 0} {
    stop "no current of the sign-off run enters the $net tap at ($x1, $y1)"
  }
  dict set tap_total $net [expr {[dict get $tap_total $net] + $amps}]
  lappend tap_currents $amps
  lappend tap_rows [list $net $edge [fixed [expr {($x1 + $x2) / 2.0}]] [fixed [expr {($y1 + $y2) / 2.0}]] \
    "[fixed [expr {$x2 - $x1}]] x [fixed [expr {$y2 - $y1}]]" $layer \
    [fixed [expr {1e3 * $amps}]] [fixed [expr {1e3 * $supply_scale * $amps}]]]
}

# The taps must carry the whole supply current of the run, which its log
# gives to three digits
foreach net {VDD VSS} {
  set expected [expr {$total_watts($net) / $supply_volts}]
  set measured [dict get $tap_total $net]
  if {abs($measured - $expected) > 0.01 * $expected} {
    stop [format "the %s taps carry %.3f mA, the run's total power gives %.3f mA" $net \
      [expr {1e3 * $measured}] [expr {1e3 * $expected}]]
  }
  lappend tap_rows [list $net "all" "" "" "" "" [fixed [expr {1e3 * $measured}]] \
    [fixed [expr {1e3 * $supply_scale * $measured}]]]
}
part taps [table "Supply taps and their currents, $run_name" \
  {Net Edge "x (um)" "y (um)" "Size (um)" Layer "Workload (mA)" "1.25 x (mA)"} $tap_rows]

set worst_tap [tcl::mathfunc::max {*}$tap_currents]
set rows {}
lappend rows [list "workload power" "[fixed [expr {1e3 * $total_watts(VDD)}] 1] mW"]
lappend rows [list "supply" "[fixed $supply_volts] V"]
foreach net {VDD VSS} {
  lappend rows [list "$net drop in the block, workload" "[fixed [expr {1e3 * $worst_drop($net)}]] mV"]
}
set block_drop 0.0
foreach net {VDD VSS} {
  set drop [expr {1e3 * $supply_scale * $worst_drop($net)}]
  set block_drop [expr {max($block_drop, $drop)}]
  lappend rows [list "$net drop in the block, 1.25 x" "[fixed $drop] mV"]
}
set chip_share [expr {$drop_limit_mv - $block_drop}]
lappend rows [list "left to the chip, 1.25 x" "[fixed $chip_share] mV of [fixed $drop_limit_mv 0] mV"]
part drop [table "Static drop, $run_name" {Quantity Value} $rows]

# Taps by orientation, in the frame of the placed copy
proc place_point {orient x y} {
  global die_width die_height
  switch $orient {
    R0   { return [list $x $y] }
    MX   { return [list $x [expr {$die_height - $y}]] }
    MY   { return [list [expr {$die_width - $x}] $y] }
    R180 { return [list [expr {$die_width - $x}] [expr {$die_height - $y}]] }
  }
}
set rows {}
foreach orient {R0 MX MY R180} {
  set edges [dict create north {} south {}]
  foreach tap $taps {
    lassign $tap net edge x1 y1 x2 y2
    lassign [place_point $orient [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] x y
    dict lappend edges [expr {$y > $die_height / 2.0 ? "north" : "south"}] [list $x $net]
  }
  set cells {}
  foreach edge {north south} {
    lappend cells [join [lmap item [lsort -real -index 0 [dict get $edges $edge]] \
      {string cat [lindex $item 1] " " [fixed [lindex $item 0]]}] ", "]
  }
  lappend rows [list $orient {*}$cells]
}
part orientations [table "Tap nets and x (um) by orientation, $run_name" \
  {Orientation "North edge, west to east" "South edge, west to east"} $rows]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Every special wire of VDD and VSS is sorted into one element of the grid;
# a shape that fits none stops the script.
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend shapes [list $net [[$box getTechLayer] getName] [$box getWireShapeType] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

proc in_macro {x1 y1 x2 y2} {
  global macros
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 >= $mx1 - 1e-6 && $x2 <= $mx2 + 1e-6 && $y1 >= $my1 - 1e-6 && $y2 <= $my2 + 1e-6} {
      return 1
    }
  }
  return 0
}

set tap_boxes [lmap tap $taps {lrange $tap 2 5}]
proc over_tap {x1 x2} {
  global tap_boxes
  foreach box $tap_boxes {
    if {abs([lindex $box 0] - $x1) < 1e-6 && abs([lindex $box 2] - $x2) < 1e-6} {
      return 1
    }
  }
  return 0
}

set edge_zone 70.0
set elements [dict create]
set unsorted {}
foreach shape $shapes {
  lassign $shape net layer type x1 y1 x2 y2
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set across [expr {$dx >= $dy ? "H" : "V"}]
  set width [expr {min($dx, $dy)}]
  set length [expr {max($dx, $dy)}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  set edge [expr {$centre_y > $die_height / 2.0 ? "north" : "south"}]
  set from_edge [expr {$edge eq "north" ? $die_height - $y2 : $y1}]
  set near_edge [expr {$centre_y < $edge_zone || $centre_y > $die_height - $edge_zone}]
  set kind ""
  if {$layer eq "Metal1" && $type eq "FOLLOWPIN"} {
    set kind "Metal1 followpins"
  } elseif {$layer eq "TopMetal1" && $across eq "H" && $length > $die_width / 4.0 && $near_edge} {
    set kind [expr {$from_edge < 5.0 ? "outer bar, $edge" : "inner bar, $edge"}]
  } elseif {$layer eq "TopMetal1" && $across eq "V" && $length > $die_height / 2.0} {
    set kind "TopMetal1 straps"
  } elseif {$layer eq "TopMetal1" && $across eq "V" && $near_edge && [over_tap $x1 $x2]} {
    set kind "tap stubs, $edge"
  } elseif {$layer eq "Metal5" && $across eq "V" && $near_edge} {
    set kind "Metal5 links, $edge"
  } elseif {$layer eq "Metal5" && $across eq "H" && [in_macro $x1 $y1 $x2 $y2]} {
    set kind "Metal5 straps over SRAMs"
  } elseif {$layer eq "Metal5" && $across eq "H" && $near_edge} {
    set kind "Metal5 under the inner bar, $edge"
  } elseif {$layer eq "Metal5" && $across eq "H"} {
    set kind "Metal5 straps over logic"
  }
  if {$kind eq ""} {
    lappend unsorted "$net $layer $type ($x1, $y1) to ($x2, $y2)"
    continue
  }
  dict lappend elements [list $kind $net] [list $layer $across $width $length $x1 $y1 $x2 $y2]
}
if {[llength $unsorted] > 0} {
  stop "[llength $unsorted] supply shapes fit no element of the grid, first [lindex $unsorted 0]"
}

# Distinct values to 10 nm, as "a" or "a to b"
proc span {values} {
  set values [lsort -real -unique [lmap value $values {expr {round($value * 100) / 100.0}}]]
  if {[llength $values] == 0} {
    return "-"
  }
  if {[llength $values] == 1} {
    return [fixed [lindex $values 0]]
  }
  return "[fixed [lindex $values 0]] to [fixed [lindex $values end]]"
}

# The most common step between centres, to 10 nm
proc pitch {centres} {
  set centres [lsort -real -unique [lmap value $centres {expr {round($value * 100) / 100.0}}]]
  if {[llength $centres] < 2} {
    return "-"
  }
  set counts [dict create]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    dict incr counts [fixed [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]]
  }
  set best ""
  dict for {step count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $step
    }
  }
  return $best
}

set order {
  "outer bar, north" "inner bar, north" "tap stubs, north" "Metal5 links, north" "Metal5 under the inner bar, north"
  "outer bar, south" "inner bar, south" "tap stubs, south" "Metal5 links, south" "Metal5 under the inner bar, south"
  "TopMetal1 straps" "Metal5 straps over logic" "Metal5 straps over SRAMs" "Metal1 followpins"
}
set rows {}
foreach kind $order {
  foreach net {VDD VSS} {
    if {![dict exists $elements [list $kind $net]]} {
      continue
    }
    set items [dict get $elements [list $kind $net]]
    lassign [lindex $items 0] layer across
    set widths [lmap item $items {lindex $item 2}]
    set lengths [lmap item $items {lindex $item 3}]
    set x1 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 4}]]
    set y1 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 5}]]
    set x2 [tcl::mathfunc::max {*}[lmap item $items {lindex $item 6}]]
    set y2 [tcl::mathfunc::max {*}[lmap item $items {lindex $item 7}]]
    if {$across eq "V"} {
      set centres [lmap item $items {expr {([lindex $item 4] + [lindex $item 6]) / 2.0}}]
      set extent "y [fixed $y1] to [fixed $y2]"
      set position "x [fixed [tcl::mathfunc::min {*}$centres]] first"
    } else {
      set centres [lmap item $items {expr {([lindex $item 5] + [lindex $item 7]) / 2.0}}]
      set extent "x [fixed $x1] to [fixed $x2]"
      set position "y [fixed [tcl::mathfunc::min {*}$centres]] first"
    }
    if {[regexp {^(outer|inner) bar} $kind]} {
      set position "y [fixed $y1] to [fixed $y2]"
    }
    lappend rows [list $kind $net $layer $across [span $widths] [pitch $centres] $position $extent [llength $items]]
  }
}
part grid [table "Supply grid of the block, $run_name" \
  {Element Net Layer Dir "Width (um)" "Pitch (um)" "Position (um)" "Extent (um)" Count} $rows]

# Via arrays by their cut layer and size, with the element that each lands
# on and the element above it
set classified {}
dict for {key items} $elements {
  lassign $key kind net
  foreach item $items {
    lassign $item layer across width length x1 y1 x2 y2
    dict lappend classified [list $net $layer] [list $x1 $y1 $x2 $y2 $kind]
  }
}

proc element_at {net layer x y} {
  global classified
  if {![dict exists $classified [list $net $layer]]} {
    return ""
  }
  foreach item [dict get $classified [list $net $layer]] {
    lassign $item x1 y1 x2 y2 kind
    if {$x >= $x1 - 1e-6 && $x <= $x2 + 1e-6 && $y >= $y1 - 1e-6 && $y <= $y2 + 1e-6} {
      return [regsub {, (north|south)$} $kind ""]
    }
  }
  return ""
}

set via_rows [dict create]
set via_shapes [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set name [$via getName]
      if {![dict exists $via_shapes $name]} {
        set cuts {}
        set layers {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getName]]
          } else {
            lappend layers [$layer getName]
          }
        }
        if {[llength $cuts] == 0 || [llength [lsort -unique $layers]] != 2} {
          stop "via $name has [llength $cuts] cuts and metal on [lsort -unique $layers]"
        }
        set columns [llength [lsort -unique [lmap cut $cuts {lindex $cut 0}]]]
        set cut_rows [llength [lsort -unique [lmap cut $cuts {lindex $cut 1}]]]
        lassign [lindex $cuts 0] cx1 cy1 cx2 cy2 cut_layer
        set size [fixed [um [expr {$cx2 - $cx1}]]]
        set step ""
        if {$columns > 1} {
          set xs [lsort -integer -unique [lmap cut $cuts {lindex $cut 0}]]
          set step [fixed [um [expr {[lindex $xs 1] - [lindex $xs 0] - ($cx2 - $cx1)}]]]
        } elseif {$cut_rows > 1} {
          set ys [lsort -integer -unique [lmap cut $cuts {lindex $cut 1}]]
          set step [fixed [um [expr {[lindex $ys 1] - [lindex $ys 0] - ($cy2 - $cy1)}]]]
        }
        dict set via_shapes $name [list $cut_layer "$columns x $cut_rows" $size $step \
          [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      lassign [dict get $via_shapes $name] cut_layer array size step bottom top
      lassign [$box getViaXY] vx vy
      set x [um $vx]
      set y [um $vy]
      set below [element_at $net $bottom $x $y]
      set above [element_at $net $top $x $y]
      if {$below eq "" && [in_macro $x $y $x $y]} {
        set below "SRAM supply pin"
      }
      set joins "[expr {$below eq "" ? "stack" : $below}] to [expr {$above eq "" ? "stack" : $above}]"
      set key [list $cut_layer $array $size $step $joins]
      if {![dict exists $via_rows $key]} {
        dict set via_rows $key [dict create VDD 0 VSS 0]
      }
      dict set via_rows $key $net [expr {[dict get $via_rows $key $net] + 1}]
    }
  }
}
set cut_order [dict create]
foreach layer [$tech getLayers] {
  dict set cut_order [$layer getName] [dict size $cut_order]
}
set rows {}
foreach key [lsort -command {apply {{a b} {
    global cut_order
    return [expr {[dict get $cut_order [lindex $a 0]] - [dict get $cut_order [lindex $b 0]]}]
  }}} [dict keys $via_rows]] {
  lassign $key cut_layer array size step joins
  lappend rows [list $cut_layer $array $size [expr {$step eq "" ? "-" : $step}] $joins \
    [dict get $via_rows $key VDD] [dict get $via_rows $key VSS]]
}
part vias [table "Via arrays of the grid, $run_name" \
  {Cut "Cuts (x by y)" "Cut (um)" "Space (um)" Joins VDD VSS} $rows]

# ------------------------------------------------------------------------------
# Chip grid on TopMetal2
# ------------------------------------------------------------------------------

# Kit values in nm, as the four-copies test draws on the 1 nm database grid
proc nm {value} {
  return [expr {int(round(1000.0 * $value))}]
}
foreach name {TM2_a TM2_b TM2_bR TM2_bR_w Slt_c TV2_a TV2_b TV2_c TV2_d} {
  set rule($name) [nm [kit_rule $name]]
}
set columns     [expr {int([grid_value copies columns])}]
set copy_rows   [expr {int([grid_value copies rows])}]
set gap_x       [grid_value copies gap_x]
set gap_y       [grid_value copies gap_y]
set line_width  [nm [grid_value topmetal2 width]]
set line_pitch  [nm [grid_value topmetal2 pitch]]
set overhang    [grid_value topmetal2 overhang]
set cuts_needed [expr {int([grid_value topvia2 cuts_per_tap])}]
set die_top     [nm $die_height]

# Lines of one copy as {net bottom top} in nm above its origin, placed as the
# four-copies test places them
set lines {}
foreach pair $pairs {
  set centre [nm [dict get $pair y]]
  foreach net [list [dict get $pair lower] [dict get $pair upper]] \
      offset [list [expr {-($line_pitch / 2)}] [expr {$line_pitch - $line_pitch / 2}]] {
    set bottom [expr {$centre + $offset - $line_width / 2}]
    lappend lines [list $net $bottom [expr {$bottom + $line_width}] $centre]
  }
}

# The grid must reach every tap with enough cuts and keep to the kit's
# rules for TopMetal2 and TopVia2 (TM2.a, TM2.b, TM2.bR, Slt.c, TV2.a to TV2.d)
set faults {}
set tap_rows [lsort -unique -integer [lmap tap $taps {expr {([nm [lindex $tap 3]] + [nm [lindex $tap 5]]) / 2}}]]
set pair_rows [lsort -unique -integer [lmap line $lines {lindex $line 3}]]
foreach row $tap_rows {
  if {$row ni $pair_rows} {
    lappend faults "no pair is centred on the row of taps at y = [fixed [expr {$row / 1000.0}] 3] um"
  }
}
foreach row $pair_rows {
  if {$row ni $tap_rows} {
    lappend faults "the pair at y = [fixed [expr {$row / 1000.0}] 3] um lies on no row of taps"
  }
}
if {$line_width < $rule(TM2_a)} {
  lappend faults "lines [fixed [expr {$line_width / 1000.0}]] um wide are under TM2.a"
}
if {$line_width > $rule(Slt_c)} {
  lappend faults "lines [fixed [expr {$line_width / 1000.0}]] um wide need slits (Slt.c)"
}
if {$overhang < 0.0} {
  lappend faults "the lines end inside the outermost copies"
}

# Every line runs across the copies, far longer than the TM2.bR run, so a
# line wider than the bound needs the wide space to its neighbours
set space_needed [expr {$line_width > $rule(TM2_bR_w) ? $rule(TM2_bR) : $rule(TM2_b)}]
set space_rule [expr {$line_width > $rule(TM2_bR_w) ? "TM2.bR" : "TM2.b"}]
set stacked {}
for {set row 0} {$row < $copy_rows} {incr row} {
  set lift [expr {$row * ($die_top + [nm $gap_y])}]
  foreach line $lines {
    lassign $line net bottom top centre
    lappend stacked [list [expr {$bottom + $lift}] [expr {$top + $lift}] [expr {$centre + $lift}]]
  }
}
set stacked [lsort -integer -index 0 $stacked]
set pair_space ""
set inner_space ""
foreach below [lrange $stacked 0 end-1] above [lrange $stacked 1 end] {
  set space [expr {[lindex $above 0] - [lindex $below 1]}]
  if {$space < $space_needed} {
    lappend faults "the line edges at y = [fixed [expr {[lindex $below 1] / 1000.0}] 3] and [fixed [expr {[lindex $above 0] / 1000.0}] 3] um are [fixed [expr {$space / 1000.0}]] um apart, $space_rule needs [fixed [expr {$space_needed / 1000.0}]] um"
  }
  if {[lindex $below 2] == [lindex $above 2]} {
    set inner_space $space
  } elseif {$pair_space eq "" || $space < $pair_space} {
    set pair_space $space
  }
}
set north_reach [expr {[tcl::mathfunc::max {*}[lmap line $lines {lindex $line 2}]] - $die_top}]
set south_reach [expr {-[tcl::mathfunc::min {*}[lmap line $lines {lindex $line 1}]]}]

# TopVia2 array where a line of the tap's own net lies over the tap, as the
# four-copies test fills the overlap inside both enclosures
set cut $rule(TV2_a)
set cut_pitch [expr {$rule(TV2_a) + $rule(TV2_b)}]
set margin [expr {max($rule(TV2_c), $rule(TV2_d))}]
proc cut_count {length} {
  global cut cut_pitch margin
  set room [expr {$length - 2 * $margin}]
  return [expr {$room < $cut ? 0 : ($room - $cut) / $cut_pitch + 1}]
}
set fewest ""
set overlap_least ""
foreach tap $taps {
  lassign $tap net edge x1 y1 x2 y2
  set count 0
  foreach line $lines {
    lassign $line line_net bottom top
    set overlap [expr {min([nm $y2], $top) - max([nm $y1], $bottom)}]
    if {$line_net ne $net || $overlap <= 0} {
      continue
    }
    set across [cut_count [expr {[nm $x2] - [nm $x1]}]]
    set along [cut_count $overlap]
    incr count [expr {$across * $along}]
    if {$overlap_least eq "" || $overlap < $overlap_least} {
      set overlap_least $overlap
      set array "$across x $along"
    }
  }
  if {$count < $cuts_needed} {
    lappend faults "the $net tap at ([fixed [expr {($x1 + $x2) / 2.0}]], [fixed [expr {($y1 + $y2) / 2.0}]]) gets $count TopVia2 cuts from the lines of its net, $cuts_needed needed"
  }
  if {$fewest eq "" || $count < $fewest} {
    set fewest $count
  }
}

# Currents at 1.25 x peak power against the DC limits of the kit. Each line
# is taken to carry all taps of its net on its row of copies from one end.
set line_limit [expr {$density_share * [dc_limit TopMetal2] * $line_width / 1000.0}]
set cut_limit [expr {$density_share * [dc_limit TopVia2]}]
set worst_scaled [expr {$supply_scale * $worst_tap}]
set row_amps [dict create]
foreach tap $taps amps $tap_currents {
  lassign $tap net edge
  if {[dict exists $row_amps "$net $edge"]} {
    set amps [expr {[dict get $row_amps "$net $edge"] + $amps}]
  }
  dict set row_amps "$net $edge" $amps
}
set busiest [expr {$supply_scale * $columns * [tcl::mathfunc::max {*}[dict values $row_amps]]}]
if {$fewest > 0 && 1e3 * $worst_scaled / $fewest > $cut_limit} {
  lappend faults [format "the worst tap puts %.2f mA on a cut, over %.2f mA" [expr {1e3 * $worst_scaled / $fewest}] $cut_limit]
}
if {1e3 * $busiest > $line_limit} {
  lappend faults [format "the busiest line carries %.1f mA, over %.1f mA" [expr {1e3 * $busiest}] $line_limit]
}
if {[llength $faults] > 0} {
  stop "$chip_grid does not fit the taps or the kit's rules: [join $faults {; }]"
}

set cut_ohms [[$tech findLayer TopVia2] getResistance]
set sheet_ohms [[$tech findLayer TopMetal2] getResistance]
set array_ohms [expr {$cut_ohms / $fewest}]
proc micron {value} {
  return [fixed [expr {$value / 1000.0}]]
}

set rows {}
lappend rows [list "copies" "$columns x $copy_rows, R0, [fixed $gap_x] um apart in x and [fixed $gap_y] um in y"]
lappend rows [list "copy pitch" "[fixed [expr {$die_width + $gap_x}]] um in x, [fixed [expr {$die_height + $gap_y}]] um in y"]
lappend rows [list "TopMetal2 lines" "horizontal pairs, one centred on each row of taps"]
foreach pair $pairs {
  lappend rows [list "pair centred at y = [fixed [dict get $pair y]] um" "[dict get $pair lower] lower, [dict get $pair upper] upper"]
}
lappend rows [list "line width and pitch in a pair" "[micron $line_width] um at [micron $line_pitch] um, [micron $inner_space] um apart"]
lappend rows [list "line over a tap of its own net" "[micron $overlap_least] um of the tap height"]
lappend rows [list "lines past the die edge" "[micron $north_reach] um north, [micron $south_reach] um south"]
if {$pair_space ne ""} {
  lappend rows [list "nearest space between two pairs" "[micron $pair_space] um"]
}
lappend rows [list "least gap between rows of copies" "[micron [expr {$north_reach + $south_reach + $space_needed}]] um ($space_rule)"]
lappend rows [list "lines past the outermost copies" "[fixed $overhang] um"]
lappend rows [list "TopVia2 array in each tap" "$array cuts of [micron $cut] um at [micron $cut_pitch] um pitch, [micron $margin] um enclosure"]
lappend rows [list "TopVia2 cuts in a tap, fewest" "$fewest, at least $cuts_needed required"]
lappend rows [list "worst tap, 1.25 x" [format "%.1f mA, %.2f mA a cut of %.2f mA allowed" [expr {1e3 * $worst_scaled}] [expr {1e3 * $worst_scaled / $fewest}] $cut_limit]]
lappend rows [list "busiest line, 1.25 x" [format "%.1f mA from %d copies, %.1f mA allowed" [expr {1e3 * $busiest}] $columns $line_limit]]
lappend rows [list "TopVia2 array, estimate" [format "%.3f ohm, %.2f mV at the worst tap" $array_ohms [expr {1e3 * $array_ohms * $worst_scaled}]]]
lappend rows [list "TopMetal2 line, estimate" [format "%.3f ohm per mm" [expr {$sheet_ohms * 1e6 / $line_width}]]]
part chip_grid [table "Chip grid over four copies, checked against the taps of $run_name" {Item Value} $rows]

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

set pins [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    stop "$name has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    stop "$name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$x1 == 0.0} {
    set edge west
    set along [expr {($y1 + $y2) / 2.0}]
  } elseif {$x2 == $die_width} {
    set edge east
    set along [expr {($y1 + $y2) / 2.0}]
  } elseif {$y1 == 0.0} {
    set edge south
    set along [expr {($x1 + $x2) / 2.0}]
  } elseif {$y2 == $die_height} {
    set edge north
    set along [expr {($x1 + $x2) / 2.0}]
  } else {
    stop "$name at ($x1, $y1) lies on no edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend pins $edge [list $name $direction [[$box getTechLayer] getName] \
    [fixed [expr {($x1 + $x2) / 2.0}] 3] [fixed [expr {($y1 + $y2) / 2.0}] 3] \
    "[fixed [expr {$x2 - $x1}]] x [fixed [expr {$y2 - $y1}]]" $along]
}
set pin_total 0
foreach edge {west east south north} {
  set items [lsort -real -index 6 [dict get $pins $edge]]
  incr pin_total [llength $items]
  if {[llength $items] == 0} {
    part pins_$edge "No signal pin lies on the $edge edge.\n"
    continue
  }
  set rows [lmap item $items {lrange $item 0 5}]
  part pins_$edge [table "Pins on the $edge edge, centres, $run_name" \
    {Pin Direction Layer "x (um)" "y (um)" "Size (um)"} $rows]
}

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

define_corners {*}[lmap {corner std_name sram_name spef_name} $corners {set corner}]
foreach {corner std_name sram_name spef_name} $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$std_name.lib
  foreach name $sram_names {
    read_liberty -corner $corner $sram_libs/${name}_$sram_name.lib
  }
}
foreach {corner std_name sram_name spef_name} $corners {
  read_spef -corner $corner $signoff/parasitics/$spef_name.spef
}

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  stop "reading constraints/func.sdc failed: $message"
}
sta::worst_slack -max

# Latency of a rising clock pin at each corner, midway between its early
# and late arrival with the derates of the constraints, as the port budgets
# count it. A path's tag reads "index corner transition clock edge (clock prop)".
proc latency {pin clock} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
        continue
      }
      if {$name eq $clock} {
        dict lappend found $corner [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  set result [dict create]
  dict for {corner times} $found {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $result
}

set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sinks [dict create flip-flops [dict create] SRAMs [dict create]]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set group [expr {$master ne "NULL" && [$master isBlock] ? "SRAMs" : "flip-flops"}]
    set times [latency $pin $clock]
    foreach {corner std_name sram_name spef_name} $corners {
      if {![dict exists $times $corner]} {
        stop "[get_full_name $pin] has no $corner arrival of $clock"
      }
      dict set sinks $group $corner [concat [expr {[dict exists $sinks $group $corner] ? [dict get $sinks $group $corner] : {}}] [dict get $times $corner]]
    }
  }
  foreach group {flip-flops SRAMs} {
    foreach {corner std_name sram_name spef_name} $corners {
      if {![dict exists $sinks $group $corner]} {
        continue
      }
      set values [dict get $sinks $group $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend rows [list $clock $group $std_name [llength $values] \
        [fixed [expr {1e9 * [tcl::mathfunc::min {*}$values]}] 3] [fixed [expr {1e9 * $mean}] 3] \
        [fixed [expr {1e9 * [tcl::mathfunc::max {*}$values]}] 3]]
    }
  }
}
if {[llength $rows] == 0} {
  stop "constraints/func.sdc creates no clock that reaches a register"
}
part clocks [table "Clock insertion delay from the pin, $run_name" \
  {Clock Sinks Corner Count "Min (ns)" "Mean (ns)" "Max (ns)"} $rows]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# From each scan input the chain is followed through buffers and delay cells
# to the next scan data pin, until it reaches its scan output.
proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdfrbp_[0-9]+$} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[$inst getMaster] getName]]
}

# Scan data pins and scan outputs reached from a net through repeaters
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Instance names with the escapes of either side removed
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict set clock_of [string map {\\ {}} [get_full_name [$pin instance]]] [get_name $clock]
  }
}

set chain_rows {}
set chain 0
while {[set in_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    stop "scan_in\[$chain\] is not connected"
  }
  set count 0
  set clocks [dict create]
  set end ""
  while {1} {
    set next [reached $net]
    if {[llength $next] != 1} {
      stop "chain $chain: after $count flip-flops the scan path reaches [llength $next] scan inputs and ports: [lrange $next 0 3]"
    }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    incr count
    set name [string map {\\ {}} [$what getName]]
    if {![dict exists $clock_of $name]} {
      stop "chain $chain: [$what getName] is clocked by no clock of the constraints"
    }
    dict set clocks [dict get $clock_of $name] 1
    set net [[$what findITerm Q] getNet]
    if {$net eq "NULL" || $count > 100000} {
      stop "chain $chain ends at $name without reaching a port"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    stop "chain $chain leaves at $end"
  }
  lappend chain_rows [list $chain [join [dict keys $clocks] ", "] "scan_in\[$chain\]" "scan_out\[$chain\]" $count]
  incr chain
}
if {$chain == 0} {
  stop "no scan_in\[0\] port"
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
set chained [tcl::mathop::+ {*}[lmap row $chain_rows {lindex $row 4}]]
if {$chained != $flop_count} {
  stop "the chains hold $chained flip-flops of $flop_count"
}
part scan [table "Scan chains, traced in $run_name" {Chain Clock Input Output "Flip-flops"} $chain_rows]

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

set handle [open $notes.new w]
puts $handle "..
   ----------------------------------------------------------------------------
   [file tail $notes] : layout tables of the integration notes
   ----------------------------------------------------------------------------

.. Written by scripts/integration_tables.tcl from [file tail $database] of
   $run_name and the sign-off run on it (parasitics, ir and power), with the
   chip grid of [file tail $chip_grid]. Do not edit; run make integration-notes.
"
foreach {name text} $parts {
  puts $handle ".. part $name\n"
  puts $handle $text
  puts $handle ".. end $name\n"
}
close $handle
file rename -force $notes.new $notes

puts "Wrote $notes: [llength $taps] taps, $pin_total pins, [llength $chain_rows] chains, [dict size $elements] grid elements"
puts "\nINTEGRATION TABLES WRITTEN"
