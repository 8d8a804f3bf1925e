# ------------------------------------------------------------------------------
# timing_correlation.tcl : worst paths on one kind of parasitics
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit -threads 4 scripts/timing_correlation.tcl, from the
# project root; scripts/correlation.sh sets the variables below for each case.
#
# PARASITICS is placement, global_route, spef or extract. REFERENCE names a
# table of paths (scripts/correlation_paths.py reference) whose endpoints and
# cells are followed on this database; without it the worst ENDPOINTS setup
# endpoints are written out as the reference.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

set run        [setting RUN_BUILD /var/cache/burst_rx/run7/build]
set database   [setting DATABASE $run/flow/6_final.odb]
set parasitics [setting PARASITICS spef]
set spef       [setting SPEF ""]
set mode       [setting MODE func]
set corners    [setting CORNERS slow]
set label      [setting LABEL $parasitics]
set out        [file normalize [setting OUT build/correlation]]/$label
set reference  [setting REFERENCE ""]
set endpoints  [setting ENDPOINTS 20]
set rc_file    [setting RC_FILE ""]
set cap_scale  [setting CAP_SCALE 1.0]

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach name $sram_names {
  lappend libs(slow) $sram_libs/${name}_slow_1p08V_125C.lib
  lappend libs(fast) $sram_libs/${name}_fast_1p32V_m55C.lib
}

file mkdir $out
puts "Case $label: $database, $parasitics parasitics, $mode mode, corners $corners"

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {![file exists $database]} {
  stop "$database does not exist"
}
read_db $database
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# The flow's procedures (routing layers, test ports) write only under BUILD
set ::env(BUILD) $out
source flow/common.tcl

# ------------------------------------------------------------------------------
# Layer resistance in the database
# ------------------------------------------------------------------------------

# set_layer_rc writes its values into the technology layers of the database,
# which write_db then keeps. Both sets are logged so that the record can show
# which one a stage database carries.
proc layer_table {tag} {
  global out
  set stream [open $out/layers_$tag.tsv w]
  foreach name {Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2} {
    set layer [[ord::get_db_tech] findLayer $name]
    puts $stream [join [list $name [$layer getType] [$layer getWidth] [$layer getResistance] \
      [$layer getCapacitance] [$layer getEdgeCapacitance]] "\t"]
  }
  close $stream
}
layer_table read

set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

if {$parasitics in {placement global_route}} {
  source $platform/setRC.tcl
  if {$rc_file ne ""} {
    puts "Layer and wire RC from $rc_file"
    source $rc_file
  }
  layer_table estimate
} elseif {$parasitics eq "extract"} {
  dict for {name ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  if {[setting VIA_SCALE ""] ne ""} {
    # Trial of the via model: every technology via's own resistance scaled
    foreach via [[ord::get_db_tech] getVias] {
      $via setResistance [expr {[$via getResistance] * $::env(VIA_SCALE)}]
    }
  }
  layer_table extract
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A SPEF copy whose capacitance unit carries the corner's scale, as the
# corner SPEFs of the sign-off run do
proc scaled_spef {source target scale} {
  set in [open $source r]
  set copy [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $copy $line
  }
  close $in
  close $copy
  if {!$found} {
    stop "$source has no *C_UNIT line"
  }
}

proc route_globally {} {
  utl::redirectStringBegin
  global_route -use_cugr -allow_congestion -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {Total wire overflow:\s+(\d+)} $log -> overflow]} {
    stop "the global route log has no overflow figure"
  }
  return $overflow
}

set spef_read ""
switch $parasitics {
  placement {
  }
  global_route {
    set_routing_resources
    puts "Global route wire overflow [route_globally]"
    # Routed length by layer of the nets named in NETS_FILE, to set beside
    # the detailed route
    if {[setting NETS_FILE ""] ne ""} {
      # Names are looked up exactly, since most hold brackets
      set nets {}
      set stream [open $::env(NETS_FILE) r]
      while {[gets $stream name] >= 0} {
        set net [sta::find_net $name]
        if {$name ne "" && $net ne "NULL" && $net ne ""} {
          lappend nets $net
        }
      }
      close $stream
      report_wire_length -net $nets -global_route -verbose -file $out/wire_length.txt
    }
  }
  spef {
    if {![file exists $spef]} {
      stop "no SPEF '$spef'"
    }
    set spef_read $spef
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/extracted.spef
    if {![file exists $out/extracted.spef]} {
      stop "extraction wrote no SPEF"
    }
    set spef_read $out/extracted.spef
  }
  default {
    stop "PARASITICS must be placement, global_route, spef or extract, not '$parasitics'"
  }
}
if {$spef_read ne "" && $cap_scale != 1.0} {
  scaled_spef $spef_read $out/scaled.spef $cap_scale
  set spef_read $out/scaled.spef
}

