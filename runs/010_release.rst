010: release 1.1
================

``make signoff PNR_CPUS=0-7 SIGNOFF_ARGS=--release`` ran on a clean
checkout of commit aacfc8e with an empty build folder, in a folder beside
the working one so that the lock check compares. The release bars allow
nothing to be open, and ``signoff/pending`` does not exist.

From nothing, the flow took release 1.0's files from commit 5efd829 and
built its layout with that commit's own flow in 8 minutes. The start's
``12_eco.odb`` has SHA-256
``5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3``, the
release build's. Synthesis of the new RTL, the patch (85 points, 2,019
gates, 92 registers) and the ECO stage followed in 3.5 minutes, the stage
itself taking 2.4. The ECO database is identical to run 009's
(``13_func_eco.odb`` and its DEF have the same SHA-256), so the layout,
timing, clock and power figures are run 009's.

Every project check passed::

    clock-report: pass
    clock-report-bad: pass
    scan-shift: pass
    scan-shift-bad: pass
    xsim: pass
    xsim-bad: pass
    cell-classes: pass
    cell-classes-bad: pass
    handoff: pass
    handoff-bad: pass
    frozen-except: pass
    eco-bad: pass

and the sign-off command ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 342 changes
            note: clock_tree: frozen.except allows 93 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS scad_wbe: 31 passed; not applicable: antenna, levels, faults

The record check held the figures to ``runs/signoff.csv`` as run 009 wrote
it. The run took 76 minutes: 12 for both layouts and the GDS,
4 for the project checks and hand-off, 60 for the sign-off
command. ``bash .ci/run`` on a clean clone of the same commit, with an
empty environment, passed in 19 minutes while the release run went on.
