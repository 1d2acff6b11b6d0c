# ----------------------------------------------------------------------------
# route.tcl  Repair of the touched paths, fill and incremental routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/checks.tcl
source [file dirname [info script]]/settings.tcl

open_stage eco_edit
set ::clock_tree_built 1
read_constraints
read_shift_constraints
wire_values
set_dont_use $tree_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Start cells may be neither resized nor moved, so repair works on the new
# cells and on buffers of its own.
set start [dict create]
set start_fill {}
set handle [open $layout_dir/eco_start.tsv]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] in $fill_cells} {
        lappend start_fill $fields
    } else {
        dict set start [lindex $fields 0] 1
    }
}
close $handle

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------

# Start nets keep the parasitics extracted from the final layout of release
# 1.1, and the new and touched nets are estimated from the placement. Only
# paths through new cells can miss, since every other path was signed off.
global_route -start_incremental

# The edits were made in the session before, so the router's incremental
# mode has not seen them. Every net of a new cell, and every start net whose
# pins changed, is reconnected pin by pin inside the incremental window, so
# that global routing routes it again and the detailed router finds guides
# for it.
set touched [dict create]
set handle [open $layout_dir/eco_touched.txt]
while {[gets $handle name] >= 0} {
    dict set touched $name 1
}
close $handle
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}

set fixed 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
        incr fixed
    }
}
puts "ECO: $fixed start cells kept as they are"

estimate_parasitics -placement
read_spef $eco_start_spef
report_corners "ECO placed, before repair"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
report_corners "ECO placed, after repair"

# Repair buffers and resized new cells are legalized with every start cell
# fixed.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Slew, capacitance and fanout of the placed ECO, before any wire is drawn
estimate_parasitics -placement
read_spef $eco_start_spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_placed_limits.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]
if {$limits} {
    error "$limits slew, capacitance or fanout misses on the placed ECO, see $report_dir/eco_placed_limits.rpt"
}
puts "Check: no slew, capacitance or fanout miss on the placed ECO"
save_stage eco_placed

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

# Every net of a new cell, repair buffers' too, and every start net whose
# pins changed, loses its wires and is routed again.
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets touched, $cleared of them lose their wires"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The fill of release 1.1 goes back wherever no new cell took its place,
# and the rest of each gap is filled, all before the router runs, because
# the decaps carry M1 shapes of their own.
set dbu [$block getDbUnitsPerMicron]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $start_fill {
    lassign $fill name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "ECO: $restored of [llength $start_fill] fill cells of release 1.1 put back"
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
check_fill
check_supplies 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_route_drc.rpt -verbose 1
run_hook routed

check_router_markers $report_dir/eco_route_drc.rpt
check_antenna_rules $report_dir/eco_route_antenna.rpt
check_constraints
check_macros
check_supplies 1
report_design_area

save_stage route
