// ----------------------------------------------------------------------------
// lu_lane.sv  One lane: bus taps, two banks, factoring and drain
// ----------------------------------------------------------------------------

module lu_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ibus_in_valid,
  input  logic [2:0]   ibus_in_lane,
  input  logic [1:0]   ibus_in_op,
  input  logic [7:0]   ibus_in_addr,
  input  logic [10:0]  ibus_in_aux,
  input  logic [127:0] ibus_in_data,
  output logic         ibus_out_valid,
  output logic [2:0]   ibus_out_lane,
  output logic [1:0]   ibus_out_op,
  output logic [7:0]   ibus_out_addr,
  output logic [10:0]  ibus_out_aux,
  output logic [127:0] ibus_out_data,

  output logic         freed,
  output logic [15:0]  busy_cycles,

  output logic         rcp_req_valid,
  output logic [31:0]  rcp_req_value,
  input  logic         rcp_resp_valid,
  input  logic [31:0]  rcp_resp_value,

  input  logic         drain_grant,

  input  logic         ebus_in_valid,
  input  logic [127:0] ebus_in_data,
  input  logic [7:0]   ebus_in_user,
  input  logic         ebus_in_last,
  input  logic         ebus_in_bank_last,
  output logic         ebus_in_ready,
  output logic         ebus_out_valid,
  output logic [127:0] ebus_out_data,
  output logic [7:0]   ebus_out_user,
  output logic         ebus_out_last,
  output logic         ebus_out_bank_last,
  input  logic         ebus_out_ready,

  output logic         busy
);

  localparam logic [1:0] OpWrite = 2'd0;
  localparam logic [1:0] OpMeta  = 2'd1;
  localparam logic [1:0] OpClose = 2'd2;

  localparam logic [2:0] BankEmpty     = 3'd0;
  localparam logic [2:0] BankClosed    = 3'd1;
  localparam logic [2:0] BankFactoring = 3'd2;
  localparam logic [2:0] BankDone      = 3'd3;
  localparam logic [2:0] BankDraining  = 3'd4;

  // ==========================================================================
  // Reset and lane clock
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  logic lane_clk;
  logic lane_work;
  logic wake;
  logic wake_q1;
  logic wake_q2;
  logic tap_hit;

  // The gate stays open two cycles after the last reason, so that pulses
  // and status registers settle before the clock stops.
  assign wake = !reset_q || tap_hit || drain_grant || lane_work;

  always_ff @(posedge clk) begin
    wake_q1 <= wake;
    wake_q2 <= wake_q1;
  end

  lu_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (wake || wake_q1 || wake_q2),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ==========================================================================
  // Ingress tap
  // ==========================================================================

  logic         tap_valid;
  logic [2:0]   tap_lane;
  logic [1:0]   tap_op;
  logic [7:0]   tap_addr;
  logic [10:0]  tap_aux;
  logic [127:0] tap_data;
  logic         tap_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= ibus_in_valid;
    end
  end

  lu_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (ibus_in_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_lane <= ibus_in_lane;
    tap_op   <= ibus_in_op;
    tap_addr <= ibus_in_addr;
    tap_aux  <= ibus_in_aux;
    tap_data <= ibus_in_data;
  end

  assign ibus_out_valid = tap_valid;
  assign ibus_out_lane  = tap_lane;
  assign ibus_out_op    = tap_op;
  assign ibus_out_addr  = tap_addr;
  assign ibus_out_aux   = tap_aux;
  assign ibus_out_data  = tap_data;

  logic tap_write;
  logic tap_meta;
  logic tap_close;

  assign tap_hit   = tap_valid && tap_lane == 3'(LANE);
  assign tap_write = tap_hit && tap_op == OpWrite;
  assign tap_meta  = tap_hit && tap_op == OpMeta;
  assign tap_close = tap_hit && tap_op == OpClose;

  // ==========================================================================
  // Bank states
  // ==========================================================================

  logic [2:0]  bank_state [2];
  // each entry is written under its own gate
  /* verilator lint_off MULTIDRIVEN */
  logic [0:1][5:0]  bank_order;
  logic [0:1][3:0]  bank_capacity;
  logic [0:1][15:0] bank_expected;
  /* verilator lint_on MULTIDRIVEN */
  logic        load_bank;
  logic        factor_bank;
  logic        drain_bank;
  logic        grant_pending;
  logic        factor_start;
  logic        drain_start;
  logic        factor_active;
  logic        factor_done;
  logic        drain_active;
  logic        drain_done;
  logic        factor_begin;
  logic [15:0] remaining;
  logic        remaining_clk;
  logic [15:0] close_expected;

  // Factoring cycles of a bank filled to S(n), measured on the lane
  // testbench, plus the two cycles from close to start.
  always_comb begin
    case (tap_data[5:0])
      6'd4:    close_expected = 16'd253;
      6'd5:    close_expected = 16'd705;
      6'd6:    close_expected = 16'd1001;
      6'd7:    close_expected = 16'd1329;
      6'd8:    close_expected = 16'd1693;
      6'd9:    close_expected = 16'd2832;
      6'd10:   close_expected = 16'd2945;
      6'd11:   close_expected = 16'd2912;
      6'd12:   close_expected = 16'd3381;
      6'd13:   close_expected = 16'd4337;
      6'd14:   close_expected = 16'd4941;
      6'd15:   close_expected = 16'd5557;
      6'd16:   close_expected = 16'd6189;
      6'd17:   close_expected = 16'd2521;
      6'd18:   close_expected = 16'd2773;
      6'd19:   close_expected = 16'd3030;
      6'd20:   close_expected = 16'd3292;
      6'd21:   close_expected = 16'd4349;
      6'd22:   close_expected = 16'd4697;
      6'd23:   close_expected = 16'd5050;
      6'd24:   close_expected = 16'd5408;
      6'd25:   close_expected = 16'd6921;
      6'd26:   close_expected = 16'd7381;
      6'd27:   close_expected = 16'd7846;
      6'd28:   close_expected = 16'd8316;
      6'd29:   close_expected = 16'd10365;
      6'd30:   close_expected = 16'd10953;
      6'd31:   close_expected = 16'd11546;
      6'd32:   close_expected = 16'd12144;
      default: close_expected = 16'd12144;
    endcase
  end

  assign factor_begin = !factor_start && bank_state[factor_bank] == BankClosed;

  always_ff @(posedge lane_clk) begin
    if (!reset_q) begin
      bank_state[0] <= BankEmpty;
      bank_state[1] <= BankEmpty;
      load_bank     <= 1'b0;
      factor_bank   <= 1'b0;
      drain_bank    <= 1'b0;
      grant_pending <= 1'b0;
      factor_start  <= 1'b0;
      drain_start   <= 1'b0;
      freed         <= 1'b0;
    end else begin
      factor_start <= 1'b0;
      drain_start  <= 1'b0;
      freed        <= 1'b0;

      // close
      if (tap_close) begin
        bank_state[load_bank] <= BankClosed;
        load_bank             <= !load_bank;
      end

      // factoring, in closing order
      if (factor_begin) begin
        bank_state[factor_bank] <= BankFactoring;
        factor_start            <= 1'b1;
      end else if (factor_done) begin
        bank_state[factor_bank] <= BankDone;
        factor_bank             <= !factor_bank;
      end

      // drain, in factoring order, one bank per grant
      if (drain_grant) begin
        grant_pending <= 1'b1;
      end
      if (grant_pending && !drain_start && !drain_active && bank_state[drain_bank] == BankDone) begin
        bank_state[drain_bank] <= BankDraining;
        drain_start            <= 1'b1;
        grant_pending          <= 1'b0;
      end else if (drain_done) begin
        bank_state[drain_bank] <= BankEmpty;
        drain_bank             <= !drain_bank;
        freed                  <= 1'b1;
      end
    end
  end

  // bank descriptors, written at close
  for (genvar index = 0; index < 2; index++) begin : g_descriptor
    logic descriptor_clk;

    lu_clock_gate u_descriptor_gate (
      .clk       (lane_clk),
      .enable    (reset_q && tap_close && load_bank == index[0]),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      bank_order[index]    <= tap_data[5:0];
      bank_capacity[index] <= tap_data[13:10];
      bank_expected[index] <= close_expected;
    end
  end

  // factoring cycles left
  lu_clock_gate u_remaining_gate (
    .clk       (lane_clk),
    .enable    (!reset_q || factor_begin || factor_done || remaining != 16'd0),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (!reset_q) begin
      remaining <= 16'd0;
    end else if (factor_begin) begin
      remaining <= bank_expected[factor_bank];
    end else if (factor_done) begin
      remaining <= 16'd0;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // ==========================================================================
  // Matrix records: sequence, malformed, present, pivot flags
  // ==========================================================================

  // Slots are packed in ascending order, so that every bit keeps the netlist
  // name it had as a row of one memory (bank, then width (7 - slot) + bit)
  // now that each slot is written under its own gate.
  /* verilator lint_off MULTIDRIVEN */
  /* verilator lint_off ASCRANGE */
  logic [0:1][0:7][15:0] record_sequence;
  logic [0:1][0:7]       record_malformed;
  /* verilator lint_on ASCRANGE */
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]       record_present [2];
  logic [2:0]       record_flags [2][8];
  logic [5:0]       record_first [2][8];

  logic        flag_valid;
  logic [2:0]  flag_slot;
  logic [2:0]  flag_bits;
  logic [5:0]  flag_step;

  always_ff @(posedge lane_clk) begin
    if (!reset_q) begin
      record_present[0] <= 8'd0;
      record_present[1] <= 8'd0;
    end else begin
      if (tap_meta) begin
        record_present[load_bank][tap_addr[2:0]] <= 1'b1;
      end
      if (drain_done) begin
        record_present[drain_bank] <= 8'd0;
      end
    end
  end

  // sequence and malformed flag, one gate per slot
  for (genvar bank = 0; bank < 2; bank++) begin : g_record_bank
    for (genvar slot = 0; slot < 8; slot++) begin : g_record_slot
      logic record_clk;

      lu_clock_gate u_record_gate (
        .clk       (lane_clk),
        .enable    (tap_meta && load_bank == bank[0] && tap_addr[2:0] == 3'(slot)),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record_sequence[bank][slot]  <= tap_data[15:0];
        record_malformed[bank][slot] <= tap_data[16];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (factor_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        record_flags[factor_bank][slot] <= 3'd0;
        record_first[factor_bank][slot] <= 6'd63;
      end
    end else if (flag_valid) begin
      record_flags[factor_bank][flag_slot] <= record_flags[factor_bank][flag_slot] | flag_bits;
      if (record_first[factor_bank][flag_slot] == 6'd63 && flag_bits != 3'd0) begin
        record_first[factor_bank][flag_slot] <= flag_step;
      end
    end
  end

  // ==========================================================================
  // Row table
  // ==========================================================================

  logic [5:0] factor_index;
  logic [4:0] factor_entry;
  logic [5:0] drain_index;
  logic [4:0] drain_entry;
  logic       swap_valid;
  logic [5:0] swap_index_a;
  logic [4:0] swap_entry_a;
  logic [5:0] swap_index_b;
  logic [4:0] swap_entry_b;

  lu_row_table u_table (
    .clk          (lane_clk),
    .load_valid   (tap_write),
    .load_page    (load_bank),
    .load_index   (tap_aux[10:5]),
    .load_entry   (tap_aux[4:0]),
    .swap_valid   (swap_valid),
    .swap_page    (factor_bank),
    .swap_index_a (swap_index_a),
    .swap_entry_a (swap_entry_a),
    .swap_index_b (swap_index_b),
    .swap_entry_b (swap_entry_b),
    .factor_page  (factor_bank),
    .factor_index (factor_index),
    .factor_entry (factor_entry),
    .drain_page   (drain_bank),
    .drain_index  (drain_index),
    .drain_entry  (drain_entry)
  );

  // ==========================================================================
  // Factoring
  // ==========================================================================

  logic         factor_ce;
  logic         factor_we;
  logic [7:0]   factor_addr;
  logic [127:0] factor_wdata;
  logic [127:0] factor_rdata;
  logic [127:0] bank_rdata [2];

  assign factor_rdata = bank_rdata[factor_bank];

  lu_lane_factor u_factor (
    .clk            (lane_clk),
    .scan_en        (scan_en),
    .reset_n        (reset_q),
    .start          (factor_start),
    .order          (bank_order[factor_bank]),
    .capacity       (bank_capacity[factor_bank]),
    .present        (record_present[factor_bank]),
    .active         (factor_active),
    .done           (factor_done),
    .table_index    (factor_index),
    .table_entry    (factor_entry),
    .swap_valid     (swap_valid),
    .swap_index_a   (swap_index_a),
    .swap_entry_a   (swap_entry_a),
    .swap_index_b   (swap_index_b),
    .swap_entry_b   (swap_entry_b),
    .sram_ce        (factor_ce),
    .sram_we        (factor_we),
    .sram_addr      (factor_addr),
    .sram_wdata     (factor_wdata),
    .sram_rdata     (factor_rdata),
    .flag_valid     (flag_valid),
    .flag_slot      (flag_slot),
    .flag_bits      (flag_bits),
    .flag_step      (flag_step),
    .rcp_req_valid  (rcp_req_valid),
    .rcp_req_value  (rcp_req_value),
    .rcp_resp_valid (rcp_resp_valid),
    .rcp_resp_value (rcp_resp_value)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic         drain_ce;
  logic [7:0]   drain_addr;
  logic [2:0]   drain_slot;
  logic         own_valid;
  logic [127:0] own_data;
  logic [7:0]   own_user;
  logic         own_last;
  logic         own_bank_last;
  logic         own_take;

  lu_lane_drain #(
    .LANE (LANE)
  ) u_drain (
    .clk               (lane_clk),
    .scan_en           (scan_en),
    .reset_n           (reset_q),
    .start             (drain_start),
    .bank              (drain_bank),
    .order             (bank_order[drain_bank]),
    .present           (record_present[drain_bank]),
    .active            (drain_active),
    .done              (drain_done),
    .record_slot       (drain_slot),
    .record_sequence   (record_sequence[drain_bank][drain_slot]),
    .record_malformed  (record_malformed[drain_bank][drain_slot]),
    .record_flags      (record_flags[drain_bank][drain_slot]),
    .record_first_step (record_first[drain_bank][drain_slot]),
    .table_index       (drain_index),
    .table_entry       (drain_entry),
    .sram_ce           (drain_ce),
    .sram_addr         (drain_addr),
    .sram_rdata        (bank_rdata[drain_bank]),
    .beat_valid        (own_valid),
    .beat_data         (own_data),
    .beat_user         (own_user),
    .beat_last         (own_last),
    .beat_bank_last    (own_bank_last),
    .beat_take         (own_take)
  );

  // ==========================================================================
  // Banks and their ports
  // ==========================================================================

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    always_comb begin
      if (bank_state[index] == BankFactoring) begin
        ce    = factor_ce;
        we    = factor_we;
        addr  = factor_addr;
        wdata = factor_wdata;
      end else if (bank_state[index] == BankDraining) begin
        ce    = drain_ce;
        we    = 1'b0;
        addr  = drain_addr;
        wdata = tap_data;
      end else begin
        ce    = tap_write && load_bank == index[0];
        we    = 1'b1;
        addr  = tap_addr;
        wdata = tap_data;
      end
    end

    lu_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (bank_rdata[index])
    );
  end

  // ==========================================================================
  // Egress tap
  // ==========================================================================

  lu_lane_tap u_egress_tap (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_q),
    .up_valid       (ebus_in_valid),
    .up_data        (ebus_in_data),
    .up_user        (ebus_in_user),
    .up_last        (ebus_in_last),
    .up_bank_last   (ebus_in_bank_last),
    .up_ready       (ebus_in_ready),
    .own_valid      (own_valid),
    .own_data       (own_data),
    .own_user       (own_user),
    .own_last       (own_last),
    .own_bank_last  (own_bank_last),
    .own_take       (own_take),
    .down_valid     (ebus_out_valid),
    .down_data      (ebus_out_data),
    .down_user      (ebus_out_user),
    .down_last      (ebus_out_last),
    .down_bank_last (ebus_out_bank_last),
    .down_ready     (ebus_out_ready)
  );

  // ==========================================================================
  // Load estimate and status
  // ==========================================================================

  assign lane_work = bank_state[0] != BankEmpty || bank_state[1] != BankEmpty
                  || grant_pending || own_valid || freed || factor_active || drain_active;

  logic [15:0] waiting_cycles [2];

  assign waiting_cycles[0] = bank_state[0] == BankClosed ? bank_expected[0] : 16'd0;
  assign waiting_cycles[1] = bank_state[1] == BankClosed ? bank_expected[1] : 16'd0;

  always_ff @(posedge lane_clk) begin
    if (!reset_q) begin
      busy_cycles <= 16'd0;
    end else begin
      busy_cycles <= remaining + waiting_cycles[0] + waiting_cycles[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      busy <= 1'b0;
    end else begin
      busy <= lane_work;
    end
  end

endmodule
