--- a/tb/scad_wbe_tb.sv
+++ b/tb/scad_wbe_tb.sv
@@ -99,6 +99,7 @@
   int     seed;
   int     errors       = 0;
   bit     checks_on    = 0;
+  bit     neighbours_held = 0;   // West, East and North neighbours drive no input
   longint core_release = 0;   // core_cycle at the last core reset release
   int     tracker_entries = 96;
   bit     verbose = 0;
@@ -432,7 +433,7 @@
     bit accepted;
     accepted = chk_valid && chk_ready;
     #(DRIVE);
-    if (!core_rst_n) begin
+    if (!core_rst_n || neighbours_held) begin
       chk_valid = 0;
       send_op = -1;
     end else begin
@@ -723,7 +724,7 @@
     w_last_payload  = {beat.data, beat.strb, beat.last};
 
     #(DRIVE);
-    if (!core_rst_n) begin
+    if (!core_rst_n || neighbours_held) begin
       axi_awready = 0;
       axi_wready  = 0;
       axi_bvalid  = 0;
@@ -779,8 +780,15 @@
     logic [3:0]  tag;
     real         due;
     int          gen;
+    bit          held;
+    bit          fault;
   } request_t;
 
+  // Requests for hold_page wait until a test releases them, and a released
+  // one may be answered with a fault whatever its page.
+  bit          hold_on   = 0;
+  logic [33:0] hold_page = '0;
+
   request_t requests[$];
   longint   xlt_requests = 0;
   longint   fault_responses = 0;
@@ -796,7 +804,7 @@
     rsp_fire = xlt_rsp_valid && xlt_rsp_ready;
     data     = xlt_req_data;
     #(DRIVE);
-    if (!core_rst_n) begin
+    if (!core_rst_n || neighbours_held) begin
       xlt_req_ready = 0;
       xlt_rsp_valid = 0;
       xlt_rsp_next  = 0;
@@ -819,6 +827,8 @@
         request.tag  = data[37:34];
         request.due  = $realtime + xlt_latency_min + (xlt_latency_max - xlt_latency_min) * ($urandom_range(1000) / 1000.0);
         request.gen  = gen;
+        request.held = hold_on && data[33:0] == hold_page;
+        request.fault = 0;
         requests.push_back(request);
         xlt_requests++;
         if (requests.size() > 16) fail("more than 16 translation requests outstanding");
@@ -827,7 +837,7 @@
       if (!xlt_rsp_next && !xlt_hold && xlt_hold_until == 0) begin
         int ready[$];
         ready.delete();
-        foreach (requests[i]) if (requests[i].due <= $realtime) ready.push_back(i);
+        foreach (requests[i]) if (requests[i].due <= $realtime && !requests[i].held) ready.push_back(i);
         if (ready.size() == 0) xlt_bursting = 0;
         else if (ready.size() >= xlt_burst || ready.size() == requests.size()) xlt_bursting = 1;
         if (xlt_bursting) begin
@@ -840,7 +850,7 @@
       if (xlt_rsp_next) begin
         logic [33:0] page;
         page = requests[rsp_pick].page;
-        if (fault_page.exists(page))
+        if (fault_page.exists(page) || requests[rsp_pick].fault)
           xlt_rsp_data = {23'b0, 1'b1, requests[rsp_pick].tag, 36'hF_DEAD_BEEF ^ {2'b0, page}};
         else
           xlt_rsp_data = {23'b0, 1'b0, requests[rsp_pick].tag, host_page(page, requests[rsp_pick].gen)};
@@ -856,7 +866,7 @@
     bit fire;
     fire = dsc_valid && dsc_ready;
     #(DRIVE);
-    if (!core_rst_n) begin
+    if (!core_rst_n || neighbours_held) begin
       dsc_valid = 0;
     end else begin
       if (fire) dsc_pending[dsc_slot[dsc_queue.pop_front()]] = 0;
@@ -921,7 +931,7 @@
     cpl_waiting = core_rst_n && cpl_valid && !cpl_ready;
     cpl_last = data;
     #(DRIVE);
-    if (!core_rst_n) begin
+    if (!core_rst_n || neighbours_held) begin
       cpl_ready = 0;
     end else begin
       if (fire) begin
