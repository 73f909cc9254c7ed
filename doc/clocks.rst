Scad-WBE clock trees
====================

``scad_wbe`` has two clock ports and four trees. The core tree starts at the
``core_clk`` port and the management tree at the ``mgmt_clk`` port. The half
and quarter trees start at the bypass mux outputs
``u_clocking.u_half_mux.u_cell/Y`` and ``u_clocking.u_quarter_mux.u_cell/Y``,
where the generated clocks are defined. Every path between ``core_clk`` and a
divided clock is timed in one core period, so the three core-family trees are
built as one balanced family from the ``core_clk`` port. The management tree
meets the family only in test mode (shift and capture), through its test
mux.

The trees are built by ``flow/clock_tree.tcl`` and repaired by
``flow/clock_repair.tcl``. Both load func and shift at both corners: the slow
corner (SS libraries) for setup and the fast corner (FF libraries) for hold,
with the SRAM views in both. Scan capture has the clock paths of shift,
since the three muxes select on ``test_mode`` alone, so the trees are built
for func and shift. With ``CAPTURE_REPAIR_SDC`` set to a capture SDC, the
stages after the tree (clock repair, global route, detailed route, final
and the routed ECO) load capture as a third mode and repair it with the
others. The released layouts were built without it; on grade 1g25's routed
copy it changed nothing, since every capture hold end under the repair
margin is also a shift end with the same slack (``runs/017_capture.rst``).

Structure
---------

.. list-table:: Trees of the netlist of 50,601 cells, as built
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Buffers
     - Levels
   * - core
     - ``core_clk`` port
     - 11,857
     - 608
     - 7
   * - half
     - ``u_half_mux`` output
     - 1,980
     - 269
     - 7
   * - quarter
     - ``u_quarter_mux`` output
     - 494
     - 55
     - 8
   * - management
     - ``mgmt_clk`` port
     - 74
     - 7
     - 4

Sinks include the clock gates. The buffers are those of the tree builder,
without the pads and the twelve SRAM clock buffers. Every tree is built from SLVT buffers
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
  It becomes a ``BUFx4f`` SLVT buffer, so that each divided tree arrives
  before the core tree in shift mode and its test pads (below) bring it to
  the core mean. An earlier version kept the hold buffer whose half tree
  matched its func latency at SS. The divided trees then stayed as late
  after the core tree in shift mode as in func, although shift mode has no
  insertion cap to respect and decides hold only.
- The three clock muxes are held (``set_dont_touch``) while the tree is
  built. The tree builder otherwise copied the management mux, and the copy
  missed the test clock that is joined to the original after the tree.
- The twelve SRAMs are taken off the clock net before the tree is built.
  Left on the net, the tree builder puts them on a macro tree of their own,
  which can arrive well before the registers and costs hold buffers on the
  macro inputs.
- Once the tree stands, each SRAM gets a buffer of its own
  (``<macro>_clock_drive``). It is the same cell as the nearest leaf buffer
  that clocks registers only. It is driven from the input net of the tree
  buffer two levels above that leaf (``sram_clock_level``) and placed
  beside that buffer, so no leaf carries a macro pin (about 25 fF) and the
  macro is clocked about two tree levels before the registers around it.
  The fakeram views ask for 50 ps of hold at every input, which the early
  clock covers for most inputs. The inputs had 70 ps or more of setup slack
  at SS in run 006, when the macros were clocked with their leaf.
- Placed at the macro, the same buffer put its wire on the tapped net and
  made the registers behind that net the latest of the core tree by 9 ps,
  which the insertion cap then took from the core padding. Beside the
  tapped buffer it costs the tree nothing.

Balance
-------

The insertion cap of 350 ps binds the core tree, and the divided trees come
out later than the core tree because they add the divider's clock-to-output
and the mux. We therefore balance upwards only as far as the cap allows.

- The mean latency of each tree is measured at SS in func (midway between
  early and late, from a sample of its registers). The query for the
  registers of ``core_clk`` also returns those of the divided clocks, so the
  core sample keeps only pins where ``core_clk`` itself arrives.
- The latest tree sets the target. Pads are ``BUFx4f`` SLVT buffers, added
  one at a time at the root of the core tree. Buffers rather than delay
  cells are used, so that the pads track the tree across corners.
- Padding stops when the core mean reaches the target or when the latest
  core register reaches 360 ps (``core_insertion_aim`` in
  ``flow/settings.tcl``) as estimated after the tree. That register is
  measured again after every pad, because a pad moves the late arrivals
  further than the mean. Routing has read the latest core register 14 to
  18 ps earlier than this estimate (344.7 ps estimated against 326.9 ps
  routed in run 006, 368.5 against 350.8 in a trial, 359.3 against 345.6 in
  run 007), so the aim leaves 4 to 8 ps under the 350 ps cap.
- The half and quarter trees are then padded up to the mean that the core
  tree reached, where they are earlier.
- Shift mode is then padded on the ``B1`` inputs alone, to the core mean in
  shift mode at FF, where shift-mode hold is decided.
- Repairs keep off the pads and the divider drivers (``set_dont_touch``).

