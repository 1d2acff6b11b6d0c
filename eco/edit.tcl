# ----------------------------------------------------------------------------
# edit.tcl  New cones, placement, clock gates and scan on the final database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/checks.tcl
source [file dirname [info script]]/settings.tcl

read_db $eco_start
set ::clock_tree_built 1
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every start cell is recorded, so that the ECO can show which it removed and
# that none moved. Fill is recorded apart and put back after legalization
# wherever no new cell took its place.
set start_cells [dict create]
set start_fill  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        lappend start_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_cells [$inst getName] [list $master {*}[$inst getOrigin]]
}
puts "ECO: [dict size $start_cells] start cells and [llength $start_fill] fill cells"
remove_fillers

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

# eco_name NAME: the database name of a copied cell or created net
proc eco_name {name} {
    return "$::eco_prefix[db_name $name]"
}

# db_name NAME: a netlist name as the database holds it, with the brackets
# of a flattened register escaped, so that they do not read as bus bits in
# the DEF and the parasitics
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

# touch NET: a start net whose pins change, which loses its wires before the
# incremental route
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

# port_net PORT: the net that the port's input buffer drives, or the port's
# own net when it has no buffer of its own. Hold repair may have taken the
# input buffer to a delay cell.
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# resolve REFERENCE: the net that an edit names; scan_en and clock pins are
# connected after placement
proc resolve {reference} {
    lassign [split $reference :] kind name pin
    switch $kind {
        new {
            set net [$::block findNet [eco_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [eco_name $name]]
            }
            return $net
        }
        reg {
            # register names hold no colon, pins none either
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "ECO: register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [eco_name "_${name}_$pin"]]
                $iterm connect $net
            }
            return $net
        }
        port {
            if {$name eq "scan_en"} {
                return ""
            }
            return [port_net $name]
        }
        clock {
            return ""
        }
    }
    error "ECO: edit names $reference"
}

set created  {}
set gates    {}
set flops    {}
set rewired  {}
set old_nets {}
set deferred {}
set handle [open $eco_edits]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master kind
            switch $kind {
                flop {
                    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
                        error "ECO: $name is a $master, which has no scan twin"
                    }
                    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
                    lappend flops $inst
                }
                gate {
                    set inst [odb::dbInst_create $block [$db findMaster $eco_gate_master] [db_name $name]]
                    lappend gates $inst
                }
                default {
                    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
                }
            }
            if {$inst eq "NULL"} {
                error "ECO: cell $name ($master) could not be created"
            }
            lappend created $inst
            set cell_of($name) $inst
        }
        pin {
            lassign $fields - name pin reference
            set net [resolve $reference]
            if {$net eq ""} {
                lappend deferred $cell_of($name) $pin $reference
            } else {
                [$cell_of($name) findITerm $pin] connect $net
                touch $net
            }
        }
        rewire {
            lassign $fields - name pin reference
            set iterm [[$block findInst [db_name $name]] findITerm $pin]
            lappend old_nets [[$iterm getNet] getName]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect [resolve $reference]
            touch [$iterm getNet]
            lappend rewired $name
        }
    }
}
close $handle
global_connect
puts "ECO: [llength $created] cells created ([llength $flops] flip-flops, [llength $gates] clock gates),\
    [llength $rewired] registers rewired"

# Cells that drove only the old cones go, from the rewired inputs back.
set removed {}
set front [lsort -unique $old_nets]
while {[llength $front]} {
    set next {}
    foreach name $front {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAP)} $master] || $master eq $sram_master} continue
        set unloaded 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set unloaded 0
            }
        }
        if {!$unloaded} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {![$iterm isOutputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend next [$input getName]
                touch $input
            }
        }
        lappend removed [$driver getName]
        dict unset touched $name
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set front [lsort -unique $next]
}
puts "ECO: [llength $removed] cells of the old cones removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# centre INST: the centre of a placed cell, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each new cell starts at the mean of the start cells and ports that it
# joins, and then moves to the mean of all its neighbours, new ones too, so
# that a cone spreads between its sources and its register.
set is_new [dict create]
foreach inst $created {
    dict set is_new [$inst getName] 1
}
set fixed [dict create]
set links [dict create]
foreach inst $created {
    set name [$inst getName]
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        # wide nets pull towards nothing in particular
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new [$peer getName]]} {
                lappend neighbours [$peer getName]
            } else {
                lappend points [centre $peer]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict set fixed $name $points
    dict set links $name $neighbours
}

set core [$block getCoreArea]
set position [dict create]
dict for {name points} $fixed {
    if {[llength $points]} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    } else {
        dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
    }
}
for {set round 0} {$round < $eco_spread_rounds} {incr round} {
    set next [dict create]
    dict for {name points} $fixed {
        set all $points
        foreach peer [dict get $links $name] {
            lappend all [dict get $position $peer]
        }
        if {![llength $all]} {
            dict set next $name [dict get $position $name]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $all {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $all]}] [expr {$y / [llength $all]}]]
    }
    set position $next
}

