Scad-WBE floorplan
==================

``scad_wbe`` is one flat rectangle, 1.5 times as tall as wide, holding
twelve SRAM macros. The eight staging macros stand in two columns against
the west half of the north edge. The translation, descriptor and completion
macros form one row along the north edge of the east region. Standard cells
fill the rest: ingress along the West pins, the staging read path in the
channel between the columns, release, address generation, translation and
host write in the east region, and registers and clocking at the south
centre.

The layout is built by twelve stages in ``flow/``, each of which leaves a
database and a DEF in ``build/pnr/``. The settings of every stage are in
``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Floorplan, macros, taps, pins
     - ``floorplan.tcl``
     - ``1_floorplan``
   * - Power grid
     - ``power.tcl``
     - ``2_power``
   * - Scan flop swap
     - ``scan_swap.tcl``
     - ``3_scan_swap``
   * - Global placement
     - ``global_place.tcl``
     - ``4_global_place``
   * - Scan stitching
     - ``scan_stitch.tcl``
     - ``5_scan_stitch``
   * - Incremental global placement, scan enable tree, detailed placement
     - ``detail_place.tcl``
     - ``6_detail_place``
   * - Clock trees, balance pads, SRAM clocks
     - ``clock_tree.tcl``
     - ``7_clock_tree``
   * - Setup and hold repair on the built tree
     - ``clock_repair.tcl``
     - ``8_clock_repair``
   * - Global route and timing repair
     - ``global_route.tcl``
     - ``9_global_route``
   * - Detailed route and antenna check
     - ``detail_route.tcl``
     - ``10_detail_route``
   * - Fill, supply connections, final checks
     - ``final.tcl``
     - ``11_final``
   * - Slew ECO on the routed database
     - ``eco.tcl``
     - ``12_eco``

``make floorplan`` runs the first two stages and ``make place`` the first
six, followed by the reports in ``build/pnr/reports`` and the picture
``build/pnr/placed.png``. ``make check-floorplan`` holds the placed design
to the targets below. ``make route`` runs the last six stages, streams the
GDS to ``build/gds/scad_wbe.gds`` and draws ``build/pnr/routed.png``. The
stages from the clock tree on time both modes at SS for setup and at FF for
hold, and their shared loading is in ``flow/corners.tcl``. The clock trees
are described in ``doc/clocks.rst``.

Make decides what to redo from the content of each stage's inputs, not from
file dates. Before a stage runs, ``scripts/stage_key.py`` writes its key
beside its result (``build/pnr/9_global_route.key``):

- the SHA-256 of every file that the stage reads, which are its script and
  the scripts that it sources, the SDCs with the sign-off command's ``sdc.tcl`` that they
  source, ``tools/tools.mk``, and the database or netlist of the stage
  before it,
- the make variables that change the result (``TOOL_THREADS``, and
  ``ECO_PARASITICS`` for the ECO), and the kit's folder, whose libraries
  and LEF files are keyed by path only.

The key is rewritten only when this content changes, and the stage runs
only when its key is newer than its result. A new checkout over an old
build folder therefore redoes nothing, and a stage whose database comes out
unchanged ends the chain there. ``PNR_CPUS`` is not keyed, because the
cores do not change the result. A stage that fails removes its key, so it
runs again next time even where it saved its database before stopping.
Synthesis (``build/synth.key``), the two pictures and the GDS are keyed in
the same way. Run again from the same inputs, every stage gave an identical
database, and a clean checkout in another folder built the same final
database as a working build (run 007). The GDS differs from build to build
only in the dates of its library and cell headers.

Outline
-------

The outline is derived from the synthesized netlist until RTL freeze, when
its width is written into ``core_width`` and stays fixed.

- Macro area is 8 x 702.24 + 2 x 361.15 + 1556.10 + 351.12 = 8,247 um2.
- The core area is (cell area + macro area) / 0.52, with a width of
  sqrt(area / 1.5). The width is rounded to the 0.054 um site and the height
  to the 0.27 um row.
