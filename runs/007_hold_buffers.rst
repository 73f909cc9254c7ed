007: hold buffers at their causes, clean rebuild and sign-off
=============================================================

Run 006 placed 63,847 standard cells where synthesis gave 50,589. We sorted
the cells that layout added with ``make cell-classes``, which reads the
routed database and gives each hold buffer the class of the worst hold path
through it at FF in either mode. Of the 13,772 added cells, 7,832 were hold
buffers: 2,476 on scan links, 2,008 on SRAM inputs, 1,626 on input ports
and 1,577 on paths from ``core_clk`` into the divided clocks.

Causes
------

- Shift mode. The divider bypass was matched to the divider at SS, so the
  divided trees stayed after the core tree in shift mode too (by 17 and
  24 ps at FF after routing), although no insertion cap binds there. Every crossing and every North and East
  input then needed buffers in shift mode at FF (1,577 crossing buffers had
  their worst path there, and 995 input-port buffers).
- The SRAM clocks. Each macro was clocked with its leaf, and the fakeram
  views ask for 50 ps of hold at every input, so each input took about two
  buffers. The inputs had 70 ps or more of setup slack at SS.
- Scan links. Chains were stitched by location before the tree existed, and
  a link into a flop clocked later than the one before it needs buffers.
- The repair. Its margin was 10 ps on top of the SDC's 8 ps, and the
  router's hold repair also pads ends that already meet the margin
  narrowly. On the routed database of one trial it added 1,435 buffers for
  4 failing ends.

Changes, judged at the clock repair and global route stages
------------------------------------------------------------

Hold buffers that each stage inserted. Each row starts from the same placed
database and keeps the rows above it unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Change
     - Clock repair
     - Global route
     - Kept
   * - Run 006 settings
     - 6,039
     - 1,793
     -
   * - Margin 10 to 4 ps, alone
     - 5,572
     - not run
     - as 6 ps, below
   * - Core aim 345 to 360 ps of estimated latest arrival, alone
     - 5,635
     - not run
     - yes
   * - SRAMs clocked one tree level earlier, driver at the macro, alone
     - 5,481
     - not run
     - changed, below
   * - The three together
     - 4,546
     - 1,097
     -
   * - Core padding by its mean (aim 315 ps), divider flop ``DFFHQNx3``
     - 4,159
     - 948
     - no
   * - Shift bypass as a buffer, shift pads at FF, SRAM driver beside the
       tapped tree buffer
     - 3,997
     - 1,285
     - yes
   * - Same, margin 10 ps
     - 4,400
     - 1,814
     - no
   * - SRAMs clocked two levels earlier
     - 3,301
     - 1,315
     - yes
   * - Scan chains reordered against the tree
     - 3,095
     - 1,037
     - yes
   * - Hold repair of missed ends only, margin 4 ps
     - 1,937
     - 99
     -
   * - Same, margin 6 ps
     - 2,219
     - 140
     - yes
   * - Same, margin 8 ps
     - 2,521
     - 235
     - no

A second build of the reordered row gave 3,113 and 1,318, so figures at
global route move by about 300 from run to run.

Dropped:

- Padding the core tree to a mean of 315 ps, in place of the latest
  register, routed to a core insertion delay of 350.8 ps against the
  350 ps cap (``make clock-report``).
- A ``DFFHQNx3`` divider flop made the divided trees no faster (half mean
  332.3 against 332.1 ps, quarter 343.3 against 341.0 ps, estimated).
- A macro clock driver placed at the macro put its wire on the tapped net
  and made the core tree's latest register 9 ps later (298.0 against
  288.8 ps before padding), which the insertion cap took from the core
  padding. Beside the tapped buffer it costs nothing.
- A hold margin of 4 ps. With it, the routed database of a trial read hold
  within 0.3 ps of sign-off (6.1 and 6.3 ps against 6.0 ps), but the final
  figure can land anywhere up to the margin. We keep 6 ps, since hold
  inside a block has read 4 to 6 ps worse in flat timing at a top
  (``signoff help closing``) and run 006 had 5.0 ps in shift mode.

The ECO stage repairs on the routed database the hold ends that routing
left under the margin. In this run 204 ends were under 6 ps after routing,
and 152 cells changed. It found no slew violator: ``repair_design`` now
lifts the case analysis on ``scan_en`` in detailed placement, after the tree
and on the global routes, so the scan enable tree's slews are repaired where
the tree is built. ``reports/12_eco_changes.rpt`` lists the cells.

Rebuild by content
------------------

