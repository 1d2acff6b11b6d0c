# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew at port and crossing registers
# ----------------------------------------------------------------------------

# make clock-report passes REPORT_DB, REPORT_SPEF and REPORT_FILE. Without
# the SPEF the wires are estimated from the placement. The bounds are the
# flow's own tree targets, cts_max_skew and balance_tolerance.

source [file dirname [info script]]/../flow/open.tcl

set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
if {[file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set wires "extracted"
} else {
    wire_values
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Registers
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

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# A group that holds registers of both clocks is reported by clock. A
# register without a tree shows an arrival of 0, or the delay of an ideal
# net that drives thousands of pins.
set faults {}
set handle [open $report_file w]
puts $handle "# clock arrival at port and crossing registers of [file tail $::env(REPORT_DB)], wires $wires, ps, late rising edge"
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
foreach fault $faults {
    puts $handle "FAIL: $fault"
}
if {![llength $faults]} {
    puts $handle "PASS: port and crossing registers within their bounds"
}
close $handle

set handle [open $report_file]
puts [read $handle]
close $handle
if {[llength $faults]} {
    error "[llength $faults] clock report faults"
}
