// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift testbench of the stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 65536;
  localparam real PERIOD     = 5.0;

  // Functional inputs idle
  logic          clk         = 1'b0;
  logic          lite_clk    = 1'b0;
  logic          rst_n       = 1'b0;
  logic          lite_rst_n  = 1'b0;
  logic          scan_en     = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire           in_tready;
  wire  [127:0]  out_tdata;
  wire  [7:0]    out_tuser;
  wire           out_tlast;
  wire           out_tvalid;
  wire           cfg_awready;
  wire           cfg_wready;
  wire  [1:0]    cfg_bresp;
  wire           cfg_bvalid;
  wire           cfg_arready;
  wire  [31:0]   cfg_rdata;
  wire  [1:0]    cfg_rresp;
  wire           cfg_rvalid;

  duiker_lu u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lite_clk    (lite_clk),
    .lite_rst_n  (lite_rst_n),
    .in_tdata    (128'd0),
    .in_tuser    (8'd0),
    .in_tlast    (1'b0),
    .in_tvalid   (1'b0),
    .in_tready   (in_tready),
    .out_tdata   (out_tdata),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (1'b0),
    .cfg_awaddr  (12'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_araddr  (12'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Vectors
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  string             stimulus_file;
  string             expected_file;
  int                cycles;

  int checked     [CHAINS];
  int errors      [CHAINS];
  int first_known [CHAINS];

  // Shift and compare
  // Both clocks rise together. scan_in changes at the falling edge, and
  // scan_out is compared a quarter period after the rising edge, when the
  // bit that entered the chain length cycles earlier must stand there.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN missing +stimulus, +expected or +cycles");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN %0d cycles out of range", cycles);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]     = 0;
      errors[chain]      = 0;
      first_known[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      clk      = 1'b1;
      lite_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("SCAN mismatch chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected[cycle][chain]);
            end
          end
        end
      end
      #(PERIOD / 4);
      clk      = 1'b0;
      lite_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d checked %0d errors %0d first_known %0d",
               chain, checked[chain], errors[chain], first_known[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
