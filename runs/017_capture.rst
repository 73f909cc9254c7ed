017: scan capture timed on the released layouts
===============================================

Release 2.1 adds ``capture`` (``test_mode`` 1, ``scan_en`` 0, ``core_clk``
at 10 ns through the bypass and test muxes) as a third mode. This run timed
release 1.2's ECO database (``build/eco/13_func_eco.odb``, SHA-256
9ce056d0...) and release 2.0's routed database
(``build/1g25/pnr/12_eco.odb``, 1cd17ceb...) in capture before anything
was changed, with the configurations ``signoff/scad_wbe_r21.toml`` and
``signoff/scad_wbe_1g25_r21.toml`` of commit b1f9dc7 (the capture SDCs of
commit 3289d98, whose text differs from the one timed here by one comment).

First report
------------

``signoff run CONFIG --only timing -j 6`` on each layout, side by side, in
about 50 minutes (the exceptions and constrained checks of each mode are
the longest part). Both ended with every timing check passed:

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  sdc          30 of 30 items passed        (base; the grade's run was
                                                     stopped once slack had passed)

Worst slack by mode and corner, from sign-off's own reports (ps):

.. list-table::
   :header-rows: 1

   * - Layout, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - release 1.2, func
     - +59.7
     - +162.6
     - +215.7
     - +23.6
     - +13.2
     - +5.3
   * - release 1.2, shift
     - +4,506
     - +4,578
     - +4,615
     - +24.8
     - +14.9
     - +5.3
   * - release 1.2, capture
     - +4,506
     - +4,578
     - +4,615
     - +24.8
     - +14.9
     - +5.3
   * - release 2.0, func
     - +22.5
     - +138.3
     - +185.8
     - +22.2
     - +13.5
     - +3.2
   * - release 2.0, shift
     - +4,476
     - +4,556
     - +4,602
     - +20.8
     - +11.4
     - +3.7
   * - release 2.0, capture
     - +4,476
     - +4,556
     - +4,602
     - +20.8
     - +11.4
     - +3.7

No endpoint fails in capture at any corner on either layout. The worst
capture paths are those that shift times too: a scan link (``QN`` to the
next ``SI``, timed in capture because the cell's checks on ``SI`` do not
depend on ``SE``) and, in grade 1g25, an input port into a staging entry.

Capture by class
~~~~~~~~~~~~~~~~

