# ----------------------------------------------------------------------------
# scan_out_timing.tcl  Timing of the scan_out ports at one corner
# ----------------------------------------------------------------------------

# make l4-scan-out passes REPORT_DB, REPORT_SPEF, REPORT_FILE and
# REPORT_CORNER, and runs one session a corner, so that no corner's delays
# stand in for another's. Both modes are loaded. For each mode the report
# gives the count of unconstrained endpoints of the whole design, and for
# each scan_out port the register that launches it, its clock, and the worst
# setup and hold slack with the extracted wires. It fails on an unconstrained
# endpoint, a scan_out port with no timed path, a negative slack, or a line
# of the constraint check that it can't read.

set view_corner $::env(REPORT_CORNER)
source [file dirname [info script]]/../flow/open.tcl

set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]

read_db $::env(REPORT_DB)

# A bad input for this report: SCAN_OUT_TIE_TEST_ENABLE names a spare clock
# gate whose test enable is moved to its module's tie for this session
# only, so that the gate is off in both modes and its flip-flops have no
# clock.
if {[info exists ::env(SCAN_OUT_TIE_TEST_ENABLE)] && $::env(SCAN_OUT_TIE_TEST_ENABLE) ne ""} {
    set block [ord::get_db_block]
    set gate  [$block findInst $::env(SCAN_OUT_TIE_TEST_ENABLE)]
    set tie   [$block findInst [regsub {_icg_\d+$} $::env(SCAN_OUT_TIE_TEST_ENABLE) {_tie}]]
    if {$gate eq "NULL" || $tie eq "NULL"} {
        error "scan_out_timing: no spare clock gate $::env(SCAN_OUT_TIE_TEST_ENABLE) with a tie"
    }
    set low [[$tie findITerm L] getNet]
    set kept [list [$gate isDoNotTouch] [$low isDoNotTouch]]
    $gate setDoNotTouch 0
    $low setDoNotTouch 0
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $low
    $gate setDoNotTouch [lindex $kept 0]
    $low setDoNotTouch [lindex $kept 1]
    puts "scan_out_timing: test enable of [$gate getName] moved to [$low getName]"
}
set ::clock_tree_built 1
read_constraints
read_shift_constraints
if {![file exists $::env(REPORT_SPEF)]} {
    error "scan_out_timing: no parasitics at $::env(REPORT_SPEF)"
}
read_spef $::env(REPORT_SPEF)

set ports [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
if {![llength $ports]} {
    error "scan_out_timing: no scan_out port"
}

set faults {}
set rows   {}
set counts {}
foreach mode {func shift} {
    set scene [expr {$mode eq "func" ? $view_corner : "shift_$view_corner"}]
    set_mode $mode

    # The constraint check, read line by line: a count line, then the pins
    # it names
    set check_file [file rootname $report_file]_$mode.check
    check_setup -verbose -unconstrained_endpoints > $check_file
    set handle [open $check_file]
    set pins {}
    set stated 0
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> - count]} {
            set stated $count
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $stated} {
            lappend pins $pin
        } else {
            lappend faults "$mode: unread line of the constraint check: $line"
        }
    }
    close $handle
    if {[llength $pins] != $stated} {
        lappend faults "$mode: the constraint check states $stated unconstrained endpoints and names [llength $pins]"
    }
    lappend counts "$mode [llength $pins]"
    foreach pin $pins {
        lappend faults "$mode: $pin is unconstrained"
    }

    foreach port $ports {
        set row [list $port $mode]
        set start "-"
        set clock "-"
        foreach delay {max min} {
            set found [find_timing_paths -to [get_ports $port] -path_delay $delay -scenes $scene \
                -group_path_count 1 -sort_by_slack]
            if {![llength $found]} {
                lappend faults "$mode: $port has no timed $delay path at $scene"
                lappend row "-"
                continue
            }
            set path  [lindex $found 0]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set launch_clock [get_property $path startpoint_clock]
            set clock [expr {$launch_clock eq "" ? "none" : [get_name $launch_clock]}]
            if {$clock eq "none"} {
                lappend faults "$mode: $port $delay path from $start has no launching clock"
            }
            if {$slack < 0} {
                lappend faults [format "%s: %s %s slack %.1f ps at %s" $mode $port $delay $slack $scene]
            }
            lappend row [format "%+.1f" $slack]
        }
        lappend rows [linsert $row 2 $start $clock]
    }
}

set handle [open $report_file w]
puts $handle "# scan_out ports of [file tail $::env(REPORT_DB)] at $view_corner, wires extracted, ps"
puts $handle "# unconstrained endpoints of the design: [join $counts {, }]"
puts $handle ""
puts $handle [format "%-12s %-6s %-32s %-9s %9s %9s" port mode launch clock setup hold]
foreach row $rows {
    puts $handle [format "%-12s %-6s %-32s %-9s %9s %9s" {*}$row]
}
if {[llength $faults]} {
    puts $handle ""
    foreach fault $faults {
        puts $handle "FAIL  $fault"
    }
} else {
    puts $handle "\nPASS  every scan_out port timed in both modes at $view_corner, no unconstrained endpoint"
}
close $handle

if {[llength $faults]} {
    error "scan_out_timing: [llength $faults] faults at $view_corner"
}
