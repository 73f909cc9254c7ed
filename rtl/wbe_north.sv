// Quarter-clock boundary of the descriptor, translation and completion ports.
module wbe_north (
  input  logic         clk,
  input  logic         quarter_clk,
  input  logic         rst,
  input  logic         half_last,
  input  logic         quarter_last,
  input  logic         test_en,

  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [6:0]   dsc_index,
  input  logic [127:0] dsc_data,
  output logic         xlt_req_valid,
  input  logic         xlt_req_ready,
  output logic [63:0]  xlt_req_data,
  input  logic         xlt_rsp_valid,
  output logic         xlt_rsp_ready,
  input  logic [63:0]  xlt_rsp_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [6:0]   dw_index,
  output logic [127:0] dw_data,
  input  logic         xreq_valid,
  output logic         xreq_ready,
  input  logic [63:0]  xreq_data,
  output logic         xrsp_valid,
  input  logic         xrsp_ready,
  output logic [63:0]  xrsp_data,
  input  logic         crec_valid,
  output logic         crec_ready,
  input  logic [63:0]  crec_data,
  output logic         ev_completion
);

  // Core-side pointers move only between half_clk edges, so never on a
  // quarter_clk edge.
  logic cross_en;

  assign cross_en = !half_last;

  // DESCRIPTOR WRITES
  wbe_quarter_in #(
    .WIDTH (135)
  ) u_dsc_in (
    .clk          (clk),
    .quarter_clk  (quarter_clk),
    .rst          (rst),
    .cross_en     (cross_en),
    .test_en      (test_en),
    .port_valid   (dsc_valid),
    .port_ready   (dsc_ready),
    .port_data    ({dsc_index, dsc_data}),
    .out_valid    (dw_valid),
    .out_ready    (dw_ready),
    .out_data     ({dw_index, dw_data})
  );

  // TRANSLATION RESPONSES
  wbe_quarter_in #(
    .WIDTH (64)
  ) u_rsp_in (
    .clk          (clk),
    .quarter_clk  (quarter_clk),
    .rst          (rst),
    .cross_en     (cross_en),
    .test_en      (test_en),
    .port_valid   (xlt_rsp_valid),
    .port_ready   (xlt_rsp_ready),
    .port_data    (xlt_rsp_data),
    .out_valid    (xrsp_valid),
    .out_ready    (xrsp_ready),
    .out_data     (xrsp_data)
  );

  // TRANSLATION REQUESTS
  logic        req_valid;
  logic        req_slot;
  logic [63:0] req_data;
  logic        req_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  req_level;
  /* verilator lint_on UNUSEDSIGNAL */

  wbe_phase_fifo #(
    .WIDTH (64)
  ) u_req_fifo (
    .test_en  (test_en),
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_phase (cross_en),
    .wr_valid (xreq_valid),
    .wr_ready (xreq_ready),
    .wr_data  (xreq_data),
    .wr_level (req_level),
    .rd_clk   (quarter_clk),
    .rd_rst   (rst),
    .rd_phase (1'b1),
    .rd_valid (req_valid),
    .rd_ready (req_slot),
    .rd_data  (req_data)
  );

  assign req_slot = !xlt_req_valid || xlt_req_ready;

  always_ff @(posedge quarter_clk) begin
    if (rst) begin
      xlt_req_valid <= 1'b0;
    end else if (req_slot) begin
      xlt_req_valid <= req_valid;
    end
  end

  wbe_icg u_req_icg (
    .clk     (quarter_clk),
    .en      (req_slot && req_valid),
    .test_en (test_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    xlt_req_data <= req_data;
  end

  // COMPLETION RECORDS
  logic        rec_valid;
  logic        rec_slot;
  logic [63:0] rec_data;
  logic        rec_clk;
  logic        cpl_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  rec_level;
  /* verilator lint_on UNUSEDSIGNAL */

  wbe_phase_fifo #(
    .WIDTH (64)
  ) u_cpl_fifo (
    .test_en  (test_en),
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_phase (cross_en),
    .wr_valid (crec_valid),
    .wr_ready (crec_ready),
    .wr_data  (crec_data),
    .wr_level (rec_level),
    .rd_clk   (quarter_clk),
    .rd_rst   (rst),
    .rd_phase (1'b1),
    .rd_valid (rec_valid),
    .rd_ready (rec_slot),
    .rd_data  (rec_data)
  );

  assign rec_slot = !cpl_valid || cpl_ready;

  always_ff @(posedge quarter_clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_done <= 1'b0;
    end else begin
      if (rec_slot) begin
        cpl_valid <= rec_valid;
      end
      cpl_done <= cpl_valid && cpl_ready;
    end
  end

  wbe_icg u_cpl_icg (
    .clk     (quarter_clk),
    .en      (rec_slot && rec_valid),
    .test_en (test_en),
    .gclk    (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    cpl_data <= rec_data;
  end

  // Record transfers are counted once per quarter_clk cycle, from a core
  // register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_completion <= 1'b0;
    end else begin
      ev_completion <= quarter_last && cpl_done;
    end
  end

endmodule