- The die is the core plus 2.16 um on every side for the pins.

The north row sets a lower bound on the width. From west to east it needs
the ingress strip, both staging columns and their channel, a shared halo gap,
the translation macro, the lookup strip, the descriptor macros, the pin strip
of the completion macro and the completion macro itself:

.. math::

   10 + 16.72 + 21 + 16.72 + 2 + 33.25 + 12 + 16.72 + 7 + 8.36 = 143.77\ \mu m

At 1.5 times that height the core is 31,005 um2, so the cells must take at
least 0.52 x 31,005 - 8,247 = 7,875 um2 for the row to fit at 52%. The
floorplan stage stops if the derived outline is narrower than the row or
shorter than the staging columns (4 x 42 + 3 x 2 = 174 um).

.. list-table:: First netlist (56,084 cells, 14,688 flops)
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cell area
     - 8,474 um2
   * - Core
     - 146.394 x 219.510 um
   * - Die
     - 150.714 x 223.830 um
   * - Starting utilization
     - 52.0 %
   * - Spare width over the north row
     - 2.62 um, left in the completion pin strip
   * - Utilization after placement, with taps, scan and repair buffers
     - 56.7 %

Macro placement
---------------

Every fakeram has all its signal pins on its left edge on M4, and its supply
pins are M4 bars across the whole macro. The stage finds the macros by their
master and sorts each kind by instance name, so the first four staging
macros are bank 0 (``u_sram_b0_m0`` to ``m3``, north to south) and the next
four bank 1.

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Orientation
     - Pin edge
     - Place
   * - Staging bank 0
     - ``fakeram_256x64``
     - MY
     - east
     - column at x = 10 um from the core edge, flush with the north edge
   * - Staging bank 1
     - ``fakeram_256x64``
     - R0
     - west
     - column 21 um east of bank 0
   * - Translation
     - ``fakeram7_64x256``
     - MY
     - east
     - 2 um east of bank 1, flush north
   * - Descriptors (``u_dsc_hi`` over ``u_dsc_lo``)
     - ``fakeram7_128x64``
     - R0
     - west
     - 12 um east of translation, stacked, flush north
   * - Completion
     - ``fakeram7_256x32``
     - R0
     - west
     - north-east corner of the core

Notes on the spacing:

- Rows are cut 1 um around every macro. This halo is the keep-out, and no
  cell may be placed in it.
- Stacked macros are 2 um apart, so the gap between them is entirely halo
  and holds no short rows without taps.
- Each pin edge has at least 5 um of rows in front of it for hold buffers.
  Two facing pin edges therefore need 12 um: the staging channel has 21 um,
  the lookup strip 12 um. The completion strip needs 7 um in front of the
  descriptors' plain edge.
- Bank 1 and the translation macro face each other with plain edges and share
  one 2 um halo gap.
- Macro x is on the 0.054 um site grid and y on the 0.048 um M4 pitch, so
  every macro pin lands on an M4 track.
- Macros sit flush with the north and east core edges to avoid row pieces
  without taps.
- Tap cells are placed in a checkerboard at a distance of 25 um, with a tap
  at both ends of every row piece. The early sign-off run on the placed DEF
  found every cell within the kit's tap distance.

Staging write data crosses bank 0 and read data crosses bank 1 on M5 to M7,
which the macros leave free.

Pins
----

