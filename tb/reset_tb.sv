`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real MGMT_PERIOD = 5.0;
  localparam real DRIVE       = 0.1;    // ns after an edge at which the bench drives
  localparam int  SETTLE      = 8;      // core cycles from core_rst_n rising to the functional release
  localparam int  IDLE        = 400;
  localparam int  TIMEOUT     = 4000;

  localparam logic [15:0]  REG_ID     = 16'h00;
  localparam logic [15:0]  REG_CONFIG = 16'h04;
  localparam logic [15:0]  REG_STATUS = 16'h0C;
  localparam logic [7:0]   RANK       = 8'd5;
  localparam logic [6:0]   DESCRIPTOR = 7'd3;
  localparam logic [33:0]  BASE_PAGE  = 34'h12345;
  localparam logic [33:0]  FLAG_PAGE  = 34'h12355;
  localparam logic [35:0]  HOST_SALT  = 36'h5A5A5;

  // CLOCKS, RESETS AND TEST
  logic        core_clk   = 0;
  logic        mgmt_clk   = 0;
  logic        div_rst_n  = 0;
  logic        core_rst_n = 0;
  logic        mgmt_rst_n = 0;
  logic        test_mode  = 0;
  logic        scan_en    = 0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  // WEST
  logic         chk_valid = 0;
  logic         chk_ready;
  logic [255:0] chk_data  = 'x;
  logic [47:0]  chk_tag   = 'x;

  // EAST
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [7:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready  = 0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid  = 0;
  logic         axi_bready;
  logic [7:0]   axi_bid     = 'x;
  logic [1:0]   axi_bresp   = 'x;

  // NORTH
  logic         dsc_valid     = 0;
  logic         dsc_ready;
  logic [6:0]   dsc_index     = 'x;
  logic [127:0] dsc_data      = 'x;
  logic         xlt_req_valid;
  logic         xlt_req_ready = 0;
  logic [63:0]  xlt_req_data;
  logic         xlt_rsp_valid = 0;
  logic         xlt_rsp_ready;
  logic [63:0]  xlt_rsp_data  = 'x;
  logic         cpl_valid;
  logic         cpl_ready     = 0;
  logic [63:0]  cpl_data;

  // SOUTH
  logic         reg_req   = 0;
  logic         reg_ack;
  logic         reg_write = 'x;
  logic [15:0]  reg_addr  = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;

  // Every payload is unknown while its valid (or reg_req) is low, so an
  // output that depends on a payload without its valid is seen.
  scad_wbe dut (.*);

  // RUN STATE
  longint core_cycle   = 0;
  longint core_release = -1;   // core_cycle at which core_rst_n rose
  int     divider_edge = -1;   // core edges since div_rst_n was first sampled 1
  bit     half_edge    = 0;
  bit     quarter_edge = 0;
  int     errors       = 0;
  longint checked_core = 0;
  longint checked_mgmt = 0;
  bit     neighbours_ready = 0;   // ready inputs stay low through the idle cycles

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("XSIM FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  // Each core edge carries the divider phase of the interface, so the East
  // and North models act only at half_clk and quarter_clk edges.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      divider_edge = div_rst_n ? divider_edge + 1 : -1;
      half_edge    = divider_edge >= 0 && divider_edge % 2 == 0;
      quarter_edge = divider_edge >= 0 && divider_edge % 4 == 0;
      core_cycle++;
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
    end
  end

  initial begin
    #1.37;
    forever begin
      mgmt_clk = 1;
      #(MGMT_PERIOD / 2);
      mgmt_clk = 0;
      #(MGMT_PERIOD / 2);
    end
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled in the middle of each cycle, when a zero-delay netlist
  // has settled. Bits 0 to 8 are on the core family, bit 9 on mgmt_clk.
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"chk_ready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
                                        "dsc_ready", "xlt_req_valid", "xlt_rsp_ready", "cpl_valid", "reg_ack"};
  longint unknown_cycles [OUTPUTS];
  longint first_unknown  [OUTPUTS];
  longint last_unknown   [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] controls();
    return {reg_ack, cpl_valid, xlt_rsp_ready, xlt_req_valid, dsc_ready,
            axi_bready, axi_wlast, axi_wvalid, axi_awvalid, chk_ready};
  endfunction

  function automatic void note_unknown(int index, longint cycle);
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = cycle;
      fail($sformatf("%s unknown in cycle %0d", NAMES[index], cycle));
    end
    unknown_cycles[index]++;
    last_unknown[index] = cycle;
  endfunction

  always @(negedge core_clk) begin : core_outputs
    logic [OUTPUTS-1:0] value;
    value = controls();
    if (!core_rst_n) begin
      if ({value[8:4], value[2:0]} !== 8'b0)
        fail($sformatf("ready or valid output not 0 during core reset, cycle %0d: %b", core_cycle, value[8:0]));
    end else if (core_release >= 0 && core_cycle >= core_release + SETTLE) begin
      for (int i = 0; i < 9; i++) if ($isunknown(value[i])) note_unknown(i, core_cycle - core_release);
      checked_core++;
    end
  end

  longint mgmt_cycle = 0;   // since mgmt_rst_n rose

  always @(negedge mgmt_clk) begin : mgmt_outputs
    if (!mgmt_rst_n) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during mgmt reset", reg_ack));
    end else begin
      mgmt_cycle++;
      if ($isunknown(reg_ack)) note_unknown(9, mgmt_cycle);
      checked_mgmt++;
    end
  end

  // WEST SENDER
  int beats_to_send = 0;
  int beat          = 0;

  always @(posedge core_clk) begin : west_sender
    bit fire;
    fire = chk_valid && chk_ready;
    #(DRIVE);
    if (fire) begin
      beat++;
      beats_to_send--;
    end
    chk_valid = beats_to_send > 0;
    chk_tag   = chk_valid ? {16'b0, 1'b1, 16'd0, DESCRIPTOR, RANK} : 'x;
    for (int k = 0; k < 8; k++) chk_data[32 * k +: 32] = chk_valid ? {8'(beat), 8'(k), 16'hC0DE} : 'x;
  end

  // NORTH: DESCRIPTOR WRITER AND COMPLETION RECEIVER
  bit          dsc_pending = 0;
  int          records     = 0;
  logic [63:0] record;

  always @(posedge core_clk) begin : north_ports
    bit          dsc_fire;
    bit          cpl_fire;
    logic [63:0] data;
    if (quarter_edge) begin
      dsc_fire = dsc_valid && dsc_ready;
      cpl_fire = cpl_valid && cpl_ready;
      data     = cpl_data;
      #(DRIVE);
      if (dsc_fire) begin
        dsc_pending = 0;
        dsc_index   = 'x;
        dsc_data    = 'x;
      end
      dsc_valid = dsc_pending;
      if (cpl_fire) begin
        record = data;
        records++;
      end
      cpl_ready = core_rst_n && neighbours_ready;
    end
  end

  // NORTH: TRANSLATION SERVICE
  logic [37:0] requests[$];
  int          request_age[$];

  always @(posedge core_clk) begin : translation_service
    bit          req_fire;
    bit          rsp_fire;
    logic [63:0] data;
    logic [33:0] page;
    if (quarter_edge) begin
      req_fire = xlt_req_valid && xlt_req_ready;
      rsp_fire = xlt_rsp_valid && xlt_rsp_ready;
      data     = xlt_req_data;
      #(DRIVE);
      if (rsp_fire) begin
        void'(requests.pop_front());
        void'(request_age.pop_front());
      end
      if (req_fire) begin
        requests.push_back(data[37:0]);
        request_age.push_back(0);
      end
      foreach (request_age[i]) request_age[i]++;
      xlt_rsp_valid = requests.size() > 0 && request_age[0] > 4;
      page = requests.size() > 0 ? requests[0][33:0] : '0;
      xlt_rsp_data = xlt_rsp_valid ? {23'b0, 1'b0, requests[0][37:34], {2'b0, page} ^ HOST_SALT} : 'x;
      xlt_req_ready = core_rst_n && neighbours_ready;
    end
  end

  // EAST: WRITE SLAVE
  logic [7:0] write_ids[$];
  int         bursts_done = 0;
  int         writes      = 0;
  int         responses   = 0;
  int         response_wait = 0;

  // The data write is one burst of four beats at the chunk's host page, the
  // flag one beat at its own.
  function automatic logic [55:0] expected_aw(int write);
    logic [47:0] data_address;
    logic [47:0] flag_address;
    data_address = {({2'b0, BASE_PAGE} ^ HOST_SALT), 12'h000};
    flag_address = {({2'b0, FLAG_PAGE} ^ HOST_SALT), 12'h010};
    return write == 0 ? {data_address, 8'd3} : {flag_address, 8'd0};
  endfunction

  always @(posedge core_clk) begin : write_slave
    bit          aw_fire;
    bit          w_fire;
    bit          b_fire;
    logic [55:0] aw;
    if (half_edge) begin
      aw_fire = axi_awvalid && axi_awready;
      w_fire  = axi_wvalid && axi_wready && axi_wlast;
      b_fire  = axi_bvalid && axi_bready;
      aw      = {axi_awaddr, axi_awlen};
      if (aw_fire) write_ids.push_back(axi_awid);
      #(DRIVE);
      if (aw_fire) begin
        if (aw !== expected_aw(writes) || write_ids[$] !== RANK)
          fail($sformatf("AW %0d: addr 0x%012h len %0d id %0d, expected addr 0x%012h len %0d",
                         writes, aw[55:8], aw[7:0], write_ids[$], expected_aw(writes) >> 8, expected_aw(writes) & 8'hFF));
        writes++;
      end
      if (w_fire) bursts_done++;
      if (b_fire) begin
        void'(write_ids.pop_front());
        responses++;
        response_wait = 0;
      end
      if (write_ids.size() > 0 && bursts_done > responses) response_wait++;
      axi_bvalid = write_ids.size() > 0 && bursts_done > responses && response_wait > 8;
      axi_bid    = axi_bvalid ? write_ids[0] : 'x;
      axi_bresp  = axi_bvalid ? 2'b00 : 'x;
      axi_awready = core_rst_n && neighbours_ready;
      axi_wready  = core_rst_n && neighbours_ready;
    end
  end

  // REGISTER HOST
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(posedge mgmt_clk);
    #(DRIVE);
    reg_req   = 1;
    reg_write = 0;
    reg_addr  = address;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for a read of 0x%02h", address));
    data = reg_rdata;
    #(DRIVE);
    reg_req   = 0;
    reg_write = 'x;
    reg_addr  = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge mgmt_clk);
      waited++;
    end
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  task automatic wait_until(input string what, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (counter < target) fail($sformatf("%s: %0d of %0d after %0d core cycles", what, counter, target, TIMEOUT));
  endtask

  // MAIN
  initial begin
    logic [127:0] descriptor;

    // power-on: div_rst_n and core_rst_n low together, then released in that order
    repeat (12) @(posedge core_clk);
    #(DRIVE);
    div_rst_n = 1;
    repeat (8) @(posedge core_clk);
    #(DRIVE);
    core_rst_n = 1;
    core_release = core_cycle;
    @(posedge mgmt_clk);
    #(DRIVE);
    mgmt_rst_n = 1;

    // idle inputs
    repeat (IDLE) @(posedge core_clk);

    // register reads, then ready neighbours
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501);
    expect_reg(REG_CONFIG, 32'h00FFFF00, 32'h00400800);
    neighbours_ready = 1;

    // one descriptor, then one rank of one chunk with its flag
    descriptor = {16'hBEEF, 3'd3, 20'd32, 43'((46'(FLAG_PAGE) << 12 | 46'h10) >> 3), 46'(BASE_PAGE) << 12};
    @(posedge core_clk);
    while (!quarter_edge) @(posedge core_clk);
    #(DRIVE);
    dsc_index   = DESCRIPTOR;
    dsc_data    = descriptor;
    dsc_pending = 1;
    dsc_valid   = 1;
    while (dsc_pending) @(posedge core_clk);
    repeat (16) @(posedge core_clk);
    beats_to_send = 8;
    wait_until("completion records", records, 1);
    if (records > 0 && record !== {30'b0, 2'b00, 17'd1, DESCRIPTOR, RANK})
      fail($sformatf("completion record 0x%016h", record));
    if (writes != 2) fail($sformatf("%0d writes for one chunk and its flag", writes));
    expect_reg(REG_STATUS, 32'h10F, 32'h0);
    repeat (100) @(posedge core_clk);

    $display("XSIM %0d core and %0d mgmt cycles checked, %0d writes, %0d records",
             checked_core, checked_mgmt, writes, records);
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_cycles[i] > 0)
        $display("XSIM %s unknown in %0d %s cycles, from %0d to %0d after the release",
                 NAMES[i], unknown_cycles[i], i == 9 ? "mgmt" : "core", first_unknown[i], last_unknown[i]);
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL with %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #30000;
    $display("XSIM FAIL watchdog at 30 us");
    $error("watchdog");
    $finish;
  end

endmodule
