# ----------------------------------------------------------------------------
# leakage.tcl  Standard-cell leakage at TT, 25 C
# ----------------------------------------------------------------------------

# make leakage passes REPORT_DB and REPORT_FILE. Fill, decap and tap cells
# and the SRAMs are left out.

set view_corner TT
source [file dirname [info script]]/../flow/open.tcl

set temperature 25.0
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Libraries at 25 C
# ----------------------------------------------------------------------------

# library_temperature FILE: nom_temperature from the header of a Liberty file
proc library_temperature {path} {
    set handle [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $handle
    }
    set head [read $handle 20000]
    close $handle
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> value]} {
        error "$path: no nom_temperature"
    }
    return $value
}

foreach vt $vt_flavours {
    foreach family $cell_families {
        set path [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_TT_nldm_*.lib*]] 0]
        set value [library_temperature $path]
        if {$value != $temperature} {
            error "[file tail $path] is characterised at $value C, not $temperature C"
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Leakage depends on the cells alone, so no parasitics are read.
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints

set physical [concat $fill_cells $tap_cell]
set cells {}
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $physical} continue
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [get_property $cell liberty_cell] in {"" NULL}} {
        lappend unmodelled "[$inst getName] ($name)"
        continue
    }
    lappend cells $cell
}
if {[llength $unmodelled]} {
    error "[llength $unmodelled] logic cells have no TT model: [lrange $unmodelled 0 4]"
}

# ----------------------------------------------------------------------------
# Leakage by flavour
# ----------------------------------------------------------------------------

with_output_to_variable text { report_power -scene TT -instances $cells -digits 6 }

set sum [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set count [dict create RVT 0 LVT 0 SLVT 0]
set read 0
foreach line [split $text "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} continue
    lassign $line internal switching leakage total instance
    set master [get_property [get_property [get_cells $instance] liberty_cell] name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        error "$instance ($master) has no threshold flavour"
    }
    set flavour [dict get {R RVT L LVT SL SLVT} $flavour]
    dict set sum $flavour [expr {[dict get $sum $flavour] + $leakage}]
    dict incr count $flavour
    incr read
}
if {$read != [llength $cells]} {
    error "the power report gives $read of [llength $cells] cells"
}
set total [tcl::mathop::+ {*}[dict values $sum]]
if {!($total > 0)} {
    error "no standard-cell leakage found"
}

set handle [open $report_file w]
puts $handle "# standard-cell leakage at TT, $temperature C, of [file tail $::env(REPORT_DB)]"
puts $handle [format "%-8s %8s %12s %8s" flavour cells leakage_uW share]
foreach flavour {RVT LVT SLVT} {
    set value [dict get $sum $flavour]
    puts $handle [format "%-8s %8d %12.3f %7.1f%%" $flavour [dict get $count $flavour] [expr {$value * 1e6}] [expr {100 * $value / $total}]]
}
puts $handle [format "%-8s %8d %12.3f" total [llength $cells] [expr {$total * 1e6}]]
close $handle
puts [read [open $report_file]]
