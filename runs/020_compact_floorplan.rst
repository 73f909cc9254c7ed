020: compact derivative, trial floorplans
=========================================

Release 3.0 lays out release 1.2's function (the patched copy's RTL, 32
tracker entries, 1.125 GHz, the base grade's constraints) in a die of at
most 27,700 um2. The outline, macro plan and pin regions are derived in
``doc/floorplan.rst`` (Compact derivative); this record holds the trials
that settled them. Every trial ran the regular flow (``make GRADE=compact``,
4 threads on cores of its own) from the same synthesized netlist
(``build/compact/synth``, 51,074 cells, equal to release 1.2's patched
copy's), in a build folder of its own (``build/compact/t1`` to ``t4``, not
committed). Each was judged at global route and then routed to the ECO
stage, which takes about four minutes here, so that the hold buffers and
the routed insertion could be read too.

Figures come from the stages' own reports: setup at SS after the tree
(stage 8) and after the global route's repair (stage 9), the global route's
congestion report (``GRT-0096``, ``GRT-9011``), ``make route-map``
(``scripts/route_map.py``, from the guides), ``make edge-access``
(``flow/edge_access.tcl``: the detailed router's first iteration on a copy,
its violations counted in a 5 um strip along each die edge), the clock
report (``scripts/clock_report.py``) and the cell classes
(``scripts/cell_classes.py``) on the routed ECO database. The router's
figures are its own estimates, not sign-off's.

Outline and plan common to all trials
-------------------------------------

- Core 132.246 x 198.45 um, die 136.566 x 202.77 um (27,691.5 um2), start
  utilization 61.6% (7,917.9 um2 of cells and 8,247.4 um2 of macros).
- Staging columns as in release 1.2 (bank 0 MY 10 um from the west core
  edge, bank 1 R0, four macros each from the north edge with 2 um gaps);
  translation MY 2 um east of bank 1, flush north; descriptors R0 stacked in
  the north-east corner; completion MY under the translation, its pin edge
  in line with the translation's and 2 um below it.
- Pins: release 1.2's, edge by edge, mapped linearly onto the settings'
  regions (``scripts/remap_pins.py``).

.. list-table::
   :header-rows: 1

   * - Trial
     - t1
     - t2
     - t3 (kept)
     - t4 (not kept)
   * - Change from the trial before
     - first plan: staging channel 21 um, lookup strip 15.84 um
     - north pins moved by a multiple of 0.192 um; SRAM clock drivers
       beside their pins; core insertion aim 351 ps
     - staging channel 24.83 um, lookup strip 12 um
     - t2's placement, tree builder held to 30 ps of skew
   * - Setup after the tree, stage 8 (ps)
     - +24.3
     - +24.8
     - +16.0
     - +27.8
   * - Hold buffers added at stage 8
     - 4,230
     - 2,677
     - 1,710
     - 2,660
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Track use M2 to M7 (M4)
     - 17.1% (24.6%)
     - 17.7% (25.2%)
     - 18.0% (24.8%)
     - 17.7% (25.2%)
   * - Tightest spot
     - 119% at (60.4, 150.5), over staging bank 1
     - 119% at (50.2, 62.7), bank 1's pin edge
     - 120% at (53.6, 66.1), bank 1's pin edge
     - 119% at (60.4, 59.3), over bank 1
   * - Die above 100%
     - 1.7%
     - 2.0%
     - 2.5%
     - 2.1%
   * - Setup after the global route's repair (ps)
     - +17.5
     - +11.1
     - +19.2
     - +11.5
   * - First-iteration router violations, W / E / N / S strip
     - 55 / 33 / 22 / 61
     - 63 / 13 / 262 / 68
     - 63 / 12 / 65 / 67
     - 61 / 8 / 159 / 58
   * - Routed: violations, setup, hold (ps)
     - 0, +24.5, +6.1
     - 0, +13.8, +6.3
     - 0, +29.0, +6.1
     - 0, +16.2, +6.1
   * - Core insertion max at SS, clock report (ps)
     - 350.6 (over the 350 cap)
     - 331.6
     - 342.9
     - not run
   * - Hold buffers, routed
     - 4,498
     - 2,841
     - 1,954
     - 2,870

