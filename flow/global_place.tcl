# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
open_stage scan_swap
read_constraints
wire_values
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