In run 007 the core tree measured 252 ps before padding, and the half and
quarter trees 332 and 341 ps, as estimated after the tree. Five pads brought
the latest core register to 359.3 ps and the core mean to 318.4 ps, where
padding stopped. The half tree stayed 11.5 ps and the quarter tree 20.4 ps
above the core tree in func. In shift mode three pads on the half mux and
two on the quarter mux brought both trees to within 2.2 ps of the core mean
at FF. The routed layout read the latest core register 14 ps earlier than
the estimate (345.6 ps against 359.3 ps).

The management tree is short in func (about 100 ps), and nothing in func
times it against ``core_clk``. In shift mode ``core_clk`` reaches it through
the test mux, so 17 pads on ``B1`` bring its mean to within 0.4 ps of the
core mean at FF as estimated, and 7 ps after routing. The scan chains never
cross between the management family and the core family, but the tree still
shares the scan clock with them.

Port budgets and repair
-----------------------

The SDC counts port budgets from the mean clock arrival once
``clock_tree_built`` is set. A port delay with a reference pin does not
replace one that was read before the tree, so the repair runs in a session
of its own that reads each SDC once, after the tree. Every later stage does
the same.

``clock_repair.tcl`` first reorders the scan chains against the built tree
(below) and puts a buffer on every port that switches, since sign-off asks
for one (1,339 on the current netlist). It then runs ``repair_design`` and
``repair_timing`` for setup and hold, and detailed placement. Global route
runs both again on the routed wires.

- The timer computes no slew on a net held by case analysis, and the scan
  enable tree is constant in both modes. ``repair_design`` therefore runs
  with the case analysis on ``scan_en`` lifted, in the stage that builds the
  tree (detailed placement), after the clock tree and on the global routes.
  The ECO stage then finds no slew violator on the routed layout.
- The repair aims for 6 ps of hold slack on top of the SDC's 8 ps hold
  uncertainty (``hold_margin``), and buffers only the ends that miss it
  (``repair_setup_and_hold`` in ``tools/pnr_hooks.tcl``). At the two repair
  stages a margin of 10 ps in place of 4 ps cost about 900 buffers, and
  padding the narrow passes about 2,100 (``runs/007_hold_buffers.rst``).
  Hold inside a block has read 4 to 6 ps worse in
  flat timing at a top (``signoff help closing``), which is why 6 ps rather
  than less is kept. The ECO stage holds the routed ends to the same 6 ps in
  the router's extraction, which read the worst ends of run 007 about 1 ps
  better than sign-off (5.0 ps in func, 5.3 ps in shift, at FF).

Scan order
----------

The chains are stitched by location before the tree exists
(``flow/scan_stitch.tcl``). A link into a flop that the tree clocks later
than the flop before it then needs hold buffers in shift mode. After the
tree, ``flow/scan_order.tcl`` traces every chain back from its scan output
and cuts it into runs at its lockup latches and at any link through an odd
number of inverters. Inside each run, first and last flop kept, two
neighbours swap places wherever that lowers the cost of the three links
around them. The cost of a link is the lateness of its capture clock over
its launch clock in shift mode at FF, plus 0.5 ps for each um of wire
(``scan_order_wire_weight``). Only SI pins are reconnected, and buffers left
without a load are removed. ``scripts/scan_chains.py`` traces the reordered
chains for the scan shift run of the final netlist.

Clock report
------------

