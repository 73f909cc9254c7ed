`timescale 1ns/1ps

module scan_shift_tb;

  localparam int          CHAINS = 16;
  localparam int          CODE   = 16;                    // cycles of the walking one
  localparam int          MIXED  = 16;
  localparam int          ZEROS  = 32;
  localparam logic [15:0] MIXED_BITS = 16'b1101_0010_0111_0001;
  localparam real         PERIOD = 10.0;

  // CLOCKS AND MODES
  logic        core_clk   = 0;
  logic        mgmt_clk   = 0;
  logic        div_rst_n  = 0;
  logic        core_rst_n = 0;
  logic        mgmt_rst_n = 0;
  logic        test_mode  = 1;
  logic        scan_en    = 1;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  // FUNCTIONAL PORTS, IDLE
  logic         chk_valid     = 0;
  logic         chk_ready;
  logic [255:0] chk_data      = '0;
  logic [47:0]  chk_tag       = '0;
  logic         axi_awvalid;
  logic         axi_awready   = 0;
  logic [7:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready    = 0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid    = 0;
  logic         axi_bready;
  logic [7:0]   axi_bid       = '0;
  logic [1:0]   axi_bresp     = '0;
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
  logic         reg_req       = 0;
  logic         reg_ack;
  logic         reg_write     = 0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic [31:0]  reg_rdata;

  scad_wbe dut (.*);

  // CHAIN LIST
  logic [19:0] chain_words [0:2*CHAINS-1];
  int          length [CHAINS];
  logic        parity [CHAINS];
  int          errors = 0;
  int          longest = 0;

  // Chain i carries a one in cycle i only, then a mixed word and zeros, so a
  // bit that leaves on another chain's output or a cycle early or late is seen.
  function automatic logic stream(int chain, int cycle);
    if (cycle < CODE) return logic'(cycle == chain);
    if (cycle < CODE + MIXED) return MIXED_BITS[CODE + MIXED - 1 - cycle];
    return 1'b0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("SCAN FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    string       file;
    int          first_bad [CHAINS];
    int          checked;
    logic [15:0] expected;

    if (!$value$plusargs("chains=%s", file)) file = "";
    for (int i = 0; i < 2 * CHAINS; i++) chain_words[i] = 'x;
    $readmemh(file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_words[2 * chain]);
      parity[chain] = chain_words[2 * chain + 1][0];
      first_bad[chain] = -1;
      if ($isunknown(chain_words[2 * chain]) || $isunknown(parity[chain]) || length[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d in %s", chain, file);
        $error("chain list");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // shift: edge e moves the bit driven in cycle e - 1 into the first flop
    for (int cycle = 0; cycle <= longest + CODE + MIXED + ZEROS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      #(PERIOD / 2);
      core_clk = 1;
      #(PERIOD / 2);

      // after edge cycle + 1, each output shows the bit driven length cycles earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle + 1 - length[chain];
        if (age < 0 || age >= CODE + MIXED + ZEROS) continue;
        expected[chain] = stream(chain, age) ^ parity[chain];
        if (scan_out[chain] !== expected[chain] && first_bad[chain] < 0) begin
          first_bad[chain] = age;
          fail($sformatf("chain %0d of %0d flops: scan_out is %b after %0d shifts, expected %b",
                         chain, length[chain], scan_out[chain], cycle + 1, expected[chain]));
        end
      end
      core_clk = 0;
    end

    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) if (first_bad[chain] < 0) checked++;
    $display("SCAN %0d of %0d chains shift %0d bits through at their own length (longest %0d)",
             checked, CHAINS, CODE + MIXED + ZEROS, longest);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL with %0d errors", errors);
      $error("scan shift");
    end
    $finish;
  end

endmodule