# Extracted parasitics go in ahead of the constraints too, because the port
# delays count from a clock arrival that the SDC measures when it is read
proc load_parasitics {} {
  global parasitics spef_read
  switch $parasitics {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default      { read_spef $spef_read }
  }
}
if {$spef_read ne ""} {
  load_parasitics
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  stop "reading constraints/$mode.sdc failed: $message"
}
if {[setting FREE_TEST_PORTS 0]} {
  free_test_ports
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_parasitics

set unannotated 0
if {$spef_read ne ""} {
  utl::redirectStringBegin
  report_parasitic_annotation
  set log [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    stop "cannot read the parasitic annotation report"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc ns {seconds} {
  return [format "%.4f" [expr {$seconds * 1e9}]]
}

# Worst slack by check: setup and recovery on the first corner
proc worst_by_role {} {
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -sort_by_slack -scenes [lindex $::corners 0]] {
    set role [$end check_role]
    set slack [$end slack]
    if {![dict exists $worst $role]} {
      dict set worst $role [list $slack 0 0.0]
    }
    lassign [dict get $worst $role] first count total
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
    dict set worst $role [list $first $count $total]
  }
  return $worst
}

set summary [open $out/summary.tsv w]
puts $summary "case\t$label"
puts $summary "database\t$database"
puts $summary "parasitics\t$parasitics [file tail $spef_read]"
puts $summary "mode\t$mode"
puts $summary "unannotated_drivers\t$unannotated"
foreach corner $corners {
  puts $summary [format "worst_max_%s\t%.4f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "tns_max_%s\t%.4f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "worst_min_%s\t%.4f" $corner [sta::worst_slack -min -scene $corner]]
}
dict for {role figures} [worst_by_role] {
  lassign $figures first count total
  puts $summary "worst_$role\t[ns $first]"
  puts $summary "failing_$role\t$count"
  puts $summary "tns_$role\t[ns $total]"
}
close $summary
puts [exec cat $out/summary.tsv]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set first_scene [lindex $corners 0]
set report_args [list -path_delay max -scenes $first_scene]
file mkdir $out/paths
suppress_message STA 1010

# Each path twice: JSON for the cells, nets and places, and text for times
# to 0.1 ps, since JSON keeps four digits
proc path_reports {name args} {
  global out report_args
  report_checks {*}$args {*}$report_args -format json -fields {capacitance slew fanout net} \
    > $out/paths/$name.json
  report_checks {*}$args {*}$report_args -format full_clock_expanded -fields {capacitance slew fanout input_pin} \
    -digits 4 > $out/paths/$name.rpt
}

if {$reference eq ""} {
  # The worst setup endpoints, one path each, in order of slack. The path
  # ends are read out first, because each report frees the timer's list.
  set chosen {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -sort_by_slack -scenes $first_scene] {
    if {[$end check_role] in [setting ROLES setup] && [llength $chosen] < $endpoints} {
      lappend chosen [$end pin]
    }
  }
  set index 0
  foreach pin $chosen {
    path_reports [format "worst_%02d" $index] -to [list $pin]
    incr index
  }
  puts "$index reference paths written"
  exit 0
}

# Each reference path: the worst path to its endpoint here, and the path
# through the same logic cells where they still exist
if {![file exists $reference]} {
  stop "no reference table '$reference'"
}
set table [open $reference r]
set missing [open $out/missing.tsv w]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 3 || [string index $line 0] eq "#"} {
    continue
  }
  lassign $fields index start end
  set end_pin [sta::find_pin $end]
  if {$end_pin eq "NULL" || $end_pin eq ""} {
    puts $missing "$index\tendpoint\t$end"
    continue
  }
  path_reports worst_$index -to [list $end_pin]

  set start_pin [sta::find_pin $start]
  if {$start_pin eq "NULL" || $start_pin eq ""} {
    puts $missing "$index\tstartpoint\t$start"
    continue
  }
  set through {}
  set absent 0
  foreach name [lrange $fields 3 end] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr absent
      continue
    }
    lappend through -through [list $pin]
  }
  puts $missing "$index\tthrough_absent\t$absent"
  path_reports same_$index -from [list $start_pin] {*}$through -to [list $end_pin]
}
close $table
close $missing
puts "Paths written to $out/paths"
