# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, repair on its wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage clock_tree
set ::clock_tree_built 1
read_constraints
read_shift_constraints
wire_values
set_dont_use $tree_dont_use

# Signals stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

# The router writes its congestion report only where there is congestion,
# so an old one is removed first.
file delete -force $report_dir/global_route_congestion.rpt
global_route -congestion_report_file $report_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners "first global route"

# ----------------------------------------------------------------------------
# Repair on global wires
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 1
check_slack $route_setup_floor $route_hold_floor
check_gate_trees

report_corners "global route"
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 40 -format end \
    > $report_dir/global_route_setup_ends.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 40 -format end \
    > $report_dir/global_route_hold_ends.rpt

save_stage global_route
