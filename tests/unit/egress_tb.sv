// ----------------------------------------------------------------------------
// egress_tb.sv  Unit testbench of the in-order egress
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module egress_tb;

  parameter int LANES = 3;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               order_push = 1'b0;
  logic [2:0]         order_lane = 3'd0;
  logic [LANES-1:0]   drain_grant;
  logic               ebus_valid = 1'b0;
  logic [127:0]       ebus_data = '0;
  logic [7:0]         ebus_user = '0;
  logic               ebus_last = 1'b0;
  logic               ebus_bank_last = 1'b0;
  logic               ebus_ready;
  logic [127:0]       out_tdata;
  logic [7:0]         out_tuser;
  logic               out_tlast;
  logic               out_tvalid;
  logic               out_tready = 1'b0;
  logic [31:0]        count_results;
  logic [31:0]        count_flagged;
  logic               busy;

  always #0.5 clk = ~clk;

  lu_egress #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .order_push     (order_push),
    .order_lane     (order_lane),
    .drain_grant    (drain_grant),
    .ebus_valid     (ebus_valid),
    .ebus_data      (ebus_data),
    .ebus_user      (ebus_user),
    .ebus_last      (ebus_last),
    .ebus_bank_last (ebus_bank_last),
    .ebus_ready     (ebus_ready),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .count_results  (count_results),
    .count_flagged  (count_flagged),
    .busy           (busy)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
    logic         bank_last;
  } beat_t;

  // banks are granted in the order they were pushed, so the lanes' banks
  // wait in one queue of beats and one of bank sizes
  beat_t bank_beats[$];
  int    bank_sizes[$];
  beat_t source[$];
  beat_t expected[$];
  int    granted_lanes[$];
  int    pushed_lanes[$];
  int    start_delay[$];

  int errors = 0;
  int cycle = 0;
  int valid_percent = 100;
  int ready_mode = 0;
  int ready_percent = 50;
  int ready_phase = 0;
  int lane_delay_max = 20;
  int results_sent = 0;
  int flagged_sent = 0;
  int beats_out = 0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;
  bit draining = 0;
  bit checking = 1;
  bit force_flag = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Make one bank of the given number of results, push its lane into the
  // order FIFO and queue its beats at that lane.
  task automatic make_bank(input int lane, input int results, input int beats_per_result);
    for (int result = 0; result < results; result++) begin
      for (int index = 0; index < beats_per_result; index++) begin
        beat_t beat;
        beat.data      = {$urandom, $urandom, $urandom, $urandom};
        beat.user      = 8'($urandom);
        beat.last      = index == beats_per_result - 1;
        beat.bank_last = beat.last && result == results - 1;
        if (beat.last && force_flag) begin
          beat.data[24] = 1'b1;
        end
        if (beat.last) begin
          results_sent++;
          if (beat.data[26:24] != 3'd0) begin
            flagged_sent++;
          end
        end
        bank_beats.push_back(beat);
      end
    end
    bank_sizes.push_back(results * beats_per_result);
    pushed_lanes.push_back(lane);
    @(negedge clk);
    order_push <= 1'b1;
    order_lane <= 3'(lane);
    @(negedge clk);
    order_push <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Lanes: a granted bank starts after a random delay
  // ---------------------------------------------------------------------------

  int pending_lane = -1;
  int pending_time = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking && drain_grant != '0) begin
      int lane;
      lane = -1;
      for (int index = 0; index < LANES; index++) begin
        if (drain_grant[index]) begin
          lane = (lane == -1) ? index : 99;
        end
      end
      if (lane == 99) begin
        fail("drain_grant not one-hot");
      end else if (draining) begin
        fail("grant while a bank is still draining");
      end else if (pushed_lanes.size() == 0 || pushed_lanes[0] != lane) begin
        fail($sformatf("grant to lane %0d out of order", lane));
      end else begin
        void'(pushed_lanes.pop_front());
        draining     = 1;
        pending_lane = lane;
        pending_time = cycle + $urandom_range(0, lane_delay_max);
      end
    end
  end

  always @(negedge clk) begin
    if (pending_lane >= 0 && cycle >= pending_time) begin
      int size;
      size = bank_sizes.pop_front();
      for (int index = 0; index < size; index++) begin
        beat_t beat;
        beat = bank_beats.pop_front();
        source.push_back(beat);
        expected.push_back(beat);
      end
      pending_lane = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus source with a registered ready
  // ---------------------------------------------------------------------------

  bit source_fired = 0;

  always @(posedge clk) begin
    source_fired <= ebus_valid && ebus_ready;
    if (checking && ebus_valid && ebus_ready && ebus_bank_last) begin
      draining = 0;
    end
  end

  always @(negedge clk) begin
    if (source_fired && source.size() != 0) begin
      void'(source.pop_front());
    end
    if (ebus_valid && !source_fired) begin
      // hold
    end else if (source.size() != 0 && $urandom_range(1, 100) <= valid_percent) begin
      ebus_valid     <= 1'b1;
      ebus_data      <= source[0].data;
      ebus_user      <= source[0].user;
      ebus_last      <= source[0].last;
      ebus_bank_last <= source[0].bank_last;
    end else begin
      ebus_valid     <= 1'b0;
      ebus_data      <= {$urandom, $urandom, $urandom, $urandom};
      ebus_bank_last <= 1'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // East sink: ready patterns and stream checks
  // ---------------------------------------------------------------------------

  // 0 random, 1 always, 2 repeating 1,1,0, 3 repeating 0,1,1, 4 after valid
  always @(negedge clk) begin
    ready_phase = (ready_phase + 1) % 3;
    case (ready_mode)
      0:       out_tready <= $urandom_range(1, 100) <= ready_percent;
      1:       out_tready <= 1'b1;
      2:       out_tready <= ready_phase != 2;
      3:       out_tready <= ready_phase != 0;
      default: out_tready <= out_tvalid && !out_tready;
    endcase
  end

  bit           stalled = 0;
  logic [136:0] stalled_beat;

  always @(posedge clk) begin
    if (checking && rst_n && dut.reset_q) begin
      if (stalled && (!out_tvalid || {out_tdata, out_tuser, out_tlast} !== stalled_beat)) begin
        fail("beat changed or withdrawn while out_tready was low");
      end
      if (out_tvalid && out_tready) begin
        beat_t want;
        beats_out++;
        if (first_out_cycle == 0) begin
          first_out_cycle = cycle;
        end
        last_out_cycle = cycle;
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          want = expected.pop_front();
          if (out_tdata !== want.data || out_tuser !== want.user || out_tlast !== want.last) begin
            fail($sformatf("beat %h/%h/%b, expected %h/%h/%b", out_tdata, out_tuser, out_tlast,
                           want.data, want.user, want.last));
          end
        end
      end
      stalled      = out_tvalid && !out_tready;
      stalled_beat = {out_tdata, out_tuser, out_tlast};
    end else begin
      stalled = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit = 50000);
    int waited;
    waited = 0;
    while ((pushed_lanes.size() != 0 || expected.size() != 0 || draining || pending_lane >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d banks, %0d beats left", pushed_lanes.size(), expected.size()));
    end
    wait_cycles(6);
  endtask

  task automatic check_counters();
    if (count_results != 32'(results_sent) || count_flagged != 32'(flagged_sent)) begin
      fail($sformatf("counters %0d %0d, expected %0d %0d", count_results, count_flagged, results_sent, flagged_sent));
    end
  endtask

  task automatic random_banks(input int count);
    for (int index = 0; index < count; index++) begin
      while (pushed_lanes.size() >= 2 * LANES) begin
        @(negedge clk);
      end
      make_bank($urandom_range(0, LANES - 1), $urandom_range(1, 8), $urandom_range(1, 12));
    end
  endtask

  // watchdog
  initial begin
    #400000;
    $error("FAIL egress_tb: watchdog after %0d cycles, %0d errors", cycle, errors);
    $finish;
  end

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    if ($isunknown({drain_grant, ebus_ready, out_tvalid, out_tuser, out_tlast, count_results, count_flagged, busy})) begin
      fail("control output unknown after reset");
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // full rate, one long bank, no bubble at the pins
    $display("test: full rate");
    ready_mode = 1;
    lane_delay_max = 0;
    make_bank(2, 4, 50);
    wait_drained();
    if (last_out_cycle - first_out_cycle != 199) begin
      fail($sformatf("200 beats took %0d cycles", last_out_cycle - first_out_cycle + 1));
    end
    check_counters();

    // the order FIFO filled before any drain
    $display("test: full order FIFO");
    lane_delay_max = 30;
    for (int index = 0; index < 2 * LANES; index++) begin
      make_bank(index % LANES, 2, 3);
    end
    wait_drained();
    check_counters();

    // ready patterns 1,1,0 and 0,1,1 against a full-rate source
    $display("test: out_tready 1,1,0");
    ready_mode = 2;
    random_banks(20);
    wait_drained();
    check_counters();
    $display("test: out_tready 0,1,1");
    ready_mode = 3;
    random_banks(20);
    wait_drained();
    check_counters();

    // random ready and random source gaps
    $display("test: random backpressure");
    ready_mode = 0;
    valid_percent = 70;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 20 + 25 * round;
      random_banks(30);
    end
    wait_drained();
    check_counters();
    valid_percent = 100;

    // past the 16-bit wrap of the counter halves, with checks at 65535
    $display("test: 66000 results");
    ready_mode = 1;
    lane_delay_max = 2;
    force_flag = 1;
    while (flagged_sent < 65600) begin
      int size;
      size = 8;
      if (results_sent < 65535 && 65535 - results_sent < size) begin
        size = 65535 - results_sent;
      end
      if (flagged_sent < 65535 && 65535 - flagged_sent < size) begin
        size = 65535 - flagged_sent;
      end
      while (pushed_lanes.size() >= 2 * LANES) begin
        @(negedge clk);
      end
      make_bank($urandom_range(0, LANES - 1), size, 1);
      if (results_sent == 65535 || flagged_sent == 65535) begin
        wait_drained();
        check_counters();
      end
    end
    force_flag = 0;
    wait_drained();
    check_counters();

    // a sink that waits for out_tvalid before it raises out_tready
    $display("test: sink waits for valid");
    ready_mode = 4;
    random_banks(10);
    wait_drained();
    check_counters();

    // reset in mid-traffic
    $display("test: reset in mid-traffic");
    ready_mode = 0;
    ready_percent = 50;
    random_banks(6);
    wait_cycles(40);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    checking = 0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      if (out_tvalid !== 1'b0 || ebus_ready !== 1'b0) begin
        fail("out_tvalid or ebus_ready high in reset");
      end
      if (edge_index == 2) begin
        @(negedge clk);
        rst_n = 1'b1;
        source.delete();
        expected.delete();
        pushed_lanes.delete();
        pending_lane = -1;
        draining = 0;
        bank_beats.delete();
        bank_sizes.delete();
        ebus_valid <= 1'b0;
      end
      @(posedge clk);
      #0.1;
    end
    results_sent = 0;
    flagged_sent = 0;
    checking = 1;
    // first cycle after the reset: the order push and a bus beat are taken
    if (ebus_ready !== 1'b1 || out_tvalid !== 1'b0 || count_results != 0 || drain_grant != '0) begin
      fail("egress not idle and ready in the first cycle after reset");
    end
    ready_mode = 1;
    lane_delay_max = 0;
    pushed_lanes.push_back(1);
    order_push <= 1'b1;
    order_lane <= 3'd1;
    begin
      beat_t beat;
      beat.data = 128'h1234;
      beat.user = 8'h02;
      beat.last = 1'b1;
      beat.bank_last = 1'b1;
      bank_beats.push_back(beat);
      bank_sizes.push_back(1);
      results_sent = 1;
    end
    @(posedge clk);
    #0.1;
    order_push <= 1'b0;
    wait_drained();
    check_counters();

    wait_cycles(20);
    if (busy) begin
      fail("busy with nothing to do");
    end

    if (errors == 0) begin
      $display("PASS egress_tb (%0d cycles)", cycle);
    end else begin
      $error("FAIL egress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
