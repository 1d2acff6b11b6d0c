# ----------------------------------------------------------------------------
# views.tcl  Timing view of one corner and the LEF abstract
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own: with both corners
# loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
set view_corner $::env(VIEW_CORNER)
source [file dirname [info script]]/open.tcl
open_stage finish

# The view leaves out the ports' driving cells, which would else be counted
# into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints
read_spef $layout_dir/finish.spef

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -scene $view_corner -library_name ${design}_$view_corner \
    $views_dir/${design}_$view_corner.lib
# The clock ports are marked as clocks in the abstract, so that the top's
# router and tree builder treat them as such.
if {$view_corner eq $setup_corner} {
    foreach clock_port {clk lite_clk} {
        [[ord::get_db_block] findBTerm $clock_port] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
