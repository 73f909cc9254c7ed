// Reorder staging in two banks of four 256x64 macros, with the read data queue.
module wbe_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // WRITES FROM INGRESS
  input  logic [1:0]   stg_wr_valid,
  input  logic [15:0]  stg_wr_addr,
  input  logic [511:0] stg_wr_data,
  output logic [1:0]   stg_wr_done,

  // READS FROM RELEASE
  input  logic         stg_rd_valid,
  output logic         stg_rd_ready,
  input  logic [5:0]   stg_rd_slot,
  input  logic [2:0]   stg_rd_beat,
  input  logic         stg_rd_small,     // replicate one element across the half-beat
  input  logic [2:0]   stg_rd_size,
  input  logic [4:0]   stg_rd_offset,    // element byte offset within the beat

  // WRITE DATA TO HOST WRITE
  output logic         wdat_valid,
  input  logic         wdat_ready,
  output logic [255:0] wdat_data
);

  // READ ADMISSION
  // No bank is read in two cycles running, which lets a write held back by a
  // read go in the next cycle. A read is admitted only when the queue will
  // have room for its data.
  logic       read_fire;
  logic       rd_valid;
  logic       rd_bank;
  logic [1:0] queue_count;
  logic       pop;
  logic       credit;

  assign pop = wdat_valid && wdat_ready;
  assign credit = ({1'b0, queue_count} + {2'b00, rd_valid} - {2'b00, pop}) < 3'd2;
  assign stg_rd_ready = credit && !(rd_valid && (rd_bank == stg_rd_beat[0]));
  assign read_fire = stg_rd_valid && stg_rd_ready;

  // BANKS
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_ce;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_fire && (stg_rd_beat[0] == b[0]);
    assign bank_write[b] = stg_wr_valid[b] && !bank_read[b];
    assign bank_ce[b] = bank_read[b] || bank_write[b];
    assign bank_addr[b] = bank_read[b] ? {stg_rd_slot, stg_rd_beat[2:1]} : stg_wr_addr[8*b +: 8];
  end

  assign stg_wr_done = bank_write;

  wbe_sram_256x64 u_sram_b0_m0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (stg_wr_data[63:0]),
    .rdata (bank_rdata[0][63:0])
  );

  wbe_sram_256x64 u_sram_b0_m1 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (stg_wr_data[127:64]),
    .rdata (bank_rdata[0][127:64])
  );

  wbe_sram_256x64 u_sram_b0_m2 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (stg_wr_data[191:128]),
    .rdata (bank_rdata[0][191:128])
  );

  wbe_sram_256x64 u_sram_b0_m3 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (stg_wr_data[255:192]),
    .rdata (bank_rdata[0][255:192])
  );

  wbe_sram_256x64 u_sram_b1_m0 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (stg_wr_data[319:256]),
    .rdata (bank_rdata[1][63:0])
  );

  wbe_sram_256x64 u_sram_b1_m1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (stg_wr_data[383:320]),
    .rdata (bank_rdata[1][127:64])
  );

  wbe_sram_256x64 u_sram_b1_m2 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (stg_wr_data[447:384]),
    .rdata (bank_rdata[1][191:128])
  );

  wbe_sram_256x64 u_sram_b1_m3 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (stg_wr_data[511:448]),
    .rdata (bank_rdata[1][255:192])
  );

  // READ DATA
  // Offset bits 1 and 0 are zero for every element size.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   offset_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign offset_unused = stg_rd_offset[1:0];

  logic         rd_small;
  logic [2:0]   rd_size;
  logic [4:2]   rd_offset;
  logic [255:0] rd_raw;
  logic [255:0] rd_half16;
  logic [255:0] rd_half8;
  logic [255:0] rd_half4;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rd_bank <= stg_rd_beat[0];
      rd_small <= stg_rd_small;
      rd_size <= stg_rd_size;
      rd_offset <= stg_rd_offset[4:2];
    end
  end

  assign rd_raw = bank_rdata[rd_bank];

  // The element is replicated in three halving steps. Each step copies the
  // half that the offset picks into both halves of its block, for elements no
  // larger than that half.
  always_comb begin
    rd_half16 = rd_raw;
    if (rd_small && (rd_size <= 3'd2)) begin
      rd_half16 = rd_offset[4] ? {2{rd_raw[255:128]}} : {2{rd_raw[127:0]}};
    end
  end

  always_comb begin
    rd_half8 = rd_half16;
    if (rd_small && (rd_size <= 3'd1)) begin
      for (int k = 0; k < 2; k++) begin
        rd_half8[128*k +: 128] = rd_offset[3] ? {2{rd_half16[128*k+64 +: 64]}} : {2{rd_half16[128*k +: 64]}};
      end
    end
  end

  always_comb begin
    rd_half4 = rd_half8;
    if (rd_small && (rd_size == 3'd0)) begin
      for (int k = 0; k < 4; k++) begin
        rd_half4[64*k +: 64] = rd_offset[2] ? {2{rd_half8[64*k+32 +: 32]}} : {2{rd_half8[64*k +: 32]}};
      end
    end
  end

  // DATA QUEUE
  logic         queue_write;
  logic         queue_read;
  logic [255:0] queue_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(rd_valid) - 2'(pop);
      if (rd_valid) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         load;
    logic         entry_clk;
    logic [255:0] data_q;

    assign load = rd_valid && (queue_write == e[0]);

    wbe_icg u_icg_entry (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        data_q <= rd_half4;
      end
    end

    assign queue_data[e] = data_q;
  end

  assign wdat_valid = (queue_count != 2'd0);
  assign wdat_data = queue_data[queue_read];

endmodule
