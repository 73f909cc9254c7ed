// FIFO between the core clock and a clock divided from it.
module wbe_phase_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2  // a power of two
) (
  input  logic                   test_en,

  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_phase,  // cycles in which a write may commit
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_level,  // entries held, as the write side sees them

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_phase,  // cycles in which a read may commit
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [WIDTH-1:0]       rd_data
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0]      wr_ptr;
  logic [AW:0]      rd_ptr;
  logic [AW:0]      rd_seen;
  logic             wr_fire;
  logic             rd_fire;
  logic [WIDTH-1:0] entry [DEPTH];

  // STATUS
  // The core side commits only in cycles that end between divided edges, so
  // neither side samples a pointer on the edge that moves it. The write side
  // counts room against its own copy of the read pointer, so that no path
  // from the read clock runs through the writer's logic.
  assign wr_level = wr_ptr - rd_seen;
  assign wr_ready = wr_phase && (wr_level != (AW + 1)'(DEPTH));
  assign rd_valid = rd_phase && (wr_ptr != rd_ptr);
  assign wr_fire = wr_valid && wr_ready;
  assign rd_fire = rd_valid && rd_ready;
  assign rd_data = entry[rd_ptr[AW-1:0]];

  // WRITE SIDE
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr <= '0;
      rd_seen <= '0;
    end else begin
      rd_seen <= rd_ptr;
      if (wr_fire) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    wbe_icg u_icg (
      .clk     (wr_clk),
      .en      (wr_fire && (wr_ptr[AW-1:0] == AW'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // READ SIDE
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr <= '0;
    end else if (rd_fire) begin
      rd_ptr <= rd_ptr + 1'b1;
    end
  end

endmodule
