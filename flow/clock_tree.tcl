# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, constraints again, setup and hold repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checks.tcl
open_stage detail_place
read_constraints
wire_values
set_dont_use $tree_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the bank gates
# while the trees are built, so that each gate is a sink of the register
# tree, and put back afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# A bank gate of the smallest size drives the SRAM's clock pin with a slow
# edge, which delays the SRAM clock and costs hold buffers on every SRAM
# input. The bank gates are taken to a stronger size of the same flavour.
foreach {iterm net} $sram_clocks {
    foreach gate_pin [$net getITerms] {
        set gate [$gate_pin getInst]
        if {[regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour]} {
            $gate swapMaster [[ord::get_db] findMaster ${sram_gate_size}_ASAP7_75t_$flavour]
        }
    }
}

# The tree builder copies lane gates and register-group gates into its leaf
# clusters. Each copy then stands beside the registers that it drives, less
# of the tree lies behind each gate, and its enable has more time. Without
# copies the register-group gates of a trial netlist took twice the clock
# buffers and a clock slew of 67 ps at a register.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer -max_skew $cts_max_skew \
    -clone_clock_gates

# Each bank gate then moves one level up its branch of the tree, so that
# the SRAM clock, which passes the gate, arrives with the registers.
foreach {iterm net} $sram_clocks {
    $iterm connect $net
    foreach gate_pin [$net getITerms] {
        set gate [$gate_pin getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set leaf_net  [$clock_pin getNet]
        set leaf      [[$leaf_net getFirstOutput] getInst]
        if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        $clock_pin disconnect
        $clock_pin connect [[$leaf findITerm A] getNet]
    }
}

# Spare clock gates and flip-flops were left free for the tree builder,
# which sizes gates by load. They go back to the cells of their module and
# are kept from here on.
if {$spare_modules} {
    set restored 0
    foreach entry $spare_mix {
        lassign $entry kind master count
        if {$kind ni {flop icg}} continue
        set cell [[ord::get_db] findMaster $master]
        foreach inst [$block getInsts] {
            if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]]} continue
            if {[$inst getMaster] ne $cell} {
                $inst swapMaster $cell
                incr restored
            }
            $inst setDoNotTouch 1
        }
    }
    puts "Spares: $restored clock gates and flip-flops taken back to their cells"
}
detailed_placement

# ----------------------------------------------------------------------------
# Balance of the two trees
# ----------------------------------------------------------------------------

# clk and lite_clk are timed together, but lite_clk reaches far fewer
# registers and its tree is much shorter. Delay buffers at its root bring
# its arrival at the registers of the crossing to that of clk, so that paths
# between the two need no hold padding. Later repairs speed up the clk tree
# by about 30 ps, and placement estimates put it about 35 ps later than
# extraction, while the short lite_clk tree keeps its delay. lite_clk is
# therefore left balance_lead ahead here, and the clock report checks the
# balance on the extracted layout. The arrivals are measured before
# the constraints are read again, since their port budgets refer to the
# registers nearest the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
set flops    [flip_flops]
set crossing [crossing_registers $flops]
set root     [get_nets -of_objects [get_ports lite_clk]]
for {set count 0} {$count < $balance_limit} {incr count} {
    set gap [expr {[mean_arrival $flops [dict get $crossing clk] $setup_corner]
                   - [mean_arrival $flops [dict get $crossing lite_clk] $setup_corner]}]
    puts [format "Balance: at the crossing lite_clk arrives %.1f ps before clk after %d buffers" $gap $count]
    if {$gap < $balance_lead + $balance_tolerance / 2.0} break
    insert_buffer -buffer_cell $balance_buffer -net $root -buffer_name lite_clk_balance -net_name lite_clk_balance
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early registers of the crossing
# ----------------------------------------------------------------------------

# A bank gate that moves up its branch leaves a lighter leaf behind, and the
# other registers on that leaf are clocked early. Where a settings file sets
# crossing_lead, each clk register of the crossing that arrives more than
# that ahead of the crossing's mean gets a buffer ahead of its clock pin, so
# that the crossing registers stay within the tree's skew.
#
# A buffer adds about 40 ps. A register below a register-group gate is left
# as it is, since a buffer would take it that far from the rest of its group,
# whose skew the tree bounds.
if {$crossing_lead > 0} {
    set grouped [dict create]
    dict for {gate cells} [clock_gates] {
        set registers [dict get [gate_sinks $cells] registers]
        if {[llength $registers] <= $gate_group_limit} {
            foreach pin $registers {
                dict set grouped [get_full_name $pin] 1
            }
        }
    }
    set mean [mean_arrival $flops [dict get $crossing clk] $setup_corner]
    set delayed 0
    foreach name [dict get $crossing clk] {
        set pin [get_pins -of_objects [dict get $flops $name] -filter "is_register_clock == 1"]
        if {[dict exists $grouped [get_full_name $pin]]} continue
        set late [lindex [pin_arrival $pin $setup_corner] 1]
        if {$mean - $late > $crossing_lead} {
            insert_buffer -buffer_cell $balance_buffer -load_pins $pin \
                -buffer_name crossing_delay -net_name crossing_delay
            puts [format "Crossing: %s arrives %.1f ps ahead of the mean, buffered" $name [expr {$mean - $late}]]
            incr delayed
        }
    }
    if {$delayed} {
        detailed_placement
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, and over half
# of their links joined two leaves of the tree, which cost most of the hold
# buffers in shift mode. Where a settings file sets scan_leaf_order, each
# chain is regrouped by leaf.
if {$scan_leaf_order} {
    source [file dirname [info script]]/scan_order.tcl
}

# ----------------------------------------------------------------------------
# Constraints again, against the built trees
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers. The shift
# mode joins, so that repair sees the gates' enables and the scan paths at
# both corners of both modes.
read_constraints
read_shift_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------------
# Repair: setup at SS, hold at FF
# ----------------------------------------------------------------------------

if {$hold_repair_first} {
    repair_hold $hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
check_gate_trees
report_corners "clock tree"
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count 40 -format end \
    > $report_dir/clock_tree_setup_ends.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 40 -format end \
    > $report_dir/clock_tree_hold_ends.rpt

save_stage clock_tree
write_verilog $layout_dir/clock_tree.v
