# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
open_stage scan_swap
read_constraints
wire_values
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------

# Each lane's cells are held to its own slice of the core, below a band
# along the north edge that takes the shared units. Without them the timing
# weights pull one lane's FMA into the next lane's column. Synthesis leaves
# the combinational cells unnamed, so they join the lane of most of their
# neighbours. The regions hold for global placement only, and later buffers
# are placed freely.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set regions {}

if {$lane_regions} {
    set group_file $layout_dir/lane_groups.txt
    puts [exec python3 [file dirname [info script]]/lane_groups.py $layout_dir/scan_swap.def $group_file]
    set members [dict create]
    set handle [open $group_file]
    while {[gets $handle line] >= 0} {
        lassign $line lane name
        dict lappend members $lane [$block findInst $name]
    }
    close $handle

    set lane_area 0.0
    set all_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set all_area [expr {$all_area + [master_area $master]}]
    }
    dict for {lane insts} $members {
        if {[lsearch -exact $insts NULL] >= 0} {
            error "lane $lane: a cell of $group_file is not in the design"
        }
        foreach inst $insts {
            set lane_area [expr {$lane_area + [master_area [$inst getMaster]]}]
        }
    }
    set shared_area [expr {$all_area - $lane_area}]
    set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
    set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set band        [expr {ceil($shared_area / ($core_width * $band_density) / $row_height) * $row_height}]
    puts [format "Regions: lanes %.0f um2, shared units %.0f um2 in a band of %.2f um" $lane_area $shared_area $band]

    set slice [expr {([$core xMax] - [$core xMin]) / $lanes}]
    set split [expr {[$core yMax] - round($band * $dbu)}]
    dict for {lane insts} $members {
        set region [odb::dbRegion_create $block lane_$lane]
        set west [expr {[$core xMin] + $lane * $slice}]
        odb::dbBox_create $region $west [$core yMin] [expr {$west + $slice}] $split
        set group [odb::dbGroup_create $region lane_$lane]
        foreach inst $insts {
            $group addInst $inst
        }
        lappend regions $region
        puts "Regions: lane $lane holds [llength $insts] cells"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Spare modules join after global placement
if {$spare_modules} {
    source [file dirname [info script]]/spares.tcl
}

foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
