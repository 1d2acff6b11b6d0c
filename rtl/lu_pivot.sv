// ----------------------------------------------------------------------------
// lu_pivot.sv  Pivot search over one column, registered compare
// ----------------------------------------------------------------------------

module lu_pivot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_value,
  input  logic [4:0]  in_row,
  input  logic [4:0]  in_phys,
  input  logic [13:0] in_tag,

  output logic        done,
  output logic [31:0] pivot_value,
  output logic [4:0]  pivot_row,
  output logic [4:0]  pivot_phys,
  output logic [4:0]  first_phys,
  output logic [13:0] done_tag
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic [31:0] value_q;
  logic [4:0]  row_q;
  logic [4:0]  phys_q;
  logic [13:0] tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  logic capture_clk;

  lu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    first_q <= in_first;
    last_q  <= in_last;
    value_q <= in_value;
    row_q   <= in_row;
    phys_q  <= in_phys;
    tag_q   <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Rank
  // --------------------------------------------------------------------------

  // A NaN ranks above everything, every other value by flushed magnitude.
  logic        value_nan;
  logic        value_tiny;
  logic [31:0] value_rank;

  assign value_nan  = value_q[30:23] == 8'hFF && value_q[22:0] != 23'd0;
  assign value_tiny = value_q[30:23] == 8'h00;

  always_comb begin
    if (value_nan) begin
      value_rank = 32'h8000_0000;
    end else if (value_tiny) begin
      value_rank = 32'h0000_0000;
    end else begin
      value_rank = {1'b0, value_q[30:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Running best
  // --------------------------------------------------------------------------

  logic [31:0] best_rank;
  logic [31:0] best_value;
  logic [4:0]  best_row;
  logic [4:0]  best_phys;
  logic [4:0]  head_phys;
  logic        take;

  // ties keep the earlier row
  assign take = first_q || value_rank > best_rank;

  logic best_clk;

  lu_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (valid_q && take),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_rank  <= value_rank;
    best_value <= value_q;
    best_row   <= row_q;
    best_phys  <= phys_q;
  end

  always_ff @(posedge clk) begin
    if (valid_q && first_q) begin
      head_phys <= phys_q;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= valid_q && last_q;
    end
  end

  logic result_clk;

  lu_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (valid_q && last_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    pivot_value <= take ? value_q : best_value;
    pivot_row   <= take ? row_q : best_row;
    pivot_phys  <= take ? phys_q : best_phys;
    first_phys  <= first_q ? phys_q : head_phys;
    done_tag    <= tag_q;
  end

endmodule
