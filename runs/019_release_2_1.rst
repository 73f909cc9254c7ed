019: release 2.1
================

Two clean checkouts of e5e2fb4 under ``/work`` (``git clone`` of the
repository), each with an empty build folder, run in an empty environment
(``env -i PATH=$PATH`` and a new ``HOME``):

- ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` (base grade,
  release 1.2's layout), started at 04:00;
- ``make signoff-1g25 SIGNOFF_ARGS=--release SIGNOFF_JOBS=12
  PNR_CPUS=8-11`` (grade 1g25, release 2.0's layout), started at 04:37 so
  that its build ran beside the base run's checks. Its sign-off command
  then ran beside the base run's for about 30 minutes, so both
  times are upper bounds.

Base grade
----------

Build: release 1.0's layout and the ECO in 23 minutes, then the own checks::

    check-released: pass        scan-shift: pass        handoff: pass
    check-released-bad: pass    scan-shift-bad: pass    handoff-bad: pass
    check-clocks-bad: pass      xsim: pass              spare-report: pass
    clock-report: pass          xsim-bad: pass          spare-report-bad: pass
    clock-report-bad: pass      cell-classes: pass      early-bad: pass
                                cell-classes-bad: pass

Sign-off::

    PASS  rebuilt      8 of 8 items passed, 74 s
    PASS  crossings    7 of 7 items passed, 526 s
    PASS  slack        54 of 54 items passed, 852 s
    PASS  bench        16 of 16 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 2043 s
    PASS  ir           2 of 2 items passed, 2251 s
    PASS  clocks       24 of 24 items passed, 2639 s
    PASS  sdc          30 of 30 items passed, 2643 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.75 synth_cells=51062
      die_area_um2=32594 core_area_um2=31022 cell_area_um2=9814.6 wire_length_um=4.272e+05
      power_mw=71.189 period_ns=0.88889 setup_slack_ns=0.059728 hold_slack_ns=0.005276
      timed_endpoints=92682 exceptions=19 excepted_endpoints=346 max_delays_ns=17.667
    SIGNOFF PASS scad_wbe_r21: 30 passed; not applicable: frozen, antenna, levels, faults

The target took 5,014 s (84 minutes) in all. Capture setup +4,614.9 ps
and hold +5.3 ps at FF, as in run 018.

Grade 1g25
----------

Build: the grade's copy, netlist and layout to GDS in 11 minutes, then the
own checks::

    check-released: pass        clock-report: pass       cell-classes: pass
    check-released-bad: pass    clock-report-bad: pass   cell-classes-bad: pass
    check-clocks-bad: pass      scan-shift: pass         handoff: pass
    check-outline: pass         scan-shift-bad: pass     handoff-bad: pass
    check-outline-bad: pass     xsim: pass               check-abstract-pins: pass
    equiv-final: pass           xsim-bad: pass           check-abstract-pins-bad: pass
    spare-report: pass          spare-report-bad: pass   early-bad: pass

Sign-off::

    PASS  rebuilt      8 of 8 items passed, 27 s
    PASS  crossings    7 of 7 items passed, 645 s
    PASS  bench        16 of 16 items passed, 1471 s
    PASS  slack        54 of 54 items passed, 1646 s
    PASS  mutants      2 of 2 items passed, 1749 s
    PASS  ir           2 of 2 items passed, 1845 s
    PASS  clocks       24 of 24 items passed, 3191 s
    PASS  sdc          30 of 30 items passed, 3196 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.844 synth_cells=55121
      die_area_um2=32594 core_area_um2=31022 cell_area_um2=10405 wire_length_um=4.4362e+05
      power_mw=76.518 period_ns=0.8 setup_slack_ns=0.022457 hold_slack_ns=0.00323
      timed_endpoints=96126 exceptions=19 excepted_endpoints=346 max_delays_ns=17.4
    SIGNOFF PASS scad_wbe_1g25_r21: 30 passed; not applicable: frozen, antenna, levels, faults

The target took 4,904 s (82 minutes) in all. Capture setup +4,602 ps and
hold +3.7 ps at FF, as in run 018.

Released databases
------------------

``check-released`` in each run compared the rebuilt databases with
``flow/released.sha256``::

    build/pnr/12_eco.odb: OK          5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3
    build/eco/13_func_eco.odb: OK     9ce056d0ffa9f7dcd73326e490666465d8927a288a5cc45a147c7d0ab098fc17
    build/1g25/pnr/12_eco.odb: OK     1cd17cebc75722c0a14e049bc234b190db17b66da495f517aec01beada0259ec

So the two layouts that release 2.1 signs off are release 1.2's and
release 2.0's, and every figure of run 018 stands.

Not run: the released configurations (``signoff/scad_wbe_eco.toml``,
``signoff/scad_wbe_1g25.toml``, ``signoff/scad_wbe.toml``), whose databases
and views did not change; a capture cycle in simulation; anything at the
top level.