``flow/mode_classes.tcl`` (``make capture-classes``) timed every capture
endpoint with sign-off's extraction of each corner
(``build/first/*/parasitics/CORNER.spef``) and the flow's libraries, and
sorted the worst path to each endpoint by the trees that clock its two ends.
Its libraries are the flow's, not sign-off's own copies, so it reads the
worst port end of grade 1g25 1.7 ps better than sign-off (5.4 against
3.7 ps); sign-off's figures above are the ones that count. Hold, worst
slack in ps (no class has a failing endpoint):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 SS
     - 1.2 TT
     - 1.2 FF
     - 2.0 SS
     - 2.0 TT
     - 2.0 FF
   * - core internal
     - 40.7
     - 23.6
     - 12.2
     - 40.8
     - 23.8
     - 11.7
   * - core to half or quarter and back
     - 35.8
     - 20.2
     - 9.2
     - 21.4
     - 11.6
     - 5.7
   * - half internal
     - 57.2
     - 34.0
     - 20.6
     - 57.0
     - 32.9
     - 19.7
   * - core family to management and back
     - 40.3
     - 24.1
     - 15.2
     - 42.4
     - 25.5
     - 13.5
   * - management internal
     - 40.6
     - 23.6
     - 11.3
     - 42.1
     - 24.7
     - 12.4
   * - ports
     - 33.7
     - 16.0
     - 7.1
     - 28.3
     - 15.9
     - 5.4
   * - through a macro
     - 84.8
     - 37.4
     - 9.2
     - 75.2
     - 34.7
     - 10.1
   * - resets (``div_rst_n``)
     - 43.2
     - 22.0
     - 10.6
     - 56.6
     - 33.7
     - 18.1
   * - clock gating checks
     - 202.3
     - 138.8
     - 100.9
     - 190.4
     - 133.4
     - 99.4
   * - scan links
     - 24.8
     - 14.9
     - 5.3
     - 22.1
     - 13.5
     - 5.6

Setup is at least 4,472 ps in every class at every corner (scan links at
SS); the functional classes keep 6.7 ns or more. The counts of endpoints
per class at FF, release 1.2: core internal 11,000, core to half or
quarter 1,010, half internal 1,329, management crossings 41, management
internal 17, ports 1,826, macro inputs 1,038, gating checks 158, scan
links 14,468.

Why each class that capture times for the first time is met, read from
its worst paths:

- Management crossings (``hold_*`` into the core, ``answer_*`` and the
  handshake strobes back): func cuts their hold, but in test mode the
  management tree is padded on the test mux input to the core mean at FF
  (17 pads, ``doc/clocks.rst``). Its mean is 6.8 ps after the core's at FF
  (6.7 ps in grade 1g25) and 20.8 ps at SS (15.9 ps), so the words into the
  management side see at most a few ps of skew against their own path.
  The worst end is the first stage of the core-alive synchronizer
  (``u_regs.u_alive_sync.u_stage0/D``), fed straight from
  ``u_clocking.core_open``, at +15.2 ps (+13.5 ps).
- Core to half or quarter and back: in test mode the divided trees are
  padded to the core mean at FF, where in func they run 11 to 20 ps after
  it, so these paths see less skew than in func, whose hold they already
  meet. Worst: the AXI write data registers of the host write unit
  (``u_hostwr.axi_wdata[*]``, half tree) at +9.2 ps (+5.7 ps).
- Ports: every data port is timed against ``core_clk``'s mean with a
  minimum delay of 0, as in shift, where func times each against its own
  clock's mean. Worst: a West input into a staging entry, the same end as
  func's worst hold in grade 1g25.
- Through a macro: the SRAM write data inputs ask for 50 ps of hold; the
  SRAMs are clocked two tree levels early in both modes.
- Clock gating: the enables are registers of the gated domain, a half
  period ahead of the latch.

Clock arrivals in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` with ``CLOCK_REPORT_MODES="func shift capture"`` on
each released database (``build/r21/reports``, ``build/1g25/r21/reports``).
The capture lines equal the shift lines on both layouts. Max / mean of the
late arrival, ps:

.. list-table::
   :header-rows: 1

   * - Tree
     - 1.2 func SS
     - 1.2 capture SS
     - 1.2 capture FF
     - 2.0 func SS
     - 2.0 capture SS
     - 2.0 capture FF
   * - core
     - 346.2 / 330.7
     - 346.2 / 330.7
     - 220.0 / 208.3
     - 347.6 / 337.4
     - 347.6 / 337.4
     - 217.6 / 210.5
   * - half
     - 362.7 / 353.9
     - 350.5 / 341.6
     - 217.7 / 212.7
     - 355.0 / 349.9
     - 357.9 / 352.8
     - 224.5 / 217.0
   * - quarter
     - 358.3 / 356.3
     - 336.9 / 334.8
     - 218.6 / 210.6
     - 358.7 / 354.3
     - 350.6 / 346.2
     - 223.8 / 218.4
   * - management mean less core mean
     - -206.9
     - +20.8
     - +6.8
     - -211.1
     - +15.9
     - +6.7

Skew in capture: within a tree at most 27.3 ps (core, release 1.2, SS),
across ratios at most 22.6 ps (core to half, release 1.2, SS), against
80 ps. The insertion caps are func targets; core insertion is the same in
every mode.

Decision
--------

Neither layout has a capture violation, so neither gets an ECO: release 2.1
is the capture constraints and the sign-off of the two released databases
in three modes. No cell was added, no spare used and no net rerouted. The
spare report (``make spare-report``) lists 368 spare cells on release
1.2's layout and 370 on release 2.0's, none used.

Sign-off's frozen check cannot hold an unchanged layout: a configuration
whose ``frozen.start`` is the final DEF (or a byte copy of it) stops with
``error run: frozen.start is the final layout itself``. The release 2.1
configurations therefore have no ``[frozen]`` section, and
``make check-released`` holds each layout to its released SHA-256 instead.

For a later metal-only change, one run on a copy showed what only
``base_layers`` catches: a ``BUFx2`` put into the site of a ``DECAPx2``
filler (``FILLER_0_1011`` on release 1.2's layout, at 56.754, 2.16) with
no wire touched, timed with a copy of the configuration whose ``[frozen]``
section started from the released DEF::

    FAIL  frozen       7 of 8 items passed
            pass placement: 0 changes
            pass netlist: 0 changes
            fail base_layers: 2 changes: FILLER_0_1011 (DECAPx2_ASAP7_75t_R gone
                 from 56.754 2.16 R0), frozen_bad_buffer (BUFx2_ASAP7_75t_R new at
                 56.754 2.16 R0)

``placement`` does not count filler cells, and a cell with no signal pin
connected escapes ``netlist`` and ``cells_added``. The script of that run is
not kept; a metal ECO configuration should carry the case as a
``[[fault]]``.

Capture in the regular flow
---------------------------

``CAPTURE_REPAIR_SDC`` makes the repair stages after the tree load capture
as a third mode. On a copy of grade 1g25's ``11_final.odb``, the routed ECO
stage with ``CAPTURE_REPAIR_SDC=constraints/1g25/capture.sdc`` ran in 1 min
25 s and wrote a database byte-identical to the released ``12_eco.odb``:
the 191 capture hold ends under the 6 ps repair margin are the 191 shift
ends with the same slack, so hold repair inserted the same 198 buffers.
Its slack (router's extraction, ps): func setup +12.0 slow, hold +6.1 fast;
shift and capture setup +4,472 slow, hold +6.1 fast. The run shows that the
stage loads and reports capture, not that its repair acts on a capture-only
end, since none exists.

Released databases
------------------

After the grade table, the clock check and the repair stages changed, a
copy of the working tree with an empty build folder rebuilt all three
released databases (``make eco`` and ``make GRADE=1g25 route`` side by side
on four cores each, 18 and 11 minutes)::

    5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3  build/pnr/12_eco.odb
    9ce056d0ffa9f7dcd73326e490666465d8927a288a5cc45a147c7d0ab098fc17  build/eco/13_func_eco.odb
    1cd17cebc75722c0a14e049bc234b190db17b66da495f517aec01beada0259ec  build/1g25/pnr/12_eco.odb

equal to releases 1.0, 1.2 and 2.0. Stages 6 to 11 of both layouts matched
too.

Checks of the configurations
----------------------------

- ``make early-bad``: the base configuration without its capture mode,
  early run on ``13_func_eco.def``: ``FAIL sdc 20 of 21 items passed``
  (474 s), the non-optional capture clock entry matching nothing.
- An early run of ``signoff/scad_wbe_r21.toml`` on release 1.0's placed
  DEF passed lock, placement (taps), exceptions, constrained and sdc
  (623 s on three cores).

Not run here: a capture cycle or a test pattern in simulation, and any
at-speed capture timing.
