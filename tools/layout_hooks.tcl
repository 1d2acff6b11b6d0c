# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr's own commands, called from the flow
# ----------------------------------------------------------------------------

# check_wiring finds opens, dead ends and rings by metal alone, which the
# router's own report leaves out.
proc hook_routed {} {
    set faults [check_wiring]
    if {$faults} {
        error "check_wiring: $faults wiring faults"
    }
    puts "Check: wiring has no opens, dead ends or rings"
}

# Hold repair pads only the ends that miss the margin. Without the option
# the tool also pads ends that meet it, to keep slack in hand, and took
# twice the hold buffers on this block.
proc hook_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
