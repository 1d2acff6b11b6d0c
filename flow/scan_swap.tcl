# ----------------------------------------------------------------------------
# scan_swap.tcl  Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
open_stage power_grid

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet scan_en]

# The kit's scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt as
# SDFHxN of the same flavour under the same name. Both give QN = !D with
# scan disabled, and SE joins scan_en at once. SI stays open until the
# chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name  [$inst getName]
    set nets  [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
}

# Every register must now be a scan flip-flop.
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops have no scan twin: [lrange $plain 0 9]"
}
puts "Scan: $swapped flip-flops replaced by SDFH"

global_connect
save_stage scan_swap
