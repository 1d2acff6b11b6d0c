// ----------------------------------------------------------------------------
// drain_orders.sv  Result drain under the lane's own input rules
// ----------------------------------------------------------------------------

module drain_orders (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         start,
  input  logic         bank,
  input  logic [5:0]   order,
  input  logic [7:0]   present,
  output logic         active,
  output logic         done,
  output logic [2:0]   record_slot,
  input  logic [15:0]  record_sequence,
  input  logic         record_malformed,
  input  logic [2:0]   record_flags,
  input  logic [5:0]   record_first_step,
  output logic [5:0]   table_index,
  input  logic [4:0]   table_entry,
  output logic         sram_ce,
  output logic [7:0]   sram_addr,
  input  logic [127:0] sram_rdata,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_user,
  output logic         beat_last,
  output logic         beat_bank_last,
  input  logic         take
);

  // The ingress takes orders below 4 as 4 and above 32 as 32, the lane
  // starts a drain only while the last one is idle, and the egress tap
  // takes a beat only while one is offered.
  logic [5:0] order_taken;

  assign order_taken = order < 6'd4 ? 6'd4 : (order > 6'd32 ? 6'd32 : order);

  lu_lane_drain #(
    .LANE (2)
  ) u_drain (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_n           (reset_n),
    .start             (start && !active),
    .bank              (bank),
    .order             (order_taken),
    .present           (present),
    .active            (active),
    .done              (done),
    .record_slot       (record_slot),
    .record_sequence   (record_sequence),
    .record_malformed  (record_malformed),
    .record_flags      (record_flags),
    .record_first_step (record_first_step),
    .table_index       (table_index),
    .table_entry       (table_entry),
    .sram_ce           (sram_ce),
    .sram_addr         (sram_addr),
    .sram_rdata        (sram_rdata),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_user         (beat_user),
    .beat_last         (beat_last),
    .beat_bank_last    (beat_bank_last),
    .beat_take         (take && beat_valid)
  );

endmodule
