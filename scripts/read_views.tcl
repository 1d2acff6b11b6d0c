# ----------------------------------------------------------------------------
# read_views.tcl  One corner of the hand-off views, read as the top reads it
# ----------------------------------------------------------------------------

# make read-views passes the names below, once for each corner and mode.
# The session writes what it read to READ_DUMP, one fact a line, and
# scripts/check_views judges the facts against the port budgets.
set design   $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set dump     [open $::env(READ_DUMP) w]

proc fact {args} {
    puts $::dump [join $args "\t"]
}

fact session $design $corner $mode

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
fact read LEF $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$views/$design.lef: no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    format %.4f [expr {$value / double($::dbu)}]
}

fact lef_macro [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]
foreach mterm [$master getMTerms] {
    fact lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            fact lef_rect [$mterm getName] [$layer getName] [$layer getDirection] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
        }
    }
}

# ----------------------------------------------------------------------------
# Liberty of this corner
# ----------------------------------------------------------------------------

# The SDC names the buffer that drives every input and the SRAM, whose cells
# a top level has loaded anyway. The kit's INVBUF view is read first, so that
# times are in ps and capacitances in fF.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $views/${design}_$corner.lib
fact read Liberty $views/${design}_$corner.lib
set_cmd_units -time ps -capacitance fF

set library ${design}_$corner
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
    error "$views/${design}_$corner.lib: no cell $design in library $library"
}

# Bit ports of the view, grouped into buses for the top netlist
set directions [dict create]
set indices [dict create]
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    fact lib_pin $name $direction [expr {[get_property $port is_clock] ? "clock" : "data"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set directions $base $direction
        dict lappend indices $base $index
    } else {
        dict set directions $name $direction
    }
}

# ----------------------------------------------------------------------------
# Top netlist holding the block
# ----------------------------------------------------------------------------

# Every top port has the name of the block port it drives or reads, so that
# the block's SDC finds its ports on the top.
set top_file [file rootname $::env(READ_DUMP)]_top.v
set handle [open $top_file w]
puts $handle "module ${design}_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
        set bits [dict get $indices $name]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $handle "  $direction $range$name;"
}
puts $handle "  $design u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design ${design}_top

# ----------------------------------------------------------------------------
# SDC of this mode
# ----------------------------------------------------------------------------

# Each command is run alone. The reference registers of the port delays lie
# inside the block, so a delay that names one is applied again without it,
# at the clock pin. A driving cell from another corner's library is applied
# again from this corner's. Both adaptations are recorded, and any other
# error is recorded as a failure.
set sdc_file [dict get [dict create func $views/$design.sdc shift $views/${design}_shift.sdc] $mode]
fact read SDC $sdc_file
set handle [open $sdc_file]
set text [read $handle]
close $handle

# run_sdc COMMAND: status of one command, and the messages it gave
proc run_sdc {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    set messages [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
    if {$failed} {
        lappend messages $message
    }
    list $failed $messages
}

set command ""
set line_number 0
foreach line [split $text "\n"] {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} continue
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} {
        set command ""
        continue
    }
    lassign [run_sdc $command] failed messages
    set status [expr {$failed ? "failed" : ([llength $messages] ? "warned" : "read")}]
    if {$failed && [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" plain]} {
        lassign [run_sdc $plain] failed messages
        set status [expr {$failed ? "failed" : "inner_reference"}]
    } elseif {$failed && [regsub { -library \S+} $command "" plain]} {
        lassign [run_sdc $plain] failed messages
        set status [expr {$failed ? "failed" : "other_library"}]
    }
    fact sdc $status $line_number [join $messages " | "] $command
    set command ""
}
if {$command ne ""} {
    error "$sdc_file: command left open at the end"
}

foreach clock [all_clocks] {
    fact clock [get_name $clock] [get_property $clock period] \
        [join [lmap source [get_property $clock sources] { get_full_name $source }] " "] \
        [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
}

# ----------------------------------------------------------------------------
# Timing arcs of the view, at the SDC's drivers and loads
# ----------------------------------------------------------------------------

# Check and clock-to-output values are taken at the slews and loads that
# the SDC gives the block pins, the same for every corner.
set prefix u_block/
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
    set from [string range [get_full_name [$edge from_pin]] [string length $prefix] end]
    set to   [string range [get_full_name [$edge to_pin]] [string length $prefix] end]
    fact arc $from $to [$edge role] \
        [get_property $edge delay_max_rise] [get_property $edge delay_max_fall] \
        [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
}

# Slews at the block pins. A port that the LEF lacks has no pin on the
# linked block.
foreach port [get_ports *] {
    set pin [get_pins -quiet $prefix[get_full_name $port]]
    if {$pin eq ""} {
        fact unlinked [get_full_name $port]
        continue
    }
    fact slew [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

# Insertion delay inside the block, from the view's clock tree paths at the
# slew that the SDC's driver gives the clock pin, with the SDC's derates.
# The total line is read, since the session sets no source latency.
foreach clock [all_clocks] {
    utl::teeStringBegin
    report_clock_latency -clock $clock -include_internal_latency -digits 3
    set text [utl::teeStringEnd]
    set found 0
    foreach line [split $text "\n"] {
        regexp {^(rise|fall) -> } $line -> edge
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            fact latency [get_name $clock] $edge $early $late
            incr found
        }
    }
    if {!$found} {
        error "no internal latency of clock [get_name $clock] in the view"
    }
}

fact end
close $dump
