// Descriptor table, per-context element addresses, page runs and translation slots.
module wbe_addrgen (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // DESCRIPTOR WRITES FROM NORTH
  input  logic         dw_valid,
  output logic         dw_ready,
  input  logic [6:0]   dw_index,
  input  logic [127:0] dw_data,

  // CONTEXT ALLOCATION
  input  logic         ctx_new_valid,
  input  logic [2:0]   ctx_new_id,
  input  logic [6:0]   ctx_new_dsc,

  // RUNS FOR RELEASE
  output logic [7:0]   ag_ready,
  input  logic         ag_take_valid,
  input  logic [2:0]   ag_take_ctx,
  input  logic         ag_take_last,
  output logic         run_ok,
  output logic [47:0]  run_addr,
  output logic [1:0]   run_len,
  output logic         run_small,
  output logic [2:0]   run_size,
  output logic         run_fault,
  output logic [15:0]  run_value,
  output logic         run_epoch,
  output logic [7:0]   run_chunk_off,
  output logic [3:0]   run_halves,
  output logic         run_chunk_end,

  // TRANSLATION
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic [2:0]   lk_ctx,
  output logic [33:0]  lk_page,
  input  logic         tr_valid,
  input  logic [2:0]   tr_ctx,
  input  logic [33:0]  tr_page,
  input  logic [35:0]  tr_host,
  input  logic         tr_fault,
  input  logic         xl_inval,         // invalidation applies at the end of this cycle
  input  logic         xl_epoch
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_RUN  = 2'd1;
  localparam logic [1:0] PHASE_FLAG = 2'd2;
  localparam logic [1:0] PHASE_END  = 2'd3;

  localparam logic [1:0] SLOT_OFF  = 2'd0;
  localparam logic [1:0] SLOT_WANT = 2'd1;
  localparam logic [1:0] SLOT_PEND = 2'd2;
  localparam logic [1:0] SLOT_HELD = 2'd3;

  localparam logic [1:0] KIND_RUN  = 2'd0;
  localparam logic [1:0] KIND_FLAG = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  localparam logic [1:0] MOVE_SAME    = 2'd0;
  localparam logic [1:0] MOVE_PROMOTE = 2'd1;
  localparam logic [1:0] MOVE_JUMP    = 2'd2;
  localparam logic [1:0] MOVE_END     = 2'd3;

  // Page numbers step by one through a parallel prefix of the carry, which
  // keeps the step to about seven gate levels.
  function automatic logic [33:0] page_step(input logic [33:0] page, input logic down);
    logic [33:0] prefix;
    prefix = down ? ~page : page;
    for (int d = 1; d < 34; d = d * 2) begin
      for (int i = 33; i >= d; i--) begin
        prefix[i] = prefix[i] & prefix[i-d];
      end
    end
    page_step = page ^ {prefix[32:0], 1'b1};
  endfunction

  // CONTEXT STATE
  logic [1:0]   phase [8];
  logic [7:0]   busy;
  logic [7:0]   init_pend;
  logic [1:0]   slot_a [8];            // translation of the page of the current run
  logic [1:0]   slot_b [8];            // translation of the page after it

  logic [19:0]  d_stride [8];
  logic [2:0]   d_size [8];
  logic         d_unit [8];
  logic [42:0]  d_flag [8];
  logic [15:0]  d_value [8];

  logic [45:0]  w_iova [8];            // first byte of the current run
  logic [45:0]  w_next [8];            // first byte of the next element
  logic [7:0]   w_off [8];             // chunk byte offset of the current run
  logic [3:0]   ri_halves [8];
  logic [1:0]   ri_len [8];
  logic         ri_small [8];
  logic         ri_split [8];
  logic         ri_chunk_end [8];
  logic [7:0]   ri_next_off [8];

  logic [35:0]  a_host [8];
  logic         a_fault [8];
  logic [35:0]  b_host [8];
  logic         b_fault [8];

  // DESCRIPTOR TABLE
  logic         ld_valid;
  logic [2:0]   ld_ctx;
  logic         dsc_ce;
  logic         dsc_we;
  logic [6:0]   dsc_addr;
  logic [63:0]  dsc_rdata_lo;
  logic [63:0]  dsc_rdata_hi;
  logic [127:0] dsc_word;

  assign dw_ready = !ctx_new_valid;
  assign dsc_ce = ctx_new_valid || dw_valid;
  assign dsc_we = !ctx_new_valid;
  assign dsc_addr = ctx_new_valid ? ctx_new_dsc : dw_index;
  assign dsc_word = {dsc_rdata_hi, dsc_rdata_lo};

  wbe_sram_128x64 u_dsc_lo (
    .clk   (clk),
    .ce    (dsc_ce),
    .we    (dsc_we),
    .addr  (dsc_addr),
    .wdata (dw_data[63:0]),
    .rdata (dsc_rdata_lo)
  );

  wbe_sram_128x64 u_dsc_hi (
    .clk   (clk),
    .ce    (dsc_ce),
    .we    (dsc_we),
    .addr  (dsc_addr),
    .wdata (dw_data[127:64]),
    .rdata (dsc_rdata_hi)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= ctx_new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_new_valid) begin
      ld_ctx <= ctx_new_id;
    end
  end

  // TAKE OF A RUN
  logic [2:0] take_ctx;
  logic       take_go;
  logic       take_flag;

  assign take_ctx = ag_take_ctx;
  assign run_ok = ((phase[take_ctx] == PHASE_RUN) || (phase[take_ctx] == PHASE_FLAG))
                  && (slot_a[take_ctx] == SLOT_HELD) && !busy[take_ctx];
  assign take_go = ag_take_valid && run_ok;
  assign take_flag = (phase[take_ctx] == PHASE_FLAG);

  assign run_addr = {a_host[take_ctx], w_iova[take_ctx][11:0]};
  assign run_len = ri_len[take_ctx];
  assign run_small = ri_small[take_ctx];
  assign run_size = take_flag ? 3'd1 : d_size[take_ctx];
  assign run_fault = a_fault[take_ctx];
  assign run_value = d_value[take_ctx];
  assign run_epoch = xl_epoch;
  assign run_chunk_off = w_off[take_ctx];
  assign run_halves = ri_halves[take_ctx];
  assign run_chunk_end = ri_chunk_end[take_ctx];

  for (genvar c = 0; c < 8; c++) begin : g_ready
    assign ag_ready[c] = ((phase[c] == PHASE_RUN) || (phase[c] == PHASE_FLAG))
                         && (slot_a[c] == SLOT_HELD) && !busy[c];
  end

  // STEP PIPELINE, STAGE 1
  // A take and the first step after a descriptor load share the pipeline. The
  // load waits for a cycle without a take request.
  logic       init_go;
  logic [2:0] init_ctx;
  logic [2:0] step_ctx;

  always_comb begin
    init_ctx = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (init_pend[c]) begin
        init_ctx = 3'(c);
      end
    end
  end

  assign init_go = (init_pend != 8'd0) && !ag_take_valid;
  assign step_ctx = ag_take_valid ? take_ctx : init_ctx;

  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic [2:0]   s1_ctx;
  logic [45:0]  s1_iova;
  logic [45:0]  s1_next;
  logic [33:0]  s1_page_inc;
  logic [45:0]  s1_base;
  logic [19:0]  s1_stride;
  logic         s1_split;
  logic         s1_last;
  logic         s1_chunk_end;
  logic [42:0]  s1_flag;
  logic [7:0]   s1_next_off;
  logic [2:0]   s1_size;
  logic         s1_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take_go || init_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ag_take_valid || init_go) begin
      s1_kind <= init_go ? KIND_INIT : (take_flag ? KIND_FLAG : KIND_RUN);
      s1_ctx <= step_ctx;
      s1_iova <= w_iova[step_ctx];
      s1_next <= w_next[step_ctx];
      s1_page_inc <= page_step(w_iova[step_ctx][45:12], 1'b0);
      s1_base <= init_go ? w_iova[step_ctx] : w_next[step_ctx];
      s1_stride <= d_unit[step_ctx] ? 20'd256 : d_stride[step_ctx];
      s1_split <= ri_split[step_ctx];
      s1_last <= ag_take_last;
      s1_chunk_end <= ri_chunk_end[step_ctx];
      s1_flag <= d_flag[step_ctx];
      s1_next_off <= ri_next_off[step_ctx];
      s1_size <= d_size[step_ctx];
      s1_unit <= d_unit[step_ctx];
    end
  end

  // STEP PIPELINE, STAGE 2
  logic         s2_valid;
  logic [2:0]   s2_ctx;
  logic [1:0]   s2_move;
  logic [1:0]   s2_phase;
  logic [45:0]  s2_iova;
  logic [45:0]  s2_next;
  logic [7:0]   s2_off;
  logic [2:0]   s2_size;
  logic         s2_unit;

  logic [1:0]   step_move;
  logic [1:0]   step_phase;
  logic [45:0]  step_iova;
  logic [45:0]  step_next;
  logic [45:0]  step_sum;
  logic         step_advance;
  logic         s1_enter_flag;
  logic [33:0]  s1_target;

  assign s1_enter_flag = (s1_kind == KIND_RUN) && s1_last && s1_chunk_end;
  assign s1_target = s1_enter_flag ? s1_flag[42:9] : s1_next[45:12];
  assign step_sum = s1_base + {26'd0, s1_stride};
  assign step_advance = (s1_kind == KIND_INIT)
                        || ((s1_kind == KIND_RUN) && !s1_split && !s1_enter_flag);
  assign step_next = step_advance ? step_sum : s1_next;

  always_comb begin
    step_move = MOVE_SAME;
    step_phase = PHASE_RUN;
    step_iova = s1_next;
    case (s1_kind)
      KIND_INIT: begin
        step_move = MOVE_JUMP;
        step_iova = s1_iova;
      end
      KIND_FLAG: begin
        step_move = MOVE_END;
        step_phase = PHASE_END;
        step_iova = s1_iova;
      end
      default: begin
        if (s1_split) begin
          step_move = MOVE_PROMOTE;
          step_iova = {s1_page_inc, 12'd0};
        end else begin
          if (s1_target == s1_iova[45:12]) begin
            step_move = MOVE_SAME;
          end else if (s1_target == s1_page_inc) begin
            step_move = MOVE_PROMOTE;
          end else begin
            step_move = MOVE_JUMP;
          end
          if (s1_enter_flag) begin
            step_phase = PHASE_FLAG;
            step_iova = {s1_flag, 3'd0};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_ctx <= s1_ctx;
      s2_move <= step_move;
      s2_phase <= step_phase;
      s2_iova <= step_iova;
      s2_next <= step_next;
      s2_off <= (s1_kind == KIND_INIT) ? 8'd0 : s1_next_off;
      s2_size <= s1_size;
      s2_unit <= s1_unit;
    end
  end

  // STEP PIPELINE, STAGE 3
  // The run at the new position is worked out here and stored with it, so a
  // take only selects it.
  logic       new_small;
  logic [8:0] new_bytes;
  logic [2:0] new_elem64;
  logic [2:0] new_left;
  logic [2:0] new_page_left;
  logic       new_limit;
  logic [2:0] new_beats;
  logic [8:0] new_end;
  logic       new_flag;
  logic [3:0] new_halves;
  logic [1:0] new_len;
  logic       new_split;
  logic       new_chunk_end;

  assign new_small = !s2_unit && (s2_size < 3'd4);
  assign new_flag = (s2_phase != PHASE_RUN);

  always_comb begin
    if (s2_unit || (s2_size == 3'd6)) begin
      new_elem64 = 3'd4;
    end else if (s2_size == 3'd5) begin
      new_elem64 = 3'd2;
    end else begin
      new_elem64 = 3'd1;
    end
  end

  assign new_left = new_elem64 - ({1'b0, s2_off[7:6]} & (new_elem64 - 3'd1));
  assign new_page_left = 3'd4 - {1'b0, s2_iova[7:6]};
  assign new_limit = (s2_iova[11:8] == 4'hf) && (new_page_left < new_left);
  assign new_beats = new_limit ? new_page_left : new_left;
  assign new_bytes = new_small ? (9'd4 << s2_size) : {new_beats, 6'd0};
  assign new_end = {1'b0, s2_off} + new_bytes;
  assign new_halves = new_flag ? 4'd0 : (new_small ? 4'd1 : {new_beats, 1'b0});
  assign new_len = (new_flag || new_small) ? 2'd0 : 2'(new_beats - 3'd1);
  assign new_split = !new_flag && !new_small && new_limit;
  assign new_chunk_end = !new_flag && new_end[8];

  // TRANSLATION RESULTS
  // Results are matched by page. One for a page that the context has since
  // left is dropped, and one in flight across an invalidation sets its slot to
  // ask again.
  logic         r1_valid;
  logic         r1_kill;
  logic [2:0]   r1_ctx;
  logic [33:0]  r1_page;
  logic [33:0]  r1_page_dec;
  logic [35:0]  r1_host;
  logic         r1_fault;
  logic         r1_match_a;
  logic         r1_match_b;
  logic         r1_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tr_valid) begin
      r1_kill <= xl_inval;
      r1_ctx <= tr_ctx;
      r1_page <= tr_page;
      r1_page_dec <= page_step(tr_page, 1'b1);
      r1_host <= tr_host;
      r1_fault <= tr_fault;
    end
  end

  assign r1_match_a = r1_valid && (r1_page == w_iova[r1_ctx][45:12]);
  assign r1_match_b = r1_valid && (r1_page_dec == w_iova[r1_ctx][45:12]);
  assign r1_drop = r1_kill || xl_inval;

  // LOOKUP ISSUE
  logic       iss_valid;
  logic [2:0] iss_ctx;
  logic       iss_b;
  logic       iss_pick;
  logic       want_found;
  logic [2:0] want_ctx;
  logic       want_b;

  always_comb begin
    want_found = 1'b0;
    want_ctx = 3'd0;
    want_b = 1'b0;
    for (int c = 7; c >= 0; c--) begin
      if (!busy[c] && (slot_b[c] == SLOT_WANT)) begin
        want_found = 1'b1;
        want_ctx = 3'(c);
        want_b = 1'b1;
      end
      if (!busy[c] && (slot_a[c] == SLOT_WANT)) begin
        want_found = 1'b1;
        want_ctx = 3'(c);
        want_b = 1'b0;
      end
    end
  end

  assign iss_pick = want_found && !iss_valid && (!lk_valid || lk_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      lk_valid <= 1'b0;
    end else begin
      iss_valid <= iss_pick;
      if (iss_valid) begin
        lk_valid <= 1'b1;
      end else if (lk_ready) begin
        lk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iss_pick) begin
      iss_ctx <= want_ctx;
      iss_b <= want_b;
    end
    if (iss_valid) begin
      lk_ctx <= iss_ctx;
      lk_page <= iss_b ? page_step(w_iova[iss_ctx][45:12], 1'b0) : w_iova[iss_ctx][45:12];
    end
  end

  // SLOT UPDATES
  logic [1:0]  slot_a_next [8];
  logic [1:0]  slot_b_next [8];
  logic [35:0] a_host_next [8];
  logic        a_fault_next [8];
  logic [35:0] b_host_next [8];
  logic        b_fault_next [8];
  logic [7:0]  page_load;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      slot_a_next[c] = slot_a[c];
      slot_b_next[c] = slot_b[c];
      a_host_next[c] = a_host[c];
      a_fault_next[c] = a_fault[c];
      b_host_next[c] = b_host[c];
      b_fault_next[c] = b_fault[c];
      page_load[c] = 1'b0;

      if (iss_pick && (want_ctx == 3'(c))) begin
        if (want_b) begin
          slot_b_next[c] = SLOT_PEND;
        end else begin
          slot_a_next[c] = SLOT_PEND;
        end
      end

      if (r1_ctx == 3'(c)) begin
        if (r1_match_a && (slot_a_next[c] == SLOT_WANT || slot_a_next[c] == SLOT_PEND)) begin
          slot_a_next[c] = r1_drop ? SLOT_WANT : SLOT_HELD;
          a_host_next[c] = r1_host;
          a_fault_next[c] = r1_fault;
          page_load[c] = 1'b1;
        end
        if (r1_match_b && (slot_b_next[c] == SLOT_WANT || slot_b_next[c] == SLOT_PEND)) begin
          slot_b_next[c] = r1_drop ? SLOT_WANT : SLOT_HELD;
          b_host_next[c] = r1_host;
          b_fault_next[c] = r1_fault;
          page_load[c] = 1'b1;
        end
      end

      if (xl_inval) begin
        if (slot_a_next[c] == SLOT_HELD) begin
          slot_a_next[c] = SLOT_WANT;
        end
        if (slot_b_next[c] == SLOT_HELD) begin
          slot_b_next[c] = SLOT_WANT;
        end
      end

      if (s2_valid && (s2_ctx == 3'(c))) begin
        case (s2_move)
          MOVE_PROMOTE: begin
            slot_a_next[c] = slot_b_next[c];
            a_host_next[c] = b_host_next[c];
            a_fault_next[c] = b_fault_next[c];
            slot_b_next[c] = SLOT_WANT;
            page_load[c] = 1'b1;
          end
          MOVE_JUMP: begin
            slot_a_next[c] = SLOT_WANT;
            slot_b_next[c] = SLOT_WANT;
          end
          MOVE_END: begin
            slot_a_next[c] = SLOT_OFF;
            slot_b_next[c] = SLOT_OFF;
          end
          default: begin
          end
        endcase
        if (s2_phase != PHASE_RUN) begin
          slot_b_next[c] = SLOT_OFF;
        end
      end
    end
  end

  // CONTEXT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        phase[c] <= PHASE_IDLE;
        slot_a[c] <= SLOT_OFF;
        slot_b[c] <= SLOT_OFF;
      end
      busy <= '0;
      init_pend <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        slot_a[c] <= slot_a_next[c];
        slot_b[c] <= slot_b_next[c];
        if (ctx_new_valid && (ctx_new_id == 3'(c))) begin
          phase[c] <= PHASE_IDLE;
          busy[c] <= 1'b1;
        end else if (take_go && (take_ctx == 3'(c))) begin
          busy[c] <= 1'b1;
        end else if (s2_valid && (s2_ctx == 3'(c))) begin
          phase[c] <= s2_phase;
          busy[c] <= 1'b0;
        end
        if (ld_valid && (ld_ctx == 3'(c))) begin
          init_pend[c] <= 1'b1;
        end else if (init_go && (init_ctx == 3'(c))) begin
          init_pend[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic load_here;
    logic step_here;
    logic desc_clk;
    logic walk_clk;
    logic page_clk;

    assign load_here = ld_valid && (ld_ctx == 3'(c));
    assign step_here = s2_valid && (s2_ctx == 3'(c));

    wbe_icg u_icg_desc (
      .clk     (clk),
      .en      (load_here),
      .test_en (test_en),
      .gclk    (desc_clk)
    );

    wbe_icg u_icg_walk (
      .clk     (clk),
      .en      (load_here || step_here),
      .test_en (test_en),
      .gclk    (walk_clk)
    );

    wbe_icg u_icg_page (
      .clk     (clk),
      .en      (page_load[c]),
      .test_en (test_en),
      .gclk    (page_clk)
    );

    logic [42:0] flag_q;
    logic [19:0] stride_q;
    logic [2:0]  size_q;
    logic        unit_q;
    logic [15:0] value_q;
    logic [45:0] iova_q;
    logic [45:0] next_q;
    logic [7:0]  off_q;
    logic [3:0]  halves_q;
    logic [1:0]  len_q;
    logic        small_q;
    logic        split_q;
    logic        chunk_end_q;
    logic [7:0]  next_off_q;
    logic [35:0] a_host_q;
    logic        a_fault_q;
    logic [35:0] b_host_q;
    logic        b_fault_q;

    always_ff @(posedge desc_clk) begin
      if (load_here) begin
        flag_q <= dsc_word[88:46];
        stride_q <= dsc_word[108:89];
        size_q <= dsc_word[111:109];
        unit_q <= (dsc_word[108:89] == (20'd4 << dsc_word[111:109]));
        value_q <= dsc_word[127:112];
      end
    end

    always_ff @(posedge walk_clk) begin
      if (load_here) begin
        iova_q <= dsc_word[45:0];
      end else if (step_here) begin
        iova_q <= s2_iova;
        next_q <= s2_next;
        off_q <= s2_off;
        halves_q <= new_halves;
        len_q <= new_len;
        small_q <= new_small;
        split_q <= new_split;
        chunk_end_q <= new_chunk_end;
        next_off_q <= new_end[7:0];
      end
    end

    always_ff @(posedge page_clk) begin
      if (page_load[c]) begin
        a_host_q <= a_host_next[c];
        a_fault_q <= a_fault_next[c];
        b_host_q <= b_host_next[c];
        b_fault_q <= b_fault_next[c];
      end
    end

    assign d_flag[c] = flag_q;
    assign d_stride[c] = stride_q;
    assign d_size[c] = size_q;
    assign d_unit[c] = unit_q;
    assign d_value[c] = value_q;
    assign w_iova[c] = iova_q;
    assign w_next[c] = next_q;
    assign w_off[c] = off_q;
    assign ri_halves[c] = halves_q;
    assign ri_len[c] = len_q;
    assign ri_small[c] = small_q;
    assign ri_split[c] = split_q;
    assign ri_chunk_end[c] = chunk_end_q;
    assign ri_next_off[c] = next_off_q;
    assign a_host[c] = a_host_q;
    assign a_fault[c] = a_fault_q;
    assign b_host[c] = b_host_q;
    assign b_fault[c] = b_fault_q;
  end

endmodule
