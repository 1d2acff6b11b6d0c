# ----------------------------------------------------------------------------
# finish.tcl  Final database, netlist, constraints and parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage eco
set ::clock_tree_built 1
read_constraints
wire_values

global_connect
check_placement -verbose
check_fill
check_supplies 1

# ----------------------------------------------------------------------------
# Database, netlist and constraints before extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
# The netlist leaves out fill, decap and tap cells, which have no function.
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $layout_dir/finish.v
write_sdc $layout_dir/finish.sdc

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/finish.spef
read_spef $layout_dir/finish.spef

report_corners "extracted"
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 40 -format end \
    > $report_dir/finish_setup_ends.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 40 -format end \
    > $report_dir/finish_hold_ends.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -fields {fanout capacitance slew} \
    > $report_dir/finish_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_limits.rpt
