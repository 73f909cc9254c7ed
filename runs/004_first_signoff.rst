004: first routed layout and full sign-off
==========================================

``make signoff`` on commit 291fa90, with the ``make signoff`` target added,
rebuilt the design from synthesis to GDS and ran
the project's checks and the sign-off command, 48 minutes in all.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 50,589
   * - Placed cells (taps and fill excluded)
     - 64,553, of which about 6,900 hold buffers
   * - Setup slack, SS, both modes (sign-off)
     - +45.3 ps
   * - Hold slack, FF, both modes (sign-off)
     - +8.5 ps
   * - Global route overflow
     - 0
   * - Router DRC markers
     - 0
   * - Wire length
     - 403,320 um
   * - Power at SS (workload)
     - 71.3 mW

Sign-off verdict: FAIL, with 26 checks passed (among them lvs, drc, equiv,
rtl, crossings, slack, electrical, ir, routing, macros, coverage, mutants)
and three failed:

- ``gatesim``: every run that reaches the registers failed on the final
  netlist with "West or scan outputs changed between core_clk edges". The
  bench held ``scan_out`` to core edges in functional mode too, but after
  scan insertion one chain ends on a ``mgmt_clk`` register. The check now
  holds ``scan_out`` to core edges in test mode only, where every chain runs
  on ``core_clk``.
- ``clocks``: the divider flops hung straight on the ``core_clk`` port net
  ("drives 2 registers with no tree between"), and, being at the root, they
  lay 230 ps ahead of the mean arrival of the port registers (``div_rst_n``
  reaches them). The tree stage now gives them a buffer of their own, and
  the sign-off configuration lists them under ``[[timing.offset]]`` with
  the reason.
- ``record``: ``runs/signoff.csv`` did not exist yet. The next run records.

The project's clock report failed core skew at SS: 85.8 ps against 80 ps,
in both modes. Two staging macros shared one leaf with a clock gate, whose
64 registers arrived 55 ps after the rest of the core tree. Each SRAM now
gets its own buffer (commit be6ab93); a routed copy gave 24.5 ps.

The scan shift and four-state reset runs and all bad-input cases passed.
