# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers by path class and region
# ----------------------------------------------------------------------------

# make hold-buffers passes REPORT_DB and REPORT_FILE. A hold buffer is a
# cell that hold repair inserted (its name starts with hold). Each is
# counted once, by the pins its chain of buffers ends on and by where it
# stands.

source [file dirname [info script]]/../flow/open.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints

set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set lite_registers [dict create]
foreach cell [all_registers -cells -edge_triggered -clock lite_clk] {
    dict set lite_registers [get_full_name $cell] 1
}

# buffer_like INST: a buffer or inverter that passes a path on
proc buffer_like {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# input_net INST, output_net INST: the nets on a one-input cell
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# launch INST: the cell or port that drives the chain INST stands on
proc launch {inst} {
    set steps 0
    while {[incr steps] < 200} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return {none {}}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {none {}}
        }
        if {![buffer_like $driver]} {
            return [list cell [$driver getName]]
        }
        set inst $driver
    }
    error "no launch found behind [$inst getName]"
}

# capture INST: the cell pins and ports that the chain from INST ends on
proc capture {inst} {
    set ends {}
    set front [list $inst]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set net [output_net $cell]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                lappend ends [list port [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[buffer_like $sink]} {
                    if {![dict exists $seen [$sink getName]]} {
                        dict set seen [$sink getName] 1
                        lappend next $sink
                    }
                } else {
                    lappend ends [list pin [$sink getName] [[$iterm getMTerm] getName] [[$sink getMaster] getName]]
                }
            }
        }
        set front $next
    }
    return $ends
}

# path_class INST: scan, crossing, sram, gate enable, port or other. A clock
# gate is no register of all_registers, so its enable and test enable pins
# are named before the crossing test, which reads register clocks.
proc path_class {inst} {
    lassign [launch $inst] kind source
    set classes [dict create]
    foreach end [capture $inst] {
        if {[lindex $end 0] eq "port"} {
            dict set classes "output port" 1
            continue
        }
        lassign $end - cell pin master
        if {$master eq $::sram_master} {
            dict set classes "SRAM input pin" 1
        } elseif {[string match ICG* $master] && $pin eq "ENA"} {
            dict set classes "clock gate enable" 1
        } elseif {[string match ICG* $master] && $pin eq "SE"} {
            dict set classes "clock gate test enable" 1
        } elseif {$pin eq "SI"} {
            dict set classes "scan Q to SI" 1
        } elseif {$kind eq "cell" && [dict exists $::lite_registers $source] != [dict exists $::lite_registers $cell]
                  && ([dict exists $::lite_registers $source] || [dict exists $::lite_registers $cell])} {
            dict set classes "clk and lite_clk crossing" 1
        } elseif {$kind eq "port"} {
            dict set classes "input port" 1
        } else {
            dict set classes "other register or gate" 1
        }
    }
    if {$kind eq "cell" && [[[$::block findInst $source] getMaster] getName] eq $::sram_master} {
        dict set classes "SRAM output pin" 1
    }
    set names [dict keys $classes]
    if {[llength $names] == 0} {
        return "no load"
    }
    if {[llength $names] > 1} {
        return "several: [join [lsort $names] {, }]"
    }
    return [lindex $names 0]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set slice_width [expr {([$core xMax] - [$core xMin]) / double($lanes)}]
set sram_top    [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
}
set strip_bottom [expr {$sram_top + round($sram_halo_y * $dbu)}]

# region INST: the lane slice and whether it stands beside the SRAMs or
# in the strip above them
proc region {inst} {
    lassign [$inst getLocation] x y
    set lane [expr {min($::lanes - 1, int(($x - [$::core xMin]) / $::slice_width))}]
    if {$y < $::strip_bottom} {
        return "lane $lane column"
    }
    return "lane $lane strip"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Every class is listed, with a count of 0 where no buffer falls in it.
set by_class  [dict create]
foreach class {"SRAM input pin" "scan Q to SI" "clock gate enable" "clock gate test enable" "other register or gate"
               "input port" "output port" "clk and lite_clk crossing"} {
    dict set by_class $class 0
}
set by_region [dict create]
set by_master [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    incr total
    dict incr by_class  [path_class $inst]
    dict incr by_region [region $inst]
    dict incr by_master [[$inst getMaster] getName]
}

set channel [open $report_file w]
puts $channel "Hold buffers of [file tail $::env(REPORT_DB)]: $total"
puts $channel "Registers by clock, through the clock gates: clk [llength [all_registers -cells -edge_triggered -clock clk]],\
    lite_clk [dict size $lite_registers]"
foreach {title table} [list "Path class" $by_class "Region" $by_region "Cell" $by_master] {
    puts $channel ""
    puts $channel [format "%-52s %7s %6s" $title count share]
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
        puts $channel [format "%-52s %7d %5.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
}
close $channel
