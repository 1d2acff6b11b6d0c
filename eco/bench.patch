diff -ruN a/tb/duiker_lu_port_checks.sv b/tb/duiker_lu_port_checks.sv
--- a/tb/duiker_lu_port_checks.sv
+++ b/tb/duiker_lu_port_checks.sv
@@ -51,7 +51,7 @@
   localparam logic [9:0] WORD_IDLE_TIMEOUT   = 10'h003;
   localparam logic [9:0] WORD_STATUS         = 10'h004;
   localparam logic [9:0] WORD_MATRICES_IN    = 10'h008;
-  localparam logic [9:0] WORD_TIMEOUT_CLOSES = 10'h00C;
+  localparam logic [9:0] WORD_RECIP_WAITS    = 10'h00E;
 
   localparam logic [31:0] ID_VALUE = 32'h444C_5531;
 
@@ -71,7 +71,7 @@
   endfunction
 
   function automatic bit mapped(input logic [9:0] word);
-    return word <= WORD_STATUS || (word >= WORD_MATRICES_IN && word <= WORD_TIMEOUT_CLOSES);
+    return word <= WORD_STATUS || (word >= WORD_MATRICES_IN && word <= WORD_RECIP_WAITS);
   endfunction
 
   function automatic bit writable(input logic [9:0] word);
@@ -82,7 +82,7 @@
   function automatic logic [31:0] field_mask(input logic [9:0] word);
     case (word)
       WORD_ID:           return ID_VALUE;
-      WORD_PARAMS:       return 32'h0002_0407;
+      WORD_PARAMS:       return 32'h0102_0407;
       WORD_CONTROL:      return 32'h0000_1F0F;
       WORD_IDLE_TIMEOUT: return 32'h0000_FFFF;
       WORD_STATUS:       return 32'h0000_031F;
@@ -94,7 +94,7 @@
   function automatic logic [31:0] fixed_ones(input logic [9:0] word);
     case (word)
       WORD_ID:     return ID_VALUE;
-      WORD_PARAMS: return 32'h0002_0400;
+      WORD_PARAMS: return 32'h0102_0400;
       default:     return 32'h0000_0000;
     endcase
   endfunction
diff -ruN a/tb/duiker_lu_tb.sv b/tb/duiker_lu_tb.sv
--- a/tb/duiker_lu_tb.sv
+++ b/tb/duiker_lu_tb.sv
@@ -52,11 +52,14 @@
   localparam logic [11:0] REG_MALFORMED      = 12'h028;
   localparam logic [11:0] REG_FLAGGED        = 12'h02C;
   localparam logic [11:0] REG_TIMEOUT_CLOSES = 12'h030;
+  localparam logic [11:0] REG_FACTOR_CYCLES  = 12'h034;
+  localparam logic [11:0] REG_RECIP_WAITS    = 12'h038;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [31:0] ID_VALUE = 32'h444C5531;
+  localparam logic [7:0]  REVISION = 8'd1;
 
   // specification limits per lane
   localparam int LIMIT_32     = 13000;
@@ -198,6 +201,7 @@
   int           last_cycle [MAX_RESULTS];
   int           matrix_phase [MAX_RESULTS];
   logic [4:0]   matrix_enable [MAX_RESULTS];
+  logic [3:0]   matrix_limit [MAX_RESULTS];
   bit           in_matrix;
   bit           feed_abort;
   bit           random_in_gaps;
@@ -222,6 +226,26 @@
   bit           lite_reset_busy;
   bit           core_reset_held;
 
+  // factoring and reciprocal counters, as last read and checked
+  logic [31:0]  factor_total;
+  logic [31:0]  waits_total;
+  int           usage_checks;
+
+  // banks factored since the counters were last read
+  int           bank_count;
+  int           bank_work;
+  int           bank_requests [5];
+  logic [4:0]   bank_lanes;
+
+  // own lone matrices at the egress
+  bit           own_traffic;
+  int           own_beat;
+  int           own_next_sequence;
+  int           own_order [$];
+  int           own_lane [$];
+  int           own_sequence [$];
+  logic [3:0]   own_limit [$];
+
   // marks checked at the end
   int           deadline_count;
   int           deadline_index [MAX_MARKS];
@@ -424,6 +448,9 @@
         end
         group_lane = lane;
         group_bank = bank;
