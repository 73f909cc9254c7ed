Scad-WBE design review
======================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and errors, resets and mode changes, and the
timing and area budgets. Each finding below came with a failing case, and
the plan was changed before the RTL was written. A second reading of the
plan against the requirements found six more cases (S1 to S6), which the
specification settles in the same way.

Every serious finding is covered by a named testbench run (``+test=NAME``,
see ``tb/README.rst``) or by a flow run. Where a run is still missing or
fails, the table says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Unit stride enters a new 4 KB page every 16 chunks. A blocking miss
       of 12 or more cycles at each crossing gives about 8.75 cycles a
       chunk against 8.0, since East has no spare bandwidth.
     - high
     - Each context looks up its next page when it enters a page. A miss
       stalls only its own context. The translation latency is fixed in the
       plan.
     - ``workload`` (fresh pages, ``cycles_per_chunk``)
   * - R2
     - Eight ranks with buffers 2 MB apart move in step. With the set taken
       from IOVA bits 17 to 12 all eight current pages share one four-way
       set and every lookup misses.
     - medium
     - XOR-folded set index. One lookup per page per context.
     - ``xlate`` (eight 2 MB-aligned ranks, ``XLT_MISSES`` checked)
   * - R3
     - The 64x256 macro has no write mask. A fill of one way rewrites the
       other three while their valid bits stay set, so later hits return
       stale or zero pages.
     - high
     - A fill writes the whole set with one way replaced. The macro models
       have no mask.
     - ``xlate`` (fill into a set with three valid ways, then a hit on
       each)
   * - R4
     - W carries exactly the data rate. A rank of C chunks takes 8 + 2/C
       cycles a chunk over its flag, and a short run at West hides it.
     - medium
     - The figure is measured on W data beats of one long rank with staging
       full. The flag cost is stated and a second figure gives the
       interleaved rate.
     - ``workload``, ``interleaved``
   * - R5
     - A divider released through a synchronizer can start one core period
       off the neighbour's, leaving 136 ps of a 700 ps budget. A core reset
       alone restarts the dividers at an arbitrary phase.
     - high
     - Dividers reset only by ``div_rst_n``, synchronous and timed. The
       core reset never stops them. Port outputs are gated by the
       asynchronous reset.
     - ``core_reset`` (phase against a reference started from
       ``div_rst_n``, through core resets); phase assertions in every run
   * - R6
     - A core reset after two of four W beats leaves the slave waiting for
       two more, and every later burst is shifted. A stale B retires a new
       entry, and a stale translation response fills the wrong page.
     - high
     - ``core_rst_n`` is the interface reset of the neighbours too, and the
       testbench resets its models with it.
     - ``core_reset`` (AW and W stalled mid-burst, traffic from the first
       cycle after)
   * - R7
     - A completion word survives a core reset. The restarted rank reports
       a wrong count or an error, or is judged done early.
     - high
     - 256 valid flops cleared by the reset. An invalid word reads as zero.
     - ``core_reset`` (same rank reused in the first cycle after)
   * - R8
     - A fault on a rank's last chunk issues no AW, so no B returns and the
       flag and completion never come. Eight such ranks block every context.
     - high
     - Each dropped write takes a tracker entry that is answered inside the
       block with an error, in order with its rank.
     - ``faults`` (fault on the last chunk, record with the fault bit)
   * - R9
     - A miss is sent, software invalidates, and the old response then
       fills. Later writes go to a freed host page.
     - high
     - Outstanding requests are marked stale at an invalidation. Their
       responses are discarded and the requests sent again.
     - ``xlate`` (invalidation between ``xlt_req`` and ``xlt_rsp``)
   * - R10
     - Operation B on rank 5 starts before A's flag response. A's record
       counts B's responses and its clear wipes B's count.
     - medium
     - Reorder contract: a rank number is not reused while its rank is in
       progress. Ingress flags a descriptor mismatch.
     - sender model in every run; ``contract`` (mismatch status)
   * - R11
     - The cell-count rule can shrink the tracker below the latency that it
       must cover. 32 entries cover about 228 ns, and at 400 ns a chunk
       takes about 14 cycles.
     - medium
     - A write-response latency of 200 ns is fixed in the plan, and
       ``TRACKER_ENTRIES`` is never set below 32.
     - sizing in ``doc/plan.rst``; ``workload`` at 200 ns
   * - R12
     - In shift mode the bypass skips the divider's clock-to-output, and the
       management tree is about 230 ps shorter than the core tree, so skew
       and hold fail between the trees.
     - high
     - Bypass input delayed to match the divider. Management tree built to
       the core tree's latency at its test mux. Skew and hold measured in
       both modes.
     - clock report in both modes and corners (``make clock-report``);
       shift-mode hold at FF in sign-off's slack check (run 004: met)
   * - R13
     - The north macro row (translation, two descriptor macros, completion
       and pin strips) is about 95 um wide in a 75 um region.
     - low
     - Descriptor macros stacked and facing the translation macro across
       one strip. The outline at freeze keeps room.
     - floorplan run and picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A context holds host pages H1 and H2 with no request outstanding.
       Software invalidates and hands both pages to another process. The
       context keeps using them, and so do writes already translated.
     - high
     - Invalidation also clears the pages held by every context.
       ``INVALIDATE_BUSY`` stays set until every write translated before it
       has received its response.
     - ``xlate`` (invalidation while contexts hold pages)
   * - S2
     - After a core reset the macro still holds an old way. Two misses in
       one set each keep the set as read at the miss. The second fill
       writes its copy back and revives the old way with its valid bit set.
     - high
     - A fill reads the set again when the response arrives, merges the new
       way and writes it. No other fill of the set comes between.
     - ``xlate`` (two overlapping misses in one set after a core reset)
   * - S3
     - A strided chunk can touch four or more pages (64-byte elements at a
       4 KB stride), more than a context holds. The chunk never drains, or
       stops half way in the shared read path and stalls every rank.
     - high
     - Drain by run within a page. The element position stays in the
       context while it waits, and other contexts go on.
     - ``strided`` (a chunk spanning many pages)
   * - S4
     - "Ranks in progress" read as "ranks still being sent" lets a ninth
       rank arrive while eight contexts wait for translations. Its chunk has
       no context.
     - medium
     - A rank is in progress until its completion record is transferred. At
       most eight, asserted at the West port. A ninth finds no context, sets
       ``CONTEXT_OVERFLOW`` and waits.
     - sender assertion in every run; ``contract`` (context overflow)
   * - S5
     - A translation fault or an error response drops part of a rank's
       data, but the flag is still written with its normal value, so the
       host reads old memory as a result.
     - high
     - No flag write after a failed write of the rank. The flag's entry is
       answered inside the block with an error, and the record follows.
     - ``faults`` (flag suppressed on a fault and on SLVERR)
   * - S6
     - ``core_rst_n`` falls just before a clock edge while a descriptor
       write is in the macro's input registers. Some address flops clear and
       the write enable does not, so a kept descriptor is overwritten.
     - high
     - Functional resets come from a plain two-flop synchronizer, so they
       assert on a clock edge too. The asynchronous reset only gates the
       ports.
     - ``core_reset`` (descriptors written before the reset intact); the
       reset structure is also checked by sign-off's crossings check

