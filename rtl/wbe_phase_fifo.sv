// Two-entry FIFO between the core clock and a clock divided from it.
module wbe_phase_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             test_en,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_phase,   // cycles in which a write may commit
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_phase,   // cycles in which a read may commit
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  logic [1:0]       wr_ptr;
  logic [1:0]       rd_ptr;
  logic             full;
  logic             empty;
  logic             wr_fire;
  logic             rd_fire;
  logic [WIDTH-1:0] entry [2];

  // STATUS
  // The core side commits only in cycles that end between divided edges, so
  // neither side samples a pointer on the edge that moves it.
  assign full = (wr_ptr[1] != rd_ptr[1]) && (wr_ptr[0] == rd_ptr[0]);
  assign empty = (wr_ptr == rd_ptr);
  assign wr_ready = wr_phase && !full;
  assign rd_valid = rd_phase && !empty;
  assign wr_fire = wr_valid && wr_ready;
  assign rd_fire = rd_valid && rd_ready;
  assign rd_data = entry[rd_ptr[0]];

  // WRITE SIDE
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr <= 2'd0;
    end else if (wr_fire) begin
      wr_ptr <= wr_ptr + 2'd1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    wbe_icg u_icg (
      .clk     (wr_clk),
      .en      (wr_fire && (wr_ptr[0] == i[0])),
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
      rd_ptr <= 2'd0;
    end else if (rd_fire) begin
      rd_ptr <= rd_ptr + 2'd1;
    end
  end

endmodule
