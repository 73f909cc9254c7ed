// Scad-WBE result-distribution and host writeback engine.
module scad_wbe #(
  parameter int TRACKER_ENTRIES = 32
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         div_rst_n,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // WEST
  input  logic         chk_valid,
  output logic         chk_ready,
  input  logic [255:0] chk_data,
  input  logic [47:0]  chk_tag,

  // EAST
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
  input  logic [1:0]   axi_bresp,

  // NORTH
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

  // SOUTH
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  logic half_clk;
  logic quarter_clk;
  logic mgmt_tree_clk;
  logic half_last;
  logic quarter_last;
  logic core_rst;
  logic core_open;
  logic core_port_en;
  logic half_port_en;
  logic quarter_port_en;
  logic core_rst_mgmt_n;
  logic mgmt_rst;
  logic mgmt_port_en;

  wbe_clocking u_clocking (
    .core_clk        (core_clk),
    .mgmt_clk        (mgmt_clk),
    .div_rst_n       (div_rst_n),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .half_clk        (half_clk),
    .quarter_clk     (quarter_clk),
    .mgmt_tree_clk   (mgmt_tree_clk),
    .half_last       (half_last),
    .quarter_last    (quarter_last),
    .core_rst        (core_rst),
    .core_open       (core_open),
    .core_port_en    (core_port_en),
    .half_port_en    (half_port_en),
    .quarter_port_en (quarter_port_en),
    .core_rst_mgmt_n (core_rst_mgmt_n),
    .mgmt_rst        (mgmt_rst),
    .mgmt_port_en    (mgmt_port_en)
  );

  // INTERNAL CONNECTIONS
  logic [1:0]   stg_wr_valid;
  logic [15:0]  stg_wr_addr;
  logic [511:0] stg_wr_data;
  logic [1:0]   stg_wr_done;
  logic         stg_rd_valid;
  logic         stg_rd_ready;
  logic [5:0]   stg_rd_slot;
  logic [2:0]   stg_rd_beat;
  logic         stg_rd_small;
  logic [2:0]   stg_rd_size;
  logic [4:0]   stg_rd_offset;

  logic         slot_free_valid;
  logic [5:0]   slot_free_id;
  logic         ctx_new_valid;
  logic [2:0]   ctx_new_id;
  logic [7:0]   ctx_new_rank;
  logic [6:0]   ctx_new_dsc;
  logic         ctx_free_valid;
  logic [2:0]   ctx_free_id;
  logic         chunk_valid;
  logic [5:0]   chunk_slot;
  logic [2:0]   chunk_ctx;
  logic [6:0]   chunk_index;
  logic         chunk_last;

  logic [7:0]   ag_ready;
  logic         ag_take_valid;
  logic [2:0]   ag_take_ctx;
  logic         ag_take_last;
  logic         run_ok;
  logic [47:0]  run_addr;
  logic [1:0]   run_len;
  logic         run_small;
  logic [2:0]   run_size;
  logic         run_fault;
  logic [15:0]  run_value;
  logic         run_epoch;
  logic [7:0]   run_chunk_off;
  logic [3:0]   run_halves;
  logic         run_chunk_end;

  logic         lk_valid;
  logic         lk_ready;
  logic [2:0]   lk_ctx;
  logic [33:0]  lk_page;
  logic         tr_valid;
  logic [2:0]   tr_ctx;
  logic [33:0]  tr_page;
  logic [35:0]  tr_host;
  logic         tr_fault;
  logic         xl_inval;
  logic         xl_epoch;

  logic         dw_valid;
  logic         dw_ready;
  logic [6:0]   dw_index;
  logic [127:0] dw_data;
  logic         xreq_valid;
  logic         xreq_ready;
  logic [63:0]  xreq_data;
  logic         xrsp_valid;
  logic         xrsp_ready;
  logic [63:0]  xrsp_data;

  logic         wcmd_valid;
  logic         wcmd_ready;
  logic [2:0]   wcmd_ctx;
  logic [7:0]   wcmd_rank;
  logic [47:0]  wcmd_addr;
  logic [1:0]   wcmd_len;
  logic         wcmd_small;
  logic [2:0]   wcmd_size;
  logic         wcmd_flag;
  logic [15:0]  wcmd_value;
  logic [6:0]   wcmd_dsc;
  logic         wcmd_fault;
  logic         wcmd_chunk_end;
  logic         wcmd_epoch;
  logic         wdat_valid;
  logic         wdat_ready;
  logic [255:0] wdat_data;
  logic [1:0]   epoch_busy;
  logic [1:0]   front_epoch_busy;

  logic         ret_valid;
  logic         ret_ready;
  logic [2:0]   ret_ctx;
  logic [7:0]   ret_rank;
  logic [6:0]   ret_dsc;
  logic         ret_fault;
  logic         ret_error;
  logic         ret_flag;
  logic         ret_chunk_end;
  logic         crec_valid;
  logic         crec_ready;
  logic [63:0]  crec_data;

  logic         ev_chunk_in;
  logic         ev_burst_out;
  logic         ev_completion;
  logic         ev_xlt_lookup;
  logic         ev_xlt_miss;
  logic         set_desc_mismatch;
  logic         set_ctx_overflow;
  logic         set_xlt_fault;
  logic         set_write_error;
  logic         inval_start;
  logic         inval_busy;

  // FRONT END
  wbe_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .port_en           (core_port_en),
    .test_en           (scan_en),
    .chk_valid         (chk_valid),
    .chk_ready         (chk_ready),
    .chk_data          (chk_data),
    .chk_tag           (chk_tag),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_addr       (stg_wr_addr),
    .stg_wr_data       (stg_wr_data),
    .stg_wr_done       (stg_wr_done),
    .slot_free_valid   (slot_free_valid),
    .slot_free_id      (slot_free_id),
    .ctx_new_valid     (ctx_new_valid),
    .ctx_new_id        (ctx_new_id),
    .ctx_new_rank      (ctx_new_rank),
    .ctx_new_dsc       (ctx_new_dsc),
    .ctx_free_valid    (ctx_free_valid),
    .ctx_free_id       (ctx_free_id),
    .chunk_valid       (chunk_valid),
    .chunk_slot        (chunk_slot),
    .chunk_ctx         (chunk_ctx),
    .chunk_index       (chunk_index),
    .chunk_last        (chunk_last),
    .ev_chunk_in       (ev_chunk_in),
    .set_desc_mismatch (set_desc_mismatch),
    .set_ctx_overflow  (set_ctx_overflow)
  );

  wbe_staging u_staging (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .stg_wr_valid  (stg_wr_valid),
    .stg_wr_addr   (stg_wr_addr),
    .stg_wr_data   (stg_wr_data),
    .stg_wr_done   (stg_wr_done),
    .stg_rd_valid  (stg_rd_valid),
    .stg_rd_ready  (stg_rd_ready),
    .stg_rd_slot   (stg_rd_slot),
    .stg_rd_beat   (stg_rd_beat),
    .stg_rd_small  (stg_rd_small),
    .stg_rd_size   (stg_rd_size),
    .stg_rd_offset (stg_rd_offset),
    .wdat_valid    (wdat_valid),
    .wdat_ready    (wdat_ready),
    .wdat_data     (wdat_data)
  );

  wbe_release u_release (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .ctx_new_valid    (ctx_new_valid),
    .ctx_new_id       (ctx_new_id),
    .ctx_new_rank     (ctx_new_rank),
    .ctx_new_dsc      (ctx_new_dsc),
    .chunk_valid      (chunk_valid),
    .chunk_slot       (chunk_slot),
    .chunk_ctx        (chunk_ctx),
    .chunk_index      (chunk_index),
    .chunk_last       (chunk_last),
    .slot_free_valid  (slot_free_valid),
    .slot_free_id     (slot_free_id),
    .ctx_free_valid   (ctx_free_valid),
    .ctx_free_id      (ctx_free_id),
    .ag_ready         (ag_ready),
    .ag_take_valid    (ag_take_valid),
    .ag_take_ctx      (ag_take_ctx),
    .ag_take_last     (ag_take_last),
    .run_ok           (run_ok),
    .run_addr         (run_addr),
    .run_len          (run_len),
    .run_small        (run_small),
    .run_size         (run_size),
    .run_fault        (run_fault),
    .run_value        (run_value),
    .run_epoch        (run_epoch),
    .run_chunk_off    (run_chunk_off),
    .run_halves       (run_halves),
    .run_chunk_end    (run_chunk_end),
    .stg_rd_valid     (stg_rd_valid),
    .stg_rd_ready     (stg_rd_ready),
    .stg_rd_slot      (stg_rd_slot),
    .stg_rd_beat      (stg_rd_beat),
    .stg_rd_small     (stg_rd_small),
    .stg_rd_size      (stg_rd_size),
    .stg_rd_offset    (stg_rd_offset),
    .wcmd_valid       (wcmd_valid),
    .wcmd_ready       (wcmd_ready),
    .wcmd_ctx         (wcmd_ctx),
    .wcmd_rank        (wcmd_rank),
    .wcmd_addr        (wcmd_addr),
    .wcmd_len         (wcmd_len),
    .wcmd_small       (wcmd_small),
    .wcmd_size        (wcmd_size),
    .wcmd_flag        (wcmd_flag),
    .wcmd_value       (wcmd_value),
    .wcmd_dsc         (wcmd_dsc),
    .wcmd_fault       (wcmd_fault),
    .wcmd_chunk_end   (wcmd_chunk_end),
    .wcmd_epoch       (wcmd_epoch),
    .front_epoch_busy (front_epoch_busy)
  );

  wbe_addrgen u_addrgen (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_index      (dw_index),
    .dw_data       (dw_data),
    .ctx_new_valid (ctx_new_valid),
    .ctx_new_id    (ctx_new_id),
    .ctx_new_dsc   (ctx_new_dsc),
    .ag_ready      (ag_ready),
    .ag_take_valid (ag_take_valid),
    .ag_take_ctx   (ag_take_ctx),
    .ag_take_last  (ag_take_last),
    .run_ok        (run_ok),
    .run_addr      (run_addr),
    .run_len       (run_len),
    .run_small     (run_small),
    .run_size      (run_size),
    .run_fault     (run_fault),
    .run_value     (run_value),
    .run_epoch     (run_epoch),
    .run_chunk_off (run_chunk_off),
    .run_halves    (run_halves),
    .run_chunk_end (run_chunk_end),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_ctx        (lk_ctx),
    .lk_page       (lk_page),
    .tr_valid      (tr_valid),
    .tr_ctx        (tr_ctx),
    .tr_page       (tr_page),
    .tr_host       (tr_host),
    .tr_fault      (tr_fault),
    .xl_inval      (xl_inval),
    .xl_epoch      (xl_epoch)
  );

  wbe_xlate u_xlate (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_ctx           (lk_ctx),
    .lk_page          (lk_page),
    .tr_valid         (tr_valid),
    .tr_ctx           (tr_ctx),
    .tr_page          (tr_page),
    .tr_host          (tr_host),
    .tr_fault         (tr_fault),
    .xl_inval         (xl_inval),
    .xl_epoch         (xl_epoch),
    .xreq_valid       (xreq_valid),
    .xreq_ready       (xreq_ready),
    .xreq_data        (xreq_data),
    .xrsp_valid       (xrsp_valid),
    .xrsp_ready       (xrsp_ready),
    .xrsp_data        (xrsp_data),
    .inval_start      (inval_start),
    .inval_busy       (inval_busy),
    .epoch_busy       (epoch_busy),
    .front_epoch_busy (front_epoch_busy),
    .ev_xlt_lookup    (ev_xlt_lookup),
    .ev_xlt_miss      (ev_xlt_miss),
    .set_xlt_fault    (set_xlt_fault)
  );

  // HOST WRITE
  logic awvalid;
  logic wvalid;
  logic bready;

  wbe_hostwr #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_hostwr (
    .clk             (core_clk),
    .half_clk        (half_clk),
    .rst             (core_rst),
    .half_last       (half_last),
    .test_en         (scan_en),
    .wcmd_valid      (wcmd_valid),
    .wcmd_ready      (wcmd_ready),
    .wcmd_ctx        (wcmd_ctx),
    .wcmd_rank       (wcmd_rank),
    .wcmd_addr       (wcmd_addr),
    .wcmd_len        (wcmd_len),
    .wcmd_small      (wcmd_small),
    .wcmd_size       (wcmd_size),
    .wcmd_flag       (wcmd_flag),
    .wcmd_value      (wcmd_value),
    .wcmd_dsc        (wcmd_dsc),
    .wcmd_fault      (wcmd_fault),
    .wcmd_chunk_end  (wcmd_chunk_end),
    .wcmd_epoch      (wcmd_epoch),
    .wdat_valid      (wdat_valid),
    .wdat_ready      (wdat_ready),
    .wdat_data       (wdat_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_ctx         (ret_ctx),
    .ret_rank        (ret_rank),
    .ret_dsc         (ret_dsc),
    .ret_fault       (ret_fault),
    .ret_error       (ret_error),
    .ret_flag        (ret_flag),
    .ret_chunk_end   (ret_chunk_end),
    .epoch_busy      (epoch_busy),
    .ev_burst_out    (ev_burst_out),
    .set_write_error (set_write_error),
    .axi_awvalid     (awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp)
  );

  // COMPLETION
  wbe_complete u_complete (
    .clk            (core_clk),
    .rst            (core_rst),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_ctx        (ret_ctx),
    .ret_rank       (ret_rank),
    .ret_dsc        (ret_dsc),
    .ret_fault      (ret_fault),
    .ret_error      (ret_error),
    .ret_flag       (ret_flag),
    .ret_chunk_end  (ret_chunk_end),
    .crec_valid     (crec_valid),
    .crec_ready     (crec_ready),
    .crec_data      (crec_data),
    .ctx_free_valid (ctx_free_valid),
    .ctx_free_id    (ctx_free_id)
  );

  // NORTH PORT
  logic dsc_ready_q;
  logic req_valid_q;
  logic rsp_ready_q;
  logic cpl_valid_q;

  wbe_north u_north (
    .clk           (core_clk),
    .quarter_clk   (quarter_clk),
    .rst           (core_rst),
    .half_last     (half_last),
    .quarter_last  (quarter_last),
    .test_en       (scan_en),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready_q),
    .dsc_index     (dsc_index),
    .dsc_data      (dsc_data),
    .xlt_req_valid (req_valid_q),
    .xlt_req_ready (xlt_req_ready),
    .xlt_req_data  (xlt_req_data),
    .xlt_rsp_valid (xlt_rsp_valid),
    .xlt_rsp_ready (rsp_ready_q),
    .xlt_rsp_data  (xlt_rsp_data),
    .cpl_valid     (cpl_valid_q),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_index      (dw_index),
    .dw_data       (dw_data),
    .xreq_valid    (xreq_valid),
    .xreq_ready    (xreq_ready),
    .xreq_data     (xreq_data),
    .xrsp_valid    (xrsp_valid),
    .xrsp_ready    (xrsp_ready),
    .xrsp_data     (xrsp_data),
    .crec_valid    (crec_valid),
    .crec_ready    (crec_ready),
    .crec_data     (crec_data),
    .ev_completion (ev_completion)
  );

  // REGISTERS
  logic ack_q;

  wbe_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .mgmt_clk          (mgmt_tree_clk),
    .mgmt_rst          (mgmt_rst),
    .clk               (core_clk),
    .rst               (core_rst),
    .core_open         (core_open),
    .core_rst_mgmt_n   (core_rst_mgmt_n),
    .reg_req           (reg_req),
    .reg_ack           (ack_q),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .ev_chunk_in       (ev_chunk_in),
    .ev_burst_out      (ev_burst_out),
    .ev_completion     (ev_completion),
    .ev_xlt_lookup     (ev_xlt_lookup),
    .ev_xlt_miss       (ev_xlt_miss),
    .set_desc_mismatch (set_desc_mismatch),
    .set_ctx_overflow  (set_ctx_overflow),
    .set_xlt_fault     (set_xlt_fault),
    .set_write_error   (set_write_error),
    .inval_start       (inval_start),
    .inval_busy        (inval_busy)
  );

  // PORT GATES
  // Each handshake output is held low from the fall of its reset until the
  // logic behind it has left reset.
  wbe_port_gate u_awvalid_gate (
    .d  (awvalid),
    .en (half_port_en),
    .q  (axi_awvalid)
  );

  wbe_port_gate u_wvalid_gate (
    .d  (wvalid),
    .en (half_port_en),
    .q  (axi_wvalid)
  );

  wbe_port_gate u_bready_gate (
    .d  (bready),
    .en (half_port_en),
    .q  (axi_bready)
  );

  wbe_port_gate u_dsc_ready_gate (
    .d  (dsc_ready_q),
    .en (quarter_port_en),
    .q  (dsc_ready)
  );

  wbe_port_gate u_req_valid_gate (
    .d  (req_valid_q),
    .en (quarter_port_en),
    .q  (xlt_req_valid)
  );

  wbe_port_gate u_rsp_ready_gate (
    .d  (rsp_ready_q),
    .en (quarter_port_en),
    .q  (xlt_rsp_ready)
  );

  wbe_port_gate u_cpl_valid_gate (
    .d  (cpl_valid_q),
    .en (quarter_port_en),
    .q  (cpl_valid)
  );

  wbe_port_gate u_ack_gate (
    .d  (ack_q),
    .en (mgmt_port_en),
    .q  (reg_ack)
  );

endmodule
