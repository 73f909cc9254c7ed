// West chunk port, slot and context allocation and the staging write buffer.
module wbe_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_en,
  input  logic         test_en,

  // WEST PORT
  input  logic         chk_valid,
  output logic         chk_ready,
  input  logic [255:0] chk_data,
  input  logic [47:0]  chk_tag,

  // STAGING WRITES
  output logic [1:0]   stg_wr_valid,     // one entry per bank
  output logic [15:0]  stg_wr_addr,      // {bank 1, bank 0}, word {slot, beat[2:1]}
  output logic [511:0] stg_wr_data,      // {bank 1, bank 0}
  input  logic [1:0]   stg_wr_done,

  // SLOTS AND CONTEXTS
  input  logic         slot_free_valid,
  input  logic [5:0]   slot_free_id,
  output logic         ctx_new_valid,
  output logic [2:0]   ctx_new_id,
  output logic [7:0]   ctx_new_rank,
  output logic [6:0]   ctx_new_dsc,
  input  logic         ctx_free_valid,
  input  logic [2:0]   ctx_free_id,

  // CHUNK RECORDS
  output logic         chunk_valid,
  output logic [5:0]   chunk_slot,
  output logic [2:0]   chunk_ctx,
  output logic [6:0]   chunk_index,      // chunk index modulo 128
  output logic         chunk_last,

  // EVENTS
  output logic         ev_chunk_in,
  output logic         set_desc_mismatch,
  output logic         set_ctx_overflow
);

  // Tag bits 47 to 32 are reserved and bits 30 to 22 of the index are not
  // needed, because a rank never has 128 chunks staged at once.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] tag_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_unused = {chk_tag[47:32], chk_tag[30:22]};

  // PORT
  logic       ready_q;
  logic       xfer;
  logic [2:0] beat;
  logic       first;
  logic       bank;

  // The port gate takes the asynchronous enable. The transfer logic uses the
  // ready register alone, so the asynchronous reset never reaches a D input.
  wbe_port_gate u_ready_gate (
    .d  (ready_q),
    .en (port_en),
    .q  (chk_ready)
  );

  assign xfer = chk_valid && ready_q;
  assign first = (beat == 3'd0);
  assign bank = beat[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
    end else if (xfer) begin
      beat <= beat + 3'd1;
    end
  end

  // FREE SLOTS
  // After reset the slots are handed out in order, and later from the queue of
  // released slots. The queue then needs no reset values.
  logic [6:0] fresh;
  logic [5:0] queue [64];
  logic [5:0] queue_read;
  logic [5:0] queue_write;
  logic [6:0] free_count;
  logic       pop;
  logic [5:0] pop_slot;
  logic [5:0] slot;
  logic [5:0] open_slot;

  assign pop = xfer && first;
  assign pop_slot = fresh[6] ? queue[queue_read] : fresh[5:0];
  assign slot = first ? pop_slot : open_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 7'd0;
      queue_read <= 6'd0;
      queue_write <= 6'd0;
      free_count <= 7'd64;
    end else begin
      if (pop) begin
        if (fresh[6]) begin
          queue_read <= queue_read + 6'd1;
        end else begin
          fresh <= fresh + 7'd1;
        end
      end
      if (slot_free_valid) begin
        queue_write <= queue_write + 6'd1;
      end
      free_count <= free_count - 7'(pop) + 7'(slot_free_valid);
    end
  end

  logic queue_clk;

  wbe_icg u_icg_queue (
    .clk     (clk),
    .en      (slot_free_valid),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (slot_free_valid) begin
      queue[queue_write] <= slot_free_id;
    end
  end

  // PENDING CHUNK
  // The first beat's tag waits here for its context. While no context can be
  // found the port stays closed.
  logic       pend_valid;
  logic [7:0] pend_rank;
  logic [6:0] pend_dsc;
  logic       pend_reported;
  logic [6:0] open_index;
  logic       open_last;
  logic [2:0] open_ctx;

  logic [7:0] ctx_valid;
  logic [7:0] ctx_rank [8];
  logic [6:0] ctx_dsc [8];
  logic [7:0] ctx_hit;
  logic       hit_any;
  logic [2:0] hit_ctx;
  logic       free_any;
  logic [2:0] free_ctx;
  logic       resolve_hit;
  logic       resolve_new;
  logic       resolve_fail;

  always_comb begin
    hit_ctx = 3'd0;
    free_any = 1'b0;
    free_ctx = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      ctx_hit[c] = ctx_valid[c] && (ctx_rank[c] == pend_rank);
      if (ctx_hit[c]) begin
        hit_ctx = 3'(c);
      end
      if (!ctx_valid[c]) begin
        free_any = 1'b1;
        free_ctx = 3'(c);
      end
    end
  end

  assign hit_any = (ctx_hit != 8'd0);
  assign resolve_hit = pend_valid && hit_any;
  assign resolve_new = pend_valid && !hit_any && free_any;
  assign resolve_fail = pend_valid && !hit_any && !free_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_reported <= 1'b0;
      ctx_valid <= '0;
      ctx_new_valid <= 1'b0;
      set_desc_mismatch <= 1'b0;
      set_ctx_overflow <= 1'b0;
    end else begin
      if (pop) begin
        pend_valid <= 1'b1;
      end else if (resolve_hit || resolve_new) begin
        pend_valid <= 1'b0;
      end
      pend_reported <= resolve_fail;
      ctx_new_valid <= resolve_new;
      set_desc_mismatch <= resolve_hit && (ctx_dsc[hit_ctx] != pend_dsc);
      set_ctx_overflow <= resolve_fail && !pend_reported;
      for (int c = 0; c < 8; c++) begin
        if (resolve_new && (free_ctx == 3'(c))) begin
          ctx_valid[c] <= 1'b1;
        end else if (ctx_free_valid && (ctx_free_id == 3'(c))) begin
          ctx_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pend_rank <= chk_tag[7:0];
      pend_dsc <= chk_tag[14:8];
      open_slot <= pop_slot;
      open_index <= chk_tag[21:15];
      open_last <= chk_tag[31];
    end
    if (resolve_hit) begin
      open_ctx <= hit_ctx;
    end else if (resolve_new) begin
      open_ctx <= free_ctx;
      ctx_rank[free_ctx] <= pend_rank;
      ctx_dsc[free_ctx] <= pend_dsc;
    end
    if (resolve_new) begin
      ctx_new_id <= free_ctx;
      ctx_new_rank <= pend_rank;
      ctx_new_dsc <= pend_dsc;
    end
  end

  // READY
  // Ready is registered from state alone and lags the free count by a cycle.
  // No first beat can arrive in that cycle, because the beat before it took
  // the slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (free_count != 7'd0) && !resolve_fail;
    end
  end

  // WRITE BUFFER
  // Beats alternate banks, and staging never reads one bank in two cycles
  // running. An entry is therefore written before the next beat for its bank
  // arrives.
  logic [1:0]   wb_valid;
  logic [7:0]   wb_addr [2];
  logic [255:0] wb_data [2];
  logic         wb_last;
  logic [1:0]   wb_load;

  assign wb_load[0] = xfer && !bank;
  assign wb_load[1] = xfer && bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wb_load[b]) begin
          wb_valid[b] <= 1'b1;
        end else if (stg_wr_done[b]) begin
          wb_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;

    wbe_icg u_icg_entry (
      .clk     (clk),
      .en      (wb_load[b]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (wb_load[b]) begin
        data_q <= chk_data;
      end
    end

    assign wb_data[b] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wb_load[b]) begin
        wb_addr[b] <= {slot, beat[2:1]};
      end
    end
    if (wb_load[1]) begin
      wb_last <= (beat == 3'd7);
    end
  end

  assign stg_wr_valid = wb_valid;
  assign stg_wr_addr = {wb_addr[1], wb_addr[0]};
  assign stg_wr_data = {wb_data[1], wb_data[0]};

  // CHUNK RECORD
  // The record is sent once the eighth beat is in the macro. Release then
  // never reads a beat that is still in the buffer.
  logic [2:0] record_ctx;
  logic [6:0] record_index;
  logic       record_last;
  logic       record_send;

  assign record_send = stg_wr_done[1] && wb_last;

  always_ff @(posedge clk) begin
    if (xfer && (beat == 3'd7)) begin
      record_ctx <= open_ctx;
      record_index <= open_index;
      record_last <= open_last;
    end
    if (record_send) begin
      chunk_slot <= wb_addr[1][7:2];
      chunk_ctx <= record_ctx;
      chunk_index <= record_index;
      chunk_last <= record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      ev_chunk_in <= 1'b0;
    end else begin
      chunk_valid <= record_send;
      ev_chunk_in <= xfer && (beat == 3'd7);
    end
  end

endmodule
