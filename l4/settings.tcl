# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the four-lane derivative duiker_lu_l4
# ----------------------------------------------------------------------------

# Read after flow/settings.tcl, whose settings these override. Everything
# not set here is the block's.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four lane slices with their eight SRAMs in the south row. The plan's core
# is the estimate of the architecture, Section 13.
set lanes             4
set plan_core         {318.0 159.0}

# Outline derived from the derivative's first synthesized netlist at the
# starting utilization: 15,525 um2 of cells at scan size and 11,236 um2 of
# SRAMs give a core of 589 rows by 1,473 lane steps, and a die of
# 322.488 x 163.350 um (52,678 um2).
set core_width        318.168
set core_height       159.030

# From release 1.4 the pins stand where release 1.3's final layout has
# them, since the pin placer moved 287 of the 405 with the new netlist.
set pin_file          l4/pins.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The location order of the chains crossed leaves of the tree on 14,189 of
# 24,630 links in run R12, and scan links took 1,490 of its 2,996 hold
# buffers. Regrouped by leaf, the chains of the spare base cross 1,765 times.
set scan_leaf_order   1

# Setup repair after the tree found no setup miss on the first pass, and its
# own hold padding then took 3,257 buffers and stopped at its buffer cap
# with 1,121 ends still missing hold, which took 1,041 more. Hold repaired
# ahead of setup repair took 2,113 buffers in all, for the same ends met.
set hold_repair_first 1

# The busy register of lane 2 sat alone on a leaf that its bank gate had
# left, 20.8 ps ahead of the crossing registers' mean once extracted and 11
# ps by the placement's estimate, and their spread was 30.3 ps against the
# tree's 30 ps. Such registers get a buffer ahead of their clock pin.
set crossing_lead     8

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Hold repair reached 8.10 ps at FF, and the incremental route took it to
# 7.98 ps, under the 8 ps that the stage holds. Repair aims 1 ps further.
set eco_hold_margin   9

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Modules of 24 cells for metal-only changes: nine by three over the north
# strip and five in each lane column keep every site within 30 um of a
# module, measured in x plus y. The two nearest the AXI4-Lite registers take
# lite_clk. Each entry is the cell's kind, master and count.
set spare_modules      1
set spare_strip_grid   {9 3}
set spare_column_rows  5
set spare_lite_modules 2
set spare_mix {
    {inv   INVx1_ASAP7_75t_R   4}
    {buf   BUFx2_ASAP7_75t_R   2}
    {nand2 NAND2x1_ASAP7_75t_R 2}
    {nor2  NOR2x1_ASAP7_75t_R  2}
    {and2  AND2x2_ASAP7_75t_R  1}
    {or2   OR2x2_ASAP7_75t_R   1}
    {aoi21 AOI21x1_ASAP7_75t_R 2}
    {oai21 OAI21x1_ASAP7_75t_R 2}
    {ao21  AO21x1_ASAP7_75t_R  1}
    {oa211 OA211x2_ASAP7_75t_R 1}
    {ao22  AO22x1_ASAP7_75t_R  2}
    {xor2  XOR2x1_ASAP7_75t_R  1}
    {flop  SDFHx1_ASAP7_75t_R  2}
    {icg   ICGx1_ASAP7_75t_R   1}
}

# Tie pairs of the revision field, by bit and by high or low
set revision_tie_name  {u_csr.u_revision.g_bit[%d].u_%s}
