# ----------------------------------------------------------------------------
# shift_sdc.tcl  Shift-mode constraints of the final database
# ----------------------------------------------------------------------------

# The shift SDC is read as the final stage reads the functional one, at both
# corners and before extraction, so that its port budgets count from the
# same kind of reference registers as those of finish.sdc.
source [file dirname [info script]]/open.tcl
open_stage finish
set ::clock_tree_built 1

set sdc_shift $::env(SDC_SHIFT)
utl::teeStringBegin
read_sdc $sdc_shift
set log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $log]
if {$unmatched} {
    error "$sdc_shift: $unmatched constraint names match nothing"
}

write_sdc $layout_dir/finish_shift.sdc
