021: release 3.0, the compact derivative signed off
===================================================

Record run
----------

``make signoff-compact SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 PNR_CPUS=0-3``
in the working build, on the kept plan (trial 3 of run 020, rebuilt in
``build/compact/pnr`` with a routed database equal to trial 3's, SHA-256
913834b7...8213f), with the views of ``make compact-views`` committed
first. 38 minutes, 33 of them in the sign-off command at ``-j 12``.

::

    SIGNOFF PASS scad_wbe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed        (die 27691 at most 27700; 7.986 cycles a chunk)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Two project checks of the run failed, and neither touched the layout:

- ``cell-classes`` stopped in the clock check: the router session got the
  make variable ``GRADE=compact`` from the command line and read it as a
  speed grade. The classes and capture-classes rules now pass the
  constraints' grade (``SDC_GRADE``), as the layout stages do; run again, the
  report gave 1,954 hold buffers.
- ``spare-compare-bad`` accepted its case: the case raised release 1.2's
  ``core_clk`` spare flops from 14 to 15, and the derivative has 15. The
  case now asks for 99 and fails on ``clock core_clk 15 of 99``.

The port clock table, which runs after the sign-off command, was run by
hand on the same sign-off folder (``make GRADE=compact port-clocks
port-clocks-bad``).

Sign-off's figures (``build/signoff/scad_wbe_compact/report.json``):

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +28.3
     - +157.4
     - +215.7
     - +19.4
     - +12.7
     - +4.7
   * - shift
     - +4,519
     - +4,585
     - +4,615
     - +19.4
     - +12.7
     - +5.2
   * - capture
     - +4,519
     - +4,585
     - +4,615
     - +19.4
     - +12.7
     - +5.2

- Die 136.566 x 202.77 um (27,691.5 um2), core 26,244 um2, utilization
  68.9%, 58,998 placed cells (51,062 synthesized), 446,246 um of wire.
- Power 70.63 mW at SS on the workload (macros 58.05, leakage 1.98).
- Static IR drop 0.89% (5.61 mV) on VDD and 0.93% (5.87 mV) on VSS, both at
  ``u_addrgen.u_dsc_hi``.

Release run
-----------

A clean clone of 5b1e638 in a folder of its own, with no build folder, in
an empty environment (``env -i PATH=$PATH`` and a new ``HOME``), alone on
the machine but for a test of CI's derivative branch in its first 30
minutes:

::

    make signoff-compact SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 PNR_CPUS=0-3

It built the patched copy, synthesis (51,074 cells) and the derivative's
layout to GDS, ran every project check (clock check bad cases, floorplan
check and its bad case, equivalence of the final netlist, clock report in
three modes and its bad case, scan shift and four-state reset with their
bad cases, cell classes and bad case, hand-off and bad case, pin check of
the abstract and its three bad cases, spare report against release 1.2's,
its bad cases and the comparison's bad case: all passed), then the
sign-off command under the release bars and the port clock table with its
bad case:

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS scad_wbe_compact: 30 passed; not applicable: frozen, antenna, levels, faults

51 minutes from nothing (about 14 in the build and the project checks, 37 in the sign-off
command). The routed database equals the record run's, SHA-256
913834b7ccb2df7d6698ef5fdffa006c76ded42a2627c97416a671ee4b68213f, which
joined ``flow/released.sha256``; ``make release-3.0`` rebuilds it and
checks the hash. The port clock table came out byte for byte as the
record run's. Nothing stands in ``tb/pending`` or ``signoff/pending``.

