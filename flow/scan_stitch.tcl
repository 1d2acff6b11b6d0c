# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage global_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# clock_port NET: the clock port behind a clock net, through buffers,
# inverters and clock gates
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$driver findITerm A]
        } else {
            error "clock net [$net getName] is driven by [$driver getName] ($master)"
        }
        set port [clock_port [$input getNet]]
    }
    set clock_of_net($net) $port
    return $port
}

set flops [dict create clk {} lite_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from $clock"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# snake FLOPS DOWN: band by band in y (top to bottom if DOWN, else bottom to
# top), turning in x at each band
proc snake {flops down} {
    set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set order [lsort -real -index 2 {*}[expr {$down ? "-decreasing" : ""}] $flops]
    set result {}
    set rows [dict create]
    foreach flop $order {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set turn 0
    foreach key [dict keys $rows] {
        set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        lappend result {*}[lsort -real -index 1 $direction [dict get $rows $key]]
        incr turn
    }
    return $result
}

# chains FLOPS COUNT: COUNT columns of equal length across the die; each
# chain runs down the west half of its column and back up the east half,
# so that it starts and ends next to the scan pins on the north edge
proc chains {flops count} {
    set flops  [lsort -real -index 1 $flops]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    set result {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

        # Spare flip-flops lead their column's chain from the north edge
        # down, one spare module to the next. Each link then joins two
        # registers behind like spare gates, which need no hold padding,
        # where a spare between functional neighbours took a few buffers
        # on both of its links.
        set spares {}
        set functional {}
        foreach flop $column {
            if {[string match spare_* [[lindex $flop 0] getName]]} {
                lappend spares $flop
            } else {
                lappend functional $flop
            }
        }
        set half   [expr {[llength $functional] / 2}]
        set west   [lrange $functional 0 [expr {$half - 1}]]
        set east   [lrange $functional $half end]
        lappend result [concat [snake $spares 1] [snake $west 1] [snake $east 0]]
    }
    return $result
}

set ordered [concat [chains [dict get $flops clk] $scan_chains_core] [chains [dict get $flops lite_clk] $scan_chains_lite]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# output_net INST: the net on QN, made if the register's output is unread
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# ASAP7 scan flip-flops have QN only, so every link inverts the shifted data.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain clock length, then the flip-flops from scan_in to scan_out"
set chain 0
foreach members $ordered {
    set clock [expr {$chain < $scan_chains_core ? "clk" : "lite_clk"}]
    puts $chain_file "chain $chain $clock [llength $members]"

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $chain_file [$inst getName]
    }

    # The port's old net held only the tie cell that kept it low.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    incr chain
}
close $chain_file

foreach clock {clk lite_clk} {
    puts "Scan: [llength [dict get $flops $clock]] flip-flops on $clock"
}
puts "Scan: lengths [lmap members $ordered { llength $members }]"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# Global placement leaves cells off the rows and some inside the SRAM
# halos, so the stitched design is legalized before it is judged.
detailed_placement

read_constraints
wire_values
check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage scan_stitch
write_verilog $layout_dir/scan_stitch.v
