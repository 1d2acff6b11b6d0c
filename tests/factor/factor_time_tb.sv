// ----------------------------------------------------------------------------
// factor_time_tb.sv  Factor time of banks, alone and sharing the reciprocal
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module factor_time_tb;

  localparam int LANES = 3;

  localparam logic [11:0] ADDR_CONTROL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_FACTOR_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_RECIP_WAITS   = 12'h038;

  // ---------------------------------------------------------------------------
  // Clocks, lite_clk at half the rate with rising edges aligned
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  initial begin
    forever begin
      #1;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #1;
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [127:0] in_tdata = '0;
  logic [7:0]   in_tuser = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] out_tdata;
  logic [7:0]   out_tuser;
  logic         out_tlast;
  logic         out_tvalid;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [7:0]   scan_out;

  duiker_lu #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lite_clk    (lite_clk),
    .lite_rst_n  (lite_rst_n),
    .in_tdata    (in_tdata),
    .in_tuser    (in_tuser),
    .in_tlast    (in_tlast),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .out_tdata   (out_tdata),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (1'b1),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus timing
  // ---------------------------------------------------------------------------

  // stimulus changes half a cycle after each rising edge
  task automatic tick();
    @(posedge clk);
    #0.5;
  endtask

  task automatic lite_tick();
    @(posedge lite_clk);
    #0.5;
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data);
    cfg_awaddr  = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    while (!(cfg_awready && cfg_wready)) lite_tick();
    lite_tick();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b1;
    while (!cfg_bvalid) lite_tick();
    if (cfg_bresp != 2'b00) begin
      errors++;
      $display("ERROR: write of %h answered %b", addr, cfg_bresp);
    end
    lite_tick();
    cfg_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data);
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    while (!cfg_arready) lite_tick();
    lite_tick();
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    while (!cfg_rvalid) lite_tick();
    data = cfg_rdata;
    if (cfg_rresp != 2'b00) begin
      errors++;
      $display("ERROR: read of %h answered %b", addr, cfg_rresp);
    end
    lite_tick();
    cfg_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  // Values do not change the schedule, so any finite values serve.
  function automatic logic [31:0] value();
    return {1'($urandom), 8'(120 + $urandom_range(8, 0)), 23'($urandom)};
  endfunction

  task automatic send_matrix(input int n, input bit batch_end);
    int  words;
    bit  taken;
    words = (n + 3) / 4;
    for (int row = 0; row < n; row++) begin
      for (int word = 0; word < words; word++) begin
        in_tdata  = {value(), value(), value(), value()};
        in_tuser  = {1'b0, batch_end, 6'(n)};
        in_tlast  = row == n - 1 && word == words - 1;
        in_tvalid = 1'b1;
        do begin
          taken = in_tready;
          tick();
        end while (!taken);
      end
    end
    in_tvalid = 1'b0;
  endtask

  task automatic send_bank(input int n, input int count);
    for (int matrix = 0; matrix < count; matrix++) begin
      send_matrix(n, matrix == count - 1);
    end
  endtask

  // STATUS reads 0 once every unit is idle
  task automatic wait_idle();
    logic [31:0] status;
    int          quiet;
    quiet = 0;
    while (quiet < 2) begin
      repeat (8) tick();
      lite_read(ADDR_STATUS, status);
      quiet = (status == 32'd0 && !out_tvalid) ? quiet + 1 : 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Factoring runs and reciprocal waits of each lane
  // ---------------------------------------------------------------------------

  int               run_cycles [LANES];
  int               run_count [LANES];
  int               wait_cycles [LANES];
  logic [LANES-1:0] factoring_last = '0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_factoring[lane]) begin
        run_cycles[lane]++;
      end
      if (factoring_last[lane] && !dut.lane_factoring[lane]) begin
        run_count[lane]++;
      end
      if (dut.rcp_waiting[lane]) begin
        wait_cycles[lane]++;
      end
    end
    factoring_last <= dut.lane_factoring;
  end

  // First-row issue of every slot-step of a bank alone, counted from its
  // first factoring cycle, from the sequencer's issue stage.
  bit     probe_steps = 0;
  int     probe_order;
  int     probe_slots;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    longint start;

    always @(posedge clk) begin
      if (dut.lane_factoring[lane] && !factoring_last[lane]) begin
        start = cycle;
      end
      if (probe_steps && dut.lane_factoring[lane]
          && dut.g_lane[lane].u_lane.u_factor.phase == 2'd0
          && dut.g_lane[lane].u_lane.u_factor.ld_desc.kind == 2'd1
          && dut.g_lane[lane].u_lane.u_factor.ld_desc.first
          && dut.g_lane[lane].u_lane.u_factor.ld_desc.row == dut.g_lane[lane].u_lane.u_factor.ld_desc.step + 5'd1) begin
        $display("STEP %0d %0d %0d %0d %0d %0d", probe_order, probe_slots, lane,
                 dut.g_lane[lane].u_lane.u_factor.ld_desc.step, dut.g_lane[lane].u_lane.u_factor.ld_desc.slot,
                 cycle - start);
      end
    end
  end

  task automatic clear_runs();
    for (int lane = 0; lane < LANES; lane++) begin
      run_cycles[lane]  = 0;
      run_count[lane]   = 0;
      wait_cycles[lane] = 0;
    end
  endtask

  function automatic int slots(input int n);
    int stride;
    stride = 1;
    while (stride < (n + 3) / 4) begin
      stride = stride * 2;
    end
    return 256 / (stride * n) < 8 ? 256 / (stride * n) : 8;
  endfunction

  // ---------------------------------------------------------------------------
  // One measurement: banks on lanes 0 to COUNT-1, the counters around them
  // ---------------------------------------------------------------------------

  logic [31:0] factor_before;
  logic [31:0] factor_after;
  logic [31:0] waits_before;
  logic [31:0] waits_after;

  task automatic measure_start(input logic [31:0] control);
    lite_write(ADDR_CONTROL, control);
    repeat (4) tick();
    lite_read(ADDR_FACTOR_CYCLES, factor_before);
    lite_read(ADDR_RECIP_WAITS, waits_before);
    clear_runs();
  endtask

  // Every counted lane-cycle must belong to a factoring run seen in the
  // lanes, and every wait to a lane's wait, or the counter is wrong.
  task automatic measure_end(input int banks);
    int runs;
    int cycles;
    int waits;
    wait_idle();
    lite_read(ADDR_FACTOR_CYCLES, factor_after);
    lite_read(ADDR_RECIP_WAITS, waits_after);
    runs   = 0;
    cycles = 0;
    waits  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      runs   += run_count[lane];
      cycles += run_cycles[lane];
      waits  += wait_cycles[lane];
    end
    if (runs != banks || factor_after - factor_before != cycles || waits_after - waits_before != waits) begin
      errors++;
      $display("ERROR: %0d banks factored of %0d, FACTOR_CYCLES +%0d for %0d lane-cycles, RECIP_WAITS +%0d for %0d",
               runs, banks, factor_after - factor_before, cycles, waits_after - waits_before, waits);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Every order and slot capacity, once with one matrix and once with every
  // slot filled. Capacity S(n) takes slot_limit 0 on even orders. The first
  // pass also records the start of every slot-step.
  task automatic test_orders();
    for (int fill = 0; fill < 2; fill++) begin
      for (int n = 4; n <= 32; n++) begin
        for (int capacity = 1; capacity <= slots(n); capacity++) begin
          int lane;
          int limit;
          int count;
          lane  = (n + capacity) % LANES;
          limit = (capacity == slots(n) && n % 2 == 0) ? 0 : capacity;
          count = fill != 0 ? capacity : 1;
          probe_steps = fill == 0;
          probe_order = n;
          probe_slots = capacity;
          measure_start(32'(limit) | (32'(1) << (8 + lane)));
          send_bank(n, count);
          measure_end(1);
          $display("FACTOR %0d %0d %0d %0d %0d %0d %0d %0d", n, capacity, limit, count, lane,
                   run_cycles[lane], factor_after - factor_before, waits_after - waits_before);
        end
      end
    end
    probe_steps = 0;
  endtask

  // Banks on two or three lanes at once. The second bank is sent OFFSET
  // cycles after the first, and the third THIRD cycles after the second
  // (OFFSET too when THIRD is not given), for every offset of the sweep.
  task automatic test_shared();
    int order;
    int count;
    int limit;
    int lanes;
    int first;
    int last;
    int step;
    int third;
    if (!$value$plusargs("order=%d", order)) order = 32;
    if (!$value$plusargs("count=%d", count)) count = 1;
    if (!$value$plusargs("limit=%d", limit)) limit = 0;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 2;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = first;
    if (!$value$plusargs("step=%d", step)) step = 1;
    for (int offset = first; offset <= last; offset += step) begin
      if (!$value$plusargs("third=%d", third)) third = offset;
      measure_start(32'(limit) | 32'h0000_0700);
      send_bank(order, count);
      repeat (offset) tick();
      send_bank(order, count);
      if (lanes == 3) begin
        repeat (third) tick();
        send_bank(order, count);
      end
      measure_end(lanes);
      $display("SHARED %0d %0d %0d %0d %0d %0d  %0d %0d %0d  %0d %0d %0d  %0d %0d", order, limit, count,
               lanes, offset, third, run_cycles[0], run_cycles[1], run_cycles[2],
               wait_cycles[0], wait_cycles[1], wait_cycles[2],
               factor_after - factor_before, waits_after - waits_before);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "orders";
    repeat (4) tick();
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) tick();
    case (test)
      "orders": test_orders();
      "shared": test_shared();
      default: begin
        errors++;
        $display("ERROR: no test %s", test);
      end
    endcase
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
