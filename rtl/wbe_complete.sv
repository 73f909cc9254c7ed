// Completion counting with one word per rank, and the completion records.
module wbe_complete (
  input  logic        clk,
  input  logic        rst,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [2:0]  ret_ctx,
  input  logic [7:0]  ret_rank,
  input  logic [6:0]  ret_dsc,
  input  logic        ret_fault,
  input  logic        ret_error,
  input  logic        ret_flag,
  input  logic        ret_chunk_end,

  output logic        crec_valid,
  input  logic        crec_ready,
  output logic [63:0] crec_data,

  output logic        ctx_free_valid,
  output logic [2:0]  ctx_free_id
);

  typedef struct packed {
    logic [5:0]  spare;
    logic [6:0]  dsc;
    logic        error;
    logic        fault;
    logic [16:0] chunks;
  } word_t;

  typedef struct packed {
    logic [2:0] ctx;
    logic [7:0] rank;
    logic [6:0] dsc;
    logic       fault;
    logic       error;
    logic       flag;
    logic       chunk_end;
  } event_t;

  // EVENT PIPELINE
  // Stage A reads the rank's word, stage B writes it back or forms the
  // record. Events arrive at most once per half_clk cycle, so stage A is
  // always empty when the next one is taken.
  event_t       event_a;
  event_t       event_b;
  logic         valid_a;
  logic         valid_b;
  logic         word_valid_b;
  logic [255:0] word_valid;
  logic [2:0]   record_ctx;
  logic [33:0]  record;
  logic         ret_fire;
  logic         crec_fire;

  assign ret_ready = !valid_a && !(valid_b && event_b.flag) && !crec_valid;
  assign ret_fire = ret_valid && ret_ready;
  assign crec_fire = crec_valid && crec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= ret_fire;
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_fire) begin
      event_a <= '{
        ctx:       ret_ctx,
        rank:      ret_rank,
        dsc:       ret_dsc,
        fault:     ret_fault,
        error:     ret_error,
        flag:      ret_flag,
        chunk_end: ret_chunk_end
      };
    end
    if (valid_a) begin
      event_b <= event_a;
      word_valid_b <= word_valid[event_a.rank];
    end
  end

  // WORD MEMORY
  word_t stored;
  word_t current;
  word_t updated;
  logic  sram_ce;
  logic  sram_we;
  logic  [7:0] sram_addr;

  assign current = word_valid_b ? stored : '0;

  always_comb begin
    updated = current;
    updated.spare = '0;
    updated.dsc = event_b.dsc;
    updated.chunks = current.chunks + 17'(event_b.chunk_end);
    updated.fault = current.fault || event_b.fault;
    updated.error = current.error || event_b.error;
  end

  assign sram_ce = valid_a || (valid_b && !event_b.flag);
  assign sram_we = valid_b;
  assign sram_addr = valid_b ? event_b.rank : event_a.rank;

  wbe_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (updated),
    .rdata (stored)
  );

  // An invalid word reads as zero, so a core reset empties every count
  // without touching the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else if (valid_b) begin
      word_valid[event_b.rank] <= !event_b.flag;
    end
  end

  // RECORD
  always_ff @(posedge clk) begin
    if (rst) begin
      crec_valid <= 1'b0;
    end else if (valid_b && event_b.flag) begin
      crec_valid <= 1'b1;
    end else if (crec_fire) begin
      crec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b && event_b.flag) begin
      record <= {updated.error, updated.fault, updated.chunks, event_b.dsc, event_b.rank};
      record_ctx <= event_b.ctx;
    end
  end

  assign crec_data = {30'd0, record};

  // CONTEXT RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_free_valid <= 1'b0;
    end else begin
      ctx_free_valid <= crec_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (crec_fire) begin
      ctx_free_id <= record_ctx;
    end
  end

endmodule
