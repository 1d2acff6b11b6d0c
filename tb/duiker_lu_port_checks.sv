// ----------------------------------------------------------------------------
// duiker_lu_port_checks.sv  Port rules checked beside the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module duiker_lu_port_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         lite_clk,
  input logic         lite_rst_n,

  input logic [7:0]   in_tuser,
  input logic         in_tlast,
  input logic         in_tvalid,
  input logic         in_tready,

  input logic [127:0] out_tdata,
  input logic [7:0]   out_tuser,
  input logic         out_tlast,
  input logic         out_tvalid,
  input logic         out_tready,

  input logic [11:0]  cfg_awaddr,
  input logic         cfg_awvalid,
  input logic         cfg_awready,
  input logic         cfg_wvalid,
  input logic         cfg_wready,
  input logic [1:0]   cfg_bresp,
  input logic         cfg_bvalid,
  input logic         cfg_bready,
  input logic [11:0]  cfg_araddr,
  input logic         cfg_arvalid,
  input logic         cfg_arready,
  input logic [31:0]  cfg_rdata,
  input logic [1:0]   cfg_rresp,
  input logic         cfg_rvalid,
  input logic         cfg_rready
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_PARAMS         = 10'h001;
  localparam logic [9:0] WORD_CONTROL        = 10'h002;
  localparam logic [9:0] WORD_IDLE_TIMEOUT   = 10'h003;
  localparam logic [9:0] WORD_STATUS         = 10'h004;
  localparam logic [9:0] WORD_MATRICES_IN    = 10'h008;
  localparam logic [9:0] WORD_TIMEOUT_CLOSES = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h444C_5531;

  // in_tready low after a matrix's last beat, and after one that closes its bank
  localparam int QUIET_AFTER_MATRIX = 1;
  localparam int QUIET_AFTER_CLOSE  = 8;

  // Reports stop after this many, because a simulator that keeps running
  // after $error would repeat a held fault in every cycle.
  localparam int FAILURE_LIMIT = 20;

  function automatic int expected_beats(input logic [7:0] user);
    int n;
    n = int'(user[5:0]);
    n = n < 4 ? 4 : (n > 32 ? 32 : n);
    return n * ((n + 3) / 4);
  endfunction

  function automatic bit mapped(input logic [9:0] word);
    return word <= WORD_STATUS || (word >= WORD_MATRICES_IN && word <= WORD_TIMEOUT_CLOSES);
  endfunction

  function automatic bit writable(input logic [9:0] word);
    return word == WORD_CONTROL || word == WORD_IDLE_TIMEOUT;
  endfunction

  // bits that a register may read as 1
  function automatic logic [31:0] field_mask(input logic [9:0] word);
    case (word)
      WORD_ID:           return ID_VALUE;
      WORD_PARAMS:       return 32'h0002_0407;
      WORD_CONTROL:      return 32'h0000_1F0F;
      WORD_IDLE_TIMEOUT: return 32'h0000_FFFF;
      WORD_STATUS:       return 32'h0000_031F;
      default:           return 32'hFFFF_FFFF;
    endcase
  endfunction

  // bits that a register always reads as 1
  function automatic logic [31:0] fixed_ones(input logic [9:0] word);
    case (word)
      WORD_ID:     return ID_VALUE;
      WORD_PARAMS: return 32'h0002_0400;
      default:     return 32'h0000_0000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int unsigned failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $error("%s", message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset history
  // ---------------------------------------------------------------------------

  // The cycle count matches the testbench's own, so that both logs agree.
  // A cycle is live when the edge that opened it sampled rst_n high after a
  // reset, and steady when the edge before that did too.
  int unsigned cycle       = 0;
  logic        core_reset  = 1'b0;
  logic        core_live   = 1'b0;
  logic        core_steady = 1'b0;
  logic        core_low;

  assign core_low = rst_n === 1'b0;

  always @(posedge clk) begin
    cycle       <= cycle + 1;
    core_reset  <= core_reset || core_low;
    core_live   <= (core_reset || core_low) && rst_n === 1'b1;
    core_steady <= core_live;
  end

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic         egress_fresh  = 1'b0;
  logic         was_out_valid = 1'b0;
  logic         was_out_ready = 1'b0;
  logic [127:0] was_out_data  = '0;
  logic [7:0]   was_out_user  = '0;
  logic         was_out_last  = 1'b0;
  logic         out_fresh;
  logic         out_stalled;

  assign out_fresh   = core_live && (!core_steady || egress_fresh);
  assign out_stalled = core_live && core_steady && was_out_valid && !was_out_ready;

  always @(posedge clk) begin
    // reset values until the first beat
    if (out_fresh && out_tvalid === 1'b0 && {out_tuser, out_tlast} !== 9'd0) begin
      fail($sformatf("out_tuser %02h out_tlast %b at clk cycle %0d, after rst_n and before the first beat, expected 00 and 0",
                     out_tuser, out_tlast, cycle));
    end

    // beat held under backpressure
    if (out_stalled && out_tvalid !== 1'b1) begin
      fail($sformatf("out_tvalid withdrawn at clk cycle %0d before out_tready took the beat", cycle));
    end else if (out_stalled && {out_tdata, out_tuser, out_tlast} !== {was_out_data, was_out_user, was_out_last}) begin
      fail($sformatf("egress beat changed at clk cycle %0d while out_tready was low: out_tuser %02h to %02h, out_tlast %b to %b, out_tdata %032h to %032h",
                     cycle, was_out_user, out_tuser, was_out_last, out_tlast, was_out_data, out_tdata));
    end

    // last beat's TUSER and TLAST held between beats
    if (core_live && core_steady && !out_fresh && out_tvalid === 1'b0
        && {out_tuser, out_tlast} !== {was_out_user, was_out_last}) begin
      fail($sformatf("out_tuser %02h to %02h, out_tlast %b to %b at clk cycle %0d while out_tvalid was low, expected the last beat's values",
                     was_out_user, out_tuser, was_out_last, out_tlast, cycle));
    end

    egress_fresh  <= out_fresh && out_tvalid !== 1'b1;
    was_out_valid <= out_tvalid === 1'b1;
    was_out_ready <= out_tready === 1'b1;
    was_out_data  <= out_tdata;
    was_out_user  <= out_tuser;
    was_out_last  <= out_tlast;
  end

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic       in_matrix   = 1'b0;
  logic [7:0] first_user  = '0;
  int         beats       = 0;
  int         quiet_left  = 0;
  int         quiet_total = 0;
  logic       in_take;
  logic [7:0] matrix_user;
  int         matrix_beats;
  bit         closes_bank;

  assign in_take      = in_tvalid === 1'b1 && in_tready === 1'b1;
  assign matrix_user  = in_matrix ? first_user : in_tuser;
  assign matrix_beats = in_matrix ? beats + 1 : 1;

  // A late TLAST is left out, because its extra beats are taken after the
  // expected last beat has already closed the bank.
  assign closes_bank  = matrix_user[6] && matrix_beats <= expected_beats(matrix_user);

  always @(posedge clk) begin
    if (quiet_left > 0 && in_tready !== 1'b0) begin
      fail($sformatf("in_tready high at clk cycle %0d, cycle %0d of the %0d after the last beat of a matrix%s",
                     cycle, quiet_total - quiet_left + 1, quiet_total,
                     quiet_total == QUIET_AFTER_CLOSE ? " that ends its batch" : ""));
    end

    if (core_low) begin
      in_matrix  <= 1'b0;
      beats      <= 0;
      quiet_left <= 0;
    end else begin
      quiet_left <= quiet_left > 0 ? quiet_left - 1 : 0;
      if (in_take) begin
        if (!in_matrix) begin
          first_user <= in_tuser;
        end
        beats     <= matrix_beats;
        in_matrix <= in_tlast !== 1'b1;
        if (in_tlast === 1'b1) begin
          quiet_left  <= closes_bank ? QUIET_AFTER_CLOSE : QUIET_AFTER_MATRIX;
          quiet_total <= closes_bank ? QUIET_AFTER_CLOSE : QUIET_AFTER_MATRIX;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite reset history
  // ---------------------------------------------------------------------------

  logic lite_reset  = 1'b0;
  logic lite_live   = 1'b0;
  logic lite_steady = 1'b0;
  logic lite_low;

  assign lite_low = lite_rst_n === 1'b0;

  always @(posedge lite_clk) begin
    lite_reset  <= lite_reset || lite_low;
    lite_live   <= (lite_reset || lite_low) && lite_rst_n === 1'b1;
    lite_steady <= lite_live;
  end

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic [9:0] write_word [2];
  logic       write_head     = 1'b0;
  logic       write_tail     = 1'b0;
  int         address_open   = 0;
  int         data_open      = 0;
  logic       b_fresh        = 1'b0;
  logic       was_bvalid     = 1'b0;
  logic       was_bready     = 1'b0;
  logic [1:0] was_bresp      = '0;
  logic       aw_take;
  logic       w_take;
  logic       b_new;
  logic       b_answers;
  logic       b_first;
  logic       b_stalled;
  logic [9:0] b_word;
  logic [1:0] b_expected;

  assign aw_take    = cfg_awvalid === 1'b1 && cfg_awready === 1'b1;
  assign w_take     = cfg_wvalid === 1'b1 && cfg_wready === 1'b1;
  assign b_stalled  = lite_live && lite_steady && was_bvalid && !was_bready;
  assign b_new      = lite_live && cfg_bvalid === 1'b1 && !b_stalled;
  assign b_answers  = b_new && address_open > 0 && data_open > 0;
  assign b_first    = lite_live && (!lite_steady || b_fresh);
  assign b_word     = write_word[write_head];
  assign b_expected = writable(b_word) ? RESP_OKAY : RESP_SLVERR;

  always @(posedge lite_clk) begin
    // responses only to accepted writes, in order
    if (b_new && !b_answers) begin
      fail($sformatf("cfg_bvalid at clk cycle %0d with no accepted write to answer (%0d addresses, %0d data)",
                     cycle, address_open, data_open));
    end else if (b_answers && cfg_bresp !== b_expected) begin
      fail($sformatf("cfg_bresp %0d at clk cycle %0d for the write to %03h, expected %0d",
                     cfg_bresp, cycle, {b_word, 2'b00}, b_expected));
    end


    // A write is held from its handshake until its response appears, and its
    // channel's ready stays low meanwhile.
    if (lite_live && address_open > (b_answers ? 1 : 0) && cfg_awready !== 1'b0) begin
      fail($sformatf("cfg_awready high at clk cycle %0d while a write address is held", cycle));
    end
    if (lite_live && data_open > (b_answers ? 1 : 0) && cfg_wready !== 1'b0) begin
      fail($sformatf("cfg_wready high at clk cycle %0d while write data is held", cycle));
    end

    // reset value until the first response
    if (b_first && cfg_bvalid === 1'b0 && cfg_bresp !== RESP_OKAY) begin
      fail($sformatf("cfg_bresp %0d at clk cycle %0d, after lite_rst_n and before the first response, expected 0",
                     cfg_bresp, cycle));
    end

    // response held under backpressure
    if (b_stalled && cfg_bvalid !== 1'b1) begin
      fail($sformatf("cfg_bvalid withdrawn at clk cycle %0d before cfg_bready took the response", cycle));
    end else if (b_stalled && cfg_bresp !== was_bresp) begin
      fail($sformatf("cfg_bresp %0d to %0d at clk cycle %0d while cfg_bready was low", was_bresp, cfg_bresp, cycle));
    end

    // last response held between responses
    if (lite_live && lite_steady && !b_first && cfg_bvalid === 1'b0 && cfg_bresp !== was_bresp) begin
      fail($sformatf("cfg_bresp %0d to %0d at clk cycle %0d while cfg_bvalid was low, expected the last response",
                     was_bresp, cfg_bresp, cycle));
    end

    if (lite_low) begin
      write_head   <= 1'b0;
      write_tail   <= 1'b0;
      address_open <= 0;
      data_open    <= 0;
    end else begin
      if (aw_take) begin
        write_word[write_tail] <= cfg_awaddr[11:2];
        write_tail             <= !write_tail;
      end
      if (b_answers) begin
        write_head <= !write_head;
      end
      address_open <= address_open + (aw_take ? 1 : 0) - (b_answers ? 1 : 0);
      data_open    <= data_open + (w_take ? 1 : 0) - (b_answers ? 1 : 0);
    end

    b_fresh    <= b_first && cfg_bvalid !== 1'b1;
    was_bvalid <= cfg_bvalid === 1'b1;
    was_bready <= cfg_bready === 1'b1;
    was_bresp  <= cfg_bresp;
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  logic [9:0]  read_word     = '0;
  logic        read_waiting  = 1'b0;
  logic        read_open     = 1'b0;
  logic        r_fresh       = 1'b0;
  logic        was_rvalid    = 1'b0;
  logic        was_rready    = 1'b0;
  logic [31:0] was_rdata     = '0;
  logic [1:0]  was_rresp     = '0;
  logic        ar_take;
  logic        r_take;
  logic        r_new;
  logic        r_first;
  logic        r_stalled;
  logic [1:0]  r_expected;

  assign ar_take    = cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
  assign r_take     = cfg_rvalid === 1'b1 && cfg_rready === 1'b1;
  assign r_stalled  = lite_live && lite_steady && was_rvalid && !was_rready;
  assign r_new      = lite_live && cfg_rvalid === 1'b1 && !r_stalled;
  assign r_first    = lite_live && (!lite_steady || r_fresh);
  assign r_expected = mapped(read_word) ? RESP_OKAY : RESP_SLVERR;

  always @(posedge lite_clk) begin
    // one read at a time
    if (lite_live && read_open && cfg_arready !== 1'b0) begin
      fail($sformatf("cfg_arready high at clk cycle %0d while the read of %03h is unanswered", cycle,
                     {read_word, 2'b00}));
    end

    // read data only for an accepted read, with the response of its address
    if (r_new && !read_waiting) begin
      fail($sformatf("cfg_rvalid at clk cycle %0d with no accepted read to answer", cycle));
    end else if (r_new && cfg_rresp !== r_expected) begin
      fail($sformatf("cfg_rresp %0d at clk cycle %0d for the read of %03h, expected %0d", cfg_rresp, cycle,
                     {read_word, 2'b00}, r_expected));
    end else if (r_new && r_expected == RESP_SLVERR && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata %08h at clk cycle %0d for the unmapped read of %03h, expected 0", cfg_rdata, cycle,
                     {read_word, 2'b00}));
    end else if (r_new && ((cfg_rdata & ~field_mask(read_word)) !== 32'd0
                           || (cfg_rdata & fixed_ones(read_word)) !== fixed_ones(read_word))) begin
      fail($sformatf("cfg_rdata %08h at clk cycle %0d for the read of %03h, outside the register's fields or constants",
                     cfg_rdata, cycle, {read_word, 2'b00}));
    end

    // reset values until the first response
    if (r_first && cfg_rvalid === 1'b0 && {cfg_rresp, cfg_rdata} !== 34'd0) begin
      fail($sformatf("cfg_rdata %08h cfg_rresp %0d at clk cycle %0d, after lite_rst_n and before the first response, expected 0",
                     cfg_rdata, cfg_rresp, cycle));
    end

    // response held under backpressure
    if (r_stalled && cfg_rvalid !== 1'b1) begin
      fail($sformatf("cfg_rvalid withdrawn at clk cycle %0d before cfg_rready took the response", cycle));
    end else if (r_stalled && {cfg_rresp, cfg_rdata} !== {was_rresp, was_rdata}) begin
      fail($sformatf("cfg_rdata %08h to %08h, cfg_rresp %0d to %0d at clk cycle %0d while cfg_rready was low",
                     was_rdata, cfg_rdata, was_rresp, cfg_rresp, cycle));
    end

    // last response held between responses
    if (lite_live && lite_steady && !r_first && cfg_rvalid === 1'b0
        && {cfg_rresp, cfg_rdata} !== {was_rresp, was_rdata}) begin
      fail($sformatf("cfg_rdata %08h to %08h, cfg_rresp %0d to %0d at clk cycle %0d while cfg_rvalid was low, expected the last response",
                     was_rdata, cfg_rdata, was_rresp, cfg_rresp, cycle));
    end

    if (lite_low) begin
      read_waiting <= 1'b0;
      read_open    <= 1'b0;
    end else begin
      if (ar_take) begin
        read_word <= cfg_araddr[11:2];
      end
      read_waiting <= ar_take || (read_waiting && !r_new);
      read_open    <= ar_take || (read_open && !r_take);
    end

    r_fresh    <= r_first && cfg_rvalid !== 1'b1;
    was_rvalid <= cfg_rvalid === 1'b1;
    was_rready <= cfg_rready === 1'b1;
    was_rdata  <= cfg_rdata;
    was_rresp  <= cfg_rresp;
  end

endmodule

// ----------------------------------------------------------------------------
// Port bench
// ----------------------------------------------------------------------------

// The locked testbench runs unchanged inside this top, and the checker reads
// the signals that it drives into and takes from the ports of its dut.
module duiker_lu_port_bench;

  duiker_lu_tb tb ();

  duiker_lu_port_checks port_checks (
    .clk         (tb.clk),
    .rst_n       (tb.rst_n),
    .lite_clk    (tb.lite_clk),
    .lite_rst_n  (tb.lite_rst_n),
    .in_tuser    (tb.in_tuser),
    .in_tlast    (tb.in_tlast),
    .in_tvalid   (tb.in_tvalid),
    .in_tready   (tb.in_tready),
    .out_tdata   (tb.out_tdata),
    .out_tuser   (tb.out_tuser),
    .out_tlast   (tb.out_tlast),
    .out_tvalid  (tb.out_tvalid),
    .out_tready  (tb.out_tready),
    .cfg_awaddr  (tb.cfg_awaddr),
    .cfg_awvalid (tb.cfg_awvalid),
    .cfg_awready (tb.cfg_awready),
    .cfg_wvalid  (tb.cfg_wvalid),
    .cfg_wready  (tb.cfg_wready),
    .cfg_bresp   (tb.cfg_bresp),
    .cfg_bvalid  (tb.cfg_bvalid),
    .cfg_bready  (tb.cfg_bready),
    .cfg_araddr  (tb.cfg_araddr),
    .cfg_arvalid (tb.cfg_arvalid),
    .cfg_arready (tb.cfg_arready),
    .cfg_rdata   (tb.cfg_rdata),
    .cfg_rresp   (tb.cfg_rresp),
    .cfg_rvalid  (tb.cfg_rvalid),
    .cfg_rready  (tb.cfg_rready)
  );

endmodule
