// Inbound quarter_clk port with a two-entry buffer and a core-side holding register.
module wbe_quarter_in #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             quarter_clk,
  input  logic             rst,
  input  logic             cross_en,     // core cycles in which a read may commit
  input  logic             test_en,

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       wr_ptr;
  logic [1:0]       rd_ptr;
  logic [1:0]       rd_ptr_port;  // copy of rd_ptr for the quarter_clk side
  logic [1:0]       level;
  logic             port_fire;
  logic             head_valid;
  logic             take;
  logic [WIDTH-1:0] entry [2];

  // QUARTER_CLK SIDE
  // Ready is a register, so it only promises room that a read on the same
  // edge cannot take away.
  assign level = wr_ptr - rd_ptr_port;
  assign port_fire = port_valid && port_ready;

  always_ff @(posedge quarter_clk) begin
    if (rst) begin
      wr_ptr <= 2'd0;
      port_ready <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + 2'(port_fire);
      port_ready <= (level + 2'(port_fire)) < 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    wbe_icg u_icg (
      .clk     (quarter_clk),
      .en      (port_fire && (wr_ptr[0] == i[0])),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= port_data;
    end

    assign entry[i] = value;
  end

  // CORE SIDE
  // The read pointer also steers the wide read multiplexer, so the
  // quarter_clk side reads its own copy, which carries no such load.
  assign head_valid = (wr_ptr != rd_ptr);
  assign take = cross_en && head_valid && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= 2'd0;
      rd_ptr_port <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr + 2'(take);
      rd_ptr_port <= rd_ptr_port + 2'(take);
      if (take) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= entry[rd_ptr[0]];
    end
  end

endmodule
