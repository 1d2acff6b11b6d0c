// ----------------------------------------------------------------------------
// duiker_lu.sv  Batched FP32 LU engine, top level
// ----------------------------------------------------------------------------

module duiker_lu #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic [127:0] in_tdata,
  input  logic [7:0]   in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [127:0] out_tdata,
  output logic [7:0]   out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // ingress bus, one hop per lane tap
  logic [LANES:0]         ibus_valid;
  logic [LANES:0][2:0]    ibus_lane;
  logic [LANES:0][1:0]    ibus_op;
  logic [LANES:0][7:0]    ibus_addr;
  logic [LANES:0][10:0]   ibus_aux;
  logic [LANES:0][127:0]  ibus_data;

  // egress bus, one elastic stage per lane tap
  logic [LANES:0]         ebus_valid;
  logic [LANES:0][127:0]  ebus_data;
  logic [LANES:0][7:0]    ebus_user;
  logic [LANES:0]         ebus_last;
  logic [LANES:0]         ebus_bank_last;
  logic [LANES:0]         ebus_ready;

  logic [LANES-1:0]       lane_freed;
  logic [LANES*16-1:0]    lane_busy_cycles;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       drain_grant;

  logic [LANES-1:0]       rcp_req_valid;
  logic [LANES*32-1:0]    rcp_req_value;
  logic [LANES-1:0]       rcp_resp_valid;
  logic [LANES*32-1:0]    rcp_resp_value;

  logic                   order_push;
  logic [2:0]             order_lane;

  logic [15:0]            cfg_idle_timeout;
  logic [3:0]             cfg_slot_limit;
  logic [LANES-1:0]       cfg_lane_enable;

  logic [31:0]            count_matrices;
  logic [31:0]            count_malformed;
  logic [31:0]            count_timeout_closes;
  logic [31:0]            count_results;
  logic [31:0]            count_flagged;
  logic                   ingress_busy;
  logic                   egress_busy;

  // ---------------------------------------------------------------------------
  // Ingress, west edge
  // ---------------------------------------------------------------------------

  lu_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (rst_n),
    .in_tdata             (in_tdata),
    .in_tuser             (in_tuser),
    .in_tlast             (in_tlast),
    .in_tvalid            (in_tvalid),
    .in_tready            (in_tready),
    .ibus_valid           (ibus_valid[0]),
    .ibus_lane            (ibus_lane[0]),
    .ibus_op              (ibus_op[0]),
    .ibus_addr            (ibus_addr[0]),
    .ibus_aux             (ibus_aux[0]),
    .ibus_data            (ibus_data[0]),
    .lane_freed           (lane_freed),
    .lane_busy_cycles     (lane_busy_cycles),
    .order_push           (order_push),
    .order_lane           (order_lane),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_slot_limit       (cfg_slot_limit),
    .cfg_lane_enable      (cfg_lane_enable),
    .count_matrices       (count_matrices),
    .count_malformed      (count_malformed),
    .count_timeout_closes (count_timeout_closes),
    .busy                 (ingress_busy)
  );

  // ---------------------------------------------------------------------------
  // Lanes, west to east
  // ---------------------------------------------------------------------------

  // nothing enters the egress chain ahead of lane 0
  assign ebus_valid[0]     = 1'b0;
  assign ebus_data[0]      = '0;
  assign ebus_user[0]      = '0;
  assign ebus_last[0]      = 1'b0;
  assign ebus_bank_last[0] = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lu_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .ibus_in_valid      (ibus_valid[lane]),
      .ibus_in_lane       (ibus_lane[lane]),
      .ibus_in_op         (ibus_op[lane]),
      .ibus_in_addr       (ibus_addr[lane]),
      .ibus_in_aux        (ibus_aux[lane]),
      .ibus_in_data       (ibus_data[lane]),
      .ibus_out_valid     (ibus_valid[lane+1]),
      .ibus_out_lane      (ibus_lane[lane+1]),
      .ibus_out_op        (ibus_op[lane+1]),
      .ibus_out_addr      (ibus_addr[lane+1]),
      .ibus_out_aux       (ibus_aux[lane+1]),
      .ibus_out_data      (ibus_data[lane+1]),
      .freed              (lane_freed[lane]),
      .busy_cycles        (lane_busy_cycles[lane*16 +: 16]),
      .rcp_req_valid      (rcp_req_valid[lane]),
      .rcp_req_value      (rcp_req_value[lane*32 +: 32]),
      .rcp_resp_valid     (rcp_resp_valid[lane]),
      .rcp_resp_value     (rcp_resp_value[lane*32 +: 32]),
      .drain_grant        (drain_grant[lane]),
      .ebus_in_valid      (ebus_valid[lane]),
      .ebus_in_data       (ebus_data[lane]),
      .ebus_in_user       (ebus_user[lane]),
      .ebus_in_last       (ebus_last[lane]),
      .ebus_in_bank_last  (ebus_bank_last[lane]),
      .ebus_in_ready      (ebus_ready[lane]),
      .ebus_out_valid     (ebus_valid[lane+1]),
      .ebus_out_data      (ebus_data[lane+1]),
      .ebus_out_user      (ebus_user[lane+1]),
      .ebus_out_last      (ebus_last[lane+1]),
      .ebus_out_bank_last (ebus_bank_last[lane+1]),
      .ebus_out_ready     (ebus_ready[lane+1]),
      .busy               (lane_busy[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Shared reciprocal, centre of the north strip
  // ---------------------------------------------------------------------------

  lu_recip #(
    .LANES (LANES)
  ) u_recip (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .req_valid  (rcp_req_valid),
    .req_value  (rcp_req_value),
    .resp_valid (rcp_resp_valid),
    .resp_value (rcp_resp_value)
  );

  // ---------------------------------------------------------------------------
  // Egress, east edge
  // ---------------------------------------------------------------------------

  lu_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .order_push     (order_push),
    .order_lane     (order_lane),
    .drain_grant    (drain_grant),
    .ebus_valid     (ebus_valid[LANES]),
    .ebus_data      (ebus_data[LANES]),
    .ebus_user      (ebus_user[LANES]),
    .ebus_last      (ebus_last[LANES]),
    .ebus_bank_last (ebus_bank_last[LANES]),
    .ebus_ready     (ebus_ready[LANES]),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .count_results  (count_results),
    .count_flagged  (count_flagged),
    .busy           (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Registers, lite_clk domain
  // ---------------------------------------------------------------------------

  lu_csr #(
    .LANES (LANES)
  ) u_csr (
    .lite_clk             (lite_clk),
    .scan_en              (scan_en),
    .lite_rst_n           (lite_rst_n),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_bresp            (cfg_bresp),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_araddr           (cfg_araddr),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .idle_timeout         (cfg_idle_timeout),
    .slot_limit           (cfg_slot_limit),
    .lane_enable          (cfg_lane_enable),
    .count_matrices       (count_matrices),
    .count_malformed      (count_malformed),
    .count_timeout_closes (count_timeout_closes),
    .count_results        (count_results),
    .count_flagged        (count_flagged),
    .lane_busy            (lane_busy),
    .ingress_busy         (ingress_busy),
    .egress_busy          (egress_busy)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
