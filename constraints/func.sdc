# ----------------------------------------------------------------------------
# func.sdc  Functional mode, clk and lite_clk timed together
# ----------------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# lite_clk is clk divided by two outside the block, rising edges aligned,
# so both clocks come from their ports and no clock groups are declared.
create_clock -name clk      -period 1111 [get_ports clk]
create_clock -name lite_clk -period 2222 [get_ports lite_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clocks may be up to 30 ps apart at their ports, in either order,
# since lite_clk has its own divider and tree outside the block. Crossings
# carry that skew on top of the uncertainty, in both directions.
set port_skew 30
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {33 + $port_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold  [expr {8 + $port_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports   [get_ports {clk lite_clk}]
set ingress_in    [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid}]
set ingress_out   [get_ports in_tready]
set egress_in     [get_ports out_tready]
set egress_out    [get_ports {out_tdata[*] out_tuser[*] out_tlast out_tvalid}]
set lite_in       [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid
                              cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set lite_out      [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid
                              cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_lite_in  [get_ports {scan_in[7]}]
set scan_lite_out [get_ports {scan_out[7]}]

# Timing views are written without the driving cell, which would else be
# counted into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5  [concat $ingress_out $egress_out $scan_core_out $scan_lite_out]
set_load 10 $lite_out

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# Ingress, west edge
set_input_delay  {*}$core_edge -max 500 $ingress_in
set_input_delay  {*}$core_edge -min 0   $ingress_in
set_output_delay {*}$core_edge -max 445 $ingress_out
set_output_delay {*}$core_edge -min 0   $ingress_out

# Egress, east edge
set_input_delay  {*}$core_edge -max 500 $egress_in
set_input_delay  {*}$core_edge -min 0   $egress_in
set_output_delay {*}$core_edge -max 445 $egress_out
set_output_delay {*}$core_edge -min 0   $egress_out

# AXI4-Lite, north edge
set_input_delay  {*}$lite_edge -max 1220 $lite_in
set_input_delay  {*}$lite_edge -min 0    $lite_in
set_output_delay {*}$lite_edge -max 1220 $lite_out
set_output_delay {*}$lite_edge -min 0    $lite_out

# rst_n comes registered from the accelerator's reset logic beside the
# gather unit, so it gets the ingress budget.
set_input_delay  {*}$core_edge -max 500 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports rst_n]

# lite_rst_n travels with the distant AXI4-Lite fabric and gets its budget.
set_input_delay  {*}$lite_edge -max 1220 [get_ports lite_rst_n]
set_input_delay  {*}$lite_edge -min 0    [get_ports lite_rst_n]

# scan_en is left free here so that the shift paths are timed and get hold
# repair. It fans out to every scan flip-flop and clock gate, so the tester
# side keeps 200 ps and the buffer tree gets the rest of the cycle.
set_input_delay  {*}$core_edge -max 200 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_en]

# Scan data ports belong to the chains' own clocks and take the stream
# budget, which the tester meets easily at the shift rate.
set_input_delay  {*}$core_edge -max 500 $scan_core_in
set_input_delay  {*}$core_edge -min 0   $scan_core_in
set_output_delay {*}$core_edge -max 445 $scan_core_out
set_output_delay {*}$core_edge -min 0   $scan_core_out
set_input_delay  {*}$lite_edge -max 500 $scan_lite_in
set_input_delay  {*}$lite_edge -min 0   $scan_lite_in
set_output_delay {*}$lite_edge -max 445 $scan_lite_out
set_output_delay {*}$lite_edge -min 0   $scan_lite_out