Release 1.1 review
------------------

Release 1.1 reopens the RTL for an erratum in ``STATUS.XLT_FAULT`` and for
the fault and write error captures. The rules were worked through the same
way, against the release 1.0 RTL. Tests marked new are added with this
release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A rank looks up its next page, which faults, and ends before it
       writes there. Release 1.0 sets ``XLT_FAULT`` at the fault response,
       so software sees a fault that lost no data.
     - medium
     - ``XLT_FAULT`` is set by the drop of a write for a fault on its own
       page, when the write takes its tracker entry.
     - ``xlt_fault_drop`` (new, chained into the faults run: look-ahead faults on unused pages)
   * - C2
     - Software clears ``STATUS`` after the fault response and before the
       writes into the page are dropped. Release 1.0 never sets the bit
       again, so the loss is not reported.
     - high
     - As C1. The drop comes after the first beat of the chunk that holds
       the write, so the clear is followed by the bit set at the drop.
     - ``xlt_fault_drop`` (new, chained into the faults run: clear between response and drop)
   * - C3
     - The sticky bits name no page or rank, so software cannot tell which
       mapping is missing after a fault, or which rank a SLVERR hit.
     - medium
     - ``FAULT_PAGE_LO``, ``FAULT_PAGE_HI`` and ``WRITE_ERROR_INFO`` hold the
       first event since the bit was last clear. ``ID`` becomes
       ``0x57424502``.
     - ``capture`` (new, chained into the faults run: first fault and first error captured, the later
       ones not); ``regs`` and ``mgmt_reset`` read ``ID``
   * - C4
     - A flag is suppressed because an earlier data write of its rank
       faulted. Capturing it would put the flag page, which has a mapping,
       over the page that faulted.
     - medium
     - A flag suppressed only for the rank's other writes is no fault event.
       Only a flag whose own page faulted is.
     - ``capture`` (new, chained into the faults run: flags only suppressed)
   * - C5
     - A flag's own page faults long before the rank's data writes retire.
       The context's page registers move on, so the IOVA page is gone when
       the flag is dropped.
     - medium
     - A fault response is handed to address generation with the IOVA page
       in place of the host page, so the flag register keeps it until the
       drop at no extra cost.
     - ``capture`` (new, chained into the faults run: flags dropped for their own page)
   * - C6
     - Retirement order differs from response order across ranks, so the
       code of the first response in error is not that of the first error
       retired, and ``axi_bresp[0]`` was never read.
     - medium
     - The tracker keeps DECERR apart from SLVERR in each entry and returns
       it with the retirement.
     - ``capture`` (new, chained into the faults run: SLVERR and DECERR with completions held back)
   * - C7
     - Software clears ``WRITE_ERROR`` to re-arm the capture and reads the
       fields to log them. Clearing the fields with VALID loses the last
       record.
     - low
     - A clear sets VALID to 0 only. The fields keep their values until the
       next capture.
     - ``capture`` (new, chained into the faults run: re-arm with the fields kept)
   * - C8
     - A ``STATUS`` clear and a new event fall in one cycle. Dropping the
       event leaves the bit set with a stale capture, or VALID set while the
       fields belong to the cleared event.
     - medium
     - VALID is the ``STATUS`` bit itself. The bit stays set, as before, and
       the capture takes the new event.
     - ``capture`` (new, chained into the faults run: clear meeting an event)
   * - C9
     - A data write of one rank and a flag of another are dropped in one
       cycle and the capture mixes their fields.
     - low
     - Both drops pass the one issue stage, which takes one record a
       cycle, so they never meet. Each capture loads all its fields at once.
     - by construction; ``capture`` (new run) checks whole records
   * - C10
     - A core reset leaves a capture from before the reset, which software
       then reads as a fault of the new traffic.
     - medium
     - ``core_rst_n`` clears the captures and their fields. ``mgmt_rst_n``
       leaves them.
     - ``capture`` (new, chained into the faults run: core reset); the management reset is not
       checked against the captures by any run

