008: release 1.0
================

``make signoff PNR_CPUS=0-7 SIGNOFF_ARGS=--release`` ran on a clean
checkout of commit 5efd829 with an empty build folder, followed by
``make handoff``. The release bars allow nothing to be open, and
``signoff/pending`` does not exist.

The layout stages rebuilt a database identical to run 007's
(``12_eco.odb`` has the same SHA-256), so the layout, timing and clock
figures are run 007's. New in this run are the hand-off views, which
``make signoff`` now builds before the sign-off command, and sign-off's
rebuilt check of the committed LEF abstract and Liberty models against
them.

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

and the sign-off command ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS scad_wbe: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal run 007's: setup +60.8 ps (func, SS), hold +5.0 ps
(func, FF) and +5.3 ps (shift, FF), static IR drop 0.99%, 71.05 mW at the
workload, 58,479 placed cells, die 32,594 um2. The record check held them
to ``runs/signoff.csv``, which this run left unchanged. The run took 71
minutes: 8 for synthesis and layout, 8 for the project checks and hand-off,
55 for the sign-off command.

``make handoff`` then found every view built and wrote nothing new (11 s):

.. list-table:: Views in ``build/handoff/``
   :header-rows: 1

   * - File
     - Bytes
   * - ``scad_wbe.gds``
     - 84,813,514
   * - ``scad_wbe.lef`` (committed under ``views/``)
     - 225,459
   * - ``scad_wbe_func_ss.lib``, ``_func_tt``, ``_func_ff`` (committed)
     - 3,886,397, 3,671,469, 3,658,412
   * - ``scad_wbe_shift_ss.lib``, ``_shift_ff`` (committed)
     - 3,869,108, 3,644,454
   * - ``scad_wbe.v``, ``scad_wbe_pg.v``
     - 11,724,299, 15,641,543
   * - ``scad_wbe_ss.spef``, ``scad_wbe_ff.spef``
     - 69,888,036 each
   * - ``scad_wbe_func.sdc``, ``scad_wbe_shift.sdc``
     - 6,947, 2,084
   * - ``scad_wbe_scan.txt``
     - 1,992
   * - ``scad_wbe_clock_report.rpt``
     - 7,879

The exported SDCs were read back without sign-off's ``sdc.tcl`` and gave
the router's own worst slack (func setup 49.6 ps and hold 6.2 ps, shift hold
6.4 ps).

Clock report of this run (``scad_wbe_clock_report.rpt``), at SS and FF::

    mode   corner item                                      value     target state
    func   SS     core insertion max (ps)                   345.6      350.0 PASS
    func   SS     half insertion max (ps)                   362.0      420.0 PASS
    func   SS     quarter insertion max (ps)                357.8      420.0 PASS
    func   SS     core skew (ps)                             28.1       80.0 PASS
    func   SS     quarter to core skew (ps)                  34.4       80.0 PASS
    func   FF     core insertion max (ps)                   219.7      350.0 PASS
    func   FF     core skew (ps)                             22.2       80.0 PASS
    func   FF     quarter to core skew (ps)                  25.9       80.0 PASS
    shift  SS     half insertion max (ps)                   349.8      420.0 PASS
    shift  SS     core to half skew (ps)                     22.9       80.0 PASS
    shift  FF     core to quarter skew (ps)                  16.6       80.0 PASS
    shift  FF     SLVT share (%)                              3.6       35.0 PASS

Not checked: sign-off's DRC samples 69 of the die's 345 windows. The SRAM
views are typical only, so the macro paths are estimates. The LEF abstract
was not read by a top-level router, and the Liberty models were read back
only in the router. No capture mode exists and no test patterns were run.
