--- a/tb/scad_wbe_tb.sv
+++ b/tb/scad_wbe_tb.sv
@@ -4,6 +4,8 @@
   localparam int  MAX_OPS    = 256;
   localparam int  MAX_PHASES = 16;
   localparam real DRIVE      = 0.1;   // ns after an edge at which the bench drives
+  localparam int  FAULT_SWEEP_FROM = -8;    // core cycles, first step of the clear sweeps
+  localparam int  ERROR_SWEEP_FROM = -3;
 
   localparam logic [15:0] REG_ID          = 16'h00;
   localparam logic [15:0] REG_CONFIG      = 16'h04;
@@ -15,6 +17,10 @@
   localparam logic [15:0] REG_LOOKUPS     = 16'h1C;
   localparam logic [15:0] REG_MISSES      = 16'h20;
   localparam logic [15:0] REG_MGMT_STATUS = 16'h24;
+  localparam logic [15:0] REG_FAULT_PAGE_LO    = 16'h28;
+  localparam logic [15:0] REG_FAULT_PAGE_HI    = 16'h2C;
+  localparam logic [15:0] REG_WRITE_ERROR_INFO = 16'h30;
+  localparam logic [31:0] ID_VALUE        = 32'h57424502;
 
   // CLOCKS AND RESETS
   real         period_ns;
@@ -89,6 +95,7 @@
 
   // RUN STATE
   string  test_name;
+  string  cases_dir;   // folder of the vector files
   int     seed;
   int     errors       = 0;
   bit     checks_on    = 0;
@@ -164,6 +171,14 @@
   int           op_lines       [MAX_OPS];
   int           op_writes      [MAX_OPS];
 
+  bit           op_fault_valid [MAX_OPS];   // first fault event of the op
+  int           op_fault_count [MAX_OPS];
+  bit           op_fault_flag  [MAX_OPS];
+  logic [33:0]  op_fault_page  [MAX_OPS];
+  bit           op_error_valid [MAX_OPS];   // first write error of the op
+  bit           op_error_flag  [MAX_OPS];
+  int           op_error_code  [MAX_OPS];
+
   int           op_next_line   [MAX_OPS];   // next AW line of the op
   int           op_aw_seen     [MAX_OPS];
   int           op_b_seen      [MAX_OPS];
@@ -233,6 +248,16 @@
           phase_chunks[phase_count]     = int'(line[159:128]);
           phase_count++;
         end
+        6: begin
+          op = int'(line[251:236]);
+          op_fault_valid[op] = line[235];
+          op_fault_flag[op]  = line[234];
+          op_fault_page[op]  = line[233:200];
+          op_fault_count[op] = int'(line[195:180]);
+          op_error_valid[op] = line[199];
+          op_error_flag[op]  = line[198];
+          op_error_code[op]  = int'(line[197:196]);
+        end
         15: ended = 1;
         default: begin
           fail($sformatf("vector line %0d of %s has type %0d", i, file, kind));
@@ -271,6 +296,7 @@
   bit  in_order      = 0;
   int  idle_percent  = 0;
   bit  sender_pause  = 0;
+  int  send_below    = 1 << 30;  // chunk indices the sender may send
   int  awready_percent = 100;
   int  wready_percent  = 100;
   bit  slave_hold    = 0;
@@ -278,6 +304,8 @@
   bit  stalled       = 0;
   real b_latency_min = 200.0;
   real b_latency_max = 200.0;
+  bit  b_gate        = 0;        // responses only against credits
+  int  b_credits     = 0;
   real xlt_latency_min = 80.0;
   real xlt_latency_max = 80.0;
   bit  xlt_random_order = 0;
@@ -292,6 +320,36 @@
   int  gen           = 0;        // translation generation given to new requests
   int  gen_low       = 0;        // oldest generation a flexible write may use
 
+  function automatic void default_knobs();
+    max_active        = 8;
+    in_order          = 0;
+    idle_percent      = 0;
+    sender_pause      = 0;
+    send_below        = 1 << 30;
+    awready_percent   = 100;
+    wready_percent    = 100;
+    slave_hold        = 0;
+    stall_mid_burst   = 0;
+    stalled           = 0;
+    b_latency_min     = 200.0;
+    b_latency_max     = 200.0;
+    b_gate            = 0;
+    b_credits         = 0;
+    xlt_latency_min   = 80.0;
+    xlt_latency_max   = 80.0;
+    xlt_random_order  = 0;
+    xlt_hold          = 0;
+    xlt_hold_until    = 0;
+    xlt_burst         = 0;
+    xlt_bursting      = 0;
+    xlt_hold_deadline = 0.0;
+    xlt_ready_percent = 100;
+    cpl_ready_percent = 100;
+    cpl_hold          = 0;
+    gen               = 0;
+    gen_low           = 0;
+  endfunction
+
   // WEST SENDER
   int  pending_ops[$];
   int  active_ops[$];
@@ -345,6 +403,7 @@
       op = active_ops[i];
       last = lowest_unsent[op] + 7;
       if (last > op_chunks[op] - 1) last = op_chunks[op] - 1;
+      if (last > send_below - 1) last = send_below - 1;
       for (int index = lowest_unsent[op]; index <= last; index++) begin
         if (!chunk_sent.exists(chunk_key(op, index))) begin
           candidates_op.push_back(op);
@@ -608,12 +667,14 @@
     for (int i = 0; i < responses.size(); i++) begin
       if (!seen_id[responses[i].id]) begin
         seen_id[responses[i].id] = 1;
-        if (responses[i].due <= $realtime && responses[i].seq < w_bursts_done) eligible.push_back(i);
+        if (responses[i].due <= $realtime && responses[i].seq < w_bursts_done && (!b_gate || b_credits > 0))
+          eligible.push_back(i);
       end
     end
     if (eligible.size() == 0) return;
     b_pick = eligible[$urandom_range(eligible.size() - 1)];
     bvalid_next = 1;
