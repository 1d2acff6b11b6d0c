# ----------------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ----------------------------------------------------------------------------

# check_constraints: no gap that check_setup finds (unclocked registers,
# unconstrained endpoints, ports without delays, loops)
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set gaps [regexp -all -line {^Warning: There (is|are) } $text]
    if {$gaps} {
        puts $text
        error "check_setup finds $gaps kinds of gaps in the constraints"
    }
    puts "Check: constraints complete"
}

# check_macros: every macro placed and fixed inside the core, on the
# manufacturing grid, in its planned orientation, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "[llength $faults] macro faults"
    }
    puts "Check: [expr {[llength $boxes] / 5}] macros placed legally"
}

# check_supplies LEGAL: every supply pin on its net, and each net in one
# piece; cells count as joined to the rails only once LEGAL is set
proc check_supplies {legal} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] "\n"]
        error "[llength $open] supply pins are not on their nets"
    }
    foreach net [list $::power_net $::ground_net] {
        check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]
    }
    puts "Check: every supply pin connected, grid in one piece"
}

# check_router_markers REPORT: no violation left in the router's report
proc check_router_markers {report} {
    if {![file exists $report]} {
        error "$report: no report from the router"
    }
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$markers} {
        error "$markers router violations left, see $report"
    }
    puts "Check: no router violations"
}

# check_antenna_rules REPORT: no net breaks the antenna rules of the
# technology LEF
proc check_antenna_rules {report} {
    set count [check_antennas -report_file $report]
    if {$count} {
        error "$count antenna violations, see $report"
    }
    puts "Check: no antenna violations"
}

# check_fill: the cells in every row, fill included, cover the row
proc check_fill {} {
    set block [ord::get_db_block]
    set row_width [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
    set covered [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[dict exists $row_width [$box yMin]]} {
            dict incr covered [$box yMin] [$master getWidth]
        }
    }
    set gaps 0
    dict for {y width} $row_width {
        if {![dict exists $covered $y] || [dict get $covered $y] < $width} {
            incr gaps
        }
    }
    if {$gaps} {
        error "$gaps of [dict size $row_width] row lines are not filled"
    }
    puts "Check: all [dict size $row_width] row lines filled"
}

# check_slack SETUP_FLOOR HOLD_FLOOR: setup at the setup corner and hold at
# the hold corner, in every mode loaded, no worse than these slacks, so that
# later stages can close
proc check_slack {setup_floor hold_floor} {
    set setup [worst_of max $::setup_corner]
    set hold  [worst_of min $::hold_corner]
    puts [format "Check: setup %.1f ps at %s, hold %.1f ps at %s" $setup $::setup_corner $hold $::hold_corner]
    if {$setup < $setup_floor || $hold < $hold_floor} {
        error "slack below the floors of $setup_floor ps for setup and $hold_floor ps for hold"
    }
}

# check_gate_trees: the registers below each register-group gate and its
# copies lie within the tree's own skew bound (cts_max_skew) at the setup
# corner. Lane gates reach most of a lane, so their skew is the tree's and is
# reported only.
proc check_gate_trees {} {
    set gates [clock_gates]
    set copies 0
    set worst_group 0.0
    set worst_lane 0.0
    set over {}
    dict for {gate cells} $gates {
        incr copies [expr {[llength $cells] - 1}]
        set registers [dict get [gate_sinks $cells] registers]
        if {[llength $registers] < 2} continue
        set times [lmap pin $registers { lindex [pin_arrival $pin $::setup_corner] 1 }]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {[llength $registers] > $::gate_group_limit} {
            set worst_lane [expr {max($worst_lane, $skew)}]
            continue
        }
        set worst_group [expr {max($worst_group, $skew)}]
        if {$skew > $::cts_max_skew} {
            lappend over [format "%s: %.1f ps among %d registers" $gate $skew [llength $registers]]
        }
    }
    if {[llength $over]} {
        puts [join $over "\n"]
        error "[llength $over] register-group gates have more skew below them than the tree's $::cts_max_skew ps"
    }
    puts [format "Check: %d clock gates and %d copies, skew below a register-group gate at most %.1f ps, below a lane gate %.1f ps, at %s" \
        [dict size $gates] $copies $worst_group $worst_lane $::setup_corner]
}
