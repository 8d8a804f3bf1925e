# ------------------------------------------------------------------------------
# repair.tcl : corner parasitics, scan-mode repair and SRAM outputs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corner parasitics
# ------------------------------------------------------------------------------

# Sign-off extracts once, with the kit's rules, and scales every capacitance
# by corner. The estimates and the flow's own extraction follow it, so that
# repair judges the figures that sign-off reads. The platform's wire model
# gives Metal5 half its extracted capacitance and vias a tenth of their
# resistance; the values below are fitted to run 007's extraction
# (runs/correlation_007.rst, scripts/wire_model_fit.py).
set ::rc_scale [dict create slow 1.12 fast 0.88]
set ::cut_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]

proc set_corner_rc {} {
  foreach corner {slow fast} {
    set scale [dict get $::rc_scale $corner]
    foreach {layer ohms farads} {
      Metal2 4.39E-04 1.349E-04
      Metal3 4.41E-04 1.339E-04
      Metal4 4.36E-04 1.698E-04
      Metal5 4.40E-04 1.591E-04
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    dict for {layer ohms} $::cut_ohms {
      if {[string match *Via* $layer]} {
        set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
    set_wire_rc -corner $corner -signal -resistance 1.15E-03 -capacitance [expr {1.586E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.59E-03 -capacitance [expr {1.466E-04 * $scale}]
  }
}

# One extraction, written as stem.spef, and a copy for each corner with its
# capacitance unit scaled, read at that corner. Extraction drops the router's
# patches from the wires in memory, so the database is written first.
proc extract_corners {stem} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.spef
  if {![file exists $stem.spef]} {
    flow_error "extraction wrote no SPEF"
  }
  read_corner_spef $stem
}

proc read_corner_spef {stem} {
  foreach corner {slow fast} {
    set scale [dict get $::rc_scale $corner]
    exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT.*/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} ${stem}_$corner.spef] ne "*C_UNIT $scale PF"} {
      flow_error "${stem}_$corner.spef has no scaled capacitance unit"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Scan shift mode
# ------------------------------------------------------------------------------

# The shift constraints read over the functional ones replace their clocks,
# case analysis, port delays and reset bounds, which gives the figures of
# sign-off's shift mode. The functional constraints are not read back, since
# the reset ports keep their shift input delays: this comes last in a stage.
proc read_shift_constraints {} {
  set ::env(SDC) [file join [file dirname $::env(SDC)] shift.sdc]
  read_constraints
}

# ------------------------------------------------------------------------------
# SRAM read data
# ------------------------------------------------------------------------------

# A read-data pin drives at most 64 fF at the fast corner. Nets that leave
# the macro's channel for the central region get a buffer beside the pin.
proc buffer_sram_outputs {reach} {
  set block [ord::get_db_block]
  set buffered 0
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set px [$pin xMin]
      set py [$pin yMin]
      set far 0
      set sinks {}
      foreach sink [$net getITerms] {
        if {$sink eq $iterm} {
          continue
        }
        lappend sinks $sink
        lassign [[$sink getInst] getLocation] sx sy
        set far [expr {max($far, abs($sx - $px) + abs($sy - $py))}]
      }
      if {[um $far] < $reach || [llength $sinks] == 0} {
        continue
      }
      if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
        set y [expr {[um [$box yMin]] - 6.0}]
      } else {
        set y [expr {[um [$box yMax]] + 2.0}]
      }
      set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]_buffer"
      set name [string map {[ _ ] _} $name]
      insert_driver $name sg13g2_buf_4 $net $sinks [um $px] $y
      incr buffered
    }
  }
  return $buffered
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# One delay ahead of the SRAM branch cannot part the columns, which route to
# different lengths. An SRAM still more than high ns ahead of the register
# mean gets a cell of its own ahead of its clock pin: of the candidates, the
# one that brings it nearest the target stays. Returns the SRAMs trimmed.
proc trim_sram_pins {target high} {
  set trimmed {}
  foreach inst [macro_insts] {
    lassign [sram_clock_offset [list $inst]] offset
    set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clock_trim"
    # A trim of the round before is chosen again, whichever way it missed
    set cell [[ord::get_db_block] findInst $name]
    if {$cell eq "NULL"} {
      if {$offset <= $high} {
        continue
      }
      set pin [$inst findITerm A_CLK]
      lassign [clock_pin_point $inst] x y
      set cell [insert_driver $name sg13g2_buf_1 [$pin getNet] [list $pin] $x $y]
    }
    set best ""
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      lassign [sram_clock_offset [list $inst]] trial
      if {$best eq "" || abs($trial - $target) < $best_gap} {
        set best $master
        set best_gap [expr {abs($trial - $target)}]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    lassign [sram_clock_offset [list $inst]] after
    puts [format "%s clock %.3f ns ahead, %.3f ns with a %s" [$inst getName] $offset $after $best]
    lappend trimmed [$inst getName]
  }
  return $trimmed
}

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Timing repair sees the functional mode as sign-off does, with scan_en and
# test_mode low. repair_design runs before this with them free, so that their
# nets keep buffer trees, and the shift constraints cover the scan paths.
proc hold_test_ports {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Hold repair. In run 009's clock tree repair, repair_timing -hold stopped
# with RSZ-3009 on a capture register whose scan output reaches the reset
# synchroniser through a column mouth buffer: the mouth buffers are
# dont-touch, so the repair found no load to put its buffer ahead of. They
# are released for the hold repair, which only adds buffers, and held again
# after it. Should it still stop so, the loads of that driver that miss hold
# get a delay cell of their own, and the repair starts again.
proc repair_hold {args} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match colbuf_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {repair_timing -hold {*}$args} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
      foreach inst $released {
        $inst setDoNotTouch 1
      }
      return
    }
    if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $log -> driver]} {
      error $message
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack < 0.05} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      flow_error "hold repair stopped on $driver, which has no load that misses hold"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads
    puts "Hold repair stopped on $driver: a delay cell goes ahead of [llength $loads] of its loads."
  }
  flow_error "hold repair stopped 20 times"
}

