015: grade 1g25 signed off
==========================

``make signoff-1g25 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` on commit
4e83d02, with the layout of attempt 3 (``runs/014_grade_1g25.rst``): 48
tracker entries and the routed ECO's setup margin of 10 ps. Every project
check passed, and the sign-off command ended in SIGNOFF PASS with its
figures recorded in ``runs/signoff.csv`` as the grade's first rows.

::

    check-clocks-bad: pass          scan-shift: pass      cell-classes: pass
    check-outline: pass             scan-shift-bad: pass  cell-classes-bad: pass
    check-outline-bad: pass         xsim: pass            handoff: pass
    equiv-final: pass               xsim-bad: pass        handoff-bad: pass
    clock-report: pass                                    check-abstract-pins: pass
    clock-report-bad: pass                                check-abstract-pins-bad: pass

    PASS  slack        36 of 36 items passed, 365 s
    PASS  bench        16 of 16 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1567 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  clocks       19 of 19 items passed, 1726 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS scad_wbe_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.844 synth_cells=55121
      die_area_um2=32594 core_area_um2=31022 cell_area_um2=10405 wire_length_um=4.4362e+05
      power_mw=76.518 period_ns=0.8 setup_slack_ns=0.022457 hold_slack_ns=0.00323

Slack by mode and corner (sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +22.5 (``u_xlate.tr_page[0]`` to ``u_addrgen.r1_page_dec[32]``)
     - +22.2
     - +13.5
     - +3.2 (``chk_data[165]`` into the staging entries)
   * - shift
     - +4,476
     - +20.8
     - +11.4
     - +3.7

The clock report (``make GRADE=1g25 clock-report``) gave, in func at SS:
core insertion 347.6 ps (cap 350), half 355.0, quarter 358.7 (cap 420),
skew 20.5 ps within the core tree and 22.1 ps at the worst cross-ratio
pair (cap 80), and 3.7% SLVT of 64,016 cells. IR drop was 0.96% on VSS
and 0.83% on VDD at 76.5 mW.

Cells that layout added (``make GRADE=1g25 cell-classes``), against the
55,121 synthesized:

::

    setup and slew repair                        2378
    port buffers                                 1338
    clock tree buffers and pads                   989
    scan_en tree buffers                          834
    spare cells: gates / tie cells / scan flops   288 / 53 / 29
    hold: input ports                            1669  shift_fast 1669; worst 7.0 ps
    hold: core_clk to half_clk or quarter_clk     584  fast 203, shift_fast 381; worst 12.8 ps
    hold: SRAM inputs                             550  fast 550; worst 25.6 ps
    hold: scan chain, flop to next flop           405  fast 404, shift_fast 1; worst 10.2 ps
    hold buffers, all                            3282

Not run here: the base configurations, which this change leaves as they
are (hashes in run 014). The first grade sign-off, of attempt 1, recorded
its figures too; this run replaced them.
