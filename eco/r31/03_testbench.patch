--- a/tb/scad_wbe_tb.sv
+++ b/tb/scad_wbe_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] REG_FAULT_PAGE_LO    = 16'h28;
   localparam logic [15:0] REG_FAULT_PAGE_HI    = 16'h2C;
   localparam logic [15:0] REG_WRITE_ERROR_INFO = 16'h30;
-  localparam logic [31:0] ID_VALUE        = 32'h57424502;
+  localparam logic [31:0] ID_VALUE        = 32'h57424503;
 
   // CLOCKS AND RESETS
   real         period_ns;
@@ -1254,14 +1254,7 @@
   // Core reset of the block and of its West, East and North neighbours. How
   // far a rank in progress got depends on timing, so such ranks are checked
   // up to the reset and then dropped, and must give no record.
-  // With near_mgmt_edge set, the release waits for a quarter_clk edge that is
-  // followed by a mgmt_clk edge within the first core cycle, so that a
-  // register request raised at that edge arrives in the first cycle.
-  task automatic core_reset(int cycles, bit near_mgmt_edge = 0);
-    int edges;
-    @(posedge core_clk);
-    #0.3;
-    core_rst_n = 0;
+  function automatic void drop_core_traffic();
     chk_valid     = 0;
     axi_awready   = 0;
     axi_wready    = 0;
@@ -1296,6 +1289,25 @@
     xlt_rsp_next = 0;
     stall_mid_burst = 0;
     stalled = 0;
+  endfunction
+
+  function automatic void restart_counts();
+    chunks_accepted = 0;
+    aw_transfers = 0;
+    records = 0;
+    xlt_requests = 0;
+    core_release = core_cycle;
+  endfunction
+
+  // With near_mgmt_edge set, the release waits for a quarter_clk edge that is
+  // followed by a mgmt_clk edge within the first core cycle, so that a
+  // register request raised at that edge arrives in the first cycle.
+  task automatic core_reset(int cycles, bit near_mgmt_edge = 0);
+    int edges;
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 0;
+    drop_core_traffic();
     #0.05;
     check_core_outputs_low("just after core_rst_n fell");
     repeat (cycles) @(posedge core_clk);
@@ -1306,11 +1318,7 @@
     end while (!quarter_edge || (near_mgmt_edge && edges < 100 && !mgmt_edge_ahead()));
     if (near_mgmt_edge && edges >= 100) fail("no quarter_clk edge close ahead of a mgmt_clk edge");
     #0.05;
-    chunks_accepted = 0;
-    aw_transfers = 0;
-    records = 0;
-    xlt_requests = 0;
-    core_release = core_cycle;
+    restart_counts();
     core_rst_n = 1;
   endtask
 
@@ -1332,6 +1340,9 @@
     logic [31:0] data;
     reg_read(REG_ID, data);
     if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
