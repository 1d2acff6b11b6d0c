# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing on M1 to M7
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage clock_tree
set ::clock_tree_built 1
read_constraints
wire_values
set_dont_use $dont_use_cells

# Signals stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair on its wires
# ----------------------------------------------------------------------------

global_route -guide_file $layout_dir/route.guide -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    puts "Corner $corner at global route"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_wiring

check_constraints
check_macros
check_supplies 1

save_stage route
