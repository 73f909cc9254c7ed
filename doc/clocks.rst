Scad-WBE clock trees
====================

``scad_wbe`` has two clock ports and four trees. The core tree starts at the
``core_clk`` port and the management tree at the ``mgmt_clk`` port. The half
and quarter trees start at the bypass mux outputs
``u_clocking.u_half_mux.u_cell/Y`` and ``u_clocking.u_quarter_mux.u_cell/Y``,
where the generated clocks are defined. Every path between ``core_clk`` and a
divided clock is timed in one core period, so the three core-family trees are
built as one balanced family from the ``core_clk`` port. The management tree
meets the family only in shift mode, through its test mux.

The trees are built by ``flow/clock_tree.tcl`` and repaired by
``flow/clock_repair.tcl``. Both load both modes at both corners: the slow
corner (SS libraries) for setup and the fast corner (FF libraries) for hold,
with the SRAM views in both.

Structure
---------

.. list-table:: Trees of the netlist of 50,622 cells, as built
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Buffers
     - Levels
   * - core
     - ``core_clk`` port
     - 11,857
     - 567
     - 8
   * - half
     - ``u_half_mux`` output
     - 1,980
     - 283
     - 7
   * - quarter
     - ``u_quarter_mux`` output
     - 494
     - 50
     - 7
   * - management
     - ``mgmt_clk`` port
     - 74
     - 7
     - 4

Sinks include the clock gates. Every tree is built from SLVT buffers
(``BUFx4f`` to ``BUFx24``). They are under 1,000 cells against an SLVT budget
of 35%, and they keep the core tree under its insertion cap.

- The platform estimates clock wire at 51 ohm/um. The trunks are routed on M4
  to M7, so the tree is estimated as M5 wire (19 ohm/um).
- The tree builder would clock the divider flops, the bypass delay
  ``u_delay`` and the management test input ``B1`` from a leaf, and then
  balance the divided trees through them. These four pins are taken off the
  clock net before the tree is built, so each tree behind them is built on
  its own. They are then joined to the ``core_clk`` port net, so the divided
  trees start from the root.
- The tree builder moves each bypass mux towards its registers. The quarter
  mux ends up by the North ports, about 190 um from the divider. A
  ``BUFx24`` beside the divider drives each mux input, from the flop in func
  and from ``u_delay`` in shift.
- The divider flops and the three muxes take the SLVT flavour of their
  cells. This takes about 20 ps off the divided trees.
- ``u_delay`` stands in for the divider's clock-to-output in shift mode.
  The ``HB4xp67`` that the RTL names is 20 ps too slow against an SLVT
  flop, so the stage tries the four SLVT hold buffers and keeps the one
  whose half tree comes closest to its func latency (``HB2xp67``, 5 ps).
- The three clock muxes are held (``set_dont_touch``) while the tree is
  built. The tree builder otherwise copied the management mux, and the copy
  missed the test clock that is joined to the original after the tree.
- The twelve SRAMs are taken off the clock net before the tree is built and
  hung on the nearest core leaf afterwards. Left on the net, the tree
  builder puts them on a macro tree of their own, which can arrive well
  before the registers and costs hold buffers on the macro inputs.

Balance
-------

The insertion cap of 350 ps binds the core tree, and the divided trees come
out later than the core tree because they add the divider's clock-to-output
and the mux. We therefore balance upwards only as far as the cap allows.

- The mean latency of each tree is measured at SS in func (midway between
  early and late, from a sample of its registers).
- The latest tree sets the target. The core tree is padded only as far as its
  latest register stays at 345 ps as estimated after the tree. On three
  netlists the routed and extracted layout read that register 14 to 20 ps
  earlier than this estimate, so about 20 ps of the cap are left.
- Pads are ``BUFx4f`` SLVT buffers, added one at a time at the root of the
  tree until its mean reaches the target. Buffers rather than delay cells
  are used, so that the pads track the tree across corners.
- Shift mode is then padded on the ``B1`` inputs alone, to the core mean in
  shift mode.
- Repairs keep off the pads and the divider drivers (``set_dont_touch``).

On the current netlist the core tree took two pads and reached 280 ps. The
half tree stayed 32 ps and the quarter tree 44 ps above it, since neither
can be made faster than it is. Shift mode needed no pads on the divided
trees.

The management tree is short in func (about 100 ps), and nothing in func
times it against ``core_clk``. In shift mode ``core_clk`` reaches it through
the test mux, so 13 pads on ``B1`` bring its mean to within 3 ps of the core
mean as estimated, and 16 ps after routing. The scan chains never cross between the management family and the
core family, but the tree still shares the scan clock with them.

Port budgets and repair
-----------------------

The SDC counts port budgets from the mean clock arrival once
``clock_tree_built`` is set. A port delay with a reference pin does not
replace one that was read before the tree, so the repair runs in a session
of its own that reads each SDC once, after the tree. Every later stage does
the same.