# Each gate and its flip-flops then stand together at their mean, so that
# the legalizer packs them around it and the gated clock net stays short.
foreach gate $gates {
    set group [list [$gate getName]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {$name ne [$gate getName]} {
            lappend group $name
        }
    }
    set x 0.0
    set y 0.0
    foreach name $group {
        set x [expr {$x + [lindex [dict get $position $name] 0]}]
        set y [expr {$y + [lindex [dict get $position $name] 1]}]
    }
    foreach name $group {
        dict set position $name [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
}

foreach inst $created {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Start cells stay where they are while the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock gates on the tree
# ----------------------------------------------------------------------------

# tree_port NET: the clock port that a clock net comes from through buffers,
# and whether a gate lies on the way
proc tree_port {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
        if {$net eq "NULL"} {
            return [list "" $gated]
        }
    }
}

# Leaf buffers of the free clk tree: buffers whose output net reaches
# flip-flop clock pins and that no gate lies above
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[dict exists $is_new [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks 0
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks} continue
    lassign [tree_port [[$inst findITerm A] getNet]] port gated
    if {$port ne $eco_chain_clock || $gated} continue
    lappend leaves $inst
}
puts "ECO: [llength $leaves] leaf buffers on the free $eco_chain_clock tree"

# Each gate hangs at the input of the nearest leaf buffer, one level up the
# tree, as the bank gates do, so that its flip-flops arrive with the tree's
# other sinks. A new flip-flop without a gate is a sink of the nearest leaf.
foreach {inst pin reference} $deferred {
    if {![string match clock:* $reference]} continue
    lassign [centre $inst] x y
    set best ""
    set distance Inf
    foreach leaf $leaves {
        lassign [centre $leaf] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "ECO: no leaf buffer for [$inst getName]"
    }
    if {$inst in $gates} {
        touch [[$best findITerm A] getNet]
        [$inst findITerm $pin] connect [[$best findITerm A] getNet]
        puts [format "ECO: %s hangs above %s, %.1f um away" [$inst getName] [$best getName] [expr {$distance / $dbu}]]
    } else {
        touch [[$best findITerm Y] getNet]
        [$inst findITerm $pin] connect [[$best findITerm Y] getNet]
        puts [format "ECO: %s hangs below %s, %.1f um away" [$inst getName] [$best getName] [expr {$distance / $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan enables come from the nearest start flip-flop's branch of the
# scan_en tree.
set enable_pins {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    lappend enable_pins $inst
}
proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set distance Inf
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $candidate
        }
    }
    return $best
}
foreach {inst pin reference} $deferred {
    if {$reference ne "port:scan_en"} continue
    set net [[[nearest $inst $enable_pins] findITerm SE] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
}
foreach inst $flops {
    set net [[[nearest $inst $enable_pins] findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    touch $net
}

# The new flip-flops, in a snake by rows, go into the clk chain between the
# chain member nearest to them and its successor.
set chains {}
set handle [open $eco_start_chains]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains [list $index $clock {}]
        continue
    }
    set chain [lindex $chains end]
    lset chains end 2 [concat [lindex $chain 2] [list $line]]
}
close $handle

set band [expr {round($scan_band * $dbu)}]
set rows [dict create]
foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $inst $x]
}
set order {}
set turn 0
foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real -index 1 $direction [dict get $rows $row]] {
        lappend order [lindex $entry 0]
    }
    incr turn
}

set first [lindex $order 0]
set best_chain -1
set best_position -1
set distance Inf
foreach chain $chains {
    lassign $chain index clock members
    if {$clock ne $eco_chain_clock} continue
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set inst [$block findInst [string map {\\ ""} [lindex $members $position]]]
        lassign [centre $inst] cx cy
        lassign [centre $first] x y
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best_chain $index
            set best_position $position
        }
    }
}
set members [lindex $chains $best_chain 2]
set before [$block findInst [string map {\\ ""} [lindex $members $best_position]]]
set after  [$block findInst [string map {\\ ""} [lindex $members [expr {$best_position + 1}]]]]
set scan_net [[$after findITerm SI] getNet]
touch $scan_net
[$after findITerm SI] disconnect
foreach inst $order {
    [$inst findITerm SI] connect $scan_net
    set output [$inst findITerm QN]
    set scan_net [$output getNet]
    if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $scan_net
    }
}
[$after findITerm SI] connect $scan_net
puts [format "ECO: %d flip-flops join chain %d after %s, %.1f um away" [llength $order] $best_chain \
    [$before getName] [expr {$distance / $dbu}]]

set names [lmap inst $order { $inst getName }]
set members [concat [lrange $members 0 $best_position] $names [lrange $members [expr {$best_position + 1}] end]]
lset chains $best_chain 2 $members
set handle [open $layout_dir/scan_chains.txt w]
puts $handle "# chain clock length, then the flip-flops from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index clock members
    puts $handle "chain $index $clock [llength $members]"
    foreach member $members {
        puts $handle $member
    }
}
close $handle

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Record and checks
# ----------------------------------------------------------------------------

set handle [open $report_dir/eco_edit.rpt w]
puts $handle "# functional ECO: cells created, removed and the start state"
foreach inst $created {
    puts $handle "created [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $handle "removed $name [lindex [dict get $start_cells $name] 0]"
}
close $handle
set handle [open $layout_dir/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
set handle [open $layout_dir/eco_start.tsv w]
dict for {name state} $start_cells {
    puts $handle "$name\t[join $state \t]"
}
foreach fill $start_fill {
    puts $handle [join $fill \t]
}
close $handle

read_constraints
read_shift_constraints
wire_values
estimate_parasitics -placement
check_constraints
check_macros
check_supplies 1
report_corners "ECO placed, estimated"
report_design_area

save_stage eco_edit
