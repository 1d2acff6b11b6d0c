// ----------------------------------------------------------------------------
// lu_csr.sv  AXI4-Lite configuration, counter and status registers
// ----------------------------------------------------------------------------

module lu_csr #(
  parameter int LANES = 4
) (
  input  logic               lite_clk,
  input  logic               scan_en,
  input  logic               lite_rst_n,

  // address bits [1:0] and data bits above 15 are never read, because
  // every writable field lies in the low half of its word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        cfg_awaddr,
  input  logic [31:0]        cfg_wdata,
  input  logic [3:0]         cfg_wstrb,
  input  logic [11:0]        cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               cfg_awvalid,
  output logic               cfg_awready,
  input  logic               cfg_wvalid,
  output logic               cfg_wready,
  output logic [1:0]         cfg_bresp,
  output logic               cfg_bvalid,
  input  logic               cfg_bready,
  input  logic               cfg_arvalid,
  output logic               cfg_arready,
  output logic [31:0]        cfg_rdata,
  output logic [1:0]         cfg_rresp,
  output logic               cfg_rvalid,
  input  logic               cfg_rready,

  output logic [15:0]        idle_timeout,
  output logic [3:0]         slot_limit,
  output logic [LANES-1:0]   lane_enable,

  input  logic [31:0]        count_matrices,
  input  logic [31:0]        count_malformed,
  input  logic [31:0]        count_timeout_closes,
  input  logic [31:0]        count_results,
  input  logic [31:0]        count_flagged,
  input  logic [LANES-1:0]   lane_busy,
  input  logic               ingress_busy,
  input  logic               egress_busy
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_PARAMS         = 10'h001;
  localparam logic [9:0] WORD_CONTROL        = 10'h002;
  localparam logic [9:0] WORD_IDLE_TIMEOUT   = 10'h003;
  localparam logic [9:0] WORD_STATUS         = 10'h004;
  localparam logic [9:0] WORD_MATRICES_IN    = 10'h008;
  localparam logic [9:0] WORD_RESULTS_OUT    = 10'h009;
  localparam logic [9:0] WORD_MALFORMED      = 10'h00A;
  localparam logic [9:0] WORD_FLAGGED        = 10'h00B;
  localparam logic [9:0] WORD_TIMEOUT_CLOSES = 10'h00C;

  localparam logic [31:0] ID_VALUE     = 32'h444C_5531;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd2, 8'd4, 8'(LANES)};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [15:0] TIMEOUT_RESET = 16'd64;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // A second copy gates the port handshakes, so that the pin paths do not
  // wait on the fanout tree of the synchronous reset.
  logic reset_q;
  logic port_reset_q;

  always_ff @(posedge lite_clk) begin
    reset_q      <= lite_rst_n;
    port_reset_q <= lite_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Write address and data holding registers
  // ---------------------------------------------------------------------------

  logic        aw_full_q;
  logic        aw_ready_q;
  logic [9:0]  aw_word_q;
  logic        w_full_q;
  logic        w_ready_q;
  logic [15:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_accept;
  logic        w_accept;
  logic        commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_load;

  assign cfg_awready = aw_ready_q & port_reset_q;
  assign cfg_wready  = w_ready_q & port_reset_q;
  assign cfg_bvalid  = b_valid_q & port_reset_q;
  assign cfg_bresp   = b_resp_q;

  assign aw_accept    = cfg_awvalid & cfg_awready;
  assign w_accept     = cfg_wvalid & cfg_wready;
  assign commit       = aw_full_q & w_full_q & !b_valid_q;
  assign aw_full_next = aw_full_q ? !commit : aw_accept;
  assign w_full_next  = w_full_q ? !commit : w_accept;
  assign b_load       = !b_valid_q || cfg_bready;

  always_ff @(posedge lite_clk) begin
    if (!reset_q) begin
      aw_full_q  <= 1'b0;
      aw_ready_q <= 1'b1;
      w_full_q   <= 1'b0;
      w_ready_q  <= 1'b1;
      b_valid_q  <= 1'b0;
      b_resp_q   <= RESP_OKAY;
    end else begin
      aw_full_q  <= aw_full_next;
      aw_ready_q <= !aw_full_next;
      w_full_q   <= w_full_next;
      w_ready_q  <= !w_full_next;
      if (b_load) begin
        b_valid_q <= commit;
      end
      if (commit) begin
        b_resp_q <= (aw_word_q == WORD_CONTROL || aw_word_q == WORD_IDLE_TIMEOUT) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // the address low bits select byte lanes only, which wstrb already gives
  always_ff @(posedge lite_clk) begin
    if (aw_accept) begin
      aw_word_q <= cfg_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_q <= cfg_wdata[15:0];
      w_strb_q <= cfg_wstrb[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [3:0]       slot_limit_q;
  logic [LANES-1:0] lane_enable_q;
  logic [15:0]      idle_timeout_q;

  always_ff @(posedge lite_clk) begin
    if (!reset_q) begin
      slot_limit_q  <= 4'd0;
      lane_enable_q <= '1;
    end else if (commit) begin
      if (aw_word_q == WORD_CONTROL) begin
        if (w_strb_q[0]) begin
          slot_limit_q <= w_data_q[3:0];
        end
        if (w_strb_q[1]) begin
          lane_enable_q <= w_data_q[8 +: LANES];
        end
      end
    end
  end

  // idle timeout, one gate per byte
  logic timeout_write;
  logic timeout_low_clk;
  logic timeout_high_clk;

  assign timeout_write = commit && (aw_word_q == WORD_IDLE_TIMEOUT);

  lu_clock_gate u_timeout_low_gate (
    .clk       (lite_clk),
    .enable    (!reset_q || (timeout_write && w_strb_q[0])),
    .scan_en   (scan_en),
    .gated_clk (timeout_low_clk)
  );

  lu_clock_gate u_timeout_high_gate (
    .clk       (lite_clk),
    .enable    (!reset_q || (timeout_write && w_strb_q[1])),
    .scan_en   (scan_en),
    .gated_clk (timeout_high_clk)
  );

  always_ff @(posedge timeout_low_clk) begin
    if (!reset_q) begin
      idle_timeout_q[7:0] <= TIMEOUT_RESET[7:0];
    end else begin
      idle_timeout_q[7:0] <= w_data_q[7:0];
    end
  end

  always_ff @(posedge timeout_high_clk) begin
    if (!reset_q) begin
      idle_timeout_q[15:8] <= TIMEOUT_RESET[15:8];
    end else begin
      idle_timeout_q[15:8] <= w_data_q[15:8];
    end
  end

  assign slot_limit   = slot_limit_q;
  assign lane_enable  = lane_enable_q;
  assign idle_timeout = idle_timeout_q;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        ar_full_q;
  logic        ar_ready_q;
  logic [9:0]  ar_word_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_accept;
  logic        r_load;
  logic        ar_full_next;
  logic        r_valid_next;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [4:0]  enable_field;
  logic [4:0]  busy_field;

  assign cfg_arready = ar_ready_q & port_reset_q;
  assign cfg_rvalid  = r_valid_q & port_reset_q;
  assign cfg_rdata   = r_data_q;
  assign cfg_rresp   = r_resp_q;

  assign ar_accept    = cfg_arvalid & cfg_arready;
  assign r_load       = !r_valid_q || cfg_rready;
  assign ar_full_next = ar_full_q ? !r_load : ar_accept;
  assign r_valid_next = r_load ? ar_full_q : r_valid_q;

  assign enable_field = 5'(lane_enable_q);
  assign busy_field   = 5'(lane_busy);

  // the counters come straight from the clk domain, whose edges coincide
  always_comb begin
    read_mapped = 1'b1;
    case (ar_word_q)
      WORD_ID:             read_value = ID_VALUE;
      WORD_PARAMS:         read_value = PARAMS_VALUE;
      WORD_CONTROL:        read_value = {19'd0, enable_field, 4'd0, slot_limit_q};
      WORD_IDLE_TIMEOUT:   read_value = {16'd0, idle_timeout_q};
      WORD_STATUS:         read_value = {22'd0, egress_busy, ingress_busy, 3'd0, busy_field};
      WORD_MATRICES_IN:    read_value = count_matrices;
      WORD_RESULTS_OUT:    read_value = count_results;
      WORD_MALFORMED:      read_value = count_malformed;
      WORD_FLAGGED:        read_value = count_flagged;
      WORD_TIMEOUT_CLOSES: read_value = count_timeout_closes;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!reset_q) begin
      ar_full_q  <= 1'b0;
      ar_ready_q <= 1'b1;
      r_valid_q  <= 1'b0;
      r_data_q   <= 32'd0;
      r_resp_q   <= RESP_OKAY;
    end else begin
      ar_full_q  <= ar_full_next;
      ar_ready_q <= !(ar_full_next || r_valid_next);
      if (r_load) begin
        r_valid_q <= ar_full_q;
        if (ar_full_q) begin
          r_data_q <= read_value;
          r_resp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_accept) begin
      ar_word_q <= cfg_araddr[11:2];
    end
  end

endmodule
