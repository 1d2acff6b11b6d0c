# ----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage scan_stitch
read_constraints
wire_values
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock gates beside their groups
# ----------------------------------------------------------------------------

# Global placement leaves a gate where its enable logic pulls it, often tens
# of um from its registers. Each register-group gate is moved to the middle
# of its registers, so that its enable is repaired for the place where the
# tree builder will leave it or its copies.
set block [ord::get_db_block]

# group_registers NET: the flip-flops that a gated clock net reaches through
# buffers and inverters, or nothing if it reaches any other cell
proc group_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set below [group_registers [[$inst findITerm Y] getNet]]
            if {![llength $below]} {
                return {}
            }
            lappend registers {*}$below
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $inst
        } else {
            return {}
        }
    }
    return $registers
}

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set registers [group_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers] || [llength $registers] > $gate_group_limit} continue
    set x 0.0
    set y 0.0
    foreach register $registers {
        set box [$register getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    $inst setLocation [expr {round($x / [llength $registers] - [$master getWidth] / 2.0)}] \
                      [expr {round($y / [llength $registers] - [$master getHeight] / 2.0)}]
    incr moved
}
puts "Gates: $moved register-group gates moved to the middle of their registers"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flip-flop and clock gate, so repair_design
# builds its buffer tree here along with the port buffers.
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at SS, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/detail_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    > $report_dir/detail_place_paths.rpt

save_stage detail_place
write_verilog $layout_dir/detail_place.v
