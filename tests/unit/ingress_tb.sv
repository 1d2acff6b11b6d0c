// ----------------------------------------------------------------------------
// ingress_tb.sv  Unit testbench of the stream ingress
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ingress_tb;

  parameter int LANES = 3;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_META  = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [127:0]          in_tdata = '0;
  logic [7:0]            in_tuser = '0;
  logic                  in_tlast = 1'b0;
  logic                  in_tvalid = 1'b0;
  logic                  in_tready;
  logic                  ibus_valid;
  logic [2:0]            ibus_lane;
  logic [1:0]            ibus_op;
  logic [7:0]            ibus_addr;
  logic [10:0]           ibus_aux;
  logic [127:0]          ibus_data;
  logic [LANES-1:0]      lane_freed = '0;
  logic [LANES*16-1:0]   lane_busy_cycles = '0;
  logic                  order_push;
  logic [2:0]            order_lane;
  logic [15:0]           cfg_idle_timeout = 16'd0;
  logic [3:0]            cfg_slot_limit = 4'd0;
  logic [LANES-1:0]      cfg_lane_enable = '1;
  logic [31:0]           count_matrices;
  logic [31:0]           count_malformed;
  logic [31:0]           count_timeout_closes;
  logic                  busy;

  always #0.5 clk = ~clk;

  lu_ingress #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .scan_en              (1'b0),
    .rst_n                (rst_n),
    .in_tdata             (in_tdata),
    .in_tuser             (in_tuser),
    .in_tlast             (in_tlast),
    .in_tvalid            (in_tvalid),
    .in_tready            (in_tready),
    .ibus_valid           (ibus_valid),
    .ibus_lane            (ibus_lane),
    .ibus_op              (ibus_op),
    .ibus_addr            (ibus_addr),
    .ibus_aux             (ibus_aux),
    .ibus_data            (ibus_data),
    .lane_freed           (lane_freed),
    .lane_busy_cycles     (lane_busy_cycles),
    .order_push           (order_push),
    .order_lane           (order_lane),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_slot_limit       (cfg_slot_limit),
    .cfg_lane_enable      (cfg_lane_enable),
    .count_matrices       (count_matrices),
    .count_malformed      (count_malformed),
    .count_timeout_closes (count_timeout_closes),
    .busy                 (busy)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
    int           gap;
    bit           may_wait;
  } beat_t;

  typedef struct {
    logic [1:0]   op;
    logic [7:0]   addr;
    logic [10:0]  aux;
    logic [127:0] data;
  } message_t;

  beat_t    beats[$];
  message_t expected[$];
  int       expected_lanes[$];

  int errors = 0;
  int cycle = 0;
  int valid_percent = 100;
  int free_delay = 40;
  int ready_low_cycles = 0;
  int beats_accepted = 0;
  int last_close_cycle = 0;
  int last_meta_cycle = 0;
  int closes_seen = 0;

  // model of the bank being filled
  bit model_open = 0;
  int model_order = 0;
  int model_count = 0;
  int model_capacity = 0;
  int model_rows = 0;
  int model_sequence = 0;
  int model_malformed = 0;
  int model_timeouts = 0;

  // Monitor's view of the lanes. The queue arrays are sized for the 3-bit
  // lane index rather than LANES, because Verilator loses pushes through a
  // variable index into an array whose size is not a power of two.
  bit monitor_open = 0;
  int monitor_lane = 0;
  int lane_free[LANES];
  int free_time[8][$];

  // set by a timeout close that the next matrix may meet at its first beat
  bit timeout_pending = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  function automatic int clamp_order(input int raw);
    if (raw < 4) begin
      return 4;
    end
    if (raw > 32) begin
      return 32;
    end
    return raw;
  endfunction

  function automatic int slots_of(input int order);
    int stride;
    int slots;
    stride = 1;
    while (stride < (order + 3) / 4) begin
      stride = stride * 2;
    end
    slots = 256 / (stride * order);
    return (slots > 8) ? 8 : slots;
  endfunction

  function automatic int stride_log2_of(input int order);
    if (order <= 4) begin
      return 0;
    end
    if (order <= 8) begin
      return 1;
    end
    if (order <= 16) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic logic [31:0] random_element();
    logic [31:0] value;
    int kind;
    value = $urandom;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      value[30:23] = 8'd0;
    end
    if (kind == 1) begin
      value[30:0] = 31'd0;
    end
    if (kind == 2) begin
      value[30:23] = 8'hff;
    end
    return value;
  endfunction

  function automatic logic [127:0] stored_word(input logic [127:0] word, input int beat, input int order);
    logic [127:0] result;
    for (int element = 0; element < 4; element++) begin
      logic [31:0] value;
      value = word[element*32 +: 32];
      if (value[30:23] == 8'd0) begin
        value = {value[31], 31'd0};
      end
      if (beat * 4 + element >= order) begin
        value = 32'd0;
      end
      result[element*32 +: 32] = value;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected messages
  // ---------------------------------------------------------------------------

  task automatic expect_message(input logic [1:0] op, input int addr, input int aux, input logic [127:0] data);
    message_t message;
    message.op   = op;
    message.addr = 8'(addr);
    message.aux  = 11'(aux);
    message.data = data;
    expected.push_back(message);
  endtask

  task automatic expect_close();
    expect_message(OP_CLOSE, 0, 0, 128'({4'(model_capacity), 4'(model_count), 6'(model_order)}));
    model_open = 0;
  endtask

  // Queue one matrix. sent_beats of -1 sends the expected number; fewer
  // gives an early TLAST, more a late one. gap_at puts a gap of gap_length
  // idle cycles before that beat.
  task automatic send_matrix(input int raw_order, input bit batch_end, input int sent_beats = -1,
                             input int gap_at = -1, input int gap_length = 0);
    int order;
    int words;
    int total;
    int stride_log2;
    bit malformed;
    bit may_wait;
    logic [127:0] words_sent[$];

    order = clamp_order(raw_order);
    words = (order + 3) / 4;
    total = order * words;
    if (sent_beats < 0) begin
      sent_beats = total;
    end
    malformed       = (raw_order != order) || (sent_beats != total);
    may_wait        = (model_open && order != model_order) || timeout_pending;
    timeout_pending = 0;

    for (int index = 0; index < sent_beats; index++) begin
      beat_t beat;
      for (int element = 0; element < 4; element++) begin
        beat.data[element*32 +: 32] = random_element();
      end
      beat.user = 8'h00;
      if (index == 0) begin
        beat.user = {$urandom_range(0, 1) == 1, batch_end, 6'(raw_order)};
      end else begin
        beat.user = 8'($urandom);
      end
      beat.last     = index == sent_beats - 1;
      beat.gap      = (index == gap_at) ? gap_length : 0;
      beat.may_wait = index == 0 && may_wait;
      beats.push_back(beat);
      words_sent.push_back(beat.data);
    end

    if (model_open && order != model_order) begin
      expect_close();
    end
    if (!model_open) begin
      model_open     = 1;
      model_order    = order;
      model_count    = 0;
      model_rows     = 0;
      model_capacity = slots_of(order);
      if (cfg_slot_limit != 0 && cfg_slot_limit < model_capacity) begin
        model_capacity = cfg_slot_limit;
      end
    end

    stride_log2 = stride_log2_of(order);
    for (int row = 0; row < order; row++) begin
      for (int word = 0; word < words; word++) begin
        int index;
        logic [127:0] data;
        index = row * words + word;
        data = (index < sent_beats) ? stored_word(words_sent[index], word, order) : '0;
        expect_message(OP_WRITE, (model_rows << stride_log2) + word, (model_rows << 5) | row, data);
      end
      model_rows++;
    end
    expect_message(OP_META, model_count, 0, 128'({malformed, 16'(model_sequence)}));
    model_sequence++;
    model_count++;
    if (malformed) begin
      model_malformed++;
    end
    if (model_count == model_capacity || batch_end) begin
      expect_close();
    end
  endtask

  task automatic expect_timeout_close();
    expect_close();
    model_timeouts++;
    timeout_pending = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------

  bit fired = 0;
  int gap_left = 0;
  int sync_count = -1;
  bit gap_taken = 0;

  // Inside a matrix in_tready stays high. Only a matrix whose first beat
  // meets an order change or a timeout close may stop it, once, after at
  // most three beats, and for at most four cycles while a bank is free.
  bit inside_matrix = 0;
  bit matrix_may_wait = 0;
  int matrix_beats = 0;
  bit matrix_stopped = 0;
  bit matrix_resumed = 0;
  int stop_free_cycles = 0;
  int matrix_stops = 0;
  int no_free_recent = 0;
  bit in_may_wait = 0;

  always @(posedge clk) begin
    bit any_free;
    any_free = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_free[lane] > 0 && (cfg_lane_enable == 0 || cfg_lane_enable[lane])) begin
        any_free = 1;
      end
    end
    no_free_recent = any_free ? ((no_free_recent > 0) ? no_free_recent - 1 : 0) : 8;
    if (rst_n && dut.reset_q && inside_matrix) begin
      if (!in_tready) begin
        if (!matrix_may_wait) begin
          fail("in_tready low inside a matrix");
        end else if (matrix_resumed) begin
          fail("in_tready low a second time inside a matrix");
        end else begin
          if (!matrix_stopped) begin
            matrix_stops++;
            if (matrix_beats > 3) begin
              fail($sformatf("in_tready low after %0d beats of a matrix", matrix_beats));
            end
          end
          matrix_stopped = 1;
          if (no_free_recent == 0) begin
            stop_free_cycles++;
          end
          if (stop_free_cycles == 5) begin
            fail("in_tready low inside a matrix for more than four cycles with a bank free");
          end
        end
      end else if (matrix_stopped) begin
        matrix_resumed = 1;
      end
    end
    if (!rst_n) begin
      inside_matrix = 0;
    end else if (in_tvalid && in_tready) begin
      if (!inside_matrix) begin
        matrix_may_wait  = in_may_wait;
        matrix_beats     = 0;
        matrix_stopped   = 0;
        matrix_resumed   = 0;
        stop_free_cycles = 0;
      end
      matrix_beats++;
      inside_matrix = !in_tlast;
    end
  end

  always @(posedge clk) begin
    cycle++;
    fired <= in_tvalid && in_tready;
    if (rst_n && !in_tready) begin
      ready_low_cycles++;
    end
    if (in_tvalid && in_tready) begin
      beats_accepted++;
    end
  end

  always @(negedge clk) begin
    if (fired && beats.size() != 0) begin
      void'(beats.pop_front());
      gap_taken = 0;
    end
    if (in_tvalid && !fired) begin
      // hold the beat until it is taken
    end else if (beats.size() == 0) begin
      in_tvalid <= 1'b0;
    end else begin
      if (beats[0].gap > 0 && !gap_taken) begin
        gap_left  = beats[0].gap;
        gap_taken = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
        in_tvalid <= 1'b0;
      end else if (sync_count >= 0 && dut.idle_count_q != 16'(sync_count)) begin
        in_tvalid <= 1'b0;
      end else if ($urandom_range(1, 100) <= valid_percent) begin
        sync_count = -1;
        in_tvalid   <= 1'b1;
        in_tdata    <= beats[0].data;
        in_tuser    <= beats[0].user;
        in_tlast    <= beats[0].last;
        in_may_wait <= beats[0].may_wait;
      end else begin
        in_tvalid <= 1'b0;
        in_tdata  <= 128'($urandom);
        in_tlast  <= 1'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane model, frees a bank some time after it closed
  // ---------------------------------------------------------------------------

  // with model_busy set, a lane reports 1000 more busy cycles a few cycles
  // after its CLOSE and counts them down
  bit model_busy = 0;
  int report_time[8][$];
  int busy_report[LANES];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_busy) begin
        int value;
        value = int'(lane_busy_cycles[lane*16 +: 16]);
        if (value > 0) begin
          value--;
        end
        if (report_time[lane].size() != 0 && report_time[lane][0] <= cycle) begin
          void'(report_time[lane].pop_front());
          value += 1000;
        end
        lane_busy_cycles[lane*16 +: 16] <= 16'(value);
      end
      lane_freed[lane] <= 1'b0;
      if (free_time[lane].size() != 0 && free_time[lane][0] <= cycle) begin
        void'(free_time[lane].pop_front());
        lane_freed[lane] <= 1'b1;
        lane_free[lane]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && dut.reset_q && ibus_valid) begin
      message_t want;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected message op %0d addr %0d", ibus_op, ibus_addr));
      end else begin
        want = expected.pop_front();
        if (want.op !== ibus_op || want.addr !== ibus_addr || want.aux !== ibus_aux || want.data !== ibus_data) begin
          fail($sformatf("message op %0d addr %0h aux %0h data %h, expected op %0d addr %0h aux %0h data %h",
                         ibus_op, ibus_addr, ibus_aux, ibus_data, want.op, want.addr, want.aux, want.data));
        end
      end

      if (!monitor_open) begin
        bit enabled;
        if (ibus_op != OP_WRITE) begin
          fail("bank message with no bank open");
        end
        enabled = (cfg_lane_enable == 0) || cfg_lane_enable[ibus_lane];
        if (ibus_lane >= LANES || lane_free[ibus_lane] == 0 || !enabled) begin
          fail($sformatf("bank opened in lane %0d, which is not eligible", ibus_lane));
        end
        if (expected_lanes.size() != 0) begin
          int want_lane;
          want_lane = expected_lanes.pop_front();
          if (want_lane != ibus_lane) begin
            fail($sformatf("bank opened in lane %0d, expected lane %0d", ibus_lane, want_lane));
          end
        end
        monitor_open = 1;
        monitor_lane = ibus_lane;
        lane_free[ibus_lane]--;
      end else if (ibus_lane != monitor_lane) begin
        fail($sformatf("message to lane %0d inside a bank of lane %0d", ibus_lane, monitor_lane));
      end

      if (ibus_op == OP_META) begin
        last_meta_cycle = cycle;
      end
      if (ibus_op == OP_CLOSE) begin
        if (!order_push || order_lane != monitor_lane) begin
          fail("CLOSE without the matching order push");
        end
        monitor_open = 0;
        last_close_cycle = cycle;
        closes_seen++;
        free_time[monitor_lane].push_back(cycle + free_delay);
        if (model_busy) begin
          report_time[monitor_lane].push_back(cycle + 8);
        end
      end
    end
    if (rst_n && dut.reset_q && dut.fill_beat && in_tready) begin
      fail("in_tready high while an early TLAST is padded");
    end
    if (rst_n && dut.reset_q && order_push && !(ibus_valid && ibus_op == OP_CLOSE)) begin
      fail("order push without CLOSE");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited;
    waited = 0;
    while ((beats.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("stream not drained, %0d beats and %0d messages left", beats.size(), expected.size()));
      beats.delete();
      expected.delete();
    end
    wait_cycles(8);
    timeout_pending = 0;
  endtask

  task automatic check_counters();
    if (count_matrices != 32'(model_sequence) || count_malformed != 32'(model_malformed)
        || count_timeout_closes != 32'(model_timeouts)) begin
      fail($sformatf("counters %0d %0d %0d, expected %0d %0d %0d", count_matrices, count_malformed,
                     count_timeout_closes, model_sequence, model_malformed, model_timeouts));
    end
  endtask

  // The reports pass through busy_report, because an unpacked array
  // argument crashes the Verilator build of this bench.
  task automatic set_busy();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy_cycles[lane*16 +: 16] = 16'(busy_report[lane]);
    end
  endtask

  task automatic set_busy_all(input int cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy_cycles[lane*16 +: 16] = 16'(cycles);
    end
  endtask

  task automatic reset_model();
    beats.delete();
    expected.delete();
    expected_lanes.delete();
    model_open      = 0;
    model_sequence  = 0;
    model_malformed = 0;
    model_timeouts  = 0;
    monitor_open    = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = 2;
      free_time[lane].delete();
      report_time[lane].delete();
    end
  endtask

  // rst_n low for the given number of edges; checks in_tready around it
  task automatic pulse_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    reset_model();
    in_tvalid = 1'b0;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (in_tready !== 1'b0) begin
        fail("in_tready high while in reset");
      end
      if (edge_index == edges - 1) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      @(posedge clk);
      #0.1;
    end
    // first cycle after the reset ends
    if (in_tready !== 1'b1) begin
      fail("in_tready low in the first cycle after reset");
    end
    if (count_matrices != 0 || count_malformed != 0 || count_timeout_closes != 0 || ibus_valid) begin
      fail("state left after reset");
    end

    // Registers behind clock gates reload their reset values only through
    // the gate's enable. These few reach no port before they are loaded
    // anew, so they are read inside.
    if (dut.bank_lane_q != '0 || dut.bank_order_q != 6'd4 || dut.bank_last_row_q != 5'd3
        || dut.bank_last_beat_q != 3'd0 || dut.bank_stride_log2_q != 2'd0 || dut.bank_keep_q != 4'b1111
        || dut.bank_capacity_q != 4'd1 || dut.sequence_q != 16'd0 || dut.idle_count_q != 16'd0) begin
      fail("bank descriptor or count left after reset");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.pending_q[lane] != 16'd0) begin
        fail($sformatf("estimate of lane %0d left after reset", lane));
      end
    end
  endtask

  // give every lane back its two banks
  task automatic restore_banks();
    for (int lane = 0; lane < LANES; lane++) begin
      free_time[lane].delete();
      for (int bank = lane_free[lane]; bank < 2; bank++) begin
        free_time[lane].push_back(cycle + 3 + bank);
      end
    end
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // watchdog
  initial begin
    #1000000;
    $error("FAIL ingress_tb: watchdog after %0d cycles, %0d errors", cycle, errors);
    $finish;
  end

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    reset_model();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = 2;
    end
    repeat (3) @(negedge clk);
    if ($isunknown({in_tready, ibus_valid, ibus_lane, ibus_op, ibus_addr, ibus_aux, order_push, order_lane,
                       count_matrices, count_malformed, count_timeout_closes, busy})) begin
      fail("control output unknown after reset");
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // all orders, full rate
    $display("test: orders 4 to 32 at full rate");
    for (int order = 4; order <= 32; order++) begin
      int count;
      count = $urandom_range(1, 9);
      for (int index = 0; index < count; index++) begin
        send_matrix(order, index == count - 1 && $urandom_range(0, 1) == 1);
      end
    end
    send_matrix(7, 1);
    wait_drained();
    check_counters();
    $display("  beats %0d, in_tready low %0d cycles", beats_accepted, ready_low_cycles);

    // random gaps on in_tvalid
    $display("test: random valid gaps");
    valid_percent = 60;
    for (int index = 0; index < 60; index++) begin
      send_matrix($urandom_range(4, 20), $urandom_range(0, 5) == 0);
    end
    send_matrix(5, 1);
    wait_drained();
    check_counters();
    valid_percent = 100;

    // slot limit
    $display("test: slot limit");
    cfg_slot_limit = 4'd3;
    wait_cycles(4);
    for (int index = 0; index < 7; index++) begin
      send_matrix(8, 0);
    end
    send_matrix(8, 1);
    wait_drained();
    cfg_slot_limit = 4'd12;
    wait_cycles(4);
    for (int index = 0; index < 6; index++) begin
      send_matrix(12, 0);
    end
    send_matrix(12, 1);
    wait_drained();
    cfg_slot_limit = 4'd0;
    wait_cycles(4);
    check_counters();

    // order and TLAST errors
    $display("test: malformed matrices");
    send_matrix(0, 0);
    send_matrix(3, 0);
    send_matrix(4, 1);
    send_matrix(33, 0);
    send_matrix(63, 1);
    send_matrix(8, 0, 1);
    send_matrix(8, 0, 7);
    send_matrix(8, 0, 15);
    send_matrix(8, 1, 17);
    send_matrix(9, 0, 30);
    send_matrix(9, 0, 27 + 9);
    send_matrix(4, 0, 4 + 1);
    send_matrix(4, 1, 3);
    send_matrix(2, 0, 1);
    send_matrix(40, 1, 300);
    valid_percent = 50;
    for (int index = 0; index < 30; index++) begin
      int order;
      int total;
      order = $urandom_range(4, 16);
      total = order * ((order + 3) / 4);
      send_matrix(order, $urandom_range(0, 3) == 0, $urandom_range(1, total + 6));
    end
    send_matrix(4, 1);
    wait_drained();
    valid_percent = 100;
    check_counters();

    // idle timeout closes a partial batch
    $display("test: idle timeout");
    cfg_idle_timeout = 16'd20;
    wait_cycles(4);
    for (int index = 0; index < 3; index++) begin
      send_matrix(8, 0);
    end
    expect_timeout_close();
    wait_drained();
    if (last_close_cycle - last_meta_cycle < 20 || last_close_cycle - last_meta_cycle > 26) begin
      fail($sformatf("timeout close %0d cycles after the last matrix", last_close_cycle - last_meta_cycle));
    end
    $display("  close %0d cycles after the last META", last_close_cycle - last_meta_cycle);
    check_counters();

    // a first beat taken at the edge where the idle count reaches the
    // timeout joins the bank, one a cycle later finds it closed
    $display("test: timeout boundary");
    cfg_idle_timeout = 16'd20;
    wait_cycles(4);
    send_matrix(8, 0);
    wait_drained();
    sync_count = 20;
    send_matrix(8, 0);
    expect_timeout_close();
    wait_drained();
    send_matrix(8, 0);
    wait_drained();
    sync_count = 21;
    expect_timeout_close();
    send_matrix(8, 0);
    expect_timeout_close();
    wait_drained();
    check_counters();

    // timeout written while a bank is open
    $display("test: timeout written while a bank is open");
    cfg_idle_timeout = 16'd0;
    wait_cycles(4);
    for (int index = 0; index < 3; index++) begin
      send_matrix(8, 0);
    end
    wait_drained();
    closes_seen = 0;
    wait_cycles(400);
    if (closes_seen != 0 || !busy) begin
      fail("bank closed with the timeout disabled");
    end
    cfg_idle_timeout = 16'd1000;
    wait_cycles(100);
    if (closes_seen != 0) begin
      fail("bank closed before the new timeout");
    end
    cfg_idle_timeout = 16'd30;
    expect_timeout_close();
    wait_cycles(6);
    if (closes_seen != 1) begin
      fail("lowered timeout did not close the bank at once");
    end
    wait_drained();
    check_counters();

    // a gap inside a matrix longer than the timeout
    $display("test: gap inside a matrix");
    cfg_idle_timeout = 16'd10;
    wait_cycles(4);
    closes_seen = 0;
    send_matrix(16, 0);
    send_matrix(16, 0, -1, 20, 60);
    send_matrix(16, 0, -1, 63, 45);
    expect_timeout_close();
    wait_drained();
    if (closes_seen != 1 || last_close_cycle - last_meta_cycle > 16) begin
      fail("timeout close missing or late after a gap inside a matrix");
    end
    check_counters();

    // gaps between matrices shorter than the timeout
    cfg_idle_timeout = 16'd40;
    wait_cycles(4);
    closes_seen = 0;
    send_matrix(4, 0);
    send_matrix(4, 0, -1, 0, 30);
    send_matrix(4, 0, -1, 0, 35);
    expect_timeout_close();
    wait_drained();
    if (closes_seen != 1 || last_close_cycle - last_meta_cycle < 40) begin
      fail("bank closed by a gap shorter than the timeout");
    end
    check_counters();
    cfg_idle_timeout = 16'd0;
    wait_cycles(4);

    // lane choice by busy cycles, no lane frees: lane 0 reports the most,
    // so lanes 1 upwards fill first and lane 0 last
    $display("test: lane choice");
    free_delay = 1000000;
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      busy_report[lane] = (lane == 0) ? 100 * LANES : 100 * lane;
    end
    set_busy();
    wait_cycles(4);
    expected_lanes.delete();
    for (int lane = 1; lane <= LANES; lane++) begin
      expected_lanes.push_back(lane % LANES);
      expected_lanes.push_back(lane % LANES);
    end
    for (int bank = 0; bank < 2 * LANES; bank++) begin
      send_matrix(32, 1);
      wait_drained();
      wait_cycles(40);
    end
    if (expected_lanes.size() != 0) begin
      fail("lane choice sequence not finished");
    end
    // every bank is taken, so the next matrix must wait at its first beat
    beats_accepted = 0;
    send_matrix(8, 1);
    wait_cycles(100);
    if (in_tready || expected.size() == 0 || beats_accepted != 0) begin
      fail($sformatf("a matrix with no free bank was taken, %0d beats", beats_accepted));
    end
    expected_lanes = '{LANES - 1};
    free_time[LANES - 1].push_front(cycle);
    wait_drained();
    free_delay = 40;
    restore_banks();

    // an order change that finds no free bank after the CLOSE: the pins
    // stop within the skid buffer and no beat is lost
    $display("test: order change with no free bank");
    free_delay = 1000000;
    set_busy_all(0);
    wait_cycles(60);
    for (int bank = 0; bank < 2 * LANES - 1; bank++) begin
      send_matrix(32, 1);
      wait_drained();
      wait_cycles(40);
    end
    send_matrix(8, 0);
    wait_drained();
    beats_accepted = 0;
    send_matrix(16, 1);
    wait_cycles(100);
    if (in_tready || beats_accepted > 3) begin
      fail($sformatf("%0d beats taken while waiting for a bank", beats_accepted));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_free[lane] == 0 && free_time[lane].size() != 0) begin
        expected_lanes = '{lane};
        free_time[lane].push_front(cycle);
        break;
      end
    end
    wait_drained();
    free_delay = 40;
    restore_banks();

    // the last free bank closes behind its matrix, so the next matrix is
    // not taken at all until a bank frees
    $display("test: last bank closes with a matrix waiting");
    free_delay = 1000000;
    wait_cycles(60);
    for (int bank = 0; bank < 2 * LANES - 1; bank++) begin
      send_matrix(32, 1);
      wait_drained();
      wait_cycles(40);
    end
    beats_accepted = 0;
    send_matrix(8, 1);
    send_matrix(8, 1);
    wait_cycles(100);
    if (in_tready || beats_accepted != 16) begin
      fail($sformatf("%0d beats taken, 16 expected before the wait", beats_accepted));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_free[lane] == 0 && free_time[lane].size() != 0) begin
        expected_lanes = '{lane};
        free_time[lane].push_front(cycle);
        break;
      end
    end
    wait_drained();
    free_delay = 40;
    restore_banks();

    // ties, enable mask and the all-zero mask: lane 1 reports the least
    // but is disabled, and the last lane leads the enabled ones
    set_busy_all(50);
    wait_cycles(40);
    expected_lanes = '{0};
    send_matrix(6, 1);
    wait_drained();
    wait_cycles(100);
    cfg_lane_enable = '1;
    cfg_lane_enable[1] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      busy_report[lane] = (lane == 1) ? 0 : 500 - 50 * lane;
    end
    set_busy();
    wait_cycles(40);
    expected_lanes = '{LANES - 1};
    send_matrix(6, 1);
    wait_drained();
    wait_cycles(100);
    cfg_lane_enable = '0;
    wait_cycles(40);
    expected_lanes = '{1};
    send_matrix(6, 1);
    wait_drained();
    wait_cycles(100);
    cfg_lane_enable = '1;

    // back to back banks of orders 32, 16, 8 and 4 spread over the lanes.
    // With three lanes the fourth goes back to lane 0, whose report of
    // about 900 cycles is below the estimates that still hold lanes 1 and 2.
    set_busy_all(0);
    wait_cycles(100);
    model_busy = 1;
    expected_lanes = '{0, 1, 2, (LANES > 3) ? 3 : 0};
    send_matrix(32, 0);
    send_matrix(16, 0);
    send_matrix(8, 0);
    send_matrix(4, 1);
    wait_drained();
    if (expected_lanes.size() != 0) begin
      fail("back-to-back lane sequence not finished");
    end
    check_counters();
    model_busy = 0;
    wait_cycles(60);
    set_busy_all(0);

    // lanes given a bank a few cycles ago rank by the bank's estimate, so
    // short banks in a row spread over the idle lanes
    $display("test: estimate of a fresh bank");
    set_busy_all(0);
    lane_busy_cycles[15:0] = 16'd5000;
    wait_cycles(60);
    expected_lanes.delete();
    for (int index = 0; index < 4; index++) begin
      expected_lanes.push_back(1 + index % (LANES - 1));
      send_matrix(4, 1);
    end
    wait_drained();
    if (expected_lanes.size() != 0) begin
      fail("estimate lane sequence not finished");
    end
    wait_cycles(60);
    restore_banks();
    set_busy_all(0);
    check_counters();

    // a matrix that starts a few cycles after the close of the previous
    // bank must still avoid that lane
    $display("test: start shortly after a close");
    for (int gap = 0; gap < 7; gap++) begin
      restore_banks();
      wait_cycles(60);
      expected_lanes = '{0, 1};
      send_matrix(4, 1);
      send_matrix(4, 1, -1, 0, gap);
      wait_drained();
      if (expected_lanes.size() != 0) begin
        fail("lane sequence after a close not finished");
      end
    end
    restore_banks();
    check_counters();

    // throughput with a bank open
    $display("test: throughput");
    wait_cycles(200);
    ready_low_cycles = 0;
    beats_accepted = 0;
    for (int index = 0; index < 16; index++) begin
      send_matrix(8, 0);
    end
    send_matrix(8, 1);
    wait_drained();
    $display("  %0d beats, in_tready low %0d cycles (17 matrices, 3 banks)", beats_accepted, ready_low_cycles);
    // one cycle after each matrix and eight after each of the three that
    // close a bank, with two cycles of margin
    if (ready_low_cycles > 17 + 3 * 7 + 2) begin
      fail("in_tready low too often");
    end
    check_counters();

    // past the 16-bit wrap of the sequence number and the counter halves,
    // with a check at 65535 exactly
    $display("test: 66000 matrices");
    while (model_sequence < 66000) begin
      send_matrix(4, model_sequence == 65534 || model_sequence == 65999);
      if (beats.size() > 64) begin
        wait_cycles(16);
      end
      if (model_sequence == 65535) begin
        wait_drained(100000);
        check_counters();
      end
    end
    wait_drained(100000);
    check_counters();

    // reset in mid-traffic, then a transfer in the first cycle after it
    $display("test: reset in mid-traffic");
    wait_cycles(100);
    for (int index = 0; index < 4; index++) begin
      send_matrix(16, 0);
    end
    wait_cycles(150);
    pulse_reset(3);
    in_tvalid <= 1'b0;
    send_matrix(5, 1);
    @(negedge clk);
    #0.1;
    if (!in_tvalid || !in_tready) begin
      fail("first beat not offered with in_tready high");
    end
    @(posedge clk);
    #0.1;
    if (!fired) begin
      fail("first beat after reset not taken");
    end
    wait_drained();
    check_counters();

    // a one-cycle reset while an open bank's idle count is saturated
    $display("test: reset with the idle count saturated");
    begin
      logic [15:0] timeout_before;
      timeout_before   = cfg_idle_timeout;
      cfg_idle_timeout = 16'd0;
      wait_cycles(4);
      send_matrix(8, 0);
      wait_drained();
      wait_cycles(65600);
      if (dut.idle_count_q != 16'hffff) begin
        fail("idle count not saturated");
      end
      pulse_reset(1);
      cfg_idle_timeout = timeout_before;
    end

    // a one-cycle reset at an idle moment
    wait_cycles(100);
    pulse_reset(1);
    send_matrix(12, 1);
    wait_drained();
    check_counters();

    wait_cycles(100);
    if (busy) begin
      fail("busy with nothing to do");
    end

    $display("  %0d matrices stopped after their first beats", matrix_stops);
    if (errors == 0) begin
      $display("PASS ingress_tb (%0d cycles)", cycle);
    end else begin
      $error("FAIL ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
