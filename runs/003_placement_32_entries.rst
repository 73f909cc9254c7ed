003: placement with per-port enables and 32 tracker entries
===========================================================

After run 002 the RTL moved each port enable onto its port's clock,
registered the host write crossings on both sides, replaced the tracker's
free-entry search by a registered offer, and set ``TRACKER_ENTRIES`` to 32
(commit 0bfb810). The floorplan stage now widens the core to the north
macro row where the cell area alone would give a narrower one.

The same flow as run 002 (``make place``, 4 cores) gave:

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Clock
     - Run 002 WNS (ps)
     - Run 003 WNS (ps)
     - Run 003 TNS (ps)
   * - core_clk
     - -88.4
     - +28.5
     - 0
   * - half_clk
     - -110.2
     - +300.4
     - 0
   * - quarter_clk
     - -857.2
     - +406.5
     - 0
   * - mgmt_clk
     - +2,126.4
     - +2,143.7
     - 0

The worst core path now runs inside the translation lookup::

    Startpoint: u_xlate.rsp_set[0]$_DFFE_PP_
    Endpoint: u_xlate.cmp_valid[2]$_DFFE_PP_
    28.5   slack (MET)

.. list-table:: Floorplan and size
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 143.802 x 215.730 um (ratio 1.500)
   * - Start utilization
     - 52.0% (7,874 um2 of cells, 8,247 um2 of macros)
   * - Placed utilization
     - 57%
   * - Placed cells, taps excluded
     - 53,753 (12 macros, 5,629 taps besides)
   * - SLVT share
     - 3.7% of placed cells
   * - Scan
     - 14,393 flops in 16 chains, longest 955

``make check-floorplan`` passes and its damaged copy fails as expected.
Not run here: the clock tree, routing, hold at FF and sign-off timing; the
slack above has ideal clocks and placement parasitics.
