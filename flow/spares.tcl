# ----------------------------------------------------------------------------
# spares.tcl  Spare modules and revision tie pairs
# ----------------------------------------------------------------------------

# Sourced by global_place.tcl after global placement, ahead of the scan
# stitch, so that the spare flip-flops join the chains of their clock.
# spare_cells lists every cell placed here.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The north strip spans the core above the SRAM keep-outs. Below it, each
# gap between two keep-outs is a lane column.
set halo_x   [expr {round($sram_halo_x * $dbu)}]
set halo_y   [expr {round($sram_halo_y * $dbu)}]
set keepouts {}
set strip_y  [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
    set strip_y [expr {max($strip_y, [$box yMax] + $halo_y)}]
}
set keepouts [lsort -integer -index 0 $keepouts]

set points {}
lassign $spare_strip_grid columns rows
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - $strip_y}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list north \
            [expr {[$core xMin] + round($width * (2 * $column + 1) / (2.0 * $columns))}] \
            [expr {$strip_y + round($height * (2 * $row + 1) / (2.0 * $rows))}]]
    }
}

set west   [$core xMin]
set column 0
foreach keepout [concat $keepouts [list [list [$core xMax] [$core xMax]]]] {
    lassign $keepout east next
    if {$east - $west > 10 * $dbu} {
        set height [expr {$strip_y - [$core yMin]}]
        for {set row 0} {$row < $spare_column_rows} {incr row} {
            lappend points [list lane$column [expr {($west + $east) / 2}] \
                [expr {[$core yMin] + round($height * (2 * $row + 1) / (2.0 * $spare_column_rows))}]]
        }
        incr column
    }
    set west [expr {max($west, $next)}]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Modules nearest the AXI4-Lite registers take lite_clk, the rest clk.
set lite_x 0.0
set lite_y 0.0
set lite_count 0
foreach inst [$block getInsts] {
    if {![string match "u_csr.*" [$inst getName]] || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set lite_x [expr {$lite_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set lite_y [expr {$lite_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr lite_count
}
if {$lite_count == 0} {
    error "spares: no register of u_csr found"
}
set lite_x [expr {$lite_x / $lite_count}]
set lite_y [expr {$lite_y / $lite_count}]
set by_distance {}
set index 0
foreach point $points {
    lassign $point region x y
    lappend by_distance [list $index [expr {abs($x - $lite_x) + abs($y - $lite_y)}]]
    incr index
}
set lite_modules [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_lite_modules - 1}]] {
    lindex $entry 0
}]

set clock_net(clk)      [[$block findBTerm clk] getNet]
set clock_net(lite_clk) [[$block findBTerm lite_clk] getNet]
set scan_enable         [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

# row_at Y: the row whose origin is nearest Y
proc row_at {y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Cells go side by side in rows of about a third of the module's width, so
# that legalisation moves them little.
set module_width 0
foreach entry $spare_mix {
    lassign $entry kind master count
    set module_width [expr {$module_width + $count * [[$db findMaster $master] getWidth]}]
}
set module_width [expr {$module_width + [[$db findMaster [lindex $tie_low 0]] getWidth]}]
set line_width   [expr {$module_width / 3}]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_cells {}
set record [open $layout_dir/spares.txt w]
puts $record "# module region clock x y (um), then its cells: name master"
set index 0
set cells 0
foreach point $points {
    lassign $point region center_x center_y
    set module [format "spare_%02d" $index]
    set clock  [expr {$index in $lite_modules ? "lite_clk" : "clk"}]
    puts $record [format "module %s %s %s %.3f %.3f" $module $region $clock \
        [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

    set x0 [expr {$center_x - $line_width / 2}]
    set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
    set x  $x0
    set row [row_at [expr {$center_y - $row_height}]]
    set y  [lindex [$row getOrigin] 1]

    set placed {}
    set order [list [list tie [lindex $tie_low 0] 1]]
    foreach entry $spare_mix {
        lappend order $entry
    }
    foreach entry $order {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [expr {$kind eq "tie" ? "${module}_tie" : "${module}_${kind}_$copy"}]
            set inst [odb::dbInst_create $block $master $name]
            if {$x + [$master getWidth] > $x0 + $line_width + $site_width * 20} {
                set x $x0
                set y [expr {$y + $row_height}]
            }
            set row [row_at $y]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            dict lappend placed $kind $inst
            lappend spare_cells $inst
            puts $record "  $name $master_name"
            incr cells
        }
    }

    # Every input on the module's tie, every output open
    set tie  [lindex [dict get $placed tie] 0]
    set low  [odb::dbNet_create $block "${module}_low"]
    [$tie findITerm [lindex $tie_low 1]] connect $low
    set gate [lindex [dict get $placed icg] 0]
    set gated [odb::dbNet_create $block "${module}_gclk"]
    dict for {kind insts} $placed {
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                set sequential [expr {$kind in {flop icg}}]
                switch -- $sequential[$mterm getName] {
                    1CLK    { $iterm connect [expr {$kind eq "icg" ? $clock_net($clock) : $gated}] }
                    1SE     { $iterm connect $scan_enable }
                    1SI     { }
                    default { $iterm connect $low }
                }
            }
        }
    }
    [$gate findITerm GCLK] connect $gated

    # Logic gates and the tie are kept. Flip-flops and the clock gate stay
    # free, since the tree builder reconnects their clock pins and stops at
    # a kept instance.
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    dict for {kind insts} $placed {
        if {$kind in {flop icg}} continue
        foreach inst $insts {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
close $record
global_connect
puts "Spares: $index modules of [expr {$cells / $index}] cells, $cells cells, [llength $lite_modules] on lite_clk"

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------

# Each bit's pair of ties is kept and placed at the read multiplexer cell
# that the bit feeds, so that a metal-only change moves one short wire.
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        dict set ties [string map {\\ {}} [$inst getName]] $inst
    }
}
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [format $revision_tie_name $bit high]
    set low  [format $revision_tie_name $bit low]
    if {![dict exists $ties $high] || ![dict exists $ties $low]} {
        error "spares: revision bit $bit has no pair of ties"
    }
    set high [dict get $ties $high]
    set low  [dict get $ties $low]
    set load ""
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            $net setDoNotTouch 1
            foreach sink [$net getITerms] {
                if {[$sink getInst] ne $inst} {
                    set load [$sink getInst]
                }
            }
        }
    }
    if {$load eq ""} {
        error "spares: revision bit $bit drives nothing"
    }
    lassign [$load getLocation] x y
    set row [row_at $y]
    set y [lindex [$row getOrigin] 1]
    foreach inst [list $high $low] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        lappend spare_cells $inst
    }
    incr pairs
}
puts "Spares: $pairs revision tie pairs placed at their loads"
