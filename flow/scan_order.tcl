# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# Sourced by clock_tree.tcl once the trees are built, ahead of hold repair.
# It reads the stitch's record of the chains and writes the new order to
# scan_chains_leaf.txt, in the same form.
# Each chain keeps its flip-flops, so lengths and balance stay, and its
# flip-flops are regrouped by the clock net at their clock pin. Groups follow
# each other in the order of their mean place along the location chain, and
# keep that order inside. A link inside a leaf sees almost no skew and needs
# no hold padding in shift mode.

set block [ord::get_db_block]

# scan_forward NET: the scan_out port on NET, or the input of the buffer or
# inverter on NET that leads to one, as {bterm PORT} or {iterm PIN}
proc scan_forward {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && [llength [scan_forward $output]]} {
                return [list iterm $iterm]
            }
        }
    }
    return {}
}

# Chains as the stitch wrote them
set chains {}
set handle [open $layout_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        lappend chains [list [lindex $line 1] [lindex $line 2] {}]
        continue
    }
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [$block findInst $line]]]
}
close $handle

set moved 0
set orphans {}
set record [open $layout_dir/scan_chains_leaf.txt w]
puts $record "# chain clock length, then the flip-flops from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index clock members
    if {[lsearch -exact $members NULL] >= 0} {
        error "scan order: chain $index names a flip-flop that is not in the design"
    }

    # Groups by clock leaf, placed at their mean position along the chain
    set groups [dict create]
    set position 0
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $position]
        incr position
    }
    set keyed {}
    dict for {leaf entries} $groups {
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        lappend keyed [list [expr {$sum / [llength $entries]}] [lmap entry $entries { lindex $entry 0 }]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend order {*}[lindex $group 1]
    }

    # The chain's input net and the pin that leads from its last QN towards
    # scan_out stay; every SI is taken to its new predecessor's QN net.
    set head  [[[lindex $members 0] findITerm SI] getNet]
    set tail  [scan_forward [[[lindex $members end] findITerm QN] getNet]]
    if {![llength $tail]} {
        error "scan order: chain $index has no path from its last flip-flop to scan_out"
    }
    set net $head
    set previous ""
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            lappend orphans [[$si getNet] getName]
            $si disconnect
            $si connect $net
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }
    lassign $tail kind pin
    if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
    }

    puts $record "chain $index $clock [llength $order]"
    foreach inst $order {
        puts $record [$inst getName]
    }
    puts [format "Scan order: chain %d, %d flip-flops in %d leaf groups" $index [llength $order] [dict size $groups]]
}
close $record

# A buffer or inverter that drove only a scan input before the change drives
# nothing now
set dropped 0
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend orphans [$input getName]
    incr dropped
}
puts "Scan order: $moved scan inputs moved, $dropped buffers left without a load removed"
