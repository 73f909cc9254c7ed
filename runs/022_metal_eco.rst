022: revision 3 in metal on release 1.2's layout
================================================

The first metal-only change: revision 3 (``MGMT_STATUS.CORE_RESET_SEEN``,
``ID`` ``0x57424503``) on release 1.2's routed database
(``build/eco/13_func_eco.odb``, SHA-256 9ce056d0...8fc17), with release
1.2's spare cells and no cell added, removed, moved or resized
(``doc/eco.rst``, Metal-only change). Stage runs pinned to 4 cores with
the router at 4 threads.

Revision 3 netlist
------------------

``make r31-synth``: 51,162 cells (release 1.2: 51,074), the new register
kept as ``u_regs.core_reset_seen$_SDFF_PP1_``. Synthesis at 4 and 8
threads wrote the same netlist. ``make r31-equiv``: equivalent to the
copy's RTL (27 s).

Logic patch
-----------

The cut and the points run between release 1.2's routed netlist (as a
logic view) and revision 3's found three points, ``D`` of
``reg_rdata[0]``, of ``reg_rdata[2]`` and of the new register. The proven
patch had 23 gates (22 copied, one reuse inverter); both changed points
differ on fewer than 16 of 16,384 random vectors, so no correction form
applied.

.. list-table:: Covers on the spare cells (``make r31-patch``)
   :header-rows: 1

   * - Cover
     - Cells
     - Pin moves / new nets / changed nets
     - Summed distance (um)
     - Result
   * - by cell count alone
     - 3 AO22 over clusters 7, 17, 2 and 12
     - \-
     - 808
     - not kept
   * - one-a-cluster cells priced, first
     - 8 gates (7 in cluster 7), flop ``spare_mgmt_clk_1``
     - 33 / 9 / 22
     - 380
     - proven (31,364 points); its routing changed M1 to M5 (below)
   * - same, ``eco_isolation_313_net`` and ``_030153_`` avoided
     - 9 gates (3 in cluster 7, 6 in 17), flop ``spare_mgmt_clk_1``
     - 34 / 10 / 23
     - 577
     - proven; kept

``make r31-patch-bad`` (AO22 inputs swapped) failed the proof at
``reg_rdata[0]`` each time. Three runs and another ``PYTHONHASHSEED`` gave
the same ``edits.json``.

Stage attempts
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changed nets
     - Router violations
     - Layers changed
     - Note
   * - a: test edits, whole reroute, M2-M3
     - 7
     - 0
     - M1 V1 M2 V2 M3 V3 M4
     - held nets 61,303 equal; sign-off routing PASS; frozen trial
       ``nets_rerouted`` 7
   * - b: first cover, whole reroute, M2-M3
     - 22
     - 0
     - M1 V1 M2 V2 M3 V3 M4 V4 M5
     - six nets lost M4/M5 wire, ``eco_isolation_313_net`` 18.86 um of M5
       rebuilt as 20.65 um of M3; clock leaf 18.25 to 17.77 um, its 7.92 um
       of M4 gone; route 9.4 s, stage 61 s; frozen trial (layers V5..Pad)
       PASS 17 of 17, ``nets_rerouted`` 22
   * - c: M1-M2 first
     - 22
     - 109
     - \-
     - M2-M3 then routed clean with b's hash
   * - d: b, old wires kept, standard router options
     - 22
     - 0
     - M1 to M5
     - nets with wire above the range rerouted anyway
   * - e: b, an anchor pin on the old wire
     - 22
     - no access point
     - \-
     - the held wire shuts the pin in
   * - f: b, kept wires above the range as the net's special wiring
     - 22
     - 4 min-area, every iteration
     - \-
     - such a net is then not routed at all (14 of 22), though a count by
       wire objects read 22
   * - g: b, old wires kept, kept nets routed first with timing off
     - 22
     - 0
     - M1 to M5
     - 7 of 8 kept nets keep every shape above M3; the branch to
       ``spare_cluster_7_nand_0`` A joins ``eco_isolation_313_net``'s M5 run
       1.5 um away (its M2/M3 wires are 6 and 12.8 um away)
   * - h: g with V3 obstructions
     - 22
     - 11,155
     - \-
     - the router placed the V3 regardless; dropped
   * - i: kept cover, old wires kept, routed first, M2-M3 (kept)
     - 23
     - 0 (and 0 open, 0 in the rule check of the spliced layout)
     - M1 V1 M2 V2 M3
     - M2 +277.35, M3 +186.10 um; every M4 shape of the kept nets stays;
       61 s, 6.5 s of detailed route; two runs from empty, same hash
       0ea54b47...06e5bc; frozen trial (layers V3..Pad) PASS 21 of 21,
       ``nets_rerouted`` 23

