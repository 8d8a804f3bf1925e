# ------------------------------------------------------------------------------
# congestion.tcl : FastRoute congestion map by channel after the clock tree
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
load_design $build/4_2_cts_repair.odb

# The per-layer usage table goes to the report with the overflow of every
# region of the floorplan, and every overflowing edge to a marker file
set_routing_resources
file delete -force $reports/congestion_markers.rpt
utl::redirectStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/congestion_markers.rpt
set log [utl::redirectStringEnd]
puts -nonewline $log

# FastRoute writes no marker file when nothing overflows
if {![file exists $reports/congestion_markers.rpt]} {
  if {[total_overflow $log] > 0} {
    flow_error "global route overflowed and wrote no marker file"
  }
  close [open $reports/congestion_markers.rpt w]
}
congestion_by_channel $log $reports/congestion.rpt $reports/congestion_markers.rpt
