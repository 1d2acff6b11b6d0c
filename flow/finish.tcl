# ----------------------------------------------------------------------------
# finish.tcl  Fill, extraction, final database and hand-off files
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage route
set ::clock_tree_built 1
read_constraints
wire_values

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# ----------------------------------------------------------------------------
# Database and netlist before extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
save_stage finish
write_verilog $layout_dir/finish.v
write_sdc $layout_dir/finish.sdc

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/finish.spef
read_spef $layout_dir/finish.spef
foreach corner $corners {
    puts "Corner $corner extracted"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes $setup_corner -group_path_count 40 -format end \
    > $report_dir/finish_setup_ends.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 40 -format end \
    > $report_dir/finish_hold_ends.rpt
report_design_area
