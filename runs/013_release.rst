013: release 1.2
================

``make signoff PNR_CPUS=0-7 SIGNOFF_ARGS="--release -j 12"`` ran on a clean
checkout of commit 9b7759b with an empty build folder, in a folder beside
the working one so that the lock check compares. The layout tools ran at
their fixed 4 threads; only sign-off's own checks used 12 cores. The
release bars allow nothing to be open, and ``signoff/pending`` does not
exist.

From nothing, the regular flow built release 1.0's layout from the tree in
11 minutes. Its ``12_eco.odb`` has SHA-256
``5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3``, as in
runs 010 and 011. The patched copy, its synthesis, the patch (proven in the
first round, the same ``patch.tcl`` as the working build) and the ECO stage
followed. The ECO database equals the working build's after commit
4e7bdd4 (``13_func_eco.odb`` SHA-256
``9ce056d0ffa9f7dcd73326e490666465d8927a288a5cc45a147c7d0ab098fc17``).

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

and the sign-off command on ``signoff/scad_wbe_eco.toml`` ended::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 154 changes
            note: clock_tree: frozen.except allows 121 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS scad_wbe_eco: 31 passed; not applicable: antenna, levels, faults

The whole run took 60 minutes (3,570 s), 36 of them in the sign-off
command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup, func SS
     - +61.5 ps
     - +59.7 ps
   * - Hold, func and shift FF
     - +5.3 ps
     - +5.3 ps
   * - Cells added / removed / resized / moved
     - 1,571 / 154 / 0 / 0
     - 1,581 / 154 / 0 / 0
   * - Nets rerouted
     - 2,312
     - 2,323
   * - Isolation buffers
     - 412
     - 413 (the port buffer of ``axi_bresp[0]``)
   * - Core / half / quarter insertion max, func SS
     - 346.1 / 362.6 / 358.3 ps
     - 346.2 / 362.7 / 358.3 ps
   * - Skew within a tree, worst core-to-divided pair
     - 27.1 / 33.9 ps
     - 27.3 / 34.0 ps
   * - SLVT share
     - 3.9%
     - 3.9%
   * - Placed standard cells, cell area
     - 59,896, 9,814 um2
     - 59,906, 9,815 um2
   * - Power, static IR drop
     - 71.19 mW, 0.99%
     - 71.19 mW, 0.99%
   * - Routed wire
     - 427,365 um
     - 427,201 um

Setup is 1.1 ps under release 1.0's +60.8 ps, within the 10 ps aim. The
record check compared the main figures with run 012's rows.

CI (``bash .ci/run`` in a clean clone of 9b7759b, empty environment and
home, nothing else running) passed in 1,801 s, 30 minutes. The patched
copy's bench took 612 s and its mutants 1,183 s at 4 cores, so CI is 10
minutes over its 20 minute aim.
