// ----------------------------------------------------------------------------
// lu_lane_drain.sv  Result drain of one factored bank
// ----------------------------------------------------------------------------

module lu_lane_drain #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  input  logic         start,
  input  logic         bank,
  input  logic [5:0]   order,
  input  logic [7:0]   present,
  output logic         active,
  output logic         done,

  output logic [2:0]   record_slot,
  input  logic [15:0]  record_sequence,
  input  logic         record_malformed,
  input  logic [2:0]   record_flags,
  input  logic [5:0]   record_first_step,

  output logic [5:0]   table_index,
  input  logic [4:0]   table_entry,

  output logic         sram_ce,
  output logic [7:0]   sram_addr,
  input  logic [127:0] sram_rdata,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_user,
  output logic         beat_last,
  output logic         beat_bank_last,
  input  logic         beat_take
);

  localparam logic [1:0] KindData   = 2'd0;
  localparam logic [1:0] KindPerm   = 2'd1;
  localparam logic [1:0] KindStatus = 2'd2;

  localparam int Depth = 4;

  // ==========================================================================
  // Bank geometry
  // ==========================================================================

  logic [5:0] n;
  logic [2:0] last_word;
  logic [1:0] stride_log;
  logic [7:0] filled;
  logic       bank_q;
  logic [4:0] last_row;
  logic       last_perm;

  logic [3:0] order_words;
  logic       geometry_clk;

  assign order_words = 4'((order + 6'd3) >> 2);

  lu_clock_gate u_geometry_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    n         <= order;
    last_word <= 3'(order_words - 4'd1);
    filled    <= present;
    bank_q    <= bank;
    last_row  <= 5'(order - 6'd1);
    last_perm <= order > 6'd16;
    if (order_words == 4'd1) begin
      stride_log <= 2'd0;
    end else if (order_words == 4'd2) begin
      stride_log <= 2'd1;
    end else if (order_words <= 4'd4) begin
      stride_log <= 2'd2;
    end else begin
      stride_log <= 2'd3;
    end
  end

  // ==========================================================================
  // Beat generator
  // ==========================================================================

  logic       gen_active;
  logic [1:0] gen_kind;
  logic [2:0] gen_slot;
  logic [5:0] gen_sbase;
  logic [4:0] gen_row;
  logic [2:0] gen_word;
  logic       gen_perm;

  logic       a_valid;
  logic [1:0] a_kind;
  logic [2:0] a_slot;
  logic [5:0] a_sbase;
  logic [4:0] a_row;
  logic [2:0] a_word;
  logic       a_perm;
  logic       a_last_slot;

  logic       b_valid;
  logic [1:0] b_kind;
  logic [2:0] b_slot;
  logic [2:0] b_word;
  logic       b_perm;
  logic       b_last_slot;

  logic [2:0] fifo_count;
  logic       credit;
  logic       issue;
  logic       slot_step;
  logic       slot_clk;

  logic [7:0] later_slots;
  logic       more_slots;
  logic [2:0] next_slot;
  logic [2:0] first_slot;

  // lowest filled slot above the current one
  always_comb begin
    later_slots = 8'd0;
    for (int slot = 0; slot < 8; slot++) begin
      later_slots[slot] = filled[slot] && slot[2:0] > gen_slot;
    end
    more_slots = later_slots != 8'd0;
    next_slot  = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (later_slots[slot]) begin
        next_slot = slot[2:0];
      end
    end
    first_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (present[slot]) begin
        first_slot = slot[2:0];
      end
    end
  end

  // A beat is started only when the output queue can take it, counting the
  // two beats that may already be in the read pipeline.
  assign credit = {1'b0, fifo_count} + {3'd0, a_valid} + {3'd0, b_valid} < 4'(Depth);
  assign issue  = gen_active && credit;

  // status beat issued with a later slot still to drain
  assign slot_step = issue && gen_kind != KindData && gen_kind != KindPerm && more_slots;

  lu_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (reset_n && (start || slot_step)),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (start) begin
      gen_slot  <= first_slot;
      gen_sbase <= 6'(first_slot * order);
    end else begin
      gen_slot  <= next_slot;
      gen_sbase <= 6'(next_slot * n);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gen_active <= 1'b0;
    end else if (start) begin
      gen_active <= present != 8'd0;
      gen_kind   <= KindData;
      gen_row    <= 5'd0;
      gen_word   <= 3'd0;
      gen_perm   <= 1'b0;
    end else if (issue) begin
      case (gen_kind)
        KindData: begin
          if (gen_word != last_word) begin
            gen_word <= gen_word + 3'd1;
          end else begin
            gen_word <= 3'd0;
            if (gen_row != last_row) begin
              gen_row <= gen_row + 5'd1;
            end else begin
              gen_row  <= 5'd0;
              gen_kind <= KindPerm;
              gen_perm <= 1'b0;
            end
          end
        end
        KindPerm: begin
          if (gen_perm != last_perm) begin
            gen_perm <= 1'b1;
          end else begin
            gen_kind <= KindStatus;
          end
        end
        default: begin
          gen_kind <= KindData;
          if (!more_slots) begin
            gen_active <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_kind      <= gen_kind;
    a_slot      <= gen_slot;
    a_sbase     <= gen_sbase;
    a_row       <= gen_row;
    a_word      <= gen_word;
    a_perm      <= gen_perm;
    a_last_slot <= !more_slots;
    b_kind      <= a_kind;
    b_slot      <= a_slot;
    b_word      <= a_word;
    b_perm      <= a_perm;
    b_last_slot <= a_last_slot;
  end

  // ==========================================================================
  // Row read through the drained bank's table page
  // ==========================================================================

  logic [4:0] perm_entry [32];
  logic [7:0] row_start;

  assign table_index = a_sbase + {1'b0, a_row};
  assign row_start   = 8'(({2'b00, a_sbase} + {3'b000, table_entry}) << stride_log);
  assign sram_ce     = a_valid && a_kind == KindData;
  assign sram_addr   = row_start | {5'd0, a_word};

  always_ff @(posedge clk) begin
    if (a_valid && a_kind == KindData && a_word == 3'd0) begin
      perm_entry[a_row] <= table_entry;
    end
  end

  // ==========================================================================
  // Beat formatting
  // ==========================================================================

  logic [127:0] data_beat;
  logic [127:0] perm_beat;
  logic [127:0] status_beat;
  logic [127:0] b_data;
  logic [7:0]   b_user;
  logic         b_last;
  logic         b_bank_last;

  // element positions beyond the order leave as zero
  always_comb begin
    for (int elem = 0; elem < 4; elem++) begin
      if ({1'b0, b_word, 2'(elem)} < n) begin
        data_beat[32*elem +: 32] = sram_rdata[32*elem +: 32];
      end else begin
        data_beat[32*elem +: 32] = 32'd0;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if ({b_perm, 4'(index)} < n[4:0] || n[5]) begin
        perm_beat[8*index +: 8] = {3'd0, perm_entry[{b_perm, 4'(index)}]};
      end else begin
        perm_beat[8*index +: 8] = 8'd0;
      end
    end
  end

  assign record_slot = b_slot;

  always_comb begin
    status_beat          = '0;
    status_beat[15:0]    = record_sequence;
    status_beat[21:16]   = n;
    status_beat[26:24]   = record_flags;
    status_beat[27]      = record_malformed;
    status_beat[37:32]   = record_first_step;
    status_beat[42:40]   = 3'(LANE);
    status_beat[43]      = bank_q;
    status_beat[46:44]   = b_slot;
  end

  always_comb begin
    case (b_kind)
      KindData: b_data = data_beat;
      KindPerm: b_data = perm_beat;
      default:  b_data = status_beat;
    endcase
  end

  assign b_user      = {n, b_kind};
  assign b_last      = b_kind == KindStatus;
  assign b_bank_last = b_kind == KindStatus && b_last_slot;

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // each entry is written under its own gate
  /* verilator lint_off MULTIDRIVEN */
  logic [0:Depth-1][137:0] fifo;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= 3'd0;
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
    end else begin
      if (b_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (beat_take) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (b_valid && !beat_take) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!b_valid && beat_take) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // one gate per entry
  for (genvar index = 0; index < Depth; index++) begin : g_fifo
    logic entry_clk;

    lu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (b_valid && fifo_write == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[index] <= {b_data, b_user, b_last, b_bank_last};
    end
  end

  assign beat_valid = fifo_count != 3'd0;
  assign {beat_data, beat_user, beat_last, beat_bank_last} = fifo[fifo_read];

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= b_valid && b_bank_last;
      if (start) begin
        active <= 1'b1;
      end else if (b_valid && b_bank_last) begin
        active <= 1'b0;
      end
    end
  end

endmodule