+    if (b_gate) b_credits--;
   endfunction
 
   function automatic void response_done();
@@ -722,6 +783,8 @@
 
   request_t requests[$];
   longint   xlt_requests = 0;
+  longint   fault_responses = 0;
+  bit       xlt_answered [logic [33:0]];
   bit       xlt_rsp_next = 0;
   int       rsp_pick;
 
@@ -740,6 +803,8 @@
     end else begin
       if (rsp_fire) begin
         if (verbose) $display("%0.3f XRSP 0x%016h", $realtime, xlt_rsp_data);
+        if (xlt_rsp_data[40]) fault_responses++;
+        xlt_answered[requests[rsp_pick].page] = 1;
         requests.delete(rsp_pick);
         xlt_rsp_next = 0;
       end
@@ -995,6 +1060,20 @@
     end
   end
 
+  // last mgmt_clk edge and register request
+  real mgmt_rise_ns = 0.0;
+  real request_raised_ns = 0.0;
+
+  always @(posedge mgmt_clk) mgmt_rise_ns = $realtime;
+  always @(posedge reg_req) request_raised_ns = $realtime;
+
+  // A mgmt_clk edge follows within the first core cycle after a release now.
+  function automatic bit mgmt_edge_ahead();
+    real gap;
+    gap = mgmt_rise_ns + 5.0 - $realtime;
+    return gap > 0.2 && gap < period_ns - 0.2;
+  endfunction
+
   // mgmt_clk starts off the core grid, since the two are asynchronous
   initial begin
     #1.37;
@@ -1175,7 +1254,11 @@
   // Core reset of the block and of its West, East and North neighbours. How
   // far a rank in progress got depends on timing, so such ranks are checked
   // up to the reset and then dropped, and must give no record.
-  task automatic core_reset(int cycles);
+  // With near_mgmt_edge set, the release waits for a quarter_clk edge that is
+  // followed by a mgmt_clk edge within the first core cycle, so that a
+  // register request raised at that edge arrives in the first cycle.
+  task automatic core_reset(int cycles, bit near_mgmt_edge = 0);
+    int edges;
     @(posedge core_clk);
     #0.3;
     core_rst_n = 0;
@@ -1216,7 +1299,12 @@
     #0.05;
     check_core_outputs_low("just after core_rst_n fell");
     repeat (cycles) @(posedge core_clk);
-    do @(posedge core_clk); while (!quarter_edge);
+    edges = 0;
+    do begin
+      @(posedge core_clk);
+      if (quarter_edge) edges++;
+    end while (!quarter_edge || (near_mgmt_edge && edges < 100 && !mgmt_edge_ahead()));
+    if (near_mgmt_edge && edges >= 100) fail("no quarter_clk edge close ahead of a mgmt_clk edge");
     #0.05;
     chunks_accepted = 0;
     aw_transfers = 0;
@@ -1243,7 +1331,7 @@
   task automatic read_config();
     logic [31:0] data;
     reg_read(REG_ID, data);
-    if (data != 32'h57424501) fail($sformatf("ID reads 0x%08h", data));
+    if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
     reg_read(REG_CONFIG, data);
     if (data[15:8] != 8 || data[23:16] != 64 || data[7:0] < 32 || data[7:0] > 96)
       fail($sformatf("CONFIG reads 0x%08h", data));
@@ -1466,7 +1554,7 @@
     repeat (4) @(posedge reg_clk);
     #1.6;
     mgmt_rst_n = 1;
-    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "first access after the mgmt reset");
+    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "first access after the mgmt reset");
   endtask
 
   task automatic run_mgmt_reset();
@@ -1500,9 +1588,9 @@
     b_latency_max = 100.0;
 
     // map
