024: release 3.2, the mends laid out in each configuration
===========================================================

Release 3.2's three layouts, each by the regular flow from its mended copy
(``eco/r32/``), stage runs pinned to 4 cores with the router at 4 threads,
the three side by side on cores 0-3, 4-7 and 8-11.

Sources and synthesis
---------------------

.. list-table::
   :header-rows: 1

   * - Copy
     - Patches after release 1.1's
     - Cells synthesized (release before)
   * - ``build/r32_src``
     - ``eco/r31/``, ``eco/r32/``, ``eco/r32/rev3/``
     - 51,193 (release 3.1's netlist 51,162)
   * - ``build/1g25_src``
     - ``grades/1g25/``, ``eco/r32/``, ``eco/r32/rev2/``
     - 55,784 (release 2.0: 55,121)
   * - ``build/compact_src``
     - ``eco/r32/``, ``eco/r32/rev2/``
     - 51,325 (release 3.0: 51,074)

The mends add 20 registers (``u_clocking.divided_ready``, 16 orphan marks
of the request table and three of the lookup pipeline), all kept.

First attempt: the clock check
------------------------------

The first floorplans stopped in the project's clock check: ``cannot place
a set_max_delay with -through in it``. The check knew bounds from and to
ports and clocks only; it now knows the bound through the two divided port
gates, at two core periods in func, and a case that drops it
(``tests/cases/clocks_func_divided_gate_lost.sed``) is rejected.

Layouts
-------

.. list-table:: Stage reports of the routed ECO stage (router's extraction; ps)
   :header-rows: 1

   * - Layout
     - Setup SS, core
     - Hold FF
     - Shift setup SS
     - Core insertion, routed (clock report)
     - Kept
   * - base, aim 360 ps (first)
     - +23.9
     - +6.1
     - +4,483.0
     - 353.7, over the 350 ps cap
     - no
   * - base, aim 350 ps
     - +18.3
     - +6.1
     - +4,488.3
     - 338.1
     - yes
   * - base, aim 350 ps, SRAM clock drivers at their pins (trial)
     - +24.8
     - +6.1
     - +4,493.6
     - 330.6; worst cross-ratio pair 66.7
     - no
   * - grade 1g25
     - +25.9
     - +6.1
     - +4,473.2
     - 347.0
     - yes
   * - compact
     - +5.8
     - +6.1
     - +4,470.6
     - 340.3
     - yes

Each took about six minutes from synthesis to the routed ECO stage, with
no router or antenna violation. The base grade's tree aimed its latest
core register at 360 ps, the base setting, and the estimate after padding
(364.8 ps) came 11.1 ps over the routed figure, which broke the 350 ps cap.
With the aim at 350 ps (``grades/r32/settings.tcl``) the estimate was 350.1
and the routed insertion 338.1 ps. Its layout has 1,855 hold buffers at
SRAM inputs, with at least 26.8 ps of slack left once routed: the stages
after the tree read the SRAM clock drivers' long wires late, as
``doc/clocks.rst`` describes. A trial with the drivers beside their macros,
as in the compact derivative, cut those to 447 but all hold buffers only
from 4,369 to 4,219, and moved the core mean away from the quarter tree
(worst cross-ratio pair 40.0 to 66.7 ps of the 80 ps bound), so it was not
kept.

The scan shift run of the base grade's layout stopped at
``rebuffer411``, a ``CKINVDCx20`` that timing repair put on chain 9: the
chain tracer knew ``INV`` cells only. It now counts a clock inverter as an
inverter, and the 16 chains shift.

Sign-off
--------

Record runs, ``make signoff-NAME SIGNOFF_ARGS=--record``, one at a time,
each after its project checks, all of which passed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS func / hold FF (ps)
     - IR, power
     - Mutants, coverage
   * - ``scad_wbe_r32``
     - SIGNOFF PASS, 29 passed
     - +29.68 / +5.41 (shift and capture +4.95)
     - 1.54% (VSS), 70.5 mW
     - 29 of 30, 17 of 20; 100% / 98.0%
   * - ``scad_wbe_1g25_r32``
     - SIGNOFF PASS, 29 passed
     - +39.19 / +5.18
     - 0.96%, 76.3 mW
     - 28 of 30, 16 of 20; 99.9% / 97.8%
   * - ``scad_wbe_compact_r32``
     - SIGNOFF PASS, 29 passed
     - +8.01 / +5.21
     - 1.01% (VSS), 70.7 mW
     - 29 of 30, 17 of 20; 99.9% / 97.8%

The record runs took 34 (grade 1g25), 36 (base, beside the rebuild below)
and 27 minutes (compact) with the project checks, at ``-j 10`` to ``-j 12``, on the working trees
of commits b0928f2 to 399bd62 with their build folders; the rows are in
``runs/signoff.csv`` (commits 399bd62, 51e40a3, f0c7c81). The
derivative's setup margin fell from +28.3 ps (release 3.0) to +8.0 ps and
its hold buffers rose from 1,954 to 3,641, 1,229 of them from core to the
divided domains: its new placement's core tree sits 40 ps from the half
tree at SS.

Not applicable in each: frozen (a new layout freezes nothing), antenna
(the kit has none), levels, faults, and record (written, not compared, in
a record run). The base grade's VSS drop peaks at an SRAM clock driver
between staging banks 0 and 1 (48.3, 148.0 um), beside a clock tree
buffer; release 3.1 read 0.89% there.

Excerpt of the base grade's report::

    PASS  rebuilt      8 of 8 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        54 of 54 items passed, 734 s
    PASS  bench        16 of 16 items passed, 1045 s
    PASS  coverage     3 of 3 items passed, 1133 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  ir           2 of 2 items passed, 1501 s
    PASS  clocks       24 of 24 items passed, 1784 s
    SIGNOFF PASS scad_wbe_r32: 29 passed; not applicable: frozen, antenna, levels, faults, record

Rebuild from a clean clone
--------------------------

A clean clone of eba8275 with no build folder, an empty environment but
``PATH``, ``make release-3.2 PNR_CPUS=12-14`` (about 25 minutes beside
the record runs): the three routed databases came out equal to
``flow/released.sha256`` (``build/r32/pnr/12_eco.odb: OK``,
``build/1g25/pnr/12_eco.odb: OK``, ``build/compact/pnr/12_eco.odb: OK``).
The base grade's hash is of its second layout (aim 350 ps), committed in
b0928f2.

Mutants
-------

Grade 1g25's draw (28 of 30, 16 of 20) left survivor 92: the enable of
``u_addrgen.s1_page_inc`` inverted. On it a move to the following page on
contexts 1 to 7 was taken for a jump and looked both pages up again, and
the random runs hung only when traffic lined up. The xlate run now holds
``XLT_LOOKUPS`` to one lookup a page in phases 0 and 4
(``eco/r32/06_testbench.patch``): 38 for 24 and 5 for 4 on the mutant, in
the simulator and on sign-off's mutated netlist, and a pass on the three
copies at 0.8, 0.8889 and 1.0 ns. The other survivors are those of the
earlier draws (an inverted clock at an SRAM or a clock gate, the register
request taken while the core handshake is busy, bit 27 of ``bursts_out``,
a descriptor context's clock gate held off). The record runs ran before
the check. CI's mutant run of grade 1g25's copy with it (commit 0f6aa1b,
a clean clone) caught 28 of 30 and 17 of 20, survivor 92 among the caught;
the base grade's copy kept 29 of 30 and 17 of 20.

CI
--

``env -i PATH=$PATH bash .ci/run`` in a clean clone: the first run, of
0f6aa1b, stopped in the base grade's flow guards, whose stage runs passed
the configuration's name to the clock check as a grade; with the grade
passed as the SDC's (commit 02c4eda) CI passed in 986 s.
