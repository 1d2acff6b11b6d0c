// ----------------------------------------------------------------------------
// lu_fma.sv  FP32 fused multiply-add, four stages
// ----------------------------------------------------------------------------

module lu_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // The sum field is 75 bits wide and taken modulo 2^75. The product occupies
  // bits 47:0, and the addend starts with its top bit at 73 before it is
  // shifted right. Bit 74 is the sign of a difference.
  localparam int Width     = 75;
  localparam int TreeWidth = 50;

  // ==========================================================================
  // Stage 1  unpack, Booth partial products, tree, addend alignment
  // ==========================================================================

  // operand classes
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign c_zero = c[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign c_inf  = (c[30:23] == 8'hFF) && (c[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign c_nan  = (c[30:23] == 8'hFF) && (c[22:0] != 23'd0);

  // significands, subnormals read as zero
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // signs
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic subtract;

  assign product_sign = a[31] ^ b[31];
  assign product_zero = a_zero || b_zero;
  assign product_inf  = a_inf || b_inf;
  assign subtract     = product_sign ^ c[31];

  // special results
  logic special_nan;
  logic special_inf;
  logic special_inf_sign;

  assign special_nan      = a_nan || b_nan || c_nan
                         || (a_inf && b_zero) || (b_inf && a_zero)
                         || (product_inf && c_inf && subtract);
  assign special_inf      = product_inf || c_inf;
  assign special_inf_sign = product_inf ? product_sign : c[31];

  // Booth radix-4 digits of b
  logic [26:0] booth_source;
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [12:0] booth_negative;

  assign booth_source = {2'b00, b_significand, 1'b0};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      booth_one[i] = booth_source[2*i+1] ^ booth_source[2*i];
      booth_two[i] = (booth_source[2*i+2 -: 3] == 3'b100) || (booth_source[2*i+2 -: 3] == 3'b011);
      booth_negative[i] = booth_source[2*i+2];
    end
  end

  // Partial product rows. A negative row is the complement of its multiple,
  // with the missing +1 placed in the next row. The sign extension of every
  // row is folded into constant bits.
  logic [24:0]          multiple [13];
  logic [TreeWidth-1:0] partial  [13];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      multiple[i] = (({25{booth_one[i]}} & {1'b0, a_significand})
                   | ({25{booth_two[i]}} & {a_significand, 1'b0}))
                  ^ {25{booth_negative[i]}};
    end

    for (int i = 0; i < 13; i++) begin
      partial[i] = '0;
      partial[i][2*i +: 25] = multiple[i];
    end

    partial[0][25] = booth_negative[0];
    partial[0][26] = booth_negative[0];
    partial[0][27] = ~booth_negative[0];
    for (int i = 1; i < 12; i++) begin
      partial[i][2*i+25] = ~booth_negative[i];
      partial[i][2*i+26] = 1'b1;
      partial[i][2*i-2]  = booth_negative[i-1];
    end
    partial[12][22] = booth_negative[11];
    partial[12][49] = 1'b1;
  end

  // Carry-save tree, 13 rows to 2 in five levels, modulo 2^50. The sum row,
  // read as a signed number, plus the carry row then equals the product.
  function automatic logic [2*TreeWidth-1:0] compress(input logic [TreeWidth-1:0] x,
                                                      input logic [TreeWidth-1:0] y,
                                                      input logic [TreeWidth-1:0] z);
    logic [TreeWidth-1:0] sum;
    logic [TreeWidth-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [TreeWidth-1:0] level1 [9];
  logic [TreeWidth-1:0] level2 [6];
  logic [TreeWidth-1:0] level3 [4];
  logic [TreeWidth-1:0] level4 [3];
  logic [TreeWidth-1:0] product_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TreeWidth-1:0] product_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    level1[8] = partial[12];

    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {product_carry, product_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // alignment shift
  logic signed [10:0] shift_raw;
  logic               addend_leads;
  logic [6:0]         shift;
  logic signed [9:0]  base_exp;

  assign shift_raw    = 11'(a[30:23]) + 11'(b[30:23]) - 11'(c[30:23]) - 11'sd100;
  assign addend_leads = !c_zero && (product_zero || (shift_raw < 0));

  always_comb begin
    if (addend_leads || (shift_raw < 0)) begin
      shift = 7'd0;
    end else if (shift_raw > 11'sd74) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // exponent of field bit 0, biased
  assign base_exp = addend_leads ? 10'(c[30:23]) - 10'sd73
                                 : 10'(a[30:23]) + 10'(b[30:23]) - 10'sd173;

  logic [Width+22:0] addend_wide;
  logic [Width-2:0]  addend;
  logic              addend_sticky;

  assign addend_wide   = {c_significand, 74'd0} >> shift;
  assign addend        = addend_wide[Width+22:24] ^ {(Width-1){subtract}};
  assign addend_sticky = |addend_wide[23:0];

  // stage 1 registers
  logic [TreeWidth-1:0] s1_sum;
  logic [TreeWidth-1:0] s1_carry;
  logic [Width-2:0]     s1_addend;
  logic                 s1_sticky;
  logic                 s1_subtract;
  logic                 s1_sign;
  logic                 s1_zero_sign;
  logic signed [9:0]    s1_exp;
  logic                 s1_nan;
  logic                 s1_inf;
  logic                 s1_inf_sign;

  // Carry row bits 0 to 4, 6 and 48 are zero for every input, so they are
  // not stored.
  localparam logic [TreeWidth-1:0] CarryStored = ~TreeWidth'(50'h1_0000_0000_005F);

  for (genvar i = 0; i < TreeWidth; i++) begin : g_carry
    if (CarryStored[i]) begin : g_stored
      always_ff @(posedge clk) begin
        s1_carry[i] <= product_carry[i];
      end
    end else begin : g_zero
      assign s1_carry[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    s1_sum       <= product_sum;
    s1_addend    <= addend;
    s1_sticky    <= addend_sticky;
    s1_subtract  <= subtract;
    s1_sign      <= product_sign;
    s1_zero_sign <= product_sign && c[31];
    s1_exp       <= base_exp;
    s1_nan       <= special_nan;
    s1_inf       <= special_inf;
    s1_inf_sign  <= special_inf_sign;
  end

  // ==========================================================================
  // Stage 2  merge addend, wide add, magnitude
  // ==========================================================================

  logic [Width-1:0] row_sum;
  logic [Width-1:0] row_carry;
  logic [Width-1:0] row_addend;
  logic [Width-1:0] merge_sum;
  logic [Width-1:0] merge_carry;
  logic [Width-2:0] total;
  logic [Width-1:0] total_plus_one;
  logic             add_one;
  logic             negative;
  logic [Width-2:0] magnitude;

  assign row_sum     = {{(Width-TreeWidth){s1_sum[TreeWidth-1]}}, s1_sum};
  assign row_carry   = {{(Width-TreeWidth){1'b0}}, s1_carry};
  assign row_addend  = {s1_subtract, s1_addend};
  assign merge_sum   = row_sum ^ row_carry ^ row_addend;
  assign merge_carry = ((row_sum & row_carry) | (row_sum & row_addend) | (row_carry & row_addend)) << 1;

  // Both sums are formed at once. A negative difference has no sticky bits,
  // so its magnitude is the complement of the sum without the carry-in.
  assign total          = merge_sum[Width-2:0] + merge_carry[Width-2:0];
  assign total_plus_one = merge_sum + merge_carry + 1'b1;
  assign add_one        = s1_subtract && !s1_sticky;
  assign negative       = add_one && total_plus_one[Width-1];

  always_comb begin
    if (negative) begin
      magnitude = ~total[Width-2:0];
    end else if (add_one) begin
      magnitude = total_plus_one[Width-2:0];
    end else begin
      magnitude = total[Width-2:0];
    end
  end

  // stage 2 registers
  logic [Width-2:0]   s2_magnitude;
  logic               s2_sticky;
  logic               s2_sign;
  logic               s2_zero_sign;
  logic signed [9:0]  s2_exp;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_sticky    <= s1_sticky;
    s2_sign      <= s1_sign ^ negative;
    s2_zero_sign <= s1_zero_sign;
    s2_exp       <= s1_exp;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
  end

  // ==========================================================================
  // Stage 3  normalize
  // ==========================================================================

  logic [Width-2:0] shifted [8];
  logic [6:0]       leading_zeros;

  assign shifted[7] = s2_magnitude;

  for (genvar k = 6; k >= 0; k--) begin : g_normalize
    assign leading_zeros[k] = shifted[k+1][Width-2 -: (1 << k)] == '0;
    assign shifted[k]       = leading_zeros[k] ? shifted[k+1] << (1 << k) : shifted[k+1];
  end

  logic signed [9:0] normal_exp;

  assign normal_exp = s2_exp + 10'sd73 - 10'(leading_zeros);

  // stage 3 registers
  logic [Width-2:0]   s3_normal;
  logic               s3_sticky;
  logic               s3_sign;
  logic               s3_zero_sign;
  logic signed [9:0]  s3_exp;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_normal    <= shifted[0];
    s3_sticky    <= s2_sticky;
    s3_sign      <= s2_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_exp       <= normal_exp;
    s3_nan       <= s2_nan;
    s3_inf       <= s2_inf;
    s3_inf_sign  <= s2_inf_sign;
  end

  // ==========================================================================
  // Stage 4  round, flush, pack
  // ==========================================================================

  logic [22:0]        fraction;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [9:0]  rounded_exp;
  logic               exact_zero;
  logic [31:0]        packed_result;

  assign fraction    = s3_normal[72:50];
  assign round_bit   = s3_normal[49];
  assign sticky      = (|s3_normal[48:0]) || s3_sticky;
  assign round_up    = round_bit && (sticky || fraction[0]);
  assign rounded     = {1'b0, fraction} + 24'(round_up);
  assign rounded_exp = s3_exp + 10'(rounded[23]);
  assign exact_zero  = !s3_normal[73] && !s3_sticky;

  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7FC00000;
    end else if (s3_inf) begin
      packed_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      packed_result = {s3_zero_sign, 31'd0};
    end else if (rounded_exp < 10'sd1) begin
      packed_result = {s3_sign, 31'd0};
    end else if (rounded_exp > 10'sd254) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s3_sign, rounded_exp[7:0], rounded[22:0]};
    end
  end

  // stage 4 register
  logic [31:0] s4_result;

  always_ff @(posedge clk) begin
    s4_result <= packed_result;
  end

  assign result = s4_result;

endmodule