Each stage is keyed on the hashes of its inputs (``scripts/stage_key.py``).
On the build of commit 0869c42, after ``git ls-files -z | xargs -0 touch``,
``make route`` printed ``unchanged`` for synthesis, all twelve stages, the
GDS and the picture, and redid nothing (10 s). With the fill list of
``flow/final.tcl`` changed, ``make route`` redid ``11_final``, ``12_eco``,
the GDS and the picture (2 min 52 s)::

    stage 10_detail_route: unchanged
    stage 11_final: redone for flow/final.tcl
    stage 12_eco: redone for build/pnr/11_final.odb, build/pnr/11_final.spef
    stage scad_wbe.gds: redone for build/pnr/12_eco.def
    stage routed.png: redone for build/pnr/12_eco.def

With the change taken back, the same four were redone, and every ``.odb``
came out identical to the first build. The GDS holds its write date in its
library and cell headers, and was otherwise identical.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
0869c42 with an empty build folder, on 8 cores for the layout. Synthesis
and the layout took about 10 minutes, and the final database was identical
to that of the working build. Every project check passed (clock report,
scan shift through all 16 chains, four-state reset, cell breakdown and
their bad cases), and the sign-off command ended::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS scad_wbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item reads ``32594 (at most 32600)`` for the die area.

.. list-table:: Run 006 against run 007
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Placed standard cells
     - 63,847
     - 58,479
   * - Synthesized cells kept, removed or rebuilt by repair
     - 50,075, 514
     - 49,707, 882
   * - Setup and slew repair, logic rebuilt by repair
     - 2,555, 144
     - 2,394, 618
   * - Port buffers, clock tree buffers and pads, scan enable tree
     - 1,337, 963, 803
     - 1,337, 971, 803
   * - Tie cells, SRAM clock drivers, lockup latches, test_mode tree
     - 123, 12, 2, 1
     - 123, 12, 2, 1
   * - Hold buffers
     - 7,832
     - 2,511
   * - on scan links and from scan inputs
     - 2,476 and 54
     - 351 and 46
   * - on SRAM inputs
     - 2,008
     - 365
   * - on input ports, output ports
     - 1,626, 31
     - 1,046, 0
   * - on core_clk to half_clk or quarter_clk, the reverse
     - 1,577, 49
     - 685, 12
   * - on the management side, within core_clk
     - 10, 1
     - 6, 0
   * - Taps and end caps (not placed cells)
     - 5,629
     - 5,629
   * - Standard cell area (um2), utilization
     - 10,104, 59.7%
     - 9,664, 58.3%
   * - Setup slack at SS, func and shift (ps)
     - 45.4 and 4,522
     - 60.8 and 4,506
   * - Hold slack at FF, func and shift (ps)
     - 7.3 and 5.0
     - 5.0 and 5.3
   * - Hold slack at SS, func and shift (ps)
     - 25.7 and 21.5
     - 22.4 and 24.6
   * - Core, half and quarter insertion max, SS (ps)
     - 326.9, 364.7, 366.7
     - 345.6, 362.0, 357.8
   * - Core skew, worst core-to-divided pair (ps)
     - 23.6, 56.4 (shift, SS)
     - 28.1, 34.4 (func, SS)
   * - SLVT share
     - 3.0%
     - 3.6%
   * - Static IR drop
     - 1.21%
     - 0.99%
   * - Power, workload at SS
     - 71.5 mW
     - 71.1 mW
   * - Wire length
     - 406,119 um
     - 407,393 um

The figures of run 006 come from its sign-off report and from
``make cell-classes`` on its database. Those of run 007 come from this run's
sign-off report, clock report and cell breakdown.

Run 006's thinnest hold paths in shift mode at FF were ``scan_in[4]`` into
``u_regs.addr_in[11]`` (5.0 ps, a scan input into the first flop of a
chain), and in func ``u_complete.event_b[6]`` into the completion SRAM
(7.3 ps, an SRAM input). In run 007 neither is among the worst. The worst
ends are now at the repair margin: in func a ``core_clk`` to ``half_clk``
crossing from ``u_hostwr.u_beat_fifo`` into ``axi_wdata[100]`` (5.0 ps),
and in shift the scan link from ``u_addrgen.s2_size[1]`` into
``g_context[5].chunk_end_q`` (5.3 ps). The ECO stage held every end to 6 ps
in the router's extraction, which reads these ends about 1 ps better than
sign-off's. Hold at FF therefore has about the margin it had in run 006,
not more.

After the run, the ECO stage was tried with a routed margin of 7 ps on
the same database: 293 ends were under it, 197 cells changed, and
sign-off's slack check alone (``--only slack``) then read 5.6 ps in func
and 5.9 ps in shift at FF. That change has not been through a full
sign-off and is not in the flow.

Not checked: sign-off's DRC ran on 69 of the die's 345 windows. The SRAM
views are typical only, so the macro paths are estimates.
