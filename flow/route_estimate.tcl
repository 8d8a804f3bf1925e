# ------------------------------------------------------------------------------
# route_estimate.tcl : quick global route for congestion only
# ------------------------------------------------------------------------------

source flow/common.tcl
load_design $build/3_2_detail_place.odb

# The per-layer usage table goes to the report, and every overflowing
# global-route edge to a marker file beside it.
set_routing_resources
utl::redirectStringBegin
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $reports/congestion_markers.rpt
set log [utl::redirectStringEnd]
puts -nonewline $log

set report [open $reports/congestion.rpt w]
set keep 0
foreach line [split $log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set keep 1
  }
  if {$keep || [string match "*GRT-0018*" $line]} {
    puts $report $line
  }
  if {$keep && [string match "Total*" $line]} {
    set keep 0
  }
}
close $report