``clock_repair.tcl`` first puts a buffer on every port that switches, since
sign-off asks for one (1,339 on the current netlist). It then runs
``repair_design`` and ``repair_timing`` for setup and hold with a hold
margin of 10 ps, and detailed placement. The scan enable tree is constant in
both modes and is repaired for slew only with ``-case_ports``. On the
current netlist the repair added 6,924 hold buffers. 1,326 of them drive a
scan input directly, and the rest sit in chains on scan and data paths.

Clock report
------------

``scripts/clock_report.tcl`` measures one layout in one mode at one corner,
with only that corner's libraries loaded. ``scripts/clock_report.py`` runs
it for func and shift at SS and FF and writes one table. A routed layout is
extracted, a placed one is estimated with M5 clock wire.

- Every edge-triggered register clock pin is assigned to the tree that
  drives it, by following its net back through buffers, inverters and clock
  gates to a mux or the ``core_clk`` port. SRAMs and the divider flops are
  left out.
- Insertion delay is the late arrival of the rising edge from the
  ``core_clk`` port (the ``mgmt_clk`` port for the management tree in func).
  The report gives the maximum and the mean.
- Skew is taken on the midpoint of the early and late arrival, so that the
  5% derates are not counted as tree skew. Skew within a tree is the spread
  of its registers.
- Cross-ratio skew is the largest difference between launch and capture over
  every register pair. Each endpoint that a path from another tree reaches
  is walked back to all its launching registers, so every pair counts and
  not only the worst path.
- The SLVT share counts every cell but macros, taps, fillers and decaps.

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Target
   * - Core insertion delay
     - 350 ps
   * - Half and quarter insertion delay
     - 420 ps
   * - Skew within a tree and on every cross-ratio pair
     - 80 ps
   * - SLVT share
     - 35%

The report fails on any missed target, and also on a register whose tree or
arrival cannot be found, a tree without registers, no cross-ratio pair, or a
session that stops. ``make clock-report`` runs it on the final layout.
``make clock-report-bad`` runs it on
``tests/cases/clock_report_late_root.sdc``, which adds 150 ps of source
latency to ``core_clk``, and passes only if the core insertion delay fails.

Results
-------

Netlist of 50,622 cells, after routing and extraction. A pair figure is the
worse of the two directions.

.. list-table:: Routed layout, ps
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Core insertion max
     - 330.6
     - 197.3
     - 330.6
     - 197.3
   * - Half insertion max
     - 332.7
     - 202.7
     - 330.4
     - 200.6
   * - Quarter insertion max
     - 343.2
     - 211.4
     - 343.1
     - 210.5
   * - Core skew
     - 66.6
     - 35.3
     - 66.6
     - 35.3
   * - Half skew
     - 13.3
     - 11.3
     - 13.3
     - 11.3
   * - Quarter skew
     - 10.9
     - 8.6
     - 10.9
     - 8.6
   * - Worst core-half pair
     - 57.1
     - 34.3
     - 53.5
     - 32.0
   * - Worst core-quarter pair
     - 71.8
     - 42.7
     - 69.9
     - 41.4
   * - Management mean less core mean
     - not timed
     - not timed
     - 16.4
     - 9.0

The SLVT share is 2.7% of 64,671 cells. Every target is met. The worst
figure is the quarter-to-core pair at SS (71.8 ps against 80 ps). It comes
from the quarter tree being 44 ps later than the core tree on average, with
a core tree whose registers spread over 67 ps on this netlist.

.. list-table:: Slack by stage, ps (setup at SS, hold at FF, worst of both modes)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - half_clk setup
     - quarter_clk setup
     - Hold
   * - Tree built, before repair
     - -19.9
     - 284.1
     - 294.4
     - -72.6
   * - After repair
     - 26.9
     - 116.5
     - 278.6
     - 6.7
   * - Global route, after repair
     - 26.9
     - 107.0
     - 277.6
     - 10.9
   * - Routed and extracted
     - 32.5
     - 115.2
     - 311.7
     - 8.0

These are the router's own figures with its extraction. Sign-off's slack,
electrical, placement and routing checks (``--only``) passed on the routed
layout of the previous netlist (50,538 cells, built by an earlier version of
these scripts), with a setup slack of 61.7 ps and a hold
slack of 8.6 ps over both modes and all three corners. On the current
netlist the balance aim of 335 ps left the quarter-to-core pair at 80.3 ps,
which the clock report failed, and the aim was raised to 345 ps.

Open items
----------

- The quarter tree is about 44 ps later than the core tree, and the core
  tree cannot be padded further under its cap, so the cross-ratio pairs keep
  only 8 ps of margin. A shorter quarter tree (it has three buffer levels in
  front of its clock gates) or a core tree with less spread would give room.
- The figures rest on the fakeram views, which have a typical corner only,
  and are estimates for the macro paths.
