// ----------------------------------------------------------------------------
// lu_ingress.sv  West stream intake, bank filling and lane dealing
// ----------------------------------------------------------------------------

module lu_ingress #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  input  logic [127:0]          in_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 7 is reserved and never read
  input  logic [7:0]            in_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_tlast,
  input  logic                  in_tvalid,
  output logic                  in_tready,

  output logic                  ibus_valid,
  output logic [2:0]            ibus_lane,
  output logic [1:0]            ibus_op,
  output logic [7:0]            ibus_addr,
  output logic [10:0]           ibus_aux,
  output logic [127:0]          ibus_data,

  input  logic [LANES-1:0]      lane_freed,
  input  logic [LANES*16-1:0]   lane_busy_cycles,

  output logic                  order_push,
  output logic [2:0]            order_lane,

  input  logic [15:0]           cfg_idle_timeout,
  input  logic [3:0]            cfg_slot_limit,
  input  logic [LANES-1:0]      cfg_lane_enable,

  output logic [31:0]           count_matrices,
  output logic [31:0]           count_malformed,
  output logic [31:0]           count_timeout_closes,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_META  = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // A closed bank reaches its lane's busy_cycles only after the CLOSE has
  // crossed the bus and the report has come back. For this many cycles the
  // lane is ranked by the larger of its report and the bank's own estimate,
  // so that the next bank is not dealt to it as if it were idle.
  localparam logic [4:0] HOLD_CYCLES = 5'd31;

  typedef enum logic [2:0] {
    BETWEEN,
    LOADING,
    FILLING,
    SENDING_META,
    CLOSING
  } state_t;

  // ---------------------------------------------------------------------------
  // Order tables
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] slots_for(input logic [5:0] order);
    if (order <= 6'd8) begin
      return 4'd8;
    end
    if (order == 6'd9) begin
      return 4'd7;
    end
    if (order == 6'd10) begin
      return 4'd6;
    end
    if (order <= 6'd12) begin
      return 4'd5;
    end
    if (order <= 6'd16) begin
      return 4'd4;
    end
    return 4'd1;
  endfunction

  // expected factor cycles of a bank filled to S(n)
  function automatic logic [15:0] bank_estimate(input logic [5:0] order);
    case (order)
      6'd4:    return 16'd256;
      6'd5:    return 16'd708;
      6'd6:    return 16'd1004;
      6'd7:    return 16'd1332;
      6'd8:    return 16'd1696;
      6'd9:    return 16'd2832;
      6'd10:   return 16'd2948;
      6'd11:   return 16'd2912;
      6'd12:   return 16'd3384;
      6'd13:   return 16'd4340;
      6'd14:   return 16'd4944;
      6'd15:   return 16'd5560;
      6'd16:   return 16'd6192;
      6'd17:   return 16'd2532;
      6'd18:   return 16'd2788;
      6'd19:   return 16'd3044;
      6'd20:   return 16'd3308;
      6'd21:   return 16'd4360;
      6'd22:   return 16'd4712;
      6'd23:   return 16'd5064;
      6'd24:   return 16'd5424;
      6'd25:   return 16'd6932;
      6'd26:   return 16'd7396;
      6'd27:   return 16'd7860;
      6'd28:   return 16'd8332;
      6'd29:   return 16'd10376;
      6'd30:   return 16'd10968;
      6'd31:   return 16'd11560;
      default: return 16'd12160;
    endcase
  endfunction

  function automatic logic [1:0] stride_log2_for(input logic [5:0] order);
    if (order <= 6'd4) begin
      return 2'd0;
    end
    if (order <= 6'd8) begin
      return 2'd1;
    end
    if (order <= 6'd16) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [3:0] keep_for(input logic [1:0] order_low);
    case (order_low)
      2'd1:    return 4'b0001;
      2'd2:    return 4'b0011;
      2'd3:    return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] flush_subnormal(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  function automatic int pair_index(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [2:0] lane_number(input logic [LANES-1:0] onehot);
    logic [2:0] number;
    number = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (onehot[lane]) begin
        number = number | 3'(lane);
      end
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // A second copy gates the port handshakes, so that the pin paths do not
  // wait on the fanout tree of the synchronous reset.
  logic reset_q;
  logic port_reset_q;

  always_ff @(posedge clk) begin
    reset_q      <= rst_n;
    port_reset_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Entry registers for far inputs
  // ---------------------------------------------------------------------------

  logic [15:0]            timeout_q;
  logic [3:0]             slot_limit_q;
  logic [LANES-1:0]       lane_enable_q;
  logic [LANES-1:0]       freed_q;
  logic [LANES-1:0][15:0] busy_cycles_q;

  // The configuration registers keep their values through rst_n, so their
  // copies follow them in reset too. A bank opened in the first cycle after
  // rst_n then already sees the lane enables that software wrote.
  always_ff @(posedge clk) begin
    timeout_q     <= cfg_idle_timeout;
    slot_limit_q  <= cfg_slot_limit;
    lane_enable_q <= cfg_lane_enable;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      freed_q       <= '0;
      busy_cycles_q <= '0;
    end else begin
      freed_q       <= lane_freed;
      busy_cycles_q <= lane_busy_cycles;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer at the west pins
  // ---------------------------------------------------------------------------

  // Three entries in a ring. A free entry samples the pins in every cycle and
  // the handshake only marks it full, so neither in_tvalid nor the decision
  // to take the head reaches the wide data enables. The third entry covers
  // the one cycle that a first beat can wait for the CLOSE of an order change.
  localparam int ENTRIES = 3;

  logic                       ready_q;
  logic                       accept;
  logic                       pop;

  logic [ENTRIES-1:0]         entry_valid_q;
  logic [ENTRIES-1:0][127:0]  entry_data_q;
  logic [ENTRIES-1:0][6:0]    entry_user_q;
  logic [ENTRIES-1:0]         entry_last_q;
  logic [1:0]                 write_pointer_q;
  logic [1:0]                 read_pointer_q;
  logic                       pins_between_q;

  logic                       head_valid;
  logic [127:0]               head_data;
  logic [6:0]                 head_user;
  logic                       head_last;

  logic [ENTRIES-1:0]         entry_valid_next;
  logic                       pins_between_next;
  logic                       ready_next;

  assign in_tready = ready_q & port_reset_q;
  assign accept    = in_tvalid & in_tready;

  always_comb begin
    entry_valid_next = entry_valid_q;
    if (pop) begin
      entry_valid_next[read_pointer_q] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_pointer_q] = 1'b1;
    end
  end

  assign pins_between_next = accept ? in_tlast : pins_between_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_q         <= 1'b1;
      entry_valid_q   <= '0;
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      pins_between_q  <= 1'b1;
    end else begin
      ready_q        <= ready_next;
      entry_valid_q  <= entry_valid_next;
      pins_between_q <= pins_between_next;
      if (accept) begin
        write_pointer_q <= (write_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer_q + 2'd1;
      end
    end
  end

  // one gate per entry, open while the entry is free
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    lu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (!entry_valid_q[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q[entry] <= in_tdata;
      entry_user_q[entry] <= in_tuser[6:0];
      entry_last_q[entry] <= in_tlast;
    end
  end

  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_data  = entry_data_q[read_pointer_q];
  assign head_user  = entry_user_q[read_pointer_q];
  assign head_last  = entry_last_q[read_pointer_q];

  // ---------------------------------------------------------------------------
  // First beat decode
  // ---------------------------------------------------------------------------

  logic [5:0] head_order;
  logic       head_order_bad;
  logic       head_batch_end;
  logic [1:0] head_stride_log2;

  always_comb begin
    head_order     = head_user[5:0];
    head_order_bad = 1'b0;
    if (head_user[5:0] < 6'd4) begin
      head_order     = 6'd4;
      head_order_bad = 1'b1;
    end
    if (head_user[5:0] > 6'd32) begin
      head_order     = 6'd32;
      head_order_bad = 1'b1;
    end
  end

  assign head_batch_end   = head_user[6];
  assign head_stride_log2 = stride_log2_for(head_order);

  // ---------------------------------------------------------------------------
  // Bank and matrix state
  // ---------------------------------------------------------------------------

  state_t           state_q;

  logic             bank_open_q;
  logic [LANES-1:0] bank_lane_q;
  logic [5:0]       bank_order_q;
  logic [4:0]       bank_last_row_q;
  logic [2:0]       bank_last_beat_q;
  logic [1:0]       bank_stride_log2_q;
  logic [3:0]       bank_keep_q;
  logic [3:0]       bank_capacity_q;
  logic [3:0]       bank_count_q;
  logic [5:0]       bank_rows_q;

  logic [4:0]       row_q;
  logic [2:0]       beat_q;
  logic [15:0]      sequence_q;
  logic             matrix_malformed_q;
  logic             matrix_batch_end_q;
  logic             dropping_q;

  logic [15:0]      idle_count_q;
  logic             idle_reached_q;

  logic [1:0]       free_banks_q [LANES];
  logic [4:0]       hold_q [LANES];
  logic [0:LANES-1][15:0] pending_q;
  logic [1:0]       fresh_q [LANES];

  logic [LANES-1:0] candidate_q;
  logic             candidate_valid_q;

  // ---------------------------------------------------------------------------
  // Lane choice
  // ---------------------------------------------------------------------------

  // rank of each lane, its report or while held the larger of the report
  // and the estimate of the bank it was just given
  logic [LANES-1:0][15:0] rank_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_q) begin
        rank_q[lane] <= 16'd0;
      end else if (hold_q[lane] != 5'd0 && pending_q[lane] > busy_cycles_q[lane]) begin
        rank_q[lane] <= pending_q[lane];
      end else begin
        rank_q[lane] <= busy_cycles_q[lane];
      end
    end
  end

  // pairwise order of the ranks, ties to the lower lane
  logic [PAIRS-1:0] ahead_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ahead_q <= '1;
    end else begin
      for (int first = 0; first < LANES; first++) begin
        for (int second = first + 1; second < LANES; second++) begin
          ahead_q[pair_index(first, second)] <= (rank_q[first] <= rank_q[second]);
        end
      end
    end
  end

  // A lane closed in the last few cycles is held until its estimate has
  // reached the pairwise order. No bank opens while any lane is held, so
  // that the choice always sees the work just given to each lane.
  logic [LANES-1:0] closed;
  logic [LANES-1:0] held;
  logic             any_held_q;
  logic             settled;
  logic [LANES-1:0] enable_effective;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] winner;

  assign enable_effective = (lane_enable_q == '0) ? '1 : lane_enable_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane]     = (fresh_q[lane] != 2'd0) || closed[lane];
      eligible[lane] = (free_banks_q[lane] != 2'd0) && enable_effective[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = eligible[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          winner[lane] = winner[lane]
                       & (!eligible[other]
                          | (held[other] & !held[lane])
                          | ((held[other] == held[lane]) & !ahead_q[pair_index(other, lane)]));
        end
        if (other > lane) begin
          winner[lane] = winner[lane]
                       & (!eligible[other]
                          | (held[other] & !held[lane])
                          | ((held[other] == held[lane]) & ahead_q[pair_index(lane, other)]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      candidate_q       <= '0;
      candidate_valid_q <= 1'b0;
      any_held_q        <= 1'b0;
    end else begin
      candidate_q       <= winner;
      candidate_valid_q <= |eligible;
      any_held_q        <= |held;
    end
  end

  assign settled = (held == '0) && !any_held_q;

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] free_now;
  logic             can_open;
  logic             between;
  logic             start_same;
  logic             start_open;
  logic             start;
  logic             first_beat;
  logic             drop_beat;
  logic             close_any;
  logic             order_close;
  logic             timeout_close;
  logic             load_beat;
  logic             fill_beat;
  logic             write;
  logic             beat_last;
  logic             row_last;
  logic             expected_last;
  logic             close_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      free_now[lane] = free_banks_q[lane] != 2'd0;
    end
  end

  assign can_open      = candidate_valid_q && settled && ((candidate_q & free_now) != '0);
  assign between       = state_q == BETWEEN;
  assign first_beat    = between && head_valid && !dropping_q;
  assign start_same    = first_beat && bank_open_q && (head_order == bank_order_q);
  assign start_open    = first_beat && !bank_open_q && can_open;
  assign start         = start_same | start_open;
  assign order_close   = first_beat && bank_open_q && (head_order != bank_order_q);
  assign timeout_close = between && !head_valid && !dropping_q && bank_open_q && idle_reached_q;
  assign load_beat     = (state_q == LOADING) && head_valid;
  assign fill_beat     = state_q == FILLING;
  assign drop_beat     = dropping_q && head_valid;
  assign write         = start | load_beat | fill_beat;
  assign close_full    = state_q == CLOSING;
  assign close_any     = close_full | order_close | timeout_close;

  // beats after a missing TLAST are dropped while META and CLOSE go out
  assign pop = start | load_beat | drop_beat;

  // a first beat is never the last of its row unless the order is 4
  assign beat_last     = between ? (head_order == 6'd4) : (beat_q == bank_last_beat_q);
  assign row_last      = !between && (row_q == bank_last_row_q);
  assign expected_last = row_last && beat_last;

  // ---------------------------------------------------------------------------
  // Bus message
  // ---------------------------------------------------------------------------

  logic [1:0]   stride_log2;
  logic [7:0]   word_address;
  logic [3:0]   keep;
  logic [127:0] write_data;

  assign stride_log2 = between ? head_stride_log2 : bank_stride_log2_q;

  always_comb begin
    case (stride_log2)
      2'd0:    word_address = {2'b00, bank_rows_q};
      2'd1:    word_address = {1'b0, bank_rows_q, beat_q[0]};
      2'd2:    word_address = {bank_rows_q, beat_q[1:0]};
      default: word_address = {bank_rows_q[4:0], beat_q};
    endcase
  end

  // element positions j >= n of a row's last word are stored as +0
  assign keep = (!between && beat_last) ? bank_keep_q : 4'b1111;

  always_comb begin
    for (int element = 0; element < 4; element++) begin
      write_data[element*32 +: 32] = 32'd0;
      if (keep[element] && !fill_beat) begin
        write_data[element*32 +: 32] = flush_subnormal(head_data[element*32 +: 32]);
      end
    end
  end

  logic             ibus_valid_q;
  logic [2:0]       ibus_lane_q;
  logic [1:0]       ibus_op_q;
  logic [7:0]       ibus_addr_q;
  logic [10:0]      ibus_aux_q;
  logic [127:0]     ibus_data_q;
  logic             order_push_q;
  logic [2:0]       order_lane_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ibus_valid_q <= 1'b0;
      ibus_lane_q  <= 3'd0;
      ibus_op_q    <= OP_WRITE;
      ibus_addr_q  <= 8'd0;
      ibus_aux_q   <= 11'd0;
      order_push_q <= 1'b0;
      order_lane_q <= 3'd0;
    end else begin
      ibus_valid_q <= write | (state_q == SENDING_META) | close_any;
      ibus_lane_q  <= lane_number(bank_open_q ? bank_lane_q : candidate_q);
      order_push_q <= close_any;
      order_lane_q <= lane_number(bank_lane_q);
      if (write) begin
        ibus_op_q   <= OP_WRITE;
        ibus_addr_q <= word_address;
        ibus_aux_q  <= {bank_rows_q, row_q};
      end else if (state_q == SENDING_META) begin
        ibus_op_q   <= OP_META;
        ibus_addr_q <= {5'd0, bank_count_q[2:0]};
        ibus_aux_q  <= 11'd0;
      end else begin
        ibus_op_q   <= OP_CLOSE;
        ibus_addr_q <= 8'd0;
        ibus_aux_q  <= 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      ibus_data_q <= write_data;
    end else if (state_q == SENDING_META) begin
      ibus_data_q <= {111'd0, matrix_malformed_q, sequence_q};
    end else begin
      ibus_data_q <= {114'd0, bank_capacity_q, bank_count_q, bank_order_q};
    end
  end

  assign ibus_valid = ibus_valid_q;
  assign ibus_lane  = ibus_lane_q;
  assign ibus_op    = ibus_op_q;
  assign ibus_addr  = ibus_addr_q;
  assign ibus_aux   = ibus_aux_q;
  assign ibus_data  = ibus_data_q;
  assign order_push = order_push_q;
  assign order_lane = order_lane_q;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [3:0] capacity;
  logic [3:0] count_after_meta;
  state_t     state_next;
  logic       dropping_next;
  logic       bank_open_next;

  always_comb begin
    capacity = slots_for(head_order);
    if (slot_limit_q != 4'd0 && slot_limit_q < capacity) begin
      capacity = slot_limit_q;
    end
  end

  assign count_after_meta = bank_count_q + 4'd1;

  always_comb begin
    state_next = state_q;
    case (state_q)
      BETWEEN: begin
        if (start) begin
          state_next = head_last ? FILLING : LOADING;
        end
      end
      LOADING: begin
        if (load_beat && expected_last) begin
          state_next = SENDING_META;
        end else if (load_beat && head_last) begin
          state_next = FILLING;
        end
      end
      FILLING: begin
        if (expected_last) begin
          state_next = SENDING_META;
        end
      end
      SENDING_META: begin
        if (count_after_meta == bank_capacity_q || matrix_batch_end_q) begin
          state_next = CLOSING;
        end else begin
          state_next = BETWEEN;
        end
      end
      default: begin
        state_next = BETWEEN;
      end
    endcase
  end

  always_comb begin
    dropping_next = dropping_q;
    if (load_beat && expected_last && !head_last) begin
      dropping_next = 1'b1;
    end
    if (drop_beat && head_last) begin
      dropping_next = 1'b0;
    end
  end

  assign bank_open_next = bank_open_q ? !close_any : start_open;

  // Between matrices the pins take a first beat only once the sequencer can
  // take it at once and a bank can be had, so that the rest of the matrix
  // then flows at one beat a cycle. Inside a matrix only a full buffer or a
  // matrix that waits for a bank after an order change holds the pins off,
  // and that wait is seen early enough to stop them after two beats.
  logic bank_kept;
  logic bank_wait;

  assign bank_kept = bank_open_next
                  && (state_next != CLOSING)
                  && !(state_next == SENDING_META && (count_after_meta == bank_capacity_q || matrix_batch_end_q));
  assign bank_wait = (order_close || (first_beat && !bank_open_q && !can_open)) && (eligible == '0);

  always_comb begin
    if (pins_between_next) begin
      ready_next = (entry_valid_next == '0)
                && (state_next == BETWEEN || state_next == SENDING_META || state_next == CLOSING)
                && !dropping_next
                && (bank_kept || ((eligible != '0) && settled && (state_next == BETWEEN)));
    end else begin
      ready_next = (entry_valid_next != '1) && !bank_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state_q            <= BETWEEN;
      dropping_q         <= 1'b0;
      bank_open_q        <= 1'b0;
      bank_count_q       <= 4'd0;
      bank_rows_q        <= 6'd0;
      row_q              <= 5'd0;
      beat_q             <= 3'd0;
      matrix_malformed_q <= 1'b0;
      matrix_batch_end_q <= 1'b0;
    end else begin
      state_q     <= state_next;
      dropping_q  <= dropping_next;
      bank_open_q <= bank_open_next;

      // matrix start, and the TLAST checks that set the malformed flag
      if (start) begin
        matrix_malformed_q <= head_order_bad | head_last;
        matrix_batch_end_q <= head_batch_end;
      end
      if (load_beat && (expected_last != head_last)) begin
        matrix_malformed_q <= 1'b1;
      end

      // word position
      if (write) begin
        if (beat_last) begin
          beat_q      <= 3'd0;
          row_q       <= row_q + 5'd1;
          bank_rows_q <= bank_rows_q + 6'd1;
        end else begin
          beat_q <= beat_q + 3'd1;
        end
      end

      // matrix done
      if (state_q == SENDING_META) begin
        row_q        <= 5'd0;
        beat_q       <= 3'd0;
        bank_count_q <= count_after_meta;
      end

      // bank close
      if (close_any) begin
        bank_count_q <= 4'd0;
        bank_rows_q  <= 6'd0;
      end
    end
  end

  // bank descriptor, loaded as a bank opens in the chosen lane
  logic descriptor_clk;

  lu_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (!reset_q || start_open),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!reset_q) begin
      bank_lane_q        <= '0;
      bank_order_q       <= 6'd4;
      bank_last_row_q    <= 5'd3;
      bank_last_beat_q   <= 3'd0;
      bank_stride_log2_q <= 2'd0;
      bank_keep_q        <= 4'b1111;
      bank_capacity_q    <= 4'd1;
    end else begin
      bank_lane_q        <= candidate_q;
      bank_order_q       <= head_order;
      bank_last_row_q    <= 5'(head_order - 6'd1);
      bank_last_beat_q   <= 3'((head_order - 6'd1) >> 2);
      bank_stride_log2_q <= head_stride_log2;
      bank_keep_q        <= keep_for(head_order[1:0]);
      bank_capacity_q    <= capacity;
    end
  end

  // matrix sequence number
  logic sequence_clk;

  lu_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (!reset_q || (state_q == SENDING_META)),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!reset_q) begin
      sequence_q <= 16'd0;
    end else begin
      sequence_q <= sequence_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle timeout
  // ---------------------------------------------------------------------------

  logic idle_counting;
  logic idle_count_clk;

  assign idle_counting = between && bank_open_q && !dropping_q && !start && !close_any;

  // the count holds only once it saturates
  lu_clock_gate u_idle_count_gate (
    .clk       (clk),
    .enable    (!reset_q || !idle_counting || (idle_count_q != 16'hffff)),
    .scan_en   (scan_en),
    .gated_clk (idle_count_clk)
  );

  always_ff @(posedge idle_count_clk) begin
    if (!reset_q) begin
      idle_count_q <= 16'd0;
    end else if (idle_counting) begin
      idle_count_q <= idle_count_q + 16'd1;
    end else begin
      idle_count_q <= 16'd0;
    end
  end

  // The limit is compared one cycle late, which is safe because a matrix
  // start and a bank close both clear the count well before it matters.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      idle_reached_q <= 1'b0;
    end else begin
      idle_reached_q <= (timeout_q != 16'd0) && (idle_count_q >= timeout_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Free banks and hold per lane
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] opened;
  logic [15:0]      bank_estimate_q;

  // the estimate follows the open bank's order a cycle late, long before
  // that bank can close
  always_ff @(posedge clk) begin
    bank_estimate_q <= bank_estimate(bank_order_q);
  end

  assign opened = start_open ? candidate_q : '0;
  assign closed = close_any ? bank_lane_q : '0;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_q) begin
        free_banks_q[lane] <= 2'd2;
        hold_q[lane]       <= 5'd0;
        fresh_q[lane]      <= 2'd0;
      end else begin
        if (freed_q[lane] && !opened[lane]) begin
          free_banks_q[lane] <= free_banks_q[lane] + 2'd1;
        end
        if (opened[lane] && !freed_q[lane]) begin
          free_banks_q[lane] <= free_banks_q[lane] - 2'd1;
        end
        if (closed[lane]) begin
          hold_q[lane]  <= HOLD_CYCLES;
          fresh_q[lane] <= 2'd3;
        end else begin
          if (hold_q[lane] != 5'd0) begin
            hold_q[lane] <= hold_q[lane] - 5'd1;
          end
          if (fresh_q[lane] != 2'd0) begin
            fresh_q[lane] <= fresh_q[lane] - 2'd1;
          end
        end
      end
    end
  end

  // estimate of the bank just closed, one gate per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    logic pending_clk;

    lu_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (!reset_q || closed[lane]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!reset_q) begin
        pending_q[lane] <= 16'd0;
      end else begin
        pending_q[lane] <= bank_estimate_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and busy
  // ---------------------------------------------------------------------------

  // Each counter is two halves of 16 bits. The upper half steps in the
  // cycle that the lower half wraps, using a flag registered a cycle
  // ahead, so that no carry crosses all 32 bits in one cycle.
  localparam int COUNTERS = 3;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_event_q;
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;
  logic [COUNTERS-1:0]       count_low_full_q;
  logic                      busy_q;

  assign count_event[0] = start;
  assign count_event[1] = (state_q == SENDING_META) && matrix_malformed_q;
  assign count_event[2] = timeout_close;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count_event_q    <= '0;
      count_low_full_q <= '0;
      busy_q           <= 1'b0;
    end else begin
      count_event_q <= count_event;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (count_event_q[counter]) begin
          count_low_full_q[counter] <= count_low_q[counter] == 16'hfffe;
        end else begin
          count_low_full_q[counter] <= count_low_q[counter] == 16'hffff;
        end
      end
      busy_q <= bank_open_q | !between | dropping_q | (entry_valid_q != '0) | ibus_valid_q | order_push_q
              | (count_event_q != '0);
    end
  end

  // counter halves, one gate each
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic count_low_clk;
    logic count_high_clk;

    lu_clock_gate u_count_low_gate (
      .clk       (clk),
      .enable    (!reset_q || count_event_q[counter]),
      .scan_en   (scan_en),
      .gated_clk (count_low_clk)
    );

    lu_clock_gate u_count_high_gate (
      .clk       (clk),
      .enable    (!reset_q || (count_event_q[counter] && count_low_full_q[counter])),
      .scan_en   (scan_en),
      .gated_clk (count_high_clk)
    );

    always_ff @(posedge count_low_clk) begin
      if (!reset_q) begin
        count_low_q[counter] <= 16'd0;
      end else begin
        count_low_q[counter] <= count_low_q[counter] + 16'd1;
      end
    end

    always_ff @(posedge count_high_clk) begin
      if (!reset_q) begin
        count_high_q[counter] <= 16'd0;
      end else begin
        count_high_q[counter] <= count_high_q[counter] + 16'd1;
      end
    end
  end

  assign count_matrices       = {count_high_q[0], count_low_q[0]};
  assign count_malformed      = {count_high_q[1], count_low_q[1]};
  assign count_timeout_closes = {count_high_q[2], count_low_q[2]};
  assign busy                 = busy_q;

endmodule
