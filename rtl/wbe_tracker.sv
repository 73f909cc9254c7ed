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

  input  logic       ret_ready,      // room for a retirement picked in this cycle
  output logic       ret_valid,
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
    logic fault;
    logic flag;
    logic chunk_end;
    logic epoch;
  } info_t;

  // ENTRY STATE
  logic [SLOTS-1:0] ready;     // answered, or dropped
  logic [SLOTS-1:0] error;
  info_t            info     [SLOTS];
  logic [IW-1:0]    next     [SLOTS];  // next write of the same context
  logic [IW-1:0]    next_axi [SLOTS];  // next AXI write of the same context

  // CONTEXT STATE
  logic [7:0]    rank      [8];
  logic [6:0]    dsc       [8];
  logic [CW-1:0] count     [8];
  logic [IW-1:0] head      [8];
  logic [IW-1:0] tail      [8];
  logic [CW-1:0] axi_count [8];
  logic [IW-1:0] axi_head  [8];
  logic [IW-1:0] axi_tail  [8];

  // FREE ENTRIES
  // The entry offered for the next allocation sits in a register. It is
  // refilled from the entries not used since reset, then from a queue of
  // retired entries, and straight from the retire pick when that queue is
  // empty, so an entry retired in one cycle is offered in the next. The queue
  // needs no reset values.
  logic [CW-1:0]      fresh;
  logic               fresh_left;
  logic [IW-1:0]      free_queue [ENTRIES];
  logic [IW-1:0]      free_read;
  logic [IW-1:0]      free_write;
  logic [CW-1:0]      free_count;
  logic               queue_left;
  logic               free_valid;
  logic [IW-1:0]      free_index;
  logic               refill;
  logic               refill_valid;
  logic [IW-1:0]      refill_index;
  logic               pick_direct;
  logic               queue_push;
  logic               queue_pop;
  logic               alloc_fire;
  logic [ENTRIES-1:0] alloc_select;
  logic               pick_fire;
  logic [IW-1:0]      pick_index;

  assign alloc_ready = free_valid;
  assign alloc_fire = alloc_valid && free_valid;

  always_comb begin
    alloc_select = '0;
    if (alloc_fire) begin
      alloc_select[free_index] = 1'b1;
    end
  end

  assign fresh_left = (fresh != CW'(ENTRIES));
  assign queue_left = (free_count != '0);
  assign refill = !free_valid || alloc_fire;
  assign pick_direct = refill && !fresh_left && !queue_left && pick_fire;
  assign queue_push = pick_fire && !pick_direct;
  assign queue_pop = refill && !fresh_left && queue_left;
  assign refill_valid = fresh_left || queue_left || pick_fire;

  always_comb begin
    if (fresh_left) begin
      refill_index = fresh[IW-1:0];
    end else if (queue_left) begin
      refill_index = free_queue[free_read];
    end else begin
      refill_index = pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      fresh <= '0;
      free_read <= '0;
      free_write <= '0;
      free_count <= '0;
    end else begin
      if (refill) begin
        free_valid <= refill_valid;
      end
      if (refill && fresh_left) begin
        fresh <= fresh + 1'b1;
      end
      if (queue_pop) begin
        free_read <= (free_read == IW'(ENTRIES - 1)) ? '0 : free_read + 1'b1;
      end
      if (queue_push) begin
        free_write <= (free_write == IW'(ENTRIES - 1)) ? '0 : free_write + 1'b1;
      end
      free_count <= free_count + CW'(queue_push) - CW'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      free_index <= refill_index;
    end
  end

  logic queue_clk;

  wbe_icg u_queue_icg (
    .clk     (clk),
    .en      (queue_push),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      free_queue[free_write] <= pick_index;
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
  // The pick pops the head and frees its entry at once. The entry's fields
  // are read one cycle later from the retire register, before any new
  // allocation of that entry can overwrite them.
  logic [7:0]  head_ready;
  logic [2:0]  last_ctx;
  logic [15:0] ready_twice;
  logic [2:0]  pick_ctx;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_ready[c] = (count[c] != '0) && ready[head[c]];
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

  assign pick_fire = (head_ready != '0) && ret_ready;
  assign pick_index = head[pick_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_ctx <= 3'd7;
    end else if (pick_fire) begin
      last_ctx <= pick_ctx;
    end
  end

  // RETIRE REGISTER
  logic [IW-1:0] ret_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= pick_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      ret_ctx <= pick_ctx;
      ret_index <= pick_index;
    end
  end

  assign ret_rank = rank[ret_ctx];
  assign ret_dsc = dsc[ret_ctx];
  assign ret_fault = info[ret_index].fault;
  assign ret_error = error[ret_index];
  assign ret_flag = info[ret_index].flag;
  assign ret_chunk_end = info[ret_index].chunk_end;
  assign ret_epoch = info[ret_index].epoch;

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

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic          info_clk;
    logic          link_clk;
    logic          axi_link_clk;
    logic          ready_value;
    logic          error_value;
    info_t         info_value;
    logic [IW-1:0] next_value;
    logic [IW-1:0] next_axi_value;

    // A dropped write is ready to retire as soon as it is allocated.
    always_ff @(posedge clk) begin
      if (alloc_select[e]) begin
        ready_value <= alloc_dropped;
        error_value <= 1'b0;
      end else if (resp_select[e]) begin
        ready_value <= 1'b1;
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

    assign ready[e] = ready_value;
    assign error[e] = error_value;
    assign info[e] = info_value;
    assign next[e] = next_value;
    assign next_axi[e] = next_axi_value;
  end

  for (genvar e = ENTRIES; e < SLOTS; e++) begin : g_unused
    assign ready[e] = 1'b0;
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
    assign pop = pick_fire && (pick_ctx == 3'(c));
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
