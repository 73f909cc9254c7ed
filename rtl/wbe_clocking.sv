// Clock dividers, clock muxes and reset synchronizers.
module wbe_clocking (
  input  logic core_clk,
  input  logic mgmt_clk,
  input  logic div_rst_n,
  input  logic core_rst_n,
  input  logic mgmt_rst_n,
  input  logic test_mode,
  output logic half_clk,
  output logic quarter_clk,
  output logic mgmt_tree_clk,
  output logic half_last,        // core cycle ending at a half_clk edge
  output logic quarter_last,     // core cycle ending at a quarter_clk edge
  output logic core_rst,
  output logic core_open,        // core_clk, follows the functional reset
  output logic core_port_en,     // West handshakes
  output logic half_port_en,     // East handshakes
  output logic quarter_port_en,  // North handshakes
  output logic core_rst_mgmt_n,  // core_rst_n on the management tree
  output logic mgmt_rst,
  output logic mgmt_port_en      // South handshake
);

  logic       half_div;
  logic       quarter_div;
  logic       bypass_clk;
  logic [1:0] phase;
  logic       core_sync_n;
  logic       core_run;
  logic       spanned;
  logic       half_open;
  logic       quarter_open;
  logic       mgmt_sync_n;

  // DIVIDERS
  wbe_clock_divider u_divider (
    .clk         (core_clk),
    .rst_n       (div_rst_n),
    .half_div    (half_div),
    .quarter_div (quarter_div),
    .bypass_clk  (bypass_clk)
  );

  // CLOCK MUXES
  wbe_clock_mux u_half_mux (
    .func_clk  (half_div),
    .test_clk  (bypass_clk),
    .test_mode (test_mode),
    .clk       (half_clk)
  );

  wbe_clock_mux u_quarter_mux (
    .func_clk  (quarter_div),
    .test_clk  (bypass_clk),
    .test_mode (test_mode),
    .clk       (quarter_clk)
  );

  wbe_clock_mux u_mgmt_mux (
    .func_clk  (mgmt_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk       (mgmt_tree_clk)
  );

  // DIVIDER PHASE
  // These follow the divider flops from the same div_rst_n edge and are
  // never touched by core_rst_n.
  always_ff @(posedge core_clk) begin
    if (!div_rst_n) begin
      phase <= 2'd0;
      half_last <= 1'b1;
      quarter_last <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
      half_last <= ~half_last;
      quarter_last <= (phase == 2'd3);
    end
  end

  // CORE RESET
  wbe_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  // The run flag changes only on core edges between half_clk edges, so the
  // divided domains never sample it on the edge that changes it. It rises
  // only after a quarter_clk edge has passed with the reset applied, so a
  // short core_rst_n pulse still reaches every domain.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      spanned <= 1'b0;
    end else if (quarter_last && !core_run) begin
      spanned <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!half_last) begin
      core_run <= core_sync_n && spanned;
    end
  end

  assign core_rst = ~core_run;

  // PORT ENABLES
  // Each port's enable is a register on the port's own clock that follows the
  // run flag, so it rises as the port's registers leave reset and falls no
  // later than they are reset. core_rst_n closes the gates at once, but the
  // pin must stay low until the enables have fallen, which takes up to eight
  // core cycles for the North ports.

  // No divided clock reads this one, so it also takes the synchronizer output
  // and falls a cycle sooner.
  always_ff @(posedge core_clk) begin
    core_open <= core_sync_n && core_run;
  end

  always_ff @(posedge half_clk) begin
    half_open <= core_run;
  end

  always_ff @(posedge quarter_clk) begin
    quarter_open <= core_run;
  end

  wbe_port_gate u_core_port_en (
    .d  (core_open),
    .en (core_rst_n),
    .q  (core_port_en)
  );

  wbe_port_gate u_half_port_en (
    .d  (half_open),
    .en (core_rst_n),
    .q  (half_port_en)
  );

  wbe_port_gate u_quarter_port_en (
    .d  (quarter_open),
    .en (core_rst_n),
    .q  (quarter_port_en)
  );

  // The management side learns of a core reset from the pin through its own
  // synchronizer, because the run flag falls several core cycles later.
  wbe_sync u_core_rst_mgmt_sync (
    .clk (mgmt_tree_clk),
    .d   (core_rst_n),
    .q   (core_rst_mgmt_n)
  );

  // MANAGEMENT RESET
  wbe_sync u_mgmt_rst_sync (
    .clk (mgmt_tree_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_sync_n)
  );

  assign mgmt_rst = ~mgmt_sync_n;

  // The synchronizer output is already a register on the management tree,
  // and it changes on the edge before the one that resets or releases the
  // register port, so it serves as that port's enable.
  wbe_port_gate u_mgmt_port_en (
    .d  (mgmt_sync_n),
    .en (mgmt_rst_n),
    .q  (mgmt_port_en)
  );

endmodule