Use of M4 to M7 in a 10 um strip along each die edge, from the guides
(``make route-map``; M4 / M5 / M6 / M7, then the fullest tile of any layer
in the strip). The guide count reads within 0.6 points of the router's
own figures on M5 to M7 and above them on M2 to M4, where pin access
guides count too:

.. list-table::
   :header-rows: 1

   * - Edge
     - t1
     - t2
     - t3 (kept)
     - t4
     - Release 1.0
   * - West
     - 19.9 / 14.7 / 7.3 / 13.8; 59%
     - 19.6 / 13.9 / 8.5 / 13.0; 60%
     - 19.3 / 14.6 / 8.2 / 13.3; 55%
     - 19.7 / 13.8 / 8.5 / 12.9; 63%
     - 4.2 / 0.5 / 3.2 / 0.8; 42%
   * - East
     - 19.5 / 7.2 / 6.1 / 5.2; 45%
     - 20.3 / 7.4 / 7.2 / 6.1; 57%
     - 20.3 / 6.5 / 6.8 / 4.5; 47%
     - 20.4 / 7.4 / 7.1 / 6.2; 63%
     - 15.5 / 4.6 / 7.0 / 3.1; 57%
   * - North
     - 23.6 / 7.4 / 19.1 / 6.1; 116%
     - 26.2 / 8.2 / 21.3 / 7.2; 116%
     - 26.5 / 8.5 / 23.4 / 7.8; 117%
     - 26.1 / 8.0 / 21.1 / 7.1; 122%
     - 13.1 / 7.0 / 11.0 / 6.1; 79%
   * - South
     - 29.9 / 9.0 / 19.1 / 4.2; 85%
     - 31.2 / 9.1 / 20.8 / 3.3; 87%
     - 27.2 / 8.4 / 16.8 / 4.2; 75%
     - 31.3 / 8.9 / 20.6 / 3.3; 86%
     - 12.6 / 4.8 / 6.7 / 2.4; 72%
   * - Whole die
     - 31.2 / 12.4 / 21.7 / 11.9
     - 31.6 / 12.9 / 22.3 / 12.9
     - 31.3 / 13.0 / 23.6 / 13.4
     - 31.7 / 12.9 / 22.4 / 12.7
     - 24.4 / 10.4 / 16.1 / 9.9

The north strip's fullest tile is the ``dsc_*`` pins' (137 pins in
10.75 um, as in release 1.2), in the die margin above the translation
macro's east end. Every strip is busier than release 1.0's, the west most
of all, where release 1.0's strip carried almost nothing above M4; that
difference was not traced further.

The congestion maps are committed as ``doc/images/route_map_compact_t1.png``
to ``t3.png``, and release 1.0's as ``route_map_release_1_0.png``, each
written by ``scripts/route_map.py`` from its stage 9 DEF and guides (the
fullest layer of each 2.28 um tile; blue under 50%, green, yellow, red at
100%, white above). Their tiles over a macro count M5 to M7 only.

Release 1.0's layout, in the base grade's outline, had 13.3% of track use
(M4 19.0%), its tightest spot at 115% and 0.4% of the die above 100% on the
same stage, and 5,681 first-iteration violations in all.

Trial 1: the first plan
-----------------------

The global route ended without overflow after three extra rounds. Its
tightest spot sat over the north end of staging bank 1's second macro,
where east-west M6 traffic from the staging channel runs along the
translation macro's south edge. The north strip's fullest tile (116%, M4)
lay at the ``dsc_*`` pins, which release 1.2 packs at 0.079 um a pin.

What it showed to be wrong:

