module scad_wbe_tb;

  localparam int  LINES      = 16384;
  localparam int  MAX_OPS    = 256;
  localparam int  MAX_PHASES = 16;
  localparam real DRIVE      = 0.1;   // ns after an edge at which the bench drives

  localparam logic [15:0] REG_ID          = 16'h00;
  localparam logic [15:0] REG_CONFIG      = 16'h04;
  localparam logic [15:0] REG_CONTROL     = 16'h08;
  localparam logic [15:0] REG_STATUS      = 16'h0C;
  localparam logic [15:0] REG_CHUNKS_IN   = 16'h10;
  localparam logic [15:0] REG_BURSTS_OUT  = 16'h14;
  localparam logic [15:0] REG_COMPLETIONS = 16'h18;
  localparam logic [15:0] REG_LOOKUPS     = 16'h1C;
  localparam logic [15:0] REG_MISSES      = 16'h20;
  localparam logic [15:0] REG_MGMT_STATUS = 16'h24;

  // CLOCKS AND RESETS
  real         period_ns;
  real         high_ns;
  real         low_ns;
  logic        core_clk    = 0;
  logic        mgmt_clk    = 0;
  logic        reg_clk;                // clock of the register host
  logic        half_ref    = 0;
  logic        quarter_ref = 0;
  logic        div_rst_n   = 0;
  logic        core_rst_n  = 0;
  logic        mgmt_rst_n  = 0;
  logic        test_mode   = 0;
  logic        scan_en     = 0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;
  int          divider_edge = -1;   // core edges since div_rst_n was first sampled 1
  longint      core_cycle   = 0;
  bit          half_edge;
  bit          quarter_edge;

  // WEST
  logic         chk_valid = 0;
  logic         chk_ready;
  logic [255:0] chk_data  = '0;
  logic [47:0]  chk_tag   = '0;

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
  logic [7:0]   axi_bid     = '0;
  logic [1:0]   axi_bresp   = '0;

  // NORTH
  logic         dsc_valid     = 0;
  logic         dsc_ready;
  logic [6:0]   dsc_index     = '0;
  logic [127:0] dsc_data      = '0;
  logic         xlt_req_valid;
  logic         xlt_req_ready = 0;
  logic [63:0]  xlt_req_data;
  logic         xlt_rsp_valid = 0;
  logic         xlt_rsp_ready;
  logic [63:0]  xlt_rsp_data  = '0;
  logic         cpl_valid;
  logic         cpl_ready     = 0;
  logic [63:0]  cpl_data;

  // SOUTH
  logic         reg_req   = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  scad_wbe dut (.*);

  // In test mode the register port runs on core_clk and mgmt_clk stays low.
  assign reg_clk = test_mode ? core_clk : mgmt_clk;

  // RUN STATE
  string  test_name;
  int     seed;
  int     errors       = 0;
  bit     checks_on    = 0;
  longint core_release = 0;   // core_cycle at the last core reset release
  int     tracker_entries = 96;
  bit     verbose = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= 8) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // PAYLOAD AND MAPPING
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] chunk_word(int op, int index, int word);
    logic [31:0] key;
    key = {op[9:0], index[15:0], word[5:0]};
    return mix32(key ^ 32'h9e3779b9);
  endfunction

  function automatic logic [7:0] chunk_byte(int op, int index, int offset);
    logic [31:0] word;
    word = chunk_word(op, index, offset >> 2);
    return word[8 * (offset & 3) +: 8];
  endfunction

  function automatic logic [35:0] host_page(logic [33:0] page, int gen);
    logic [71:0] product;
    logic [71:0] salt;
    product = {38'b0, page} * 72'h9E3779B97;
    salt = 72'(gen) * 72'h5A5A5A5A5;
    return product[35:0] ^ salt[35:0];
  endfunction

  // Payloads are random while their valid is low, so that the block is
  // seen to ignore them.
  function automatic logic [511:0] junk();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // VECTORS
  logic [255:0] vectors [0:LINES-1];
  int           op_count    = 0;
  int           phase_count = 0;
  int           dsc_count   = 0;

  int           op_phase       [MAX_OPS];
  int           op_rank        [MAX_OPS];
  int           op_dsc         [MAX_OPS];
  int           op_chunks      [MAX_OPS];
  bit           op_flexible    [MAX_OPS];
  bit           op_exempt      [MAX_OPS];
  bit           op_flag_sent   [MAX_OPS];
  bit           op_mismatch    [MAX_OPS];
  int           op_mismatch_chunk [MAX_OPS];
  int           op_mismatch_dsc   [MAX_OPS];
  logic [63:0]  op_record      [MAX_OPS];
  int           op_first_line  [MAX_OPS];
  int           op_lines       [MAX_OPS];
  int           op_writes      [MAX_OPS];

  int           op_next_line   [MAX_OPS];   // next AW line of the op
  int           op_aw_seen     [MAX_OPS];
  int           op_b_seen      [MAX_OPS];
  int           op_beats_seen  [MAX_OPS];
  bit           op_active      [MAX_OPS];
  bit           op_done        [MAX_OPS];
  bit           op_killed      [MAX_OPS];

  int           phase_gen        [MAX_PHASES];
  int           phase_max_active [MAX_PHASES];
  bit           phase_in_order   [MAX_PHASES];
  bit           phase_check      [MAX_PHASES];
  int           phase_misses     [MAX_PHASES];
  int           phase_chunks     [MAX_PHASES];

  int           dsc_phase [256];
  int           dsc_slot  [256];
  logic [127:0] dsc_word  [256];

  bit           fault_page [logic [33:0]];

  task automatic load_vectors(string file);
    logic [255:0] line;
    int           kind;
    int           op;
    bit           ended = 0;
    for (int i = 0; i < LINES; i++) vectors[i] = '0;
    $readmemh(file, vectors);
    for (int i = 0; i < LINES && !ended; i++) begin
      line = vectors[i];
      kind = int'(line[255:252]);
      case (kind)
        1: begin
          dsc_phase[dsc_count] = int'(line[247:240]);
          dsc_slot[dsc_count]  = int'(line[134:128]);
          dsc_word[dsc_count]  = line[127:0];
          dsc_count++;
        end
        2: begin
          op = int'(line[239:224]);
          if (op != op_count) fail($sformatf("vector line %0d: op %0d out of order", i, op));
          op_phase[op]          = int'(line[247:240]);
          op_rank[op]           = int'(line[223:216]);
          op_dsc[op]            = int'(line[215:209]);
          op_chunks[op]         = int'(line[208:192]);
          op_flexible[op]       = line[176];
          op_exempt[op]         = line[177];
          op_flag_sent[op]      = line[178];
          op_mismatch[op]       = line[152];
          op_mismatch_dsc[op]   = int'(line[159:153]);
          op_mismatch_chunk[op] = int'(line[175:160]);
          op_record[op]         = line[127:64];
          op_lines[op]          = int'(line[31:16]);
          op_writes[op]         = int'(line[15:0]);
          op_first_line[op]     = i + 1;
          op_next_line[op]      = i + 1;
          op_count++;
        end
        3: ;
        4: fault_page[line[33:0]] = 1;
        5: begin
          phase_gen[phase_count]        = int'(line[239:232]);
          phase_max_active[phase_count] = int'(line[231:228]);
          phase_in_order[phase_count]   = line[227];
          phase_check[phase_count]      = line[226];
          phase_misses[phase_count]     = int'(line[191:160]);
          phase_chunks[phase_count]     = int'(line[159:128]);
          phase_count++;
        end
        15: ended = 1;
        default: begin
          fail($sformatf("vector line %0d of %s has type %0d", i, file, kind));
          ended = 1;
        end
      endcase
    end
    if (!ended || op_count == 0) fail($sformatf("vectors %s missing or without END", file));
  endtask

  // Expected lanes of one W beat line: chunk bytes for data, the flag word for a flag.
  function automatic logic [511:0] expected_data(logic [255:0] line);
    logic [511:0] data;
    int           op;
    int           index;
    int           offset;
    int           mask;
    logic [63:0]  flag_word;
    data      = '0;
    op        = int'(line[251:236]);
    index     = int'(line[145:130]);
    offset    = int'(line[129:122]);
    mask      = int'(line[121:116]);
    flag_word = {48'b0, line[115:100]};
    for (int lane = 0; lane < 64; lane++) begin
      if (line[lane]) begin
        if (line[234]) data[8 * lane +: 8] = flag_word[8 * (lane % 8) +: 8];
        else data[8 * lane +: 8] = chunk_byte(op, index, offset + (lane & mask));
      end
    end
    return data;
  endfunction

  // KNOBS
  int  max_active    = 8;
  bit  in_order      = 0;
  int  idle_percent  = 0;
  bit  sender_pause  = 0;
  int  awready_percent = 100;
  int  wready_percent  = 100;
  bit  slave_hold    = 0;
  bit  stall_mid_burst = 0;
  bit  stalled       = 0;
  real b_latency_min = 200.0;
  real b_latency_max = 200.0;
  real xlt_latency_min = 80.0;
  real xlt_latency_max = 80.0;
  bit  xlt_random_order = 0;
  bit  xlt_hold      = 0;
  int  xlt_hold_until = 0;       // hold responses until this many are outstanding
  int  xlt_burst      = 0;       // hold responses until this many are due, then send them back to back
  bit  xlt_bursting   = 0;
  real xlt_hold_deadline = 0.0;
  int  xlt_ready_percent = 100;
  int  cpl_ready_percent = 100;
  bit  cpl_hold      = 0;
  int  gen           = 0;        // translation generation given to new requests
  int  gen_low       = 0;        // oldest generation a flexible write may use

  // WEST SENDER
  int  pending_ops[$];
  int  active_ops[$];
  bit  rank_busy   [256];
  int  rank_op     [256];
  bit  dsc_pending [128];
  int  lowest_unsent [MAX_OPS];
  bit  chunk_sent [int];
  int  send_op    = -1;
  int  send_index = 0;
  int  send_beat  = 0;

  function automatic int chunk_key(int op, int index);
    return op * 65536 + index;
  endfunction

  function automatic bit op_ready(int op);
    if (rank_busy[op_rank[op]] || dsc_pending[op_dsc[op]]) return 0;
    if (op_mismatch[op] && dsc_pending[op_mismatch_dsc[op]]) return 0;
    return 1;
  endfunction

  function automatic void activate_ops();
    int i;
    i = 0;
    while (i < pending_ops.size() && active_ops.size() < max_active) begin
      int op;
      op = pending_ops[i];
      if (op_ready(op)) begin
        pending_ops.delete(i);
        active_ops.push_back(op);
        op_active[op] = 1;
        rank_busy[op_rank[op]] = 1;
        rank_op[op_rank[op]] = op;
        lowest_unsent[op] = 0;
      end else if (in_order) begin
        break;
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void pick_chunk();
    int candidates_op[$];
    int candidates_index[$];
    int pick;
    for (int i = 0; i < active_ops.size(); i++) begin
      int op;
      int last;
      op = active_ops[i];
      last = lowest_unsent[op] + 7;
      if (last > op_chunks[op] - 1) last = op_chunks[op] - 1;
      for (int index = lowest_unsent[op]; index <= last; index++) begin
        if (!chunk_sent.exists(chunk_key(op, index))) begin
          candidates_op.push_back(op);
          candidates_index.push_back(index);
          if (in_order) break;
        end
      end
      if (in_order && candidates_op.size() > 0) break;
    end
    if (candidates_op.size() == 0) return;
    pick = in_order ? 0 : $urandom_range(candidates_op.size() - 1);
    send_op    = candidates_op[pick];
    send_index = candidates_index[pick];
    send_beat  = 0;
  endfunction

  function automatic void drive_chunk_beat();
    int dsc;
    dsc = op_dsc[send_op];
    if (op_mismatch[send_op] && send_index == op_mismatch_chunk[send_op]) dsc = op_mismatch_dsc[send_op];
    chk_tag = {16'b0, send_index == op_chunks[send_op] - 1, send_index[15:0], dsc[6:0], op_rank[send_op][7:0]};
    for (int k = 0; k < 8; k++) chk_data[32 * k +: 32] = chunk_word(send_op, send_index, 8 * send_beat + k);
  endfunction

  always @(posedge core_clk) begin : west_sender
    bit accepted;
    accepted = chk_valid && chk_ready;
    #(DRIVE);
    if (!core_rst_n) begin
      chk_valid = 0;
      send_op = -1;
    end else begin
      if (accepted) begin
        send_beat++;
        if (send_beat == 8) begin
          chunk_sent[chunk_key(send_op, send_index)] = 1;
          while (lowest_unsent[send_op] < op_chunks[send_op]
                 && chunk_sent.exists(chunk_key(send_op, lowest_unsent[send_op])))
            lowest_unsent[send_op]++;
          send_op = -1;
        end
      end
      for (int i = active_ops.size() - 1; i >= 0; i--)
        if (op_done[active_ops[i]] || op_killed[active_ops[i]]) active_ops.delete(i);
      activate_ops();
      if (chk_valid && !accepted) begin
        chk_valid = 1;
      end else begin
        if (send_op < 0 && !sender_pause) pick_chunk();
        chk_valid = send_op >= 0 && ($urandom_range(99) >= idle_percent);
        if (chk_valid) begin
          drive_chunk_beat();
        end else begin
          chk_data = junk();
          chk_tag  = 48'(junk());
        end
      end
    end
  end

  // WEST CONTRACT MONITOR
  bit     mon_progress [256];
  int     mon_in_progress = 0;
  int     mon_lowest  [256];
  int     mon_epoch   [256];
  int     mon_dsc     [256];
  bit     mon_sent    [longint];
  bit     exempt_rank [256];
  int     mon_beat = 0;
  logic [47:0] mon_tag;
  longint chunks_accepted = 0;   // since the last core reset
  int     slots_taken = 0;       // first beats since the bench last cleared it
  longint last_first_beat_cycle;
  longint beats_total = 0;
  longint beats_at_last_first = 0;

  function automatic longint sent_key(int rank, int index);
    return (longint'(mon_epoch[rank]) << 32) | (longint'(rank) << 16) | longint'(index);
  endfunction

  always @(posedge core_clk) begin : west_monitor
    int rank;
    int index;
    int dsc;
    if (!core_rst_n) begin
      if (checks_on && chk_ready !== 1'b0) fail("chk_ready is not 0 during core reset");
    end else if (chk_valid && chk_ready) begin
      if (mon_beat == 0) begin
        mon_tag = chk_tag;
        rank  = int'(chk_tag[7:0]);
        dsc   = int'(chk_tag[14:8]);
        index = int'(chk_tag[30:15]);
        if (!mon_progress[rank]) begin
          mon_progress[rank] = 1;
          mon_in_progress++;
          mon_epoch[rank]++;
          mon_lowest[rank] = 0;
          mon_dsc[rank] = dsc;
          if (mon_in_progress > 8 && !exempt_rank[rank])
            fail($sformatf("sender breaks contract rule 1: %0d ranks in progress", mon_in_progress));
        end else if (dsc != mon_dsc[rank] && !exempt_rank[rank]) begin
          fail($sformatf("sender breaks contract rule 5: rank %0d changes descriptor", rank));
        end
        if (mon_sent.exists(sent_key(rank, index)))
          fail($sformatf("sender breaks contract rule 3 or 4: rank %0d chunk %0d sent twice", rank, index));
        if (index >= mon_lowest[rank] + 8)
          fail($sformatf("sender breaks contract rule 2: rank %0d chunk %0d with %0d unsent", rank, index, mon_lowest[rank]));
        slots_taken++;
        last_first_beat_cycle = core_cycle;
        beats_at_last_first = beats_total + 1;
      end else if (chk_tag != mon_tag) begin
        fail("chunk tag changes within a chunk");
      end
      beats_total++;
      mon_beat++;
      if (mon_beat == 8) begin
        rank  = int'(mon_tag[7:0]);
        index = int'(mon_tag[30:15]);
        mon_sent[sent_key(rank, index)] = 1;
        while (mon_sent.exists(sent_key(rank, mon_lowest[rank]))) mon_lowest[rank]++;
        mon_beat = 0;
        chunks_accepted++;
      end
    end
  end

  // EAST SLAVE AND SCOREBOARD
  typedef struct {
    int id;
    int op;
    int line;
    real due;
    int bresp;
    longint seq;
    int gen;
  } response_t;

  typedef struct {
    int op;
    int line;
    int length;
    int seen;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } beat_t;

  response_t responses[$];
  burst_t    bursts[$];
  beat_t     early_beats[$];
  longint    aw_seq        = 0;
  longint    w_bursts_done = 0;
  longint    aw_transfers  = 0;   // since the last core reset
  int        w_in_burst    = 0;
  bit        bvalid_next   = 0;
  int        b_pick;
  longint    figure_first  = -1;
  longint    figure_last   = -1;
  int        figure_op     = -1;
  int        figure_from   = 0;
  int        figure_to     = 0;
  longint    any_w_first   = -1;
  longint    any_w_last    = -1;
  int        finish_order[$];     // ops in the order of their last B
  int        records_overtaking = 0;

  function automatic string write_text(int op, int line);
    logic [255:0] l;
    l = vectors[line];
    return $sformatf("op %0d rank %0d %s chunk %0d awaddr 0x%012h awlen %0d", op, op_rank[op],
                     l[234] ? "flag" : "data", int'(l[145:130]), l[227:180], int'(l[229:228]));
  endfunction

  // A write that races an invalidation may use any mapping from gen_low up.
  // gen_low rises only once INVALIDATE_BUSY has read 0.
  function automatic int match_gen(int op, logic [255:0] line, logic [47:0] addr);
    if (!op_flexible[op]) return (addr == line[227:180]) ? -1 : -2;
    if (addr[11:0] != line[191:180]) return -2;
    for (int g = gen_low; g <= gen; g++)
      if (addr[47:12] == host_page(line[179:146], g)) return g;
    return -2;
  endfunction

  function automatic void check_aw(logic [7:0] id, logic [47:0] addr, logic [7:0] len);
    int           op;
    int           line;
    int           matched;
    logic [255:0] l;
    response_t    response;
    op = rank_op[id];
    if (op < 0 || !op_active[op]) begin
      fail($sformatf("AW with id %0d addr 0x%012h and no rank in progress", id, addr));
      return;
    end
    line = op_next_line[op];
    if (line >= op_first_line[op] + op_lines[op]) begin
      fail($sformatf("AW beyond the expected writes of op %0d rank %0d: addr 0x%012h len %0d", op, id, addr, len));
      return;
    end
    l = vectors[line];
    matched = match_gen(op, l, addr);
    if (matched == -2 || len != 8'(l[229:228]))
      fail($sformatf("AW mismatch, got addr 0x%012h len %0d, expected %s", addr, len, write_text(op, line)));
    if (l[234] && op_b_seen[op] != op_aw_seen[op])
      fail($sformatf("flag AW of op %0d before all data responses (%0d of %0d)", op, op_b_seen[op], op_aw_seen[op]));
    op_next_line[op] = line + int'(l[229:228]) + 1;
    op_aw_seen[op]++;
    bursts.push_back('{op: op, line: line, length: int'(l[229:228]), seen: 0});
    response.id    = int'(id);
    response.op    = op;
    response.line  = line;
    response.due   = $realtime + b_latency_min + (b_latency_max - b_latency_min) * ($urandom_range(1000) / 1000.0);
    response.bresp = int'(l[233:232]);
    response.seq   = aw_seq;
    response.gen   = matched;
    responses.push_back(response);
    aw_seq++;
    if (responses.size() > tracker_entries)
      fail($sformatf("%0d writes outstanding, TRACKER_ENTRIES is %0d", responses.size(), tracker_entries));
  endfunction

  function automatic void match_beats();
    while (bursts.size() > 0 && early_beats.size() > 0) begin
      beat_t        beat;
      logic [255:0] l;
      logic [511:0] expected;
      logic [511:0] mask;
      int           op;
      int           line;
      beat = early_beats.pop_front();
      op   = bursts[0].op;
      line = bursts[0].line + bursts[0].seen;
      l    = vectors[line];
      expected = expected_data(l);
      for (int lane = 0; lane < 64; lane++) mask[8 * lane +: 8] = {8{l[lane]}};
      if (beat.strb != l[63:0])
        fail($sformatf("W strobes 0x%016h, expected 0x%016h, beat %0d of %s", beat.strb, l[63:0], bursts[0].seen, write_text(op, bursts[0].line)));
      else if ((beat.data & mask) != expected)
        fail($sformatf("W data 0x%0128h, expected 0x%0128h under strobes, beat %0d of %s", beat.data & mask, expected, bursts[0].seen, write_text(op, bursts[0].line)));
      if (beat.last != (bursts[0].seen == bursts[0].length))
        fail($sformatf("W beat %0d has wlast %0d, %s", bursts[0].seen, beat.last, write_text(op, bursts[0].line)));
      op_beats_seen[op]++;
      if (!l[234] && op == figure_op && int'(l[145:130]) >= figure_from && int'(l[145:130]) <= figure_to) begin
        if (figure_first < 0) figure_first = core_cycle;
        figure_last = core_cycle;
      end
      bursts[0].seen++;
      if (bursts[0].seen > bursts[0].length) begin
        void'(bursts.pop_front());
        w_bursts_done++;
      end
    end
  endfunction

  function automatic void choose_response();
    int eligible[$];
    bit seen_id [256] = '{default: 0};
    for (int i = 0; i < responses.size(); i++) begin
      if (!seen_id[responses[i].id]) begin
        seen_id[responses[i].id] = 1;
        if (responses[i].due <= $realtime && responses[i].seq < w_bursts_done) eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) return;
    b_pick = eligible[$urandom_range(eligible.size() - 1)];
    bvalid_next = 1;
  endfunction

  function automatic void response_done();
    int op;
    op = responses[b_pick].op;
    op_b_seen[op]++;
    if (op_b_seen[op] == op_writes[op]) finish_order.push_back(op);
    responses.delete(b_pick);
  endfunction

  bit           aw_waiting = 0;
  bit           w_waiting  = 0;
  logic [63:0]  aw_last_payload;
  logic [576:0] w_last_payload;

  always @(posedge half_ref) begin : east_slave
    bit           aw_fire;
    bit           w_fire;
    bit           b_fire;
    logic [7:0]   awid;
    logic [47:0]  awaddr;
    logic [7:0]   awlen;
    beat_t        beat;
    aw_fire = axi_awvalid && axi_awready;
    w_fire  = axi_wvalid && axi_wready;
    b_fire  = axi_bvalid && axi_bready;
    awid    = axi_awid;
    awaddr  = axi_awaddr;
    awlen   = axi_awlen;
    beat.data = axi_wdata;
    beat.strb = axi_wstrb;
    beat.last = axi_wlast;

    // protocol: payload held while valid waits
    if (core_rst_n && checks_on) begin
      if (aw_waiting && (!axi_awvalid || {awid, awaddr, awlen} != aw_last_payload))
        fail("AW payload or valid changed before awready");
      if (w_waiting && (!axi_wvalid || {beat.data, beat.strb, beat.last} != w_last_payload))
        fail("W payload or valid changed before wready");
      if (core_cycle - core_release > 16 && axi_bready !== 1'b1)
        fail("axi_bready is low out of reset");
    end
    aw_waiting = core_rst_n && axi_awvalid && !axi_awready;
    w_waiting  = core_rst_n && axi_wvalid && !axi_wready;
    aw_last_payload = {awid, awaddr, awlen};
    w_last_payload  = {beat.data, beat.strb, beat.last};

    #(DRIVE);
    if (!core_rst_n) begin
      axi_awready = 0;
      axi_wready  = 0;
      axi_bvalid  = 0;
      bvalid_next = 0;
    end else begin
      if (aw_fire) begin
        aw_transfers++;
        if (verbose) $display("%0.3f AW id %0d addr 0x%012h len %0d", $realtime, awid, awaddr, awlen);
        if (awlen > 3) fail($sformatf("awlen %0d above 3", awlen));
        if (((awaddr & ~48'h3F) >> 12) != (((awaddr & ~48'h3F) + 48'(64 * (awlen + 1)) - 1) >> 12))
          fail($sformatf("burst at 0x%012h len %0d crosses a 4 KB page", awaddr, awlen));
        check_aw(awid, awaddr, awlen);
      end
      if (w_fire) begin
        if (any_w_first < 0) any_w_first = core_cycle;
        any_w_last = core_cycle;
        w_in_burst = beat.last ? 0 : w_in_burst + 1;
        if (w_in_burst > 3) fail("W burst longer than four beats without wlast");
        early_beats.push_back(beat);
      end
      match_beats();
      if (b_fire) begin
        if (verbose) $display("%0.3f B id %0d resp %0d", $realtime, axi_bid, axi_bresp);
        response_done();
        bvalid_next = 0;
      end
      if (!bvalid_next) choose_response();
      axi_bvalid = bvalid_next;
      if (bvalid_next) begin
        axi_bid   = 8'(responses[b_pick].id);
        axi_bresp = 2'(responses[b_pick].bresp);
      end else begin
        axi_bid   = 8'(junk());
        axi_bresp = 2'(junk());
      end
      if (slave_hold) begin
        axi_awready = 0;
        axi_wready  = 0;
      end else if (stall_mid_burst && (stalled || w_in_burst >= 2)) begin
        stalled     = 1;
        axi_awready = 0;
        axi_wready  = 0;
      end else begin
        axi_awready = $urandom_range(99) < awready_percent;
        axi_wready  = $urandom_range(99) < wready_percent;
      end
    end
  end

  // NORTH: TRANSLATION SERVICE
  typedef struct {
    logic [33:0] page;
    logic [3:0]  tag;
    real         due;
    int          gen;
  } request_t;

  request_t requests[$];
  longint   xlt_requests = 0;
  bit       xlt_rsp_next = 0;
  int       rsp_pick;

  always @(posedge quarter_ref) begin : translation_service
    bit          req_fire;
    bit          rsp_fire;
    logic [63:0] data;
    req_fire = xlt_req_valid && xlt_req_ready;
    rsp_fire = xlt_rsp_valid && xlt_rsp_ready;
    data     = xlt_req_data;
    #(DRIVE);
    if (!core_rst_n) begin
      xlt_req_ready = 0;
      xlt_rsp_valid = 0;
      xlt_rsp_next  = 0;
    end else begin
      if (rsp_fire) begin
        if (verbose) $display("%0.3f XRSP 0x%016h", $realtime, xlt_rsp_data);
        requests.delete(rsp_pick);
        xlt_rsp_next = 0;
      end
      if (req_fire) begin
        request_t request;
        if (data[63:38] != 0) fail($sformatf("xlt_req_data 0x%016h has reserved bits set", data));
        foreach (requests[i])
          if (requests[i].tag == data[37:34])
            fail($sformatf("translation tag %0d reused while outstanding", data[37:34]));
        if (verbose) $display("%0.3f XREQ page 0x%09h tag %0d", $realtime, data[33:0], data[37:34]);
        request.page = data[33:0];
        request.tag  = data[37:34];
        request.due  = $realtime + xlt_latency_min + (xlt_latency_max - xlt_latency_min) * ($urandom_range(1000) / 1000.0);
        request.gen  = gen;
        requests.push_back(request);
        xlt_requests++;
        if (requests.size() > 16) fail("more than 16 translation requests outstanding");
      end
      if (requests.size() >= xlt_hold_until || $realtime > xlt_hold_deadline) xlt_hold_until = 0;
      if (!xlt_rsp_next && !xlt_hold && xlt_hold_until == 0) begin
        int ready[$];
        ready.delete();
        foreach (requests[i]) if (requests[i].due <= $realtime) ready.push_back(i);
        if (ready.size() == 0) xlt_bursting = 0;
        else if (ready.size() >= xlt_burst || ready.size() == requests.size()) xlt_bursting = 1;
        if (xlt_bursting) begin
          rsp_pick = xlt_random_order ? ready[$urandom_range(ready.size() - 1)] : ready[0];
          xlt_rsp_next = 1;
        end
      end
      xlt_rsp_valid = xlt_rsp_next;
      if (!xlt_rsp_next) xlt_rsp_data = 64'(junk());
      if (xlt_rsp_next) begin
        logic [33:0] page;
        page = requests[rsp_pick].page;
        if (fault_page.exists(page))
          xlt_rsp_data = {23'b0, 1'b1, requests[rsp_pick].tag, 36'hF_DEAD_BEEF ^ {2'b0, page}};
        else
          xlt_rsp_data = {23'b0, 1'b0, requests[rsp_pick].tag, host_page(page, requests[rsp_pick].gen)};
      end
      xlt_req_ready = $urandom_range(99) < xlt_ready_percent;
    end
  end

  // NORTH: DESCRIPTOR WRITER
  int dsc_queue[$];   // entries of the descriptor list

  always @(posedge quarter_ref) begin : descriptor_writer
    bit fire;
    fire = dsc_valid && dsc_ready;
    #(DRIVE);
    if (!core_rst_n) begin
      dsc_valid = 0;
    end else begin
      if (fire) dsc_pending[dsc_slot[dsc_queue.pop_front()]] = 0;
      dsc_valid = dsc_queue.size() > 0;
      if (dsc_valid) begin
        dsc_index = 7'(dsc_slot[dsc_queue[0]]);
        dsc_data  = dsc_word[dsc_queue[0]];
      end else begin
        dsc_index = 7'(junk());
        dsc_data  = 128'(junk());
      end
    end
  end

  // NORTH: COMPLETION RECEIVER
  longint records = 0;   // since the last core reset
  bit     cpl_waiting = 0;
  logic [63:0] cpl_last;

  function automatic void check_record(logic [63:0] data);
    int rank;
    int op;
    rank = int'(data[7:0]);
    op = rank_op[rank];
    if (op < 0 || !op_active[op]) begin
      fail($sformatf("completion record 0x%016h for rank %0d with no rank in progress", data, rank));
      return;
    end
    if (data != op_record[op])
      fail($sformatf("completion record 0x%016h, expected 0x%016h (op %0d rank %0d)", data, op_record[op], op, rank));
    if (op_next_line[op] != op_first_line[op] + op_lines[op])
      fail($sformatf("completion record of op %0d rank %0d before its writes: AW %0d of %0d", op, rank, op_aw_seen[op], op_writes[op]));
    else if (op_beats_seen[op] != op_lines[op] || op_b_seen[op] != op_writes[op])
      fail($sformatf("completion record of op %0d rank %0d with %0d of %0d beats and %0d of %0d responses",
                     op, rank, op_beats_seen[op], op_lines[op], op_b_seen[op], op_writes[op]));
    for (int i = 0; i < finish_order.size(); i++) begin
      if (finish_order[i] == op) begin
        if (i > 0) records_overtaking++;
        finish_order.delete(i);
        break;
      end
    end
    op_done[op] = 1;
    op_active[op] = 0;
    rank_busy[rank] = 0;
    rank_op[rank] = -1;
    if (mon_progress[rank]) begin
      if (mon_lowest[rank] != int'(data[31:15]))
        fail($sformatf("rank %0d completed with %0d chunks at West", rank, mon_lowest[rank]));
      mon_progress[rank] = 0;
      mon_in_progress--;
    end
  endfunction

  always @(posedge quarter_ref) begin : completion_receiver
    bit          fire;
    logic [63:0] data;
    fire = cpl_valid && cpl_ready;
    data = cpl_data;
    if (core_rst_n && checks_on && cpl_waiting && (!cpl_valid || data != cpl_last))
      fail("cpl payload or valid changed before cpl_ready");
    cpl_waiting = core_rst_n && cpl_valid && !cpl_ready;
    cpl_last = data;
    #(DRIVE);
    if (!core_rst_n) begin
      cpl_ready = 0;
    end else begin
      if (fire) begin
        if (verbose) $display("%0.3f CPL 0x%016h", $realtime, data);
        records++;
        check_record(data);
      end
      cpl_ready = !cpl_hold && ($urandom_range(99) < cpl_ready_percent);
    end
  end

  // NORTH REQUEST PAYLOAD
  bit          xreq_waiting = 0;
  logic [63:0] xreq_last;

  always @(posedge quarter_ref) begin : request_monitor
    if (core_rst_n && checks_on && xreq_waiting && (!xlt_req_valid || xlt_req_data != xreq_last))
      fail("xlt_req payload or valid changed before xlt_req_ready");
    xreq_waiting = core_rst_n && xlt_req_valid && !xlt_req_ready;
    xreq_last = xlt_req_data;
  end

  // DIVIDER PHASE
  // East outputs may change only in a core cycle that starts at a reference
  // half_clk edge, North outputs only after a quarter_clk edge.
  logic [643:0] east_now;
  logic [643:0] east_prev;
  logic [131:0] north_now;
  logic [131:0] north_prev;
  bit           prev_half     = 0;
  bit           prev_quarter  = 0;
  bit           reset_in_cycle = 1;

  always @(negedge core_rst_n) reset_in_cycle = 1;

  always @(posedge core_clk) begin : divider_phase
    east_now  = {axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready};
    north_now = {dsc_ready, xlt_req_valid, xlt_req_data, xlt_rsp_ready, cpl_valid, cpl_data};
    if (checks_on && !reset_in_cycle && core_rst_n) begin
      if (east_now != east_prev && !prev_half)
        fail($sformatf("East output changed after core edge %0d, which is not a half_clk edge", core_cycle - 1));
      if (north_now != north_prev && !prev_quarter)
        fail($sformatf("North output changed after core edge %0d, which is not a quarter_clk edge", core_cycle - 1));
    end
    east_prev      = east_now;
    north_prev     = north_now;
    prev_half      = half_edge;
    prev_quarter   = quarter_edge;
    reset_in_cycle = !core_rst_n;
  end

  // OUTPUT TIMING
  // Half and quarter edges are core edges, so every West, East and North
  // output settles just after a core_clk rising edge and then holds until the
  // next one. In test mode the register port is held to the same rule.
  bit output_reset = 1;

  always @(negedge core_rst_n or negedge mgmt_rst_n) output_reset = 1;

  function automatic logic [825:0] launched_outputs();
    logic [32:0] south;
    logic [15:0] scan;
    south = test_mode ? {reg_ack, reg_rdata} : 33'b0;

    // Outside test mode a scan chain of the management domain ends on a
    // mgmt_clk register, so scan_out is held to core edges in test mode only.
    scan = test_mode ? scan_out : 16'b0;
    return {chk_ready, scan, south,
            axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
            dsc_ready, xlt_req_valid, xlt_req_data, xlt_rsp_ready, cpl_valid, cpl_data};
  endfunction

  function automatic string moved_ports(logic [825:0] settled, logic [825:0] later);
    string text;
    logic [825:0] moved;
    moved = settled ^ later;
    text = "";
    if (moved[825:809] != 0) text = {text, ", West or scan"};
    if (moved[808:776] != 0) text = {text, ", South"};
    if (moved[775:132] != 0) text = {text, ", East"};
    if (moved[131:0] != 0) text = {text, ", North"};
    return text.substr(2, text.len() - 1);
  endfunction

  always @(posedge core_clk) begin : output_timing
    logic [825:0] settled;
    #0.05;
    settled = launched_outputs();
    output_reset = !core_rst_n || !mgmt_rst_n;
    #(period_ns - 0.1);
    if (checks_on && !output_reset && launched_outputs() !== settled)
      fail($sformatf("%s outputs changed between core_clk edges (edge %0d)",
                     moved_ports(settled, launched_outputs()), core_cycle));
  end

  // RESET OUTPUTS
  task automatic check_core_outputs_low(string when);
    if ({chk_ready, axi_awvalid, axi_wvalid, axi_bready, dsc_ready, xlt_req_valid, xlt_rsp_ready, cpl_valid} !== 8'b0)
      fail($sformatf("ready or valid output high %s: chk_ready %b awvalid %b wvalid %b bready %b dsc_ready %b xlt_req_valid %b xlt_rsp_ready %b cpl_valid %b",
                     when, chk_ready, axi_awvalid, axi_wvalid, axi_bready, dsc_ready, xlt_req_valid, xlt_rsp_ready, cpl_valid));
  endtask

  always @(posedge core_clk) if (checks_on && !core_rst_n) check_core_outputs_low("during core reset");
  always @(posedge reg_clk) if (checks_on && !mgmt_rst_n && reg_ack !== 1'b0) fail("reg_ack high during mgmt reset");

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      if (div_rst_n) divider_edge++;
      else divider_edge = -1;
      half_edge    = divider_edge >= 0 && (test_mode || divider_edge % 2 == 0);
      quarter_edge = divider_edge >= 0 && (test_mode || divider_edge % 4 == 0);
      core_cycle++;
      core_clk = 1;
      if (divider_edge < 0) begin
        half_ref    = 0;
        quarter_ref = 0;
      end else if (test_mode) begin
        half_ref    = 1;
        quarter_ref = 1;
      end else begin
        half_ref = half_edge;
        if (divider_edge % 4 == 0) quarter_ref = 1;
        else if (divider_edge % 4 == 2) quarter_ref = 0;
      end
      #(high_ns);
      core_clk = 0;
      if (test_mode) begin
        half_ref    = 0;
        quarter_ref = 0;
      end
    end
  end

  // mgmt_clk starts off the core grid, since the two are asynchronous
  initial begin
    #1.37;
    while (!test_mode) begin
      mgmt_clk = 1;
      #2.5;
      mgmt_clk = 0;
      #2.5;
    end
  end

  // REGISTER PORT
  bit reg_busy = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit abandoned);
    int waited;
    abandoned = 0;
    rdata = '0;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1;
    @(posedge reg_clk);
    #(DRIVE);
    reg_req   = 1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    waited = 0;
    while (!abandoned) begin
      @(posedge reg_clk);
      if (!mgmt_rst_n) abandoned = 1;
      else if (reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
        abandoned = 1;
      end
    end
    rdata = reg_rdata;
    #(DRIVE);
    reg_req   = 0;
    reg_write = 1'(junk());
    reg_addr  = 16'(junk());
    reg_wdata = 32'(junk());
    waited = 0;
    while (!abandoned && reg_ack) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stays high after 0x%02h", address));
        abandoned = 1;
      end
    end
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit abandoned;
    reg_access(0, address, '0, data, abandoned);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          abandoned;
    reg_access(1, address, data, unused, abandoned);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic invalidate();
    gen++;
    if (verbose) $display("%0.3f INVALIDATE with %0d writes outstanding", $realtime, responses.size());
    reg_write_word(REG_CONTROL, 32'h1);
    wait_invalidated();
  endtask

  task automatic wait_invalidated();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[8] && polls < 400);
    if (verbose) $display("%0.3f INVALIDATE_BUSY low after %0d reads", $realtime, polls);
    if (status[8]) fail("INVALIDATE_BUSY does not fall");
    foreach (responses[i])
      if (responses[i].gen >= 0 && responses[i].gen < gen)
        fail($sformatf("INVALIDATE_BUSY fell with a write of the old mapping outstanding: %s",
                       write_text(responses[i].op, responses[i].line)));
    gen_low = gen;
  endtask

  // PHASES
  task automatic start_phase(int phase);
    gen        = phase_gen[phase];
    gen_low    = gen;
    max_active = phase_max_active[phase];
    in_order   = phase_in_order[phase];
    for (int i = 0; i < dsc_count; i++) begin
      if (dsc_phase[i] == phase) begin
        dsc_pending[dsc_slot[i]] = 1;
        dsc_queue.push_back(i);
      end
    end
    for (int op = 0; op < op_count; op++) begin
      if (op_phase[op] == phase) begin
        pending_ops.push_back(op);
        exempt_rank[op_rank[op]] = op_exempt[op];
      end
    end
  endtask

  task automatic wait_phase(int phase, real timeout_ns);
    real start;
    bit  finished;
    start = $realtime;
    do begin
      @(posedge core_clk);
      finished = 1;
      for (int op = 0; op < op_count; op++)
        if (op_phase[op] == phase && !op_done[op] && !op_killed[op]) finished = 0;
    end while (!finished && $realtime - start < timeout_ns);
    if (!finished) begin
      for (int op = 0; op < op_count; op++)
        if (op_phase[op] == phase && !op_done[op] && !op_killed[op])
          fail($sformatf("phase %0d: op %0d rank %0d unfinished: %0d of %0d chunks sent, AW %0d of %0d, beats %0d of %0d, responses %0d",
                         phase, op, op_rank[op], lowest_unsent[op], op_chunks[op], op_aw_seen[op], op_writes[op],
                         op_beats_seen[op], op_lines[op], op_b_seen[op]));
    end
  endtask

  task automatic run_phase(int phase, real timeout_ns);
    start_phase(phase);
    wait_phase(phase, timeout_ns);
  endtask

  task automatic check_misses(int phase, logic [31:0] misses_before);
    logic [31:0] misses_after;
    reg_read(REG_MISSES, misses_after);
    if (phase_check[phase] && misses_after - misses_before != phase_misses[phase])
      fail($sformatf("phase %0d: XLT_MISSES rose by %0d, expected %0d", phase, misses_after - misses_before, phase_misses[phase]));
  endtask

  task automatic wait_writes(longint count);
    longint start;
    int     waited;
    start = aw_transfers;
    waited = 0;
    while (aw_transfers - start < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_staging_full(int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 32 && waited < limit) begin
      @(posedge core_clk);
      low = (chk_valid && !chk_ready) ? low + 1 : 0;
      waited++;
    end
    if (low < 32) fail($sformatf("West still accepts after %0d cycles with East stalled", limit));
  endtask

  // Core reset of the block and of its West, East and North neighbours. How
  // far a rank in progress got depends on timing, so such ranks are checked
  // up to the reset and then dropped, and must give no record.
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    chk_valid     = 0;
    axi_awready   = 0;
    axi_wready    = 0;
    axi_bvalid    = 0;
    dsc_valid     = 0;
    xlt_req_ready = 0;
    xlt_rsp_valid = 0;
    cpl_ready     = 0;
    foreach (pending_ops[i]) op_killed[pending_ops[i]] = 1;
    pending_ops.delete();
    foreach (active_ops[i]) if (!op_done[active_ops[i]]) op_killed[active_ops[i]] = 1;
    active_ops.delete();
    for (int rank = 0; rank < 256; rank++) begin
      rank_busy[rank] = 0;
      rank_op[rank] = -1;
      mon_progress[rank] = 0;
    end
    for (int i = 0; i < 128; i++) dsc_pending[i] = 0;
    dsc_queue.delete();
    send_op = -1;
    mon_in_progress = 0;
    mon_beat = 0;
    responses.delete();
    bursts.delete();
    early_beats.delete();
    finish_order.delete();
    requests.delete();
    aw_seq = 0;
    w_bursts_done = 0;
    w_in_burst = 0;
    bvalid_next = 0;
    xlt_rsp_next = 0;
    stall_mid_burst = 0;
    stalled = 0;
    #0.05;
    check_core_outputs_low("just after core_rst_n fell");
    repeat (cycles) @(posedge core_clk);
    do @(posedge core_clk); while (!quarter_edge);
    #0.05;
    chunks_accepted = 0;
    aw_transfers = 0;
    records = 0;
    xlt_requests = 0;
    core_release = core_cycle;
    core_rst_n = 1;
  endtask

  task automatic power_on();
    repeat (12) @(posedge core_clk);
    #0.4;
    div_rst_n = 1;
    repeat (5) @(posedge core_clk);
    #0.2;
    mgmt_rst_n = 1;
    do @(posedge core_clk); while (!quarter_edge);
    #0.05;
    core_release = core_cycle;
    core_rst_n = 1;
    checks_on = 1;
  endtask

  task automatic read_config();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data != 32'h57424501) fail($sformatf("ID reads 0x%08h", data));
    reg_read(REG_CONFIG, data);
    if (data[15:8] != 8 || data[23:16] != 64 || data[7:0] < 32 || data[7:0] > 96)
      fail($sformatf("CONFIG reads 0x%08h", data));
    else tracker_entries = int'(data[7:0]);
  endtask

  task automatic random_traffic();
    idle_percent      = 15;
    awready_percent   = 70;
    wready_percent    = 75;
    b_latency_min     = 20.0;
    b_latency_max     = 300.0;
    xlt_latency_min   = 20.0;
    xlt_latency_max   = 150.0;
    xlt_random_order  = 1;
    xlt_ready_percent = 70;
    cpl_ready_percent = 60;
  endtask

  // RUNS
  task automatic run_workload();
    real figure;
    figure_op   = 0;
    figure_from = 16;
    figure_to   = op_chunks[0] - 17;
    slave_hold  = 1;
    start_phase(0);
    wait_staging_full(6000);
    slave_hold = 0;
    wait_phase(0, 20000.0);
    if (op_done[0]) begin
      figure = real'(figure_last - figure_first) / real'(figure_to - figure_from + 1);
      $display("FIGURE cycles_per_chunk %0.3f", figure);
    end
  endtask

  task automatic run_interleaved();
    real figure;
    slave_hold = 1;
    start_phase(0);
    wait_staging_full(6000);
    slave_hold = 0;
    wait_phase(0, 20000.0);
    if (errors == 0) begin
      figure = real'(any_w_last - any_w_first) / real'(phase_chunks[0]);
      $display("FIGURE interleaved_cycles_per_chunk %0.3f", figure);
    end
  endtask

  task automatic run_strided();
    random_traffic();
    cpl_ready_percent = 100;
    b_latency_max = 120.0;
    xlt_latency_max = 80.0;
    run_phase(0, 20000.0);

    // Context 0 restarts while release is busy on context 1. The sender idles
    // half of its cycles, so that the new ranks start at any phase of the picks.
    awready_percent = 100;
    wready_percent  = 100;
    idle_percent    = 50;
    run_phase(1, 20000.0);
  endtask

  task automatic run_xlate();
    logic [31:0] misses_before;
    longint      requests_before;
    int          waited;

    // aligned ranks spread over the sets
    reg_read(REG_MISSES, misses_before);
    run_phase(0, 10000.0);
    check_misses(0, misses_before);

    // fill beside three valid ways, then hits
    for (int phase = 1; phase <= 3; phase++) begin
      if (phase == 1) begin
        gen = phase_gen[1] - 1;
        invalidate();
      end
      reg_read(REG_MISSES, misses_before);
      run_phase(phase, 5000.0);
      check_misses(phase, misses_before);
    end

    // overlapping misses into a set that holds an old mapping
    core_reset(20);
    reg_read(REG_MISSES, misses_before);
    xlt_hold_until = 4;
    xlt_hold_deadline = $realtime + 1000.0;
    run_phase(4, 5000.0);
    check_misses(4, misses_before);
    reg_read(REG_MISSES, misses_before);
    run_phase(5, 5000.0);
    check_misses(5, misses_before);

    // invalidation between request and response
    reg_read(REG_MISSES, misses_before);
    requests_before = xlt_requests;
    xlt_hold = 1;
    start_phase(6);
    waited = 0;
    while (requests.size() < 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (requests.size() < 2) fail("the page and its following page are not both requested");
    gen++;
    reg_write_word(REG_CONTROL, 32'h1);
    xlt_hold = 0;
    wait_phase(6, 5000.0);
    if (xlt_requests - requests_before != 4)
      fail($sformatf("%0d translation requests around the invalidation, expected 4", xlt_requests - requests_before));
    check_misses(6, misses_before);
    wait_invalidated();

    // invalidation while contexts hold pages
    b_latency_min = 300.0;
    b_latency_max = 500.0;
    start_phase(7);
    wait_writes(40);
    invalidate();
    wait_phase(7, 20000.0);
  endtask

  task automatic run_faults();
    int finished;
    random_traffic();
    b_latency_max = 150.0;
    run_phase(0, 20000.0);
    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "faults and write errors");
    reg_write_word(REG_STATUS, 32'h4);
    expect_reg(REG_STATUS, 32'h10F, 32'h008, "XLT_FAULT cleared alone");
    reg_write_word(REG_STATUS, 32'h8);
    expect_reg(REG_STATUS, 32'h10F, 32'h000, "WRITE_ERROR cleared");

    // dropped writes of three ranks retire between the responses of a fourth
    awready_percent = 100;
    wready_percent  = 100;
    b_latency_min   = 300.0;
    b_latency_max   = 500.0;
    run_phase(1, 20000.0);
    expect_reg(REG_STATUS, 32'h10F, 32'h004, "XLT_FAULT after the dropped writes");
    reg_write_word(REG_STATUS, 32'h4);

    // records held back while the ranks finish
    b_latency_min = 200.0;
    b_latency_max = 600.0;
    cpl_hold = 1;
    records_overtaking = 0;
    start_phase(2);
    #3000;
    finished = 0;
    for (int op = 0; op < op_count; op++)
      if (op_phase[op] == 2 && !op_done[op] && lowest_unsent[op] == op_chunks[op]
          && op_aw_seen[op] == op_writes[op] && op_b_seen[op] == op_writes[op])
        finished++;
    if (finished < 4) fail($sformatf("only %0d ranks finished while cpl_ready was held low", finished));
    cpl_hold = 0;
    wait_phase(2, 20000.0);
    $display("held records: %0d ranks finished during the hold, %0d records overtook a rank that finished earlier",
             finished, records_overtaking);
    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "faults and write errors of the held ranks");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int          waited;
    int          stalled_cycles;
    awready_percent = 80;
    wready_percent  = 80;
    b_latency_min   = 100.0;
    b_latency_max   = 250.0;
    start_phase(0);
    wait_writes(12);
    stall_mid_burst = 1;
    stalled_cycles = 0;
    waited = 0;
    while (stalled_cycles < 20 && waited < 20000) begin
      @(posedge core_clk);
      stalled_cycles = (stalled && axi_wvalid && axi_awvalid) ? stalled_cycles + 1 : 0;
      waited++;
    end
    if (stalled_cycles < 20) fail("no AW and W stall in the middle of a burst before the reset");
    awready_percent = 100;
    wready_percent  = 100;
    core_reset(24);

    // traffic from the first cycle after the release
    start_phase(1);
    fork
      reg_read(REG_CHUNKS_IN, data);
    join_none
    wait_phase(1, 20000.0);
    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'(chunks_accepted), "CHUNKS_IN after the reset");
    expect_reg(REG_BURSTS_OUT, 32'hFFFFFFFF, 32'(aw_transfers), "BURSTS_OUT after the reset");
    expect_reg(REG_COMPLETIONS, 32'hFFFFFFFF, 32'(records), "COMPLETIONS after the reset");
    expect_reg(REG_STATUS, 32'h10F, 32'h0, "STATUS after the reset");
  endtask

  task automatic mgmt_reset_during(bit after_ack);
    logic [31:0] data;
    bit          abandoned;
    fork
      reg_access(0, REG_CHUNKS_IN, '0, data, abandoned);
    join_none
    @(posedge reg_clk);
    if (after_ack) begin
      while (!reg_ack) @(posedge reg_clk);
    end else begin
      @(posedge reg_clk);
      @(posedge reg_clk);
    end
    #1.1;
    mgmt_rst_n = 0;
    reg_req = 0;
    #0.05;
    if (reg_ack !== 1'b0) fail("reg_ack still high just after mgmt_rst_n fell");
    while (reg_busy) @(posedge reg_clk);
    repeat (4) @(posedge reg_clk);
    #1.6;
    mgmt_rst_n = 1;
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "first access after the mgmt reset");
  endtask

  task automatic run_mgmt_reset();
    logic [31:0] data;
    awready_percent = 85;
    wready_percent  = 85;

    // core access during a core reset sets a management sticky bit
    core_rst_n = 0;
    wait_cycles(4);
    reg_read(REG_CHUNKS_IN, data);
    core_reset(1);
    expect_reg(REG_MGMT_STATUS, 32'h1, 32'h1, "CORE_ACCESS_ERROR before the mgmt reset");

    start_phase(0);
    while (chunks_accepted < 40) @(posedge core_clk);
    mgmt_reset_during(0);
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h0, "MGMT_STATUS after the mgmt reset");
    while (chunks_accepted < 120) @(posedge core_clk);
    mgmt_reset_during(1);
    wait_phase(0, 20000.0);
    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'(chunks_accepted), "CHUNKS_IN across the mgmt resets");
    expect_reg(REG_COMPLETIONS, 32'hFFFFFFFF, 32'(records), "COMPLETIONS across the mgmt resets");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] lookups;
    logic [31:0] misses;
    random_traffic();
    b_latency_max = 100.0;

    // map
    expect_reg(REG_ID | 16'h3, 32'hFFFFFFFF, 32'h57424501, "ID with address bits 1:0 set");
    reg_write_word(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "ID after a write");
    expect_reg(REG_CONTROL, 32'h1, 32'h0, "CONTROL");
    expect_reg(16'h40, 32'hFFFFFFFF, 32'h0, "unmapped 0x40");
    reg_write_word(16'h40, 32'hFFFFFFFF);
    expect_reg(16'h40, 32'hFFFFFFFF, 32'h0, "unmapped 0x40 after a write");
    expect_reg(REG_STATUS, 32'h10F, 32'h0, "STATUS after power-on");
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h0, "MGMT_STATUS after power-on");

    // counters and sticky bits
    run_phase(0, 20000.0);
    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'(phase_chunks[0]), "CHUNKS_IN");
    expect_reg(REG_BURSTS_OUT, 32'hFFFFFFFF, 32'(aw_transfers), "BURSTS_OUT");
    expect_reg(REG_COMPLETIONS, 32'hFFFFFFFF, 32'(op_count), "COMPLETIONS");
    reg_read(REG_LOOKUPS, lookups);
    reg_read(REG_MISSES, misses);
    if (misses != 32'(xlt_requests) || lookups < misses)
      fail($sformatf("XLT_LOOKUPS %0d, XLT_MISSES %0d after %0d requests", lookups, misses, xlt_requests));
    expect_reg(REG_STATUS, 32'h10F, 32'h00C, "STATUS after a fault and an error");
    reg_write_word(REG_STATUS, 32'h8);
    expect_reg(REG_STATUS, 32'h10F, 32'h004, "STATUS after clearing WRITE_ERROR");

    // core access during core reset
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    wait_cycles(2);
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h2, "CORE_IN_RESET");
    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN during core reset");
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h3, "CORE_ACCESS_ERROR after a read");
    reg_write_word(REG_MGMT_STATUS, 32'h1);
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h2, "CORE_ACCESS_ERROR cleared");
    reg_write_word(REG_CONTROL, 32'h1);
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h3, "CORE_ACCESS_ERROR after a write");
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h57424501, "ID during core reset");
    core_reset(2);
    wait_cycles(16);
    expect_reg(REG_STATUS, 32'h10F, 32'h0, "STATUS after core reset");
    expect_reg(REG_CHUNKS_IN, 32'hFFFFFFFF, 32'h0, "CHUNKS_IN after core reset");
    expect_reg(REG_BURSTS_OUT, 32'hFFFFFFFF, 32'h0, "BURSTS_OUT after core reset");
    expect_reg(REG_COMPLETIONS, 32'hFFFFFFFF, 32'h0, "COMPLETIONS after core reset");
    expect_reg(REG_LOOKUPS, 32'hFFFFFFFF, 32'h0, "XLT_LOOKUPS after core reset");
    expect_reg(REG_MISSES, 32'hFFFFFFFF, 32'h0, "XLT_MISSES after core reset");
    expect_reg(REG_MGMT_STATUS, 32'h3, 32'h1, "MGMT_STATUS after core reset");
  endtask

  task automatic run_contract();
    int     waited;
    longint full_cycle;
    int     beats_after;
    int     taken;

    // chk_ready falls within 4 cycles of the beat that takes the last slot
    xlt_hold = 1;
    slots_taken = 0;
    start_phase(0);
    waited = 0;
    while (slots_taken < 64 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (slots_taken < 64) begin
      fail($sformatf("staging took %0d chunks with translations held back", slots_taken));
    end else begin
      full_cycle = last_first_beat_cycle;
      repeat (200) begin
        @(posedge core_clk);
        if (core_cycle > full_cycle + 4 && chk_ready)
          fail($sformatf("chk_ready high %0d cycles after the 64th slot was taken", core_cycle - full_cycle));
      end
      beats_after = int'(beats_total - beats_at_last_first);
      taken = slots_taken;
      if (taken != 64) fail($sformatf("a chunk started with all 64 slots taken (%0d slots)", taken));
      if (beats_after > 4) fail($sformatf("%0d beats accepted after the 64th slot was taken", beats_after));
    end
    xlt_hold = 0;
    wait_phase(0, 20000.0);

    // descriptor mismatch
    run_phase(1, 5000.0);
    expect_reg(REG_STATUS, 32'h10F, 32'h001, "DESC_MISMATCH");
    reg_write_word(REG_STATUS, 32'h1);

    // context overflow
    cpl_hold = 1;
    slots_taken = 0;
    start_phase(2);
    waited = 0;
    while (slots_taken < 16 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(100);
    begin
      logic [31:0] status;
      int          polls;
      longint      beats;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[1] && polls < 100);
      if (!status[1]) fail("CONTEXT_OVERFLOW not set with a ninth rank waiting");
      beats = beats_total;
      wait_cycles(200);
      if (beats_total != beats) fail("West accepted beats while all contexts are in use");
    end
    cpl_hold = 0;
    wait_phase(2, 10000.0);
    expect_reg(REG_STATUS, 32'h10F, 32'h002, "CONTEXT_OVERFLOW");
  endtask

  // Translations come back in bursts, which queue at the North boundary
  // because the divided domains run at the core rate.
  task automatic run_test_mode();
    random_traffic();
    xlt_burst       = 12;
    xlt_latency_min = 10.0;
    xlt_latency_max = 60.0;
    b_latency_max   = 150.0;
    run_phase(0, 20000.0);
    expect_reg(REG_STATUS, 32'h10F, 32'h004, "STATUS in test mode");
  endtask

  task automatic run_random();
    random_traffic();

    // long latencies fill the tracker and the translation tags
    if (seed == 2) begin
      b_latency_min   = 300.0;
      b_latency_max   = 1500.0;
      xlt_latency_max = 600.0;
    end
    for (int phase = 0; phase < 2; phase++) run_phase(phase, 40000.0);

    // two invalidations in mid-traffic, so that writes of both epochs are in flight
    start_phase(2);
    wait_writes(30);
    invalidate();
    wait_writes(30);
    invalidate();
    wait_phase(2, 40000.0);
  endtask

  task automatic finish_run();
    wait_cycles(400);
    for (int op = 0; op < op_count; op++)
      if (!op_done[op] && !op_killed[op]) fail($sformatf("op %0d rank %0d never completed", op, op_rank[op]));
    if (bursts.size() != 0 || early_beats.size() != 0)
      fail($sformatf("%0d bursts without data and %0d beats without a burst at the end", bursts.size(), early_beats.size()));
    if (responses.size() != 0) fail($sformatf("%0d writes without a response at the end", responses.size()));
    if (requests.size() != 0) fail($sformatf("%0d translation requests unanswered at the end", requests.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog: the run did not end within 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Every variable starts from a known value, since gate-level runs fill
  // uninitialised ones at random.
  function automatic void clear_state();
    for (int op = 0; op < MAX_OPS; op++) begin
      op_next_line[op]  = 0;
      op_aw_seen[op]    = 0;
      op_b_seen[op]     = 0;
      op_beats_seen[op] = 0;
      op_active[op]     = 0;
      op_done[op]       = 0;
      op_killed[op]     = 0;
      lowest_unsent[op] = 0;
      op_mismatch[op]   = 0;
    end
    for (int rank = 0; rank < 256; rank++) begin
      rank_busy[rank]    = 0;
      rank_op[rank]      = -1;
      mon_progress[rank] = 0;
      mon_lowest[rank]   = 0;
      mon_epoch[rank]    = 0;
      mon_dsc[rank]      = 0;
      exempt_rank[rank]  = 0;
    end
    for (int i = 0; i < 128; i++) dsc_pending[i] = 0;
    chunk_sent.delete();
    mon_sent.delete();
    fault_page.delete();
    pending_ops.delete();
    active_ops.delete();
    dsc_queue.delete();
    responses.delete();
    bursts.delete();
    early_beats.delete();
    finish_order.delete();
    requests.delete();
    east_prev  = '0;
    north_prev = '0;
    last_first_beat_cycle = 0;
    b_pick   = 0;
    rsp_pick = 0;
    mon_tag  = '0;
    aw_last_payload = '0;
    w_last_payload  = '0;
    cpl_last  = '0;
    xreq_last = '0;
  endfunction

  // MAIN
  initial begin
    string file;
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    test_mode = test_name == "test_mode";
    void'($urandom(seed));
    file = test_name == "random" ? $sformatf("tests/cases/random_%0d.hex", seed)
                                 : {"tests/cases/", test_name, ".hex"};
    load_vectors(file);
    power_on();
    read_config();
    case (test_name)
      "workload":    run_workload();
      "interleaved": run_interleaved();
      "strided":     run_strided();
      "xlate":       run_xlate();
      "faults":      run_faults();
      "core_reset":  run_core_reset();
      "mgmt_reset":  run_mgmt_reset();
      "regs":        run_regs();
      "contract":    run_contract();
      "random":      run_random();
      "test_mode":   run_test_mode();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
