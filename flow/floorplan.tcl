# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM row, rows and taps, pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
open_stage setup
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_instances [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}
}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Standard cells count at their scan size, since every flip-flop becomes a
# scan flip-flop before placement.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set lane_step  [expr {$lanes * $site_width}]

# The outline this netlist would derive at the starting utilization, for
# the next freeze. Its height is a whole number of rows, and its width a
# whole number of lane steps (a site in each lane), so that every lane slice
# and SRAM stands on the site grid. The power grid, the bump feed points, the
# lane regions and the pins follow the outline and need no other grid.
set derived_height [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio) / $row_height) * $row_height}]
set derived_width  [expr {ceil($aspect_ratio * $derived_height / $lane_step) * $lane_step}]
set derived_die    [expr {($derived_width + 2 * $core_margin) * ($derived_height + 2 * $core_margin)}]

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# column WIDTH: width of a lane column between its two SRAM halos in a core
# of this width
proc column {width} {
    set sram [[[ord::get_db] findMaster $::sram_master] getWidth]
    expr {$width / $::lanes - 2 * $sram / double([[ord::get_db_block] getDbUnitsPerMicron]) - 2 * $::sram_halo_x}
}

puts [format "Floorplan: %d flip-flops, cells %.0f um2 at scan size, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "Floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um (plan %s)" \
    $core_width $core_height $die_width $die_height [join $plan_core " x "]]
puts [format "Floorplan: starting utilization %.2f%% in the frozen core, at most %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
puts [format "Floorplan: this netlist would derive a core of %.3f x %.3f um (%d rows of %.3f um, %d lane steps of %.3f um), die %.0f um2" \
    $derived_width $derived_height [expr {round($derived_height / $row_height)}] $row_height \
    [expr {round($derived_width / $lane_step)}] $lane_step $derived_die]
puts [format "Floorplan: to freeze it, set core_width %.3f and core_height %.3f (lane columns %.3f um wide, against %.3f um in the frozen core)" \
    $derived_width $derived_height [column $derived_width] [column $core_width]]

set rows  [expr {$core_height / $row_height}]
set steps [expr {$core_width / $lane_step}]
if {abs($rows - round($rows)) > 1e-6 || abs($steps - round($steps)) > 1e-6} {
    error [format "floorplan: the frozen core %.3f x %.3f um is off the row grid (%.3f um) or the lane site step (%.3f um)" \
        $core_width $core_height $row_height $lane_step]
}
if {$start_utilization > $utilization} {
    error [format "floorplan: the netlist no longer fits the frozen outline, it starts at %.2f%% of the core against %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM row along the south edge
# ----------------------------------------------------------------------------

# Each lane owns a slice of the core width. Bank A stands at its west end,
# mirrored so that its pins face east, and bank B at its east end with its
# pins facing west. The lane logic takes the column between them, and bank B
# of one lane stands back to back with bank A of the next.
set slice_width [expr {$core_width / $lanes}]
set sram_width  [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]

for {set lane 0} {$lane < $lanes} {incr lane} {
    set banks [lsort [lmap inst $sram_instances {
        expr {[regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $banks] != 2} {
        error "lane $lane has [llength $banks] SRAMs, not two"
    }
    lassign $banks bank_a bank_b
    set west [expr {$core_margin + $lane * $slice_width}]
    set east [expr {$west + $slice_width - $sram_width}]
    place_macro -macro_name $bank_a -location [list $west $core_margin] -orientation MY
    place_macro -macro_name $bank_b -location [list $east $core_margin] -orientation R0
    puts [format "Floorplan: lane %d bank A %s at x %.3f (MY), bank B %s at x %.3f (R0)" $lane $bank_a $west $bank_b $east]
}

# Each SRAM and its halo become a placement blockage, which the global
# placer honours as well as the cut rows.
set core [$block getCoreArea]
foreach inst $sram_instances {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo_x [expr {round($sram_halo_x * $dbu)}]
    set halo_y [expr {round($sram_halo_y * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Streams enter and leave above the macro row, the rest comes from the
# north. The south edge carries no signal pin.
set strip_bottom [expr {$core_margin + $sram_height + $sram_halo_y}]
set strip_top    [expr {$die_height - $core_margin}]
set west_pins    [lmap port [get_ports in_*]  { get_full_name $port }]
set east_pins    [lmap port [get_ports out_*] { get_full_name $port }]
set north_pins   [lmap port [get_ports {cfg_* clk lite_clk rst_n lite_rst_n scan_*}] { get_full_name $port }]

set_io_pin_constraint -pin_names $west_pins  -region [format "left:%.3f-%.3f"  $strip_bottom $strip_top]
set_io_pin_constraint -pin_names $east_pins  -region [format "right:%.3f-%.3f" $strip_bottom $strip_top]
set_io_pin_constraint -pin_names $north_pins -region "top:*"

# A base whose footprint is frozen takes its pins from a released layout
if {$pin_file ne ""} {
    source $pin_file
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing \
        -exclude bottom:* \
        -exclude [format "left:0-%.3f"  $strip_bottom] \
        -exclude [format "right:0-%.3f" $strip_bottom]
}

report_design_area
save_stage floorplan
