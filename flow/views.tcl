# ------------------------------------------------------------------------------
# views.tcl : netlists, abstract and parasitics of the final layout
# ------------------------------------------------------------------------------

source flow/common.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set views $build/views
set work  $build/views_work
file mkdir $views $work

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $views/burst_rx.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/burst_rx.pg.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

proc value_or {dictionary key default} {
  if {[dict exists $dictionary {*}$key]} {
    return [dict get $dictionary {*}$key]
  }
  return $default
}

proc lef_number {dbu} {
  regsub {\.?0+$} [format %.3f [expr {$dbu / 1000.0}]] {} text
  return $text
}

proc lef_box {text} {
  lassign $text x1 y1 x2 y2
  return [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Up to four boxes cover box minus hole
proc cut_box {box hole} {
  if {![overlaps $box $hole]} {
    return [list $box]
  }
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set middle_x1 [expr {max($x1, $hx1)}]
  set middle_x2 [expr {min($x2, $hx2)}]
  set pieces {}
  if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
  if {$hy1 > $y1} { lappend pieces [list $middle_x1 $y1 $middle_x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $middle_x1 $hy2 $middle_x2 $y2] }
  return $pieces
}

# Antenna areas of every cell pin, from the LEFs of the cells and SRAMs. A pin
# with an area on each of several layers counts the gates that each layer
# reaches, so the largest is the pin's.
proc read_antenna_areas {files} {
  set areas {}
  foreach file $files {
    set stream [open $file]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        if {$macro eq "" || $pin eq ""} {
          flow_error "antenna area outside a pin in $file: $line"
        }
        dict set areas $macro/$pin $kind [expr {max([value_or $areas [list $macro/$pin $kind] 0.0], $area)}]
      }
    }
    close $stream
  }
  return $areas
}

set lef_files [concat $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)]
set antenna_areas [read_antenna_areas $lef_files]

# OpenROAD's abstract covers every occupied layer with one box, the pins
# included, and gives the pins no antenna areas. The pins are cut out of the
# obstructions, so that a router at the top can reach them whatever its rule
# for pins under an obstruction, and each signal pin gets the gate and
# diffusion areas of the cell pins on its net.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set stream [open $work/abstract.lef]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set faults {}

# Pins of the database
set expected {}
set holes {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend holes $layer $rect
    }
  }
  dict set expected [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}

# Pins and obstructions of the abstract
set found {}
set obstructions {}
set section ""
set pin ""
set layer ""
set antenna_lines {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    set shapes {}
    set use ""
  } elseif {$section eq "pin" && [regexp {^    USE (\S+) ;$} $line -> use]} {
  } elseif {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
  } elseif {$section eq "pin" && [regexp {^\s+RECT\s+(\S+ \S+ \S+ \S+) ;$} $line -> text]} {
    lappend shapes [list $layer [lef_box $text]]
  } elseif {$section eq "pin" && $line eq "  END $pin"} {
    dict set found $pin [list $use [lsort $shapes]]
    set section ""
  } elseif {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
  } elseif {$section eq "obs" && [regexp {^\s+RECT\s+(\S+ \S+ \S+ \S+) ;$} $line -> text]} {
    dict lappend obstructions $layer [lef_box $text]
  } elseif {$section eq "obs" && $line eq "  END"} {
    set section ""
  }
  if {[string match *TopMetal2* $line]} {
    lappend faults "TopMetal2 in the abstract: [string trim $line]"
  }
}

