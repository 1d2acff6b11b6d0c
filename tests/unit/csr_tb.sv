// ----------------------------------------------------------------------------
// csr_tb.sv  Unit testbench of the AXI4-Lite registers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module csr_tb;

  parameter int LANES = 3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic              lite_clk = 1'b0;
  logic              lite_rst_n = 1'b0;
  logic [11:0]       cfg_awaddr = '0;
  logic              cfg_awvalid = 1'b0;
  logic              cfg_awready;
  logic [31:0]       cfg_wdata = '0;
  logic [3:0]        cfg_wstrb = '0;
  logic              cfg_wvalid = 1'b0;
  logic              cfg_wready;
  logic [1:0]        cfg_bresp;
  logic              cfg_bvalid;
  logic              cfg_bready = 1'b0;
  logic [11:0]       cfg_araddr = '0;
  logic              cfg_arvalid = 1'b0;
  logic              cfg_arready;
  logic [31:0]       cfg_rdata;
  logic [1:0]        cfg_rresp;
  logic              cfg_rvalid;
  logic              cfg_rready = 1'b0;
  logic [15:0]       idle_timeout;
  logic [3:0]        slot_limit;
  logic [LANES-1:0]  lane_enable;
  logic [31:0]       count_matrices = 32'h0000_0011;
  logic [31:0]       count_malformed = 32'h0000_0022;
  logic [31:0]       count_timeout_closes = 32'h0000_0033;
  logic [31:0]       count_results = 32'h0000_0044;
  logic [31:0]       count_flagged = 32'h0000_0055;
  logic [LANES-1:0]  lane_busy = LANES'(5'b11010);
  logic              ingress_busy = 1'b1;
  logic              egress_busy = 1'b0;

  always #1 lite_clk = ~lite_clk;

  lu_csr #(
    .LANES (LANES)
  ) dut (
    .lite_clk             (lite_clk),
    .scan_en              (1'b0),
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
    .idle_timeout         (idle_timeout),
    .slot_limit           (slot_limit),
    .lane_enable          (lane_enable),
    .count_matrices       (count_matrices),
    .count_malformed      (count_malformed),
    .count_timeout_closes (count_timeout_closes),
    .count_results        (count_results),
    .count_flagged        (count_flagged),
    .lane_busy            (lane_busy),
    .ingress_busy         (ingress_busy),
    .egress_busy          (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [31:0] value;
    logic [3:0]  strb;
    int          delay;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
  } response_t;

  request_t  aw_queue[$];
  request_t  w_queue[$];
  request_t  ar_queue[$];
  response_t b_expected[$];
  response_t r_expected[$];

  int errors = 0;
  int cycle = 0;
  int ready_mode = 1;

  // register model
  logic [3:0]       model_slot_limit = 4'd0;
  logic [LANES-1:0] model_lane_enable = '1;
  logic [15:0]      model_timeout = 16'd64;

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Channel drivers
  // ---------------------------------------------------------------------------

  bit aw_fired = 0;
  bit w_fired = 0;
  bit ar_fired = 0;
  int aw_wait = -1;
  int w_wait = -1;
  int ar_wait = -1;

  always @(posedge lite_clk) begin
    cycle++;
    aw_fired <= cfg_awvalid && cfg_awready;
    w_fired  <= cfg_wvalid && cfg_wready;
    ar_fired <= cfg_arvalid && cfg_arready;
  end

  always @(negedge lite_clk) begin
    if (aw_fired && aw_queue.size() != 0) begin
      void'(aw_queue.pop_front());
      aw_wait = -1;
    end
    if (cfg_awvalid && !aw_fired) begin
      // hold
    end else if (aw_queue.size() != 0) begin
      if (aw_wait < 0) begin
        aw_wait = aw_queue[0].delay;
      end
      if (aw_wait == 0) begin
        cfg_awvalid <= 1'b1;
        cfg_awaddr  <= aw_queue[0].value[11:0];
      end else begin
        aw_wait--;
        cfg_awvalid <= 1'b0;
      end
    end else begin
      cfg_awvalid <= 1'b0;
    end

    if (w_fired && w_queue.size() != 0) begin
      void'(w_queue.pop_front());
      w_wait = -1;
    end
    if (cfg_wvalid && !w_fired) begin
      // hold
    end else if (w_queue.size() != 0) begin
      if (w_wait < 0) begin
        w_wait = w_queue[0].delay;
      end
      if (w_wait == 0) begin
        cfg_wvalid <= 1'b1;
        cfg_wdata  <= w_queue[0].value;
        cfg_wstrb  <= w_queue[0].strb;
      end else begin
        w_wait--;
        cfg_wvalid <= 1'b0;
      end
    end else begin
      cfg_wvalid <= 1'b0;
    end

    if (ar_fired && ar_queue.size() != 0) begin
      void'(ar_queue.pop_front());
      ar_wait = -1;
    end
    if (cfg_arvalid && !ar_fired) begin
      // hold
    end else if (ar_queue.size() != 0) begin
      if (ar_wait < 0) begin
        ar_wait = ar_queue[0].delay;
      end
      if (ar_wait == 0) begin
        cfg_arvalid <= 1'b1;
        cfg_araddr  <= ar_queue[0].value[11:0];
      end else begin
        ar_wait--;
        cfg_arvalid <= 1'b0;
      end
    end else begin
      cfg_arvalid <= 1'b0;
    end
  end

  // 0 random, 1 always, 2 repeating 1,1,0, 3 repeating 0,1,1
  int phase = 0;

  always @(negedge lite_clk) begin
    phase = (phase + 1) % 3;
    case (ready_mode)
      0: begin
        cfg_bready <= 1'($urandom);
        cfg_rready <= 1'($urandom);
      end
      1: begin
        cfg_bready <= 1'b1;
        cfg_rready <= 1'b1;
      end
      2: begin
        cfg_bready <= phase != 2;
        cfg_rready <= phase != 2;
      end
      default: begin
        cfg_bready <= phase != 0;
        cfg_rready <= phase != 0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Response checks
  // ---------------------------------------------------------------------------

  bit          b_stalled = 0;
  bit          r_stalled = 0;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  bit          checking = 1;

  always @(posedge lite_clk) begin
    if (checking && lite_rst_n && dut.reset_q) begin
      if (b_stalled && (!cfg_bvalid || cfg_bresp !== b_held)) begin
        fail("write response changed while bready was low");
      end
      if (r_stalled && (!cfg_rvalid || {cfg_rdata, cfg_rresp} !== r_held)) begin
        fail("read response changed while rready was low");
      end
      if (cfg_bvalid && cfg_bready) begin
        if (b_expected.size() == 0) begin
          fail("write response with none expected");
        end else begin
          response_t want;
          want = b_expected.pop_front();
          if (cfg_bresp !== want.resp) begin
            fail($sformatf("bresp %b, expected %b", cfg_bresp, want.resp));
          end
        end
      end
      if (cfg_rvalid && cfg_rready) begin
        if (r_expected.size() == 0) begin
          fail("read response with none expected");
        end else begin
          response_t want;
          want = r_expected.pop_front();
          if (cfg_rdata !== want.data || cfg_rresp !== want.resp) begin
            fail($sformatf("read %h/%b, expected %h/%b", cfg_rdata, cfg_rresp, want.data, want.resp));
          end
        end
      end
      b_stalled = cfg_bvalid && !cfg_bready;
      b_held    = cfg_bresp;
      r_stalled = cfg_rvalid && !cfg_rready;
      r_held    = {cfg_rdata, cfg_rresp};
    end else begin
      b_stalled = 0;
      r_stalled = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------

  function automatic bit writable(input int address);
    return (address >> 2) == 2 || (address >> 2) == 3;
  endfunction

  function automatic logic [31:0] model_read(input int address, output logic [1:0] resp);
    resp = OKAY;
    case (address >> 2)
      0:  return 32'h444C_5531;
      1:  return {8'd0, 8'd2, 8'd4, 8'(LANES)};
      2:  return {19'd0, 5'(model_lane_enable), 4'd0, model_slot_limit};
      3:  return {16'd0, model_timeout};
      4:  return {22'd0, egress_busy, ingress_busy, 3'd0, 5'(lane_busy)};
      8:  return count_matrices;
      9:  return count_results;
      10: return count_malformed;
      11: return count_flagged;
      12: return count_timeout_closes;
      default: begin
        resp = SLVERR;
        return 32'd0;
      end
    endcase
  endfunction

  task automatic model_write(input int address, input logic [31:0] data, input logic [3:0] strb);
    if ((address >> 2) == 2) begin
      if (strb[0]) begin
        model_slot_limit = data[3:0];
      end
      if (strb[1]) begin
        model_lane_enable = data[8 +: LANES];
      end
    end
    if ((address >> 2) == 3) begin
      if (strb[0]) begin
        model_timeout[7:0] = data[7:0];
      end
      if (strb[1]) begin
        model_timeout[15:8] = data[15:8];
      end
    end
  endtask

  task automatic queue_write(input int address, input logic [31:0] data, input logic [3:0] strb,
                             input int aw_delay, input int w_delay);
    request_t request;
    response_t response;
    request.value = 32'(address);
    request.strb  = 4'd0;
    request.delay = aw_delay;
    aw_queue.push_back(request);
    request.value = data;
    request.strb  = strb;
    request.delay = w_delay;
    w_queue.push_back(request);
    response.data = 32'd0;
    response.resp = writable(address) ? OKAY : SLVERR;
    b_expected.push_back(response);
    model_write(address, data, strb);
  endtask

  task automatic queue_read(input int address, input int delay);
    request_t request;
    response_t response;
    request.value = 32'(address);
    request.strb  = 4'd0;
    request.delay = delay;
    ar_queue.push_back(request);
    response.data = model_read(address, response.resp);
    r_expected.push_back(response);
  endtask

  task automatic wait_idle(input int limit = 5000);
    int waited;
    waited = 0;
    while ((aw_queue.size() + w_queue.size() + ar_queue.size() + b_expected.size() + r_expected.size()) != 0
           && waited < limit) begin
      @(negedge lite_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("AXI traffic did not finish");
    end
    repeat (2) @(negedge lite_clk);
  endtask

  task automatic check_outputs();
    if (slot_limit !== model_slot_limit || lane_enable !== model_lane_enable || idle_timeout !== model_timeout) begin
      fail($sformatf("configuration outputs %h %b %0d, expected %h %b %0d", slot_limit, lane_enable, idle_timeout,
                     model_slot_limit, model_lane_enable, model_timeout));
    end
  endtask

  int addresses[] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                      12'h014, 12'h018, 12'h01C, 12'h034, 12'h100, 12'hFFC, 12'h00A, 12'h00F};

  task automatic read_all();
    foreach (addresses[index]) begin
      queue_read(addresses[index], $urandom_range(0, 2));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // watchdog
  initial begin
    #200000;
    $error("FAIL csr_tb: watchdog after %0d cycles, %0d errors", cycle, errors);
    $finish;
  end

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (3) @(negedge lite_clk);
    if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rresp, cfg_rdata,
                       idle_timeout, slot_limit, lane_enable})) begin
      fail("control output unknown after reset");
    end
    lite_rst_n = 1'b1;
    repeat (3) @(negedge lite_clk);

    // reset values and the whole map
    $display("test: reset values and map");
    check_outputs();
    read_all();
    wait_idle();

    // writes with strobes, AW and W in either order
    $display("test: writes, strobes and channel order");
    queue_write(12'h008, 32'hFFFF_FF05, 4'b0001, 0, 0);
    queue_write(12'h008, 32'h0000_0300, 4'b0010, 3, 0);
    queue_write(12'h00C, 32'h1234_5678, 4'b0011, 0, 5);
    queue_write(12'h00C, 32'h0000_AB00, 4'b0010, 7, 1);
    queue_write(12'h00C, 32'hFFFF_FFFF, 4'b1100, 0, 0);
    wait_idle();
    check_outputs();
    if (slot_limit != 4'd5 || lane_enable != LANES'(5'b00011) || idle_timeout != 16'hAB78) begin
      fail("write values not as written");
    end
    read_all();
    wait_idle();

    // read-only and unmapped writes
    $display("test: SLVERR");
    queue_write(12'h000, 32'hFFFF_FFFF, 4'b1111, 0, 0);
    queue_write(12'h010, 32'hFFFF_FFFF, 4'b1111, 1, 0);
    queue_write(12'h020, 32'hFFFF_FFFF, 4'b1111, 0, 2);
    queue_write(12'h014, 32'hFFFF_FFFF, 4'b1111, 0, 0);
    queue_write(12'h800, 32'hFFFF_FFFF, 4'b1111, 0, 0);
    wait_idle();
    check_outputs();
    read_all();
    wait_idle();

    // a read and a write committed on the same edge
    $display("test: read and write on one edge");
    ready_mode = 1;
    queue_read(12'h00C, 0);
    queue_write(12'h00C, 32'h0000_0777, 4'b0011, 0, 0);
    wait_idle();
    queue_read(12'h00C, 0);
    wait_idle();

    // ready patterns with back-to-back requests
    for (int mode = 0; mode < 4; mode++) begin
      $display("test: bready and rready mode %0d", mode);
      ready_mode = mode;
      for (int index = 0; index < 60; index++) begin
        int address;
        address = addresses[$urandom_range(0, addresses.size() - 1)];
        if ($urandom_range(0, 2) == 0) begin
          wait_idle();
          queue_write(address, $urandom, 4'($urandom), $urandom_range(0, 3), $urandom_range(0, 3));
          wait_idle();
        end else begin
          queue_read(address, $urandom_range(0, 1));
        end
      end
      wait_idle();
      check_outputs();
    end

    // counters and status follow their inputs
    $display("test: counters");
    ready_mode = 1;
    count_matrices = 32'hDEAD_0001;
    count_results = 32'hDEAD_0002;
    count_malformed = 32'hDEAD_0003;
    count_flagged = 32'hDEAD_0004;
    count_timeout_closes = 32'hDEAD_0005;
    lane_busy = LANES'(5'b00101);
    egress_busy = 1'b1;
    read_all();
    wait_idle();

    // reset in mid-transaction, then an access in the first cycle after it
    $display("test: reset in mid-transaction");
    ready_mode = 0;
    queue_write(12'h008, 32'h0000_0101, 4'b0011, 0, 4);
    queue_read(12'h024, 2);
    repeat (3) @(negedge lite_clk);
    lite_rst_n = 1'b0;
    @(posedge lite_clk);
    #0.1;
    checking = 0;
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        fail("AXI4-Lite ready or valid high in reset");
      end
      if (edge_index == 1) begin
        @(negedge lite_clk);
        lite_rst_n = 1'b1;
        aw_queue.delete();
        w_queue.delete();
        ar_queue.delete();
        b_expected.delete();
        r_expected.delete();
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        cfg_arvalid <= 1'b0;
      end
      @(posedge lite_clk);
      #0.1;
    end
    checking = 1;
    model_slot_limit  = 4'd0;
    model_lane_enable = '1;
    model_timeout     = 16'd64;
    check_outputs();
    if (!cfg_awready || !cfg_wready || !cfg_arready) begin
      fail("AXI4-Lite not ready in the first cycle after reset");
    end
    ready_mode = 1;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 12'h00C;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'd99;
    cfg_wstrb   = 4'b0011;
    cfg_arvalid = 1'b1;
    cfg_araddr  = 12'h000;
    begin
      response_t response;
      response.data = 32'd0;
      response.resp = OKAY;
      b_expected.push_back(response);
      response.data = 32'h444C_5531;
      r_expected.push_back(response);
    end
    @(posedge lite_clk);
    #0.1;
    if (!aw_fired || !w_fired || !ar_fired) begin
      fail("access in the first cycle after reset not taken");
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    model_timeout = 16'd99;
    wait_idle();
    check_outputs();

    if (errors == 0) begin
      $display("PASS csr_tb (%0d cycles)", cycle);
    end else begin
      $error("FAIL csr_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
