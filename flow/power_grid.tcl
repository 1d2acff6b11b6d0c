# ----------------------------------------------------------------------------
# power_grid.tcl  Rails, straps, SRAM straps and the M8/M9 mesh
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
open_stage floorplan

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Supply pins of the block stand on M9, where the accelerator's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3 \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513 \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 \
    -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 4.0 \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 4.0 \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 arrays closer than the deck allows, so their cut
# pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Dense M5 straps cross every M4 supply pin of each SRAM, so that the bank
# row adds little drop of its own.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 0.54 \
    -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage power_grid