@@ -1783,6 +1793,280 @@
     expect_reg(REG_STATUS, 32'h10F, 32'h004, "XLT_FAULT after the writes into the faulting page are dropped");
   endtask
 
+  // POWER-ON WITH THE DIVIDER RELEASE
+  // The documented power-on at its tightest: div_rst_n and core_rst_n rise
+  // together between two core_clk edges after 8 to 19 cycles of reset from
+  // power-up, and mgmt_rst_n two cycles later. No other input moves, so no
+  // valid output may rise, whatever state the registers powered up in.
+  localparam int POWER_ON_IDLE = 400;   // core cycles without input after the release
+
+  function automatic string valids_high();
+    string text;
+    text = "";
+    if (axi_awvalid !== 1'b0)
+      text = {text, $sformatf(", axi_awvalid %b (awid 0x%02h awaddr 0x%012h awlen %0d)", axi_awvalid, axi_awid, axi_awaddr, axi_awlen)};
+    if (axi_wvalid !== 1'b0) text = {text, $sformatf(", axi_wvalid %b", axi_wvalid)};
+    if (xlt_req_valid !== 1'b0) text = {text, $sformatf(", xlt_req_valid %b (0x%016h)", xlt_req_valid, xlt_req_data)};
+    if (cpl_valid !== 1'b0) text = {text, $sformatf(", cpl_valid %b (0x%016h)", cpl_valid, cpl_data)};
+    if (reg_ack !== 1'b0) text = {text, $sformatf(", reg_ack %b", reg_ack)};
+    return text.len() > 0 ? text.substr(2, text.len() - 1) : "";
+  endfunction
+
+  task automatic run_power_on();
+    int     cycles;
+    real    offset;
+    int     samples;
+    longint last_edge;
+    string  high;
+    cycles = 8 + $urandom_range(11);
+    offset = DRIVE + (period_ns - 3 * DRIVE) * ($urandom_range(100) / 100.0);
+    neighbours_held = 1;
+    repeat (cycles) @(posedge core_clk);
+    #(offset);
+    div_rst_n  = 1;
+    core_rst_n = 1;
+    core_release = core_cycle;
+    checks_on = 1;
+    samples = 0;
+    last_edge = -1;
+    #0.05;
+    high = valids_high();
+    if (high != "") begin
+      fail($sformatf("power-on, %0d cycles of reset, core_rst_n released with div_rst_n: %s before edge 0, with no write, request or record",
+                     cycles, high));
+      samples++;
+    end
+    for (int edge_number = 0; edge_number < POWER_ON_IDLE; edge_number++) begin
+      @(posedge core_clk);
+      if (edge_number == 1) begin
+        #(offset);
+        mgmt_rst_n = 1;
+      end else begin
+        #0.05;
+      end
+      high = valids_high();
+      if (high != "") begin
+        if (samples == 0)
+          fail($sformatf("power-on, %0d cycles of reset, core_rst_n released with div_rst_n: %s after edge %0d, with no write, request or record",
+                         cycles, high, edge_number));
+        samples++;
+        last_edge = edge_number;
+      end
+    end
+    if (samples > 1)
+      fail($sformatf("power-on: valid outputs high at %0d samples, the last after edge %0d of %0d", samples, last_edge, POWER_ON_IDLE));
+    neighbours_held = 0;
+  endtask
+
+  // FREED CONTEXT
+  // The two ranks of a phase run one at a time, so both take context 0. The
+  // look-ahead request of the first for the first page of the second is
+  // held, and its answer, a fault, is released at a step of the schedule
+  // below. The second rank's own request for that page is answered 40
+  // cycles later. The fault belongs to a freed context, so the second rank
+  // must write every chunk with its own translation.
+  localparam int FREED_FAULT_STEPS = 10;
+  localparam int FREED_STALE_STEPS = 5;
+
+  // Answer released 0: after the first beat of rank 2, 1: after its
+  // request, 2: after the record of rank 1, 3: with that record held until
+  // the given quarter_clk edge after the answer
+  localparam int FAULT_ANCHOR [FREED_FAULT_STEPS] = '{3, 0, 1, 2, 0, 1, 3, 0, 1, 3};
+  localparam int FAULT_DELAY  [FREED_FAULT_STEPS] = '{0, 0, 0, 0, 1, 1, 1, 2, 4, 2};
+
+  // Invalidation 0: after the last chunk, 1: after the last data AW, 2: after the flag AW
+  localparam int STALE_INVALIDATE [FREED_STALE_STEPS] = '{0, 1, 2, 0, 2};
+  localparam int STALE_DELAY      [FREED_STALE_STEPS] = '{0, 1, 0, 3, 8};
+
+  function automatic int held_request(logic [33:0] page, int except);
+    foreach (requests[i])
+      if (requests[i].held && requests[i].page == page && int'(requests[i].tag) != except) return int'(requests[i].tag);
+    return -1;
+  endfunction
+
+  function automatic bit request_outstanding(int tag);
+    foreach (requests[i]) if (int'(requests[i].tag) == tag) return 1;
+    return 0;
+  endfunction
+
+  function automatic void release_request(int tag, bit fault);
+    foreach (requests[i]) begin
+      if (int'(requests[i].tag) == tag) begin
+        requests[i].held  = 0;
+        requests[i].fault = fault;
+        requests[i].due   = $realtime;
+      end
+    end
+  endfunction
+
+  task automatic wait_held_request(logic [33:0] page, int except, string what, output int tag);
+    int waited;
+    waited = 0;
+    tag = held_request(page, except);
+    while (tag < 0 && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+      tag = held_request(page, except);
+    end
+    if (tag < 0) fail($sformatf("%s: no request for page 0x%09h", what, page));
+  endtask
+
+  task automatic wait_answered(int tag, string what);
+    int waited;
+    waited = 0;
+    while (request_outstanding(tag) && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (request_outstanding(tag)) fail($sformatf("%s: tag %0d not answered", what, tag));
+  endtask
+
+  function automatic logic [33:0] first_page(int op);
+    logic [255:0] line;
+    line = vectors[op_first_line[op]];
+    return line[179:146];
+  endfunction
+
+  task automatic freed_fault(int phase, int anchor, int delay, output byte outcome);
+    int          first;
+    int          second;
+    int          old_tag;
+    int          new_tag;
+    int          waited;
+    logic [33:0] page;
+    logic [31:0] status;
+    logic [63:0] value;
+    string       what;
+    first  = phase_op(phase, 8'hC0 + 8'(2 * phase));
+    second = phase_op(phase, 8'hC1 + 8'(2 * phase));
+    page = first_page(second);
+    what = $sformatf("rank 0x%02h after the freed context of rank 0x%02h", op_rank[second], op_rank[first]);
+    hold_page = page;
+    hold_on = 1;
+    cpl_hold = anchor == 3;
+    start_phase(phase);
+    wait_held_request(page, -1, $sformatf("look-ahead of rank 0x%02h", op_rank[first]), old_tag);
+
+    // the old answer
+    waited = 0;
+    case (anchor)
+      0: while (!mon_progress[op_rank[second]] && waited < 4000) begin @(posedge core_clk); waited++; end
+      1: while (held_request(page, old_tag) < 0 && waited < 4000) begin @(posedge core_clk); waited++; end
+      2: while (!op_done[first] && waited < 4000) begin @(posedge core_clk); waited++; end
+      default: while (!cpl_valid && waited < 4000) begin @(posedge core_clk); waited++; end
+    endcase
+    if (anchor < 3) repeat (delay) @(posedge quarter_ref);
+    else @(posedge quarter_ref);
+    if (anchor >= 2) outcome = "f";
+    else outcome = held_request(page, old_tag) < 0 ? "b" : "a";
+    release_request(old_tag, 1);
+    if (anchor == 3) begin
+      repeat (delay) @(posedge quarter_ref);
+      cpl_hold = 0;
+    end
+    wait_answered(old_tag, what);
+
+    // rank 2's own request, answered 40 cycles later
+    wait_cycles(40);
+    wait_held_request(page, old_tag, what, new_tag);
+    if (new_tag >= 0) release_request(new_tag, 0);
+    hold_on = 0;
+    wait_phase(phase, 20000.0);
+
+    if (op_aw_seen[second] != op_writes[second])
+      fail($sformatf("%s, old answer at step %0d: %0d of %0d writes on AW; it took the fault answer to the freed context's request for page 0x%09h",
+                     what, phase, op_aw_seen[second], op_writes[second], page));
+    reg_read(REG_STATUS, status);
+    if (status[2]) fail($sformatf("%s: XLT_FAULT set by the fault answer to the freed context's request for page 0x%09h", what, page));
+    read_fault_capture(value);
+    if (value[63])
+      fail($sformatf("%s: the fault capture holds rank 0x%02h page 0x%09h from the answer to the freed context's request",
+                     what, value[47:40], {value[33:32], value[31:0]}));
+    if (status[2] || value[63]) reg_write_word(REG_STATUS, 32'h4);
+  endtask
+
+  // The look-ahead of the only rank goes stale at an invalidation, and its
+  // answer comes after the record. The freed context must not send it again.
+  task automatic freed_stale(int phase, int invalidate_at, int delay);
+    int          op;
+    int          old_tag;
+    int          waited;
+    longint      requests_before;
+    longint      requests_answered;
+    logic [33:0] page;
+    logic [31:0] misses_before;
+    logic [31:0] misses_after;
+    string       what;
+    for (op = 0; op < op_count; op++) if (op_phase[op] == phase) break;
+    page = first_page(op) + 34'd1;
+    what = $sformatf("stale look-ahead of freed rank 0x%02h", op_rank[op]);
+    reg_read(REG_MISSES, misses_before);
+    requests_before = xlt_requests;
+    hold_page = page;
+    hold_on = 1;
+    start_phase(phase);
+    wait_held_request(page, -1, what, old_tag);
+
+    // invalidation, then the record
+    waited = 0;
+    case (invalidate_at)
+      0: while (lowest_unsent[op] < op_chunks[op] && waited < 4000) begin @(posedge core_clk); waited++; end
+      1: while (op_aw_seen[op] < op_writes[op] - 1 && waited < 4000) begin @(posedge core_clk); waited++; end
+      default: while (op_aw_seen[op] < op_writes[op] && waited < 4000) begin @(posedge core_clk); waited++; end
+    endcase
+    gen++;
+    reg_write_word(REG_CONTROL, 32'h1);
+    waited = 0;
+    while (!op_done[op] && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!op_done[op]) fail($sformatf("%s: no record", what));
+
+    // the stale answer
+    repeat (delay) @(posedge quarter_ref);
+    release_request(old_tag, 0);
+    wait_answered(old_tag, what);
+    requests_answered = xlt_requests;
+    wait_cycles(200);
+    if (xlt_requests != requests_answered)
+      fail($sformatf("%s: the request for page 0x%09h is sent again after the stale answer (%0d requests within 200 cycles)",
+                     what, page, xlt_requests - requests_answered));
+    hold_on = 0;
+    foreach (requests[i]) if (requests[i].held) release_request(int'(requests[i].tag), 0);
+    wait_phase(phase, 5000.0);
+    wait_invalidated();
+    reg_read(REG_MISSES, misses_after);
+    if (misses_after - misses_before != 32'(requests_answered - requests_before))
+      fail($sformatf("%s: XLT_MISSES rose by %0d, with %0d requests sent up to the stale answer",
+                     what, misses_after - misses_before, requests_answered - requests_before));
+  endtask
+
+  task automatic run_freed_fault();
+    string outcomes;
+    byte   outcome;
+    bit    earlier;
+    bit    later;
+    b_latency_min = 40.0;
+    b_latency_max = 80.0;
+    outcomes = "";
+    earlier = 0;
+    later = 0;
+    expect_fault_capture(-1, 0, "fault capture at the start");
+    for (int step = 0; step < FREED_FAULT_STEPS; step++) begin
+      freed_fault(step, FAULT_ANCHOR[step], FAULT_DELAY[step], outcome);
+      outcomes = {outcomes, $sformatf("%c", outcome)};
+      if (outcome == "b") earlier = 1;
+      if (outcome == "a") later = 1;
+    end
+    $display("freed context fault answers: %s (b: before the next rank's request, a: after it, f: at the record)", outcomes);
+    if (!earlier || !later) fail("the fault answers do not reach both sides of the next rank's request");
+  endtask
+
+  task automatic run_freed_stale();
+    for (int step = 0; step < FREED_STALE_STEPS; step++) freed_stale(step, STALE_INVALIDATE[step], STALE_DELAY[step]);
+  endtask
+
   // CAPTURES
   function automatic int phase_op(int phase, int rank);
     for (int op = 0; op < op_count; op++)
@@ -2492,6 +2776,9 @@
       "contract":    run_contract();
       "random":      run_random();
       "test_mode":   run_test_mode();
+      "power_on":    fail("power_on must be the first test of a run");
+      "freed_fault": run_freed_fault();
+      "freed_stale": run_freed_stale();
       "xlt_fault_drop": run_xlt_fault_drop();
       "capture":     run_capture();
       "capture_core_reset": run_capture_core_reset();
@@ -2505,6 +2792,8 @@
   // Sign-off takes at most twelve runs, so one run may chain tests with '+'
   // (+test=faults+capture). Each test after the first starts after a core
   // reset, with its own vectors and the knobs at their power-on values.
+  // power_on, which must come first, replaces the usual power-on, and the
+  // next test follows it without a core reset.
   initial begin
     string tests[$];
     int    start;
@@ -2522,8 +2811,14 @@
         start = i + 1;
       end
     end
-    load_vectors(vector_file(tests[0]));
-    power_on();
+    if (tests[0] == "power_on") begin
+      tests.delete(0);
+      run_power_on();
+      if (tests.size() > 0) load_vectors(vector_file(tests[0]));
+    end else begin
+      load_vectors(vector_file(tests[0]));
+      power_on();
+    end
     read_config();
     foreach (tests[i]) begin
       if (i > 0) begin
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -91,6 +91,7 @@
   longint checked_core = 0;
   longint checked_mgmt = 0;
   bit     neighbours_ready = 0;   // ready inputs stay low through the idle cycles
+  bit     traffic = 0;            // the first chunk has been sent
 
   function automatic void fail(string message);
     errors++;
@@ -147,13 +148,20 @@
     last_unknown[index] = cycle;
   endfunction
 
+  // Until the first chunk is sent the block has no write, request or record,
+  // so its valid outputs must be known 0 from the moment core_rst_n rises.
   always @(negedge core_clk) begin : core_outputs
     logic [OUTPUTS-1:0] value;
     value = controls();
     if (!core_rst_n) begin
       if ({value[8:4], value[2:0]} !== 8'b0)
         fail($sformatf("ready or valid output not 0 during core reset, cycle %0d: %b", core_cycle, value[8:0]));
-    end else if (core_release >= 0 && core_cycle >= core_release + SETTLE) begin
+    end else if (core_release >= 0 && !traffic
+                 && {value[8], value[6], value[2:1]} !== 4'b0) begin
+      fail($sformatf("valid output not 0 in cycle %0d after core_rst_n rose with div_rst_n: axi_awvalid %b axi_wvalid %b xlt_req_valid %b cpl_valid %b",
+                     core_cycle - core_release, value[1], value[2], value[6], value[8]));
+    end
+    if (core_rst_n && core_release >= 0 && core_cycle >= core_release + SETTLE) begin
       for (int i = 0; i < 9; i++) if ($isunknown(value[i])) note_unknown(i, core_cycle - core_release);
       checked_core++;
     end
@@ -343,15 +351,14 @@
   initial begin
     logic [127:0] descriptor;
 
-    // power-on: div_rst_n and core_rst_n low together, then released in that order
+    // power-on: div_rst_n and core_rst_n low together and released together,
+    // mgmt_rst_n two cycles later
     repeat (12) @(posedge core_clk);
     #(DRIVE);
     div_rst_n = 1;
-    repeat (8) @(posedge core_clk);
-    #(DRIVE);
     core_rst_n = 1;
     core_release = core_cycle;
-    @(posedge mgmt_clk);
+    repeat (2) @(posedge core_clk);
     #(DRIVE);
     mgmt_rst_n = 1;
 
@@ -377,6 +384,7 @@
     dsc_valid   = 1;
     while (dsc_pending) @(posedge core_clk);
     repeat (16) @(posedge core_clk);
+    traffic = 1;
     beats_to_send = 8;
     wait_until("completion records", records, 1);
     if (records > 0 && record !== {30'b0, 2'b00, 17'd1, DESCRIPTOR, RANK})
