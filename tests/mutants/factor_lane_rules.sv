// ----------------------------------------------------------------------------
// factor_lane_rules.sv  Factoring sequencer under the lane's input rules
// ----------------------------------------------------------------------------

module factor_lane_rules (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         start,
  input  logic [5:0]   order,
  input  logic [3:0]   capacity,
  input  logic [7:0]   present,
  output logic         active,
  output logic         done,
  output logic [5:0]   table_index,
  input  logic [4:0]   table_entry,
  output logic         swap_valid,
  output logic [5:0]   swap_index_a,
  output logic [4:0]   swap_entry_a,
  output logic [5:0]   swap_index_b,
  output logic [4:0]   swap_entry_b,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,
  output logic         flag_valid,
  output logic [2:0]   flag_slot,
  output logic [2:0]   flag_bits,
  output logic [5:0]   flag_step,
  output logic         rcp_req_valid,
  output logic [31:0]  rcp_req_value,
  input  logic         rcp_resp_valid,
  input  logic [31:0]  rcp_resp_value
);

  // The lane starts a bank only while the last one is idle. The ingress
  // takes orders below 4 as 4 and above 32 as 32, and gives a bank at least
  // one slot and at most the slot count of its order.
  logic       start_taken;
  logic [5:0] order_taken;
  logic [3:0] slots_limit;
  logic [3:0] capacity_taken;

  assign start_taken = start && !active;
  assign order_taken = order < 6'd4 ? 6'd4 : (order > 6'd32 ? 6'd32 : order);

  always_comb begin
    if (order_taken <= 6'd8) begin
      slots_limit = 4'd8;
    end else if (order_taken == 6'd9) begin
      slots_limit = 4'd7;
    end else if (order_taken == 6'd10) begin
      slots_limit = 4'd6;
    end else if (order_taken <= 6'd12) begin
      slots_limit = 4'd5;
    end else if (order_taken <= 6'd16) begin
      slots_limit = 4'd4;
    end else begin
      slots_limit = 4'd1;
    end
  end

  assign capacity_taken = (capacity == 4'd0 || capacity > slots_limit) ? slots_limit : capacity;

  // A reply comes only for a request sent in an earlier cycle, at any delay,
  // which allows more than the shared reciprocal does. That unit registers
  // the reset in the same cycles as the lane, so no reply outlives a reset.
  logic [2:0] requests_open;
  logic       reply;

  assign reply = rcp_resp_valid && requests_open != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requests_open <= 3'd0;
    end else begin
      requests_open <= requests_open + 3'(rcp_req_valid) - 3'(reply);
    end
  end

  // Swap and flag fields count only while their valid is high
  logic [5:0] swap_index_a_raw;
  logic [4:0] swap_entry_a_raw;
  logic [5:0] swap_index_b_raw;
  logic [4:0] swap_entry_b_raw;
  logic [2:0] flag_slot_raw;
  logic [2:0] flag_bits_raw;
  logic [5:0] flag_step_raw;

  lu_lane_factor u_factor (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .start          (start_taken),
    .order          (order_taken),
    .capacity       (capacity_taken),
    .present        (present),
    .active         (active),
    .done           (done),
    .table_index    (table_index),
    .table_entry    (table_entry),
    .swap_valid     (swap_valid),
    .swap_index_a   (swap_index_a_raw),
    .swap_entry_a   (swap_entry_a_raw),
    .swap_index_b   (swap_index_b_raw),
    .swap_entry_b   (swap_entry_b_raw),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .flag_valid     (flag_valid),
    .flag_slot      (flag_slot_raw),
    .flag_bits      (flag_bits_raw),
    .flag_step      (flag_step_raw),
    .rcp_req_valid  (rcp_req_valid),
    .rcp_req_value  (rcp_req_value),
    .rcp_resp_valid (reply),
    .rcp_resp_value (rcp_resp_value)
  );

  assign swap_index_a = swap_valid ? swap_index_a_raw : 6'd0;
  assign swap_entry_a = swap_valid ? swap_entry_a_raw : 5'd0;
  assign swap_index_b = swap_valid ? swap_index_b_raw : 6'd0;
  assign swap_entry_b = swap_valid ? swap_entry_b_raw : 5'd0;
  assign flag_slot    = flag_valid ? flag_slot_raw : 3'd0;
  assign flag_bits    = flag_valid ? flag_bits_raw : 3'd0;
  assign flag_step    = flag_valid ? flag_step_raw : 6'd0;

endmodule
