# ----------------------------------------------------------------------------
# open.tcl  Libraries, corners and the previous stage's database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
if {[info exists view_corner]} {
    set corners [list $view_corner]
}

# Both corners stay loaded, so that setup is repaired at SS and hold at FF.
# A timing view's session loads its own corner alone.
define_corners {*}$corners
foreach corner $corners {
    # Of two releases of a library the first is read, as the kit's corner lists
    # do. The later FF release of SIMPLE lacks some arcs.
    foreach vt $vt_flavours {
        foreach family $cell_families {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]] 0]
        }
    }
    # The SRAM has a typical view only, which serves both corners.
    read_liberty -corner $corner $sram_lib
}

# open_stage NAME: the database that stage NAME saved
proc open_stage {name} {
    read_db $::layout_dir/$name.odb
}

# save_stage NAME: database and DEF of this stage
proc save_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# read_constraints: the functional SDC, failing on names that match nothing
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_func
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found} $log]
    if {$unmatched} {
        error "$::sdc_func: $unmatched constraint names match nothing"
    }
}

# wire_values: layer RC of the kit, with clocks estimated on M5. The kit
# gives M8 and M9 no resistance, which stops the grid analysis, so they get
# the values of the extraction rules.
proc wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::cts_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}
