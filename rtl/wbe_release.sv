// Slot table, rank contexts and the in-order drain of each rank by page run.
module wbe_release (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // FROM INGRESS
  input  logic         ctx_new_valid,
  input  logic [2:0]   ctx_new_id,
  input  logic [7:0]   ctx_new_rank,
  input  logic [6:0]   ctx_new_dsc,
  input  logic         chunk_valid,
  input  logic [5:0]   chunk_slot,
  input  logic [2:0]   chunk_ctx,
  input  logic [6:0]   chunk_index,
  input  logic         chunk_last,
  output logic         slot_free_valid,
  output logic [5:0]   slot_free_id,

  // FROM HOST WRITE
  input  logic         ctx_free_valid,
  input  logic [2:0]   ctx_free_id,

  // ADDRESS GENERATION
  input  logic [7:0]   ag_ready,
  output logic         ag_take_valid,
  output logic [2:0]   ag_take_ctx,
  output logic         ag_take_last,     // the run belongs to the rank's last chunk
  input  logic         run_ok,
  input  logic [47:0]  run_addr,
  input  logic [1:0]   run_len,
  input  logic         run_small,
  input  logic [2:0]   run_size,
  input  logic         run_fault,
  input  logic [15:0]  run_value,
  input  logic         run_epoch,
  input  logic [7:0]   run_chunk_off,
  input  logic [3:0]   run_halves,       // half-beats of data, 0 for a flag
  input  logic         run_chunk_end,

  // STAGING READS
  output logic         stg_rd_valid,
  input  logic         stg_rd_ready,
  output logic [5:0]   stg_rd_slot,
  output logic [2:0]   stg_rd_beat,
  output logic         stg_rd_small,
  output logic [2:0]   stg_rd_size,
  output logic [4:0]   stg_rd_offset,

  // WRITE COMMANDS
  output logic         wcmd_valid,
  input  logic         wcmd_ready,
  output logic [2:0]   wcmd_ctx,
  output logic [7:0]   wcmd_rank,
  output logic [47:0]  wcmd_addr,
  output logic [1:0]   wcmd_len,
  output logic         wcmd_small,
  output logic [2:0]   wcmd_size,
  output logic         wcmd_flag,
  output logic [15:0]  wcmd_value,
  output logic [6:0]   wcmd_dsc,
  output logic         wcmd_fault,
  output logic         wcmd_chunk_end,
  output logic         wcmd_epoch,
  output logic [1:0]   front_epoch_busy  // write of each epoch held in the command register
);

  localparam logic [1:0] PHASE_DATA = 2'd0;
  localparam logic [1:0] PHASE_FLAG = 2'd1;
  localparam logic [1:0] PHASE_DONE = 2'd2;

  // CONTEXTS
  logic [7:0]  active;
  logic [1:0]  phase [8];
  logic [7:0]  rank [8];
  logic [6:0]  dsc [8];
  logic [6:0]  next_index [8];         // index modulo 128 of the next chunk to start
  logic [7:0]  head_valid;             // slot of the next chunk is known
  logic [5:0]  head_slot [8];
  logic [7:0]  head_last;
  logic [7:0]  open_valid;             // a chunk is part way through its runs
  logic [5:0]  open_slot [8];
  logic [7:0]  open_last;
  logic [7:0]  search_pend;

  // SLOT TABLE
  logic [63:0] st_valid;
  logic [2:0]  st_ctx [64];
  logic [6:0]  st_index [64];
  logic [63:0] st_last;

  // PICK
  logic [7:0]  eligible;
  logic        pick_open;
  logic        pick_found;
  logic [2:0]  pick_next;
  logic        pick_valid;
  logic [2:0]  pick_ctx;
  logic [2:0]  rr_base;

  // SEQUENCER
  logic        seq_valid;
  logic [5:0]  seq_slot;
  logic [2:0]  seq_beat;
  logic [3:0]  seq_left;
  logic        seq_small;
  logic [2:0]  seq_size;
  logic [4:0]  seq_offset;
  logic        seq_free;
  logic        nxt_valid;
  logic [5:0]  nxt_slot;
  logic [2:0]  nxt_beat;
  logic [3:0]  nxt_left;
  logic        nxt_small;
  logic [2:0]  nxt_size;
  logic [4:0]  nxt_offset;
  logic        nxt_free;

  for (genvar c = 0; c < 8; c++) begin : g_eligible
    assign eligible[c] = active[c] && ag_ready[c]
                         && (((phase[c] == PHASE_DATA) && (open_valid[c] || head_valid[c]))
                             || (phase[c] == PHASE_FLAG));
  end

  // Picks are at least two cycles apart. A context is then marked busy by its
  // take before the next pick.
  assign pick_open = !pick_valid && (!wcmd_valid || wcmd_ready) && !nxt_valid;

  always_comb begin
    pick_found = 1'b0;
    pick_next = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (eligible[3'(rr_base + 3'(i))]) begin
        pick_found = 1'b1;
        pick_next = 3'(rr_base + 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      rr_base <= 3'd0;
    end else begin
      pick_valid <= pick_open && pick_found;
      if (pick_open && pick_found) begin
        rr_base <= pick_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_open && pick_found) begin
      pick_ctx <= pick_next;
    end
  end

  // TAKE
  logic       take_go;
  logic       take_flag;
  logic       take_start;
  logic [5:0] take_slot;
  logic       take_to_nxt;
  logic       seq_fire;
  logic       seq_done;

  assign ag_take_valid = pick_valid;
  assign ag_take_ctx = pick_ctx;
  assign ag_take_last = open_valid[pick_ctx] ? open_last[pick_ctx] : head_last[pick_ctx];
  assign take_go = pick_valid && run_ok;
  assign take_flag = (phase[pick_ctx] == PHASE_FLAG);
  assign take_start = take_go && !take_flag && !open_valid[pick_ctx];
  assign take_slot = open_valid[pick_ctx] ? open_slot[pick_ctx] : head_slot[pick_ctx];
  assign take_to_nxt = seq_valid && !seq_done;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      wcmd_valid <= 1'b0;
    end else if (take_go) begin
      wcmd_valid <= 1'b1;
    end else if (wcmd_ready) begin
      wcmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_go) begin
      wcmd_ctx <= pick_ctx;
      wcmd_rank <= rank[pick_ctx];
      wcmd_addr <= run_addr;
      wcmd_len <= run_len;
      wcmd_small <= run_small;
      wcmd_size <= run_size;
      wcmd_flag <= take_flag;
      wcmd_value <= run_value;
      wcmd_dsc <= dsc[pick_ctx];
      wcmd_fault <= run_fault;
      wcmd_chunk_end <= run_chunk_end && !take_flag;
      wcmd_epoch <= run_epoch;
    end
  end

  assign front_epoch_busy[0] = wcmd_valid && !wcmd_epoch;
  assign front_epoch_busy[1] = wcmd_valid && wcmd_epoch;

  // STAGING READ SEQUENCER
  assign stg_rd_valid = seq_valid;
  assign stg_rd_slot = seq_slot;
  assign stg_rd_beat = seq_beat;
  assign stg_rd_small = seq_small;
  assign stg_rd_size = seq_size;
  assign stg_rd_offset = seq_offset;
  assign seq_fire = seq_valid && stg_rd_ready;
  assign seq_done = seq_fire && (seq_left == 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
      nxt_valid <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= seq_done && seq_free;
      if (take_go && !take_flag && !take_to_nxt) begin
        seq_valid <= 1'b1;
      end else if (seq_done) begin
        seq_valid <= nxt_valid;
      end
      if (take_go && !take_flag && take_to_nxt) begin
        nxt_valid <= 1'b1;
      end else if (seq_done) begin
        nxt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_done) begin
      slot_free_id <= seq_slot;
    end
    if (take_go && !take_flag && !take_to_nxt) begin
      seq_slot <= take_slot;
      seq_beat <= run_chunk_off[7:5];
      seq_left <= run_halves;
      seq_small <= run_small;
      seq_size <= run_size;
      seq_offset <= run_chunk_off[4:0];
      seq_free <= run_chunk_end;
    end else if (seq_done) begin
      seq_slot <= nxt_slot;
      seq_beat <= nxt_beat;
      seq_left <= nxt_left;
      seq_small <= nxt_small;
      seq_size <= nxt_size;
      seq_offset <= nxt_offset;
      seq_free <= nxt_free;
    end else if (seq_fire) begin
      seq_beat <= seq_beat + 3'd1;
      seq_left <= seq_left - 4'd1;
    end
    if (take_go && !take_flag && take_to_nxt) begin
      nxt_slot <= take_slot;
      nxt_beat <= run_chunk_off[7:5];
      nxt_left <= run_halves;
      nxt_small <= run_small;
      nxt_size <= run_size;
      nxt_offset <= run_chunk_off[4:0];
      nxt_free <= run_chunk_end;
    end
  end

  // HEAD SEARCH
  // A take that starts a chunk asks for the slot of the following index. A
  // chunk that arrives later is caught by the check on arrival instead.
  logic        key_valid;
  logic [2:0]  key_ctx;
  logic [6:0]  key_index;
  logic        key_pick;
  logic [2:0]  key_next;
  logic        match_valid;
  logic [2:0]  match_ctx;
  logic [6:0]  match_index;
  logic [63:0] match_slots;
  logic        match_found;
  logic [5:0]  match_slot;
  logic        match_last;

  always_comb begin
    key_pick = 1'b0;
    key_next = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (search_pend[c]) begin
        key_pick = 1'b1;
        key_next = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      key_valid <= key_pick;
      match_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_pick) begin
      key_ctx <= key_next;
      key_index <= next_index[key_next];
    end
    if (key_valid) begin
      match_ctx <= key_ctx;
      match_index <= key_index;
      for (int s = 0; s < 64; s++) begin
        match_slots[s] <= st_valid[s] && (st_ctx[s] == key_ctx) && (st_index[s] == key_index);
      end
    end
  end

  always_comb begin
    match_slot = 6'd0;
    for (int s = 0; s < 64; s++) begin
      if (match_slots[s]) begin
        match_slot = match_slot | 6'(s);
      end
    end
  end

  assign match_found = (match_slots != 64'd0);
  assign match_last = ((match_slots & st_last) != 64'd0);

  // ARRIVAL
  logic [7:0] head_open;
  logic [7:0] arrive_head;
  logic [7:0] match_apply;

  for (genvar c = 0; c < 8; c++) begin : g_head
    assign head_open[c] = active[c] && (phase[c] == PHASE_DATA) && !head_valid[c];
    assign arrive_head[c] = chunk_valid && (chunk_ctx == 3'(c)) && head_open[c]
                            && (next_index[c] == chunk_index);
    assign match_apply[c] = match_valid && match_found && (match_ctx == 3'(c)) && head_open[c]
                            && (next_index[c] == match_index);
  end

  logic table_clk;

  wbe_icg u_icg_table (
    .clk     (clk),
    .en      (chunk_valid),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (chunk_valid) begin
      st_ctx[chunk_slot] <= chunk_ctx;
      st_index[chunk_slot] <= chunk_index;
      st_last[chunk_slot] <= chunk_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= '0;
    end else begin
      if (take_start) begin
        st_valid[head_slot[pick_ctx]] <= 1'b0;
      end
      if (chunk_valid) begin
        st_valid[chunk_slot] <= 1'b1;
      end
    end
  end

  // CONTEXT UPDATES
  logic rank_clk;

  wbe_icg u_icg_rank (
    .clk     (clk),
    .en      (ctx_new_valid),
    .test_en (test_en),
    .gclk    (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (ctx_new_valid) begin
      rank[ctx_new_id] <= ctx_new_rank;
      dsc[ctx_new_id] <= ctx_new_dsc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      head_valid <= '0;
      open_valid <= '0;
      search_pend <= '0;
      for (int c = 0; c < 8; c++) begin
        phase[c] <= PHASE_DATA;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (key_pick && (key_next == 3'(c))) begin
          search_pend[c] <= 1'b0;
        end

        if (arrive_head[c]) begin
          head_valid[c] <= 1'b1;
          head_slot[c] <= chunk_slot;
          head_last[c] <= chunk_last;
        end else if (match_apply[c]) begin
          head_valid[c] <= 1'b1;
          head_slot[c] <= match_slot;
          head_last[c] <= match_last;
        end

        if (take_go && (pick_ctx == 3'(c))) begin
          if (take_start) begin
            head_valid[c] <= 1'b0;
            open_valid[c] <= 1'b1;
            open_slot[c] <= head_slot[c];
            open_last[c] <= head_last[c];
            next_index[c] <= next_index[c] + 7'd1;
            search_pend[c] <= 1'b1;
          end
          if (take_flag) begin
            phase[c] <= PHASE_DONE;
          end else if (run_chunk_end) begin
            open_valid[c] <= 1'b0;
            if (ag_take_last) begin
              phase[c] <= PHASE_FLAG;
            end
          end
        end

        if (ctx_new_valid && (ctx_new_id == 3'(c))) begin
          active[c] <= 1'b1;
          phase[c] <= PHASE_DATA;
          next_index[c] <= 7'd0;
          head_valid[c] <= 1'b0;
          open_valid[c] <= 1'b0;
          search_pend[c] <= 1'b0;
        end else if (ctx_free_valid && (ctx_free_id == 3'(c))) begin
          active[c] <= 1'b0;
        end
      end
    end
  end

endmodule
