// Outstanding-write tracker that keeps each context's writes in issue order.
module wbe_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,

  input  logic       alloc_valid,
  output logic       alloc_ready,
  input  logic [2:0] alloc_ctx,
  input  logic [7:0] alloc_rank,
  input  logic [6:0] alloc_dsc,
  input  logic       alloc_dropped,  // no AXI write, answered inside the block
  input  logic       alloc_fault,
  input  logic       alloc_flag,
  input  logic       alloc_chunk_end,
  input  logic       alloc_epoch,

  input  logic       resp_valid,
  input  logic [7:0] resp_id,
  input  logic       resp_error,

  output logic       ret_valid,
  input  logic       ret_ready,
  output logic [2:0] ret_ctx,
  output logic [7:0] ret_rank,
  output logic [6:0] ret_dsc,
  output logic       ret_fault,
  output logic       ret_error,
  output logic       ret_flag,
  output logic       ret_chunk_end,
  output logic       ret_epoch
);

  localparam int IW = $clog2(ENTRIES);
  localparam int CW = IW + 1;
  localparam int SLOTS = 1 << IW;  // index range, entries above ENTRIES read as zero

  typedef struct packed {
    logic dropped;
    logic fault;
    logic flag;
    logic chunk_end;
    logic epoch;
  } info_t;

  // ENTRY STATE
  logic [ENTRIES-1:0] busy;
  logic [SLOTS-1:0]   done;
  logic [SLOTS-1:0]   error;
  info_t              info     [SLOTS];
  logic [IW-1:0]      next     [SLOTS];  // next write of the same context
  logic [IW-1:0]      next_axi [SLOTS];  // next AXI write of the same context

  // CONTEXT STATE
  logic [7:0]    rank      [8];
  logic [6:0]    dsc       [8];
  logic [CW-1:0] count     [8];
  logic [IW-1:0] head      [8];
  logic [IW-1:0] tail      [8];
  logic [CW-1:0] axi_count [8];
  logic [IW-1:0] axi_head  [8];
  logic [IW-1:0] axi_tail  [8];

  // FREE ENTRY
  logic               free_valid;
  logic [IW-1:0]      free_index;
  logic               alloc_fire;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] taken;
  logic               next_free_valid;
  logic [IW-1:0]      next_free_index;

  assign alloc_ready = free_valid;
  assign alloc_fire = alloc_valid && free_valid;

  always_comb begin
    alloc_select = '0;
    if (alloc_fire) begin
      alloc_select[free_index] = 1'b1;
    end
  end

  // The search sees the registered busy vector and this cycle's allocation,
  // so an entry retired now becomes free one cycle later.
  assign taken = busy | alloc_select;

  always_comb begin
    next_free_valid = 1'b0;
    next_free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!taken[i]) begin
        next_free_valid = 1'b1;
        next_free_index = IW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= next_free_valid;
      free_index <= next_free_index;
    end
  end

  // WRITE RESPONSE MATCH
  logic [7:0]         resp_hit;
  logic               resp_fire;
  logic [2:0]         resp_ctx;
  logic [ENTRIES-1:0] resp_select;

  always_comb begin
    resp_ctx = '0;
    for (int c = 7; c >= 0; c--) begin
      resp_hit[c] = (axi_count[c] != '0) && (rank[c] == resp_id);
      if (resp_hit[c]) begin
        resp_ctx = 3'(c);
      end
    end
  end

  assign resp_fire = resp_valid && (resp_hit != '0);

  always_comb begin
    resp_select = '0;
    if (resp_fire) begin
      resp_select[axi_head[resp_ctx]] = 1'b1;
    end
  end

  // RETIRE PICK
  logic [7:0]         head_ready;
  logic [2:0]         last_ctx;
  logic [15:0]        ready_twice;
  logic [2:0]         pick_ctx;
  logic               ret_fire;
  logic [IW-1:0]      ret_index;
  logic [ENTRIES-1:0] ret_select;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_ready[c] = (count[c] != '0) && (info[head[c]].dropped || done[head[c]]);
    end
  end

  // Round robin from the context after the last one retired.
  assign ready_twice = {head_ready, head_ready} >> (last_ctx + 3'd1);

  always_comb begin
    pick_ctx = '0;
    for (int k = 7; k >= 0; k--) begin
      if (ready_twice[k]) begin
        pick_ctx = 3'(k) + last_ctx + 3'd1;
      end
    end
  end

  assign ret_valid = (head_ready != '0);
  assign ret_fire = ret_valid && ret_ready;
  assign ret_ctx = pick_ctx;
  assign ret_index = head[pick_ctx];
  assign ret_rank = rank[pick_ctx];
  assign ret_dsc = dsc[pick_ctx];
  assign ret_fault = info[ret_index].fault;
  assign ret_error = error[ret_index];
  assign ret_flag = info[ret_index].flag;
  assign ret_chunk_end = info[ret_index].chunk_end;
  assign ret_epoch = info[ret_index].epoch;

  always_comb begin
    ret_select = '0;
    if (ret_fire) begin
      ret_select[ret_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_ctx <= 3'd7;
    end else if (ret_fire) begin
      last_ctx <= pick_ctx;
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] link_select;
  logic [ENTRIES-1:0] axi_link_select;

  always_comb begin
    link_select = '0;
    axi_link_select = '0;
    if (alloc_fire && (count[alloc_ctx] != '0)) begin
      link_select[tail[alloc_ctx]] = 1'b1;
    end
    if (alloc_fire && !alloc_dropped && (axi_count[alloc_ctx] != '0)) begin
      axi_link_select[axi_tail[alloc_ctx]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy | alloc_select) & ~ret_select;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic          info_clk;
    logic          link_clk;
    logic          axi_link_clk;
    logic          done_value;
    logic          error_value;
    info_t         info_value;
    logic [IW-1:0] next_value;
    logic [IW-1:0] next_axi_value;

    always_ff @(posedge clk) begin
      if (alloc_select[e]) begin
        done_value <= 1'b0;
        error_value <= 1'b0;
      end else if (resp_select[e]) begin
        done_value <= 1'b1;
        error_value <= resp_error;
      end
    end

    wbe_icg u_info_icg (
      .clk     (clk),
      .en      (alloc_select[e]),
      .test_en (test_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_value.dropped <= alloc_dropped;
      info_value.fault <= alloc_fault;
      info_value.flag <= alloc_flag;
      info_value.chunk_end <= alloc_chunk_end;
      info_value.epoch <= alloc_epoch;
    end

    wbe_icg u_link_icg (
      .clk     (clk),
      .en      (link_select[e]),
      .test_en (test_en),
      .gclk    (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next_value <= free_index;
    end

    wbe_icg u_axi_link_icg (
      .clk     (clk),
      .en      (axi_link_select[e]),
      .test_en (test_en),
      .gclk    (axi_link_clk)
    );

    always_ff @(posedge axi_link_clk) begin
      next_axi_value <= free_index;
    end

    assign done[e] = done_value;
    assign error[e] = error_value;
    assign info[e] = info_value;
    assign next[e] = next_value;
    assign next_axi[e] = next_axi_value;
  end

  for (genvar e = ENTRIES; e < SLOTS; e++) begin : g_unused
    assign done[e] = 1'b0;
    assign error[e] = 1'b0;
    assign info[e] = '0;
    assign next[e] = '0;
    assign next_axi[e] = '0;
  end

  // CONTEXT LISTS
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic push;
    logic axi_push;
    logic pop;
    logic axi_pop;

    assign push = alloc_fire && (alloc_ctx == 3'(c));
    assign axi_push = push && !alloc_dropped;
    assign pop = ret_fire && (pick_ctx == 3'(c));
    assign axi_pop = resp_fire && (resp_ctx == 3'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        count[c] <= '0;
        axi_count[c] <= '0;
      end else begin
        count[c] <= count[c] + CW'(push) - CW'(pop);
        axi_count[c] <= axi_count[c] + CW'(axi_push) - CW'(axi_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        rank[c] <= alloc_rank;
        dsc[c] <= alloc_dsc;
        tail[c] <= free_index;
      end
      if (push && (count[c] == CW'(pop))) begin
        head[c] <= free_index;
      end else if (pop) begin
        head[c] <= next[head[c]];
      end
      if (axi_push) begin
        axi_tail[c] <= free_index;
      end
      if (axi_push && (axi_count[c] == CW'(axi_pop))) begin
        axi_head[c] <= free_index;
      end else if (axi_pop) begin
        axi_head[c] <= next_axi[axi_head[c]];
      end
    end
  end

endmodule
