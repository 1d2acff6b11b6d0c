// ----------------------------------------------------------------------------
// lu_egress.sv  In-order bank drain and east stream output
// ----------------------------------------------------------------------------

module lu_egress #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,

  input  logic               order_push,
  input  logic [2:0]         order_lane,
  output logic [LANES-1:0]   drain_grant,

  input  logic               ebus_valid,
  input  logic [127:0]       ebus_data,
  input  logic [7:0]         ebus_user,
  input  logic               ebus_last,
  input  logic               ebus_bank_last,
  output logic               ebus_ready,

  output logic [127:0]       out_tdata,
  output logic [7:0]         out_tuser,
  output logic               out_tlast,
  output logic               out_tvalid,
  input  logic               out_tready,

  output logic [31:0]        count_results,
  output logic [31:0]        count_flagged,
  output logic               busy
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int DEPTH        = 2 * LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);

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
  // Order FIFO
  // ---------------------------------------------------------------------------

  logic [2:0]              order_entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   order_count_q;
  logic [2:0]              head_lane;
  logic                    order_pop;

  assign head_lane = order_entry_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry_q[write_pointer_q] <= order_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      order_count_q   <= '0;
    end else begin
      if (order_push) begin
        write_pointer_q <= (write_pointer_q == LAST_POINTER) ? '0 : write_pointer_q + 1'b1;
      end
      if (order_pop) begin
        read_pointer_q <= (read_pointer_q == LAST_POINTER) ? '0 : read_pointer_q + 1'b1;
      end
      if (order_push && !order_pop) begin
        order_count_q <= order_count_q + 1'b1;
      end
      if (order_pop && !order_push) begin
        order_count_q <= order_count_q - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain grant
  // ---------------------------------------------------------------------------

  logic             draining_q;
  logic [LANES-1:0] grant_q;
  logic             issue;
  logic             accept;

  assign accept    = ebus_valid & ebus_ready;
  assign order_pop = draining_q && accept && ebus_bank_last;
  assign issue     = !draining_q && (order_count_q != '0);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      draining_q <= 1'b0;
      grant_q    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant_q[lane] <= issue && (head_lane == 3'(lane));
      end
      if (issue) begin
        draining_q <= 1'b1;
      end
      if (order_pop) begin
        draining_q <= 1'b0;
      end
    end
  end

  assign drain_grant = grant_q;

  // ---------------------------------------------------------------------------
  // Elastic input stage
  // ---------------------------------------------------------------------------

  // Two entries in a ring. A free entry samples the bus in every cycle, so
  // out_tready reaches only the pointers and flags, not the entry data.
  logic               ready_q;
  logic               pop;

  logic [1:0]         entry_valid_q;
  logic [1:0][127:0]  entry_data_q;
  logic [1:0][7:0]    entry_user_q;
  logic [1:0]         entry_last_q;
  logic               entry_write_q;
  logic               entry_read_q;

  logic               head_valid;
  logic [127:0]       head_data;
  logic [7:0]         head_user;
  logic               head_last;

  logic [1:0]         entry_valid_next;

  assign ebus_ready = ready_q & port_reset_q;

  always_comb begin
    entry_valid_next = entry_valid_q;
    if (pop) begin
      entry_valid_next[entry_read_q] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[entry_write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_q         <= 1'b1;
      entry_valid_q   <= 2'b00;
      entry_write_q <= 1'b0;
      entry_read_q  <= 1'b0;
    end else begin
      ready_q       <= entry_valid_next != 2'b11;
      entry_valid_q <= entry_valid_next;
      if (accept) begin
        entry_write_q <= !entry_write_q;
      end
      if (pop) begin
        entry_read_q <= !entry_read_q;
      end
    end
  end

  // one gate per entry, open while the entry is free
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    lu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (!entry_valid_q[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q[entry] <= ebus_data;
      entry_user_q[entry] <= ebus_user;
      entry_last_q[entry] <= ebus_last;
    end
  end

  assign head_valid = entry_valid_q[entry_read_q];
  assign head_data  = entry_data_q[entry_read_q];
  assign head_user  = entry_user_q[entry_read_q];
  assign head_last  = entry_last_q[entry_read_q];

  // ---------------------------------------------------------------------------
  // Output stage at the east pins
  // ---------------------------------------------------------------------------

  // out_tready is used unregistered as the load enable, because a registered
  // copy would drop or repeat a beat when the sink changes its mind.
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [7:0]   out_user_q;
  logic         out_last_q;
  logic         load;

  assign load = !out_valid_q || out_tready;
  assign pop  = load && head_valid;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      out_valid_q <= 1'b0;
      out_user_q  <= 8'd0;
      out_last_q  <= 1'b0;
    end else begin
      if (load) begin
        out_valid_q <= head_valid;
      end
      // TUSER and TLAST follow a valid head beat only, so that they never
      // take the contents of a tap entry that was never written.
      if (pop) begin
        out_user_q  <= head_user;
        out_last_q  <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= head_data;
    end
  end

  assign out_tvalid = out_valid_q & port_reset_q;
  assign out_tdata  = out_data_q;
  assign out_tuser  = out_user_q;
  assign out_tlast  = out_last_q;

  // ---------------------------------------------------------------------------
  // Counters and busy
  // ---------------------------------------------------------------------------

  // The status beat leaving is registered first to keep out_tready off the
  // counters. Each counter is two halves of 16 bits, and the upper half
  // steps in the cycle that the lower half wraps, using a flag registered
  // a cycle ahead, so that no carry crosses all 32 bits in one cycle.
  localparam int COUNTERS = 2;

  logic [COUNTERS-1:0]       count_event_q;
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;
  logic [COUNTERS-1:0]       count_low_full_q;
  logic                      busy_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count_event_q    <= '0;
      count_low_full_q <= '0;
      busy_q           <= 1'b0;
    end else begin
      count_event_q[0] <= out_valid_q && out_tready && out_last_q;
      count_event_q[1] <= out_valid_q && out_tready && out_last_q && (out_data_q[26:24] != 3'd0);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (count_event_q[counter]) begin
          count_low_full_q[counter] <= count_low_q[counter] == 16'hfffe;
        end else begin
          count_low_full_q[counter] <= count_low_q[counter] == 16'hffff;
        end
      end
      busy_q <= (order_count_q != '0) | draining_q | (entry_valid_q != 2'b00) | out_valid_q | (count_event_q != '0);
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

  assign count_results = {count_high_q[0], count_low_q[0]};
  assign count_flagged = {count_high_q[1], count_low_q[1]};
  assign busy          = busy_q;

endmodule
