// Host write unit with the command and data queues, gearbox, flags and AXI master.
module wbe_hostwr #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         half_clk,
  input  logic         rst,
  input  logic         half_last,
  input  logic         test_en,

  input  logic         wcmd_valid,
  output logic         wcmd_ready,
  input  logic [2:0]   wcmd_ctx,
  input  logic [7:0]   wcmd_rank,
  input  logic [47:0]  wcmd_addr,
  input  logic [1:0]   wcmd_len,
  input  logic         wcmd_small,
  input  logic [2:0]   wcmd_size,
  input  logic         wcmd_flag,
  input  logic [15:0]  wcmd_value,
  input  logic [6:0]   wcmd_dsc,
  input  logic         wcmd_fault,
  input  logic         wcmd_chunk_end,
  input  logic         wcmd_epoch,

  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic [255:0] wdat_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [2:0]   ret_ctx,
  output logic [7:0]   ret_rank,
  output logic [6:0]   ret_dsc,
  output logic         ret_fault,
  output logic         ret_error,
  output logic         ret_flag,
  output logic         ret_chunk_end,

  output logic [1:0]   epoch_busy,
  output logic         ev_burst_out,
  output logic         set_write_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [7:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  typedef struct packed {
    logic [2:0]  ctx;
    logic [7:0]  rank;
    logic [6:0]  dsc;
    logic [47:0] addr;
    logic [1:0]  len;
    logic        narrow;
    logic [2:0]  size;
    logic        fault;
    logic        chunk_end;
    logic        epoch;
  } command_t;

  typedef struct packed {
    logic [2:0]  ctx;
    logic [7:0]  rank;
    logic [6:0]  dsc;
    logic [47:0] addr;
    logic [1:0]  len;
    logic        dropped;
    logic        fault;
    logic        flag;
    logic        chunk_end;
    logic        epoch;
  } record_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [2:0] ctx;
    logic [7:0] rank;
    logic [6:0] dsc;
    logic       fault;
    logic       error;
    logic       flag;
    logic       chunk_end;
    logic       epoch;
  } retire_t;

  // COMMAND INTAKE
  command_t cmd_in;
  command_t queued;
  logic     queued_valid;
  logic     head_load;
  command_t cmd;
  logic     cmd_valid;
  logic     cmd_pop;
  logic     cmd_push;
  logic     flag_load;
  logic     cmd_space;

  assign cmd_in = '{
    ctx:       wcmd_ctx,
    rank:      wcmd_rank,
    dsc:       wcmd_dsc,
    addr:      wcmd_addr,
    len:       wcmd_len,
    narrow:    wcmd_small,
    size:      wcmd_size,
    fault:     wcmd_fault,
    chunk_end: wcmd_chunk_end,
    epoch:     wcmd_epoch
  };

  // A flag never waits for its register, because a context holds no other
  // flag until it is freed.
  assign wcmd_ready = cmd_space;
  assign cmd_push = wcmd_valid && cmd_space && !wcmd_flag;
  assign flag_load = wcmd_valid && cmd_space && wcmd_flag;

  wbe_fifo #(
    .WIDTH ($bits(command_t)),
    .DEPTH (4)
  ) u_cmd_fifo (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .wr_valid (cmd_push),
    .wr_ready (cmd_space),
    .wr_data  (cmd_in),
    .rd_valid (queued_valid),
    .rd_ready (head_load),
    .rd_data  (queued)
  );

  // The head command sits in a register, so its fields steer the wide beat
  // multiplexers straight from flops.
  assign head_load = queued_valid && (!cmd_valid || cmd_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid || cmd_pop) begin
      cmd_valid <= queued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      cmd <= queued;
    end
  end

  // DATA QUEUE
  // Four half-beats, read two at a time by the gearbox.
  logic [255:0] data_entry [4];
  logic [1:0]   data_wr_ptr;
  logic [1:0]   data_rd_ptr;
  logic [2:0]   data_count;
  logic         data_push;
  logic [1:0]   data_pop;
  logic [255:0] data_head0;
  logic [255:0] data_head1;

  assign wdat_ready = (data_count != 3'd4);
  assign data_push = wdat_valid && wdat_ready;
  assign data_head0 = data_entry[data_rd_ptr];
  assign data_head1 = data_entry[data_rd_ptr + 2'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_wr_ptr <= 2'd0;
      data_rd_ptr <= 2'd0;
      data_count <= 3'd0;
    end else begin
      data_wr_ptr <= data_wr_ptr + 2'(data_push);
      data_rd_ptr <= data_rd_ptr + data_pop;
      data_count <= data_count + 3'(data_push) - 3'(data_pop);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_data
    logic         entry_clk;
    logic [255:0] value;

    wbe_icg u_icg (
      .clk     (clk),
      .en      (data_push && (data_wr_ptr == 2'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wdat_data;
    end

    assign data_entry[i] = value;
  end

  // RETIREMENTS FROM THE TRACKER
  // The queue head is registered on the core side before anything counts it,
  // so no path from half_clk runs through the accounting below.
  retire_t ret_head;
  logic    ret_head_valid;
  logic    ret_load;
  retire_t retire;
  logic    retire_valid;
  logic    retire_fire;
  logic    retire_clk;
  logic    cross_en;

  assign cross_en = !half_last;
  assign retire_fire = retire_valid && ret_ready;
  assign ret_load = ret_head_valid && (!retire_valid || retire_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else if (!retire_valid || retire_fire) begin
      retire_valid <= ret_head_valid;
    end
  end

  wbe_icg u_retire_icg (
    .clk     (clk),
    .en      (ret_load),
    .test_en (test_en),
    .gclk    (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire <= ret_head;
  end

  assign ret_valid = retire_valid;
  assign ret_ctx = retire.ctx;
  assign ret_rank = retire.rank;
  assign ret_dsc = retire.dsc;
  assign ret_fault = retire.fault;
  assign ret_error = retire.error;
  assign ret_flag = retire.flag;
  assign ret_chunk_end = retire.chunk_end;
  assign set_write_error = retire_fire && retire.error;

  // CONTEXT ACCOUNTING
  logic [7:0]  flag_valid;
  logic [7:0]  flag_ready;
  logic [7:0]  failed;
  logic [7:0]  out_count [8];
  logic [7:0]  epoch_count [2];
  logic        flag_go;
  logic        flag_pick;
  logic [2:0]  flag_first;
  logic [2:0]  flag_ctx;
  logic        suppress;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic data_in;
    logic data_out;

    assign data_in = cmd_push && (wcmd_ctx == 3'(c));
    assign data_out = retire_fire && !retire.flag && (retire.ctx == 3'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        out_count[c] <= 8'd0;
        failed[c] <= 1'b0;
        flag_valid[c] <= 1'b0;
      end else begin
        out_count[c] <= out_count[c] + 8'(data_in) - 8'(data_out);
        if (flag_go && (flag_ctx == 3'(c))) begin
          failed[c] <= 1'b0;
        end else if ((data_in && wcmd_fault) || (data_out && retire.error)) begin
          failed[c] <= 1'b1;
        end
        if (flag_load && (wcmd_ctx == 3'(c))) begin
          flag_valid[c] <= 1'b1;
        end else if (flag_go && (flag_ctx == 3'(c))) begin
          flag_valid[c] <= 1'b0;
        end
      end
    end

    assign flag_ready[c] = flag_valid[c] && (out_count[c] == 8'd0);
  end

  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic write_in;
    logic write_out;
    logic [7:0] count_next;

    assign write_in = wcmd_valid && cmd_space && (wcmd_epoch == e[0]);
    assign write_out = retire_fire && (retire.epoch == e[0]);
    assign count_next = epoch_count[e] + 8'(write_in) - 8'(write_out);

    always_ff @(posedge clk) begin
      if (rst) begin
        epoch_count[e] <= 8'd0;
        epoch_busy[e] <= 1'b0;
      end else begin
        epoch_count[e] <= count_next;
        epoch_busy[e] <= (count_next != 8'd0);
      end
    end
  end

  // FLAG REGISTERS
  typedef struct packed {
    logic [7:0]  rank;
    logic [6:0]  dsc;
    logic [47:0] addr;
    logic [15:0] value;
    logic        fault;
    logic        epoch;
  } flag_t;

  flag_t flag_in;
  flag_t flag_slot [8];
  flag_t flag;

  assign flag_in = '{
    rank:  wcmd_rank,
    dsc:   wcmd_dsc,
    addr:  wcmd_addr,
    value: wcmd_value,
    fault: wcmd_fault,
    epoch: wcmd_epoch
  };

  for (genvar c = 0; c < 8; c++) begin : g_flag
    logic  slot_clk;
    flag_t value;

    wbe_icg u_icg (
      .clk     (clk),
      .en      (flag_load && (wcmd_ctx == 3'(c))),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= flag_in;
    end

    assign flag_slot[c] = value;
  end

  always_comb begin
    flag_first = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (flag_ready[c]) begin
        flag_first = 3'(c);
      end
    end
  end

  // The pick is registered, with the suppress decision. A context with a
  // waiting flag takes no new writes and has none outstanding, so its failed
  // bit is settled and a pick one cycle old is never wrong, only late.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_pick <= 1'b0;
      flag_ctx <= 3'd0;
      suppress <= 1'b0;
    end else begin
      flag_pick <= (flag_ready != '0);
      flag_ctx <= flag_first;
      suppress <= failed[flag_first] || flag_slot[flag_first].fault;
    end
  end

  assign flag = flag_slot[flag_ctx];

  // ISSUE ENGINE
  // Takes the head command, or a flag whose rank has no write outstanding,
  // and emits its record and beats in the same order. A waiting flag goes
  // before the next command.
  logic    rec_done;
  logic    beats_done;
  logic [1:0] beat_index;
  logic    idle;
  logic    flag_sel;
  logic    rec_ready;
  logic    rec_go;
  logic    beat_ready;
  logic    beat_go;
  logic    last_beat;
  logic    data_ok;
  logic    rec_push;
  logic    beat_push;
  record_t rec_in;
  beat_t   beat_in;
  logic [63:0] small_mask;
  logic [63:0] flag_mask;

  assign idle = !rec_done && !beats_done && (beat_index == 2'd0);
  assign flag_sel = idle && flag_pick && flag_valid[flag_ctx];
  assign flag_go = flag_sel && rec_ready && (suppress || beat_ready);

  assign rec_go = cmd_valid && !rec_done && !flag_sel && rec_ready;
  assign data_ok = cmd.narrow ? (data_count != 3'd0) : (data_count >= 3'd2);
  assign beat_go = cmd_valid && !beats_done && !flag_sel && data_ok && (cmd.fault || beat_ready);
  assign last_beat = cmd.narrow || (beat_index == cmd.len);
  assign cmd_pop = cmd_valid && (rec_done || rec_go) && (beats_done || (beat_go && last_beat));
  assign data_pop = beat_go ? (cmd.narrow ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_done <= 1'b0;
      beats_done <= 1'b0;
      beat_index <= 2'd0;
    end else if (cmd_pop) begin
      rec_done <= 1'b0;
      beats_done <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      if (rec_go) begin
        rec_done <= 1'b1;
      end
      if (beat_go && last_beat) begin
        beats_done <= 1'b1;
      end
      if (beat_go) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // RECORD AND BEAT
  assign rec_push = flag_go || rec_go;
  assign beat_push = (flag_go && !suppress) || (beat_go && !cmd.fault);

  always_comb begin
    if (flag_sel) begin
      rec_in = '{
        ctx:       flag_ctx,
        rank:      flag.rank,
        dsc:       flag.dsc,
        addr:      flag.addr,
        len:       2'd0,
        dropped:   suppress,
        fault:     flag.fault,
        flag:      1'b1,
        chunk_end: 1'b0,
        epoch:     flag.epoch
      };
    end else begin
      rec_in = '{
        ctx:       cmd.ctx,
        rank:      cmd.rank,
        dsc:       cmd.dsc,
        addr:      cmd.addr,
        len:       cmd.narrow ? 2'd0 : cmd.len,
        dropped:   cmd.fault,
        fault:     cmd.fault,
        flag:      1'b0,
        chunk_end: cmd.chunk_end,
        epoch:     cmd.epoch
      };
    end
  end

  always_comb begin
    case (cmd.size)
      3'd0:    small_mask = 64'h0000_0000_0000_000F;
      3'd1:    small_mask = 64'h0000_0000_0000_00FF;
      3'd2:    small_mask = 64'h0000_0000_0000_FFFF;
      default: small_mask = 64'h0000_0000_FFFF_FFFF;
    endcase
  end

  assign flag_mask = 64'hFF << {flag.addr[5:3], 3'b000};

  always_comb begin
    if (flag_sel) begin
      beat_in.data = {8{48'd0, flag.value}};
      beat_in.strb = flag_mask;
      beat_in.last = 1'b1;
    end else if (cmd.narrow) begin
      beat_in.data = {data_head0, data_head0};
      beat_in.strb = small_mask << cmd.addr[5:0];
      beat_in.last = 1'b1;
    end else begin
      beat_in.data = {data_head1, data_head0};
      beat_in.strb = '1;
      beat_in.last = last_beat;
    end
  end

  // CROSSING TO HALF_CLK
  // Core-side pointers move at the edge that starts the last core cycle of a
  // half_clk period, one core period before the half_clk edge that reads them.
  record_t rec_out;
  logic    rec_valid;
  logic    rec_take;
  beat_t   beat_out;
  logic    beat_valid;
  logic    beat_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] rec_level;
  logic [1:0] beat_level;
  /* verilator lint_on UNUSEDSIGNAL */

  wbe_phase_fifo #(
    .WIDTH ($bits(record_t)),
    .DEPTH (2)
  ) u_rec_fifo (
    .test_en  (test_en),
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_phase (cross_en),
    .wr_valid (rec_push),
    .wr_ready (rec_ready),
    .wr_data  (rec_in),
    .wr_level (rec_level),
    .rd_clk   (half_clk),
    .rd_rst   (rst),
    .rd_phase (1'b1),
    .rd_valid (rec_valid),
    .rd_ready (rec_take),
    .rd_data  (rec_out)
  );

  wbe_phase_fifo #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (2)
  ) u_beat_fifo (
    .test_en  (test_en),
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_phase (cross_en),
    .wr_valid (beat_push),
    .wr_ready (beat_ready),
    .wr_data  (beat_in),
    .wr_level (beat_level),
    .rd_clk   (half_clk),
    .rd_rst   (rst),
    .rd_phase (1'b1),
    .rd_valid (beat_valid),
    .rd_ready (beat_take),
    .rd_data  (beat_out)
  );

  // RECORD STAGE
  // Records are registered on half_clk before the tracker and AW logic see
  // them.
  record_t issue;
  logic    issue_valid;
  logic    issue_clk;
  logic    issue_ok;
  logic    alloc_ready;
  logic    issue_go;

  assign rec_take = !issue_valid || issue_go;

  always_ff @(posedge half_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (rec_take) begin
      issue_valid <= rec_valid;
    end
  end

  wbe_icg u_issue_icg (
    .clk     (half_clk),
    .en      (rec_valid && rec_take),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= rec_out;
  end

  // AW CHANNEL
  // A record takes its tracker entry as it moves to the AW register, or to
  // the holding register while the AW register waits for axi_awready, so
  // the allocation never depends on the AW handshake of the same cycle.
  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [1:0]  len;
  } address_t;

  address_t aw_in;
  address_t aw_hold;
  logic     aw_hold_valid;
  logic     aw_hold_clk;
  address_t aw_next;
  logic     aw_push;
  logic     aw_slot;
  logic     aw_load;
  logic     aw_clk;
  logic     aw_done;

  assign aw_in = '{id: issue.rank, addr: issue.addr, len: issue.len};
  assign issue_ok = issue_valid && (issue.dropped || !aw_hold_valid);
  assign issue_go = issue_ok && alloc_ready;
  assign aw_push = issue_go && !issue.dropped;
  assign aw_slot = !axi_awvalid || axi_awready;
  assign aw_load = aw_slot && (aw_hold_valid || aw_push);
  assign aw_next = aw_hold_valid ? aw_hold : aw_in;

  always_ff @(posedge half_clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      aw_hold_valid <= 1'b0;
      aw_done <= 1'b0;
    end else begin
      if (aw_slot) begin
        axi_awvalid <= aw_hold_valid || aw_push;
      end
      aw_hold_valid <= aw_hold_valid ? !aw_slot : (aw_push && !aw_slot);
      aw_done <= axi_awvalid && axi_awready;
    end
  end

  wbe_icg u_aw_hold_icg (
    .clk     (half_clk),
    .en      (aw_push && !aw_slot),
    .test_en (test_en),
    .gclk    (aw_hold_clk)
  );

  always_ff @(posedge aw_hold_clk) begin
    aw_hold <= aw_in;
  end

  wbe_icg u_aw_icg (
    .clk     (half_clk),
    .en      (aw_load),
    .test_en (test_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_awid <= aw_next.id;
    axi_awaddr <= aw_next.addr;
    axi_awlen <= {6'd0, aw_next.len};
  end

  // AW transfers are counted once per half_clk cycle, from a core register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_burst_out <= 1'b0;
    end else begin
      ev_burst_out <= half_last && aw_done;
    end
  end

  // W CHANNEL
  // The beat registers sit behind a clock gate, so the FIFO status from the
  // core side drives one enable instead of 577 of them.
  logic w_slot;
  logic w_load;
  logic w_clk;

  assign w_slot = !axi_wvalid || axi_wready;
  assign w_load = w_slot && beat_valid;
  assign beat_take = w_slot;

  always_ff @(posedge half_clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
    end else if (w_slot) begin
      axi_wvalid <= beat_valid;
    end
  end

  wbe_icg u_w_icg (
    .clk     (half_clk),
    .en      (w_load),
    .test_en (test_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    axi_wdata <= beat_out.data;
    axi_wstrb <= beat_out.strb;
  end

  // WLAST is a control output, so it leaves reset known even before the
  // first beat.
  always_ff @(posedge half_clk) begin
    if (rst) begin
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wlast <= beat_out.last;
    end
  end

  // B CHANNEL
  logic       b_valid;
  logic [7:0] b_id;
  logic       b_error;

  always_ff @(posedge half_clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge half_clk) begin
    b_id <= axi_bid;
    b_error <= (axi_bresp == 2'd2) || (axi_bresp == 2'd3);
  end

  // TRACKER
  localparam int RET_DEPTH = 4;

  retire_t    tracker_ret;
  logic       tracker_ret_valid;
  logic       tracker_ret_room;
  logic [2:0] ret_level;

  // The tracker writes a retirement one cycle after it picks it, so it picks
  // only while the queue has room for that one and the one still pending.
  assign tracker_ret_room = (ret_level + 3'(tracker_ret_valid)) < 3'(RET_DEPTH);

  wbe_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (half_clk),
    .rst             (rst),
    .test_en         (test_en),
    .alloc_valid     (issue_ok),
    .alloc_ready     (alloc_ready),
    .alloc_ctx       (issue.ctx),
    .alloc_rank      (issue.rank),
    .alloc_dsc       (issue.dsc),
    .alloc_dropped   (issue.dropped),
    .alloc_fault     (issue.fault),
    .alloc_flag      (issue.flag),
    .alloc_chunk_end (issue.chunk_end),
    .alloc_epoch     (issue.epoch),
    .resp_valid      (b_valid),
    .resp_id         (b_id),
    .resp_error      (b_error),
    .ret_ready       (tracker_ret_room),
    .ret_valid       (tracker_ret_valid),
    .ret_ctx         (tracker_ret.ctx),
    .ret_rank        (tracker_ret.rank),
    .ret_dsc         (tracker_ret.dsc),
    .ret_fault       (tracker_ret.fault),
    .ret_error       (tracker_ret.error),
    .ret_flag        (tracker_ret.flag),
    .ret_chunk_end   (tracker_ret.chunk_end),
    .ret_epoch       (tracker_ret.epoch)
  );

  // RETIREMENTS TO THE CORE
  // Room is reserved when the tracker picks, so the write side never waits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic ret_fifo_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  wbe_phase_fifo #(
    .WIDTH ($bits(retire_t)),
    .DEPTH (RET_DEPTH)
  ) u_ret_fifo (
    .test_en  (test_en),
    .wr_clk   (half_clk),
    .wr_rst   (rst),
    .wr_phase (1'b1),
    .wr_valid (tracker_ret_valid),
    .wr_ready (ret_fifo_ready),
    .wr_data  (tracker_ret),
    .wr_level (ret_level),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_phase (cross_en),
    .rd_valid (ret_head_valid),
    .rd_ready (!retire_valid || retire_fire),
    .rd_data  (ret_head)
  );

endmodule