Ports are placed by query from their names. West and east pins use the
horizontal layers M4 and M6, north and south pins the vertical layers M5 and
M7, and no pin comes within 3 um of a die corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Count
     - Region
   * - West
     - ``chk_*``
     - 306
     - whole edge
   * - East
     - ``axi_*``
     - 657
     - from the south corner to 1 um below the completion macro
   * - North
     - ``dsc_*``, ``xlt_*``, ``cpl_*``
     - 335
     - above the east region, from the east edge of bank 1
   * - South
     - ``reg_*``
     - 83
     - 4 to 30 um west of the die centre
   * - South
     - ``core_clk``, ``mgmt_clk``
     - 2
     - die centre, 2 um apart, on M5
   * - South
     - ``div_rst_n``, ``core_rst_n``, ``mgmt_rst_n``, ``test_mode``,
       ``scan_en``
     - 5
     - 2 to 12 um east of the die centre
   * - South
     - ``scan_in[i]``, ``scan_out[i]``
     - 32
     - pairs spread evenly along the edge in index order, on M7

The east edge is the densest. Its region runs 172 um, but the pins take
only part of it: release 1.2's abstract (``views/scad_wbe.lef``) has the 657
East pins between y = 3.08 and 128.75 um, 0.192 um a pin, against 0.048 um
tracks on M4 and 0.064 um on M6. (An earlier text gave 0.26 um a pin over
172 um, which is the region, not the pins.)

Routing
-------

Signals are routed on M2 to M7 and the clock trunks on M4 to M7. M1 holds
only cell pins and rails, and M8 and M9 only the power mesh. The global
route stage stops if any overflow is left, and no layer has needed a
capacity adjustment so far.

.. list-table:: Netlist of 50,622 cells, routed
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after routing, with clock trees, port and hold buffers
     - 59.9 %
   * - Track use of the global route, M2 to M7
     - 13.1 % (M4 fullest, 18.8 %)
   * - Tightest global route spot
     - 119 % of capacity over 2 um, over staging bank 1
   * - Die area above 100 %
     - 0.6 %
   * - Global route overflow
     - 0
   * - Wire length (global route)
     - 526,901 um
   * - Detailed route violations
     - 0
   * - Antenna violations (the kit's LEF has no rules)
     - 0

The tightest spot moves with the netlist. On the two netlists before this
one it lay at the pin edge of the translation macro, where the lookup strip
meets the logic below the north row. The detailed route ends with no
violation in every case.

The fakeram macros have no layout in the kit, so they stay empty cells in
the GDS, which is merged with KLayout by ``scripts/merge_gds.py``.

Slew ECO
--------

Run 005 failed sign-off on 30 pins over the 320 ps slew limit at SS, in both
modes. All of them were loads of two scan enable nets, each driven by an
``INVx1`` through 16 to 18 fF of routed wire. The router's reports missed
them because ``scan_en`` is held by case analysis in both modes, and the
timer computes no slew on a constant net, so no repair stage saw them
either.

The cause is now repaired where the tree is built. ``repair_design`` runs
with the case analysis on ``scan_en`` lifted in detailed placement, after
the clock tree and on the global routes, so the routed wire is in view
before detailed routing.

``eco.tcl`` stays as the scripted way to mend whatever the routed database
still shows. It reads the final stage's extraction (or sign-off's
``SS.spef`` of ``11_final`` from the folder ``ECO_PARASITICS``), lists the
slew violators with the case analysis lifted, and resizes each driver of a
slow net to drive strength 3. Every other cell is locked during
legalization, only the nets on the resized drivers are rerouted, and the
fill is placed again. With no violator it keeps the routed layout as it is.
It writes what it changed to ``reports/12_eco_changes.rpt``, extracts
``12_eco`` and stops if any slew violator is left. In run 006 it resized
``rebuffer3454`` and ``rebuffer7`` (``INVx1`` to ``INVx3``), which took
the worst slew on the scan enable tree from 386 ps to 179 ps. On the
current build it finds no violator and changes nothing.

Power grid
----------

The block is fed through M9 pins, which are the whole M9 straps. Signals
route on M2 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pair pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27
   * - M5
     - straps, joined to the rails by via stacks
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - mesh, centred on the core
     - 1.6
     - 10.8
   * - M9
     - mesh and block pins, centred on the core
     - 1.6
     - 10.8

