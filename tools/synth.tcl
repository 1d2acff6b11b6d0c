# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script, RTL to ASAP7 gates at SS
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       $::env(DESIGN)
set platform  $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, since the first library sets the units and leads the mix.
# The SRAM's own view comes last.
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] end]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and scan cells, latches, negative-edge and
# asynchronous flip-flops are put in by layout or not at all. The thin
# x1p and xp cells crowd the pins.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Registers and cells as written
# ----------------------------------------------------------------------------

# Keep every register under its RTL name and polarity, so that sign-off
# pairs it with the RTL and scan sees every flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates, SRAMs and the tie cells of a metal-programmable field are
# placed by hand in their wrappers. A tie whose output is unused stays too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name == fakeram_256x128}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results                   > $out_dir/results.rpt
report_cell_usage -flat          > $out_dir/cells.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt
report_checks -path_count 20     > $out_dir/paths.rpt