dict for {name pin} $expected {
  lassign $pin type shapes
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} $type]
  if {![dict exists $found $name]} {
    lappend faults "pin $name is missing"
  } elseif {[dict get $found $name] ne [list $use $shapes]} {
    lappend faults "pin $name is [dict get $found $name], the layout has [list $use $shapes]"
  }
}
if {[dict size $found] != [dict size $expected]} {
  lappend faults "[dict size $found] pins in the abstract, [dict size $expected] in the layout"
}
foreach name {VDD VSS} {
  set taps [llength [lindex [dict get $expected $name] 1]]
  set tops [llength [lsearch -all -index 0 [lindex [dict get $expected $name] 1] TopMetal1]]
  if {$taps != 5 || $tops != 5} {
    lappend faults "$name has $taps pin shapes, $tops of them on TopMetal1, where five TopMetal1 taps are expected"
  }
}
if {[lsort [dict keys $obstructions]] ne [lsort $obstruction_layers]} {
  lappend faults "obstructions on [dict keys $obstructions], expected on $obstruction_layers"
}

# Every shape of the block lies inside the obstruction of each layer
set outline [$block getBBox]
set drawn [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
dict for {layer boxes} $obstructions {
  lassign [lindex $boxes 0] ox1 oy1 ox2 oy2
  lassign $drawn x1 y1 x2 y2
  if {[llength $boxes] != 1 || $x1 < $ox1 || $y1 < $oy1 || $x2 > $ox2 || $y2 > $oy2} {
    lappend faults "$layer obstruction $boxes does not cover the block's shapes $drawn"
  }
}
if {[llength $faults] > 0} {
  flow_error "the abstract does not match the layout" $faults
}

# Pins cut out of the obstructions
foreach layer [dict keys $obstructions] {
  set boxes [dict get $obstructions $layer]
  foreach hole [value_or $holes $layer {}] {
    set cut {}
    foreach box $boxes {
      lappend cut {*}[cut_box $box $hole]
    }
    set boxes $cut
  }
  dict set obstructions $layer $boxes
}

# Antenna areas of each signal pin
proc pin_antenna_lines {bterm} {
  global antenna_areas
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna_areas $key]} {
      set gate      [expr {$gate + [value_or $antenna_areas [list $key GATE] 0.0]}]
      set diffusion [expr {$diffusion + [value_or $antenna_areas [list $key DIFF] 0.0]}]
    }
  }
  set text {}
  if {$diffusion > 0} {
    lappend text [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
  }
  if {$gate > 0} {
    lappend text "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
  }
  return $text
}

set output [list "# burst_rx abstract of the final layout, written by flow/views.tcl"]
set section ""
set antenna_pins 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
  } elseif {$line eq "  OBS"} {
    set section obs
    lappend output $line
    foreach layer $obstruction_layers {
      lappend output "    LAYER $layer ;"
      foreach box [lsort -integer -index 0 [lsort -integer -index 1 [dict get $obstructions $layer]]] {
        lappend output "     RECT  [join [lmap value $box { lef_number $value }]] ;"
      }
    }
    continue
  } elseif {$section eq "obs" && $line eq "  END"} {
    set section ""
  }
  if {$section eq "obs"} {
    continue
  }
  lappend output $line
  if {$section eq "pin" && [regexp {^    USE (SIGNAL|CLOCK) ;$} $line]} {
    set extra [pin_antenna_lines [$block findBTerm $pin]]
    lappend output {*}$extra
    incr antenna_pins [expr {[llength $extra] > 0}]
  }
}
set stream [open $views/burst_rx.lef w]
puts $stream [join $output "\n"]
close $stream
puts "Abstract: [dict size $found] pins, $antenna_pins with antenna areas"
dict for {layer boxes} $obstructions {
  puts "  $layer: [llength $boxes] obstruction boxes"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The same extraction as sign-off's: one run of the kit's rules with its
# cut resistances, and the corners differ only in the capacitance unit.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $work/extracted.spef

foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  set source [open $work/extracted.spef]
  set target [open $views/burst_rx_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $unit PF"
      incr scaled
    }
    puts $target $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  fcopy $source $target
  close $source
  close $target
  if {$scaled != 1} {
    flow_error "the extracted SPEF has no *C_UNIT 1 PF line in its header"
  }
}