Release 1.2 review
------------------

Release 1.2 keeps release 1.1's function and changes how it is built: the
tree holds release 1.0's sources, release 1.1's change is a patch in
``eco/``, the layout patch reads start logic where it can, and spare cells
are added. The cases below were worked through against that form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``make start`` leaves release 1.0's netlist in ``build/pnr``, and a
       gate-level run that reads it, or the tree's reset bench, expects
       ``ID`` 0x57424501 and passes on the design that does not ship.
     - high
     - The gate-level runs read the final netlist of the ECO
       (``build/eco/13_func_eco.v``) and the benches of the patched copy
       (``GATE_TB`` in ``tb/gate.mk``).
     - ``make xsim`` and ``make scan-shift`` in ``make signoff``; the
       four-state run expects 0x57424502
   * - D2
     - Sign-off starts every bench run from the repository root, so the
       patched bench opens ``tests/cases/capture.hex`` in the tree, where
       it does not exist, or reads release 1.0's vectors.
     - high
     - The bench reads its vectors from the folder that ``+cases`` names,
       and every run of the copy's design description sets it. A missing
       folder fails the run.
     - sign-off bench check on ``signoff/scad_wbe_eco.toml`` (12 runs)
   * - D3
     - One allow list for both releases either leaves ``axi_bresp[0]``
       allowed as unread where release 1.1 reads it, or fails release 1.0's
       structure check.
     - medium
     - Each configuration holds its own release's design description and
       allow list.
     - CI runs lock, design and bench on both configurations; structure in
       the ECO's sign-off run
   * - D4
     - The ECO budget counts only the patch's gates, and repair, isolation
       buffers, spares, their tie cells and the nets that the router moves
       beside the changed ones take it over.
     - medium
     - ``doc/eco.rst`` derives the budgets from each part, and the ECO's
       configuration holds them as goals with no start cell moved or
       resized.
     - goals check of the release run
   * - D5
     - Moving the sources changes the start database (for example through
       a new synthesis argument), and the ECO then patches a layout other
       than the one integration holds.
     - high
     - The start's ``12_eco.odb`` and the ECO database from the moved tree
       were compared with those of a clone of aacfc8e built in the same
       session.
     - run 011 (both hashes equal)
   * - D6
     - A start net reused for a new net agrees on every random vector but
       differs on a rare input, such as the three new register addresses.
     - high
     - The patched netlist is proven equal to the new netlist before the
       layout stage, and points that differ are copied whole. Matches on
       22 inputs or fewer are checked on every combination.
     - ``make eco`` (proof), ``make eco-bad`` (a wrong correction gate
       fails the proof)
   * - D7
     - A spare scan flop with its scan input tied is taken for a chain
       element, so a later ECO's trace stops or the shift run counts it.
     - medium
     - The traces tell a flop whose scan input comes from a tie cell as a
       spare and keep it out of the chains. Every other scan flop must be
       in a chain.
     - ``make scan-shift``; the stage traces the chains again after the
       spares are placed
   * - D8
     - Spare flops count as new clock tree sinks in sign-off's frozen
       check, although their clock pins are tied.
     - low
     - ``make frozen-except`` lists the spare flops among the exceptions,
       from the stage's change list.
     - frozen check

