018: release 2.1 configurations signed off and recorded
=======================================================

``signoff run CONFIG --record -j 12`` in the working tree at commit
87bad12 (configurations of commit b1f9dc7), one after the other, each alone
on the machine apart from the own-check runs below, on the released
databases (``build/eco/13_func_eco.odb`` and ``build/1g25/pnr/12_eco.odb``,
SHA-256 equal to ``flow/released.sha256``). Both ended in SIGNOFF PASS and
wrote the configurations' first rows of ``runs/signoff.csv``.

Base grade, ``signoff/scad_wbe_r21.toml`` (1,937 s)
---------------------------------------------------

::

    PASS  rebuilt      8 of 8 items passed         (views/r21)
    PASS  crossings    7 of 7 items passed         (clocked and unlisted in func and capture)
    PASS  slack        54 of 54 items passed       (3 modes x 3 corners)
    PASS  clocks       24 of 24 items passed
    PASS  sdc          30 of 30 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed         (29 of 30, 17 of 20)
    PASS  coverage     3 of 3 items passed         (99.853% lines, 97.756% branches)
    PASS  ir           2 of 2 items passed         (0.9881% VDD, 0.8873% VSS)
    SIGNOFF PASS scad_wbe_r21: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.75 synth_cells=51062
      cell_area_um2=9814.6 wire_length_um=4.272e+05 power_mw=71.189 period_ns=0.88889
      setup_slack_ns=0.059728 hold_slack_ns=0.005276 timed_endpoints=92682 exceptions=19

Slack (ps), func / shift / capture: setup SS +59.7 / +4,506 / +4,506,
TT +162.6 / +4,578 / +4,578, FF +215.7 / +4,615 / +4,615; hold SS
+23.6 / +24.8 / +24.8, TT +13.2 / +14.9 / +14.9, FF +5.3 / +5.3 / +5.3.
These equal run 017's first report and, in func and shift, release 1.2's
record (setup 61.48 ps recorded by run 012 against 59.7 here is within the
2% of the period that the record allows; the timed endpoints rise from
61,788 to 92,682 and the exceptions from 15 to 19 because capture is timed
too).

Grade 1g25, ``signoff/scad_wbe_1g25_r21.toml`` (2,470 s)
---------------------------------------------------------

::

    PASS  rebuilt      8 of 8 items passed         (views/1g25_r21)
    PASS  crossings    7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          30 of 30 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed         (28 of 30, 17 of 20)
    PASS  coverage     3 of 3 items passed         (99.853% lines, 97.756% branches)
    PASS  ir           2 of 2 items passed         (0.8273% VDD, 0.96175% VSS)
    SIGNOFF PASS scad_wbe_1g25_r21: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.844 synth_cells=55121
      cell_area_um2=10405 wire_length_um=4.4362e+05 power_mw=76.518 period_ns=0.8
      setup_slack_ns=0.022457 hold_slack_ns=0.00323 timed_endpoints=96126 exceptions=19

Slack (ps), func / shift / capture: setup SS +22.5 / +4,476 / +4,476,
TT +138.3 / +4,556 / +4,556, FF +185.8 / +4,602 / +4,602; hold SS
+22.2 / +20.8 / +20.8, TT +13.5 / +11.4 / +11.4, FF +3.2 / +3.7 / +3.7,
equal to release 2.0's run 016 in func and shift. The run shared its last
25 minutes with the own checks below, on two other cores.

Own checks
----------

The release 2.1 own checks of ``make signoff`` (without the sign-off
command) ran once on a copy of the working tree whose build folder had
rebuilt the released databases (run 017), on two cores beside the
grade's record run. Every check passed: ``check-released`` and its bad
case, the clock check's bad cases, the clock report in three modes, its
bad case, scan shift, four-state reset, cell classes, the hand-off with
capture views (LEF and Liberty equal to ``views/r21``), its bad case, the
spare report and its bad cases, and ``early-bad`` (510 s). For the grade,
the checks whose variables release 2.1 changes or that are new ran the same
way and passed: ``check-released`` and its bad case, the outline check and
its bad case, the clock report in three modes and its bad case, the
hand-off with capture views and its bad case, the abstract pin check and
its bad case, and the spare report and its bad cases. Its ``early-bad``,
equivalence, scan shift, four-state reset and cell classes were not run
there; the release run runs every check.
