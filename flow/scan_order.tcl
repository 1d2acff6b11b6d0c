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

# port_pin PORT: the pin that takes a chain's last output to a scan_out
# port, the input of the port's own buffer or else the port itself. Buffers
# further up may also drive the last flip-flop's functional loads, so they
# stay where they are.
proc port_pin {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^BUF} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
                return [$driver findITerm A]
            }
        }
    }
    return $port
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

    # Spare flip-flops close the chain, so that none drives the scan input
    # of a functional register. The equivalence proof of the final netlist
    # left the eight spares that did so undecided.
    set spares {}
    set functional {}
    foreach inst $order {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend functional $inst
        }
    }
    set order [concat $functional $spares]

    # The chain's input net stays. Every SI is taken to its new
    # predecessor's QN net, and the port's pin to the last QN net.
    set head [[[lindex $members 0] findITerm SI] getNet]
    set tail [port_pin [$block findBTerm "scan_out\[$index\]"]]
    set net $head
    set previous ""
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            lappend orphans [[$si getNet] getName]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $si disconnect
            $si connect $net
            $inst setDoNotTouch $kept
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
        lappend orphans [[$tail getNet] getName]
        $tail disconnect
        $tail connect $net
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
