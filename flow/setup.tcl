# ----------------------------------------------------------------------------
# setup.tcl  Technology, cells, SRAM and the synthesized netlist
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef

read_verilog $netlist
link_design $design

read_constraints
report_design_area

save_stage setup
