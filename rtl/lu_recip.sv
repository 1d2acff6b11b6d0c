// ----------------------------------------------------------------------------
// lu_recip.sv  Shared FP32 reciprocal with round-robin request queues
// ----------------------------------------------------------------------------

module lu_recip #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic [LANES-1:0]    req_valid,
  input  logic [LANES*32-1:0] req_value,
  output logic [LANES-1:0]    resp_valid,
  output logic [LANES*32-1:0] resp_value
);

  // Quotient digits found in each recurrence stage. Their sum is 25, one
  // digit past the 24 bits of the result for rounding.
  localparam int Stages = 7;
  localparam int Steps [Stages] = '{5, 4, 4, 3, 3, 3, 3};

  function automatic int digits_before(input int stage);
    int total;
    total = 0;
    for (int i = 0; i < stage; i++) begin
      total += Steps[i];
    end
    return total;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // ==========================================================================
  // Request queues, two entries a lane
  // ==========================================================================

  // The entries are packed so that every bit keeps its netlist name (lane,
  // then entry and bit counted from the top) now that each entry has a gate.
  logic [0:LANES-1][0:1][31:0] queue_entry;
  logic [1:0]       queue_count [LANES];
  logic [LANES-1:0] queue_read;
  logic [LANES-1:0] queue_write;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    // one gate per entry, opened by a request that the entry takes
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      lu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (req_valid[lane] && (queue_write[lane] == 1'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue_entry[lane][entry] <= req_value[lane*32 +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        queue_count[lane] <= 2'd0;
        queue_read[lane]  <= 1'b0;
        queue_write[lane] <= 1'b0;
      end else begin
        queue_count[lane] <= queue_count[lane] + 2'(req_valid[lane]) - 2'(grant[lane]);
        queue_read[lane]  <= queue_read[lane] ^ grant[lane];
        queue_write[lane] <= queue_write[lane] ^ req_valid[lane];
      end
    end

    assign pending[lane] = queue_count[lane] != 2'd0;
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  logic [LANES-1:0] last_grant;

  // The nearest pending lane after the last grant wins, so the loop runs from
  // the farthest candidate to the nearest.
  always_comb begin
    grant = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_grant[lane] && pending[(lane + 1 + offset) % LANES]) begin
          grant                              = '0;
          grant[(lane + 1 + offset) % LANES] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      last_grant <= LANES'(1) << (LANES - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // issue register
  logic [31:0]      selected;
  logic [LANES-1:0] issue_owner;
  logic [31:0]      issue_value;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected |= {32{grant[lane]}} & queue_entry[lane][queue_read[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      issue_owner <= '0;
    end else begin
      issue_owner <= grant;
    end
  end

  always_ff @(posedge clk) begin
    issue_value <= selected;
  end

  // ==========================================================================
  // Operand classes and result exponent
  // ==========================================================================

  logic       x_sign;
  logic [7:0] x_exp;
  logic       x_exact;
  logic       x_nan;
  logic       x_inf;
  logic       x_zero;
  logic       flush;
  logic       start_quotient;
  logic       start_sign;
  logic [7:0] start_exp;

  assign x_sign  = issue_value[31];
  assign x_exp   = issue_value[30:23];
  assign x_exact = issue_value[22:0] == 23'd0;
  assign x_zero  = x_exp == 8'd0;
  assign x_nan   = (x_exp == 8'hFF) && !x_exact;
  assign x_inf   = (x_exp == 8'hFF) && x_exact;

  // A power of two gives 2^(127 - e) exactly. Any other significand gives a
  // result between 2^(126 - e) and 2^(127 - e) that rounding never carries
  // out of, so it flushes for a biased exponent of 253 and up.
  assign flush          = !x_exact && (x_exp >= 8'd253);
  assign start_quotient = !x_zero && !x_nan && !x_inf && !x_exact && !flush;
  assign start_sign     = x_sign && !x_nan;

  always_comb begin
    if (x_zero || x_nan) begin
      start_exp = 8'hFF;
    end else if (x_inf || flush) begin
      start_exp = 8'd0;
    end else if (x_exact) begin
      start_exp = 8'd254 - x_exp;
    end else begin
      start_exp = 8'd253 - x_exp;
    end
  end

  // ==========================================================================
  // Radix-2 SRT recurrence on a carry-save residual
  // ==========================================================================

  // The residual has 2 integer bits (sign included) and 24 fraction bits. It
  // starts at 1/2 with the divisor in [1/2, 1), so the quotient is 1/(2d).
  // Digits are chosen from a 4-bit estimate of the doubled residual, in
  // halves: +1 at 0 and above, 0 at -1/2, -1 below.
  function automatic logic [53:0] recurrence(input logic [25:0] sum,
                                             input logic [25:0] carry,
                                             input logic [25:0] divisor);
    logic [3:0]  estimate;
    logic        up;
    logic        down;
    logic [25:0] term;
    logic [25:0] next_sum;
    logic [25:0] next_carry;
    estimate   = sum[25:22] + carry[25:22];
    up         = !estimate[3];
    down       = estimate[3] && (estimate != 4'hF);
    term       = up ? ~divisor : (down ? divisor : 26'd0);
    next_sum   = {sum[24:0], 1'b0} ^ {carry[24:0], 1'b0} ^ term;
    next_carry = {(sum[23:0] & carry[23:0]) | (sum[23:0] & term[24:1]) | (carry[23:0] & term[24:1]),
                  1'b0, up};
    return {next_sum, next_carry, up, down};
  endfunction

  // The first two digits are +1 for every divisor and are not stored. The
  // carry row's two low bits are 0 and the last digit's +1, and are not
  // stored either.
  localparam int Skipped = 2;

  logic [LANES-1:0] stage_owner    [Stages];
  logic             stage_sign     [Stages];
  logic [7:0]       stage_exp      [Stages];
  logic             stage_quotient [Stages];
  logic             stage_nan      [Stages];
  logic [22:0]      stage_fraction [Stages-1];
  logic [25:0]      stage_sum      [Stages];
  logic [25:2]      stage_carry    [Stages];

  for (genvar stage = 0; stage < Stages; stage++) begin : g_stage
    localparam int Before = digits_before(stage) - Skipped;
    localparam int After  = digits_before(stage + 1) - Skipped;

    logic [25:0]      divisor;
    logic [25:0]      sum_in;
    logic [25:0]      carry_in;
    logic [25:0]      sum_out;
    logic [25:2]      carry_out;
    logic [After-1:0] up_out;
    logic [After-1:0] down_out;
    logic [After-1:0] up_q;
    logic [After-1:0] down_q;

    if (stage == 0) begin : g_first
      /* verilator lint_off UNUSEDSIGNAL */
      logic [Skipped-1:0] up_skipped;
      logic [Skipped-1:0] down_skipped;
      /* verilator lint_on UNUSEDSIGNAL */

      assign divisor  = {3'b001, issue_value[22:0]};
      assign sum_in   = 26'h080_0000;
      assign carry_in = 26'd0;

      always_comb begin
        logic [25:0] sum;
        logic [25:0] carry;
        sum   = sum_in;
        carry = carry_in;
        for (int i = Steps[stage] - 1; i >= 0; i--) begin
          if (i >= After) begin
            {sum, carry, up_skipped[i-After], down_skipped[i-After]} = recurrence(sum, carry, divisor);
          end else begin
            {sum, carry, up_out[i], down_out[i]} = recurrence(sum, carry, divisor);
          end
        end
        sum_out   = sum;
        carry_out = carry[25:2];
      end
    end else begin : g_next
      assign divisor  = {3'b001, stage_fraction[stage-1]};
      assign sum_in   = stage_sum[stage-1];
      assign carry_in = {stage_carry[stage-1], 1'b0, g_stage[stage-1].up_q[0]};

      always_comb begin
        logic [25:0] sum;
        logic [25:0] carry;
        up_out[After-1 -: Before]   = g_stage[stage-1].up_q;
        down_out[After-1 -: Before] = g_stage[stage-1].down_q;
        sum                         = sum_in;
        carry                       = carry_in;
        for (int i = Steps[stage] - 1; i >= 0; i--) begin
          {sum, carry, up_out[i], down_out[i]} = recurrence(sum, carry, divisor);
        end
        sum_out   = sum;
        carry_out = carry[25:2];
      end
    end

    if (stage == 0) begin : g_first_registers
      always_ff @(posedge clk) begin
        if (!reset_q) begin
          stage_owner[stage] <= '0;
        end else begin
          stage_owner[stage] <= issue_owner;
        end
      end

      always_ff @(posedge clk) begin
        stage_sign[stage]     <= start_sign;
        stage_exp[stage]      <= start_exp;
        stage_quotient[stage] <= start_quotient;
        stage_nan[stage]      <= x_nan;
      end
    end else begin : g_next_registers
      always_ff @(posedge clk) begin
        if (!reset_q) begin
          stage_owner[stage] <= '0;
        end else begin
          stage_owner[stage] <= stage_owner[stage-1];
        end
      end

      always_ff @(posedge clk) begin
        stage_sign[stage]     <= stage_sign[stage-1];
        stage_exp[stage]      <= stage_exp[stage-1];
        stage_quotient[stage] <= stage_quotient[stage-1];
        stage_nan[stage]      <= stage_nan[stage-1];
      end
    end

    if (stage < Stages - 1) begin : g_fraction
      always_ff @(posedge clk) begin
        stage_fraction[stage] <= divisor[22:0];
      end
    end

    always_ff @(posedge clk) begin
      stage_sum[stage]   <= sum_out;
      stage_carry[stage] <= carry_out;
      up_q               <= up_out;
      down_q             <= down_out;
    end
  end

  // ==========================================================================
  // Final stage  remainder sign, quotient, round, pack
  // ==========================================================================

  // The quotient bits past the round bit are never all zero unless the
  // significand is a power of two, which is handled apart, so the round bit
  // alone decides the rounding. A negative final residual takes one unit
  // off the quotient.
  logic [23:0] up_digits;
  logic [23:0] down_digits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        negative;
  logic [22:0] fraction;
  logic [31:0] result;

  assign up_digits   = {1'b1, g_stage[Stages-1].up_q};
  assign down_digits = {1'b0, g_stage[Stages-1].down_q};
  assign remainder   = stage_sum[Stages-1] + {stage_carry[Stages-1], 1'b0, g_stage[Stages-1].up_q[0]};
  assign negative    = remainder[25];
  assign fraction    = 23'((up_digits - down_digits + 24'(!negative)) >> 1);

  always_comb begin
    if (stage_quotient[Stages-1]) begin
      result = {stage_sign[Stages-1], stage_exp[Stages-1], fraction};
    end else begin
      result = {stage_sign[Stages-1], stage_exp[Stages-1], stage_nan[Stages-1], 22'd0};
    end
  end

  logic [LANES-1:0] response_owner;
  logic [31:0]      response_value;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      response_owner <= '0;
    end else begin
      response_owner <= stage_owner[Stages-1];
    end
  end

  always_ff @(posedge clk) begin
    response_value <= result;
  end

  assign resp_valid = response_owner & {LANES{reset_q}};
  assign resp_value = {LANES{response_value}};

endmodule
