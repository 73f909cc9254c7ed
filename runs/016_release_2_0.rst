016: release 2.0, grade 1g25 from a clean checkout
==================================================

A clean checkout of commit 2d033ec under the project's parent folder, with
an empty build folder, ran ``make signoff-1g25 SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12``. It built the patched copy and the grade's copy, the
grade's netlist, the regular flow with the grade's settings and outline,
the GDS and the picture, ran every project check and the sign-off command
under the release bars, in 3,767 s (63 minutes; the layout stages took
the first 14).

::

    check-clocks-bad: pass          scan-shift: pass      cell-classes: pass
    check-outline: pass             scan-shift-bad: pass  cell-classes-bad: pass
    check-outline-bad: pass         xsim: pass            handoff: pass
    equiv-final: pass               xsim-bad: pass        handoff-bad: pass
    clock-report: pass                                    check-abstract-pins: pass
    clock-report-bad: pass                                check-abstract-pins-bad: pass

    PASS  rebuilt      6 of 6 items passed, 16 s
    PASS  slack        36 of 36 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 1934 s
    PASS  clocks       19 of 19 items passed, 2802 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_chunk=7.986 bench_interleaved_cycles_per_chunk=8.844 synth_cells=55121
      die_area_um2=32594 core_area_um2=31022 cell_area_um2=10405 wire_length_um=4.4362e+05
      power_mw=76.518 period_ns=0.8 setup_slack_ns=0.022457 hold_slack_ns=0.00323
    SIGNOFF PASS scad_wbe_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's routed database had SHA-256
``1cd17cebc75722c0a14e049bc234b190db17b66da495f517aec01beada0259ec``, equal
to run 015's, so every figure of run 015 stands for this run, and the
record check found the main figures unchanged.

In the same checkout, ``make eco`` on four other cores rebuilt the base
grade and gave::

    5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3  build/pnr/12_eco.odb
    9ce056d0ffa9f7dcd73326e490666465d8927a288a5cc45a147c7d0ab098fc17  build/eco/13_func_eco.odb

that is release 1.0's start and release 1.2's ECO database of run 013.
Release 1.2's configuration was not signed off again, since neither
database changed.

Not run: the base configurations' sign-off, and anything at the top
level. The run shared the machine with the base rebuild above and, for
about 15 minutes, with one early sign-off run of the grade, so its time
is an upper bound.
