# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed database on extracted parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage route
set ::clock_tree_built 1
read_constraints
read_shift_constraints
wire_values
set_dont_use $tree_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set change_report $report_dir/eco_changes.rpt

# ----------------------------------------------------------------------------
# Extraction and misses
# ----------------------------------------------------------------------------

# extract NAME: parasitics of the wires as they stand, for timing
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::layout_dir/$name.spef
    read_spef $::layout_dir/$name.spef
}

extract eco_before
report_corners "routed, extracted, before repair"

# cell_state: every cell but fill, decap and tap cells, with its master and
# origin
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master] || $master eq $::tap_cell} {
            continue
        }
        dict set state [$inst getName] [list $master {*}[$inst getOrigin]]
    }
    return $state
}

# misses: setup and hold misses against the margins, and electrical misses
proc misses {} {
    set setup [worst_of max $::setup_corner]
    set hold  [worst_of min $::hold_corner]
    dict create \
        setup_ps  $setup \
        hold_ps   $hold \
        slew      [sta::max_slew_violation_count] \
        cap       [sta::max_capacitance_violation_count] \
        fanout    [sta::max_fanout_violation_count] \
        repair    [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin
                         || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
                         || [sta::max_fanout_violation_count]}]
}

set before_state [cell_state]
set before [misses]
puts [format "ECO: before repair setup %.1f ps at %s, hold %.1f ps at %s, %d slew, %d capacitance, %d fanout misses" \
    [dict get $before setup_ps] $setup_corner [dict get $before hold_ps] $hold_corner \
    [dict get $before slew] [dict get $before cap] [dict get $before fanout]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill makes way for new and resized cells, and every cell that repair left
# alone stays locked where it is while the rest are legalized.
set added   {}
set removed {}
set resized {}
set moved   {}
if {[dict get $before repair]} {
    remove_fillers
    global_route -start_incremental

    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin

    set repaired_state [cell_state]
    set locked {}
    dict for {name cell} $repaired_state {
        if {[dict exists $before_state $name] && [lindex [dict get $before_state $name] 0] eq [lindex $cell 0]} {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets of every cell that is new, resized or moved lose their wires and
    # are routed again.
    set after_state [cell_state]
    dict for {name cell} $after_state {
        if {![dict exists $before_state $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before_state $name] 0] ne [lindex $cell 0]} {
            lappend resized $name
        } elseif {[dict get $before_state $name] ne $cell} {
            lappend moved $name
        }
    }
    dict for {name cell} $before_state {
        if {![dict exists $after_state $name]} {
            lappend removed $name
        }
    }
    set touched [dict create]
    foreach name [concat $added $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts [format "ECO: %d nets lose their wires" [dict size $touched]]

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    lassign [split $signal_layers -] bottom_layer top_layer
    file delete -force $report_dir/eco_drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/eco_drc.rpt -verbose 1
    run_hook routed
    check_router_markers $report_dir/eco_drc.rpt
    check_antenna_rules $report_dir/eco_antenna.rpt

    extract eco_after
    report_corners "routed, extracted, after repair"
}
set after [misses]

# ----------------------------------------------------------------------------
# Report of changes
# ----------------------------------------------------------------------------

set channel [open $change_report w]
puts $channel [format "%-28s %10s %10s" "ECO on the routed database" before after]
foreach {key title} {setup_ps "setup slack at SS, ps" hold_ps "hold slack at FF, ps"} {
    puts $channel [format "%-28s %10.1f %10.1f" $title [dict get $before $key] [dict get $after $key]]
}
foreach {key title} {slew "slew misses" cap "capacitance misses" fanout "fanout misses"} {
    puts $channel [format "%-28s %10d %10d" $title [dict get $before $key] [dict get $after $key]]
}
puts $channel [format "%-28s %10d" "cells added" [llength $added]]
puts $channel [format "%-28s %10d" "cells removed" [llength $removed]]
puts $channel [format "%-28s %10d" "cells resized" [llength $resized]]
puts $channel [format "%-28s %10d" "cells moved" [llength $moved]]
if {![dict get $before repair]} {
    puts $channel "No miss against the margins of $eco_setup_margin ps (setup) and $eco_hold_margin ps (hold): no change"
}
foreach name [lsort [concat $added $resized]] {
    puts $channel "changed $name [lindex [dict get [cell_state] $name] 0]"
}
close $channel
puts "ECO: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

check_constraints
check_macros
check_supplies 1
check_slack $eco_setup_margin $eco_hold_floor
report_design_area

save_stage eco
