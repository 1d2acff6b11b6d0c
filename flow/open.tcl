# ----------------------------------------------------------------------------
# open.tcl  Libraries, corners and the previous stage's database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
if {[info exists view_corner]} {
    set corners [list $view_corner]
}

# Both corners stay loaded, so that setup is repaired at SS and hold at FF.
# A timing view's session loads its own corner alone.
define_corners {*}$corners
foreach corner $corners {
    # Of two releases of a library the first is read, as the kit's corner lists
    # do. The later FF release of SIMPLE lacks some arcs.
    foreach vt $vt_flavours {
        foreach family $cell_families {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]] 0]
            read_liberty -corner $corner $file
            lappend liberty_files($corner) $file
        }
    }
    # The SRAM has a typical view only, which serves both corners.
    read_liberty -corner $corner $sram_lib
    lappend liberty_files($corner) $sram_lib
}

# open_stage NAME: the database that stage NAME saved
proc open_stage {name} {
    read_db $::layout_dir/$name.odb
}

# save_stage NAME: database and DEF of this stage
proc save_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# master_area MASTER: area of a cell or macro in um2
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# read_mode_sdc MODE FILE: one mode's constraints, failing on names that
# match nothing
proc read_mode_sdc {mode file} {
    utl::teeStringBegin
    read_sdc -mode $mode $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found} $log]
    if {$unmatched} {
        error "$file: $unmatched constraint names match nothing"
    }
}

# read_constraints: the functional SDC. The first mode of a session takes
# over the corners' scenes.
proc read_constraints {} {
    set_mode func
    read_mode_sdc func $::sdc_func
}

# read_shift_constraints: the shift SDC as a second mode, with a scene at
# every corner (shift_SS, shift_FF), so that repair and reports time both
# modes. Parasitics must be read or estimated after it.
proc read_shift_constraints {} {
    read_mode_sdc shift $::sdc_shift
    if {![llength [get_scenes -modes shift]]} {
        foreach corner $::corners {
            define_scene shift_$corner -mode shift -liberty $::liberty_files($corner)
        }
    }
    set_mode func
}

# wire_values: layer RC of the kit, with clocks estimated on M5. The kit
# gives M8 and M9 no resistance, which stops the grid analysis, so they get
# the values of the extraction rules.
proc wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::cts_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# report_corners TITLE: setup and hold slack of each scene, every corner
# of every mode loaded, then TNS
proc report_corners {title} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts "Scene $name, $title"
        report_checks -path_delay max -scenes $name -format slack_only
        report_checks -path_delay min -scenes $name -format slack_only
    }
    report_tns -max
    report_tns -min
}

# worst_of DELAY CORNER: worst max or min slack at a corner over the modes
# loaded
proc worst_of {delay corner} {
    set slacks {}
    foreach scene [get_scenes] {
        if {[get_name $scene] in [list $corner shift_$corner]} {
            lappend slacks [worst_slack -$delay -scene [get_name $scene]]
        }
    }
    tcl::mathfunc::min {*}$slacks
}

# run_hook NAME: the tool's own step of that name, where its hook file
# defines one
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
proc run_hook {name} {
    if {[llength [info procs ::hook_$name]]} {
        ::hook_$name
    } else {
        puts "Hook: no step of the tool's own after $name"
    }
}

# repair_hold MARGIN: hold repair at the hold corner, with the delay cells
# free for it alone. The tool's own form of the step, where its hook file
# has one, pads only the ends that miss the margin.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    if {[llength [info procs ::hook_repair_hold]]} {
        ::hook_repair_hold $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
    set_dont_use $::hold_cells
}

# flip_flops: every edge-triggered register but the clock gates, by name
proc flip_flops {} {
    set flops [dict create]
    foreach cell [all_registers -cells -edge_triggered] {
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        dict set flops [get_full_name $cell] $cell
    }
    return $flops
}

# clock_gates: every clock gate cell by the gate it stands for, as a dict of
# gate name and cells. The tree builder names a copy clone_N_ followed by the
# gate's name, in which each character but letters and digits becomes an
# underscore.
proc clock_gates {} {
    set cells [get_cells -hierarchical -filter {ref_name =~ ICG*}]
    set originals [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![regexp {^clone_\d+_} $name]} {
            dict set originals [regsub -all {[^A-Za-z0-9]} $name _] $name
        }
    }
    set gates [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[regexp {^clone_\d+_(.*)$} $name -> flat] && [dict exists $originals $flat]} {
            set name [dict get $originals $flat]
        }
        dict lappend gates $name $cell
    }
    lsort -stride 2 -dictionary $gates
}

# clock_sinks PIN: the input pins that the clock on PIN reaches through
# buffers and inverters
proc clock_sinks {pin} {
    set sinks {}
    set front [list $pin]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
                    lappend next [get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    lappend sinks $load
                }
            }
        }
        set front $next
    }
    return $sinks
}

# gate_sinks CELLS: what the clock of a gate and its copies reaches, as a
# dict of registers (clock pins of flip-flops and SRAMs), srams, gates
# (clock gates below) and other (any other pin)
proc gate_sinks {cells} {
    set found [dict create registers {} srams 0 gates 0 other {}]
    foreach cell $cells {
        foreach sink [clock_sinks [get_pins -of_objects $cell -filter "direction == output"]] {
            set master [get_property [get_cells -of_objects $sink] ref_name]
            if {[string match ICG* $master]} {
                dict incr found gates
            } elseif {$master eq $::sram_master} {
                dict incr found srams
                dict lappend found registers $sink
            } elseif {[get_property $sink is_register_clock]} {
                dict lappend found registers $sink
            } else {
                dict lappend found other $sink
            }
        }
    }
    return $found
}

# capturing FLOPS PINS: names of the registers whose data pins PINS reach
proc capturing {flops pins} {
    set found [dict create]
    foreach pin [get_fanout -from $pins -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flops $cell]} {
            dict set found $cell 1
        }
    }
    dict keys $found
}

# launching FLOPS PINS: names of the registers whose outputs reach PINS
proc launching {flops pins} {
    set found [dict create]
    foreach pin [get_fanin -to $pins -startpoints_only] {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flops $cell]} {
            dict set found $cell 1
        }
    }
    dict keys $found
}

# crossing_registers FLOPS: the lite_clk and clk registers at either end of
# a path between the two clocks, as {lite_clk names clk names}
proc crossing_registers {flops} {
    set lite {}
    foreach cell [all_registers -cells -edge_triggered -clock lite_clk] {
        set name [get_full_name $cell]
        if {[dict exists $flops $name]} {
            lappend lite $name
        }
    }
    set core [dict create]
    set lite_side {}
    foreach name $lite {
        set cell [dict get $flops $name]
        set reached [concat [capturing $flops [get_pins -of_objects $cell -filter "direction == output"]] \
                            [launching $flops [get_pins -of_objects $cell -filter "direction == input"]]]
        set crossed 0
        foreach other $reached {
            if {$other ni $lite} {
                dict set core $other 1
                set crossed 1
            }
        }
        if {$crossed} {
            lappend lite_side $name
        }
    }
    list lite_clk $lite_side clk [dict keys $core]
}

# pin_arrival PIN CORNER: clock and late rising arrival at a clock pin
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    list $clock $late
}

# register_arrival CELL CORNER: the same at the register's clock pin
proc register_arrival {cell corner} {
    pin_arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"] $corner
}

# mean_arrival FLOPS NAMES CORNER: mean late arrival at these registers
proc mean_arrival {flops names corner} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex [register_arrival [dict get $flops $name] $corner] 1]}]
    }
    expr {$sum / [llength $names]}
}