- Over each macro a macro grid adds M5 straps every 2.16 um, joined to the
  macro's M4 supply bars below and to the core's M6 straps above.
- Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um,
  and between M8 and M9 0.114 um. The default via arrays break the kit's cut
  spacing above M6.
- M8 and M9 are centred on the core, so that the last pair at each edge
  carries both nets whatever the outline.
- The M7 straps take about 10% of M7 tracks. M5 and M6 keep the stock
  pitch of the kit.

IR drop
-------

The target is 2% of 0.63 V (12.6 mV) per rail at SS. The detailed placement
stage estimates it with the placed cells at the tool's default activity and
the macros at the power that the target assumes: 2 mW for each
``fakeram_256x64`` and 1 mW for each other macro. The M8 and M9 resistances,
which the platform leaves out, are taken from the extraction rules
(8.4e-3 and 8.9e-3).

.. list-table:: First netlist, after detailed placement (estimate)
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD drop
     - VSS drop
   * - As built
     - 54.2
     - 2.05 %
     - 1.85 %
   * - M8 and M9 at 21.6 um
     - 54.2
     - 2.27 %
     - 2.17 %
   * - M5 at 2.7 um
     - 54.2
     - 1.98 %
     - 1.29 %
   * - M7 at 5.4 um
     - 54.2
     - 1.95 %
     - 1.81 %
   * - M5 at 2.7 um and M7 at 5.4 um
     - 54.2
     - 1.87 %
     - 1.20 %

The worst VDD drop is local. Only 4 of 65,323 supply pins lie above 2%, all
in one cluster of three large repair buffers at the west end of a row in the
lookup strip, and all but 20 are under 1.5%. A denser grid moves that
spot little, so we keep the stock M5 pitch and leave the spot to the timing
repair stages, which place and size those buffers again. Note that the
default activity is not the workload's, so the figures are estimates until
sign-off reads the workload's activity.

Scan
----

After the floorplan, every ``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to
``x3`` of the same threshold flavour, rebuilt under its own name with the
same nets. Left out by name are the two flops of every ``wbe_sync`` instance
(``*sync*/u_stage0`` and ``u_stage1``) and the two divider flops, whose QN
outputs are the divided clocks. Clock gates and macros are not flops. A flop
with no scan twin stops the stage.

After the first global placement the scan flops are stitched into 16 chains
by location:

- Each flop's clock tree root is found by walking back from its clock pin
  through buffers, inverters and clock gates.
- Trees are grouped into clock families, ``core_clk`` with ``half_clk`` and
  ``quarter_clk``, and ``mgmt_clk`` alone. A chain never leaves its family,
  because a path between asynchronous clocks cannot be timed in functional
  mode. The chains are shared out to the families by flop count, at least
  one each.
- Within a family each tree fills whole chains first. Its remainders share
  the last chains, and a ``DLLx1`` lockup latch, clocked by the launching
  flop's clock, sits where such a chain changes tree.
- A chain of one tree runs up the left half of its flops and down the right
  half, so both of its ends lie low. The chains take the ``scan_in`` and
  ``scan_out`` pairs in x order.
- The RTL ties ``scan_out`` low. The tie is disconnected, and removed once
  it drives nothing, before the port is joined to its chain.
- ``scan_en`` drives every SE pin. The detailed placement stage bounds the
  fanout of the ``scan_en`` port to 24, so that the repair builds it a
  buffer tree.

.. list-table:: First netlist
   :header-rows: 1

   * - Family
     - Flops
     - Chains
     - Longest chain
     - Lockup latches
   * - ``core_clk``, ``half_clk``, ``quarter_clk``
     - 14,610
     - 15
     - 974
     - 2
   * - ``mgmt_clk``
     - 66
     - 1
     - 66
     - 0

No chain holds a synchronizer, so none ends on a synchronizer's first stage.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF, the
kit's LEF files and ``flow/settings.tcl``, and fails on any of these:

