002: first placement of the full design
=======================================

The first complete netlist (64 tracker entries) went through the floorplan,
power grid, scan swap, global placement, stitching of 16 chains and detailed
placement in 1 min 40 s on 4 cores. Utilization after placement is 57%
(18,210 um2 of cells with taps, scan and repair buffers). A trial global
route showed 2 gcell edges over the adjusted capacity.

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - -88.4
     - -287.7
     - 6
   * - half_clk
     - -110.2
     - -300.1
     - 3
   * - quarter_clk
     - -857.2
     - -3,414.3
     - 4
   * - mgmt_clk
     - +2,126.4
     - 0
     - 0

Three causes, read from the worst paths:

- The valid and ready outputs of the North and East ports were gated by a
  port enable made from the core register ``u_clocking.core_run``. That is a
  core-to-quarter (or core-to-half) path timed in one core period into a
  1,400 ps (700 ps) output budget, which cannot be met::

    Startpoint: u_clocking.spanned$_DFFE_PP_
    Endpoint: axi_bready (output port clocked by half_clk)
    -110.2   slack (VIOLATED)

  Fix: an enable register on each port's own clock, with ``core_rst_n`` as
  the asynchronous term of the port gate.
- ``u_north.cpl_done`` (quarter) into the 32-bit ``u_regs.completions``
  counter (core) through its incrementer, -88.4 ps.
- At synthesis, paths from the host write record FIFO (core) into the
  tracker's free-entry search (half) were 15 to 29 cells deep; after
  placement they met by 106 ps, but only with heavy SLVT repair.

Not run: the clock tree, routing and hold. The synthesis estimate and the
placed result disagree by up to 450 ps on the deepest paths, so paths are
judged after placement.
