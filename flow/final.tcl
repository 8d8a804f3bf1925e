# ------------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist, extraction and reports
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/late.tcl
source flow/repair.tcl
load_design $build/5_6_clock_repair.odb
set_corner_rc
set block [ord::get_db_block]

set ::clock_tree_built 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

# The SDC is read after the parasitics, so that the port budgets count from
# arrivals that include the wires, as sign-off times them
extract_corners $build/6_final
read_constraints
timing_reports final
report_clock_skew > $reports/clock_skew_final.rpt

# ------------------------------------------------------------------------------
# Area and picture
# ------------------------------------------------------------------------------

report_design_area
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $reports/final.png

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

read_shift_constraints
timing_reports final_shift
