diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/lu_lane_drain.sv",
     "rtl/lu_lane.sv",
     "rtl/lu_recip.sv",
+    "rtl/lu_usage.sv",
     "rtl/lu_ingress.sv",
     "rtl/lu_egress.sv",
     "rtl/lu_csr.sv",
diff -ruN a/rtl/duiker_lu.sv b/rtl/duiker_lu.sv
--- a/rtl/duiker_lu.sv
+++ b/rtl/duiker_lu.sv
@@ -74,6 +74,8 @@
   logic [LANES*32-1:0]    rcp_req_value;
   logic [LANES-1:0]       rcp_resp_valid;
   logic [LANES*32-1:0]    rcp_resp_value;
+  logic [LANES-1:0]       rcp_waiting;
+  logic [LANES-1:0]       lane_factoring;
 
   logic                   order_push;
   logic [2:0]             order_lane;
@@ -89,6 +91,8 @@
   logic [31:0]            count_flagged;
   logic                   ingress_busy;
   logic                   egress_busy;
+  logic [31:0]            count_factor_cycles;
+  logic [31:0]            count_recip_waits;
 
   // ---------------------------------------------------------------------------
   // Ingress, west edge
@@ -173,7 +177,8 @@
       .ebus_out_last      (ebus_last[lane+1]),
       .ebus_out_bank_last (ebus_bank_last[lane+1]),
       .ebus_out_ready     (ebus_ready[lane+1]),
-      .busy               (lane_busy[lane])
+      .busy               (lane_busy[lane]),
+      .factoring          (lane_factoring[lane])
     );
   end
 
@@ -190,7 +195,24 @@
     .req_valid  (rcp_req_valid),
     .req_value  (rcp_req_value),
     .resp_valid (rcp_resp_valid),
-    .resp_value (rcp_resp_value)
+    .resp_value (rcp_resp_value),
+    .waiting    (rcp_waiting)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Factoring and reciprocal contention counters
+  // ---------------------------------------------------------------------------
+
+  lu_usage #(
+    .LANES (LANES)
+  ) u_usage (
+    .clk                 (clk),
+    .scan_en             (scan_en),
+    .rst_n               (rst_n),
+    .lane_factoring      (lane_factoring),
+    .recip_waiting       (rcp_waiting),
+    .count_factor_cycles (count_factor_cycles),
+    .count_recip_waits   (count_recip_waits)
   );
 
   // ---------------------------------------------------------------------------
@@ -257,6 +279,8 @@
     .count_timeout_closes (count_timeout_closes),
     .count_results        (count_results),
     .count_flagged        (count_flagged),
+    .count_factor_cycles  (count_factor_cycles),
+    .count_recip_waits    (count_recip_waits),
     .lane_busy            (lane_busy),
     .ingress_busy         (ingress_busy),
     .egress_busy          (egress_busy)
diff -ruN a/rtl/lu_csr.sv b/rtl/lu_csr.sv
--- a/rtl/lu_csr.sv
+++ b/rtl/lu_csr.sv
@@ -40,6 +40,8 @@
   input  logic [31:0]        count_timeout_closes,
   input  logic [31:0]        count_results,
   input  logic [31:0]        count_flagged,
+  input  logic [31:0]        count_factor_cycles,
+  input  logic [31:0]        count_recip_waits,
   input  logic [LANES-1:0]   lane_busy,
   input  logic               ingress_busy,
   input  logic               egress_busy
@@ -59,9 +61,11 @@
   localparam logic [9:0] WORD_MALFORMED      = 10'h00A;
   localparam logic [9:0] WORD_FLAGGED        = 10'h00B;
   localparam logic [9:0] WORD_TIMEOUT_CLOSES = 10'h00C;
+  localparam logic [9:0] WORD_FACTOR_CYCLES  = 10'h00D;
+  localparam logic [9:0] WORD_RECIP_WAITS    = 10'h00E;
 
   localparam logic [31:0] ID_VALUE     = 32'h444C_5531;
-  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd2, 8'd4, 8'(LANES)};
+  localparam logic [31:0] PARAMS_VALUE = {8'd1, 8'd2, 8'd4, 8'(LANES)};
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -258,6 +262,8 @@
       WORD_MALFORMED:      read_value = count_malformed;
       WORD_FLAGGED:        read_value = count_flagged;
       WORD_TIMEOUT_CLOSES: read_value = count_timeout_closes;
+      WORD_FACTOR_CYCLES:  read_value = count_factor_cycles;
+      WORD_RECIP_WAITS:    read_value = count_recip_waits;
       default: begin
         read_value  = 32'd0;
         read_mapped = 1'b0;
diff -ruN a/rtl/lu_lane.sv b/rtl/lu_lane.sv
--- a/rtl/lu_lane.sv
+++ b/rtl/lu_lane.sv
@@ -45,7 +45,8 @@
   output logic         ebus_out_bank_last,
   input  logic         ebus_out_ready,
 