-    expect_reg(REG_ID | 16'h3, 32'hFFFFFFFF, 32'h57424501, "ID with address bits 1:0 set");
+    expect_reg(REG_ID | 16'h3, 32'hFFFFFFFF, ID_VALUE, "ID with address bits 1:0 set");
     reg_write_word(REG_ID, 32'h0);
-    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "ID after a write");
+    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
     expect_reg(REG_CONTROL, 32'h1, 32'h0, "CONTROL");
     expect_reg(16'h40, 32'hFFFFFFFF, 32'h0, "unmapped 0x40");
     reg_write_word(16'h40, 32'hFFFFFFFF);
@@ -1535,7 +1623,7 @@
     expect_reg(REG_MGMT_STATUS, 32'h3, 32'h2, "CORE_ACCESS_ERROR cleared");
     reg_write_word(REG_CONTROL, 32'h1);
     expect_reg(REG_MGMT_STATUS, 32'h3, 32'h3, "CORE_ACCESS_ERROR after a write");
-    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "ID during core reset");
+    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID during core reset");
     core_reset(2);
     wait_cycles(16);
     expect_reg(REG_STATUS, 32'h10F, 32'h0, "STATUS after core reset");
@@ -1645,7 +1733,661 @@
     wait_phase(2, 40000.0);
   endtask
 
-  task automatic finish_run();
+  // XLT_FAULT follows the dropped writes, not the fault responses. The
+  // look-ahead faults of the first phase must come back while their ranks
+  // are still in progress, since a freed context discards its responses.
+  task automatic run_xlt_fault_drop();
+    int     waited;
+    int     op;
+    longint faults_before;
+
+    // faults on pages that no write uses
+    reg_write_word(REG_STATUS, 32'h4);
+    b_latency_min = 1000.0;
+    b_latency_max = 1000.0;
+    faults_before = fault_responses;
+    start_phase(0);
+    waited = 0;
+    while (fault_responses - faults_before < 3 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (fault_responses - faults_before < 3)
+      fail($sformatf("%0d of the 3 look-ahead faults answered", fault_responses - faults_before));
+    for (op = 0; op < op_count; op++)
+      if (op_phase[op] == 0 && op_done[op])
+        fail($sformatf("rank %0d finished before its look-ahead faults were answered", op_rank[op]));
+    wait_phase(0, 20000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h000, "XLT_FAULT after faults on pages that no write uses");
+    reg_write_word(REG_STATUS, 32'h4);
+
+    // clear between the fault response and the drop
+    b_latency_min = 200.0;
+    b_latency_max = 200.0;
+    for (op = 0; op < op_count; op++) if (op_phase[op] == 1) break;
+    send_below = 16;
+    start_phase(1);
+    waited = 0;
+    while ((fault_responses - faults_before < 4 || op_b_seen[op] < 16) && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (fault_responses - faults_before < 4 || op_b_seen[op] < 16)
+      fail($sformatf("%0d responses to the first 16 chunks and %0d faults before the drop",
+                     op_b_seen[op], fault_responses - faults_before - 3));
+    wait_cycles(40);
+    expect_reg(REG_STATUS, 32'h4, 32'h0, "XLT_FAULT after the fault response and before any drop");
+    reg_write_word(REG_STATUS, 32'h4);
+    send_below = 1 << 30;
+    wait_phase(1, 20000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h004, "XLT_FAULT after the writes into the faulting page are dropped");
+  endtask
+
+  // CAPTURES
+  function automatic int phase_op(int phase, int rank);
+    for (int op = 0; op < op_count; op++)
+      if (op_phase[op] == phase && op_rank[op] == rank) return op;
+    fail($sformatf("no rank %0d in phase %0d", rank, phase));
+    return 0;
+  endfunction
+
+  // FAULT_PAGE_HI and FAULT_PAGE_LO holding the first fault event of an op,
+  // or zero fields for op -1
+  function automatic logic [63:0] fault_capture(int op, bit valid);
+    logic [31:0] high;
+    logic [31:0] low;
+    high = '0;
+    low  = '0;
+    if (op >= 0) begin
+      if (!op_fault_valid[op]) fail($sformatf("op %0d rank %0d has no fault event", op, op_rank[op]));
+      high = {15'b0, op_fault_flag[op], 8'(op_rank[op]), 6'b0, op_fault_page[op][33:32]};
+      low  = op_fault_page[op][31:0];
+    end
+    high[31] = valid;
+    return {high, low};
+  endfunction
+
+  function automatic logic [31:0] error_capture(int op, bit valid);
+    logic [31:0] value;
+    value = '0;
+    if (op >= 0) begin
+      if (!op_error_valid[op]) fail($sformatf("op %0d rank %0d has no write error", op, op_rank[op]));
+      value = {15'b0, op_error_flag[op], 6'b0, 2'(op_error_code[op]), 8'(op_rank[op])};
+    end
+    value[31] = valid;
+    return value;
+  endfunction
+
+  task automatic read_fault_capture(output logic [63:0] value);
+    reg_read(REG_FAULT_PAGE_HI, value[63:32]);
+    reg_read(REG_FAULT_PAGE_LO, value[31:0]);
+  endtask
+
+  task automatic expect_fault_capture(int op, bit valid, string what);
+    logic [63:0] value;
+    read_fault_capture(value);
+    if (value != fault_capture(op, valid))
+      fail($sformatf("%s: FAULT_PAGE_HI, LO read 0x%08h 0x%08h, expected 0x%08h 0x%08h", what,
+                     value[63:32], value[31:0], fault_capture(op, valid) >> 32, fault_capture(op, valid) & 64'hFFFFFFFF));
+  endtask
+
+  task automatic expect_error_capture(int op, bit valid, string what);
+    expect_reg(REG_WRITE_ERROR_INFO, 32'hFFFFFFFF, error_capture(op, valid), what);
+  endtask
+
+  task automatic wait_done(int op, int limit);
+    int waited;
+    waited = 0;
+    while (!op_done[op] && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!op_done[op]) fail($sformatf("op %0d rank %0d gives no record", op, op_rank[op]));
+  endtask
+
+  // Launches a STATUS clear on the eighth mgmt_clk edge from now and returns
+  // the core cycle of the first edge, from which the event is timed. Edges
+  // skipped before it change the phase of the clear against half_clk.
+  task automatic clear_later(logic [31:0] bits, int skip, output longint origin);
+    repeat (skip + 1) @(posedge mgmt_clk);
+    origin = core_cycle;
+    fork
+      begin
+        repeat (7) @(posedge mgmt_clk);
+        reg_write_word(REG_STATUS, bits);
+      end
+    join_none
+  endtask
+
+  // A clear that meets an event in one cycle must leave the bit set and
+  // capture the new event. The cycle cannot be seen from the ports, so each
+  // step moves the event one core cycle later against the clear, and every
+  // outcome must be that of an event just before the clear (bit clear, old
+  // fields kept) or just after it (bit set, new event). The window must
+  // show both. Each step follows a rank that sets the bit again. The sender
+  // is held between ranks, so that no drop falls between the register reads.
+  task automatic sweep_faults(int phase, int first_offset);
+    int          held;
+    bit          bit_set;
+    int          step;
+    int          waited;
+    longint      origin;
+    logic [31:0] status;
+    logic [63:0] value;
+    string       outcomes;
+    int          earlier;
+    int          later;
+    held = -1;
+    bit_set = 0;
+    step = 0;
+    earlier = 0;
+    later = 0;
+    outcomes = "";
+    reg_write_word(REG_STATUS, 32'h4);
+    send_below = 0;
+    start_phase(phase);
+    for (int op = 0; op < op_count; op++) begin
+      if (op_phase[op] != phase) continue;
+      send_below = 1;
+      if (op_chunks[op] == 1) begin
+        wait_done(op, 5000);
+        send_below = 0;
+        if (!bit_set) held = op;
+        bit_set = 1;
+        expect_reg(REG_STATUS, 32'h4, 32'h4, "XLT_FAULT after a rank dropped on its page");
+        expect_fault_capture(held, 1, "fault capture after a rank dropped on its page");
+        continue;
+      end
+
+      // the second chunk is dropped soon after it arrives, since its page's
+      // fault is already held
+      waited = 0;
+      while ((op_aw_seen[op] < 1 || !xlt_answered.exists(op_fault_page[op])) && waited < 5000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      clear_later(32'h4, step % 4, origin);
+      while (core_cycle < origin + 40 + first_offset + step) @(posedge core_clk);
+      send_below = 2;
+      wait_done(op, 5000);
+      send_below = 0;
+      while (reg_busy) @(posedge core_clk);
+      reg_read(REG_STATUS, status);
+      read_fault_capture(value);
+      if (status[2] && value == fault_capture(op, 1)) begin
+        held = op;
+        later++;
+        outcomes = {outcomes, "a"};
+      end else if (!status[2] && value == fault_capture(held, 0)) begin
+        bit_set = 0;
+        earlier++;
+        outcomes = {outcomes, "b"};
+      end else begin
+        fail($sformatf("fault sweep step %0d: XLT_FAULT %0d with FAULT_PAGE_HI, LO 0x%08h 0x%08h", step, status[2],
+                       value[63:32], value[31:0]));
+      end
+      step++;
+    end
+    wait_phase(phase, 5000.0);
+    send_below = 1 << 30;
+    $display("fault sweep from offset %0d: %s (b: drop before the clear, a: with or after it)", first_offset, outcomes);
+    if (earlier == 0 || later == 0) fail("the fault sweep does not reach across the clear");
+  endtask
+
+  task automatic sweep_errors(int phase, int first_offset);
+    int          held;
+    bit          bit_set;
+    int          step;
+    int          waited;
+    longint      origin;
+    logic [31:0] status;
+    logic [31:0] value;
+    string       outcomes;
+    int          earlier;
+    int          later;
+    held = -1;
+    bit_set = 0;
+    step = 0;
+    earlier = 0;
+    later = 0;
+    outcomes = "";
+    reg_write_word(REG_STATUS, 32'h8);
+    b_latency_min = 0.0;
+    b_latency_max = 0.0;
+    b_gate = 1;
+    b_credits = 0;
+    start_phase(phase);
+    for (int op = 0; op < op_count; op++) begin
+      if (op_phase[op] != phase) continue;
+      waited = 0;
+      while (op_beats_seen[op] < op_lines[op] && waited < 5000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (op_rank[op] < 8'hE0) begin
+        b_credits++;
+        wait_done(op, 5000);
+        if (!bit_set) held = op;
+        bit_set = 1;
+        expect_reg(REG_STATUS, 32'h8, 32'h8, "WRITE_ERROR after an error response");
+        expect_error_capture(held, 1, "error capture after an error response");
+        continue;
+      end
+      clear_later(32'h8, step % 4, origin);
+      while (core_cycle < origin + 40 + first_offset + step) @(posedge core_clk);
+      b_credits++;
+      wait_done(op, 5000);
+      while (reg_busy) @(posedge core_clk);
+      reg_read(REG_STATUS, status);
+      reg_read(REG_WRITE_ERROR_INFO, value);
+      if (status[3] && value == error_capture(op, 1)) begin
+        held = op;
+        later++;
+        outcomes = {outcomes, "a"};
+      end else if (!status[3] && value == error_capture(held, 0)) begin
+        bit_set = 0;
+        earlier++;
+        outcomes = {outcomes, "b"};
+      end else begin
+        fail($sformatf("error sweep step %0d: WRITE_ERROR %0d with WRITE_ERROR_INFO 0x%08h", step, status[3], value));
+      end
+      step++;
+    end
+    wait_phase(phase, 5000.0);
+    b_gate = 0;
+    $display("error sweep from offset %0d: %s (b: retirement before the clear, a: with or after it)", first_offset, outcomes);
+    if (earlier == 0 || later == 0) fail("the error sweep does not reach across the clear");
+  endtask
+
+  task automatic run_capture();
+    int          op;
+    int          first_fault;
+    int          first_error;
+    int          waited;
+    logic [31:0] value;
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+
+    // after power-on or a core reset
+    expect_fault_capture(-1, 0, "fault capture at the start");
+    expect_error_capture(-1, 0, "error capture at the start");
+    expect_reg(16'h34, 32'hFFFFFFFF, 32'h0, "unmapped 0x34");
+
+    // first fault and first error held, later ones not
+    run_phase(0, 20000.0);
+    first_fault = phase_op(0, 8'h31);
+    first_error = phase_op(0, 8'h33);
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS after the first ranks");
+    expect_fault_capture(first_fault, 1, "first of two faulting pages of rank 0x31, before rank 0x32");
+    expect_error_capture(first_error, 1, "SLVERR of rank 0x33 ahead of its DECERR and that of rank 0x34");
+    reg_write_word(REG_FAULT_PAGE_LO, 32'hFFFFFFFF);
+    reg_write_word(REG_FAULT_PAGE_HI, 32'hFFFFFFFF);
+    reg_write_word(REG_WRITE_ERROR_INFO, 32'hFFFFFFFF);
+    expect_fault_capture(first_fault, 1, "fault capture after writes to it");
+    expect_error_capture(first_error, 1, "error capture after a write to it");
+
+    // re-arm keeps the fields
+    reg_write_word(REG_STATUS, 32'h4);
+    expect_reg(REG_STATUS, 32'h10F, 32'h008, "STATUS after clearing XLT_FAULT");
+    expect_fault_capture(first_fault, 0, "fault capture re-armed");
+    expect_error_capture(first_error, 1, "error capture after clearing XLT_FAULT");
+    reg_write_word(REG_STATUS, 32'h8);
+    expect_reg(REG_STATUS, 32'h10F, 32'h000, "STATUS after clearing WRITE_ERROR");
+    expect_error_capture(first_error, 0, "error capture re-armed");
+    expect_fault_capture(first_fault, 0, "fault capture after clearing WRITE_ERROR");
+
+    // flag dropped for its own page, error response to a flag
+    run_phase(1, 20000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS after the flag ranks");
+    expect_fault_capture(phase_op(1, 8'h35), 1, "flag dropped for its own page");
+    expect_error_capture(phase_op(1, 8'h36), 1, "DECERR to a flag");
+    reg_write_word(REG_STATUS, 32'hC);
+
+    // Flags suppressed by a fault and by an error are no fault events. The
+    // AW of chunk 16 shows that the dropped writes before it have taken
+    // their entries, and the last chunk is held until the capture is re-armed.
+    op = phase_op(2, 8'h37);
+    send_below = 19;
+    start_phase(2);
+    waited = 0;
+    while (op_aw_seen[op] < 1 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    expect_reg(REG_STATUS, 32'h4, 32'h4, "XLT_FAULT after the drops of rank 0x37");
+    expect_fault_capture(op, 1, "first drop of rank 0x37");
+    reg_write_word(REG_STATUS, 32'h4);
+    expect_fault_capture(op, 0, "fault capture re-armed before the suppressed flag");
+    send_below = 1 << 30;
+    wait_phase(2, 20000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h008, "STATUS after flags suppressed by a fault and by an error");
+    expect_fault_capture(op, 0, "fault capture after flags suppressed by a fault and by an error");
+    expect_error_capture(phase_op(2, 8'h38), 1, "SLVERR of rank 0x38");
+    reg_write_word(REG_STATUS, 32'h8);
+
+    // an error suppresses the flag, whose own page faults as well
+    run_phase(3, 20000.0);
+    op = phase_op(3, 8'h3A);
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS after an error and a faulting flag page");
+    expect_fault_capture(op, 1, "flag of a rank with an error dropped for its own page");
+    expect_error_capture(op, 1, "SLVERR of rank 0x3A");
+    reg_write_word(REG_STATUS, 32'hC);
+
+    // completions held back while errors retire
+    for (int phase = 4; phase <= 6; phase++) begin
+      cpl_hold = 1;
+      start_phase(phase);
+      #3000;
+      cpl_hold = 0;
+      wait_phase(phase, 20000.0);
+      expect_reg(REG_STATUS, 32'h10F, 32'h008, $sformatf("STATUS after held phase %0d", phase));
+      if (phase == 4) expect_error_capture(phase_op(4, 8'h42), 1, "DECERR retired with completions held");
+      if (phase == 5) expect_error_capture(phase_op(5, 8'h46), 1, "SLVERR retired with completions held");
+      if (phase == 6) begin
+        reg_read(REG_WRITE_ERROR_INFO, value);
+        if (value != error_capture(phase_op(6, 8'h49), 1) && value != error_capture(phase_op(6, 8'h4A), 1))
+          fail($sformatf("WRITE_ERROR_INFO 0x%08h holds neither error of ranks 0x49 and 0x4A", value));
+      end
+      reg_write_word(REG_STATUS, 32'h8);
+    end
+
+    // clear meeting an event
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+    sweep_faults(7, FAULT_SWEEP_FROM);
+    sweep_errors(8, ERROR_SWEEP_FROM);
+
+    // a management reset keeps the captures, a core reset clears them
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+    reg_write_word(REG_STATUS, 32'hC);
+    run_phase(9, 20000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS before the resets");
+    expect_fault_capture(phase_op(9, 8'h50), 1, "fault capture before the resets");
+    expect_error_capture(phase_op(9, 8'h51), 1, "error capture before the resets");
+    @(posedge mgmt_clk);
+    #1.1;
+    mgmt_rst_n = 0;
+    repeat (3) @(posedge mgmt_clk);
+    #1.6;
+    mgmt_rst_n = 1;
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS after a mgmt reset");
+    expect_fault_capture(phase_op(9, 8'h50), 1, "fault capture after a mgmt reset");
+    expect_error_capture(phase_op(9, 8'h51), 1, "error capture after a mgmt reset");
+    core_reset(20);
+    wait_cycles(16);
+    expect_reg(REG_STATUS, 32'h10F, 32'h000, "STATUS after a core reset");
+    expect_fault_capture(-1, 0, "fault capture after a core reset");
+    expect_error_capture(-1, 0, "error capture after a core reset");
+    run_phase(10, 20000.0);
+    expect_fault_capture(phase_op(10, 8'h52), 1, "fault capture after the core reset");
+    expect_error_capture(phase_op(10, 8'h53), 1, "error capture after the core reset");
+  endtask
+
+  // CAPTURES ACROSS RESETS
+  task automatic wait_aw(int op, int count, string what);
+    int waited;
+    waited = 0;
+    while (op_aw_seen[op] < count && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (op_aw_seen[op] < count)
+      fail($sformatf("%s: %0d of %0d writes of rank %0d on AW", what, op_aw_seen[op], count, op_rank[op]));
+  endtask
+
+  task automatic wait_beats(int op, int count, string what);
+    int waited;
+    waited = 0;
+    while (op_beats_seen[op] < count && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (op_beats_seen[op] < count)
+      fail($sformatf("%s: %0d of %0d W beats of rank %0d", what, op_beats_seen[op], count, op_rank[op]));
+  endtask
+
+  task automatic wait_status(input logic [31:0] bits, input string what);
+    logic [31:0] status;
+    int          polls;
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while ((status & bits) != bits && polls < 100);
+    if ((status & bits) != bits) fail($sformatf("%s: STATUS reads 0x%08h", what, status));
+  endtask
+
+  // Returns at the first half_clk edge at which the East slave drives a
+  // response with the given bresp or, with transferred set, at which a
+  // response of the op has been transferred.
+  task automatic wait_response(int op, int bresp, bit transferred, string what);
+    int waited;
+    int seen;
+    bit found;
+    seen = op_b_seen[op];
+    waited = 0;
+    found = 0;
+    while (!found && waited < 2000) begin
+      @(posedge half_ref);
+      #(DRIVE + 0.05);
+      waited++;
+      if (transferred) found = op_b_seen[op] > seen;
+      else found = axi_bvalid && axi_bresp == 2'(bresp);
+    end
+    if (!found) fail($sformatf("%s: no response of rank %0d on B", what, op_rank[op]));
+  endtask
+
+  // The request goes up at the mgmt_clk edge that core_reset places in the
+  // first core cycle after the release. Whether such an access completes
+  // normally or with the error of an access in reset is left open, so only
+  // the acknowledge and the read value are checked. A core register reads 0
+  // after a core reset either way.
+  task automatic core_reset_and_read(input logic [15:0] address, input string what);
+    logic [31:0] data;
+    real         released;
+    core_reset(20, 1);
+    released = $realtime;
+    reg_read(address, data);
+    if (request_raised_ns - released > period_ns)
+      fail($sformatf("%s: request raised %0.3f ns after the core reset ended", what, request_raised_ns - released));
+    if (data != 32'h0)
+      fail($sformatf("%s: register 0x%02h reads 0x%08h in the first cycle after the core reset", what, address, data));
+  endtask
+
+  task automatic expect_captures_cleared(string what);
+    wait_cycles(200);
+    expect_reg(REG_STATUS, 32'h10F, 32'h0, {"STATUS ", what});
+    expect_fault_capture(-1, 0, {"fault capture ", what});
+    expect_error_capture(-1, 0, {"error capture ", what});
+  endtask
+
+  // Each core reset falls with an event of a rank in progress not yet read:
+  // writes dropped for their page, an error response waiting on B, one
+  // transferred a core cycle earlier, and one already retired. Both captures
+  // must then read 0 and take the next events.
+  task automatic run_capture_core_reset();
+    int op;
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+
+    // dropped writes
+    op = phase_op(0, 8'h61);
+    send_below = 18;
+    start_phase(0);
+    wait_aw(op, 2, "write after the drops of rank 0x61");
+    expect_reg(REG_STATUS, 32'h4, 32'h4, "XLT_FAULT after the drops of rank 0x61");
+    core_reset_and_read(REG_FAULT_PAGE_HI, "FAULT_PAGE_HI after a core reset with drops unread");
+    send_below = 1 << 30;
+    expect_captures_cleared("after a core reset with drops unread");
+    run_phase(1, 5000.0);
+    expect_fault_capture(phase_op(1, 8'h62), 1, "fault capture of rank 0x62 after the core reset");
+
+    // SLVERR waiting on B
+    op = phase_op(2, 8'h63);
+    b_latency_min = 0.0;
+    b_latency_max = 0.0;
+    b_gate = 1;
+    b_credits = 0;
+    start_phase(2);
+    wait_beats(op, 8, "writes 0 and 1 of rank 0x63");
+    b_credits = 2;
+    wait_response(op, 2, 0, "SLVERR of rank 0x63");
+    core_reset_and_read(REG_WRITE_ERROR_INFO, "WRITE_ERROR_INFO after a core reset with SLVERR on B");
+    if (op_b_seen[op] != 1)
+      fail($sformatf("%0d responses of rank 0x63 transferred, expected 1 before the reset", op_b_seen[op]));
+    expect_captures_cleared("after a core reset with SLVERR on B");
+
+    // DECERR transferred just before the reset
+    op = phase_op(3, 8'h64);
+    b_credits = 0;
+    start_phase(3);
+    wait_beats(op, 4, "write 0 of rank 0x64");
+    b_credits = 1;
+    wait_response(op, 3, 1, "DECERR of rank 0x64");
+    core_reset_and_read(REG_WRITE_ERROR_INFO, "WRITE_ERROR_INFO after a core reset just after DECERR");
+    b_gate = 0;
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+    expect_captures_cleared("after a core reset just after DECERR");
+
+    // SLVERR retired, rank still in progress
+    op = phase_op(4, 8'h65);
+    send_below = 4;
+    start_phase(4);
+    wait_status(32'h8, "WRITE_ERROR after the SLVERR of rank 0x65");
+    if (op_done[op]) fail("rank 0x65 completed before the core reset");
+    core_reset_and_read(REG_WRITE_ERROR_INFO, "WRITE_ERROR_INFO after a core reset with SLVERR retired");
+    send_below = 1 << 30;
+    expect_captures_cleared("after a core reset with SLVERR retired");
+    run_phase(5, 5000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h8, "STATUS after rank 0x66");
+    expect_error_capture(phase_op(5, 8'h66), 1, "error capture of rank 0x66 after the core reset");
+    expect_fault_capture(-1, 0, "fault capture after rank 0x66");
+  endtask
+
+  // A core read in flight is abandoned by the mgmt reset, and the rank's
+  // drops and its error response fall while the reset is held. The first
+  // read after the release goes up at the first mgmt_clk edge.
+  task automatic events_in_mgmt_reset(int phase, int fault_op, int error_op);
+    int          op;
+    int          waited;
+    logic [31:0] data;
+    logic [63:0] expected;
+    bit          abandoned;
+    real         released;
+    for (op = 0; op < op_count; op++) if (op_phase[op] == phase) break;
+    send_below = 4;
+    b_gate = 1;
+    b_credits = 0;
+    start_phase(phase);
+    wait_beats(op, 16, $sformatf("chunks 0 to 3 of rank %0d", op_rank[op]));
+
+    // abandoned read
+    fork
+      reg_access(0, REG_FAULT_PAGE_HI, '0, data, abandoned);
+    join_none
+    repeat (3) @(posedge mgmt_clk);
+    #1.1;
+    mgmt_rst_n = 0;
+    reg_req = 0;
+    while (reg_busy) @(posedge mgmt_clk);
+
+    // events in the reset
+    send_below = 1 << 30;
+    b_credits = 1000;
+    waited = 0;
+    while ((op_aw_seen[op] < 5 || op_b_seen[op] < 2) && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (op_aw_seen[op] < 5 || op_b_seen[op] < 2)
+      fail($sformatf("rank %0d: %0d writes on AW and %0d responses during the mgmt reset", op_rank[op],
+                     op_aw_seen[op], op_b_seen[op]));
+    wait_cycles(40);
+    @(posedge mgmt_clk);
+    #4.6;
+    mgmt_rst_n = 1;
+    released = $realtime;
+
+    // first access
+    expected = fault_capture(fault_op, 1);
+    reg_read(REG_FAULT_PAGE_HI, data);
+    if (request_raised_ns - released > 5.0)
+      fail($sformatf("request raised %0.3f ns after the mgmt reset ended", request_raised_ns - released));
+    if (data != expected[63:32])
+      fail($sformatf("first access after the mgmt reset: FAULT_PAGE_HI reads 0x%08h, expected 0x%08h", data, expected[63:32]));
+    expect_reg(REG_FAULT_PAGE_LO, 32'hFFFFFFFF, expected[31:0], "FAULT_PAGE_LO after the mgmt reset");
+    expect_error_capture(error_op, 1, "error capture after the mgmt reset");
+    b_gate = 0;
+    wait_phase(phase, 10000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h00C, $sformatf("STATUS after rank %0d", op_rank[op]));
+    expect_fault_capture(fault_op, 1, $sformatf("fault capture after rank %0d", op_rank[op]));
+    expect_error_capture(error_op, 1, $sformatf("error capture after rank %0d", op_rank[op]));
+    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h0, "MGMT_STATUS after the mgmt reset");
+  endtask
+
+  task automatic run_capture_mgmt_reset();
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+    run_phase(0, 5000.0);
+    expect_fault_capture(phase_op(0, 8'h71), 1, "fault capture of rank 0x71");
+    expect_error_capture(phase_op(0, 8'h72), 1, "error capture of rank 0x72");
+
+    // captures held, then armed
+    events_in_mgmt_reset(1, phase_op(0, 8'h71), phase_op(0, 8'h72));
+    reg_write_word(REG_STATUS, 32'hC);
+    events_in_mgmt_reset(2, phase_op(2, 8'h74), phase_op(2, 8'h74));
+  endtask
+
+  // FAULT_PAGE_HI and FAULT_PAGE_LO holding the drop of the op's flag, at
+  // the flag page of the op's descriptor
+  function automatic logic [63:0] flag_capture(int op);
+    logic [127:0] word;
+    logic [33:0]  page;
+    word = '0;
+    for (int i = 0; i < dsc_count; i++)
+      if (dsc_slot[i] == op_dsc[op] && dsc_phase[i] <= op_phase[op]) word = dsc_word[i];
+    page = word[88:55];
+    return {1'b1, 14'b0, 1'b1, 8'(op_rank[op]), 6'b0, page[33:32], page[31:0]};
+  endfunction
+
+  // A rank whose data writes and flag both fault. The responses are held
+  // back so that the flag, which waits for them, is dropped after the clear.
+  task automatic run_flag_fault();
+    int          op;
+    logic [63:0] value;
+    b_latency_min = 20.0;
+    b_latency_max = 60.0;
+
+    // first event kept
+    op = phase_op(0, 8'h91);
+    run_phase(0, 5000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h004, "STATUS after rank 0x91");
+    expect_fault_capture(op, 1, "first data drop of rank 0x91 ahead of its flag");
+
+    // clear between the data drops and the flag
+    reg_write_word(REG_STATUS, 32'h4);
+    op = phase_op(1, 8'h92);
+    if (op_fault_count[op] < 2) fail("the model gives rank 0x92 no fault event after its first");
+    b_gate = 1;
+    b_credits = 0;
+    start_phase(1);
+    wait_aw(op, 2, "write after the drops of rank 0x92");
+    expect_reg(REG_STATUS, 32'h4, 32'h4, "XLT_FAULT after the data drops of rank 0x92");
+    expect_fault_capture(op, 1, "first data drop of rank 0x92");
+    reg_write_word(REG_STATUS, 32'h4);
+    expect_fault_capture(op, 0, "fault capture re-armed ahead of the flag of rank 0x92");
+    b_gate = 0;
+    wait_phase(1, 5000.0);
+    expect_reg(REG_STATUS, 32'h10F, 32'h004, "STATUS after the flag of rank 0x92");
+    read_fault_capture(value);
+    if (value != flag_capture(op))
+      fail($sformatf("flag of rank 0x92 dropped after the clear: FAULT_PAGE_HI, LO read 0x%08h 0x%08h, expected 0x%08h 0x%08h",
+                     value[63:32], value[31:0], flag_capture(op) >> 32, flag_capture(op) & 64'hFFFFFFFF));
+  endtask
+
+  task automatic check_idle();
     wait_cycles(400);
     for (int op = 0; op < op_count; op++)
       if (!op_done[op] && !op_killed[op]) fail($sformatf("op %0d rank %0d never completed", op, op_rank[op]));
@@ -1653,6 +2395,10 @@
       fail($sformatf("%0d bursts without data and %0d beats without a burst at the end", bursts.size(), early_beats.size()));
     if (responses.size() != 0) fail($sformatf("%0d writes without a response at the end", responses.size()));
     if (requests.size() != 0) fail($sformatf("%0d translation requests unanswered at the end", requests.size()));
+  endtask
+
+  task automatic finish_run();
+    check_idle();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
     $finish;
@@ -1668,7 +2414,10 @@
 
   // Every variable starts from a known value, since gate-level runs fill
   // uninitialised ones at random.
-  function automatic void clear_state();
+  function automatic void clear_vectors();
+    op_count    = 0;
+    phase_count = 0;
+    dsc_count   = 0;
     for (int op = 0; op < MAX_OPS; op++) begin
       op_next_line[op]  = 0;
       op_aw_seen[op]    = 0;
@@ -1679,7 +2428,23 @@
       op_killed[op]     = 0;
       lowest_unsent[op] = 0;
       op_mismatch[op]   = 0;
+      op_fault_valid[op] = 0;
+      op_fault_flag[op]  = 0;
+      op_fault_page[op]  = '0;
+      op_fault_count[op] = 0;
+      op_error_valid[op] = 0;
+      op_error_flag[op]  = 0;
+      op_error_code[op]  = 0;
     end
+    for (int rank = 0; rank < 256; rank++) exempt_rank[rank] = 0;
+    chunk_sent.delete();
+    fault_page.delete();
+    xlt_answered.delete();
+    finish_order.delete();
+  endfunction
+
+  function automatic void clear_state();
+    clear_vectors();
     for (int rank = 0; rank < 256; rank++) begin
       rank_busy[rank]    = 0;
       rank_op[rank]      = -1;
@@ -1687,19 +2452,15 @@
       mon_lowest[rank]   = 0;
       mon_epoch[rank]    = 0;
       mon_dsc[rank]      = 0;
-      exempt_rank[rank]  = 0;
     end
     for (int i = 0; i < 128; i++) dsc_pending[i] = 0;
-    chunk_sent.delete();
     mon_sent.delete();
-    fault_page.delete();
     pending_ops.delete();
     active_ops.delete();
     dsc_queue.delete();
     responses.delete();
     bursts.delete();
     early_beats.delete();
-    finish_order.delete();
     requests.delete();
     east_prev  = '0;
     north_prev = '0;
@@ -1713,21 +2474,13 @@
     xreq_last = '0;
   endfunction
 
-  // MAIN
-  initial begin
-    string file;
-    clear_state();
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    verbose = $test$plusargs("verbose");
-    test_mode = test_name == "test_mode";
-    void'($urandom(seed));
-    file = test_name == "random" ? $sformatf("tests/cases/random_%0d.hex", seed)
-                                 : {"tests/cases/", test_name, ".hex"};
-    load_vectors(file);
-    power_on();
-    read_config();
-    case (test_name)
+  function automatic string vector_file(string name);
+    if (name == "random") return $sformatf("%s/random_%0d.hex", cases_dir, seed);
+    return {cases_dir, "/", name, ".hex"};
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
       "workload":    run_workload();
       "interleaved": run_interleaved();
       "strided":     run_strided();
@@ -1739,8 +2492,50 @@
       "contract":    run_contract();
       "random":      run_random();
       "test_mode":   run_test_mode();
-      default:       fail({"unknown test ", test_name});
+      "xlt_fault_drop": run_xlt_fault_drop();
+      "capture":     run_capture();
+      "capture_core_reset": run_capture_core_reset();
+      "capture_mgmt_reset": run_capture_mgmt_reset();
+      "flag_fault":  run_flag_fault();
+      default:       fail({"unknown test ", name});
     endcase
+  endtask
+
+  // MAIN
+  // Sign-off takes at most twelve runs, so one run may chain tests with '+'
+  // (+test=faults+capture). Each test after the first starts after a core
+  // reset, with its own vectors and the knobs at their power-on values.
+  initial begin
+    string tests[$];
+    int    start;
+    clear_state();
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
+    verbose = $test$plusargs("verbose");
+    test_mode = test_name == "test_mode";
+    void'($urandom(seed));
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    load_vectors(vector_file(tests[0]));
+    power_on();
+    read_config();
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        check_idle();
+        core_reset(20);
+        wait_cycles(16);
+        clear_vectors();
+        default_knobs();
+        load_vectors(vector_file(tests[i]));
+      end
+      run_test(tests[i]);
+    end
     finish_run();
   end
 
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -12,6 +12,9 @@
   localparam logic [15:0]  REG_ID     = 16'h00;
   localparam logic [15:0]  REG_CONFIG = 16'h04;
   localparam logic [15:0]  REG_STATUS = 16'h0C;
+  localparam logic [15:0]  REG_FAULT_PAGE_LO    = 16'h28;
+  localparam logic [15:0]  REG_FAULT_PAGE_HI    = 16'h2C;
+  localparam logic [15:0]  REG_WRITE_ERROR_INFO = 16'h30;
   localparam logic [7:0]   RANK       = 8'd5;
   localparam logic [6:0]   DESCRIPTOR = 7'd3;
   localparam logic [33:0]  BASE_PAGE  = 34'h12345;
@@ -356,8 +359,11 @@
     repeat (IDLE) @(posedge core_clk);
 
     // register reads, then ready neighbours
-    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501);
+    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424502);
     expect_reg(REG_CONFIG, 32'h00FFFF00, 32'h00400800);
+    expect_reg(REG_FAULT_PAGE_LO, 32'hFFFFFFFF, 32'h0);
+    expect_reg(REG_FAULT_PAGE_HI, 32'hFFFFFFFF, 32'h0);
+    expect_reg(REG_WRITE_ERROR_INFO, 32'hFFFFFFFF, 32'h0);
     neighbours_ready = 1;
 
     // one descriptor, then one rank of one chunk with its flag