+    reg_read(REG_MGMT_STATUS, data);
+    if ((data & 32'hFFFFFFFD) != 32'h4)
+      fail($sformatf("MGMT_STATUS after power-on reads 0x%08h, expected CORE_RESET_SEEN alone", data));
     reg_read(REG_CONFIG, data);
     if (data[15:8] != 8 || data[23:16] != 64 || data[7:0] < 32 || data[7:0] > 96)
       fail($sformatf("CONFIG reads 0x%08h", data));
@@ -2387,6 +2398,326 @@
                      value[63:32], value[31:0], flag_capture(op) >> 32, flag_capture(op) & 64'hFFFFFFFF));
   endtask
 
+  // CORE RESET SEEN
+  localparam int SHORTEST_CORE_RESET = 8;   // core_clk cycles
+
+  task automatic expect_status(input logic [31:0] value, input string what);
+    expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFF, value, {"CORE_RESET_SEEN ", what});
+  endtask
+
+  task automatic clear_reset_seen();
+    reg_write_word(REG_MGMT_STATUS, 32'h4);
+  endtask
+
+  // These resets fall and rise 0.3 ns after a core_clk edge and do not wait
+  // for a quarter_clk edge, unlike core_reset.
+  task automatic core_low();
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 0;
+    drop_core_traffic();
+    #0.05;
+    check_core_outputs_low("just after core_rst_n fell");
+  endtask
+
+  task automatic core_high();
+    @(posedge core_clk);
+    #0.3;
+    restart_counts();
+    core_rst_n = 1;
+  endtask
+
+  // core_rst_n is sampled low at exactly this many core_clk edges
+  task automatic core_pulse(int cycles);
+    core_low();
+    repeat (cycles - 1) @(posedge core_clk);
+    core_high();
+  endtask
+
+  // The management side sees a core reset within 3 mgmt_clk cycles of
+  // core_rst_n falling and sets the bit a cycle later. It sees the reset end
+  // within 3 mgmt_clk cycles of the run flag rising, up to 9 core cycles
+  // after core_rst_n rises.
+  task automatic wait_reset_seen();
+    repeat (5) @(posedge reg_clk);
+  endtask
+
+  task automatic wait_reset_over();
+    repeat (9) @(posedge core_clk);
+    repeat (4) @(posedge reg_clk);
+  endtask
+
+  task automatic mgmt_low();
+    @(posedge reg_clk);
+    #1.1;
+    mgmt_rst_n = 0;
+  endtask
+
+  task automatic mgmt_high();
+    repeat (3) @(posedge reg_clk);
+    #1.6;
+    mgmt_rst_n = 1;
+  endtask
+
+  // core_rst_n falls offset core cycles after the request goes up, or
+  // -offset core cycles before the access starts to wait for its edge.
+  task automatic access_at_core_reset(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                                      input int offset, output logic [31:0] rdata);
+    bit abandoned;
+    if (offset < 0) begin
+      core_low();
+      repeat (-offset) @(posedge core_clk);
+      reg_access(write, address, wdata, rdata, abandoned);
+    end else begin
+      fork
+        reg_access(write, address, wdata, rdata, abandoned);
+        begin
+          @(posedge reg_req);
+          repeat (offset) @(posedge core_clk);
+          core_low();
+        end
+      join
+    end
+  endtask
+
+  // core_rst_n falls as the bench sees reg_ack, so the read was taken before.
+  task automatic read_then_core_reset(output logic [31:0] rdata);
+    bit abandoned;
+    int waited;
+    fork
+      reg_access(0, REG_MGMT_STATUS, '0, rdata, abandoned);
+      begin
+        waited = 0;
+        do begin
+          @(posedge reg_clk);
+          waited++;
+        end while (reg_ack !== 1'b1 && waited < 400);
+        #(DRIVE);
+        core_rst_n = 0;
+        drop_core_traffic();
+      end
+    join
+  endtask
+
+  function automatic bit has_outcome(string outcomes, byte letter);
+    for (int i = 0; i < outcomes.len(); i++) if (outcomes[i] == letter) return 1;
+    return 0;
+  endfunction
+
+  task automatic expect_counts(input string what);
+    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'(chunks_accepted), {"CHUNKS_IN ", what});
+    expect_reg(REG_BURSTS_OUT, 32'hFFFFFFFF, 32'(aw_transfers), {"BURSTS_OUT ", what});
+    expect_reg(REG_COMPLETIONS, 32'hFFFFFFFF, 32'(records), {"COMPLETIONS ", what});
+  endtask
+
+  task automatic run_reset_seen();
+    logic [31:0] data;
+    string       outcomes;
+    int          polls;
+    wait_reset_over();
+
+    // Set by the resets before the test and cleared by a write of 1 alone.
+    // A test before this one may leave CORE_ACCESS_ERROR set.
+    expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFE, 32'h4, "CORE_RESET_SEEN after the resets before the test");
+    reg_write_word(REG_MGMT_STATUS, 32'h0);
+    expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFE, 32'h4, "CORE_RESET_SEEN after a write of 0");
+    reg_write_word(REG_MGMT_STATUS, 32'h1);
+    expect_status(32'h4, "after a clear of CORE_ACCESS_ERROR");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared");
+
+    // Core resets of the shortest length, each between two reads, at every
+    // phase of mgmt_clk. Ranks are in progress at the first.
+    for (int step = 0; step < 12; step++) begin
+      if (step == 0) begin
+        start_phase(0);
+        wait_writes(16);
+      end else begin
+        expect_status(32'h0, $sformatf("before a core reset of 8 cycles, step %0d", step));
+      end
+      @(posedge reg_clk);
+      repeat (step % 6) @(posedge core_clk);
+      core_pulse(SHORTEST_CORE_RESET);
+      wait_reset_over();
+      expect_status(32'h4, $sformatf("after a core reset of 8 cycles, step %0d", step));
+      clear_reset_seen();
+      if (step == 0) begin
+        run_phase(1, 20000.0);
+        expect_counts("after a core reset of 8 cycles");
+      end
+    end
+
+    // A clear during a core reset has no effect, and a write of MGMT_STATUS
+    // is no core access. CORE_ACCESS_ERROR keeps its own rules.
+    expect_status(32'h0, "before a long core reset");
+    core_low();
+    wait_reset_seen();
+    expect_status(32'h6, "during a core reset");
+    clear_reset_seen();
+    expect_status(32'h6, "after a clear during a core reset");
+    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN during a core reset");
+    expect_status(32'h7, "after a core read during a core reset");
+    reg_write_word(REG_MGMT_STATUS, 32'h1);
+    expect_status(32'h6, "after a clear of CORE_ACCESS_ERROR during a core reset");
+    reg_write_word(REG_CONTROL, 32'h0);
+    expect_status(32'h7, "after a core write during a core reset");
+    reg_write_word(REG_MGMT_STATUS, 32'h5);
+    expect_status(32'h6, "after a clear of both bits during a core reset");
+    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN during a core reset");
+    core_high();
+    wait_reset_over();
+    expect_status(32'h5, "after the core reset");
+    reg_write_word(REG_MGMT_STATUS, 32'h0);
+    expect_status(32'h5, "after a write of 0 that follows the core reset");
+    clear_reset_seen();
+    expect_status(32'h1, "cleared alone after the core reset");
+    reg_write_word(REG_MGMT_STATUS, 32'h1);
+    expect_status(32'h0, "with CORE_ACCESS_ERROR cleared after it");
+
+    // management reset alone
+    mgmt_low();
+    mgmt_high();
+    expect_status(32'h4, "after a management reset");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared after a management reset");
+
+    // both resets, the core reset released last
+    core_low();
+    wait_reset_seen();
+    mgmt_low();
+    mgmt_high();
+    expect_status(32'h6, "after a management reset inside a core reset");
+    clear_reset_seen();
+    expect_status(32'h6, "after a clear with the core still in reset");
+    core_high();
+    wait_reset_over();
+    expect_status(32'h4, "after both resets, the core reset released last");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared after both resets");
+
+    // Both resets, the management reset released last. It clears the access
+    // error of a core read in the core reset.
+    core_low();
+    wait_reset_seen();
+    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN during a core reset");
+    mgmt_low();
+    core_high();
+    wait_reset_over();
+    mgmt_high();
+    expect_status(32'h4, "after both resets, the management reset released last");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared after both resets");
+
+    // a core reset of 8 cycles within a management reset, released shortly before it
+    mgmt_low();
+    core_pulse(SHORTEST_CORE_RESET);
+    mgmt_high();
+    wait_reset_over();
+    expect_status(32'h4, "after a core reset of 8 cycles within a management reset");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared after a core reset within a management reset");
+
+    // A read taken before core_rst_n falls returns the bits from before the
+    // reset, and the next read shows the set.
+    read_then_core_reset(data);
+    if (data != 32'h0)
+      fail($sformatf("CORE_RESET_SEEN read taken before a core reset: MGMT_STATUS reads 0x%08h, expected 0x00000000", data));
+    repeat (2) @(posedge reg_clk);
+    expect_status(32'h6, "at the read after a core reset fell during a read");
+    core_high();
+    wait_reset_over();
+    clear_reset_seen();
+
+    // Reads swept across the start of a core reset. Each returns the bits of
+    // one cycle: before the reset (a), CORE_IN_RESET alone in its first cycle
+    // (b), or both (c). No set is lost at the next read.
+    outcomes = "";
+    for (int offset = -24; offset <= 18; offset += 3) begin
+      expect_status(32'h0, $sformatf("before a read at a core reset, offset %0d", offset));
+      access_at_core_reset(0, REG_MGMT_STATUS, '0, offset, data);
+      case (data)
+        32'h0:   outcomes = {outcomes, "a"};
+        32'h2:   outcomes = {outcomes, "b"};
+        32'h6:   outcomes = {outcomes, "c"};
+        default: fail($sformatf("CORE_RESET_SEEN read at a core reset, offset %0d: MGMT_STATUS reads 0x%08h", offset, data));
+      endcase
+      wait_reset_seen();
+      expect_status(32'h6, $sformatf("at the read after a read at a core reset, offset %0d", offset));
+      core_high();
+      wait_reset_over();
+      clear_reset_seen();
+    end
+    $display("reads at the start of a core reset from offset -24: %s (a: before, b: CORE_IN_RESET alone, c: both)", outcomes);
+    if (!has_outcome(outcomes, "a") || !has_outcome(outcomes, "c"))
+      fail("CORE_RESET_SEEN read sweep does not reach across the start of the core reset");
+
+    // Clears swept across the start of a core reset. Whether the clear is
+    // taken before the set or with it, the bit reads 1 after the reset.
+    for (int offset = -24; offset <= 18; offset += 3) begin
+      access_at_core_reset(1, REG_MGMT_STATUS, 32'h4, offset, data);
+      wait_reset_seen();
+      expect_status(32'h6, $sformatf("during a core reset met by a clear, offset %0d", offset));
+      core_high();
+      wait_reset_over();
+      expect_status(32'h4, $sformatf("after a core reset met by a clear, offset %0d", offset));
+    end
+    clear_reset_seen();
+
+    // Core reads swept across the start of a core reset are acknowledged and
+    // may complete with an error. The reset sets the bit as any other.
+    for (int offset = -6; offset <= 9; offset += 3) begin
+      expect_status(32'h0, $sformatf("before a core read at a core reset, offset %0d", offset));
+      access_at_core_reset(0, REG_CHUNKS_IN, '0, offset, data);
+      if (data != 32'h0) fail($sformatf("CHUNKS_IN read at a core reset, offset %0d, reads 0x%08h", offset, data));
+      wait_reset_seen();
+      expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFE, 32'h6,
+                 $sformatf("CORE_RESET_SEEN after a core read at a core reset, offset %0d", offset));
+      core_high();
+      wait_reset_over();
+      expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFE, 32'h4,
+                 $sformatf("CORE_RESET_SEEN after the core reset met by a core read, offset %0d", offset));
+      reg_write_word(REG_MGMT_STATUS, 32'h5);
+    end
+
+    // Core resets shorter than a mgmt_clk period are outside the interface.
+    // The bit may read 0 or 1 after each, and the port keeps working.
+    outcomes = "";
+    for (int step = 0; step < 10; step++) begin
+      expect_status(32'h0, $sformatf("before a core reset of %0d cycles", step % 5 + 1));
+      @(posedge reg_clk);
+      repeat (step / 5 * 3) @(posedge core_clk);
+      core_pulse(step % 5 + 1);
+      wait_reset_over();
+      polls = 0;
+      do begin
+        reg_read(REG_MGMT_STATUS, data);
+        polls++;
+      end while (data[1] && polls < 20);
+      case (data)
+        32'h0:   outcomes = {outcomes, "0"};
+        32'h4:   outcomes = {outcomes, "1"};
+        default: fail($sformatf("CORE_RESET_SEEN after a core reset of %0d cycles: MGMT_STATUS reads 0x%08h",
+                                step % 5 + 1, data));
+      endcase
+      expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a core reset shorter than a mgmt_clk period");
+      expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN after a core reset shorter than a mgmt_clk period");
+      expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFB, 32'h0,
+                 "CORE_RESET_SEEN: MGMT_STATUS after a core read that follows a short core reset");
+      clear_reset_seen();
+    end
+    $display("CORE_RESET_SEEN after core resets of 1 to 5 cycles, twice: %s", outcomes);
+    run_phase(2, 20000.0);
+    expect_counts("after the short core resets");
+
+    // the next core reset of 8 cycles sets it
+    expect_status(32'h0, "before a core reset of 8 cycles that follows the short ones");
+    core_pulse(SHORTEST_CORE_RESET);
+    wait_reset_over();
+    expect_status(32'h4, "after a core reset of 8 cycles that follows the short ones");
+    clear_reset_seen();
+    expect_status(32'h0, "cleared at the end");
+  endtask
+
   task automatic check_idle();
     wait_cycles(400);
     for (int op = 0; op < op_count; op++)
@@ -2497,6 +2828,7 @@
       "capture_core_reset": run_capture_core_reset();
       "capture_mgmt_reset": run_capture_mgmt_reset();
       "flag_fault":  run_flag_fault();
+      "reset_seen":  run_reset_seen();
       default:       fail({"unknown test ", name});
     endcase
   endtask
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [15:0]  REG_ID     = 16'h00;
   localparam logic [15:0]  REG_CONFIG = 16'h04;
   localparam logic [15:0]  REG_STATUS = 16'h0C;
+  localparam logic [15:0]  REG_MGMT_STATUS = 16'h24;
   localparam logic [15:0]  REG_FAULT_PAGE_LO    = 16'h28;
   localparam logic [15:0]  REG_FAULT_PAGE_HI    = 16'h2C;
   localparam logic [15:0]  REG_WRITE_ERROR_INFO = 16'h30;
@@ -297,24 +298,27 @@
   end
 
   // REGISTER HOST
-  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
+  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                            output logic [31:0] data);
     int waited;
     @(posedge mgmt_clk);
     #(DRIVE);
     reg_req   = 1;
-    reg_write = 0;
+    reg_write = write;
     reg_addr  = address;
+    reg_wdata = wdata;
     waited = 0;
     do begin
       @(posedge mgmt_clk);
       waited++;
     end while (reg_ack !== 1'b1 && waited < 100);
-    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for a read of 0x%02h", address));
+    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", address));
     data = reg_rdata;
     #(DRIVE);
     reg_req   = 0;
     reg_write = 'x;
     reg_addr  = 'x;
+    reg_wdata = 'x;
     waited = 0;
     while (reg_ack !== 1'b0 && waited < 100) begin
       @(posedge mgmt_clk);
@@ -322,6 +326,15 @@
     end
   endtask
 
+  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
+    reg_access(0, address, 'x, data);
+  endtask
+
+  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    reg_access(1, address, data, unused);
+  endtask
+
   task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
     logic [31:0] data;
     reg_read(address, data);
@@ -359,11 +372,16 @@
     repeat (IDLE) @(posedge core_clk);
 
     // register reads, then ready neighbours
-    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424502);
+    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424503);
     expect_reg(REG_CONFIG, 32'h00FFFF00, 32'h00400800);
     expect_reg(REG_FAULT_PAGE_LO, 32'hFFFFFFFF, 32'h0);
     expect_reg(REG_FAULT_PAGE_HI, 32'hFFFFFFFF, 32'h0);
     expect_reg(REG_WRITE_ERROR_INFO, 32'hFFFFFFFF, 32'h0);
+
+    // CORE_RESET_SEEN is set by the power-on resets and cleared by a write of 1
+    expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFF, 32'h4);
+    reg_write_word(REG_MGMT_STATUS, 32'h4);
+    expect_reg(REG_MGMT_STATUS, 32'hFFFFFFFF, 32'h0);
     neighbours_ready = 1;
 
     // one descriptor, then one rank of one chunk with its flag
--- a/tb/counter_tb.sv
+++ b/tb/counter_tb.sv
@@ -0,0 +1,21 @@
+// Top-level testbench with BURSTS_OUT preset just below bit 27.
+module counter_tb;
+
+  localparam logic [31:0] PRESET = 32'h07FF_FFFE;   // two AW transfers short of bit 27
+
+  scad_wbe_tb bench ();
+
+  // No port can bring the counter near 2^27 in a short run, so it is forced
+  // once the core has left its power-on reset, and the bench's own count of
+  // AW transfers moves with it. The block is idle then, in the register map
+  // checks of the regs test.
+  initial begin
+    wait (bench.checks_on);
+    repeat (40) @(negedge bench.core_clk);
+    force bench.dut.u_regs.bursts_out = PRESET;
+    bench.aw_transfers = bench.aw_transfers + longint'(PRESET);
+    @(negedge bench.core_clk);
+    release bench.dut.u_regs.bursts_out;
+  end
+
+endmodule