-  output logic         busy
+  output logic         busy,
+  output logic         factoring
 );
 
   localparam logic [1:0] OpWrite = 2'd0;
@@ -572,6 +573,9 @@
     end
   end
 
+  // a bank is in the factor state, for the factoring counter
+  assign factoring = bank_state[0] == BankFactoring || bank_state[1] == BankFactoring;
+
   always_ff @(posedge clk) begin
     if (!reset_q) begin
       busy <= 1'b0;
diff -ruN a/rtl/lu_recip.sv b/rtl/lu_recip.sv
--- a/rtl/lu_recip.sv
+++ b/rtl/lu_recip.sv
@@ -11,7 +11,8 @@
   input  logic [LANES-1:0]    req_valid,
   input  logic [LANES*32-1:0] req_value,
   output logic [LANES-1:0]    resp_valid,
-  output logic [LANES*32-1:0] resp_value
+  output logic [LANES*32-1:0] resp_value,
+  output logic [LANES-1:0]    waiting
 );
 
   // Quotient digits found in each recurrence stage. Their sum is 25, one
@@ -103,6 +104,10 @@
     end
   end
 
+  // A pending request that is not granted waits for another lane's, since
+  // some lane is granted in every cycle with a request pending.
+  assign waiting = pending & ~grant;
+
   always_ff @(posedge clk) begin
     if (!reset_q) begin
       last_grant <= LANES'(1) << (LANES - 1);
diff -ruN a/rtl/lu_usage.sv b/rtl/lu_usage.sv
--- a/rtl/lu_usage.sv
+++ b/rtl/lu_usage.sv
@@ -0,0 +1,102 @@
+// ----------------------------------------------------------------------------
+// lu_usage.sv  Factoring and reciprocal contention counters
+// ----------------------------------------------------------------------------
+
+module lu_usage #(
+  parameter int LANES = 4
+) (
+  input  logic             clk,
+  input  logic             scan_en,
+  input  logic             rst_n,
+  input  logic [LANES-1:0] lane_factoring,
+  input  logic [LANES-1:0] recip_waiting,
+  output logic [31:0]      count_factor_cycles,
+  output logic [31:0]      count_recip_waits
+);
+
+  localparam int COUNTERS = 2;
+  localparam int STEP     = $clog2(LANES + 1);
+
+  // ---------------------------------------------------------------------------
+  // Reset
+  // ---------------------------------------------------------------------------
+
+  logic reset_q;
+
+  always_ff @(posedge clk) begin
+    reset_q <= rst_n;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Lane counts of each cycle
+  // ---------------------------------------------------------------------------
+
+  logic [COUNTERS-1:0][STEP-1:0] count_step_q;
+
+  function automatic logic [STEP-1:0] ones(input logic [LANES-1:0] bits);
+    logic [STEP-1:0] total;
+    total = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      total = total + STEP'(bits[lane]);
+    end
+    return total;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (!reset_q) begin
+      count_step_q <= '0;
+    end else begin
+      count_step_q[0] <= ones(lane_factoring);
+      count_step_q[1] <= ones(recip_waiting);
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Counter halves, one gate each
+  // ---------------------------------------------------------------------------
+
+  logic [COUNTERS-1:0][15:0] count_low_q;
+  logic [COUNTERS-1:0][15:0] count_high_q;
+
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
+    logic        count_low_clk;
+    logic        count_high_clk;
+    logic [16:0] count_low_sum;
+
+    assign count_low_sum = {1'b0, count_low_q[counter]} + 17'(count_step_q[counter]);
+
+    lu_clock_gate u_count_low_gate (
+      .clk       (clk),
+      .enable    (!reset_q || count_step_q[counter] != '0),
+      .scan_en   (scan_en),
+      .gated_clk (count_low_clk)
+    );
+
+    lu_clock_gate u_count_high_gate (
+      .clk       (clk),
+      .enable    (!reset_q || count_low_sum[16]),
+      .scan_en   (scan_en),
+      .gated_clk (count_high_clk)
+    );
+
+    always_ff @(posedge count_low_clk) begin
+      if (!reset_q) begin
+        count_low_q[counter] <= 16'd0;
+      end else begin
+        count_low_q[counter] <= count_low_sum[15:0];
+      end
+    end
+
+    always_ff @(posedge count_high_clk) begin
+      if (!reset_q) begin
+        count_high_q[counter] <= 16'd0;
+      end else begin
+        count_high_q[counter] <= count_high_q[counter] + 16'd1;
+      end
+    end
+  end
+
+  assign count_factor_cycles = {count_high_q[0], count_low_q[0]};
+  assign count_recip_waits   = {count_high_q[1], count_low_q[1]};
+
+endmodule
