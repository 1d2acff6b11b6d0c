// ----------------------------------------------------------------------------
// lane_tb.sv  Lane testbench: bank loads, reciprocal, drains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_tb;

  localparam int LANE = 2;
  localparam int MaxBanks = 256;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic         ibus_valid = 1'b0;
  logic [2:0]   ibus_lane = '0;
  logic [1:0]   ibus_op = '0;
  logic [7:0]   ibus_addr = '0;
  logic [10:0]  ibus_aux = '0;
  logic [127:0] ibus_data = '0;

  logic         ibus_out_valid;
  logic [2:0]   ibus_out_lane;
  logic [1:0]   ibus_out_op;
  logic [7:0]   ibus_out_addr;
  logic [10:0]  ibus_out_aux;
  logic [127:0] ibus_out_data;

  logic         freed;
  logic [15:0]  busy_cycles;
  logic         rcp_req_valid;
  logic [31:0]  rcp_req_value;
  logic         rcp_resp_valid = 1'b0;
  logic [31:0]  rcp_resp_value = '0;
  logic         drain_grant = 1'b0;

  logic         ebus_in_valid = 1'b0;
  logic [127:0] ebus_in_data = '0;
  logic [7:0]   ebus_in_user = '0;
  logic         ebus_in_last = 1'b0;
  logic         ebus_in_bank_last = 1'b0;
  logic         ebus_in_ready;
  logic         ebus_out_valid;
  logic [127:0] ebus_out_data;
  logic [7:0]   ebus_out_user;
  logic         ebus_out_last;
  logic         ebus_out_bank_last;
  logic         ebus_out_ready = 1'b1;
  logic         busy;

  lu_lane #(
    .LANE (LANE)
  ) u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ibus_in_valid      (ibus_valid),
    .ibus_in_lane       (ibus_lane),
    .ibus_in_op         (ibus_op),
    .ibus_in_addr       (ibus_addr),
    .ibus_in_aux        (ibus_aux),
    .ibus_in_data       (ibus_data),
    .ibus_out_valid     (ibus_out_valid),
    .ibus_out_lane      (ibus_out_lane),
    .ibus_out_op        (ibus_out_op),
    .ibus_out_addr      (ibus_out_addr),
    .ibus_out_aux       (ibus_out_aux),
    .ibus_out_data      (ibus_out_data),
    .freed              (freed),
    .busy_cycles        (busy_cycles),
    .rcp_req_valid      (rcp_req_valid),
    .rcp_req_value      (rcp_req_value),
    .rcp_resp_valid     (rcp_resp_valid),
    .rcp_resp_value     (rcp_resp_value),
    .drain_grant        (drain_grant),
    .ebus_in_valid      (ebus_in_valid),
    .ebus_in_data       (ebus_in_data),
    .ebus_in_user       (ebus_in_user),
    .ebus_in_last       (ebus_in_last),
    .ebus_in_bank_last  (ebus_in_bank_last),
    .ebus_in_ready      (ebus_in_ready),
    .ebus_out_valid     (ebus_out_valid),
    .ebus_out_data      (ebus_out_data),
    .ebus_out_user      (ebus_out_user),
    .ebus_out_last      (ebus_out_last),
    .ebus_out_bank_last (ebus_out_bank_last),
    .ebus_out_ready     (ebus_out_ready),
    .busy               (busy)
  );

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int          bank_count = 0;
  int          bank_order [MaxBanks];
  int          bank_capacity [MaxBanks];
  int          bank_matrices [MaxBanks];
  int          bank_value_base [MaxBanks];
  int          bank_beat_base [MaxBanks];
  int          bank_beats [MaxBanks];
  int          matrix_sequence [MaxBanks][8];
  int          matrix_malformed [MaxBanks][8];
  int          idle_before [MaxBanks];
  int          reset_mode [MaxBanks];
  int          reset_delay [MaxBanks];
  int          reset_hold [MaxBanks];
  logic [31:0] values [$];
  logic [127:0] beat_data [$];
  logic [7:0]  beat_user [$];
  logic        beat_last [$];
  logic        beat_bank_last [$];

  task automatic read_cases(input string path);
    int file;
    int n;
    int capacity;
    int count;
    int code;
    int seq_number;
    int malformed;
    int total;
    logic [31:0] value;
    logic [127:0] data;
    int user;
    int last;
    int bank_last;
    int hold;
    for (int bank = 0; bank < MaxBanks; bank++) begin
      idle_before[bank] = -1;
      reset_mode[bank]  = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      code = $fscanf(file, "%d %d %d", n, capacity, count);
      if (code != 3 || n == 0) begin
        break;
      end

      // markers before the next bank: idle lane, reset
      if (n == 254) begin
        idle_before[bank_count] = capacity;
        continue;
      end
      if (n == 255) begin
        code = $fscanf(file, "%d", hold);
        reset_mode[bank_count]  = capacity;
        reset_delay[bank_count] = count;
        reset_hold[bank_count]  = hold;
        continue;
      end

      bank_order[bank_count]      = n;
      bank_capacity[bank_count]   = capacity;
      bank_matrices[bank_count]   = count;
      bank_value_base[bank_count] = values.size();
      for (int slot = 0; slot < count; slot++) begin
        code = $fscanf(file, "%h %d", seq_number, malformed);
        matrix_sequence[bank_count][slot]  = seq_number;
        matrix_malformed[bank_count][slot] = malformed;
        for (int index = 0; index < n * n; index++) begin
          code = $fscanf(file, "%h", value);
          values.push_back(value);
        end
      end
      code = $fscanf(file, "%d", total);
      bank_beat_base[bank_count] = beat_data.size();
      bank_beats[bank_count]     = total;
      for (int index = 0; index < total; index++) begin
        code = $fscanf(file, "%h %h %d %d", data, user, last, bank_last);
        beat_data.push_back(data);
        beat_user.push_back(user[7:0]);
        beat_last.push_back(last != 0);
        beat_bank_last.push_back(bank_last != 0);
      end
      bank_count++;
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Reciprocal, correctly rounded, flushed
  // --------------------------------------------------------------------------

  function automatic logic [31:0] reciprocal(input logic [31:0] x);
    logic [7:0]  exponent;
    logic [23:0] mant;
    logic [49:0] quotient;
    logic [49:0] remainder;
    logic [24:0] rounded;
    int          biased;
    exponent = x[30:23];
    if (exponent == 8'hFF && x[22:0] != 0) begin
      return 32'h7FC0_0000;
    end
    if (exponent == 8'hFF) begin
      return {x[31], 31'd0};
    end
    if (exponent == 8'h00) begin
      return {x[31], 8'hFF, 23'd0};
    end
    mant = {1'b1, x[22:0]};
    if (x[22:0] == 0) begin
      biased = 254 - int'(exponent);
      if (biased <= 0) begin
        return {x[31], 31'd0};
      end
      return {x[31], 8'(biased), 23'd0};
    end
    quotient  = (50'd1 << 48) / {26'd0, mant};
    remainder = (50'd1 << 48) % {26'd0, mant};
    rounded   = {1'b0, quotient[24:1]};
    if (quotient[0] && (remainder != 0 || quotient[1])) begin
      rounded = rounded + 25'd1;
    end
    biased = 253 - int'(exponent);
    if (rounded[24]) begin
      rounded = rounded >> 1;
      biased  = biased + 1;
    end
    if (biased <= 0) begin
      return {x[31], 31'd0};
    end
    return {x[31], 8'(biased), rounded[22:0]};
  endfunction

  int recip_latency = 12;
  int recip_jitter = 0;
  int outstanding = 0;
  int recip_errors = 0;
  logic [31:0] recip_queue [$];
  longint      recip_due [$];
  longint      last_due = 0;

  // The shared unit registers rst_n like the lane, so it drops its queue in
  // the same cycles.
  always @(posedge clk) begin
    longint due;
    rcp_resp_valid <= 1'b0;
    if (!u_lane.reset_q) begin
      recip_queue.delete();
      recip_due.delete();
      outstanding = 0;
      last_due    = 0;
    end else if (rcp_req_valid) begin
      due = cycle + recip_latency + $urandom_range(recip_jitter, 0);
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      recip_queue.push_back(reciprocal(rcp_req_value));
      recip_due.push_back(due);
      outstanding++;
      if (outstanding > 2) begin
        recip_errors++;
        $display("ERROR cycle %0d: %0d reciprocal requests outstanding", cycle, outstanding);
      end
    end
    if (u_lane.reset_q && recip_due.size() != 0 && recip_due[0] <= cycle + 1) begin
      rcp_resp_valid <= 1'b1;
      rcp_resp_value <= recip_queue.pop_front();
      void'(recip_due.pop_front());
      outstanding--;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress: bank writes, records and close
  // --------------------------------------------------------------------------

  int free_banks = 2;
  int gap_percent = 0;
  int grant_queue [$];
  longint close_cycle [MaxBanks];

  // Set from a reset until the sequence reaches the next segment, so that
  // the rest of the interrupted segment is never sent.
  bit dropping = 0;

  // +inject_unknown sends the 30th message with an unknown valid
  bit inject_unknown = 0;
  int sends = 0;

  always @(posedge clk) begin
    if (freed && u_lane.reset_q) begin
      free_banks++;
    end
  end

  // The sequence drives the bus and rst_n on falling edges only, so that
  // every simulator samples them at the next rising edge.
  task automatic send(input logic [1:0] op, input logic [7:0] addr, input logic [10:0] aux,
                      input logic [127:0] data);
    while ($urandom_range(99, 0) < gap_percent && !dropping) begin
      @(negedge clk);
    end
    if (dropping) begin
      return;
    end
    sends++;
    ibus_valid <= inject_unknown && sends == 30 ? 1'bx : 1'b1;
    ibus_lane  <= 3'(LANE);
    ibus_op    <= op;
    ibus_addr  <= addr;
    ibus_aux   <= aux;
    ibus_data  <= data;
    @(negedge clk);
    ibus_valid <= 1'b0;
  endtask

  // a message for another lane passes by between banks
  task automatic send_other;
    ibus_valid <= 1'b1;
    ibus_lane  <= 3'(LANE + 1);
    ibus_op    <= 2'd0;
    ibus_addr  <= 8'h00;
    ibus_aux   <= '0;
    ibus_data  <= {4{32'hDEAD_BEEF}};
    @(negedge clk);
    ibus_valid <= 1'b0;
  endtask

  task automatic load_bank(input int bank);
    int n;
    int words;
    int stride;
    int base;
    logic [127:0] word;
    n      = bank_order[bank];
    words  = (n + 3) / 4;
    stride = 1;
    while (stride < words) begin
      stride = stride * 2;
    end
    base = bank_value_base[bank];
    for (int slot = 0; slot < bank_matrices[bank]; slot++) begin
      for (int row = 0; row < n; row++) begin
        for (int w = 0; w < words; w++) begin
          word = '0;
          for (int e = 0; e < 4; e++) begin
            if (4 * w + e < n) begin
              word[32*e +: 32] = values[base + (slot * n + row) * n + 4 * w + e];
            end
          end
          send(2'd0, 8'((slot * n + row) * stride + w), {6'(slot * n + row), 5'(row)}, word);
        end
      end
      send(2'd1, 8'(slot), '0, {111'd0, 1'(matrix_malformed[bank][slot]),
                                16'(matrix_sequence[bank][slot])});
    end
    send(2'd2, '0, '0, {114'd0, 4'(bank_capacity[bank]), 4'(bank_matrices[bank]), 6'(n)});
  endtask

  // --------------------------------------------------------------------------
  // Egress: one grant per bank, in closing order
  // --------------------------------------------------------------------------

  int ready_percent = 100;
  int drain_open = 0;

  always @(posedge clk) begin
    drain_grant <= 1'b0;
    if (u_lane.reset_q && drain_open == 0 && grant_queue.size() != 0) begin
      void'(grant_queue.pop_front());
      drain_grant <= 1'b1;
      drain_open = 1;
    end
    if (ebus_out_valid && ebus_out_ready && ebus_out_bank_last) begin
      drain_open = 0;
    end
    ebus_out_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // --------------------------------------------------------------------------
  // Upstream beats passing through the egress tap
  // --------------------------------------------------------------------------

  // Foreign beats carry user 8'hFF and a running count, so that the check
  // can tell them from the lane's own beats and see each exactly once.
  int upstream_percent = 0;
  int upstream_sent = 0;
  int upstream_seen = 0;

  always @(posedge clk) begin
    if (ebus_in_valid && ebus_in_ready) begin
      upstream_sent++;
      ebus_in_valid <= 1'b0;
    end
    if (rst_n && (!ebus_in_valid || ebus_in_ready) && $urandom_range(99, 0) < upstream_percent) begin
      ebus_in_valid     <= 1'b1;
      ebus_in_data      <= 128'(upstream_sent);
      ebus_in_user      <= 8'hFF;
      ebus_in_last      <= 1'b0;
      ebus_in_bank_last <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

  int beat_index = 0;
  int beat_errors = 0;
  int banks_done = 0;
  longint bank_last_cycle [MaxBanks];
  bit in_reset = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      // beats of dropped banks are not checked
    end else if (ebus_out_valid && ebus_out_ready && ebus_out_user == 8'hFF) begin
      if (ebus_out_data != 128'(upstream_seen)) begin
        beat_errors++;
        $display("ERROR cycle %0d: upstream beat %0d, expected %0d", cycle, ebus_out_data,
                 upstream_seen);
      end
      upstream_seen++;
    end else if (ebus_out_valid && ebus_out_ready) begin
      if (beat_index >= beat_data.size()) begin
        beat_errors++;
        $display("ERROR cycle %0d: unexpected beat %h", cycle, ebus_out_data);
      end else begin
        if (ebus_out_data !== beat_data[beat_index] || ebus_out_user !== beat_user[beat_index]
            || ebus_out_last !== beat_last[beat_index]
            || ebus_out_bank_last !== beat_bank_last[beat_index]) begin
          beat_errors++;
          if (beat_errors <= 20) begin
            $display("ERROR cycle %0d bank %0d beat %0d: got %h %h %b %b, expected %h %h %b %b",
                     cycle, banks_done, beat_index - bank_beat_base[banks_done],
                     ebus_out_data, ebus_out_user, ebus_out_last, ebus_out_bank_last,
                     beat_data[beat_index], beat_user[beat_index], beat_last[beat_index],
                     beat_bank_last[beat_index]);
          end
        end
        if (ebus_out_bank_last) begin
          bank_last_cycle[banks_done] = cycle;
          banks_done++;
        end
        beat_index++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Factoring time per bank
  // --------------------------------------------------------------------------

  // The schedule depends only on the order and the slot capacity, so every
  // bank of one order and capacity must take the same time, whatever ran
  // before it. The lane's load table holds that time plus two for a full
  // bank at the default reciprocal latency.
  int     factor_index = 0;
  longint factor_begin = 0;
  int     factor_order = 0;
  int     factor_capacity = 0;
  int     factor_expected = 0;
  longint factor_cycles [MaxBanks];
  int     schedule_time [int];
  int     schedule_bank [int];
  int     schedule_count [int];
  int     schedule_errors = 0;
  int     busy_peak = 0;

  function automatic int full_slots(input int n);
    int words;
    int stride;
    words  = (n + 3) / 4;
    stride = 1;
    while (stride < words) begin
      stride = stride * 2;
    end
    return 256 / (stride * n) < 8 ? 256 / (stride * n) : 8;
  endfunction

  always @(posedge clk) begin
    int key;
    int taken;
    if (u_lane.reset_q && u_lane.factor_start) begin
      factor_begin    = cycle;
      factor_order    = int'(u_lane.bank_order[u_lane.factor_bank]);
      factor_capacity = int'(u_lane.bank_capacity[u_lane.factor_bank]);
      factor_expected = int'(u_lane.bank_expected[u_lane.factor_bank]);
    end
    if (u_lane.reset_q && u_lane.factor_done) begin
      taken = int'(cycle - factor_begin);
      factor_cycles[factor_index] = taken;
      key = factor_order * 16 + factor_capacity;
      if (recip_jitter == 0) begin
        if (!schedule_time.exists(key)) begin
          schedule_time[key]  = taken;
          schedule_bank[key]  = factor_index;
          schedule_count[key] = 1;
        end else begin
          schedule_count[key]++;
          if (schedule_time[key] != taken) begin
            schedule_errors++;
            $display("ERROR cycle %0d: bank %0d order %0d capacity %0d factored in %0d cycles, bank %0d in %0d",
                     cycle, factor_index, factor_order, factor_capacity, taken, schedule_bank[key],
                     schedule_time[key]);
          end
        end
        if (recip_latency == 12 && factor_capacity == full_slots(factor_order)
            && taken + 2 != factor_expected) begin
          schedule_errors++;
          $display("ERROR cycle %0d: bank %0d order %0d factored in %0d cycles, load table %0d",
                   cycle, factor_index, factor_order, taken, factor_expected);
        end
      end
      factor_index++;
    end
    if (rst_n && int'(busy_cycles) > busy_peak) begin
      busy_peak = int'(busy_cycles);
    end
  end

  // --------------------------------------------------------------------------
  // No bank access for an empty slot
  // --------------------------------------------------------------------------

  // A slot without a matrix keeps its place in the factoring schedule but
  // makes no access to its bank. Slots fill from 0, so every address that
  // the factored bank's macro sees must lie in a row below matrices x n.
  int     empty_slot_errors = 0;
  longint slot_accesses = 0;
  bit     slot_watch = 0;
  int     loaded_rows = 0;
  int     access_stride = 1;

  function automatic int row_stride(input int n);
    int stride;
    stride = 1;
    while (stride < (n + 3) / 4) begin
      stride = stride * 2;
    end
    return stride;
  endfunction

  always @(posedge clk) begin
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;
    int         row;
    if (!u_lane.reset_q) begin
      slot_watch = 0;
    end else if (u_lane.factor_start) begin
      slot_watch    = 1;
      loaded_rows   = bank_matrices[factor_index] * bank_order[factor_index];
      access_stride = row_stride(bank_order[factor_index]);
    end else if (u_lane.factor_done) begin
      slot_watch = 0;
    end

    if (u_lane.factor_bank) begin
      macro_ce   = u_lane.g_bank[1].u_bank.u_sram.u_macro.ce_in;
      macro_we   = u_lane.g_bank[1].u_bank.u_sram.u_macro.we_in;
      macro_addr = u_lane.g_bank[1].u_bank.u_sram.u_macro.addr_in;
    end else begin
      macro_ce   = u_lane.g_bank[0].u_bank.u_sram.u_macro.ce_in;
      macro_we   = u_lane.g_bank[0].u_bank.u_sram.u_macro.we_in;
      macro_addr = u_lane.g_bank[0].u_bank.u_sram.u_macro.addr_in;
    end

    if (slot_watch && macro_ce === 1'b1) begin
      slot_accesses++;
      row = int'(macro_addr) / access_stride;
      if (row >= loaded_rows) begin
        empty_slot_errors++;
        if (empty_slot_errors <= 5) begin
          $display("ERROR cycle %0d: bank %0d %s at address %0d, row %0d of slot %0d, which holds no matrix (order %0d, %0d matrices)",
                   cycle, factor_index, macro_we ? "write" : "read", macro_addr, row,
                   row / bank_order[factor_index], bank_order[factor_index],
                   bank_matrices[factor_index]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // No unknown control after reset (four-state simulators)
  // --------------------------------------------------------------------------

  int  unknown_errors = 0;
  bit  reset_seen = 0;

  always @(posedge clk) begin
    if (rst_n && cycle > 8) begin
      reset_seen = 1;
    end
    if (reset_seen) begin
      if ($isunknown({ibus_out_valid, freed, busy_cycles, rcp_req_valid, ebus_in_ready,
                      ebus_out_valid, busy, u_lane.bank_state[0], u_lane.bank_state[1],
                      u_lane.g_bank[0].ce, u_lane.g_bank[1].ce, u_lane.lane_clk,
                      u_lane.factor_active, u_lane.drain_active, u_lane.u_factor.rd_desc.kind,
                      u_lane.u_factor.ld_desc.kind, u_lane.u_factor.searching,
                      u_lane.u_factor.pv_waiting, u_lane.u_factor.pv_loading})
          || (ebus_out_valid && $isunknown({ebus_out_user, ebus_out_last, ebus_out_bank_last}))
          || (u_lane.g_bank[0].ce && $isunknown({u_lane.g_bank[0].we, u_lane.g_bank[0].addr}))
          || (u_lane.g_bank[1].ce && $isunknown({u_lane.g_bank[1].we, u_lane.g_bank[1].addr}))) begin
        unknown_errors++;
        if (unknown_errors <= 5) begin
          $display("ERROR cycle %0d: unknown control value in the lane", cycle);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane reset in mid-traffic
  // --------------------------------------------------------------------------

  // While reset_q is low the tap neither accepts nor offers a beat, and from
  // the next cycle on the lane makes no request and frees no bank.
  int  reset_errors = 0;
  int  resets_done = 0;
  logic reset_q_last = 1'b0;
  realtime reset_end_time = 0;
  int  watch_bank = 0;

  always @(posedge clk) begin
    reset_q_last <= u_lane.reset_q;
    if (!u_lane.reset_q && (ebus_out_valid || ebus_in_ready)) begin
      reset_errors++;
      $display("ERROR cycle %0d: egress tap active during reset", cycle);
    end
    if (!u_lane.reset_q && !reset_q_last && (rcp_req_valid || freed || busy)) begin
      reset_errors++;
      $display("ERROR cycle %0d: lane active during reset", cycle);
    end
  end

  task automatic check_clean(input int first_bank);
    if (u_lane.bank_state[0] != 3'd0 || u_lane.bank_state[1] != 3'd0 || u_lane.load_bank
        || u_lane.factor_bank || u_lane.drain_bank || u_lane.grant_pending || u_lane.tap_valid
        || u_lane.record_present[0] != 8'd0 || u_lane.record_present[1] != 8'd0
        || u_lane.remaining != 16'd0 || u_lane.factor_active || u_lane.drain_active || u_lane.u_factor.searching
        || u_lane.u_factor.rd_desc.kind != 2'd0 || u_lane.u_factor.pv_waiting
        || u_lane.u_factor.pv_loading || u_lane.u_drain.gen_active || u_lane.own_valid
        || freed || busy || busy_cycles != 16'd0 || rcp_req_valid || ebus_out_valid
        || !ebus_in_ready) begin
      reset_errors++;
      $display("ERROR cycle %0d: lane not clean after reset, before bank %0d", cycle, first_bank);
      $display("  banks %0d %0d, load %0d factor %0d drain %0d, grant %0d tap %0d present %h %h",
               u_lane.bank_state[0], u_lane.bank_state[1], u_lane.load_bank, u_lane.factor_bank,
               u_lane.drain_bank, u_lane.grant_pending, u_lane.tap_valid, u_lane.record_present[0],
               u_lane.record_present[1]);
      $display("  factor %0d drain %0d search %0d rd %0d pivot %0d %0d gen %0d own %0d",
               u_lane.factor_active, u_lane.drain_active, u_lane.u_factor.searching,
               u_lane.u_factor.rd_desc.kind, u_lane.u_factor.pv_waiting,
               u_lane.u_factor.pv_loading, u_lane.u_drain.gen_active, u_lane.own_valid);
      $display("  freed %0d busy %0d busy_cycles %0d remaining %0d request %0d out %0d in_ready %0d",
               freed, busy, busy_cycles, u_lane.remaining, rcp_req_valid, ebus_out_valid, ebus_in_ready);
    end
  endtask

  // Waits for the lane state of MODE, then holds rst_n low for HOLD edges.
  // Work resumes at FIRST_BANK.
  task automatic reset_lane(input int first_bank, input int mode, input int delay, input int hold);
    bit hit;
    hit = 0;
    while (!hit) begin
      @(posedge clk);
      case (mode)
        1: hit = u_lane.factor_active && u_lane.drain_active;
        2: hit = u_lane.tap_write && u_lane.factor_active;
        3: hit = outstanding != 0 && u_lane.drain_active;
        default: hit = banks_done == first_bank && !busy
                       && !(u_lane.wake || u_lane.wake_q1 || u_lane.wake_q2);
      endcase
    end
    repeat (delay) @(posedge clk);
    @(negedge clk);
    $display("RESET cycle %0d: mode %0d, banks %b, factoring %0d, draining %0d, %0d reciprocals out",
             cycle, mode, {u_lane.bank_state[1], u_lane.bank_state[0]}, u_lane.factor_active,
             u_lane.drain_active, outstanding);
    dropping = 1;
    in_reset = 1;
    grant_queue.delete();
    drain_open = 0;
    rst_n <= 1'b0;
    repeat (hold) @(negedge clk);
    rst_n <= 1'b1;

    // first cycle after the reset ends
    @(negedge clk);
    check_clean(first_bank);
    free_banks     = 2;
    beat_index     = bank_beat_base[first_bank];
    banks_done     = first_bank;
    factor_index   = first_bank;
    upstream_seen  = upstream_sent;
    in_reset       = 0;
    reset_end_time = $realtime;
    resets_done++;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  // The longest bank factors in about 12,200 cycles, so a lane that moves
  // no beat for 100,000 cycles has stopped.
  longint last_progress = 0;

  always @(posedge clk) begin
    if (ebus_out_valid && ebus_out_ready || ibus_valid) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > 100000) begin
      $error("FAIL watchdog: no progress since cycle %0d, %0d of %0d banks drained",
             last_progress, banks_done, bank_count);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Event trace
  // --------------------------------------------------------------------------

  bit trace = 0;

  always @(posedge clk) begin
    if (trace) begin
      if (u_lane.tap_close) begin
        $display("TRACE %0d close bank %0d", cycle, u_lane.load_bank);
      end
      if (u_lane.factor_start) begin
        $display("TRACE %0d factor start bank %0d", cycle, u_lane.factor_bank);
      end
      if (u_lane.factor_done) begin
        $display("TRACE %0d factor done bank %0d", cycle, u_lane.factor_bank);
      end
      if (u_lane.drain_start) begin
        $display("TRACE %0d drain start bank %0d", cycle, u_lane.drain_bank);
      end
      if (freed) begin
        $display("TRACE %0d freed", cycle);
      end
      if (drain_grant) begin
        $display("TRACE %0d grant", cycle);
      end
      if (u_lane.u_factor.boundary && u_lane.u_factor.active) begin
        $display("SEQ %0d rd k%0d s%0d st%0d r%0d w%0d m%0d/%0d hold %0d | ld k%0d s%0d st%0d r%0d w%0d | head %0d alloc %0d resp %0d go %b busy %b",
                 cycle, u_lane.u_factor.rd_desc.kind, u_lane.u_factor.rd_desc.slot,
                 u_lane.u_factor.rd_desc.step, u_lane.u_factor.rd_desc.row,
                 u_lane.u_factor.rd_desc.word, u_lane.u_factor.rd_desc.m_valid,
                 u_lane.u_factor.rd_desc.m_new, u_lane.u_factor.hold,
                 u_lane.u_factor.ld_desc.kind, u_lane.u_factor.ld_desc.slot,
                 u_lane.u_factor.ld_desc.step, u_lane.u_factor.ld_desc.row,
                 u_lane.u_factor.ld_desc.word, u_lane.u_factor.head_ptr,
                 u_lane.u_factor.alloc_ptr, u_lane.u_factor.resp_ptr,
                 u_lane.u_factor.buffer_go, u_lane.u_factor.buffer_busy);
      end
      if (u_lane.u_factor.pivot_done) begin
        $display("PIV %0d slot %0d target %0d row %0d value %h", cycle,
                 u_lane.u_factor.fin_slot, u_lane.u_factor.fin_target,
                 u_lane.u_factor.pivot_row, u_lane.u_factor.pivot_value);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string path;
    int    timeout;
    int    ok;
    longint interval;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file");
    end
    ok = $value$plusargs("ready=%d", ready_percent);
    ok = $value$plusargs("gap=%d", gap_percent);
    ok = $value$plusargs("recip_latency=%d", recip_latency);
    ok = $value$plusargs("recip_jitter=%d", recip_jitter);
    ok = $value$plusargs("upstream=%d", upstream_percent);
    trace = $test$plusargs("trace");
    inject_unknown = $test$plusargs("inject_unknown");
    read_cases(path);
    $display("cases %s: %0d banks, %0d beats", path, bank_count, beat_data.size());

    for (int bank = 0; bank < MaxBanks; bank++) begin
      factor_cycles[bank]   = -1;
      bank_last_cycle[bank] = -1;
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int bank = 0; bank < bank_count; bank++) begin
      // The first write after a reset goes out in the first cycle after
      // the reset ends.
      if (reset_mode[bank] != 0) begin
        wait (reset_end_time != 0);
        if ($realtime != reset_end_time) begin
          reset_errors++;
          $display("ERROR: bank %0d not sent in the first cycle after the reset", bank);
        end
        reset_end_time = 0;
        dropping       = 0;
      end
      if (dropping) begin
        continue;
      end

      // segment start: arm the reset that ends it
      if (bank == 0 || reset_mode[bank] != 0) begin
        for (int next = bank + 1; next < bank_count; next++) begin
          if (reset_mode[next] != 0) begin
            watch_bank = next;
            fork
              reset_lane(watch_bank, reset_mode[watch_bank], reset_delay[watch_bank],
                         reset_hold[watch_bank]);
            join_none
            break;
          end
        end
      end

      if (idle_before[bank] >= 0) begin
        while (banks_done != bank || busy || u_lane.wake || u_lane.wake_q1 || u_lane.wake_q2) begin
          @(negedge clk);
        end
        repeat (idle_before[bank]) @(negedge clk);
      end

      while (free_banks == 0 && !dropping) begin
        @(negedge clk);
      end
      if (dropping) begin
        continue;
      end
      free_banks--;
      load_bank(bank);
      if (!dropping) begin
        close_cycle[bank] = cycle;
        grant_queue.push_back(bank);
        send_other();
      end
    end

    timeout = 0;
    while (banks_done < bank_count && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);

    for (int bank = 0; bank < bank_count; bank++) begin
      if (bank == 0 || bank_last_cycle[bank] < 0 || bank_last_cycle[bank - 1] < 0) begin
        interval = 0;
      end else begin
        interval = bank_last_cycle[bank] - bank_last_cycle[bank - 1];
      end
      if (factor_cycles[bank] < 0) begin
        $display("BANK %0d order %0d capacity %0d matrices %0d dropped by reset", bank,
                 bank_order[bank], bank_capacity[bank], bank_matrices[bank]);
      end else begin
        $display("BANK %0d order %0d capacity %0d matrices %0d factor %0d drained_after %0d",
                 bank, bank_order[bank], bank_capacity[bank], bank_matrices[bank],
                 factor_cycles[bank], interval);
      end
    end
    foreach (schedule_time[key]) begin
      $display("SCHEDULE order %0d capacity %0d factor %0d in %0d banks", key / 16, key % 16,
               schedule_time[key], schedule_count[key]);
    end
    $display("busy_cycles peak %0d", busy_peak);
    upstream_percent = 0;
    repeat (20) @(posedge clk);
    if (upstream_seen != upstream_sent) begin
      $display("ERROR: %0d upstream beats sent, %0d seen", upstream_sent, upstream_seen);
      beat_errors++;
    end
    if (banks_done != bank_count) begin
      $display("ERROR: %0d of %0d banks drained", banks_done, bank_count);
      $display("STATE rd kind %0d slot %0d step %0d row %0d word %0d; ld kind %0d; pv wait %0d load %0d slot %0d step %0d; known %b busy %b go %b; alloc %0d req %0d resp %0d head %0d; searching %0d",
               u_lane.u_factor.rd_desc.kind, u_lane.u_factor.rd_desc.slot, u_lane.u_factor.rd_desc.step,
               u_lane.u_factor.rd_desc.row, u_lane.u_factor.rd_desc.word, u_lane.u_factor.ld_desc.kind,
               u_lane.u_factor.pv_waiting, u_lane.u_factor.pv_loading, u_lane.u_factor.pv_slot,
               u_lane.u_factor.pv_step, u_lane.u_factor.known, u_lane.u_factor.buffer_busy,
               u_lane.u_factor.buffer_go, u_lane.u_factor.alloc_ptr, u_lane.u_factor.req_ptr,
               u_lane.u_factor.resp_ptr, u_lane.u_factor.head_ptr, u_lane.u_factor.searching);
    end
    if (busy || u_lane.bank_state[0] != 3'd0 || u_lane.bank_state[1] != 3'd0) begin
      $display("ERROR: lane not idle at the end");
      beat_errors++;
    end
    $display("bank accesses while factoring: %0d, %0d in slots without a matrix", slot_accesses,
             empty_slot_errors);
    if (beat_errors == 0 && recip_errors == 0 && unknown_errors == 0 && schedule_errors == 0
        && reset_errors == 0 && empty_slot_errors == 0 && banks_done == bank_count
        && beat_index == beat_data.size()) begin
      $display("PASS %0d banks, %0d beats, %0d upstream beats, %0d resets", bank_count, beat_index,
               upstream_seen, resets_done);
    end else begin
      $error("FAIL %0d beat errors, %0d reciprocal errors, %0d unknown, %0d schedule, %0d reset, %0d empty slot",
             beat_errors, recip_errors, unknown_errors, schedule_errors, reset_errors, empty_slot_errors);
    end
    $finish;
  end

endmodule
