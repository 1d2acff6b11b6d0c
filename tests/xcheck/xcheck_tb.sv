// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real HALF_PERIOD  = 1.0;
  localparam real SKEW         = 0.25;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 100;
  localparam int  WAIT_CYCLES  = 4000;
  localparam int  TAIL_CYCLES  = 300;
  localparam int  RESULTS      = 2;
  localparam int  LIMIT_CYCLES = 6000;

  logic          clk        = 1'b0;
  logic          lite_clk   = 1'b0;
  logic          rst_n      = 1'b0;
  logic          lite_rst_n = 1'b0;

  logic [127:0]  in_tdata   = 'x;
  logic [7:0]    in_tuser   = 'x;
  logic          in_tlast   = 1'bx;
  logic          in_tvalid  = 1'b0;
  wire           in_tready;

  wire  [127:0]  out_tdata;
  wire  [7:0]    out_tuser;
  wire           out_tlast;
  wire           out_tvalid;
  logic          out_tready = 1'b1;

  logic [11:0]   cfg_awaddr  = 'x;
  logic          cfg_awvalid = 1'b0;
  wire           cfg_awready;
  logic [31:0]   cfg_wdata   = 'x;
  logic [3:0]    cfg_wstrb   = 'x;
  logic          cfg_wvalid  = 1'b0;
  wire           cfg_wready;
  wire  [1:0]    cfg_bresp;
  wire           cfg_bvalid;
  logic          cfg_bready  = 1'b0;
  logic [11:0]   cfg_araddr  = 'x;
  logic          cfg_arvalid = 1'b0;
  wire           cfg_arready;
  wire  [31:0]   cfg_rdata;
  wire  [1:0]    cfg_rresp;
  wire           cfg_rvalid;
  logic          cfg_rready  = 1'b0;

  wire  [7:0]    scan_out;

  duiker_lu u_dut (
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
    .out_tready  (out_tready),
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
  // Clocks
  // ---------------------------------------------------------------------------

  // lite_clk is clk / 2 with rising edges aligned, both set in one step
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk      = 1'b1;
      lite_clk = !lite_clk;
      #(HALF_PERIOD);
      clk      = 1'b0;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic lite_tick();
    @(posedge lite_clk);
    #(SKEW);
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // Control outputs are sampled mid-cycle in every clk cycle once both
  // resets have ended. Data buses count only while their valid is high.
  bit checking = 1'b0;
  int cycles_checked;
  int violations;
  int beats;
  int statuses;

  int unknown_count [string];
  int unknown_first [string];
  int unknown_last  [string];

  task automatic flag(input string name, input string value);
    violations++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycles_checked;
    end
    unknown_count[name]++;
    unknown_last[name] = cycles_checked;
    if (violations <= 20) begin
      $display("XCHECK cycle %0d after reset: %s = %s", cycles_checked, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown(in_tready))   flag("in_tready", $sformatf("%b", in_tready));
      if ($isunknown(out_tvalid))  flag("out_tvalid", $sformatf("%b", out_tvalid));
      if ($isunknown(out_tlast))   flag("out_tlast", $sformatf("%b", out_tlast));
      if ($isunknown(out_tuser))   flag("out_tuser", $sformatf("%b", out_tuser));
      if ($isunknown(cfg_awready)) flag("cfg_awready", $sformatf("%b", cfg_awready));
      if ($isunknown(cfg_wready))  flag("cfg_wready", $sformatf("%b", cfg_wready));
      if ($isunknown(cfg_bvalid))  flag("cfg_bvalid", $sformatf("%b", cfg_bvalid));
      if ($isunknown(cfg_bresp))   flag("cfg_bresp", $sformatf("%b", cfg_bresp));
      if ($isunknown(cfg_arready)) flag("cfg_arready", $sformatf("%b", cfg_arready));
      if ($isunknown(cfg_rvalid))  flag("cfg_rvalid", $sformatf("%b", cfg_rvalid));
      if ($isunknown(cfg_rresp))   flag("cfg_rresp", $sformatf("%b", cfg_rresp));
      if (out_tvalid === 1'b1 && $isunknown(out_tdata)) flag("out_tdata", $sformatf("%h", out_tdata));
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) flag("cfg_rdata", $sformatf("%b", cfg_rdata));
    end
  end

  always @(posedge clk) begin
    if (checking && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      beats++;
      if (out_tlast === 1'b1) begin
        statuses++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ONE   = 32'h3F80_0000;
  localparam logic [31:0] EIGHT = 32'h4100_0000;

  // order n, diagonal 8.0 and 1.0 elsewhere, row by row
  task automatic send_matrix(input int order, input bit batch_last);
    int words;
    words = (order + 3) / 4;
    for (int row = 0; row < order; row++) begin
      for (int word = 0; word < words; word++) begin
        for (int element = 0; element < 4; element++) begin
          int column;
          column = 4 * word + element;
          in_tdata[32 * element +: 32] = (column >= order) ? 32'd0 : (column == row) ? EIGHT : ONE;
        end
        in_tuser  = (row == 0 && word == 0) ? {1'b0, batch_last, 6'(order)} : 'x;
        in_tlast  = (row == order - 1 && word == words - 1);
        in_tvalid = 1'b1;
        forever begin
          automatic logic accepted = in_tready;
          tick();
          if (accepted) break;
        end
      end
    end
    in_tvalid = 1'b0;
    in_tdata  = 'x;
    in_tuser  = 'x;
    in_tlast  = 1'bx;
  endtask

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data);
    cfg_awaddr  = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hf;
    cfg_wvalid  = 1'b1;
    while (cfg_awvalid || cfg_wvalid) begin
      automatic logic aw_done = cfg_awready;
      automatic logic w_done  = cfg_wready;
      lite_tick();
      if (aw_done) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr  = 'x;
      end
      if (w_done) begin
        cfg_wvalid = 1'b0;
        cfg_wdata  = 'x;
        cfg_wstrb  = 'x;
      end
    end
    cfg_bready = 1'b1;
    while (cfg_bvalid !== 1'b1) lite_tick();
    $display("XCHECK write %h: response %b", addr, cfg_bresp);
    lite_tick();
    cfg_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] addr);
    cfg_araddr  = addr;
    cfg_arvalid = 1'b1;
    while (cfg_arready !== 1'b1) lite_tick();
    lite_tick();
    cfg_arvalid = 1'b0;
    cfg_araddr  = 'x;
    cfg_rready  = 1'b1;
    while (cfg_rvalid !== 1'b1) lite_tick();
    $display("XCHECK read %h: %h, response %b", addr, cfg_rdata, cfg_rresp);
    lite_tick();
    cfg_rready = 1'b0;
  endtask

  // the sink stalls one cycle in five
  initial begin
    forever begin
      tick();
      out_tready = ($urandom_range(4) != 0);
    end
  end

  task automatic finish_run(input string problem);
    foreach (unknown_count[name]) begin
      $display("XCHECK %s unknown in %0d cycles, from cycle %0d to %0d",
               name, unknown_count[name], unknown_first[name], unknown_last[name]);
    end
    $display("XCHECK cycles %0d violations %0d beats %0d results %0d of %0d",
             cycles_checked, violations, beats, statuses, RESULTS);
    if (problem != "") begin
      $display("XCHECK %s", problem);
    end
    if (violations != 0 || statuses != RESULTS || problem != "") begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int waited;

    repeat (RESET_CYCLES) lite_tick();
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) tick();

    fork
      begin
        send_matrix(4, 1'b0);
        send_matrix(6, 1'b1);
      end
      begin
        lite_write(12'h008, 32'h0000_0700);
        lite_write(12'h00C, 32'h0000_0040);
        lite_write(12'h000, 32'h0000_0000);
        lite_read(12'h000);
        lite_read(12'h020);
        lite_read(12'h010);
        lite_read(12'hFFC);
      end
    join

    waited = 0;
    while (statuses < RESULTS && waited < WAIT_CYCLES) begin
      tick();
      waited++;
    end
    lite_read(12'h024);
    repeat (TAIL_CYCLES) tick();
    finish_run("");
  end

  // a handshake that never completes ends the run
  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    finish_run($sformatf("no end after %0d cycles", LIMIT_CYCLES));
  end

endmodule