The whole-reroute way stays behind ``METAL_ECO_KEEP_WIRES=0``; on the kept
cover it changes M1 to M4 (V3, M4 from the clock leaf and three nets).

Equivalence of the final netlist
--------------------------------

The checker's direct run of the final layout netlist against revision 3's
RTL (``make equiv`` with the copy's synthesis hints) ended undecided after
13.6 minutes on 4 threads (exit 2, no relation found between 84 reference
registers and the layout's): release 1.0's register names in the layout and
the resynthesis hints do not meet. ``make r31-equiv-final`` now proves the
layout netlist against the resynthesized netlist (the proof of the patch's
job) and that netlist against the RTL; both pass.

Record run
----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working build
(commit d94cd25 plus the spare report's cluster table), with the views of
``make r31-views`` committed first. 59 minutes, 45 of them in the sign-off
command. Every project check passed (patch, guard, held-wire and open-net
bad cases, the clock check's cases, equivalence of the final netlist, the
clock report and its bad case, scan shift and four-state reset of the final
netlist and their bad cases, the revision 3 bench on its RTL, on release
1.2's RTL, on the final netlist and on release 1.2's netlist, the counter
bench, hand-off views and their bad case, the abstract pins and their bad
case, the spare report and its bad cases)::

    SIGNOFF PASS scad_wbe_r31: 31 passed; not applicable: antenna, levels, record
    PASS  frozen       21 of 21 items passed   (cells added, removed, resized, moved 0; nets_rerouted 23)
    PASS  equiv        6 of 6 items passed     (14,499 registers, 810 outputs, 1,056 macro inputs)
    PASS  rtl          6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  faults       3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  mutants      2 of 2 items passed     (29 of 30, 17 of 20)

Worst slack in ps (``build/signoff/scad_wbe_r31/report.json``), equal to
release 2.1's base sign-off (run 018) to 0.01 ps in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +59.73 / +162.62 / +215.74
     - +23.62 / +13.24 / +5.28
   * - shift
     - +4,506.35 / +4,578.35 / +4,615.09
     - +24.76 / +14.88 / +5.28
   * - capture
     - +4,506.35 / +4,578.35 / +4,614.86
     - +24.76 / +14.88 / +5.28

No worst path passes a changed net. Through the used spare cells, with the
router's extraction (``build/r31/reports/14_changed_paths.rpt``, SS and FF
only): func setup +184.0 ps (``u_regs.answer_error`` to ``reg_rdata[2]``
through ``spare_cluster_17_mux_andor``), func hold +81.4 ps
(``reg_rdata[0]`` through ``spare_cluster_7_mux_andor``), shift and capture
setup +8,910.6 ps and hold +55.9 ps. Paths into the new flop: setup +4,223
ps or more, hold +71.7 ps or more.

IR drop VDD 0.99%, VSS 0.89%; power 71.14 mW (release 2.1: 71.19 mW).
Clock report (SS): core 346.2, half 362.7, quarter 358.4 ps; skew core
27.3, half 15.4, quarter 4.0, worst cross-ratio pair 34.0 ps. The three
faults of the configuration failed ``frozen:base_layers`` (a start cell
moved by one site; a ``BUFx2`` in ``FILLER_0_1011``'s site) and
``frozen:layer/M5`` (0.36 um of M5 added to ``_000001_``).
