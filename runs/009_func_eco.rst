009: release 1.1 as a functional ECO
====================================

Release 1.1 fixes the ``STATUS.XLT_FAULT`` erratum and adds the fault and
write error captures (commits 2438448 to 5954bb3). It went into release
1.0's routed database as an ECO (``doc/eco.rst``). This run is
``make signoff PNR_CPUS=8-11 SIGNOFF_ARGS=--record`` on commit 7c0afda,
in the working build folder, and it wrote ``runs/signoff.csv``.

Start
-----

``make start`` rebuilt release 1.0 from commit 5efd829 in
``build/start/src``. Its ``12_eco.odb`` has SHA-256
``5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3``,
the same as the clean-checkout build of commit 9128928 whose layout inputs
are those of 5efd829. The start matched.

Patch
-----

The equivalence sweep over the two netlists, cut to the same registers,
found 85 points that differ: 36 bits of ``u_xlate.tr_host``, which now
carries the IOVA page of a fault, and 49 in the register group (the read
answer, the request and state registers whose decode gained three
addresses, two bits of the management read data, and ``status[2]``). The
new netlist adds 92 registers (54 captures, 32 DECERR flops in the
tracker, 6 on the retirement path) and drops one
(``u_xlate.set_xlt_fault``). The patch copies 2,019 gates.

A first RTL kept the response code without a flop by re-encoding the
tracker's entry state. That changed 395 points and 4,500 gates, among them
the free list with 25-level half_clk paths 300 ps short before repair. One
DECERR flop per entry avoided it.

Results
-------

.. list-table:: Release 1.0 (run 008) against release 1.1 (run 009)
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Setup, func SS (sign-off)
     - +60.8 ps
     - +42.7 ps
   * - Hold, func FF (sign-off)
     - +5.0 ps
     - +5.1 ps
   * - Hold, shift FF (sign-off)
     - +5.3 ps
     - +5.1 ps
   * - Core insertion max, SS
     - 345.6 ps
     - 346.7 ps
   * - Half / quarter insertion max, SS
     - 362.0 / 357.8 ps
     - 362.9 / 359.2 ps
   * - Core skew, SS
     - 28.1 ps
     - 28.1 ps
   * - Worst core-to-divided pair, func SS
     - 34.4 ps
     - 34.7 ps
   * - SLVT share
     - 3.6%
     - 3.8%
   * - Placed standard cells
     - 58,479
     - 62,051
   * - Hold buffers
     - 2,511
     - 2,512
   * - Cell area
     - 9,664 um2
     - 10,004 um2
   * - Power at the workload, func SS
     - 71.05 mW
     - 71.25 mW
   * - Static IR drop, VDD
     - 0.99%
     - 0.99%
   * - Scan chains
     - 955 flops (66 on ``mgmt_clk``)
     - 955 to 971 flops (66 on ``mgmt_clk``)
   * - Routed wire
     - 407,393 um
     - 465,456 um
   * - Die
     - 32,594 um2
     - 32,594 um2

Sign-off's frozen check held the layout to the start and gave the ECO's
figures: 3,914 cells added, 342 removed, 0 resized, 0 moved, and 6,948 nets
whose routing differs from the start's. The stage itself opened the wires
of 1,935 nets; the rest are neighbours that the router moved. Of the added
cells, 1,990 are copies from the new netlist, 1,784 isolation buffers, 92
registers and 48 repair cells, one of them a hold buffer. The removed cells
are the gates of the old cones and their repair buffers, and
``u_xlate.set_xlt_fault``. Ports, pins, pin order, outline, placement and
clock tree passed with those as exceptions.

The worst setup path is now a start path in the translation unit
(``u_xlate.cmp_tag`` to ``free_count``), which lost about 20 ps to the
isolation buffers and the rerouted nets around the new ``tr_host`` cone.
The worst hold end is a start path too. Every new path has more slack than
these.

The ECO stage took 2.4 to 3.5 minutes on 4 threads, after the start
(10 s to check, 8 minutes to build from nothing in run 010) and the patch
(about 40 s).

Own checks and sign-off
-----------------------

The run took 73 minutes: about 1 for the start, synthesis and ECO, which
were built already, 8 for the project checks and hand-off, and 64 for the
sign-off command. The four-state reset run first failed on the release 1.0
ID it expected; with 0x57424502 and the captures read as 0 after reset it
passed (commit 9d332a1, before this run). Every project check passed::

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
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scad_wbe: 30 passed; not applicable: antenna, levels, faults, record

Not run, or weak
----------------

- The equivalence sweep that finds the points copies every differing cone
  whole. No logic is shared between old and new cones.
- 1,784 isolation buffers protect start paths from the new loads. A patch
  that placed them only where a start path needed them would be smaller.
- The patch cannot change an output port's logic or a named kit cell; the
  script stops if it has to.
- The frozen except list has to be rewritten whenever the patch changes,
  and the rebuilt check is what notices.
