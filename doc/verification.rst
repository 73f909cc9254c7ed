Scad-WBE netlist simulation
===========================

The final netlist holds 14,391 scan flops in 16 chains, each running from
``scan_in[i]`` to ``scan_out[i]``. The scan flop (``SDFHx1``) has only an
inverting output, so every flop in a chain inverts the shifted bit, and a
``DLLx1`` lockup latch sits where a chain changes clock tree. We simulate the
netlist that the router writes in two short runs: a scan shift through every
chain and a four-state reset. Both run in four states in the simulator named
in ``tools/``, with the kit's cell models and no delays or timing checks, and
every register starts at X.

The kit has models of its RVT cells only. The LVT and SLVT cells have the
same functions, so renamed copies of the RVT models stand in for them. The
copies are made in ``build/gate/cells`` at every run, together with empty
modules for the fill, decap and tap cells. The macros use the models in
``rtl/models``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Netlist
   * - ``make scan-shift``
     - ``scripts/scan_chains.py``, then ``tb/scan_shift_tb.sv``
     - ``GATE_NETLIST``, by default ``build/pnr_route/11_final.v``
   * - ``make scan-shift-bad``
     - the same on the netlist edited by ``tests/cases/scan_bad_swap.sed``
     - ``GATE_NETLIST``
   * - ``make xsim``
     - ``tb/reset_tb.sv``
     - ``GATE_NETLIST``
   * - ``make xsim-bad``
     - the same on the netlist edited by ``tests/cases/xsim_bad_cpl_valid.sed``
     - ``GATE_NETLIST``

A missing netlist stops every target.

Scan shift
----------

``scripts/scan_chains.py`` walks each chain back from ``scan_out[i]``
through buffers, inverters, lockup latches and scan flops until it reaches
``scan_in[i]``. It fails on any other cell, an open input, a loop, a chain
that starts at another ``scan_in`` and a flop in two chains. It gives the
length of each chain and its parity, the number of scan flops and inverters
modulo 2.

``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1, clocks
``core_clk`` at 10 ns and keeps ``mgmt_clk`` low and every reset asserted.
Each chain is given 64 bits:

- 16 bits with a single one in the cycle of the chain's own number, so a
  bit that leaves on another chain's output is seen;
- 16 mixed bits (``1101001001110001``), so a bit that leaves a cycle early or
  late is seen;
- 32 zeros.

From exactly its length in shifts onwards, each ``scan_out`` must give these
64 bits in order, inverted when the parity is odd, and never X or Z. The
bits that leave before them come from the power-on state and are not
checked.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Parity
     - Lockup latches
     - Result
     - Time
   * - ``build/pnr_route/11_final.v``
     - 15 of 955 flops, 1 of 66 (``mgmt_clk``)
     - odd for 955, even for 66
     - 2, in chain 15
     - pass
     - 5 s
   * - ``build/pnr/6_detail_place.v``
     - the same
     - the same
     - 2, in chain 15
     - pass
     - 4 s

The bad netlist swaps the drivers of ``scan_out[1]`` and ``scan_out[2]``.
Both chains have 955 flops, so only the bits that name the chain tell them
apart. The chain list is taken from the good netlist, so that the simulation
and not the chain script has to find the swap. ``make scan-shift-bad`` passes
only when the bench reports chain 1 or 2::

    SCAN FAIL 9560.0 ns: chain 1 of 955 flops: scan_out is 1 after 956 shifts, expected 0
    SCAN FAIL 9560.0 ns: chain 2 of 955 flops: scan_out is 0 after 956 shifts, expected 1

Four-state reset
----------------

``tb/reset_tb.sv`` runs the netlist in functional mode at 0.8889 ns and
5 ns. It applies the power-on reset of ``doc/interface.rst``: ``div_rst_n``
and ``core_rst_n`` low for 12 core cycles, ``div_rst_n`` released just after
a ``core_clk`` edge, ``core_rst_n`` 8 core cycles later and ``mgmt_rst_n``
at the next ``mgmt_clk`` edge, after four ``mgmt_clk`` cycles in reset. Then
it runs:

- 400 idle core cycles, with every valid and ready input low;
- reads of ``ID`` and ``CONFIG``, after which the neighbours raise their
  ready inputs;
- one descriptor write, then one rank of one chunk with its translation
  requests, its data and flag writes, their responses and its completion
  record, all checked against the expected values, and a read of
  ``STATUS``.

Every payload input is X while its valid (or ``reg_req``) is low. The
outputs are sampled in the middle of every cycle:

- While ``core_rst_n`` is 0, the eight ready and valid outputs of the core
  family must be 0, and while ``mgmt_rst_n`` is 0, ``reg_ack`` must be 0.
- From 8 core cycles after ``core_rst_n`` rises, ``chk_ready``,
  ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``,
  ``dsc_ready``, ``xlt_req_valid``, ``xlt_rsp_ready`` and ``cpl_valid`` must
  never be X or Z, and neither must ``reg_ack`` once ``mgmt_rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Report
   * - ``build/pnr_route/11_final.v``
     - fail
     - ``axi_wlast`` unknown in 547 core cycles, from 8 to 554 after the
       release. Every other output known in 783 core and 140 ``mgmt_clk``
       cycles. Two writes and one record, as expected.
   * - ``build/pnr/6_detail_place.v``
     - fail
     - the same

``axi_wlast`` is loaded together with ``axi_wdata`` and ``axi_wstrb``, only
when a W beat is loaded, and has no reset, so it keeps its power-on value
until the first beat. AXI leaves ``WLAST`` undefined while ``WVALID`` is
low, and ``doc/interface.rst`` does not say either way. The run will pass
once the register is reset, or once the specification states that
``axi_wlast`` is defined only with ``axi_wvalid`` and the check follows it.
Until then ``make xsim`` fails.

The bad netlist feeds the D input of the register behind ``cpl_valid``
(``u_north.cpl_valid``) from its own output, so neither its reset nor any
load reaches it. ``make xsim-bad`` passes only when ``cpl_valid`` is
reported::

    XSIM cpl_valid unknown in 4645 core cycles, from 9 to 4653 after the release

What was not run
----------------

- Both runs are at zero delay. Shift timing, hold across the lockup
  latches and skew between the trees are left to static timing in the shift
  mode.
- Capture cycles, test patterns and the switching of ``scan_en`` were not
  simulated.
- The reset run covers one power-on sequence in functional mode. Core and
  management resets in mid-traffic, and test mode, are covered by the RTL
  testbench only.