+        if (results_seen < MAX_RESULTS) begin
+          note_bank(int'(out_tdata[21:16]), lane, matrix_limit[results_seen]);
+        end
       end else if (lane !== group_lane || bank !== group_bank) begin
         fail($sformatf("slot %0d in lane %0d bank %0d, its bank is lane %0d bank %0d",
                        slot, lane, bank, group_lane, group_bank));
@@ -457,7 +484,11 @@
   always @(posedge clk) begin
     if (checking && out_tvalid && out_tready) begin
       last_activity = cycle;
-      check_beat();
+      if (own_traffic) begin
+        check_own_beat();
+      end else begin
+        check_beat();
+      end
     end
   end
 
@@ -713,6 +744,10 @@
     return control_mask() & 32'h0000_1F00;
   endfunction
 
+  function automatic logic [31:0] params_value();
+    return {REVISION, 8'd2, 8'd4, 8'(lanes)};
+  endfunction
+
   task automatic note_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
     if (addr == REG_CONTROL) begin
       control_value = merge(control_value, data, strb) & control_mask();
@@ -754,6 +789,7 @@
           if (matrices_started < MAX_RESULTS) begin
             matrix_phase[matrices_started] = phase;
             matrix_enable[matrices_started] = control_value[12:8];
+            matrix_limit[matrices_started] = control_value[3:0];
           end
           matrices_started++;
           order_change = changes_order;
@@ -830,6 +866,9 @@
     reg_check(REG_MALFORMED, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
     reg_check(REG_FLAGGED, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
     reg_check(REG_TIMEOUT_CLOSES, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_check(REG_FACTOR_CYCLES, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_check(REG_RECIP_WAITS, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
+    forget_usage();
     reg_check(REG_STATUS, 32'd0, 32'hFFFF_FFFF, RESP_OKAY);
     reg_check(REG_CONTROL, control_value, 32'hFFFF_FFFF, RESP_OKAY);
     reg_check(REG_IDLE_TIMEOUT, timeout_value, 32'hFFFF_FFFF, RESP_OKAY);
@@ -983,7 +1022,7 @@
             end
           end
           REG_PARAMS: begin
-            if (data[7:0] != 8'(lanes)) begin
+            if (data !== params_value()) begin
               fail($sformatf("PARAMS read %08h", data));
             end
           end
@@ -1026,8 +1065,8 @@
 
   task automatic register_tests();
     logic [11:0] unmapped [10];
-    logic [11:0] read_only [8];
-    logic [31:0] ro_value [8];
+    logic [11:0] read_only [10];
+    logic [31:0] ro_value [10];
     logic [1:0]  resp;
     logic [1:0]  resp2;
     logic [31:0] data;
@@ -1039,14 +1078,17 @@
     bit          same_edge;
     bit          committed;
 
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC,
+    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h7FC,
                  12'hFFC};
     read_only = '{REG_ID, REG_PARAMS, REG_STATUS, REG_MATRICES_IN, REG_RESULTS_OUT, REG_MALFORMED,
-                  REG_FLAGGED, REG_TIMEOUT_CLOSES};
-    ro_value = '{ID_VALUE, 32'(lanes) | 32'h0002_0400, 0, 0, 0, 0, 0, 0};
+                  REG_FLAGGED, REG_TIMEOUT_CLOSES, REG_FACTOR_CYCLES, REG_RECIP_WAITS};
+    ro_value = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    ro_value[1] = params_value();
+    ro_value[8] = factor_total;
+    ro_value[9] = waits_total;
 
     // reset values
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 10; i++) begin
       reg_check(read_only[i], ro_value[i], 32'hFFFF_FFFF, RESP_OKAY);
     end
     reg_check(REG_CONTROL, control_reset(), 32'hFFFF_FFFF, RESP_OKAY);
@@ -1057,7 +1099,7 @@
       reg_check(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
       reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
     end
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 10; i++) begin
       reg_write(read_only[i], ~ro_value[i], 4'hF, RESP_SLVERR);
       reg_check(read_only[i], ro_value[i], 32'hFFFF_FFFF, RESP_OKAY);
     end
@@ -1217,6 +1259,563 @@
     reg_write(REG_IDLE_TIMEOUT, 32'd64, 4'hF, RESP_OKAY);
     reg_check(REG_CONTROL, control_reset(), 32'hFFFF_FFFF, RESP_OKAY);
     reg_check(REG_IDLE_TIMEOUT, 32'd64, 32'hFFFF_FFFF, RESP_OKAY);
+    register_sweep();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Read register at every offset
+  // ---------------------------------------------------------------------------
+
+  // The block must be idle. The older core counters are taken as read, and
+  // the two usage counters as this bench has accounted for them.
+  task automatic register_sweep();
+    logic [31:0] counters [5];
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [11:0] addr;
+    bit          mapped;
+
+    for (int w = 0; w < 5; w++) begin
+      lite_read(REG_MATRICES_IN + 12'(4 * w), counters[w], resp);
+      if (resp !== RESP_OKAY || $isunknown(counters[w])) begin
+        fail($sformatf("read %03h: %08h resp %0d", REG_MATRICES_IN + 12'(4 * w), counters[w], resp));
+      end
+    end
+
+    for (int word = 0; word < 1024; word++) begin
+      addr = {10'(word), 2'(word / 7)};
+      mapped = 1'b1;
+      case (word)
+        0:       value = ID_VALUE;
+        1:       value = params_value();
+        2:       value = control_value;
+        3:       value = timeout_value;
+        4:       value = 32'h0;
+        8:       value = counters[0];
+        9:       value = counters[1];
+        10:      value = counters[2];
+        11:      value = counters[3];
+        12:      value = counters[4];
+        13:      value = factor_total;
+        14:      value = waits_total;
+        default: begin
+          value = 32'h0;
+          mapped = 1'b0;
+        end
+      endcase
+      lite_read(addr, data, resp);
+      if (resp !== (mapped ? RESP_OKAY : RESP_SLVERR) || data !== value) begin
+        fail($sformatf("read %03h in the sweep: %08h resp %0d, expected %08h resp %0d", addr, data, resp,
+                       value, mapped ? RESP_OKAY : RESP_SLVERR));
+      end
+    end
+    $display("register sweep: 1024 words read, FACTOR_CYCLES %0d, RECIP_WAITS %0d", factor_total,
+             waits_total);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Factoring and reciprocal counters
+  // ---------------------------------------------------------------------------
+
+  function automatic bit usage_runs();
+    return test_name == "orders" || test_name == "config" || test_name == "reset"
+           || test_name == "registers";
+  endfunction
+
+  // Factor time F(n, S) of the Duiker-LU Interface, Section 5.1, for a bank
+  // of order n and slot capacity slots. Slot step j is step j / slots of
+  // slot j % slots, and times count from the bank's first factoring cycle. The pivot of a slot step is known at
+  // known, its reciprocal is requested one a cycle with at most two
+  // outstanding and is back ten cycles later, and its rows run from first
+  // to finish at four cycles a word.
+  localparam int WORD_CYCLES = 4;
+
+  function automatic int factor_time(input int n, input int slots);
+    int known [128];
+    int request [128];
+    int returned [128];
+    int words;
+    int steps;
+    int step;
+    int width;
+    int first;
+    int finish;
+    int ready;
+    int resume;
+
+    words = (n + 3) / 4;
+    steps = slots * (n - 1);
+    for (int s = 0; s < slots; s++) begin
+      known[s] = (s + 1) * n + 4;
+    end
+    request[0] = known[0] + 2;
+    returned[0] = request[0] + 10;
+    first = n + 22 > slots * n + 10 ? n + 22 : slots * n + 10;
+
+    for (int j = 0; j < steps; j++) begin
+      step = j / slots;
+      width = words - step / 4;
+      finish = first + WORD_CYCLES * (n - 1 - step) * width;
+      if (step + 1 <= n - 2) begin
+        known[j + slots] = finish - WORD_CYCLES * width + 4 * ((step + 1) / 4 - step / 4) + (step + 1) % 4 + 7;
+      end
+      if (j + 1 == steps) begin
+        return finish + 14;
+      end
+
+      request[j + 1] = known[j + 1] + 2;
+      if (request[j] + 1 > request[j + 1]) begin
+        request[j + 1] = request[j] + 1;
+      end
+      if (j >= 1 && returned[j - 1] + 2 > request[j + 1]) begin
+        request[j + 1] = returned[j - 1] + 2;
+      end
+      returned[j + 1] = request[j + 1] + 10;
+      ready = returned[j + 1] + 1;
+
+      // The next multiplier is issued early when its reciprocal is back in
+      // time. Otherwise a prologue word slot starts on the word grid.
+      if (slots >= 2 && ready <= finish - WORD_CYCLES * width - 5) begin
+        first = finish;
+      end else begin
+        resume = slots >= 2 ? finish - 1 : finish + 7;
+        if (ready > resume) begin
+          resume = ready;
+        end
+        if (resume < finish + 11) begin
+          resume = resume + (finish - 1 - resume + 64) % WORD_CYCLES;
+        end
+        first = resume + 5;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic int capacity(input int n, input logic [3:0] limit);
+    int count;
+    count = slot_count(n);
+    if (limit != 4'd0 && int'(limit) < count) begin
+      count = int'(limit);
+    end
+    return count;
+  endfunction
+
+  function automatic void forget_usage();
+    factor_total = 32'd0;
+    waits_total = 32'd0;
+    forget_banks();
+  endfunction
+
+  function automatic void forget_banks();
+    bank_count = 0;
+    bank_work = 0;
+    bank_requests = '{default: 0};
+    bank_lanes = 5'd0;
+  endfunction
+
+  // A bank requests one reciprocal for each slot step, empty slots included.
+  function automatic void note_bank(input int n, input logic [2:0] lane, input logic [3:0] limit);
+    int slots;
+    slots = capacity(n, limit);
+    bank_count++;
+    bank_work += factor_time(n, slots);
+    if (lane < 5) begin
+      bank_requests[lane] += slots * (n - 1);
+      bank_lanes[lane] = 1'b1;
+    end
+  endfunction
+
+  // A waiting request of one lane coincides with a grant to another and
+  // waits at most once for each other lane, so with two lanes their waits
+  // are at most twice the smaller request count.
+  function automatic int wait_bound(input int lanes_used);
+    int total;
+    int bound;
+    int own;
+    int others;
+    total = 0;
+    bound = 0;
+    for (int l = 0; l < 5; l++) begin
+      total += bank_requests[l];
+    end
+    for (int l = 0; l < 5; l++) begin
+      own = (lanes_used - 1) * bank_requests[l];
+      others = total - bank_requests[l];
+      bound += own < others ? own : others;
+    end
+    return bound;
+  endfunction
+
+  // A read whose data load edge is known: rvalid is first seen just after it,
+  // and load_cycle is the cycle count there.
+  task automatic read_counter(input logic [11:0] addr, output logic [31:0] data, output int load_cycle);
+    logic [1:0] resp;
+    cfg_araddr = addr;
+    cfg_arvalid = 1'b1;
+    while (!cfg_arready) lite_tick();
+    lite_tick();
+    cfg_arvalid = 1'b0;
+    cfg_araddr = 12'hxxx;
+    cfg_rready = 1'b1;
+    while (!cfg_rvalid) lite_tick();
+    load_cycle = cycle;
+    data = cfg_rdata;
+    resp = cfg_rresp;
+    lite_tick();
+    cfg_rready = 1'b0;
+    last_activity = cycle;
+    if (resp !== RESP_OKAY || $isunknown(data)) begin
+      fail($sformatf("read %03h: %08h resp %0d", addr, data, resp));
+    end
+  endtask
+
+  // Both counters against the banks finished since the last checkpoint. A
+  // lane that factors alone never waits, so banks of one lane add their
+  // factor times exactly. With several lanes, each cycle that a lane waits
+  // can cost its bank one word slot (Duiker-LU Interface, Section 5.1).
+  task automatic usage_checkpoint(input string where);
+    logic [31:0] factor;
+    logic [31:0] waits;
+    int          load;
+    int          factor_step;
+    int          waits_step;
+    int          lanes_used;
+    read_counter(REG_FACTOR_CYCLES, factor, load);
+    read_counter(REG_RECIP_WAITS, waits, load);
+    factor_step = int'(factor - factor_total);
+    waits_step = int'(waits - waits_total);
+    lanes_used = $countones(bank_lanes);
+    if (lanes_used <= 1) begin
+      if (factor_step != bank_work || waits_step != 0) begin
+        fail($sformatf("%s: FACTOR_CYCLES grew by %0d and RECIP_WAITS by %0d, expected %0d and 0 for %0d bank(s)",
+                       where, factor_step, waits_step, bank_work, bank_count));
+      end
+    end else begin
+      $display("%s: %0d bank(s) on %0d lanes, FACTOR_CYCLES %0d above their factor times, RECIP_WAITS %0d",
+               where, bank_count, lanes_used, factor_step - bank_work, waits_step);
+      if (factor_step < bank_work || factor_step > bank_work + WORD_CYCLES * waits_step
+          || waits_step > wait_bound(lanes_used)) begin
+        fail($sformatf("%s: FACTOR_CYCLES grew by %0d and RECIP_WAITS by %0d, for %0d bank(s) of %0d cycles on %0d lanes, waits at most %0d",
+                       where, factor_step, waits_step, bank_count, bank_work, lanes_used, wait_bound(lanes_used)));
+      end
+    end
+    factor_total = factor;
+    waits_total = waits;
+    forget_banks();
+    usage_checks++;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Own lone matrices
+  // ---------------------------------------------------------------------------
+
+  // The reversed identity, whose factors are the identity and whose
+  // permutation reverses the rows. Positions beyond the order carry a filler
+  // that the ingress must ignore.
+  localparam logic [31:0] FP_ONE    = 32'h3F80_0000;
+  localparam logic [31:0] FP_FILLER = 32'h4049_0FDB;
+
+  task automatic set_control(input logic [31:0] value);
+    if (value !== control_value) begin
+      reg_write(REG_CONTROL, value, 4'hF, RESP_OKAY);
+      repeat (4) tick();
+    end
+  endtask
+
+  task automatic send_lone(input int n, input int lane, input logic [3:0] limit);
+    logic [127:0] data;
+    int           words;
+    int           column;
+    set_control((32'h100 << lane) | 32'(limit));
+    own_traffic = 1'b1;
+    own_order.push_back(n);
+    own_lane.push_back(lane);
+    own_sequence.push_back(own_next_sequence);
+    own_limit.push_back(limit);
+    own_next_sequence++;
+    words = (n + 3) / 4;
+    for (int row = 0; row < n; row++) begin
+      for (int word = 0; word < words; word++) begin
+        for (int e = 0; e < 4; e++) begin
+          column = 4 * word + e;
+          data[32 * e +: 32] = column >= n ? FP_FILLER : (column == n - 1 - row ? FP_ONE : 32'h0);
+        end
+        send_beat(data, {2'b01, 6'(n)}, row == n - 1 && word == words - 1, 0, 1'b0);
+      end
+    end
+    idle_ingress();
+  endtask
+
+  task automatic check_own_beat();
+    logic [127:0] expected;
+    logic [7:0]   user;
+    logic         last;
+    logic         bank;
+    int           n;
+    int           lane;
+    int           words;
+    int           data_beats;
+    int           perm_beats;
+    int           index;
+
+    if (own_order.size() == 0) begin
+      fail($sformatf("unexpected egress beat %032h user %02h", out_tdata, out_tuser));
+      return;
+    end
+    n = own_order[0];
+    lane = own_lane[0];
+    words = (n + 3) / 4;
+    data_beats = n * words;
+    perm_beats = (n + 15) / 16;
+    bank = next_bank[lane][0];
+    expected = '0;
+    user = {6'(n), 2'd0};
+    last = 1'b0;
+    if (own_beat < data_beats) begin
+      if (own_beat % words == (own_beat / words) / 4) begin
+        expected[32 * ((own_beat / words) % 4) +: 32] = FP_ONE;
+      end
+    end else if (own_beat < data_beats + perm_beats) begin
+      user[1:0] = 2'd1;
+      for (int m = 0; m < 16; m++) begin
+        index = 16 * (own_beat - data_beats) + m;
+        if (index < n) begin
+          expected[8 * m +: 8] = 8'(n - 1 - index);
+        end
+      end
+    end else begin
+      user[1:0] = 2'd2;
+      last = 1'b1;
+      expected[15:0] = 16'(own_sequence[0]);
+      expected[21:16] = 6'(n);
+      expected[37:32] = 6'd63;
+      expected[42:40] = 3'(lane);
+      expected[43] = bank;
+    end
+    if (out_tdata !== expected || out_tuser !== user || out_tlast !== last) begin
+      fail($sformatf("order %0d on lane %0d, beat %0d: got %032h user %02h last %0b, expected %032h user %02h last %0b",
+                     n, lane, own_beat, out_tdata, out_tuser, out_tlast, expected, user, last));
+    end
+    own_beat++;
+    if (last) begin
+      next_bank[lane] = {1'b0, ~bank};
+      note_bank(n, 3'(lane), own_limit[0]);
+      void'(own_order.pop_front());
+      void'(own_lane.pop_front());
+      void'(own_sequence.pop_front());
+      void'(own_limit.pop_front());
+      own_beat = 0;
+    end
+  endtask
+
+  task automatic wait_own();
+    while (own_order.size() != 0) tick();
+    repeat (8) tick();
+  endtask
+
+  task automatic forget_own();
+    own_order.delete();
+    own_lane.delete();
+    own_sequence.delete();
+    own_limit.delete();
+    own_beat = 0;
+    own_next_sequence = 0;
+    for (int l = 0; l < 8; l++) begin
+      next_bank[l] = 2'd0;
+    end
+  endtask
+
+  task automatic start_own();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    lite_read(REG_MATRICES_IN, data, resp);
+    own_next_sequence = int'(data);
+    usage_checkpoint("before the lone matrices");
+  endtask
+
+  // Every other order alone on one lane, from order first. The slot capacity
+  // is S(n), or one that varies with the order when vary is set.
+  task automatic lane_sweep(input int lane, input int first, input bit vary);
+    logic [3:0] limit;
+    for (int n = first; n <= 32; n += 2) begin
+      limit = vary ? 4'(1 + n % slot_count(n)) : 4'd0;
+      send_lone(n, lane, limit);
+      wait_own();
+      usage_checkpoint($sformatf("order %0d alone on lane %0d, %0d slots", n, lane, capacity(n, limit)));
+    end
+  endtask
+
+  // Two lanes factor at once. The second 8x8 is sent up to seven cycles
+  // later, so that their reciprocal requests meet at several offsets.
+  task automatic two_lanes_at_once();
+    send_lone(32, 0, 4'd0);
+    send_lone(32, 1, 4'd0);
+    wait_own();
+    usage_checkpoint("32x32 on lanes 0 and 1 at once");
+
+    for (int offset = 0; offset < 8; offset++) begin
+      send_lone(8, 1, 4'd0);
+      set_control(32'h400);
+      repeat (offset) tick();
+      send_lone(8, 2, 4'd0);
+      wait_own();
+      usage_checkpoint($sformatf("8x8 on lanes 1 and 2 at once, the second %0d cycle(s) later", offset));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Counters across each reset alone
+  // ---------------------------------------------------------------------------
+
+  // lite_rst_n while a lane factors: the counter keeps its value and keeps
+  // counting, so every read grows by exactly the cycles between load edges.
+  task automatic lite_reset_alone();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] after;
+    logic [31:0] waits;
+    int          load_first;
+    int          load_second;
+    int          load_after;
+    int          unused;
+
+    send_lone(32, 0, 4'd0);
+    repeat (2000) tick();
+    read_counter(REG_FACTOR_CYCLES, first, load_first);
+    read_counter(REG_FACTOR_CYCLES, second, load_second);
+    if (first == factor_total || second - first != 32'(load_second - load_first)) begin
+      fail($sformatf("FACTOR_CYCLES read back to back while one lane factors: %0d at cycle %0d, %0d at cycle %0d",
+                     first, load_first, second, load_second));
+    end
+
+    lite_tick();
+    lite_rst_n = 1'b0;
+    repeat (3) lite_tick();
+    lite_rst_n = 1'b1;
+    lite_tick();
+    control_value = control_reset();
+    timeout_value = 32'd64;
+    if (cfg_arready !== 1'b1) begin
+      fail("cfg_arready low in the first cycle after lite_rst_n");
+    end
+    read_counter(REG_FACTOR_CYCLES, after, load_after);
+    read_counter(REG_RECIP_WAITS, waits, unused);
+    if (after - second != 32'(load_after - load_second) || waits != waits_total) begin
+      fail($sformatf("counters after lite_rst_n: FACTOR_CYCLES %0d at cycle %0d after %0d at cycle %0d, RECIP_WAITS %0d after %0d",
+                     after, load_after, second, load_second, waits, waits_total));
+    end
+    $display("lite_rst_n while lane 0 factors: FACTOR_CYCLES %0d, %0d, then %0d in the first cycle after",
+             first, second, after);
+    wait_own();
+    usage_checkpoint("32x32 alone across lite_rst_n");
+  endtask
+
+  // rst_n while a lane factors, with a read under way. Its data loads three
+  // clk edges after the reset is first sampled when early is set, and one
+  // edge after otherwise. A load at or before the edge after the first low
+  // sample returns the running count, and a later one 0.
+  task automatic core_reset_alone(input int n, input int lane, input bit early);
+    logic [31:0] running;
+    logic [31:0] across;
+    logic [31:0] expected;
+    logic [31:0] data;
+    int          load_running;
+    int          load_across;
+    int          reset_edge;
+    int          unused;
+
+    send_lone(n, lane, 4'd0);
+    repeat (n * 40) tick();
+    read_counter(REG_FACTOR_CYCLES, running, load_running);
+    if (running == factor_total) begin
+      fail($sformatf("FACTOR_CYCLES %0d with lane %0d factoring", running, lane));
+    end
+
+    // the lite_clk edge that takes the address is the one after this tick
+    lite_tick();
+    cfg_araddr = REG_FACTOR_CYCLES;
+    cfg_arvalid = 1'b1;
+    if (early) begin
+      rst_n = 1'b0;
+      reset_edge = cycle + 1;
+    end
+    lite_tick();
+    cfg_arvalid = 1'b0;
+    if (!early) begin
+      rst_n = 1'b0;
+      reset_edge = cycle + 1;
+    end
+    cfg_rready = 1'b1;
+    while (!cfg_rvalid) lite_tick();
+    load_across = cycle;
+    across = cfg_rdata;
+    lite_tick();
+    cfg_rready = 1'b0;
+    expected = load_across <= reset_edge + 1 ? running + 32'(load_across - load_running) : 32'd0;
+    if (across !== expected) begin
+      fail($sformatf("FACTOR_CYCLES loaded %0d cycle(s) after rst_n was sampled low: %0d, expected %0d",
+                     load_across - reset_edge, across, expected));
+    end
+
+    // the reset drops the matrix, and both counters read 0 during it
+    forget_own();
+    forget_usage();
+    matrices_started = 0;
+    matrices_done = 0;
+    repeat (6) tick();
+    read_counter(REG_FACTOR_CYCLES, data, unused);
+    if (data !== 32'd0) begin
+      fail($sformatf("FACTOR_CYCLES %0d during rst_n", data));
+    end
+    read_counter(REG_RECIP_WAITS, data, unused);
+    if (data !== 32'd0) begin
+      fail($sformatf("RECIP_WAITS %0d during rst_n", data));
+    end
+
+    // reads back to back from the first cycle after the reset
+    rst_n = 1'b1;
+    tick();
+    read_counter(REG_FACTOR_CYCLES, data, unused);
+    if (data !== 32'd0) begin
+      fail($sformatf("FACTOR_CYCLES %0d in the first cycle after rst_n", data));
+    end
+    read_counter(REG_RECIP_WAITS, data, unused);
+    if (data !== 32'd0) begin
+      fail($sformatf("RECIP_WAITS %0d after rst_n", data));
+    end
+    $display("rst_n while lane %0d factors order %0d: FACTOR_CYCLES %0d, then %0d loaded %0d cycle(s) after the reset edge, then 0",
+             lane, n, running, across, load_across - reset_edge);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Checks of release 1.2 after the case
+  // ---------------------------------------------------------------------------
+
+  task automatic release_checks();
+    if (test_name == "config") begin
+      start_own();
+      lane_sweep(1, 5, 1'b0);
+      lane_sweep(2, 4, 1'b1);
+      two_lanes_at_once();
+      set_control(control_reset());
+      own_traffic = 1'b0;
+      register_sweep();
+    end
+    if (test_name == "reset") begin
+      start_own();
+      lite_reset_alone();
+      core_reset_alone(24, 1, 1'b0);
+      core_reset_alone(20, 2, 1'b1);
+      send_lone(12, 2, 4'd0);
+      wait_own();
+      usage_checkpoint("12x12 alone after rst_n");
+      own_traffic = 1'b0;
+    end
+    if (usage_runs()) begin
+      $display("usage counters: %0d checkpoints, FACTOR_CYCLES %0d, RECIP_WAITS %0d", usage_checks,
+               factor_total, waits_total);
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1334,6 +1933,11 @@
           if (a1 >= 10 && in_tready !== 1'b1) begin
             fail("in_tready low with every result out and every bank free");
           end
+          if (usage_runs()) begin
+            stop_background();
+            usage_checkpoint($sformatf("idle after %0d results", results_seen));
+            start_background();
+          end
         end
         ACT_WAIT: begin
           repeat (int'(a0)) tick();
@@ -1628,6 +2232,10 @@
     hold_out = 1'b0;
     r_hold = 1'b0;
     b_hold = 1'b0;
+    own_traffic = 1'b0;
+    own_beat = 0;
+    usage_checks = 0;
+    forget_usage();
     for (int l = 0; l < 8; l++) begin
       next_bank[l] = 2'd0;
     end
@@ -1639,6 +2247,7 @@
       last_cycle[r] = 0;
       matrix_phase[r] = 0;
       matrix_enable[r] = 5'h1F;
+      matrix_limit[r] = 4'h0;
     end
 
     rst_n = 1'b0;
@@ -1701,7 +2310,7 @@
     lite_read(REG_PARAMS, params, resp);
     lanes = int'(params[7:0]);
     if (resp !== RESP_OKAY || lanes < 3 || lanes > 5 || params[15:8] != 8'd4 || params[23:16] != 8'd2
-        || params[31:24] != 8'd0) begin
+        || params[31:24] != REVISION) begin
       fail($sformatf("PARAMS %08h resp %0d", params, resp));
       lanes = 4;
     end
@@ -1712,6 +2321,7 @@
     stop_background();
     ready_mode = READY_ALWAYS;
     final_checks();
+    release_checks();
     finish_run();
   end
 
diff -ruN a/tests/unit/csr_tb.sv b/tests/unit/csr_tb.sv
--- a/tests/unit/csr_tb.sv
+++ b/tests/unit/csr_tb.sv
@@ -42,6 +42,8 @@
   logic [31:0]       count_timeout_closes = 32'h0000_0033;
   logic [31:0]       count_results = 32'h0000_0044;
   logic [31:0]       count_flagged = 32'h0000_0055;
+  logic [31:0]       count_factor_cycles = 32'h0000_0066;
+  logic [31:0]       count_recip_waits = 32'h0000_0077;
   logic [LANES-1:0]  lane_busy = LANES'(5'b11010);
   logic              ingress_busy = 1'b1;
   logic              egress_busy = 1'b0;
@@ -79,6 +81,8 @@
     .count_timeout_closes (count_timeout_closes),
     .count_results        (count_results),
     .count_flagged        (count_flagged),
+    .count_factor_cycles  (count_factor_cycles),
+    .count_recip_waits    (count_recip_waits),
     .lane_busy            (lane_busy),
     .ingress_busy         (ingress_busy),
     .egress_busy          (egress_busy)
@@ -292,7 +296,7 @@
     resp = OKAY;
     case (address >> 2)
       0:  return 32'h444C_5531;
-      1:  return {8'd0, 8'd2, 8'd4, 8'(LANES)};
+      1:  return {8'd1, 8'd2, 8'd4, 8'(LANES)};
       2:  return {19'd0, 5'(model_lane_enable), 4'd0, model_slot_limit};
       3:  return {16'd0, model_timeout};
       4:  return {22'd0, egress_busy, ingress_busy, 3'd0, 5'(lane_busy)};
@@ -301,6 +305,8 @@
       10: return count_malformed;
       11: return count_flagged;
       12: return count_timeout_closes;
+      13: return count_factor_cycles;
+      14: return count_recip_waits;
       default: begin
         resp = SLVERR;
         return 32'd0;
@@ -378,7 +384,8 @@
   endtask
 
   int addresses[] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
-                      12'h014, 12'h018, 12'h01C, 12'h034, 12'h100, 12'hFFC, 12'h00A, 12'h00F};
+                      12'h034, 12'h038, 12'h014, 12'h018, 12'h01C, 12'h03C, 12'h100, 12'hFFC, 12'h00A, 12'h00F,
+                      12'h036, 12'h039};
 
   task automatic read_all();
     foreach (addresses[index]) begin
@@ -440,6 +447,8 @@
     queue_write(12'h020, 32'hFFFF_FFFF, 4'b1111, 0, 2);
     queue_write(12'h014, 32'hFFFF_FFFF, 4'b1111, 0, 0);
     queue_write(12'h800, 32'hFFFF_FFFF, 4'b1111, 0, 0);
+    queue_write(12'h034, 32'hFFFF_FFFF, 4'b1111, 0, 1);
+    queue_write(12'h038, 32'hFFFF_FFFF, 4'b1111, 2, 0);
     wait_idle();
     check_outputs();
     read_all();
@@ -481,6 +490,8 @@
     count_malformed = 32'hDEAD_0003;
     count_flagged = 32'hDEAD_0004;
     count_timeout_closes = 32'hDEAD_0005;
+    count_factor_cycles = 32'hDEAD_0006;
+    count_recip_waits = 32'hDEAD_0007;
     lane_busy = LANES'(5'b00101);
     egress_busy = 1'b1;
     read_all();
diff -ruN a/tests/unit/recip.f b/tests/unit/recip.f
--- a/tests/unit/recip.f
+++ b/tests/unit/recip.f
@@ -1,8 +1,9 @@
 // ----------------------------------------------------------------------------
-// recip.f  Unit testbench files of the shared reciprocal
+// recip.f  Unit testbench files of the reciprocal and usage counters
 // ----------------------------------------------------------------------------
 
 tests/unit/lane_icg_cell.sv
 rtl/lu_clock_gate.sv
 rtl/lu_recip.sv
+rtl/lu_usage.sv
 tests/unit/recip_tb.sv
diff -ruN a/tests/unit/recip_tb.sv b/tests/unit/recip_tb.sv
--- a/tests/unit/recip_tb.sv
+++ b/tests/unit/recip_tb.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// recip_tb.sv  Reciprocal unit testbench, values, order and latency
+// recip_tb.sv  Reciprocal and usage counter unit testbench
 // ----------------------------------------------------------------------------
 
 `timescale 1ns / 1ps
@@ -21,6 +21,10 @@
   logic [LANES*32-1:0] req_value;
   logic [LANES-1:0]    resp_valid;
   logic [LANES*32-1:0] resp_value;
+  logic [LANES-1:0]    waiting;
+  logic [LANES-1:0]    factoring;
+  logic [31:0]         factor_count;
+  logic [31:0]         wait_count;
 
   always #0.5 clk = ~clk;
 
@@ -31,7 +35,20 @@
     .req_valid  (req_valid),
     .req_value  (req_value),
     .resp_valid (resp_valid),
-    .resp_value (resp_value)
+    .resp_value (resp_value),
+    .waiting    (waiting)
+  );
+
+  // The usage counters count the reciprocal's waiting lanes and random
+  // factoring lanes.
+  lu_usage #(.LANES(LANES)) usage (
+    .clk                 (clk),
+    .scan_en             (1'b0),
+    .rst_n               (rst_n),
+    .lane_factoring      (factoring),
+    .recip_waiting       (waiting),
+    .count_factor_cycles (factor_count),
+    .count_recip_waits   (wait_count)
   );
 
   // ==========================================================================
@@ -55,6 +72,23 @@
   longint      model_due      [8][$];
   int          model_last;
 
+  // Lanes left waiting by each grant, and how often several wait at once
+  int     reset_cycles;
+  int     wait_total;
+  int     wait_cycles [LANES];
+
+  // Usage counter model. A cycle's lanes are taken at the next edge and
+  // added at the one after, and the edge after the first low sample of
+  // rst_n clears both counters.
+  bit          usage_reset_q;
+  int          factor_events;
+  int          wait_events;
+  int          factor_step;
+  int          wait_step;
+  logic [31:0] factor_model;
+  logic [31:0] wait_model;
+  longint      factor_carries;
+
   longint cycle;
   int     errors;
   int     checked;
@@ -114,8 +148,14 @@
     model_last = LANES - 1;
   endfunction
 
-  // One round-robin grant among requests sampled before this cycle.
-  function automatic void model_grant();
+  // One round-robin grant among requests sampled before this cycle. Every
+  // other lane with a request pending waits in this cycle.
+  function automatic logic [LANES-1:0] model_grant();
+    logic [LANES-1:0] left;
+    left = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      left[lane] = model_waiting[lane].size() != 0;
+    end
     for (int offset = 1; offset <= LANES; offset++) begin
       int lane;
       lane = (model_last + offset) % LANES;
@@ -123,9 +163,45 @@
         void'(model_waiting[lane].pop_front());
         model_due[lane].push_back(cycle + longint'(GrantToResponse));
         model_last = lane;
+        left[lane] = 1'b0;
         break;
       end
     end
+    return left;
+  endfunction
+
+  function automatic void check_waiting(input logic [LANES-1:0] expected);
+    if (waiting !== expected) begin
+      fail($sformatf("waiting %b, expected %b", waiting, expected));
+    end
+    wait_total += $countones(expected);
+    wait_cycles[$countones(expected)]++;
+    wait_events = $countones(expected);
+  endfunction
+
+  // the edge just passed, then the counters against the model
+  function automatic void usage_edge();
+    if (!usage_reset_q) begin
+      factor_model = 32'd0;
+      wait_model = 32'd0;
+      factor_step = 0;
+      wait_step = 0;
+    end else begin
+      if (factor_model[15:0] + 16'(factor_step) < factor_model[15:0]) begin
+        factor_carries++;
+      end
+      factor_model += 32'(factor_step);
+      wait_model += 32'(wait_step);
+      factor_step = factor_events;
+      wait_step = wait_events;
+    end
+    usage_reset_q = rst_n === 1'b1;
+    factor_events = 0;
+    wait_events = 0;
+    if (factor_count !== factor_model || wait_count !== wait_model) begin
+      fail($sformatf("FACTOR_CYCLES %0d RECIP_WAITS %0d, expected %0d and %0d", factor_count, wait_count,
+                     factor_model, wait_model));
+    end
   endfunction
 
   // Responses are checked at the falling edge, after the rising edge that
@@ -194,14 +270,25 @@
     sent++;
   endtask
 
+  // The unit's reset is registered, so its requests clear one edge after the
+  // reset is first sampled. From then on no lane waits.
   task automatic next_cycle();
     @(negedge clk);
+    usage_edge();
     req_valid = '0;
     req_value = {LANES{32'hx}};
     if (rst_n === 1'b1) begin
-      model_grant();
+      reset_cycles = 0;
+      check_waiting(model_grant());
+    end else begin
+      reset_cycles++;
+      if (reset_cycles > 1) begin
+        check_waiting('0);
+      end
     end
     check_responses();
+    factoring = LANES'($urandom);
+    factor_events = $countones(factoring);
   endtask
 
   task automatic drain();
@@ -236,6 +323,18 @@
     quiet           = 1'b1;
     next_vector     = 0;
     sent            = 0;
+    reset_cycles    = 0;
+    usage_reset_q   = 1'b0;
+    factor_events   = 0;
+    wait_events     = 0;
+    factor_step     = 0;
+    wait_step       = 0;
+    factor_model    = 32'd0;
+    wait_model      = 32'd0;
+    factor_carries  = 0;
+    factoring       = '0;
+    wait_total      = 0;
+    wait_cycles     = '{default: 0};
     req_valid       = '0;
     req_value       = '0;
     rst_n           = 1'b0;
@@ -303,6 +402,13 @@
     drain();
     $display("recip_tb: %0d responses checked, worst latency under contention %0d", checked,
              contended_worst);
+    $display("recip_tb: %0d lane-cycles of waiting, %0d cycles with %0d lanes waiting", wait_total,
+             wait_cycles[LANES - 1], LANES - 1);
+    $display("recip_tb: FACTOR_CYCLES %0d after %0d carries into its upper half, RECIP_WAITS %0d", factor_model,
+             factor_carries, wait_model);
+    if (wait_cycles[LANES - 1] == 0 || wait_model[31:16] == 16'd0 || factor_carries < 2) begin
+      fail("the counters did not see several lanes waiting at once and carries into both upper halves");
+    end
 
     // Reset at every offset into a burst. From the edge that samples the
     // reset low no response may appear, and requests in the first cycle after
