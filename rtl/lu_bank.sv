// ----------------------------------------------------------------------------
// lu_bank.sv  Matrix bank, SRAM with its own clock gate
// ----------------------------------------------------------------------------

module lu_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic sram_clk;

  // the macro sees a clock edge only in access cycles
  lu_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  lu_sram u_sram (
    .clk   (sram_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
