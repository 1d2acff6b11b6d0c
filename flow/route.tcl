# ----------------------------------------------------------------------------
# route.tcl  Fill, detailed routing on M2 to M7, antenna check
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage global_route
set ::clock_tree_built 1
read_constraints
wire_values

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps carry M1 shapes of their own, so every row is filled before the
# router runs and the wires keep clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1
run_hook routed

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_router_markers $report_dir/route_drc.rpt
check_antenna_rules $report_dir/route_antenna.rpt
check_constraints
check_macros
check_supplies 1
report_design_area

save_stage route
