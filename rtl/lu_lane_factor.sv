// ----------------------------------------------------------------------------
// lu_lane_factor.sv  Factoring sequencer and datapath of one lane
// ----------------------------------------------------------------------------

module lu_lane_factor (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  input  logic         start,
  input  logic [5:0]   order,
  input  logic [3:0]   capacity,
  input  logic [7:0]   present,
  output logic         active,
  output logic         done,

  output logic [5:0]   table_index,
  input  logic [4:0]   table_entry,
  output logic         swap_valid,
  output logic [5:0]   swap_index_a,
  output logic [4:0]   swap_entry_a,
  output logic [5:0]   swap_index_b,
  output logic [4:0]   swap_entry_b,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,

  output logic         flag_valid,
  output logic [2:0]   flag_slot,
  output logic [2:0]   flag_bits,
  output logic [5:0]   flag_step,

  output logic         rcp_req_valid,
  output logic [31:0]  rcp_req_value,
  input  logic         rcp_resp_valid,
  input  logic [31:0]  rcp_resp_value
);

  localparam logic [31:0] NegZero = 32'h8000_0000;

  localparam logic [1:0] KindNone = 2'd0;
  localparam logic [1:0] KindRow  = 2'd1;
  localparam logic [1:0] KindPro  = 2'd2;
  localparam logic [1:0] KindWait = 2'd3;

  localparam logic [1:0] DestNone   = 2'd0;
  localparam logic [1:0] DestSearch = 2'd1;
  localparam logic [1:0] DestRow    = 2'd2;
  localparam logic [1:0] DestPivot  = 2'd3;

  // One word slot of the schedule. A row descriptor covers one word of a
  // row. A prologue issues the first multiplier of a slot-step, and a wait
  // holds the place of a prologue that cannot start yet.
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] slot;
    logic [4:0] step;
    logic [5:0] sbase;
    logic [4:0] row;
    logic [2:0] word;
    logic       par;
    logic       pb;
    logic       filled;
    logic [7:0] addr;
    logic [4:0] phys;
    logic       first;
    logic       last_word;
    logic       last_row;
    logic       m_valid;
    logic       m_new;
    logic       chained;
    logic [1:0] m_elem;
    logic [1:0] m_pos;
    logic [5:0] nx_index;
    logic [5:0] nx_sbase;
    logic [2:0] nx_word;
    logic       nx_filled;
  } desc_t;

  // issued word slot, kept until its write-back
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] slot;
    logic [4:0] step;
    logic       filled;
    logic [7:0] addr;
  } history_t;

  typedef struct packed {
    logic       exists;
    logic [2:0] slot;
    logic [4:0] step;
    logic [5:0] sbase;
  } slot_step_t;

  typedef struct packed {
    logic       valid;
    logic       ce;
    logic       use_table;
    logic [5:0] index;
    logic [5:0] sbase;
    logic [2:0] word;
    logic [7:0] direct;
    logic [1:0] dest;
    logic       par;
    logic       pb;
    logic [2:0] pword;
    logic       first;
    logic       last;
    logic [4:0] row;
    logic [2:0] slot;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] elem;
    logic       lpos;
    logic       mult;
    logic       par;
    logic       cmp;
    logic       cmp_first;
    logic       cmp_last;
    logic [4:0] row;
    logic [4:0] phys;
    logic [2:0] slot;
    logic [5:0] sbase;
    logic [4:0] target;
  } tag_t;

  // ==========================================================================
  // Bank geometry
  // ==========================================================================

  logic [5:0] n;
  logic [2:0] last_word;
  logic [1:0] stride_log;
  logic [3:0] slots;
  logic [7:0] filled;
  logic [4:0] last_step;
  logic [4:0] last_row;
  logic       wide_rows;

  logic [3:0] order_words;

  assign order_words = 4'((order + 6'd3) >> 2);

  logic geometry_clk;

  lu_clock_gate u_geometry_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    n         <= order;
    last_word <= 3'(order_words - 4'd1);
    slots     <= capacity;
    filled    <= present;
    last_step <= 5'(order - 6'd2);
    last_row  <= 5'(order - 6'd1);
    wide_rows <= order_words > 4'd4;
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

  function automatic slot_step_t successor(input logic [2:0] slot, input logic [4:0] step,
                                           input logic [5:0] sbase, input logic [3:0] count,
                                           input logic [5:0] size, input logic [4:0] final_step);
    slot_step_t next;
    if ({1'b0, slot} + 4'd1 < count) begin
      next.exists = 1'b1;
      next.slot   = slot + 3'd1;
      next.step   = step;
      next.sbase  = sbase + size;
    end else begin
      next.exists = step < final_step;
      next.slot   = 3'd0;
      next.step   = step + 5'd1;
      next.sbase  = 6'd0;
    end
    return next;
  endfunction

  // Rows of up to four words keep two pivot rows, one in each half of the
  // buffer. Longer rows occur only with one slot, where the next pivot row
  // is loaded after the last write-back of the step and so after the last
  // use of the current one, and take the whole buffer.
  function automatic logic [2:0] pivot_slot(input logic pb, input logic [2:0] word);
    return wide_rows ? word : {pb, word[1:0]};
  endfunction

  // ==========================================================================
  // Word slot phase
  // ==========================================================================

  // Every word takes four cycles. Phase 1 writes back, phase 2 reads the
  // next row word, phases 3 and 0 load pivot rows.
  //
  // The phase starts at a boundary with each bank and stays there while the
  // read stage waits with nothing in flight. A free-running phase would start
  // each bank at a point left by earlier work, and the factoring time would
  // then vary by up to three cycles.
  logic [1:0] phase;
  logic       boundary;
  logic       idle_wait;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      phase <= 2'd3;
    end else if (!idle_wait) begin
      phase <= phase + 2'd1;
    end
  end

  assign boundary = phase == 2'd3;

  // ==========================================================================
  // State declarations
  // ==========================================================================

  // Descriptor fields and buffer entries load through gates of their own,
  // each in a block of its own, which the linter reports as several drivers.
  /* verilator lint_off MULTIDRIVEN */

  // The issue stage and the write-back history use only part of a
  // descriptor, and synthesis removes the unused fields.
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t       rd_desc;
  desc_t       ld_desc;
  history_t    hist1;
  history_t    hist2;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [0:1][7:0]   rowbase;
  logic [0:1][4:0]   physrow;
  logic [0:1][127:0] row_buffer;
  logic [0:7][127:0] pivot_buffer;
  logic [0:7][31:0]  fifo_value;
  logic [0:1][31:0]  l_reg;
  logic [127:0] write_word;

  /* verilator lint_on MULTIDRIVEN */

  logic        rd_fresh;

  logic        searching;
  logic [2:0]  search_slot;
  logic [4:0]  search_row;
  logic [5:0]  search_sbase;

  logic [7:0]  known;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_go;

  logic [3:0]  alloc_ptr;
  logic [3:0]  req_ptr;
  logic [3:0]  resp_ptr;
  logic [3:0]  head_ptr;
  logic [31:0] r_cur;

  read_t       rq;
  read_t       rq_next;

  logic [31:0] fma_result;
  tag_t        op_tag;
  tag_t        tag_pipe [4];
  tag_t        out_tag;

  logic        pivot_done;
  logic [31:0] pivot_value;
  logic [4:0]  pivot_row;
  logic [4:0]  pivot_phys;
  logic [4:0]  pivot_first_phys;
  logic [13:0] pivot_tag;

  logic        finishing;
  logic [3:0]  finish_count;

  // ==========================================================================
  // Reciprocal queue
  // ==========================================================================

  // Entries are allocated in slot-step order when a pivot is known, sent
  // with at most two outstanding, filled in order and taken at the first
  // multiplier of their slot-step.
  logic        fin_alloc;
  logic [3:0]  outstanding;
  logic [3:0]  allocated_ahead;
  logic [3:0]  returned_ahead;
  logic        head_returned;
  logic        pop;
  logic [3:0]  pop_shift;
  logic        eff_alloc;
  logic        eff_ret;

  assign outstanding     = req_ptr - resp_ptr;
  assign allocated_ahead = alloc_ptr - head_ptr;
  assign returned_ahead  = resp_ptr - head_ptr;
  assign head_returned   = returned_ahead != 4'd0;
  assign pop_shift       = {3'd0, pop};
  assign eff_alloc       = allocated_ahead > pop_shift;
  assign eff_ret         = returned_ahead > pop_shift;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      alloc_ptr     <= 4'd0;
      req_ptr       <= 4'd0;
      resp_ptr      <= 4'd0;
      rcp_req_valid <= 1'b0;
    end else begin
      if (fin_alloc) begin
        alloc_ptr <= alloc_ptr + 4'd1;
      end
      if (req_ptr != alloc_ptr && outstanding < 4'd2) begin
        rcp_req_valid <= 1'b1;
        req_ptr       <= req_ptr + 4'd1;
      end else begin
        rcp_req_valid <= 1'b0;
      end
      if (rcp_resp_valid) begin
        resp_ptr <= resp_ptr + 4'd1;
      end
    end
  end

  // a response wins over an allocation of the same entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_fifo
    logic alloc_hit;
    logic resp_hit;
    logic fifo_clk;

    assign alloc_hit = fin_alloc && alloc_ptr[2:0] == 3'(entry);
    assign resp_hit  = rcp_resp_valid && resp_ptr[2:0] == 3'(entry);

    lu_clock_gate u_fifo_gate (
      .clk       (clk),
      .enable    (alloc_hit || resp_hit),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      if (resp_hit) begin
        fifo_value[entry] <= rcp_resp_value;
      end else begin
        fifo_value[entry] <= pivot_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    rcp_req_value <= fifo_value[req_ptr[2:0]];
  end

  // ==========================================================================
  // Pivot finish: flags, table swap, reciprocal request
  // ==========================================================================

  logic [2:0]  fin_slot;
  logic [5:0]  fin_sbase;
  logic [4:0]  fin_target;
  logic        fin_filled;
  logic        pivot_nan;
  logic        pivot_zero;
  logic        pivot_inf;
  logic        pivot_underflow;

  assign fin_slot   = pivot_tag[13:11];
  assign fin_sbase  = pivot_tag[10:5];
  assign fin_target = pivot_tag[4:0];
  assign fin_filled = filled[fin_slot];

  assign pivot_zero      = pivot_value[30:23] == 8'h00;
  assign pivot_nan       = pivot_value[30:23] == 8'hFF && pivot_value[22:0] != 23'd0;
  assign pivot_inf       = pivot_value[30:23] == 8'hFF && pivot_value[22:0] == 23'd0;
  assign pivot_underflow = !pivot_nan && !pivot_zero && !pivot_inf
                           && pivot_value[30:0] > 31'h7E80_0000 && fin_target <= last_step;

  assign fin_alloc    = pivot_done && fin_target <= last_step;

  assign swap_valid   = pivot_done && fin_filled;
  assign swap_index_a = fin_sbase + {1'b0, fin_target};
  assign swap_entry_a = pivot_phys;
  assign swap_index_b = fin_sbase + {1'b0, pivot_row};
  assign swap_entry_b = pivot_first_phys;

  assign flag_valid   = pivot_done && fin_filled;
  assign flag_slot    = fin_slot;
  assign flag_bits    = {pivot_underflow, pivot_nan, pivot_zero};
  assign flag_step    = {1'b0, fin_target};

  // ==========================================================================
  // Step-0 search
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      searching <= 1'b0;
    end else if (start) begin
      searching  <= 1'b1;
      search_row <= 5'd0;
    end else if (searching) begin
      if (search_row == last_row) begin
        search_row <= 5'd0;
        if ({1'b0, search_slot} + 4'd1 == slots) begin
          searching <= 1'b0;
        end
      end else begin
        search_row <= search_row + 5'd1;
      end
    end
  end

  // slot and base move on at the last row of each slot
  logic search_clk;

  lu_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (reset_n && (start || (searching && search_row == last_row))),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (start) begin
      search_slot  <= 3'd0;
      search_sbase <= 6'd0;
    end else begin
      search_slot  <= search_slot + 3'd1;
      search_sbase <= search_sbase + n;
    end
  end

  // ==========================================================================
  // Sequencer: read stage and issue stage descriptors
  // ==========================================================================

  logic       hold;
  logic       advance;
  logic       rd_update;
  desc_t      nb;
  slot_step_t rd_next;
  slot_step_t nb_next;
  logic       pro_candidate;
  logic       pro_ok;
  logic       chain_ok;
  logic [2:0] pro_slot;
  logic [4:0] pro_step;
  logic [5:0] pro_sbase;
  logic [2:0] first_word;

  // A slot with a row word still to be written from an earlier step must
  // not have its next rows read yet.
  function automatic logic writes_slot(input logic [1:0] kind, input logic [2:0] desc_slot,
                                       input logic [2:0] slot);
    return kind == KindRow && desc_slot == slot;
  endfunction

  assign hold = (rd_desc.kind == KindPro && !head_returned)
             || (rd_desc.kind == KindRow && !buffer_go[rd_desc.pb]);
  assign advance   = (rd_desc.kind == KindRow || rd_desc.kind == KindPro) && !hold;
  assign pop       = advance && rd_desc.m_new;
  assign rd_update = advance || rd_desc.kind == KindWait;

  // The read-stage descriptor changes only at a slot boundary, so its two
  // successors are registered during the slot and ready at the next one.
  slot_step_t rd_next2;

  always_ff @(posedge clk) begin
    rd_next  <= successor(rd_desc.slot, rd_desc.step, rd_desc.sbase, slots, n, last_step);
    rd_next2 <= successor(rd_next.slot, rd_next.step, rd_next.sbase, slots, n, last_step);
  end

  desc_t nb_base;

  // slot-step, row and word of the next read-stage descriptor
  always_comb begin
    nb_base       = rd_desc;
    pro_candidate = 1'b0;
    pro_slot      = rd_desc.slot;
    pro_step      = rd_desc.step;
    pro_sbase     = rd_desc.sbase;

    case (rd_desc.kind)
      KindRow: begin
        if (!rd_desc.last_word) begin
          nb_base.word  = rd_desc.word + 3'd1;
          nb_base.addr  = rd_desc.addr + 8'd1;
          nb_base.first = 1'b0;
        end else if (!rd_desc.last_row) begin
          nb_base.row   = rd_desc.row + 5'd1;
          nb_base.par   = !rd_desc.par;
          nb_base.first = 1'b1;
        end else if (rd_desc.chained) begin
          nb_base.slot   = rd_next.slot;
          nb_base.step   = rd_next.step;
          nb_base.sbase  = rd_next.sbase;
          nb_base.row    = rd_next.step + 5'd1;
          nb_base.par    = !rd_desc.par;
          nb_base.pb     = !rd_desc.pb;
          nb_base.first  = 1'b1;
          nb_base.filled = filled[rd_next.slot];
        end else if (rd_next.exists) begin
          pro_candidate = 1'b1;
          pro_slot      = rd_next.slot;
          pro_step      = rd_next.step;
          pro_sbase     = rd_next.sbase;
          nb_base.par   = !rd_desc.par;
          nb_base.pb    = !rd_desc.pb;
        end else begin
          nb_base.kind = KindNone;
        end
      end
      KindPro: begin
        nb_base.kind  = KindRow;
        nb_base.row   = rd_desc.step + 5'd1;
        nb_base.par   = !rd_desc.par;
        nb_base.first = 1'b1;
      end
      KindWait: begin
        pro_candidate = 1'b1;
      end
      default: begin
        nb_base.kind = KindNone;
      end
    endcase
  end

  assign nb_next = (rd_desc.kind == KindRow && rd_desc.last_word && rd_desc.last_row
                    && rd_desc.chained) ? rd_next2 : rd_next;

  always_comb begin
    nb         = nb_base;
    first_word = nb_base.step[4:2];

    // prologue of the next slot-step
    if (pro_candidate) begin
      nb.kind      = pro_ok ? KindPro : KindWait;
      nb.slot      = pro_slot;
      nb.step      = pro_step;
      nb.sbase     = pro_sbase;
      nb.filled    = filled[pro_slot];
      nb.first     = 1'b0;
      nb.m_valid   = 1'b1;
      nb.m_new     = 1'b1;
      nb.chained   = 1'b0;
      nb.m_elem    = pro_step[1:0];
      nb.m_pos     = 2'd0;
      nb.nx_index  = pro_sbase + {1'b0, pro_step} + 6'd1;
      nb.nx_sbase  = pro_sbase;
      nb.nx_word   = pro_step[4:2];
      nb.nx_filled = filled[pro_slot];
    end else if (nb_base.kind == KindRow && nb_base.first) begin
      // first word of a row, read ahead one row earlier
      nb.word      = first_word;
      nb.addr      = rowbase[nb_base.par] | {5'd0, first_word};
      nb.phys      = physrow[nb_base.par];
      nb.last_word = first_word == last_word;
      nb.last_row  = nb_base.row == last_row;
      nb.m_valid   = 1'b0;
      nb.m_new     = 1'b0;
      nb.chained   = 1'b0;
      nb.m_elem    = nb_base.step[1:0];
      nb.m_pos     = nb_base.step[1:0];
      if (nb_base.row != last_row) begin
        nb.m_valid   = 1'b1;
        nb.nx_index  = nb_base.sbase + {1'b0, nb_base.row} + 6'd1;
        nb.nx_sbase  = nb_base.sbase;
        nb.nx_word   = first_word;
        nb.nx_filled = nb_base.filled;
      end else if (chain_ok) begin
        nb.m_valid   = 1'b1;
        nb.m_new     = 1'b1;
        nb.chained   = 1'b1;
        nb.m_elem    = nb_next.step[1:0];
        nb.nx_index  = nb_next.sbase + {1'b0, nb_next.step} + 6'd1;
        nb.nx_sbase  = nb_next.sbase;
        nb.nx_word   = nb_next.step[4:2];
        nb.nx_filled = filled[nb_next.slot];
      end
    end else if (nb_base.kind == KindRow) begin
      nb.last_word = nb_base.word == last_word;
      nb.m_valid   = 1'b0;
      nb.m_new     = 1'b0;
    end
  end

  assign chain_ok = nb_next.exists && eff_ret
                 && !writes_slot(ld_desc.kind, ld_desc.slot, nb_next.slot)
                 && !writes_slot(rd_desc.kind, rd_desc.slot, nb_next.slot);
  assign pro_ok   = eff_alloc && !searching
                 && !writes_slot(ld_desc.kind, ld_desc.slot, pro_slot)
                 && !writes_slot(rd_desc.kind, rd_desc.slot, pro_slot);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_desc.kind <= KindNone;
      ld_desc.kind <= KindNone;
      hist1.kind   <= KindNone;
      hist2.kind   <= KindNone;
      rd_fresh     <= 1'b0;
      head_ptr     <= 4'd0;
    end else if (start) begin
      rd_desc.kind <= KindWait;
      ld_desc.kind <= KindNone;
      hist1.kind   <= KindNone;
      hist2.kind   <= KindNone;
      rd_fresh     <= 1'b0;
      head_ptr     <= 4'd0;
    end else begin
      if (boundary) begin
        if (rd_update) begin
          rd_desc.kind <= nb.kind;
          rd_fresh     <= nb.kind == KindRow || nb.kind == KindPro;
        end
        if (advance) begin
          ld_desc.kind <= rd_desc.kind;
        end else begin
          ld_desc.kind <= KindNone;
        end
        hist1.kind <= ld_desc.kind;
        hist2.kind <= hist1.kind;
        if (pop) begin
          head_ptr <= head_ptr + 4'd1;
        end
      end else if (phase == 2'd1) begin
        rd_fresh <= 1'b0;
      end
    end
  end

  // The kind field leads each descriptor and keeps its reset above. The
  // fields below it hold through reset and load through these gates.
  localparam int DescBody = $bits(desc_t) - 2;

  logic descriptor_clk;
  logic issue_clk;
  logic history_clk;

  lu_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (reset_n && (start || (boundary && rd_update))),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (start) begin
      rd_desc[DescBody-1:0] <= '0;
    end else begin
      rd_desc[DescBody-1:0] <= nb[DescBody-1:0];
    end
  end

  lu_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (reset_n && !start && boundary && advance),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    ld_desc[DescBody-1:0] <= rd_desc[DescBody-1:0];
  end

  lu_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (reset_n && !start && boundary),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    hist1.slot   <= ld_desc.slot;
    hist1.step   <= ld_desc.step;
    hist1.filled <= ld_desc.filled;
    hist1.addr   <= ld_desc.addr;
    hist2.slot   <= hist1.slot;
    hist2.step   <= hist1.step;
    hist2.filled <= hist1.filled;
    hist2.addr   <= hist1.addr;
  end

  // current reciprocal, taken at the first multiplier of a slot-step
  logic reciprocal_clk;

  lu_clock_gate u_reciprocal_gate (
    .clk       (clk),
    .enable    (boundary && pop),
    .scan_en   (scan_en),
    .gated_clk (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    r_cur <= fifo_value[head_ptr[2:0]];
  end

  // no write-back pending and no word to issue at this boundary
  assign idle_wait = boundary && ld_desc.kind == KindNone && hist1.kind == KindNone
                  && hist2.kind == KindNone
                  && ((rd_desc.kind == KindWait && !pro_ok)
                   || ((rd_desc.kind == KindRow || rd_desc.kind == KindPro) && hold));

  // ==========================================================================
  // Pivot-row loader
  // ==========================================================================

  logic       pv_waiting;
  logic       pv_loading;
  logic [2:0] pv_slot;
  logic [4:0] pv_step;
  logic [5:0] pv_sbase;
  logic       pv_pb;
  logic [2:0] pv_word;
  logic       pv_second;
  logic       pv_conflict;
  logic       pv_issue;
  logic       port_free;
  logic       row_read;
  logic       write_next;
  slot_step_t pv_next;

  // Rows of an earlier step of the same slot may still be in flight to the
  // bank, and the pivot row may be one of them.
  function automatic logic earlier_write(input logic [1:0] kind, input logic [2:0] desc_slot,
                                         input logic [4:0] desc_step, input logic [2:0] slot,
                                         input logic [4:0] step);
    return kind == KindRow && desc_slot == slot && desc_step != step;
  endfunction

  assign pv_conflict = earlier_write(rd_desc.kind, rd_desc.slot, rd_desc.step, pv_slot, pv_step)
                    || earlier_write(ld_desc.kind, ld_desc.slot, ld_desc.step, pv_slot, pv_step)
                    || earlier_write(hist1.kind, hist1.slot, hist1.step, pv_slot, pv_step);

  assign row_read = rd_fresh
                 && ((rd_desc.kind == KindRow && !rd_desc.first)
                  || ((rd_desc.kind == KindPro || rd_desc.kind == KindRow) && rd_desc.m_valid));

  assign write_next = hist2.kind == KindRow && hist2.filled;

  always_comb begin
    case (phase)
      2'd0:    port_free = !write_next;
      2'd1:    port_free = !row_read;
      default: port_free = 1'b1;
    endcase
  end

  assign pv_issue = pv_loading && port_free && !searching;
  assign pv_next  = successor(pv_slot, pv_step, pv_sbase, slots, n, last_step);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pv_waiting  <= 1'b0;
      pv_loading  <= 1'b0;
      known       <= 8'd0;
      buffer_busy <= 2'b00;
      buffer_go   <= 2'b00;
    end else if (start) begin
      pv_waiting  <= 1'b1;
      pv_loading  <= 1'b0;
      known       <= 8'd0;
      buffer_busy <= 2'b00;
      buffer_go   <= 2'b00;
    end else begin
      if (fin_alloc) begin
        known[fin_slot] <= 1'b1;
      end

      if (pv_waiting && !searching && known[pv_slot] && !buffer_busy[pv_pb] && !pv_conflict) begin
        pv_waiting           <= 1'b0;
        pv_loading           <= 1'b1;
        pv_word              <= 3'((pv_step + 5'd1) >> 2);
        pv_second            <= 1'b0;
        known[pv_slot]       <= 1'b0;
        buffer_busy[pv_pb]   <= 1'b1;
      end

      if (pv_issue) begin
        pv_second <= 1'b1;
        if (pv_second) begin
          buffer_go[pv_pb] <= 1'b1;
        end
        if (pv_word == last_word) begin
          buffer_go[pv_pb] <= 1'b1;
          pv_loading       <= 1'b0;
          pv_waiting       <= pv_next.exists;
        end else begin
          pv_word <= pv_word + 3'd1;
        end
      end

      // a slot-step gives its buffer back after its last operand load
      if (boundary && ld_desc.kind == KindRow && ld_desc.last_word && ld_desc.last_row) begin
        buffer_busy[ld_desc.pb] <= 1'b0;
        buffer_go[ld_desc.pb]   <= 1'b0;
      end
    end
  end

  // slot-step of the next pivot row, after the last word of this one
  logic loader_clk;

  lu_clock_gate u_loader_gate (
    .clk       (clk),
    .enable    (reset_n && (start || (pv_issue && pv_word == last_word))),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  always_ff @(posedge loader_clk) begin
    if (start) begin
      pv_slot  <= 3'd0;
      pv_step  <= 5'd0;
      pv_sbase <= 6'd0;
      pv_pb    <= 1'b0;
    end else begin
      pv_slot  <= pv_next.slot;
      pv_step  <= pv_next.step;
      pv_sbase <= pv_next.sbase;
      pv_pb    <= !pv_pb;
    end
  end

  // ==========================================================================
  // Bank port requests
  // ==========================================================================

  always_comb begin
    rq_next       = '0;
    rq_next.index = rq.index;
    if (searching) begin
      rq_next.valid     = 1'b1;
      rq_next.ce        = filled[search_slot];
      rq_next.use_table = 1'b1;
      rq_next.index     = search_sbase + {1'b0, search_row};
      rq_next.sbase     = search_sbase;
      rq_next.dest      = DestSearch;
      rq_next.first     = search_row == 5'd0;
      rq_next.last      = search_row == last_row;
      rq_next.row       = search_row;
      rq_next.slot      = search_slot;
    end else if (phase == 2'd1 && row_read) begin
      rq_next.valid = 1'b1;
      rq_next.dest  = DestRow;
      if (rd_desc.kind == KindRow && !rd_desc.first) begin
        rq_next.ce     = rd_desc.filled;
        rq_next.direct = rd_desc.addr;
        rq_next.par    = rd_desc.par;
      end else begin
        rq_next.ce        = rd_desc.nx_filled;
        rq_next.use_table = 1'b1;
        rq_next.index     = rd_desc.nx_index;
        rq_next.sbase     = rd_desc.nx_sbase;
        rq_next.word      = rd_desc.nx_word;
        rq_next.par       = !rd_desc.par;
      end
    end else if (pv_issue) begin
      rq_next.valid     = 1'b1;
      rq_next.ce        = filled[pv_slot];
      rq_next.use_table = 1'b1;
      rq_next.index     = pv_sbase + {1'b0, pv_step};
      rq_next.sbase     = pv_sbase;
      rq_next.word      = pv_word;
      rq_next.dest      = DestPivot;
      rq_next.pb        = pv_pb;
      rq_next.pword     = pv_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq <= '0;
    end else begin
      rq <= rq_next;
    end
  end

  // The row address takes the table read, the slot base, the stride and the
  // word within one cycle.
  logic [7:0] row_start;
  logic [7:0] read_addr;
  logic       write_now;

  assign table_index = rq.index;
  assign row_start   = 8'(({2'b00, rq.sbase} + {3'b000, table_entry}) << stride_log);
  assign read_addr   = rq.use_table ? (row_start | {5'd0, rq.word}) : rq.direct;
  assign write_now   = phase == 2'd1 && write_next;

  assign sram_ce    = write_now || (rq.valid && rq.ce);
  assign sram_we    = write_now;
  assign sram_addr  = write_now ? hist2.addr : read_addr;
  assign sram_wdata = write_word;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [1:0]  rt_dest;
  logic        rt_par;
  logic        rt_pb;
  logic [2:0]  rt_pword;
  logic        rt_first;
  logic        rt_last;
  logic [4:0]  rt_row;
  logic [4:0]  rt_phys;
  logic [2:0]  rt_slot;
  logic [5:0]  rt_sbase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rt_dest <= DestNone;
    end else begin
      rt_dest <= rq.valid ? rq.dest : DestNone;
    end
  end

  always_ff @(posedge clk) begin
    rt_par   <= rq.par;
    rt_pb    <= rq.pb;
    rt_pword <= rq.pword;
    rt_first <= rq.first;
    rt_last  <= rq.last;
    rt_row   <= rq.row;
    rt_phys  <= table_entry;
    rt_slot  <= rq.slot;
    rt_sbase <= rq.sbase;
  end

  // row base and words, one of each per row parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_row
    logic base_clk;
    logic row_clk;

    lu_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (rq.valid && rq.dest == DestRow && rq.use_table && rq.par == 1'(parity)),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      rowbase[parity] <= row_start;
      physrow[parity] <= table_entry;
    end

    lu_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (rt_dest == DestRow && rt_par == 1'(parity)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_buffer[parity] <= sram_rdata;
    end
  end

  // pivot-row buffer words
  for (genvar word = 0; word < 8; word++) begin : g_pivot
    logic pivot_clk;

    lu_clock_gate u_pivot_gate (
      .clk       (clk),
      .enable    (rt_dest == DestPivot && pivot_slot(rt_pb, rt_pword) == 3'(word)),
      .scan_en   (scan_en),
      .gated_clk (pivot_clk)
    );

    always_ff @(posedge pivot_clk) begin
      pivot_buffer[word] <= sram_rdata;
    end
  end

  // ==========================================================================
  // Operand issue
  // ==========================================================================

  logic [4:0]  position;
  logic        at_pivot_column;
  logic        is_mult;
  logic        is_update;
  logic [31:0] l_source;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [31:0] c_next;
  logic [31:0] own_element;
  logic [31:0] ahead_element;
  logic [31:0] pivot_element;
  logic [127:0] own_word;
  logic [127:0] ahead_word;
  logic [127:0] pivot_word;
  tag_t        tag_next;
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;

  assign position        = {ld_desc.word, phase};
  assign at_pivot_column = ld_desc.first && phase == ld_desc.step[1:0];
  assign is_mult         = (ld_desc.kind == KindPro || (ld_desc.kind == KindRow && ld_desc.first))
                        && ld_desc.m_valid && phase == ld_desc.m_pos;
  assign is_update       = ld_desc.kind == KindRow && !at_pivot_column
                        && position > ld_desc.step && {1'b0, position} < n;

  assign own_word      = row_buffer[ld_desc.par];
  assign ahead_word    = row_buffer[!ld_desc.par];
  assign pivot_word    = pivot_buffer[pivot_slot(ld_desc.pb, ld_desc.word)];
  assign own_element   = own_word[32*phase +: 32];
  assign ahead_element = ahead_word[32*ld_desc.m_elem +: 32];
  assign pivot_element = pivot_word[32*phase +: 32];

  // the multiplier of a row may leave the FMA in the cycle it is needed
  assign l_source = (out_tag.mult && out_tag.par != ld_desc.par) ? fma_result : l_reg[ld_desc.par];

  // Elements outside the update pass through as -0 * +0 + x, which returns
  // x exactly for every value held in these rows.
  always_comb begin
    if (is_mult) begin
      a_next = ahead_element;
      b_next = r_cur;
      c_next = NegZero;
    end else if (is_update) begin
      a_next = {!l_source[31], l_source[30:0]};
      b_next = pivot_element;
      c_next = own_element;
    end else begin
      a_next = NegZero;
      b_next = 32'd0;
      c_next = own_element;
    end
  end

  always_comb begin
    tag_next           = '0;
    tag_next.valid     = ld_desc.kind == KindRow;
    tag_next.elem      = phase;
    tag_next.lpos      = ld_desc.kind == KindRow && at_pivot_column;
    tag_next.mult      = is_mult;
    tag_next.par       = ld_desc.par;
    tag_next.cmp       = is_update && position == ld_desc.step + 5'd1;
    tag_next.cmp_first = ld_desc.row == ld_desc.step + 5'd1;
    tag_next.cmp_last  = ld_desc.last_row;
    tag_next.row       = ld_desc.row;
    tag_next.phys      = ld_desc.phys;
    tag_next.slot      = ld_desc.slot;
    tag_next.sbase     = ld_desc.sbase;
    tag_next.target    = ld_desc.step + 5'd1;
  end

  always_ff @(posedge clk) begin
    a_q <= a_next;
    b_q <= b_next;
    c_q <= c_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_tag      <= '0;
      tag_pipe[0] <= '0;
      tag_pipe[1] <= '0;
      tag_pipe[2] <= '0;
      tag_pipe[3] <= '0;
    end else begin
      op_tag      <= tag_next;
      tag_pipe[0] <= op_tag;
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
      tag_pipe[3] <= tag_pipe[2];
    end
  end

  assign out_tag = tag_pipe[3];

  lu_fma u_fma (
    .clk    (clk),
    .a      (a_q),
    .b      (b_q),
    .c      (c_q),
    .result (fma_result)
  );

  // ==========================================================================
  // Results: multipliers, write word, pivot compare
  // ==========================================================================

  // a multiplier goes to the entry of the other parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_multiplier
    logic multiplier_clk;

    lu_clock_gate u_multiplier_gate (
      .clk       (clk),
      .enable    (out_tag.mult && out_tag.par != 1'(parity)),
      .scan_en   (scan_en),
      .gated_clk (multiplier_clk)
    );

    always_ff @(posedge multiplier_clk) begin
      l_reg[parity] <= fma_result;
    end
  end

  // write word, one gate per element
  for (genvar element = 0; element < 4; element++) begin : g_element
    logic element_clk;

    lu_clock_gate u_element_gate (
      .clk       (clk),
      .enable    (out_tag.valid && out_tag.elem == 2'(element)),
      .scan_en   (scan_en),
      .gated_clk (element_clk)
    );

    always_ff @(posedge element_clk) begin
      write_word[32*element +: 32] <= out_tag.lpos ? l_reg[out_tag.par] : fma_result;
    end
  end

  logic        cmp_valid;
  logic        cmp_first;
  logic        cmp_last;
  logic [31:0] cmp_value;
  logic [4:0]  cmp_row;
  logic [4:0]  cmp_phys;
  logic [13:0] cmp_tag;

  always_comb begin
    if (rt_dest == DestSearch) begin
      cmp_valid = 1'b1;
      cmp_first = rt_first;
      cmp_last  = rt_last;
      cmp_value = sram_rdata[31:0];
      cmp_row   = rt_row;
      cmp_phys  = rt_phys;
      cmp_tag   = {rt_slot, rt_sbase, 5'd0};
    end else begin
      cmp_valid = out_tag.cmp;
      cmp_first = out_tag.cmp_first;
      cmp_last  = out_tag.cmp_last;
      cmp_value = fma_result;
      cmp_row   = out_tag.row;
      cmp_phys  = out_tag.phys;
      cmp_tag   = {out_tag.slot, out_tag.sbase, out_tag.target};
    end
  end

  lu_pivot u_pivot (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_n     (reset_n),
    .in_valid    (cmp_valid),
    .in_first    (cmp_first),
    .in_last     (cmp_last),
    .in_value    (cmp_value),
    .in_row      (cmp_row),
    .in_phys     (cmp_phys),
    .in_tag      (cmp_tag),
    .done        (pivot_done),
    .pivot_value (pivot_value),
    .pivot_row   (pivot_row),
    .pivot_phys  (pivot_phys),
    .first_phys  (pivot_first_phys),
    .done_tag    (pivot_tag)
  );

  // ==========================================================================
  // Completion
  // ==========================================================================

  // After the last word slot leaves the read stage, sixteen cycles cover its
  // write-back and the last pivot compare.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active    <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active       <= 1'b1;
        finishing    <= 1'b0;
        finish_count <= 4'd15;
      end else if (active && !finishing && rd_desc.kind == KindNone) begin
        finishing <= 1'b1;
      end else if (finishing) begin
        finish_count <= finish_count - 4'd1;
        if (finish_count == 4'd0) begin
          finishing <= 1'b0;
          active    <= 1'b0;
          done      <= 1'b1;
        end
      end
    end
  end

endmodule