- 37 pairs of north M7 pins on adjacent tracks, which release 1.2's
  abstract never has. The north region had moved the pins by 11.558 um,
  which is no multiple of 0.192 um (the common pitch of M5 and M7 tracks),
  so M7 pins snapped across their M5 neighbours and the order rule pushed
  them one track on.
- 1,532 hold buffers at the SRAM inputs, whose worst hold path had +27.6 ps
  once routed: padding for a clock that did not come. Each SRAM clock
  driver stood at its tap and drove up to 77 um of wire to the macro; the
  post-tree estimate read the SRAM clocks 8 to 46 ps later than the routed
  layout did, against 1 to 14 ps (mean 7) at the registers. Neither
  ``set_wire_rc -clock`` nor ``set_net_routing`` on those nets moved the
  estimate; pricing them as M5 moved it by up to 23 ps. The driver's own
  wire is priced as signal wire, while the tree's nets are priced by the
  layers they are routed on (``doc/clocks.rst``, SRAM clocks).
- Core insertion 350.6 ps at SS, over the cap, with the flow's aim of
  360 ps for the latest core register after the tree (357.1 ps reached).

Trial 2: pins on tracks, SRAM drivers at their pins, a lower aim
----------------------------------------------------------------

The north and south regions now move the pins by multiples of 0.192 um
(north 11.52 um, south 5.76 um), so every pin keeps its place on its track
and no new adjacent pair appears. The SRAM clock drivers stand beside
their macros' clock pins, so that the long wire belongs to the tap's net.
The core insertion aim went down to 351 ps.

SRAM input hold buffers fell from 1,532 to 19, and all hold buffers from
4,498 to 2,841. Core insertion came out at 331.6 ps.

What it showed to be wrong:

- The tightest spot again at staging bank 1, now at its pin edge in the
  channel.
- The core tree's latest register reached the aim with the core mean at
  292.6 ps, so the divided trees stood 29.7 and 27.9 ps after it, and the
  hold repair put 1,171 buffers on core-to-divided paths (release 1.0:
  685).
- Setup +11.1 ps after the global route.

Trial 3: a wider staging channel
--------------------------------

The row's spare width (3.83 um over the 12 um lookup strip) went to the
staging channel, 24.83 um against release 1.2's 21, which moves bank 1,
the translation and the completion macro east. The tightest spot stayed at
bank 1's pin edge (120%) and the die share above 100% rose to 2.5%, so the
channel width does not set that spot: it is the M4 pin access of the
macro's edge and the crossing traffic at the same place. The new
placement gave a tree whose core mean after padding (308.0 ps) stood 6.0
and 9.2 ps before the divided trees, with the latest core register at the
aim (351.3 ps), and the hold repair put 426 buffers on core-to-divided
paths. Routed: setup +29.0 ps, hold +6.1 ps, core insertion 342.9 ps (7.1
ps under the cap), 1,954 hold buffers. This plan was kept.

Trial 4: a bound on the tree's skew (not kept)
----------------------------------------------

Trial 2's placed database with the tree builder held to 30 ps of skew
(``-max_skew``), to see whether a tighter tree would let the core mean
rise closer to the divided trees under the same aim. The tree came out
nearly as trial 2's (core mean 292.4 ps, divided trees 29.9 and 28.1 ps
later), with 2,870 hold buffers, so the bound is not what sets the spread
between the core mean and the latest core register. The change to the tree
script was taken out again.

What limits the plan
--------------------

The staging columns need 174 um of height and the north row, without the
completion macro, 128.41 um of width (the staging columns and channel at
their release 1.2 widths, a 2 um gap, the translation macro, a 12 um lookup
strip and the descriptors). Both fit the 132.246 x 198.45 um core with
3.8 um and 24.5 um to spare. A core at that row width alone (128.41 x
192.6 um, die 26,135 um2) would start at 65% and route at about 73%; the
global route already reaches 18% of track use against release 1.2's 13%,
with its tightest spots at the staging macros' pin edges.
