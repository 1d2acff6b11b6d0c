# ----------------------------------------------------------------------------
# metal_eco.tcl  Metal-only change on a routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl

# The base's final outputs come from the folder that make names.
set base_dir $::env(METAL_BASE)
read_db $base_dir/finish.odb
set ::clock_tree_built 1
read_constraints
read_shift_constraints
wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# scene_slacks: worst setup and hold slack of every scene, in ps
proc scene_slacks {} {
    set slacks [dict create]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        dict set slacks $name [list [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    return $slacks
}

# net_slacks NET: worst setup slack through the net at the setup corner and
# worst hold slack at the hold corner, functional mode then shift mode,
# with a dash where no path runs
proc net_slacks {name} {
    set slacks {}
    set net [get_nets -quiet [string map {\\ {}} $name]]
    foreach {delay corner} [list max $::setup_corner min $::hold_corner] {
        foreach scene [list $corner shift_$corner] {
            set ends {}
            if {[llength $net]} {
                set ends [find_timing_paths -through $net -path_delay $delay -scenes $scene]
            }
            lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
        }
    }
    return $slacks
}

# base_layers: master, origin, orientation and status of every instance,
# fill, decap and tap cells included
proc base_layers {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

read_spef $base_dir/finish.spef
report_corners "base, extracted"
set before_slacks [scene_slacks]
set before_layers [base_layers]
puts "Metal: base of [dict size $before_layers] instances"

# ----------------------------------------------------------------------------
# Edit steps of the change file
# ----------------------------------------------------------------------------

# Every pin that an edit moves clears dont_touch on its instance and on the
# nets it leaves and joins, since odb refuses to reconnect a kept object.
# The flags go back once the edits are done, so that the next change finds
# the kept cells as the base left them.
set touched_cells [dict create]
set touched_nets  [dict create]
set net_before    [dict create]
set attached      {}
set edits         {}

# find_instance NAME: the instance, its name written with or without
# escaped brackets
proc find_instance {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no instance $name"
}

# find_pin INSTANCE PIN
proc find_pin {name pin} {
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $name has no pin $pin"
    }
    return $iterm
}

# net_of INSTANCE PIN: name of the net on the pin
proc net_of {name pin} {
    set net [[find_pin $name $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: $name/$pin is on no net"
    }
    return [$net getName]
}

# release_cell INSTANCE, release_net NET: clears dont_touch, once, and
# keeps the old flag
proc release_cell {inst} {
    set name [$inst getName]
    if {![dict exists $::touched_cells $name]} {
        dict set ::touched_cells $name [list [[$inst getMaster] getName] [$inst isDoNotTouch]]
        $inst setDoNotTouch 0
    }
}
proc release_net {net} {
    set name [$net getName]
    if {![dict exists $::touched_nets $name]} {
        dict set ::touched_nets $name [$net isDoNotTouch]
        dict set ::net_before $name [net_slacks $name]
        $net setDoNotTouch 0
    }
}

# detach_pin INSTANCE PIN: takes the pin off its net
proc detach_pin {name pin} {
    set iterm [find_pin $name $pin]
    release_cell [$iterm getInst]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        release_net $net
        $iterm disconnect
        lappend ::edits "detach $name/$pin from [$net getName]"
    }
}

# attach_pin INSTANCE PIN NET: moves the pin onto the net, which is made
# when no net has that name
proc attach_pin {name pin net_name} {
    detach_pin $name $pin
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        dict set ::touched_nets $net_name 0
        dict set ::net_before $net_name {- - - -}
        lappend ::edits "new net $net_name"
    }
    release_net $net
    [find_pin $name $pin] connect $net
    lappend ::attached [list $name $pin]
    lappend ::edits "attach $name/$pin to $net_name"
}

# move_loads FROM_INSTANCE FROM_PIN TO_INSTANCE TO_PIN: every load on the
# net of the first pin goes to the net of the second
proc move_loads {from_name from_pin to_name to_pin} {
    set from [[find_pin $from_name $from_pin] getNet]
    set to   [net_of $to_name $to_pin]
    set loads {}
    if {$from ne "NULL"} {
        foreach iterm [$from getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength $loads]} {
        error "metal: $from_name/$from_pin drives no load"
    }
    foreach load $loads {
        attach_pin {*}$load $to
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Pins move inside the incremental window, so that global routing sees
# every net whose pins changed. The change file calls the steps above.
global_route -start_incremental
source $::env(METAL_CHANGES)

dict for {name cell} $touched_cells {
    [find_instance $name] setDoNotTouch [lindex $cell 1]
}
dict for {name kept} $touched_nets {
    [$block findNet $name] setDoNotTouch $kept
}

# Connections of the touched nets and cells
set faults {}
dict for {name kept} $touched_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [$iterm getIoType] {
            OUTPUT  { incr drivers }
            INPUT   { incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { incr drivers }
            OUTPUT  { incr loads }
        }
    }
    if {$drivers > 1 || ($loads && !$drivers)} {
        lappend faults "$name has $drivers drivers and $loads loads"
    }
}
dict for {name cell} $touched_cells {
    foreach iterm [[find_instance $name] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is open"
        }
    }
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "metal: [llength $faults] connection faults after the edits"
}
puts "Metal: [llength $edits] edits, [dict size $touched_cells] cells and [dict size $touched_nets] nets touched"

# Every touched net loses its wires and is routed again.
set rerouted {}
dict for {name kept} $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend rerouted $name
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/metal_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/metal_drc.rpt -verbose 1
run_hook routed

check_router_markers $report_dir/metal_drc.rpt
check_antenna_rules $report_dir/metal_antenna.rpt

# Base layers as in the base: no cell added, removed, moved, resized or
# swapped, fill and taps included
set after_layers [base_layers]
set changed {}
dict for {name state} $before_layers {
    if {![dict exists $after_layers $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after_layers $name] ne $state} {
        lappend changed "$name was $state, is [dict get $after_layers $name]"
    }
}
dict for {name state} $after_layers {
    if {![dict exists $before_layers $name]} {
        lappend changed "$name added"
    }
}
if {[llength $changed]} {
    puts [join [lrange $changed 0 19] "\n"]
    error "metal: [llength $changed] instances differ from the base"
}
puts "Check: all [dict size $after_layers] instances as in the base"

# ----------------------------------------------------------------------------
# Final database, netlist and constraints
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_fill
check_supplies 1
check_constraints
check_macros

save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $layout_dir/finish.v
write_sdc $layout_dir/finish.sdc

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/finish.spef
read_spef $layout_dir/finish.spef

report_corners "metal-only change, extracted"
set after_slacks [scene_slacks]
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 40 -format end \
    > $report_dir/finish_setup_ends.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 40 -format end \
    > $report_dir/finish_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_limits.rpt

# Worst path through each input pin that an edit attached, setup at the
# setup corner and hold at the hold corner, in both modes
set path_report $report_dir/metal_paths.rpt
file delete -force $path_report
foreach entry $attached {
    lassign $entry name pin
    if {[[find_pin $name $pin] getIoType] ne "INPUT"} continue
    set sta_pin [get_pins -quiet [string map {\\ {}} $name]/$pin]
    if {![llength $sta_pin]} continue
    foreach {delay corner} [list max $setup_corner min $hold_corner] {
        foreach scene [list $corner shift_$corner] {
            report_checks -path_delay $delay -scenes $scene -through $sta_pin \
                -fields {fanout capacitance slew} >> $path_report
        }
    }
}

# ----------------------------------------------------------------------------
# Report of the change
# ----------------------------------------------------------------------------

set channel [open $report_dir/metal_changes.rpt w]
puts $channel [format "%-12s %12s %12s %12s %12s" scene "setup base" "setup now" "hold base" "hold now"]
dict for {scene slacks} $before_slacks {
    lassign $slacks setup_before hold_before
    lassign [dict get $after_slacks $scene] setup_after hold_after
    puts $channel [format "%-12s %12.1f %12.1f %12.1f %12.1f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $channel ""
puts $channel "cells touched: [dict size $touched_cells]"
dict for {name cell} $touched_cells {
    puts $channel [format "  %-48s %-24s %s" $name [lindex $cell 0] [expr {[lindex $cell 1] ? "kept" : "free"}]]
}
puts $channel "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  $name"
}
puts $channel ""
set columns "%-24s %9s %9s   %9s %9s   %9s %9s   %9s %9s"
puts $channel [format $columns "" "setup" $setup_corner "setup" shift_$setup_corner "hold" $hold_corner "hold" shift_$hold_corner]
puts $channel [format $columns "touched net" base now base now base now base now]
dict for {name kept} $touched_nets {
    set row [list $name]
    foreach before [dict get $net_before $name] after [net_slacks $name] {
        lappend row $before $after
    }
    puts $channel [format $columns {*}$row]
}
puts $channel "edits: [llength $edits]"
foreach edit $edits {
    puts $channel "  $edit"
}
close $channel

check_slack $eco_setup_margin $eco_hold_floor
