# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrival at port, crossing and gated registers
# ----------------------------------------------------------------------------

# make clock-report passes REPORT_DB, REPORT_SPEF and REPORT_FILE. Without
# the SPEF the wires are estimated from the placement. A placed ECO passes
# the parasitics of its start layout as REPORT_SPEF_BASE, which then stand
# for every net that they name. The bounds are the
# flow's own tree targets, cts_max_skew and balance_tolerance.

source [file dirname [info script]]/../flow/open.tcl

set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]

# Both modes are loaded before the parasitics, so that every scene gets them.
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
read_shift_constraints
if {[info exists ::env(REPORT_SPEF_BASE)]} {
    wire_values
    estimate_parasitics -placement
    read_spef $::env(REPORT_SPEF_BASE)
    set wires "extracted where routed before, new nets estimated from the placement"
} elseif {[file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set wires "extracted"
} else {
    wire_values
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

set faults {}
set handle [open $report_file w]
puts $handle "# clock report of [file tail $::env(REPORT_DB)], wires $wires, ps, late rising edge"

# ----------------------------------------------------------------------------
# Port and crossing registers
# ----------------------------------------------------------------------------

set flops [flip_flops]

# Port groups by interface. scan_en reaches every flip-flop and is left out.
set groups [dict create]
dict set groups ingress    [concat [capturing $flops [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid}]] \
                                   [launching $flops [get_ports in_tready]]]
dict set groups egress     [concat [capturing $flops [get_ports out_tready]] \
                                   [launching $flops [get_ports {out_tdata[*] out_tuser[*] out_tlast out_tvalid}]]]
dict set groups axi_lite   [concat [capturing $flops [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid
                                                                 cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]] \
                                   [launching $flops [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid
                                                                 cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]]]
dict set groups resets     [capturing $flops [get_ports {rst_n lite_rst_n}]]
dict set groups scan_ports [concat [capturing $flops [get_ports {scan_in[*]}]] [launching $flops [get_ports {scan_out[*]}]]]

# Crossings: the registers at either end of each path between the clocks
set crossing [crossing_registers $flops]
dict set groups crossing_clk      [dict get $crossing clk]
dict set groups crossing_lite_clk [dict get $crossing lite_clk]

# A group that holds registers of both clocks is reported by clock. A
# register without a tree shows an arrival of 0, or the delay of an ideal
# net that drives thousands of pins.
puts $handle ""
puts $handle [format "%-18s %-9s %-6s %6s %9s %9s %9s %8s" group clock corner flops earliest mean latest spread]
set means [dict create]
dict for {group names} $groups {
    if {![llength $names]} {
        lappend faults "$group: no registers found"
        continue
    }
    foreach corner $corners {
        set times [dict create]
        foreach name $names {
            lassign [register_arrival [dict get $flops $name] $corner] clock late
            dict lappend times $clock $late
        }
        dict for {clock values} $times {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $group $clock $corner $mean
            puts $handle [format "%-18s %-9s %-6s %6d %9.1f %9.1f %9.1f %8.1f" \
                $group $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
            if {$high <= 0.0} {
                lappend faults "$group on $clock at $corner: no clock insertion delay, so no tree is built"
            } elseif {$high - $low > $cts_max_skew} {
                lappend faults [format "%s on %s at %s: spread %.1f ps over %s ps" $group $clock $corner [expr {$high - $low}] $cts_max_skew]
            }
        }
    }
}

# Balance of the two trees at the crossing
foreach corner $corners {
    if {![dict exists $means crossing_clk clk $corner] || ![dict exists $means crossing_lite_clk lite_clk $corner]} continue
    set gap [expr {[dict get $means crossing_clk clk $corner] - [dict get $means crossing_lite_clk lite_clk $corner]}]
    puts $handle [format "crossing balance at %s: clk minus lite_clk %.1f ps" $corner $gap]
    if {abs($gap) > $balance_tolerance} {
        lappend faults [format "crossing at %s: clk and lite_clk differ by %.1f ps, over %s ps" $corner $gap $balance_tolerance]
    }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

set gates [clock_gates]
set gate_cells [concat {*}[dict values $gates]]
if {![llength $gate_cells]} {
    lappend faults "clock gates: none found"
}

# Arrivals at the gate's own clock pins and at its registers. Registers
# behind a further gate count with that gate, and the skew bound is the
# tree's own.
puts $handle ""
puts $handle [format "%-52s %6s %5s %5s %5s %-6s %9s %9s %9s %9s %8s" \
    gate copies flops srams gates corner clock_pin earliest mean latest skew]
set gate_count 0
dict for {gate cells} $gates {
    set sinks     [gate_sinks $cells]
    set registers [dict get $sinks registers]
    set srams     [dict get $sinks srams]
    set below     [dict get $sinks gates]
    foreach sink [dict get $sinks other] {
        lappend faults "$gate: its clock reaches [get_full_name $sink], which is no clock pin"
    }
    incr gate_count
    foreach corner $corners {
        set clock_pins {}
        foreach cell $cells {
            lappend clock_pins [lindex [pin_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] $corner] 1]
        }
        set times [lmap pin $registers { lindex [pin_arrival $pin $corner] 1 }]
        if {[llength $times]} {
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set skew [expr {$high - $low}]
            set row [format "%9.1f %9.1f %9.1f %8.1f" $low $mean $high $skew]
            if {$skew > $cts_max_skew} {
                lappend faults [format "%s at %s: skew %.1f ps among its %d registers, over %s ps" \
                    $gate $corner $skew [llength $times] $cts_max_skew]
            }
        } else {
            set row [format "%9s %9s %9s %8s" - - - -]
        }
        puts $handle [format "%-52s %6d %5d %5d %5d %-6s %9.1f %s" \
            $gate [expr {[llength $cells] - 1}] [expr {[llength $registers] - $srams}] $srams $below $corner \
            [tcl::mathfunc::max {*}$clock_pins] $row]
    }
    if {![llength $registers] && !$below} {
        lappend faults "$gate: its clock reaches no register, SRAM or gate"
    }
}
puts $handle "clock gates: $gate_count, [llength $gate_cells] cells with their copies"

# ----------------------------------------------------------------------------
# Enable slack
# ----------------------------------------------------------------------------

# Each gate's enable is timed against its own clock pin by the setup and hold
# arcs of the cell. The timer counts these as data checks in the path group
# of the gate's clock, not as clock gating checks, so they are read from
# report_checks at the enable pins, in every scene of both modes. An enable
# without a check in some scene fails.
set enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA"]

# A spare clock gate's enable is held by its module's tie and has no check
# until a metal-only change wires it to a load enable. Any other tied enable
# is a fault.
set timed {}
set tied 0
foreach pin $enables {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        lappend timed $pin
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match TIE* [get_property [get_property $cell liberty_cell] name]]} {
        lappend timed $pin
    } elseif {[string match spare_* [get_full_name $pin]]} {
        incr tied
    } else {
        lappend faults "gate enable [get_full_name $pin] is tied to [get_full_name $cell]"
    }
}
set enables $timed
set enable_names [lmap pin $enables { get_full_name $pin }]
puts $handle ""
puts $handle "Spare clock gates with the enable on their tie, not timed: $tied"
puts $handle [format "%-10s %-6s %-6s %6s %9s  %s" mode corner check gates worst pin]
foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set mode  [expr {[string match shift_* $scene_name] ? "shift" : "func"}]
    set corner [regsub {^shift_} $scene_name {}]
    foreach {delay check} {max setup min hold} {
        with_output_to_variable text {
            report_checks -to $enables -path_delay $delay -scenes $scene_name -format end \
                -group_path_count [expr {2 * [llength $enables]}] -endpoint_path_count 1 -no_line_splits
        }
        set slacks [dict create]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+) \(ICG\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
                dict set slacks $pin $slack
            }
        }
        set missing [lmap name $enable_names { expr {[dict exists $slacks $name] ? [continue] : $name} }]
        if {[llength $missing]} {
            lappend faults "$mode $corner $check: [llength $missing] gate enables have no check, first [lindex $missing 0]"
        }
        if {![dict size $slacks]} {
            puts $handle [format "%-10s %-6s %-6s %6d %9s  %s" $mode $corner $check 0 - -]
            continue
        }
        lassign [lsort -real -stride 2 -index 1 $slacks] worst_pin worst
        puts $handle [format "%-10s %-6s %-6s %6d %9.1f  %s" $mode $corner $check [dict size $slacks] $worst $worst_pin]
        if {$worst < 0} {
            lappend faults [format "%s %s %s: enable slack %.1f ps at %s" $mode $corner $check $worst $worst_pin]
        }
    }
}

# An enable that an input port reaches within the cycle would move the port's
# capture point to the gate's earlier clock pin. Such groups keep their
# multiplexers, so any port found here fails.
set enable_set [dict create]
foreach name $enable_names {
    dict set enable_set $name 1
}
set port_enables 0
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[dict exists $enable_set [get_full_name $pin]]} {
            incr port_enables
            lappend faults "input [get_full_name $port] reaches the enable [get_full_name $pin] within the cycle"
        }
    }
}
puts $handle "enables reached from input ports within the cycle: $port_enables"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts $handle ""
foreach fault $faults {
    puts $handle "FAIL: $fault"
}
if {![llength $faults]} {
    puts $handle "PASS: port, crossing and gated registers within their bounds, every gate enable met"
}
close $handle

set handle [open $report_file]
puts [read $handle]
close $handle
if {[llength $faults]} {
    error "[llength $faults] clock report faults"
}
