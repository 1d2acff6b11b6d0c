// ----------------------------------------------------------------------------
// recip_tb.sv  Reciprocal unit testbench, values, order and latency
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module recip_tb;

  parameter int LANES = 3;

  // Cycles from the grant to the response, and the bounds on the whole
  // latency from the request.
  localparam int GrantToResponse  = 9;
  localparam int QuietLatency     = 12;
  localparam int ContendedLatency = 10 + 2 * LANES;
  localparam int Outstanding      = 2;

  logic                clk = 1'b0;
  logic                rst_n;
  logic [LANES-1:0]    req_valid;
  logic [LANES*32-1:0] req_value;
  logic [LANES-1:0]    resp_valid;
  logic [LANES*32-1:0] resp_value;

  always #0.5 clk = ~clk;

  lu_recip #(.LANES(LANES)) dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_value  (req_value),
    .resp_valid (resp_valid),
    .resp_value (resp_value)
  );

  // ==========================================================================
  // Vectors and scoreboard
  // ==========================================================================

  logic [31:0] vector_x [$];
  logic [31:0] vector_r [$];
  int          next_vector;
  int          sent;

  // Per lane, in request order. Sized for the 3-bit lane index rather than
  // LANES, because Verilator loses queue pushes through a variable index into
  // an array whose size is not a power of two.
  logic [31:0] expected_value [8][$];
  logic [31:0] expected_input [8][$];
  longint      expected_issue [8][$];

  // Arbiter model: requests not yet granted, and the due cycle of granted ones.
  longint      model_waiting  [8][$];
  longint      model_due      [8][$];
  int          model_last;

  longint cycle;
  int     errors;
  int     checked;
  int     quiet_worst;
  int     contended_worst;
  bit     quiet;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load(input string path);
    int          file;
    int          fields;
    logic [31:0] word_x;
    logic [31:0] word_r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", word_x, word_r);
      if (fields == 2) begin
        vector_x.push_back(word_x);
        vector_r.push_back(word_r);
      end else if (fields > 0) begin
        $fatal(1, "unparsed line %0d in %s", vector_x.size() + 1, path);
      end
    end
    $fclose(file);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int in_flight();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += expected_value[lane].size();
    end
    return total;
  endfunction

  function automatic void forget_all();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_value[lane].delete();
      expected_input[lane].delete();
      expected_issue[lane].delete();
      model_waiting[lane].delete();
      model_due[lane].delete();
    end
    model_last = LANES - 1;
  endfunction

  // One round-robin grant among requests sampled before this cycle.
  function automatic void model_grant();
    for (int offset = 1; offset <= LANES; offset++) begin
      int lane;
      lane = (model_last + offset) % LANES;
      if (model_waiting[lane].size() != 0) begin
        void'(model_waiting[lane].pop_front());
        model_due[lane].push_back(cycle + longint'(GrantToResponse));
        model_last = lane;
        break;
      end
    end
  endfunction

  // Responses are checked at the falling edge, after the rising edge that
  // registered them.
  task automatic check_responses();
    int responders;
    responders = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_due[lane].size() != 0 && model_due[lane][0] < cycle) begin
        fail($sformatf("lane %0d response due at cycle %0d missing", lane, model_due[lane][0]));
        void'(model_due[lane].pop_front());
      end
      if (resp_valid[lane] === 1'b1) begin
        responders++;
        if (expected_value[lane].size() == 0) begin
          fail($sformatf("lane %0d response without a request", lane));
        end else begin
          logic [31:0] value;
          logic [31:0] input_value;
          longint      issued;
          int          latency;
          value       = expected_value[lane].pop_front();
          input_value = expected_input[lane].pop_front();
          issued      = expected_issue[lane].pop_front();
          latency     = int'(cycle - issued);
          checked++;
          if (resp_value[lane*32 +: 32] !== value) begin
            fail($sformatf("lane %0d x=%08h got=%08h expected=%08h",
                           lane, input_value, resp_value[lane*32 +: 32], value));
          end
          if (model_due[lane].size() == 0 || model_due[lane][0] != cycle) begin
            fail($sformatf("lane %0d response out of round-robin order", lane));
          end else begin
            void'(model_due[lane].pop_front());
          end
          if (quiet) begin
            quiet_worst = (latency > quiet_worst) ? latency : quiet_worst;
            if (latency > QuietLatency) begin
              fail($sformatf("lane %0d latency %0d without contention", lane, latency));
            end
          end else begin
            contended_worst = (latency > contended_worst) ? latency : contended_worst;
            if (latency > ContendedLatency) begin
              fail($sformatf("lane %0d latency %0d under contention", lane, latency));
            end
          end
        end
      end else if (resp_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d resp_valid unknown", lane));
      end
    end
    if (responders > 1) begin
      fail($sformatf("%0d responses in one cycle", responders));
    end
  endtask

  // Drives one request of a lane in the current cycle.
  task automatic request(input int lane);
    req_valid[lane]          = 1'b1;
    req_value[lane*32 +: 32] = vector_x[next_vector];
    expected_value[lane].push_back(vector_r[next_vector]);
    expected_input[lane].push_back(vector_x[next_vector]);
    expected_issue[lane].push_back(cycle);
    model_waiting[lane].push_back(cycle);
    next_vector = (next_vector + 1) % vector_x.size();
    sent++;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    req_valid = '0;
    req_value = {LANES{32'hx}};
    if (rst_n === 1'b1) begin
      model_grant();
    end
    check_responses();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (in_flight() != 0 && waited < 100) begin
      next_cycle();
      waited++;
    end
    if (in_flight() != 0) begin
      fail($sformatf("%0d requests never answered", in_flight()));
      forget_all();
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    string path;
    int    seed;
    int    quiet_count;
    int    load_percent;
    int    rounds;

    cycle           = 0;
    errors          = 0;
    checked         = 0;
    quiet_worst     = 0;
    contended_worst = 0;
    quiet           = 1'b1;
    next_vector     = 0;
    sent            = 0;
    req_valid       = '0;
    req_value       = '0;
    rst_n           = 1'b0;
    forget_all();

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load(path);
    if (vector_x.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    next_cycle();
    next_cycle();

    // lone requests, one lane at a time
    quiet_count = (vector_x.size() < 300) ? vector_x.size() : 300;
    for (int i = 0; i < quiet_count; i++) begin
      request($urandom_range(LANES - 1));
      drain();
    end
    $display("recip_tb: lone requests %0d, worst latency %0d", quiet_count, quiet_worst);
    quiet = 1'b0;

    // every lane twice, in the same cycles, back to back or a few cycles apart
    for (int burst = 0; burst < 60; burst++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane);
      end
      next_cycle();
      repeat (burst % 4) begin
        next_cycle();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane);
      end
      next_cycle();
      drain();
    end

    // random traffic at several loads until every vector has been sent
    rounds = 0;
    while (sent < vector_x.size()) begin
      load_percent = (rounds % 3 == 0) ? 100 : ((rounds % 3 == 1) ? 60 : 20);
      for (int step = 0; step < 4000 && sent < vector_x.size(); step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sent < vector_x.size() && expected_value[lane].size() < Outstanding
              && $urandom_range(99) < load_percent) begin
            request(lane);
          end
        end
        next_cycle();
      end
      rounds++;
    end
    drain();
    $display("recip_tb: %0d responses checked, worst latency under contention %0d", checked,
             contended_worst);

    // Reset at every offset into a burst. From the edge that samples the
    // reset low no response may appear, and requests in the first cycle after
    // the reset ends are served.
    for (int offset = 0; offset < 20; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane);
      end
      next_cycle();
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane);
      end
      repeat (offset) begin
        next_cycle();
      end
      rst_n = 1'b0;
      forget_all();
      next_cycle();
      for (int i = 0; i < 3; i++) begin
        req_valid = '1;
        next_cycle();
      end
      rst_n = 1'b1;
      next_cycle();
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane);
      end
      drain();
    end

    if (errors != 0) begin
      $error("FAIL recip_tb: %0d vectors, %0d responses checked, %0d errors", vector_x.size(), checked,
             errors);
    end else begin
      $display("PASS recip_tb: %0d vectors, %0d responses checked", vector_x.size(), checked);
    end
    $finish;
  end

endmodule