# ------------------------------------------------------------------------------
# Overloaded nets
# ------------------------------------------------------------------------------

# repair_design buffers by the Steiner estimate of a net, so a net that the
# router laid much longer than that keeps its slew and capacitance misses on
# extracted parasitics. Such a net gets a strong buffer beside its driver,
# which then drives only that buffer. Returns the nets buffered.
proc limit_violators {{checks {-max_capacitance -max_slew}}} {
  set pins {}
  foreach check $checks {
    utl::redirectStringBegin
    report_check_types $check -violators -digits 3
    set log [utl::redirectStringEnd]
    foreach line [split $log "\n"] {
      if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc buffer_overloaded_nets {} {
  return [buffer_nets_of_pins [limit_violators]]
}

# Pins within margin percent of their capacitance limit on the extraction of
# stem: the violators with every extracted capacitance 1 / (1 - margin) times
# heavier. In run 010 repair_design, with a 5% margin on its Steiner
# estimate, left net29703 (a buf_1 driving 1,170 um of wire) at 300.4 fF
# against 300 fF on the extraction. The parasitics are read back unscaled.
proc near_capacitance_violators {stem margin} {
  set saved $::rc_scale
  dict for {corner scale} $saved {
    dict set ::rc_scale $corner [format %.4f [expr {$scale * 100.0 / (100.0 - $margin)}]]
  }
  read_corner_spef $stem
  set pins [limit_violators -max_capacitance]
  set ::rc_scale $saved
  read_corner_spef $stem
  return $pins
}

proc buffer_nets_of_pins {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set box [$driver getBBox]
    set buffer "[string map {. _ [ _ ] _ \\ {} / _} $name]_drive"
    if {[$block findInst $buffer] ne "NULL"} {
      continue
    }
    insert_driver $buffer sg13g2_buf_8 $net $loads [um [$box xMin]] [um [$box yMin]]
    incr buffered
  }
  return $buffered
}

# ------------------------------------------------------------------------------
# Clock pins far from their leaf buffer
# ------------------------------------------------------------------------------

# Sign-off limits the clock slew at flip-flops to 150 ps at the typical
# corner, which the flow does not time. A flip-flop clock pin whose slew at
# the slow corner is over slew_limit ns, and which lies over reach um from the
# buffer that drives it, gets a copy of that buffer beside it, fed from the
# buffer's own input; the pins of one net share one copy. In run 009 the leaf
# net clknet_3_4_0_u_bridge.hold_clk reached three APB bridge registers
# 900 um from its buffer at 0.145 ns (slow, detailed route), and after the
# first ECO round, with nine antenna diodes on it, at 159.7 ps (typical).
# Returns the copies made.
proc copy_far_clock_drivers {slew_limit reach} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  set block [ord::get_db_block]
  set copies {}
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set dinst [$driver getInst]
    set feed [$dinst findITerm A]
    if {$feed eq "NULL" || [$feed getNet] eq "NULL" || [$dinst findITerm X] eq "NULL"} {
      continue
    }
    lassign [$dinst getLocation] dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] > $reach} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set name "[$dinst getName]_near_[llength $copies]"
    insert_driver $name [[$dinst getMaster] getName] [$feed getNet] $far \
      [um [expr {$sx / [llength $far]}]] [um [expr {$sy / [llength $far]}]]
    puts [format "%d clock pins of %s get %s beside them" [llength $far] $net_name $name]
    lappend copies $name
  }
  return $copies
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Clock pins of the registers at data ports, which the port budgets time
# from the mean arrival. Test and reset inputs reach every flip-flop, so they
# are left out.
proc port_register_clock_pins {} {
  set pins {}
  foreach port [get_ports -filter "direction == input" {s_axis_* m_axis_* apb_* scan_in*}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![regexp {/(D|SCD)$} [get_full_name $pin]]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
      if {[llength $clock_pin] == 1 && [get_full_name $clock_pin] ni $pins} {
        lappend pins [get_full_name $clock_pin]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_full_name $pin] ni $pins} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# A port register that the routed tree reaches more than limit ns after the
# mean moves up one level: its clock pin joins the net that feeds its leaf
# buffer. The mouth buffers on upper clock nets leave some branches late,
# which the tree builder could not see. Where that net's slew at the leaf
# buffers exceeds slew_limit ns at the slow corner, the moved registers get a
# copy of its driver beside them, fed from the driver's own input, so that
# the long wire feeds a buffer and not their clock pins: in run 008 the
# input-stream registers at the west edge joined nets driven 860 and 907 um
# away (0.75 and 0.41 ns at the leaf buffers), and their clock slew at the
# typical corner reached 204 ps against 150. The output-stream registers
# behind the column mouth buffers (0.19 to 0.25 ns there) passed as they
# were. Returns the registers moved.
proc advance_port_registers {limit {slew_limit 0.3}} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set ports [port_register_clock_pins]
  set moved {}
  set groups [dict create]
  set slews [dict create]
  dict for {pin corners} $latencies {
    set full [get_full_name $pin]
    if {$full ni $ports || ![dict exists $corners slow]} {
      continue
    }
    set skew [expr {([dict get $corners slow] - $mean) * 1e9}]
    if {$skew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set net_name [[$input getNet] getName]
    dict lappend groups $net_name $iterm
    set slew [get_property [sta::find_pin "[[$driver getInst] getName]/A"] slew_max]
    if {![dict exists $slews $net_name] || $slew > [dict get $slews $net_name]} {
      dict set slews $net_name $slew
    }
    puts [format "%s %.3f ns after the mean joins %s" $full $skew [[$input getNet] getName]]
    lappend moved $full
  }
  set block [ord::get_db_block]
  set copies 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [um [expr {$sx / [llength $iterms]}]]
    set cy [um [expr {$sy / [llength $iterms]}]]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set far [expr {$driver ne "" && [dict get $slews $net_name] > $slew_limit}]
    set feed "NULL"
    if {$far} {
      set dinst [$driver getInst]
      set feed [$dinst findITerm A]
      if {$feed ne "NULL"} {
        set feed [$feed getNet]
      }
    }
    if {$far && $feed ne "NULL" && [[$driver getInst] findITerm X] ne "NULL"} {
      set name "[$dinst getName]_port_$copies"
      insert_driver $name [[$dinst getMaster] getName] $feed $iterms $cx $cy
      puts [format "%d registers get %s beside them, fed from %s (slew %.3f ns on %s)" \
        [llength $iterms] $name [$feed getName] [dict get $slews $net_name] $net_name]
      incr copies
    } else {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  return $moved
}
