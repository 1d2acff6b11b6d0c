# ----------------------------------------------------------------------------
# settings.tcl  Layout settings by stage
# ----------------------------------------------------------------------------

# Paths come from make, everything else is set here.
set design        $::env(DESIGN)
set platform      $::env(PLATFORM_DIR)
set layout_dir    $::env(LAYOUT_DIR)
set report_dir    $layout_dir/reports
set netlist       $::env(NETLIST)
set sdc_func      $::env(SDC_FUNC)
set sdc_shift     [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "[file dirname $sdc_func]/shift.sdc"}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set vt_flavours    {R L SL}
set cell_families  {AO INVBUF OA SEQ SIMPLE}
set tech_lef       $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs      [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set sram_master    fakeram_256x128
set sram_lef       $platform/lef/$sram_master.lef
set sram_lib       $platform/lib/NLDM/$sram_master.lib

# Corner names as the kit's Liberty files end
set corners       {SS FF}
set setup_corner  SS
set hold_corner   FF

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site              asap7sc7p5t
set lanes             3
set aspect_ratio      2.0
set plan_core         {270.0 135.0}

# Outline frozen at the RTL freeze of release 1.1, derived from that netlist
# at the starting utilization. A later netlist that starts above it in this
# core stops the floorplan, so that the die of the hard macro never moves
# with the netlist. Release 1.0 had a core of 289.008 x 144.450 um.
set core_width        277.668
set core_height       138.780
set core_margin       2.16
set utilization       0.53

# SRAM keep-outs, in um
set sram_halo_x       2.16
set sram_halo_y       2.16

# Pins: edge ranges open above the macro row, layers M4 (horizontal) and M5
set pin_layer_h       M4
set pin_layer_v       M5
set pin_spacing       0.192

# A file of place_pin commands that replaces the pin placer, for a
# derivative that keeps a released footprint
set pin_file          ""

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net         VDD
set ground_net        VSS
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_pitch          5.4
set m6_width          0.288
set m6_pitch          5.4
set m7_width          0.544
set m7_pitch          10.8
set mesh_width        1.6
set mesh_pitch        25.0
set sram_m5_width     0.12
set sram_m5_pitch     2.16
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Via arrays that pdngen would pack too tightly for the deck
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains_core  7
set scan_chains_lite  1
set scan_band         5.4

# A derivative may regroup each chain by clock leaf once the tree is built
set scan_leaf_order   0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set lane_regions      1
set band_density      0.5
set dont_use_cells    {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*
                       DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set tie_high          {TIEHIx1_ASAP7_75t_R H}
set tie_low           {TIELOx1_ASAP7_75t_R L}
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set setup_margin      0

# Spare modules, placed after global placement on a grid over the north
# strip and the lane columns. The block has none.
set spare_modules     0

# Hold repair before routing keeps 4 ps over the uncertainty. The ECO on
# the routed database repairs what extraction then finds. The delay cells
# fall under the dont-use patterns and are freed for hold repair alone.
set hold_margin       4

# A derivative may repair hold once more ahead of setup repair after the
# tree. The block repairs it after setup repair only.
set hold_repair_first 0
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffer        BUFx12_ASAP7_75t_R
set cts_root_buffer   BUFx24_ASAP7_75t_R
set cts_max_skew      30
set cts_wire_layer    M5
set sram_gate_size    ICGx4
set balance_buffer    BUFx4_ASAP7_75t_R
set balance_tolerance 25
set balance_lead      65
set balance_limit     30

# A derivative may delay the clock of crossing registers that arrive more
# than this many ps ahead of the crossing's mean. 0 leaves them as they are.
set crossing_lead     0

# From the tree on, clock gates are kept out of SLVT. The tree builder sizes
# its copies of the gates by load and would else take about 450 SLVT gates on
# a trial netlist with 240 gates, against the release's bound on SLVT cells.
# LVT stays free, since RVT gates alone made that tree 70 ps longer. The bar
# starts at the tree, so that placement, whose timing weights it would move,
# stays as it was for a netlist without new gates.
set tree_dont_use     [concat $dont_use_cells ICG*_ASAP7_75t_SL]

# A gate whose clock reaches only flip-flops, and no more than this many,
# gates one register group and is placed beside it before the tree. Lane
# gates reach more, and bank gates reach an SRAM.
set gate_group_limit  256

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustment  0.25

# Worst slacks, in ps, with which global routing may go on to detailed
# routing. Setup may miss by 2% of the period, which extraction has so far
# given back, and hold must be met.
set route_setup_floor -22
set route_hold_floor  0

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Margins over the sign-off uncertainties of the constraints. The flow's
# extraction read hold at FF 0.3 to 1.3 ps above sign-off's, and the top's
# clock edge at the pins can differ from the constraints' by a few ps, so
# the ECO keeps 8 ps of hold.
set eco_setup_margin  0
set eco_hold_margin   8

# The ECO's own check stops the flow below this hold slack. A settings file
# can aim repair further past it, since the incremental route moves hold by
# a fraction of a ps.
set eco_hold_floor    $eco_hold_margin

# Fill and decap cells of every flavour, placed before detailed routing
set fill_cells        {}
foreach vt $vt_flavours {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Derivatives
# ----------------------------------------------------------------------------

# A derivative's own settings files, which make names in FLOW_SETTINGS,
# are read last and override the settings above.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) {
        source $file
    }
}
