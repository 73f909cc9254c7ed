// Register port on mgmt_clk and the core register group behind it.
module wbe_regs #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_open,        // core_clk, high while the core runs
  input  logic        core_rst_mgmt_n,  // mgmt_clk, core_rst_n synchronized

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // Address bits [1:0] and write data above bit 3 are not used by any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  input  logic        ev_chunk_in,
  input  logic        ev_burst_out,
  input  logic        ev_completion,
  input  logic        ev_xlt_lookup,
  input  logic        ev_xlt_miss,
  input  logic        set_desc_mismatch,
  input  logic        set_ctx_overflow,
  input  logic        set_xlt_fault,
  input  logic        set_write_error,
  output logic        inval_start,
  input  logic        inval_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5742_4501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd64, 8'd8, 8'(TRACKER_ENTRIES)};

  localparam logic [13:0] ADDR_ID          = 14'h00;
  localparam logic [13:0] ADDR_CONFIG      = 14'h01;
  localparam logic [13:0] ADDR_CONTROL     = 14'h02;
  localparam logic [13:0] ADDR_STATUS      = 14'h03;
  localparam logic [13:0] ADDR_CHUNKS_IN   = 14'h04;
  localparam logic [13:0] ADDR_BURSTS_OUT  = 14'h05;
  localparam logic [13:0] ADDR_COMPLETIONS = 14'h06;
  localparam logic [13:0] ADDR_LOOKUPS     = 14'h07;
  localparam logic [13:0] ADDR_MISSES      = 14'h08;
  localparam logic [13:0] ADDR_MGMT_STATUS = 14'h09;

  // MGMT PORT REGISTERS
  logic        req_in;
  logic        write_in;
  logic [13:0] addr_in;
  logic [3:0]  wdata_in;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr[15:2];
    wdata_in <= reg_wdata[3:0];
  end

  // CROSSING SIGNALS
  // The held request fields and the core's answer stay stable while the
  // request or acknowledge that guards them is high.
  logic        core_req;        // mgmt_clk, held with hold_*
  logic        hold_write;
  logic [3:0]  hold_index;
  logic [3:0]  hold_wdata;
  logic        core_ack;        // core_clk, held with answer_*
  logic        answer_error;
  logic [31:0] answer_data;
  logic        core_ack_sync;
  logic        core_open_sync;
  logic        core_alive;
  logic        core_req_sync;

  wbe_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  wbe_sync u_alive_sync (
    .clk (mgmt_clk),
    .d   (core_open),
    .q   (core_open_sync)
  );

  assign core_alive = core_open_sync && core_rst_mgmt_n;

  wbe_sync u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (core_req_sync)
  );

  // MGMT ACCESS
  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    ACKED
  } state_t;

  state_t state;
  logic   access_error;
  logic   is_core;
  logic   is_mgmt;
  logic [31:0] mgmt_value;

  assign is_core = (addr_in >= ADDR_CONTROL) && (addr_in <= ADDR_MISSES);
  assign is_mgmt = !is_core;

  always_comb begin
    case (addr_in)
      ADDR_ID:          mgmt_value = ID_VALUE;
      ADDR_CONFIG:      mgmt_value = CONFIG_VALUE;
      ADDR_MGMT_STATUS: mgmt_value = {30'd0, !core_alive, access_error};
      default:          mgmt_value = 32'd0;
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      core_req <= 1'b0;
      access_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_in && is_mgmt) begin
            reg_ack <= 1'b1;
            state <= ACKED;
            if (write_in && (addr_in == ADDR_MGMT_STATUS) && wdata_in[0]) begin
              access_error <= 1'b0;
            end
          end else if (req_in && !core_alive) begin
            reg_ack <= 1'b1;
            access_error <= 1'b1;
            state <= ACKED;
          end else if (req_in && !core_ack_sync) begin
            core_req <= 1'b1;
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_ack_sync || !core_alive) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKED;
            if (!core_ack_sync || answer_error) begin
              access_error <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (state == IDLE && req_in) begin
      if (is_mgmt) begin
        reg_rdata <= mgmt_value;
      end else begin
        reg_rdata <= 32'd0;
      end
    end else if (state == CORE_WAIT && core_ack_sync && !answer_error) begin
      reg_rdata <= answer_data;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (state == IDLE && req_in && is_core && core_alive && !core_ack_sync) begin
      hold_write <= write_in;
      hold_index <= addr_in[3:0];
      hold_wdata <= wdata_in;
    end
  end

  // CORE ACCESS
  // A request still high when the core leaves reset was raised before the
  // reset, so it is answered with an error and has no effect.
  logic armed;
  logic core_access;

  assign core_access = core_req_sync && !core_ack && armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
      answer_error <= 1'b0;
      armed <= 1'b0;
    end else if (!core_req_sync) begin
      core_ack <= 1'b0;
      armed <= 1'b1;
    end else if (!core_ack) begin
      core_ack <= 1'b1;
      answer_error <= !armed;
    end
  end

  // CORE REGISTERS
  logic [31:0] chunks_in;
  logic [31:0] bursts_out;
  logic [31:0] completions;
  logic [31:0] lookups;
  logic [31:0] misses;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [31:0] core_value;

  assign status_set = {set_write_error, set_xlt_fault, set_ctx_overflow, set_desc_mismatch};
  assign status_clear = (core_access && hold_write && (hold_index == ADDR_STATUS[3:0])) ? hold_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunks_in <= 32'd0;
      bursts_out <= 32'd0;
      completions <= 32'd0;
      lookups <= 32'd0;
      misses <= 32'd0;
      status <= 4'd0;
      inval_start <= 1'b0;
    end else begin
      chunks_in <= chunks_in + 32'(ev_chunk_in);
      bursts_out <= bursts_out + 32'(ev_burst_out);
      completions <= completions + 32'(ev_completion);
      lookups <= lookups + 32'(ev_xlt_lookup);
      misses <= misses + 32'(ev_xlt_miss);
      status <= (status & ~status_clear) | status_set;
      inval_start <= core_access && hold_write && (hold_index == ADDR_CONTROL[3:0]) && hold_wdata[0];
    end
  end

  always_comb begin
    case (hold_index)
      ADDR_STATUS[3:0]:      core_value = {23'd0, inval_busy, 4'd0, status};
      ADDR_CHUNKS_IN[3:0]:   core_value = chunks_in;
      ADDR_BURSTS_OUT[3:0]:  core_value = bursts_out;
      ADDR_COMPLETIONS[3:0]: core_value = completions;
      ADDR_LOOKUPS[3:0]:     core_value = lookups;
      ADDR_MISSES[3:0]:      core_value = misses;
      default:               core_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      answer_data <= hold_write ? 32'd0 : core_value;
    end
  end

endmodule