- core aspect ratio off 1.5 by more than 0.5%, or rows outside the core;
- starting utilization (netlist cells and macros over the core, taps left
  out) more than 1.5 points from 52%;
- a macro missing, unfixed, outside the core, off the site or M4 grid, in the
  wrong orientation, or closer than 2 um to another;
- the staging columns, lookup strip or completion corner away from the plan,
  or pin edges not facing their strip;
- a cell or row within the halo of a macro, or less than the pin-edge room
  in front of a macro's pins;
- a port on another side or layer than its interface's, overlapping pins, or
  ``core_clk`` more than 2 um from the die centre;
- signal layers other than M1 to M7 at most, signal wiring above M7,
  supply pins off M9, or no M8 and M9 mesh;
- a plain flop left outside the named exclusions, a synchronizer in a chain,
  an SE pin off the ``scan_en`` tree, a chain that does not run from
  ``scan_in[i]`` to ``scan_out[i]``, a change of clock tree without a lockup
  latch, or a scan flop in no chain.

A check that cannot read its inputs fails. ``make check-floorplan-bad``
applies ``tests/cases/floorplan_bad`` to a copy of the placed DEF and of the
settings (a macro turned away from the channel, a pin off its edge, a pin on
M8, a tap cell on a macro, a broken chain and M8 among the signal layers)
and passes only if the check fails on each of them.

