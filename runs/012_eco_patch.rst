012: release 1.2, the smaller patch with spares
===============================================

Working build of commit 236bc7c, ``make signoff SIGNOFF_ARGS=--record``
on the ECO configuration (``signoff/scad_wbe_eco.toml``), 4 threads.

The start is run 011's (``12_eco.odb`` SHA-256 ``5104d253...07ab3``). The
patch now reads start nets of the same function, corrects the 36
``u_xlate.tr_host`` inputs under the fault select, and copies the rest
(``doc/eco.rst``). The equivalence checker proved the patched start netlist
equal to the new netlist in the first round::

    points that differ   85
    registers added      92
    gates to copy        570
      copied             396
      corrections        132
      reuse inverters    42
    start nets reused    284
    start nets read      520
    patch: proven in round 1

Three attempts at the stage, each judged on its own timing report
(``13_timing_summary.rpt``, core_clk setup at SS on the router's
extraction; the start reads +49.6 ps there and release 1.1 +28.0):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Core setup
     - What the worst path showed
   * - Reuse, corrections as AO22, isolation where start loads lose over
       2 ps and keep under 100 ps
     - 715
     - +12.7 ps
     - the AO22 of ``tr_host[5]`` sat between its cone's pins, so the
       start cell before it drove 4.2 fF of wire, and the AO22 added 38 ps
   * - Corrections as two NAND2 stages beside their register, spares
       added
     - 1,164
     - -13.4 ps
     - a weak start gate (OAI21x1) drove new loads far off, at 230 ps of
       slew, on a start net that repair may not touch, because its start
       loads kept over 100 ps of slack
   * - Isolation wherever start loads lose over 2 ps, whatever they keep
     - 1,571
     - +48.2 ps
     - a start path of ``u_xlate``, as in release 1.0

Sign-off then failed one item, which the stage now covers (commit
4e7bdd4)::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_bresp[0]

``axi_bresp[0]`` is unread in release 1.0, so the start has no port buffer
on it. Release 1.1 met the check by accident, through its isolation buffer
on every start net. The stage now buffers every start net that an input
port drives. That stage run added 1,581 cells (the port buffer and nine
more of repair) and read +47.3 ps. Every other check passed (29 of 30),
and the two project checks that failed were fixed without a layout change
(commit 9dc3d08): the clock report took the tied clocks of the 28 spare
flops for trees without a root, and the cell classes had no class for the
``eco_fix`` gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (1.0)
     - Run 010 (1.1)
     - Run 012 (1.2)
   * - Setup, func SS (sign-off)
     - +60.8 ps
     - +42.7 ps
     - +61.5 ps
   * - Hold, func and shift FF (sign-off)
     - +5.0 / +5.3 ps
     - +5.1 / +5.1 ps
     - +5.3 / +5.3 ps
   * - Cells added / removed / resized / moved
     - \-
     - 3,914 / 342 / 0 / 0
     - 1,571 / 154 / 0 / 0
   * - Of the added: patch gates, registers
     - \-
     - 1,990, 92
     - 570, 92
   * - Of the added: isolation, repair, spares with ties
     - \-
     - 1,784, 48, 0
     - 412, 129, 368
   * - Nets rerouted
     - \-
     - 6,948
     - 2,312
   * - Core insertion max, SS
     - 345.6 ps
     - 346.7 ps
     - 346.1 ps
   * - Worst core-to-divided pair, func SS
     - 34.4 ps
     - 34.7 ps
     - 33.9 ps
   * - SLVT share
     - 3.6%
     - 3.8%
     - 3.9%
   * - Placed standard cells (sign-off)
     - 58,479
     - 62,051
     - 59,896
   * - Cell area
     - 9,664 um2
     - 10,004 um2
     - 9,814 um2
   * - Power at the workload, func SS
     - 71.05 mW
     - 71.25 mW
     - 71.19 mW
   * - Static IR drop, VDD
     - 0.99%
     - 0.99%
     - 0.99%
   * - Routed wire
     - 407,393 um
     - 465,456 um
     - 427,365 um

Setup came out 0.7 ps above release 1.0's, because the worst start path
now keeps its own slack and no new path is worse. The aims of the patch
were fewer than 1,957 added cells without the spares (1,203) and setup
within 10 ps of +60.8 ps. Both budgets held: 1,571 of 1,850 cells and
2,312 of 3,000 nets. ``runs/signoff.csv`` got the ECO configuration's
rows from this run, and release 1.0's rows went back to run 008's.

The spares are 288 gates in 24 clusters and 28 scan flops (14 core, 6
half, 4 quarter, 4 management) with 52 tie cells. The scan shift run
found 14,482 of 14,510 scan flops in the 16 chains and the 28 spares
outside them, and passed. The bench of the patched copy passed its 12
runs in sign-off, and mutants and coverage kept release 1.1's figures
(29 of 30, 17 of 20, 99.85% of lines, 97.76% of branches).

Not run here: the stage's result after the port buffer went through the
project checks and the hand-off views again, but not through a second
sign-off. The release run does that.
