# ----------------------------------------------------------------------------
# recip_paths.tcl  Reciprocal request and return paths by lane
# ----------------------------------------------------------------------------

# make recip-paths passes REPORT_DB, REPORT_SPEF and REPORT_FILE. Without the
# SPEF the wires are estimated from the placement. Both legs of the round
# trip are single-cycle paths in functional mode, so each lane's worst setup
# slack at the setup corner is reported with the worst path of each leg. A
# leg whose registers are not found, or that has no timed path, fails.

source [file dirname [info script]]/../flow/open.tcl

set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]

# Before the clock tree, clocks are ideal.
read_db $::env(REPORT_DB)
set placed_stages {global_place scan_stitch detail_place}
set ::clock_tree_built [expr {[file rootname [file tail $::env(REPORT_DB)]] ni $placed_stages}]
read_constraints
if {[file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set wires "extracted"
} else {
    wire_values
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# matching FLOPS PATTERN: the flip-flops whose names match PATTERN, with
# the escapes of bus brackets taken out first
proc matching {flops pattern} {
    set cells {}
    dict for {name cell} $flops {
        if {[regexp $pattern [string map {\\ {}} $name]]} {
            lappend cells $cell
        }
    }
    return $cells
}

set flops  [flip_flops]
set faults {}
set rows   {}
set paths  {}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_prefix "^g_lane\\\[$lane\\\]\\.u_lane\\."
    set legs [dict create \
        request [list [matching $flops "${lane_prefix}u_factor\\.rcp_req_"] [matching $flops {^u_recip\.}]] \
        return  [list [matching $flops {^u_recip\.response_}] [matching $flops "${lane_prefix}u_factor\\."]]]
    dict for {leg ends} $legs {
        lassign $ends launch capture
        if {![llength $launch] || ![llength $capture]} {
            lappend faults "lane $lane $leg: [llength $launch] launching and [llength $capture] capturing registers found"
            continue
        }
        set found [find_timing_paths -from $launch -to $capture -path_delay max -scenes $setup_corner \
            -group_path_count 1 -sort_by_slack]
        if {![llength $found]} {
            lappend faults "lane $lane $leg: no timed path"
            continue
        }
        set path [lindex $found 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        lappend rows [format "%-5d %-8s %6d %6d %9.1f  %s -> %s" $lane $leg [llength $launch] [llength $capture] \
            $slack $start $end]
        with_output_to_variable text {
            report_checks -from $launch -to $capture -path_delay max -scenes $setup_corner -group_path_count 1 \
                -fields {fanout capacitance slew}
        }
        lappend paths "lane $lane $leg" $text
    }
}

set handle [open $report_file w]
puts $handle "# reciprocal round trip of [file tail $::env(REPORT_DB)], wires $wires, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], setup at $setup_corner, ps"
puts $handle ""
puts $handle [format "%-5s %-8s %6s %6s %9s  %s" lane leg from to slack "worst path"]
puts $handle [join $rows "\n"]
foreach {title text} $paths {
    puts $handle "\n# $title\n$text"
}
if {[llength $faults]} {
    puts $handle "\nFAIL\n[join $faults \n]"
}
close $handle

if {[llength $faults]} {
    error "recip_paths: [llength $faults] legs not found or untimed"
}
