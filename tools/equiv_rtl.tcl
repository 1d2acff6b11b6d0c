# ----------------------------------------------------------------------------
# equiv_rtl.tcl  gatesyn script, RTL to generic gates for pairing
# ----------------------------------------------------------------------------

# gatesyn tools/equiv_rtl.tcl OUT_FILE RTL_FILES..
lassign $argv out_file
set rtl_files [lrange $argv 1 end]
set top       $::env(DESIGN)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] end]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Registers as written
# ----------------------------------------------------------------------------

# Every register stays under the name that synthesis gives it, so that the
# two releases pair one to one. Arrays keep the default naming, as in the
# netlist, because a group must keep its netlist name once it is gated.
# Values that the language leaves open are fixed by one rule as the text is
# read, because a free choice could fall differently in the two releases and
# show as a difference in a state that reset never reaches.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

read_rtl -top $top -undefined fixed {*}$rtl_files

set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ----------------------------------------------------------------------------
# Generic gates before optimization
# ----------------------------------------------------------------------------

synthesize -dump blast=$out_file -stop_after blast
