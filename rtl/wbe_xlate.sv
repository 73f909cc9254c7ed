// Translation cache of 64 sets by 4 ways, with misses sent North and invalidation.
module wbe_xlate (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // LOOKUPS FROM ADDRESS GENERATION
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [2:0]   lk_ctx,
  input  logic [33:0]  lk_page,
  output logic         tr_valid,
  output logic [2:0]   tr_ctx,
  output logic [33:0]  tr_page,
  output logic [35:0]  tr_host,
  output logic         tr_fault,
  output logic         xl_inval,
  output logic         xl_epoch,

  // TRANSLATION SERVICE THROUGH NORTH
  output logic         xreq_valid,
  input  logic         xreq_ready,
  output logic [63:0]  xreq_data,
  input  logic         xrsp_valid,
  output logic         xrsp_ready,
  input  logic [63:0]  xrsp_data,

  // INVALIDATION
  input  logic         inval_start,
  output logic         inval_busy,
  input  logic [1:0]   epoch_busy,
  input  logic [1:0]   front_epoch_busy,

  // EVENTS
  output logic         ev_xlt_lookup,
  output logic         ev_xlt_miss,
  output logic         set_xlt_fault
);

  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_QUEUED  = 2'd1;
  localparam logic [1:0] ENTRY_ISSUING = 2'd2;
  localparam logic [1:0] ENTRY_SENT    = 2'd3;

  function automatic logic [5:0] fold_set(input logic [33:0] page);
    fold_set = page[5:0] ^ page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ {2'b00, page[33:30]};
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] tree);
    plru_victim = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] tree, input logic [1:0] way);
    plru_touch = tree;
    plru_touch[0] = !way[1];
    if (way[1]) begin
      plru_touch[2] = !way[0];
    end else begin
      plru_touch[1] = !way[0];
    end
  endfunction

  // CACHE STATE
  logic [3:0]   way_valid [64];
  logic [2:0]   plru [64];
  logic         epoch;

  // LOOKUP PIPELINE
  logic         s1_valid;
  logic [2:0]   s1_ctx;
  logic [33:0]  s1_page;
  logic [5:0]   s1_set;
  logic         s2_valid;
  logic [2:0]   s2_ctx;
  logic [33:0]  s2_page;
  logic [5:0]   s2_set;

  // OUTSTANDING REQUESTS
  logic [1:0]   entry_state [16];
  logic [15:0]  entry_stale;
  logic [33:0]  entry_page [16];
  logic [2:0]   entry_ctx [16];
  logic [5:0]   entry_set [16];
  logic [4:0]   free_count;
  logic [3:0]   xreq_tag;
  logic [33:0]  xreq_page;

  // RESPONSE AND FILL
  logic         rsp_valid;
  logic [3:0]   rsp_tag;
  logic [5:0]   rsp_set;
  logic         rsp_sent;
  logic [35:0]  rsp_host;
  logic         rsp_fault;
  logic         f2_valid;
  logic [3:0]   f2_tag;
  logic [35:0]  f2_host;
  logic [33:0]  f2_page;
  logic [2:0]   f2_ctx;
  logic [5:0]   f2_set;
  logic [2:0]   f2_plru;

  // INVALIDATION
  logic         inval_pend;
  logic         inval_drain;
  logic         inval_apply;

  // MACRO
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  wbe_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ARBITRATION OF THE MACRO PORT
  logic rsp_go;
  logic rsp_known;
  logic rsp_stale;
  logic fill_read;
  logic lookup_read;
  logic fill_cancel;
  logic fill_write;

  assign inval_apply = inval_pend && !inval_drain;
  assign rsp_go = rsp_valid && !f2_valid && !s2_valid && !inval_apply;
  assign rsp_known = rsp_sent;
  assign rsp_stale = entry_stale[rsp_tag];
  assign fill_read = rsp_go && rsp_known && !rsp_stale && !rsp_fault;
  assign lookup_read = s1_valid && !f2_valid && !rsp_valid;
  assign fill_cancel = entry_stale[f2_tag] || inval_apply;
  assign fill_write = f2_valid && !fill_cancel;

  assign sram_ce = fill_write || fill_read || lookup_read;
  assign sram_we = fill_write;

  always_comb begin
    if (f2_valid) begin
      sram_addr = f2_set;
    end else if (rsp_valid) begin
      sram_addr = rsp_set;
    end else begin
      sram_addr = s1_set;
    end
  end

  // WAY COMPARE
  // The tag and the valid bits of the set are copied at the read. Nothing
  // else can change the bits before the compare, and an invalidation in
  // between cancels the fill or turns the lookup into a miss.
  logic [27:0] cmp_tag;
  logic [3:0]  cmp_valid;
  logic [3:0]  cmp_match;
  logic [35:0] cmp_host;

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      cmp_tag <= s1_page[33:6];
      cmp_valid <= inval_apply ? 4'd0 : way_valid[s1_set];
    end else if (fill_read) begin
      cmp_tag <= entry_page[rsp_tag][33:6];
      cmp_valid <= way_valid[rsp_set];
    end
  end

  always_comb begin
    cmp_host = '0;
    for (int w = 0; w < 4; w++) begin
      cmp_match[w] = cmp_valid[w] && (sram_rdata[64*w+36 +: 28] == cmp_tag);
      if (cmp_match[w]) begin
        cmp_host = cmp_host | sram_rdata[64*w +: 36];
      end
    end
  end

  // LOOKUP RESULT
  logic       lookup_hit;
  logic [1:0] hit_way;

  assign lookup_hit = s2_valid && (cmp_match != 4'd0) && !inval_apply;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (cmp_match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // FILL MERGE
  // A fill reuses a way that already holds its page. Two contexts can miss on
  // one page, and the second fill must not take another way.
  logic [1:0]   fill_way;
  logic         fill_has_free;
  logic [1:0]   free_way;

  always_comb begin
    fill_has_free = 1'b0;
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!cmp_valid[w]) begin
        fill_has_free = 1'b1;
        free_way = 2'(w);
      end
    end
    if (cmp_match != 4'd0) begin
      fill_way = hit_way;
    end else if (fill_has_free) begin
      fill_way = free_way;
    end else begin
      fill_way = plru_victim(f2_plru);
    end
  end

  // Each way is chosen by a compare rather than a part-select at 64*fill_way.
  // Yosys writes that select out with a negative base, which Verilator takes
  // as base 0, and a fill of way 1, 2 or 3 then wrote zeros.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_wdata[64*w +: 64] = (fill_way == 2'(w)) ? {f2_page[33:6], f2_host} : sram_rdata[64*w +: 64];
    end
  end

  // LOOKUP INTAKE
  logic       miss_alloc;
  logic [3:0] alloc_index;

  assign lk_ready = !s1_valid && (free_count > {4'd0, s2_valid});
  assign miss_alloc = s2_valid && !lookup_hit;

  // Intake reserves a free entry for every lookup in flight, which leaves one
  // for each miss.
  always_comb begin
    alloc_index = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_FREE) begin
        alloc_index = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (lk_valid && lk_ready) begin
        s1_valid <= 1'b1;
      end else if (lookup_read) begin
        s1_valid <= 1'b0;
      end
      s2_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid && lk_ready) begin
      s1_ctx <= lk_ctx;
      s1_page <= lk_page;
      s1_set <= fold_set(lk_page);
    end
    if (lookup_read) begin
      s2_ctx <= s1_ctx;
      s2_page <= s1_page;
      s2_set <= s1_set;
    end
  end

  // REQUEST ISSUE
  logic       issue_load;
  logic [3:0] issue_index;
  logic       issue_found;
  logic       xreq_fire;

  always_comb begin
    issue_found = 1'b0;
    issue_index = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_QUEUED) begin
        issue_found = 1'b1;
        issue_index = 4'(e);
      end
    end
  end

  assign xreq_fire = xreq_valid && xreq_ready;
  assign issue_load = issue_found && (!xreq_valid || xreq_ready);
  assign xreq_data = {26'd0, xreq_tag, xreq_page};

  always_ff @(posedge clk) begin
    if (rst) begin
      xreq_valid <= 1'b0;
    end else if (issue_load) begin
      xreq_valid <= 1'b1;
    end else if (xreq_ready) begin
      xreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      xreq_tag <= issue_index;
      xreq_page <= entry_page[issue_index];
    end
  end

  // ENTRY TABLE
  logic       entry_free;
  logic [3:0] free_index;
  logic       entry_requeue;
  logic [3:0] requeue_index;

  always_comb begin
    entry_free = 1'b0;
    free_index = f2_tag;
    entry_requeue = 1'b0;
    requeue_index = f2_tag;
    if (f2_valid) begin
      entry_free = !fill_cancel;
      entry_requeue = fill_cancel;
    end else if (rsp_go && rsp_known) begin
      free_index = rsp_tag;
      requeue_index = rsp_tag;
      entry_free = !rsp_stale && rsp_fault;
      entry_requeue = rsp_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 16; e++) begin
        entry_state[e] <= ENTRY_FREE;
      end
      entry_stale <= '0;
      free_count <= 5'd16;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (inval_apply && (entry_state[e] == ENTRY_SENT)) begin
          entry_stale[e] <= 1'b1;
        end
      end
      if (miss_alloc) begin
        entry_state[alloc_index] <= ENTRY_QUEUED;
        entry_stale[alloc_index] <= 1'b0;
      end
      if (issue_load) begin
        entry_state[issue_index] <= ENTRY_ISSUING;
      end
      if (xreq_fire) begin
        entry_state[xreq_tag] <= ENTRY_SENT;
        entry_stale[xreq_tag] <= inval_apply;
      end
      if (entry_requeue) begin
        entry_state[requeue_index] <= ENTRY_QUEUED;
        entry_stale[requeue_index] <= 1'b0;
      end
      if (entry_free) begin
        entry_state[free_index] <= ENTRY_FREE;
      end
      free_count <= free_count + 5'(entry_free) - 5'(miss_alloc);
    end
  end

  logic entry_clk;

  wbe_icg u_icg_entry (
    .clk     (clk),
    .en      (miss_alloc),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (miss_alloc) begin
      entry_page[alloc_index] <= s2_page;
      entry_ctx[alloc_index] <= s2_ctx;
      entry_set[alloc_index] <= s2_set;
    end
  end

  // RESPONSES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] rsp_ignored;              // response bits 63 to 41 carry nothing
  /* verilator lint_on UNUSEDSIGNAL */

  assign rsp_ignored = xrsp_data[63:41];
  assign xrsp_ready = !rsp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      if (xrsp_valid && xrsp_ready) begin
        rsp_valid <= 1'b1;
      end else if (rsp_go) begin
        rsp_valid <= 1'b0;
      end
      f2_valid <= fill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (xrsp_valid && xrsp_ready) begin
      rsp_host <= xrsp_data[35:0];
      rsp_tag <= xrsp_data[39:36];
      rsp_fault <= xrsp_data[40];
      rsp_set <= entry_set[xrsp_data[39:36]];
      rsp_sent <= (entry_state[xrsp_data[39:36]] == ENTRY_SENT);
    end
    if (fill_read) begin
      f2_tag <= rsp_tag;
      f2_host <= rsp_host;
      f2_page <= entry_page[rsp_tag];
      f2_ctx <= entry_ctx[rsp_tag];
      f2_set <= rsp_set;
      f2_plru <= plru[rsp_set];
    end
  end

  // VALID BITS AND PSEUDO-LRU
  // Both are updated in the cycle after the hit or the fill, off the path from
  // the macro. A valid bit that is set late only turns a lookup into a miss.
  logic       upd_valid;
  logic       upd_fill;
  logic [5:0] upd_set;
  logic [1:0] upd_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= fill_write || lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write || lookup_hit) begin
      upd_fill <= fill_write;
      upd_set <= fill_write ? f2_set : s2_set;
      upd_way <= fill_write ? fill_way : hit_way;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 64; s++) begin
        way_valid[s] <= 4'd0;
        plru[s] <= 3'd0;
      end
    end else begin
      if (inval_apply) begin
        for (int s = 0; s < 64; s++) begin
          way_valid[s] <= 4'd0;
        end
      end else if (upd_valid && upd_fill) begin
        way_valid[upd_set][upd_way] <= 1'b1;
      end
      if (upd_valid) begin
        plru[upd_set] <= plru_touch(plru[upd_set], upd_way);
      end
    end
  end

  // RESULTS
  logic fault_result;

  assign fault_result = rsp_go && rsp_known && !rsp_stale && rsp_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
    end else begin
      tr_valid <= lookup_hit || fill_write || fault_result;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      tr_ctx <= f2_ctx;
      tr_page <= f2_page;
      tr_host <= f2_host;
      tr_fault <= 1'b0;
    end else if (lookup_hit) begin
      tr_ctx <= s2_ctx;
      tr_page <= s2_page;
      tr_host <= cmp_host;
      tr_fault <= 1'b0;
    end else if (fault_result) begin
      tr_ctx <= entry_ctx[rsp_tag];
      tr_page <= entry_page[rsp_tag];
      tr_host <= rsp_host;
      tr_fault <= 1'b1;
    end
  end

  // INVALIDATION
  // A second invalidation that arrives while the first is draining waits for
  // it, because one epoch bit cannot tell three generations of writes apart.
  logic old_busy;

  assign old_busy = front_epoch_busy[!epoch] || epoch_busy[!epoch];
  assign xl_inval = inval_apply;
  assign xl_epoch = epoch;
  assign inval_busy = inval_pend || inval_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_pend <= 1'b0;
      inval_drain <= 1'b0;
      epoch <= 1'b0;
    end else begin
      if (inval_start) begin
        inval_pend <= 1'b1;
      end else if (inval_apply) begin
        inval_pend <= 1'b0;
      end
      if (inval_apply) begin
        inval_drain <= 1'b1;
        epoch <= !epoch;
      end else if (!old_busy) begin
        inval_drain <= 1'b0;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_xlt_lookup <= 1'b0;
      ev_xlt_miss <= 1'b0;
      set_xlt_fault <= 1'b0;
    end else begin
      ev_xlt_lookup <= s2_valid;
      ev_xlt_miss <= xreq_fire;
      set_xlt_fault <= fault_result;
    end
  end

endmodule