Grade 1g25 review
-----------------

Grade 1g25 runs release 1.2's function at 800 ps in release 1.2's outline,
with its own layout, its SDCs from the grade table and 48 tracker
entries. The cases below were worked through against that change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A grade stage reads the base grade's SDC, or a base-grade bound
       (``core_rst_n`` at 1,777.778 ps, a crossing at 888.889 ps) stays in
       the grade's SDC, and the layout closes against the wrong clock.
     - high
     - The clock check of every stage takes the grade's periods, ratios
       and core-period bounds from ``constraints/grades.tsv`` by
       ``GRADE``.
     - ``make GRADE=1g25 check-clocks-bad`` (cases
       ``clocks_1g25_func_base_*``) in CI and ``make signoff-1g25``
   * - G2
     - The base and grade SDCs drift apart: a budget is edited in one file
       and not in the table.
     - medium
     - Both grades' SDCs are written from one table and one template per
       mode, and the committed files are compared with them.
     - ``make check-sdc check-sdc-bad`` in CI
   * - G3
     - The grade's floorplan computes its own core from the cell area, or
       the pin placer moves a pin, and a chip built for release 1.2 cannot
       take the grade.
     - high
     - The floorplan takes the die, core and every signal pin from
       ``views/scad_wbe.lef``. Pins whose depth is an odd number of
       database units are drawn again exactly.
     - ``check-outline`` (placed DEF in CI, final DEF in
       ``signoff-1g25``) and ``check-abstract-pins``, each with a moved-pin
       case
   * - G4
     - The throughput target counts core cycles, but the host's write
       responses take 200 ns, so at 800 ps 32 outstanding writes no longer
       cover the latency.
     - high
     - ``TRACKER_ENTRIES`` 48 in the grade's copy
       (``grades/1g25/02_tracker.patch``).
     - sign-off goals ``bench_cycles_per_chunk``, run 015 (8.639 with 32
       entries in run 014)
   * - G5
     - The grade's work changes a shared input (a stage script, the
       settings, the SDC text) and releases 1.0 and 1.2 no longer rebuild
       as signed off.
     - high
     - Grade hooks default to the base behaviour (``eco_setup_margin`` 0,
       ``spare_cells`` 0, no outline or pin plan); the base SDCs keep their
       text apart from the generated-file line.
     - hashes of ``12_eco.odb`` and ``13_func_eco.odb`` after the last
       shared change (run 014)
   * - G6
     - The grade's ECO stage or the grade's spares are taken by the base
       build, or the two grades share a build folder or a view name.
     - medium
     - Every folder, view and configuration of the grade is its own
       (``build/1g25``, ``views/1g25``, ``signoff/scad_wbe_1g25.toml``);
       ``views/*.lib`` of the base configurations does not reach
       ``views/1g25``.
     - sign-off rebuilt check of each configuration
   * - G7
     - The routed layout passes the flow's timing but not sign-off's, by a
       few ps.
     - medium
     - The routed ECO repairs setup on ends under 10 ps in the grade.
     - sign-off slack, run 015 (run 014 failed one end by 0.4 ps)
   * - G8
     - The core insertion delay, 3.8 ps under its cap in release 1.2,
       crosses 350 ps in a new tree.
     - medium
     - The tree's padding aim is the base grade's; the clock report stops
       the sign-off target on a miss.
     - ``make GRADE=1g25 clock-report`` and sign-off clocks, run 015

Release 2.1 review
------------------

Release 2.1 adds scan capture as a third timing mode on both grades and
closes it on the two released layouts. The cases below were worked through
against that change before the first capture report.

.. list-table::
   :header-rows: 1

   * - #
     - Case
     - Severity
     - Resolution
     - Covered by
   * - I1
     - The locked capture entry is optional, so a release 2.1 configuration
       without its capture mode, or with it misnamed, would pass; a capture
       SDC with ``scan_en`` at 1 is the shift SDC under another name and
       would pass a check that reads only clocks and bounds.
     - high
     - Each release 2.1 configuration repeats the capture clock entry
       without ``optional``. The clock check reads back ``test_mode`` and
       ``scan_en`` in every mode.
     - ``make early-bad`` (sign-off's sdc check fails without the mode) in
       ``make signoff`` and ``signoff-1g25``; clock check bad cases
       ``clocks_capture_*``, ``clocks_shift_scan_en_low``,
       ``clocks_func_test_mode_high`` in CI
   * - I2
     - Capture repair cannot be shown in CI, which stops at detailed
       placement, and CI's early runs use the released configurations,
       which have no capture mode.
     - medium
     - ``CAPTURE_REPAIR_SDC`` is shown on a routed copy of grade 1g25
       outside CI; CI runs early sign-off of both release 2.1
       configurations on the placed designs it builds.
     - run 017 (routed copy, hashes), CI
   * - I3
     - Capture and shift share every test-mode clock arrival, and the
       management crossings run both ways, so a branch delay that helps
       one direction hurts the other, and a change to a test branch is a
       shift change too.
     - high
     - No clock branch was changed: capture met on both layouts as
       released. A later change to a test branch must be followed by shift
       timing and the scan shift run.
     - run 017 (capture by class: management crossings +15.2 ps in the
       base grade and +13.5 ps in grade 1g25 at FF)
   * - I4
     - A metal-only bad case of one moved cell also fails ``placement``, so
       it would not show ``base_layers``; the ECO stages replace fill.
     - medium
     - No ECO was needed, so no layout has a ``[frozen]`` section: sign-off
       refuses one whose start is the final layout. Run 017 records what a
       buffer put into a filler's site shows: ``placement`` passes and
       only ``base_layers`` fails. A later metal ECO carries that case.
     - run 017 (one run on a copy, not a project check)
   * - I5
     - Release 2.1's views fall under the released configurations'
       ``rebuilt`` globs and fail them.
     - medium
     - Own hand-off folders, view names and committed folders
       (``views/r21``, ``views/1g25_r21``).
     - sign-off rebuilt check of every configuration
   * - I6
     - The tester holds the resets low through shift, as the scan shift
       run does, and the non-scanned reset synchronizers then hold every
       domain in reset at capture.
     - high
     - The specification has both resets held high through shift and
       capture (``doc/plan.rst``, ``doc/integration.rst``).
     - specification only; no capture cycle is simulated
   * - I7
     - Sharing an input with the released builds (the grade table, the
       clock check, the repair stages) changes a released database.
     - high
     - The capture rows, the case-value check and the repair setting
       (off) were followed by a rebuild of all three released databases
       from an empty build folder.
     - ``make check-released`` in ``make signoff`` and ``signoff-1g25``;
       hash record in run 017

Release 3.0 review
------------------

Release 3.0 is a compact derivative of the base grade: release 1.2's
function in a die 15% smaller, with a new macro plan and pin regions. The
cases below were worked through against the derivative's plan before its
first layout; the trials are in ``runs/020_compact_floorplan.rst``.

.. list-table::
   :header-rows: 1

   * - #
     - Case
     - Severity
     - Resolution
     - Covered by
   * - J1
     - Release 1.2's north row needs 143.77 um and the core has 132.25;
       a completion macro moved to the east edge would stand in front of
       the East pins, whose M4 pins the fakerams block.
     - high
     - The completion macro stands under the translation macro, its pin
       edge in line with the translation's, 30.9 um from the east die
       edge; the descriptors take the north-east corner above the East
       region.
     - ``make GRADE=compact check-floorplan`` (compact plan) and its bad
       case ``floorplan_compact_bad``; the pin check's clearance item
   * - J2
     - Release 1.2's West pitch (0.701 um) needs 213.8 um of edge; the
       derivative's West edge is 202.77 um.
     - medium
     - The West region takes the whole edge less 3 um at each corner,
       0.645 um a pin; North, East and South keep or exceed release 1.2's
       pitch. The floor is set per edge in ``pin_pitch_floor``.
     - ``make GRADE=compact check-pins`` (pitch items)
   * - J3
     - Mapping pins onto a new edge can swap neighbours on different
       layers, or put two pins of one layer on adjacent tracks.
     - high
     - The map keeps the order and snaps to free tracks; north and south
       move by multiples of 0.192 um, so each pin keeps its tracks (trial
       1 had 37 adjacent M7 pairs before this).
     - ``check-pins`` order, layer and shape items, and the bad cases
       ``pins_swapped_neighbours``, ``pins_other_edge``,
       ``pins_other_layer``
   * - J4
     - The derivative's changes to shared flow scripts (macro plan,
       SRAM clock drivers, spare count, the clock repair stage's key)
       could change a released database.
     - high
     - Every change sits behind a setting whose default keeps today's
       behaviour; after them, releases 1.0, 1.2 and 2.0 rebuilt to their
       SHA-256 values.
     - ``make release-1.2``, ``make release-2.0`` (run 020); the
       released hashes are checked in ``make signoff`` and
       ``signoff-1g25``
   * - J5
     - The SRAM input hold repair rests on the post-tree estimate of the
       SRAM clocks, which read up to 46 ps late at FF on the first trial.
     - high
     - The SRAM clock drivers stand beside their macros' clock pins in
       the derivative (``doc/clocks.rst``, SRAM clocks).
     - cell classes (``make GRADE=compact cell-classes``): SRAM input
       hold buffers 1,532 in trial 1, 19 in trial 2, none kept
   * - J6
     - A lower core insertion aim, for 5 ps under the cap, leaves the
       core mean further before the divided trees and adds core-to-divided
       hold buffers.
     - medium
     - Aim 351 ps for the latest core register after the tree; the
       routed figure and the hold buffers are both reported.
     - clock report (three modes, SS and FF) and cell classes
   * - J7
     - The base rule of one spare cluster for each 900 um2 of rows would
       give about 19 clusters, and the leaf rule for spare flops could give
       a tree fewer flops than release 1.2 has.
     - medium
     - The derivative sets 24 clusters and per-clock minimums of 14, 6, 4
       and 4.
     - ``make GRADE=compact spare-report`` against release 1.2's summary,
       and ``spare-compare-bad``
   * - J8
     - The derivative's views could fall under the released
       configurations' ``rebuilt`` globs, or theirs under its own.
     - medium
     - Own view names and folder (``views/compact/scad_wbe_compact*``).
     - sign-off rebuilt check of every configuration
   * - J9
     - The same power in 85% of the area raises the current density of
       the grid.
     - medium
     - The grid is drawn again with release 1.2's straps on the new core.
     - sign-off's ir check (2% per rail) in ``make signoff-compact``
   * - J10
     - A neighbour balanced to release 1.2's port registers sees the
       derivative's at other times, and sign-off counts port delays from
       the block's own mean.
     - medium
     - The mean clock arrival at each interface's port registers is
       published next to sign-off's reference (``doc/integration.rst``).
     - ``make GRADE=compact port-clocks`` and ``port-clocks-bad``
   * - J11
     - Grade 1g25's outline and abstract-pin checks hold a layout to
       release 1.2's outline, which the derivative leaves by design.
     - low
     - They are not in the derivative's list; the pin check takes their
       place.
     - ``COMPACT_CHECKS`` in ``grades/compact/grade.mk``

Release 3.1 review
------------------

Release 3.1 is revision 3 of the register map (``MGMT_STATUS.CORE_RESET_SEEN``)
made in metal on release 1.2's routed database, with the spare cells that
release 1.2 placed. The cases below were worked through against the
specification and the plan of the metal-only stage before the stage was
run; ``runs/022_metal_eco.rst`` has the runs.

.. list-table::
   :header-rows: 1

   * - #
     - Case
     - Severity
     - Resolution
     - Covered by
   * - K1
     - A core reset that starts and ends between two management reads
       leaves ``CORE_IN_RESET`` 0 at both, so polling software misses it.
     - high
     - ``CORE_RESET_SEEN``, sticky, set from the state that
       ``CORE_IN_RESET`` reads.
     - ``reset_seen``: twelve resets of 8 core cycles at twelve
       ``mgmt_clk`` phases, between two reads (``make r31-sim``,
       ``r31-sim-gate``, sign-off's bench and gate runs)
   * - K2
     - The shortest core reset of the interface (8 core cycles, 7.1 ns) is
       only 2.1 ns longer than a ``mgmt_clk`` period; a shorter pulse can
       fall between two management edges.
     - high
     - The specification requires the 8-cycle reset to be caught and leaves
       shorter pulses free; the port must keep working after one.
     - ``reset_seen`` short resets of 1 to 5 cycles at two phases each,
       then an 8-cycle reset that must set the bit
   * - K3
     - A clear written while the core is still in reset would hide the
       reset from the next poll.
     - medium
     - Set wins in every cycle in which ``CORE_IN_RESET`` reads 1.
     - ``reset_seen`` clear during reset, and fifteen clears across the
       start of a reset
   * - K4
     - The two resets are released in either order, and a management reset
       would clear the management sticky bits.
     - medium
     - A management reset sets the bit too; the rule of ``doc/interface.rst``
       (Reset) exempts it.
     - ``reset_seen`` both resets in both release orders; four-state reset
       bench reads ``0x4`` after power-on (``make xsim`` on the final
       netlist)
   * - K5
     - A register access in flight when the bit sets.
     - medium
     - A read returns the bit of the cycle in which the port took it; the
       next read shows the set.
     - ``reset_seen`` read in flight, fifteen reads and six core reads
       across the start of a reset
   * - K6
     - A spare flop has no reset pin, so the bit could power up as X.
     - high
     - The management reset sets it through the logic at ``D``; the RTL has
       no reset branch.
     - four-state reset run of the final netlist (``make xsim`` with
       ``R31_VARS``), sign-off's gate runs from random and all-ones starts
   * - K7
     - The spare flop stays out of the scan chains, so its logic is not
       tested by scan, and its new paths must still be timed in capture.
     - medium
     - Named as non-scan state in the pattern generator's rules
       (``doc/integration.rst``); capture is timed like every mode.
     - scan shift of the final netlist; sign-off's slack in capture;
       ``build/r31/reports/14_changed_paths.rpt``
   * - K8
     - A metal change could move, add, remove or resize a start cell.
     - high
     - The stage's placement guard stops on any such change, before routing
       and after.
     - ``make r31-guard-bad``; sign-off's ``frozen:base_layers`` and its
       faults (a start cell moved by a site, a ``BUFx2`` in a filler's site)
   * - K9
     - The router moves neighbours and clock trunks when it routes the
       changed nets.
     - high
     - Every other net is held as special wiring while the changed nets are
       routed, then only their wiring is spliced in.
     - the stage's held-net comparison and ``make r31-held-bad``; sign-off's
       ``frozen`` layers, its ``nets_rerouted`` goal and the added-wire fault
   * - K10
     - The used spare flop gains a sink on a management clock leaf.
     - medium
     - Listed in ``frozen.except`` with its reason; the leaf's other sinks
       keep their places.
     - sign-off's ``clock_tree`` and ``clocks``; ``make clock-report``
   * - K11
     - The logic patch on the spares may not implement revision 3.
     - high
     - The mapped netlist is proven equal to the resynthesized netlist before
       the edits are written.
     - ``make r31-patch`` and ``r31-patch-bad``; ``make r31-equiv-final``;
       sign-off's ``equiv`` and ``rtl``
   * - K12
     - The stage could start from a database other than release 1.2's.
     - high
     - The stage checks the start's SHA-256 against ``flow/released.sha256``
       first.
     - ``make r31-metal-eco``; ``check-released`` and its bad case
   * - K13
     - Revision 3's patches under ``eco/*.patch`` would change releases 1.2,
       2.0 and 3.0, which build from ``build/eco_src``.
     - high
     - Revision 3's patches live in ``eco/r31/`` and apply to a copy.
     - ``make release-1.2``, ``release-2.0``, ``release-3.0`` against their
       hashes
   * - K14
     - The mutation survivors' reasons may not hold where revision 3 touches
       the register port.
     - medium
     - Each reason checked against revision 3's RTL; bit 27 of
       ``BURSTS_OUT`` gets a counter bench on RTL.
     - sign-off's mutants on revision 3's copy; ``make r31-counter``