``scripts/clock_report.tcl`` measures one layout in one mode at one corner,
with only that corner's libraries loaded. ``scripts/clock_report.py`` runs
it for each mode at SS and FF (func and shift; release 2.1 adds capture,
whose lines equal shift's) and writes one table. A routed layout is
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

Run 007 (commit 0869c42), after routing, the ECO stage and extraction. A
pair figure is the worse of the two directions.

.. list-table:: Routed layout, ps
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Core insertion max
     - 345.6
     - 219.7
     - 345.6
     - 219.7
   * - Half insertion max
     - 362.0
     - 220.9
     - 349.8
     - 217.3
   * - Quarter insertion max
     - 357.8
     - 228.1
     - 336.3
     - 218.2
   * - Core skew
     - 28.1
     - 22.2
     - 28.1
     - 22.2
   * - Half skew
     - 15.7
     - 12.7
     - 15.7
     - 12.7
   * - Quarter skew
     - 4.0
     - 10.5
     - 4.0
     - 10.5
   * - Worst core-half pair
     - 32.9
     - 14.7
     - 22.9
     - 12.2
   * - Worst core-quarter pair
     - 34.4
     - 25.9
     - 15.5
     - 17.3
   * - Management mean less core mean
     - not timed
     - not timed
     - 21.0
     - 7.0

The SLVT share is 3.6% of 58,479 cells. Every target is met. The core
insertion delay keeps 4.4 ps under its cap, and the worst pair is the
core-quarter pair in func at SS (34.4 ps against 80 ps). In shift mode the
divided trees now sit within 5 ps of the core mean at FF, where run 006
had them 17 and 24 ps later.

.. list-table:: Slack by stage, run 007, ps (setup at SS, hold at FF, worst of both modes)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - half_clk setup
     - quarter_clk setup
     - Hold
   * - Tree built, before repair
     - -60.9
     - 234.2
     - 257.7
     - -50.4
   * - After repair
     - 23.9
     - 232.6
     - 270.0
     - 4.9
   * - Global route, after repair
     - 36.6
     - 229.7
     - 292.5
     - 6.1
   * - Routed and extracted
     - 49.6
     - 231.3
     - 310.2
     - -1.4
   * - After the ECO stage
     - 49.6
     - 231.3
     - 310.2
     - 6.1

These are the router's own figures with its own extraction. Routing took
the worst hold end from 6.1 ps to -1.4 ps in func at FF, and the ECO stage
brought the 204 ends under the 6 ps margin back to it.

SRAM clocks after the tree
--------------------------

The hold repair at the SRAM inputs rests on the estimate of the SRAM clock
arrival that the stages after the tree make from the placement. With each
driver beside its tap, the driver's own wire runs to the macro's clock
pin, up to 77 um in the compact derivative's first trial
(``runs/020_compact_floorplan.rst``). On that layout the routed ECO
database read the twelve SRAM clocks 8 to 46 ps earlier at FF than the
post-tree estimate of the same placement did, against 1 to 14 ps (mean 7)
at 4,000 core registers, and the repair put 1,532 buffers on the SRAM
inputs whose worst hold path then had +27.6 ps. Grade 1g25's first layout
showed the same (``doc/grade_1g25.rst``, Hold).

The cause is how the estimate prices that wire. The tree's own nets are
priced by the layers on which they will be routed; the driver's output
net, added after the tree, is priced with the signal wire values.
``set_wire_rc -clock`` and ``set_net_routing -layers`` on those nets left
the estimate as it was, and pricing every signal wire as M5 moved it by
up to 23 ps, which shows the wire is priced as signal wire.

``sram_clock_drive_place pin`` stands each driver beside its macro's clock
pin, just outside the halo, so the long wire belongs to the tapped tree
net and is priced as the tree's wires are. The compact derivative takes
it: its SRAM input hold buffers fell from 1,532 to 19 on the same netlist
and outline (trial 2 of run 020), and none on the kept plan. The default,
``tap``, keeps releases 1.0 to 2.0 as they were built; the bullet above
gives the reason it was chosen there (a tapped net carrying the wire
delayed its registers by 9 ps at the insertion cap).

Core skew and the macro clocks
------------------------------

An earlier version of the stage hung each SRAM directly on the core leaf
nearest its clock pin, and a leaf could also be a buffer in front of a
clock gate. The staging macros ``u_sram_b0_m0`` and ``u_sram_b1_m0`` both
landed on one ``BUFx4f`` leaf that fed the gate of
``u_north.u_req_fifo`` entry 1, with 55 fF of load against 5 fF on the leaf
of entry 0. That leaf switched 42 ps later than its neighbour, and the 64
registers behind the gate arrived about 60 ps after the rest of the core
tree. The other core registers spread over 31 ps.

The same registers were also the latest of the core tree, at the padding
limit, so the core tree could not be padded towards the divided trees and
the quarter-to-core pair stayed at 77.2 ps. The measured core mean also
counted the half and quarter registers, and read 12 ps late. With a buffer
of its own at every macro, a core sample of core registers only, and the
limit measured after each pad, the routed figures at SS changed as follows.

.. list-table:: Routed layout at SS, func, ps
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core insertion max
     - 344.0
     - 324.7
   * - Core insertion mean
     - 268.3
     - 312.0
   * - Core skew
     - 85.8
     - 24.5
   * - Worst core-half pair
     - 71.9
     - 30.8
   * - Worst core-quarter pair
     - 77.2
     - 37.4
   * - Hold buffers after repair
     - 6,883
     - 5,124
   * - core_clk setup slack, routed
     - 40.9
     - 25.9

The worst ``core_clk`` setup path is now a register-to-register path in
``u_regs`` (``chunks_in``) at 25.9 ps, where it was one in ``u_hostwr`` at
40.9 ps. The worst hold slack after routing fell from 6.3 ps to 2.2 ps in
shift mode at FF. Both are met, and neither change has been traced further.

Open items
----------

- The divided trees stay 12 to 25 ps later than the core tree at FF in
  func, because the core tree stops at its insertion cap (4.4 ps left).
  The 685 hold buffers on core-to-divided crossings come from this. A
  shorter divided tree would remove them. On the paths read in run 006 the
  half tree had five buffer levels in front of a clock gate where the core
  tree had three. A shorter divided tree was not tried.
- In the compact derivative the balance between the core mean and the
  divided trees follows the placement: with the latest core register held
  to the aim (351 ps), the core mean came to 292.6 ps in one trial and
  308.0 ps in the next, and the core-to-divided hold buffers to 1,171 and
  426. A bound on the tree builder's skew did not change it (run 020,
  trial 4).
- The figures rest on the fakeram views, which have a typical corner only,
  and are estimates for the macro paths.
