// ----------------------------------------------------------------------------
// lu_lane_tap.sv  Egress bus tap, two-entry elastic stage
// ----------------------------------------------------------------------------

module lu_lane_tap (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  input  logic         up_valid,
  input  logic [127:0] up_data,
  input  logic [7:0]   up_user,
  input  logic         up_last,
  input  logic         up_bank_last,
  output logic         up_ready,

  input  logic         own_valid,
  input  logic [127:0] own_data,
  input  logic [7:0]   own_user,
  input  logic         own_last,
  input  logic         own_bank_last,
  output logic         own_take,

  output logic         down_valid,
  output logic [127:0] down_data,
  output logic [7:0]   down_user,
  output logic         down_last,
  output logic         down_bank_last,
  input  logic         down_ready
);

  // each entry is written under its own gate
  /* verilator lint_off MULTIDRIVEN */
  logic [0:1][137:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   count;
  logic         read_ptr;
  logic         write_ptr;
  logic         ready_q;
  logic         push_up;
  logic         pop;
  logic         space;
  logic [1:0]   count_next;
  logic [137:0] push_value;

  assign up_ready   = ready_q && reset_n;
  assign down_valid = count != 2'd0 && reset_n;

  assign pop      = down_valid && down_ready;
  assign push_up  = up_valid && up_ready;
  assign space    = count != 2'd2 || pop;

  // upstream beats go first, the lane's own beats fill the gaps
  assign own_take = own_valid && !push_up && space && reset_n;

  assign push_value = push_up ? {up_data, up_user, up_last, up_bank_last}
                              : {own_data, own_user, own_last, own_bank_last};

  always_comb begin
    count_next = count;
    if ((push_up || own_take) && !pop) begin
      count_next = count + 2'd1;
    end else if (!(push_up || own_take) && pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count     <= 2'd0;
      read_ptr  <= 1'b0;
      write_ptr <= 1'b0;
      ready_q   <= 1'b1;
    end else begin
      count   <= count_next;
      ready_q <= count_next <= 2'd1;
      if (push_up || own_take) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // one gate per entry
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    lu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push_up || own_take) && write_ptr == index[0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[index] <= push_value;
    end
  end

  assign {down_data, down_user, down_last, down_bank_last} = entries[read_ptr];

endmodule