With ``macro_plan compact`` in the settings that ``--grade-settings`` names
(the compact derivative's), the outline and macro items follow the
derivative's plan instead of the north row: the die area at most
``die_area_max``, the core height within one row of 1.5 times the width,
the starting utilization within 1.5 points of the derived figure, each
macro at its place below, the descriptors in the north-east corner, the
completion macro's pin edge in line with the translation's and
``completion_gap`` below it, and a lookup strip of at least 12 um. Every
other item stays. ``tests/cases/floorplan_compact_bad`` moves the completion
macro 3 um off the translation's pin edge and asks for a 16 um lookup
strip; the check must fail on the macro's place, the completion's line,
the strip and the halo items.

Compact derivative
------------------

Release 3.0 is release 1.2's function (the patched copy's RTL and netlist,
32 tracker entries, 1.125 GHz, the base grade's constraints) in a die of at
most 27,700 um2, 85% of the base grade's, with the core still 1.5 times as
tall as wide. Its settings are ``grades/compact/settings.tcl``, read after
``flow/settings.tcl``; its make file is ``grades/compact/grade.mk``
(``make GRADE=compact ...``), and it builds into ``build/compact/``. The
trials that settled the plan are in ``runs/020_compact_floorplan.rst``.

Outline
~~~~~~~

With the 2.16 um pin margin on every side, a core of width w has a die of
(w + 4.32) x (1.5 w + 4.32). The goal gives

.. math::

   1.5 w^2 + 10.8 w + 18.66 \le 27{,}700 \quad\Rightarrow\quad w \le 132.29\ \mu m

The widest core on the 0.054 um site grid is 132.246 um (2,449 sites); its
height, 1.5 w rounded to the 0.27 um row, is 198.45 um (735 rows, 0.081 um
over 1.5 w, within one row). The die is 136.566 x 202.77 um = 27,691.5 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact (``build/compact/pnr``)
     - Release 1.2 (base grade)
   * - Core
     - 132.246 x 198.45 um (26,244 um2)
     - 143.802 x 215.73 um (31,022 um2)
   * - Die
     - 136.566 x 202.77 um (27,691.5 um2)
     - 148.122 x 220.05 um (32,594 um2)
   * - Netlist cells at the floorplan
     - 7,917.9 um2
     - 7,878.8 um2 (release 1.0's netlist)
   * - Macros
     - 8,247.4 um2
     - 8,247.4 um2
   * - Starting utilization, (cells + macros) / core
     - 61.6%
     - 52.0%
   * - Design area after the routed ECO, stage report
     - 18,095 um2, 69%
     - 59.9% (release 1.0's layout)

The starting utilization follows from the die and the netlist, so it is no
setting here: (7,917.9 + 8,247.4) / 26,244 = 61.6%. The settings hold 0.61
for the floorplan check, which allows 1.5 points either way.

Two things bound the core from below. The staging columns need
4 x 42 + 3 x 2 = 174 um of height plus the pin-edge room under them, and
the north row without the completion macro needs

.. math::

   10 + 16.72 + 21 + 16.72 + 2 + 33.25 + 12 + 16.72 = 128.41\ \mu m

at release 1.2's strip widths. The core has 3.84 um over that row, which
widens the staging channel to 24.83 um (trial 3 of run 020), and 24.45 um
under the staging columns. A core as narrow as the row (128.41 x 192.6 um,
die 26,135 um2) would start at 65%; below that the macro plan must change
again.

Macro placement
~~~~~~~~~~~~~~~

Today's north row needs 143.77 um and the core has 132.25, so one macro
must leave the row. The data flow decides which, and where each goes
(positions in um from the DEF, lower left and upper right corners):

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation, pin edge
     - Place
     - Why
   * - Staging bank 0
     - MY, east
     - x 12.15 to 28.87, four macros from y 200.59 down to 26.59
     - chunks enter on the West into ingress and staging, as in release
       1.2: 10 um of rows between the West pins and the column hold the
       ingress logic and the input port buffers
   * - Staging bank 1
     - R0, west
     - x 53.68 to 70.40, the same rows
     - both banks face the 24.83 um staging channel, where the write and
       read paths sit; release reads staging from there and the read data
       cross bank 1 on M5 to M7
   * - Translation
     - MY, east
     - x 72.41 to 105.66, y 153.79 to 200.59, flush north
     - address generation reads it; its 521 pins face the lookup strip
       and the ``xlt_*`` pins stand above it
   * - Descriptors (``u_dsc_hi`` over ``u_dsc_lo``)
     - R0, west
     - x 117.67 to 134.39, y 155.38 to 200.59, the north-east corner
     - release and address generation read them across the 12 um lookup
       strip, and the ``dsc_*`` pins stand above the strip's west end
   * - Completion
     - MY, east
     - x 97.31 to 105.67, y 109.78 to 151.78, under the translation macro
     - it leaves the north-east corner: write responses come in from the
       East and its records leave on the North, so it stays in the north
       half of the east region, its pin edge in line with the
       translation's and facing the logic below the lookup strip. On the
       east edge it would stand in front of the East pins.

- Halos of 1 um, 2 um between stacked macros, and the pin-edge room of
  5 um hold as in release 1.2. The completion macro's pin edge has 28.7 um
  of rows in front of it, its top edge the 2 um gap under the translation.
- The descriptors stand 0.02 um short of the east core edge (the site grid)
  and the stack ends 45.2 um below the north edge, above the East pin
  region.
- Macro x is on the site grid and y on the M4 pitch, as before.

Pins
~~~~

Each interface keeps its edge, its order along the edge, its layers and
its shapes. ``scripts/remap_pins.py`` reads release 1.2's abstract and
maps each edge's pin centres linearly from their span there onto the
region that ``pin_regions`` gives, then sets each on the nearest free track
of its layer, keeping the order. North and south move by a whole multiple
of 0.192 um, the common pitch of the M5 and M7 tracks, so every pin keeps
its place on its tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.2 (um along the edge, mean pitch)
     - Compact region (um) and mean pitch
     - Clear of the macros
   * - West (``chk_*``)
     - 306 (195 M4, 111 M6)
     - 3.08 to 216.88, 0.701
     - 3.0 to 199.77, 0.645
     - staging bank 0 stands 10 um inside the core edge, as in release 1.2
   * - East (``axi_*``)
     - 657 (389 M4, 268 M6)
     - 3.08 to 128.75, 0.192
     - 3.0 to 150.0, 0.224
     - nothing within 30.9 um of the edge below the descriptor stack
       (y 155.38)
   * - North (``dsc_*``, ``xlt_*``, ``cpl_*``)
     - 335 (196 M5, 139 M7)
     - 66.58 to 144.97, 0.235
     - 55.06 to 133.45 (moved by 11.52), 0.235
     - on M5 and M7, over the macros, which block M1 to M4 only
   * - South (``reg_*``, clocks, resets, test, scan)
     - 122 (54 M5, 68 M7)
     - 6.93 to 141.20, 1.110
     - 1.17 to 135.44 (moved by 5.76), 1.110
     - nothing stands at the south edge; ``core_clk`` is 0.04 um from the
       die centre

The West edge cannot keep release 1.2's pitch: 306 pins at 0.701 um need
213.8 um, and the die is 202.77 um tall. The region takes the whole edge
less 3 um at each corner. The East region ends 4.4 um under the
descriptors' halo, and the north region starts over staging bank 1, since
335 pins at release 1.2's pitch need 78.4 um and the north edge east of
bank 1 is 66.2 um long. The south region reaches 1.17 um from each corner to keep 1.110 um
a pin.

``scripts/check_pins.py`` (``make GRADE=compact check-pins``) holds the
derivative's abstract, or a placed DEF, to release 1.2's abstract,
interface by interface: the same pins, each on the same edge and layer and
with the same shape, in the same order along the edge, inside its region
and no finer than the edge's pitch floor (``pin_pitch_floor``), and no macro
within 5 um of the West and East edges over their regions. The bad cases
``tests/cases/pins_swapped_neighbours.sed``, ``pins_other_edge.sed`` and
``pins_other_layer.sed`` must each fail on that item alone.
``check-outline``, which holds grade 1g25 to release 1.2's outline and
pins, does not apply to the derivative.

Clock tree
~~~~~~~~~~

The trees are built as in release 1.2 (``doc/clocks.rst``), with two
settings of the derivative's own: each SRAM clock driver stands beside its
macro's clock pin (``sram_clock_drive_place pin``), and the latest core
register after the tree aims at 351 ps (``core_insertion_aim``), so that the
routed insertion stays at least 5 ps under the 350 ps cap. The SRAMs stay
ahead of the registers: on the routed ECO database (its extraction, late
rising arrival) their clocks arrive at 163 to 180 ps at FF and 262 to
282 ps at SS, against a core register mean of 200.6 and 324.7 ps. The
routed core insertion is 342.9 ps at SS, the half and quarter trees 349.7
and 340.2 ps, with skew at most 31.7 ps within a tree and 24.5 ps on a
cross-ratio pair (clock report).

Spares
~~~~~~

The derivative has release 1.2's spares: 24 clusters of 12 gates
(``spare_cluster_count``; the base rule of one cluster for each 900 um2 of
rows would give about 19 in this core) and spare flops of at least 14
(``core_clk``), 6 (``half_clk``), 4 (``quarter_clk``) and 4 (``mgmt_clk``)
(``spare_flops_by_clock``). ``make GRADE=compact spare-report`` compares
them by cell and clock with ``grades/compact/release_1_2_spares.tsv``,
release 1.2's summary written by ``scripts/spare_report.py``.

Power grid
~~~~~~~~~~

The grid of release 1.2 is drawn again on the new core: the same layers,
widths and pitches, the M8 and M9 meshes centred on the core, and the M9
straps as the block's supply pins, 12 for ``VDD`` and 12 for ``VSS`` (1.6 um
wide, 10.8 um apart; release 1.2 has 13 and 13). The detailed placement
stage's estimate, at the tool's default activity, read 1.66% on ``VDD`` and
1.22% on ``VSS``; sign-off's figures are in ``doc/integration.rst``.
