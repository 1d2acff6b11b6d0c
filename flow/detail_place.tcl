# ----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage scan_stitch
read_constraints
wire_values
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flip-flop and clock gate, so repair_design
# builds its buffer tree here along with the port buffers.
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at SS, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/detail_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    > $report_dir/detail_place_paths.rpt

save_stage detail_place
write_verilog $layout_dir/detail_place.v
