Speed grade 1g25
================

Grade 1g25 is release 1.2's function with ``core_clk`` at 1.25 GHz
(800 ps), built as a layout of its own in release 1.2's outline and pin
plan, so that a chip can take either grade. ``ID`` stays 0x57424502 and
the testbench is the one that release 1.2 signs off with. The grade has
48 tracker entries where release 1.2 has 32, which keeps the workload at
one chunk each 8 core cycles against the host's 200 ns write responses.
The base grade (releases 1.0 to 1.2, 888.9 ps) builds as before.

Targets
-------

Only the clock periods and the budgets tied to them change. Each
neighbour runs in the same grade, so each port budget keeps the share of
its period that the base grade has.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Grade 1g25
   * - ``core_clk`` / ``half_clk`` / ``quarter_clk`` / ``mgmt_clk``
     - 888.9 / 1,777.8 / 3,555.6 / 5,000 ps
     - 800 / 1,600 / 3,200 / 5,000 ps
   * - Setup uncertainty, 3% of each period
     - 26.7 / 53.4 / 106.7 / 150 ps
     - 24 / 48 / 96 / 150 ps
   * - West ``chk_*``, east ``axi_*``, north ``dsc_*`` ``xlt_*`` ``cpl_*``
     - 400, 700, 1,400 ps
     - 360, 630, 1,260 ps
   * - South ``reg_*``
     - 2.5 ns
     - 2.5 ns
   * - ``div_rst_n``, ``scan_in*`` in func (the project's own)
     - 400, 200 ps
     - 360, 180 ps
   * - ``core_rst_n`` bound, two core periods
     - 1,777.778 ps
     - 1,600 ps
   * - ``mgmt_clk`` crossings both ways and ``scan_out*``, one core period
     - 888.889 ps
     - 800 ps
   * - Scan shift
     - 100 MHz on ``core_clk``, dividers bypassed
     - the same

Insertion delay and skew caps, corners, OCV, the SLVT allowance, the
layers, the IR drop limit, the die area, the throughput and the two fixed
latencies are the base grade's.

Build
-----

``make GRADE=1g25 TARGET`` works on the grade's build, and ``make
signoff-1g25`` rebuilds it to GDS, runs the project's checks and signs it
off. ``grades/1g25/grade.mk`` names the grade's folders
(``build/1g25``), SDCs and settings, ahead of every other make file.

- Sources. ``build/1g25_src`` is release 1.2's patched copy
  (``build/eco_src``) with the grade's patches: ``01_design.patch`` gives
  the design description ``core_clk`` at 0.8 ns and its own paths, and
  ``02_tracker.patch`` sets ``TRACKER_ENTRIES`` to 48.
- Constraints. ``constraints/grades.tsv`` holds every period, uncertainty
  and budget of each grade, and ``scripts/grade_sdc.py`` writes the SDCs
  of both grades from it and from ``constraints/template/``. ``make
  check-sdc`` holds the committed SDCs to the table. The clock check of
  every stage reads the grade's periods, ratios and core-period bounds
  from the same table and stops a stage that loads anything else. Its bad
  cases are sed scripts on the grade's own SDC, and three of them put a
  base-grade period or bound into a 1g25 run.
- Outline. ``scripts/lef_pins.py`` reads release 1.2's abstract
  (``views/scad_wbe.lef``) and gives the floorplan the die, the core and
  all 1,420 signal pins, layer, position and size. The 554 pins whose
  depth is an odd number of database units are drawn again through the
  database, since ``place_pin`` centres a shape on a whole unit. ``make
  GRADE=1g25 check-outline`` compares the layout's DEF with the abstract,
  and ``check-abstract-pins`` compares the grade's own abstract with it;
  each fails on a moved pin (``tests/cases/outline_moved_pin.sed``,
  ``abstract_moved_pin.sed``). The macro placement follows from the same
  core and is release 1.2's.
- Settings. ``grades/1g25/settings.tcl`` is read after
  ``flow/settings.tcl`` in every stage. It adds the spare cells after the
  clock tree and sets the setup margin of the routed ECO. Every other
  setting is the base grade's.

Starting point
--------------

Release 1.2's routed database timed with the grade's constraints (``make
release-1.2-at-1g25``, run 014) fails setup at 100 endpoints at SS, and
nothing else:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack
   * - Core internal
     - 90
     - -35.0 ps
   * - Through a macro
     - 10
     - -38.9 ps
   * - Core to divided clocks and back, ports, resets, shift, hold at FF
     - 0
     - met

The worst path is the one-cycle translation lookup: the translation
SRAM's read (240 ps with the 10% derate of its typical view), the tag
compare and hit select, and a fanout of 40 into ``tr_host``. The ports
lose nothing, since their budgets scale with the periods.

Synthesis at 800 ps gave 51,264 cells (release 1.2 51,074) and 15,994 um2,
with an estimated miss of 5 ps. After placement the worst setup slack was
+24.0 ps with ideal clocks, within the 5% of the period that we accept
before routing, so the regular flow went on unchanged.

Tracker entries
---------------

The throughput target counts core cycles, and the host's write responses
in the workload come 200 ns after the AW transfer. At 800 ps that is 250
core cycles, so one chunk each 8 cycles keeps 31 writes in flight before
issue and retirement add theirs. With release 1.2's 32 entries the
grade's first layout measured 8.639 cycles a chunk (run 014). The
workload run alone on the grade's sources at 0.8 ns gave 7.986 with 48 or
64 entries, the AXI side's own limit, as at 888.9 ps.

We took 48, the smallest of the two. The tracker takes any count from 32
to 96 and leaves the indices above it unused, ``CONFIG`` reads 48, and the
bench reads ``CONFIG`` and accepts 32 to 96. The fixed latencies do not
involve the tracker. The change adds 16 entries of state, so the grade's
netlist is proven equal to the grade's own RTL (``make GRADE=1g25
equiv-final`` and sign-off's equivalence and RTL checks), and the locked
bench, mutants and coverage are run on that RTL.

Closing
-------

The attempts and their worst paths are in ``runs/014_grade_1g25.rst``.

- Attempt 1, the regular flow with the base settings and release 1.2's
  RTL: routed with no overflow and no DRC, setup +3.2 ps by the flow's
  extraction, hold +6.2 ps. Sign-off read one ``chk_valid`` end 0.4 ps
  short at SS, on a path that hold repair had padded with three buffers,
  and the workload at 8.639 cycles a chunk.
- Attempt 2: the routed ECO stage repairs setup on every end under 10 ps
  of slack (``eco_setup_margin``) before its hold repair. The base grade
  keeps a margin of 0, where no end qualifies.
- Attempt 3: 48 tracker entries with attempt 2's margin. Placement read
  -113.6 ps at six ends with ideal clocks, which the repair after the tree
  mended; the routed ECO ended at +12.0 ps setup and +6.1 ps hold by the
  flow's extraction. Run 015 signed it off, and the release run 016
  rebuilt the same database from a clean checkout and passed under the
  release bars.

SLVT
----

SLVT cells are a resource of the grade, within the allowance of 35%:

- The clock trees take SLVT buffers, as in the base grade, to keep the
  core insertion delay under its 350 ps cap.
- Setup repair may take SLVT on any path that misses, after sizing and
  placement.
- Hold buffers and the spare cells take none: the spares are RVT by
  setting, and the hold repair of run 015 used RVT buffers only (2,159
  ``BUFx2``, 1,123 ``BUFx4``), which delay more than their faster twins.
- Synthesis maps to RVT and LVT only.

The clock report gives the share: 3.7% of 64,016 cells in run 015,
against release 1.2's 3.9%. The clock trees take about 900 of these cells,
and setup repair's buffering and resizing most of the rest.

Hold
----

Hold is repaired at FF in both modes with the base grade's margin of 6 ps
on top of the SDC's 8 ps of uncertainty, after the tree, after global
routing and once more in the routed ECO. The signed-off layout (run 015)
has 3,282 hold buffers against release 1.2's 2,513:

.. list-table::
   :header-rows: 1

   * - Class (worst hold path through the buffer)
     - Grade 1g25
     - Release 1.0 (``doc/plan.rst``)
   * - Input ports
     - 1,669
     - 1,046
   * - ``core_clk`` into the divided clocks
     - 584
     - 685
   * - SRAM inputs
     - 550
     - 365
   * - Scan links and scan inputs
     - 452
     - 397
   * - Other
     - 27
     - 18
   * - All
     - 3,282
     - 2,511

The input ports take most of the increase, all of it in shift mode at FF.
Hold repair depends on the tree that each layout gets: the first grade
layout (run 014) had 5,769, 1,801 of them at SRAM inputs with 34 ps or
more of hold slack once routed. There the stages after the tree timed the
SRAM clock drivers' wires with placement estimates of up to 96 ps, and
the clock arrived about 90 ps earlier once routed, so the repair padded
for a clock that was not there. The cause was traced on the compact
derivative: the driver's own wire, added after the tree, is priced as
signal wire, while the tree's nets are priced by their routing layers
(``doc/clocks.rst``, SRAM clocks). The derivative stands the drivers at
their macros' pins; the grade keeps its released tree, whose signed-off
layout has 550 SRAM input hold buffers.
