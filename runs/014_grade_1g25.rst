014: speed grade 1g25, from release 1.2 at 800 ps to a closed layout
====================================================================

Grade 1g25 runs ``core_clk`` at 800 ps, with every budget tied to the
period scaled from ``constraints/grades.tsv``. All runs below are from
the working tree between commits 300cc93 and 4e83d02, on 4 cores a
layout run, with the thread counts of ``tools/tools.mk``.

Release 1.2 at the grade's clocks
---------------------------------

``make release-1.2-at-1g25`` times release 1.2's routed database
(``build/eco/13_func_eco.odb`` with its own extraction) with the grade's
SDCs in one session with SS and FF loaded. Failing endpoints by class:

::

    scene       check class                        WNS (ps)  failing  worst endpoint
    slow        max   core internal                   -35.0       90  u_xlate.xreq_page[2]$_DFFE_PP_/D
    slow        max   through a macro                 -38.9       10  u_xlate.tr_host[5]$_DFFE_PP_/D
    fast        min   none                                -        0
    shift_slow  max   none                                -        0
    shift_fast  min   none                                -        0

No port, reset, crossing or shift end fails, and no hold end. The worst
path is the translation lookup in one core cycle::

    u_xlate.u_sram.u_macro/rd_out[185] (fakeram7_64x256)   239.8  518.7
    _052066_/Y (XNOR2x2_ASAP7_75t_R)                         46.7  565.4
    ... tag compare and hit select, 9 cells ...
    rebuffer5160/Y (BUFx3_ASAP7_75t_SL), fanout 40           71.0  889.1
    _061439_/Y (AO332x1_ASAP7_75t_L) ... eco_fix157/Y          184.0 1073.1
    u_xlate.tr_host[5]$_DFFE_PP_/D                          slack -38.9

The SRAM read alone is 240 ps of the 800 with the 10% derate of its
typical view. Since the failures were 5% of the period or less and all
inside the core, we kept the RTL and re-ran the regular flow at the new
clock.

Attempt 1: the regular flow at 800 ps
-------------------------------------

Synthesis against the grade's SDC gave 51,264 cells and 15,994 um2, and
its layout estimate missed the clock by 5 ps. The floorplan took the die,
core and pins from ``views/scad_wbe.lef``. Core WNS by stage, SS for setup
and FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - 6 detailed placement, ideal clocks
     - +24.0
     - n/a
   * - 7 clock tree
     - -65.0 (2 ends)
     - -73.0 (1,329 ends)
   * - 8 clock repair
     - +12.5
     - -0.0
   * - 9 global route, after repair
     - +1.4
     - +6.1
   * - 12 routed ECO, own extraction
     - +3.2
     - +6.2

Global routing ended with no overflow and detailed routing with no DRC.
The clock report gave 349.5 ps of core insertion (cap 350), 30.8 ps of
core skew and 3.0% SLVT.

Sign-off (``make signoff-1g25 SIGNOFF_ARGS=--record``) failed two items::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000406 ns (at least 0), chk_valid to
          u_ingress.g_entry[0].data_q[217]$_DFFE_PP_/D
    FAIL  goals        1 of 2 items passed
          fail bench_cycles_per_chunk: 8.639 (at most 8)

- The setup end is a ``chk_valid`` input path with the 360 ps budget,
  through the entry decode (fanouts of 31 and 40) and three hold buffers
  that the repair had put on it. The stage's extraction read it 3.6 ps
  better than sign-off.
- The throughput is the grade's own. The workload's write responses come
  200 ns after the AW transfer, 250 core cycles at 800 ps against 225 at
  888.9 ps. At one chunk each 8 cycles that keeps 31 writes in flight
  before issue and retirement add theirs, and ``TRACKER_ENTRIES`` is 32. A
  simulation of the workload run alone on the grade's sources at 0.8 ns
  gave 8.639 cycles a chunk with 32 entries and 7.986 with 48 or 64.
- Every project check passed except the cell breakdown, whose session read
  the base grade's SDC (fixed in the make file). It then showed 5,769 hold
  buffers (release 1.2: 2,513), 1,801 of them at SRAM inputs.

Other figures: hold +4.4 ps, 62,607 placed cells, 10,003 um2 of cells,
75.7 mW.

Attempt 2: setup repair in the routed ECO
-----------------------------------------

The ECO stage now repairs every end under ``eco_setup_margin`` of setup
slack before its own hold repair, with 10 ps in the grade and 0 in the
base grade, where no end qualifies. Run in a copy of the tree, one end
qualified, and the stage ended at +18.2 ps setup and +6.2 ps hold. It was
not signed off, since attempt 3 followed at once.

Hold buffers at the SRAM inputs
-------------------------------

The SRAM input buffers of attempt 1 have a worst hold path of +34 to
+84 ps after routing, so they are not needed there. After the tree, the
stage timed each SRAM clock pin with the platform's wire model: the clock
driver of ``u_staging.u_sram_b0_m0`` stood at its tap, 23 um from the
macro, and its wire read 96 ps (218 ps of slew), so the clock arrived at
276 ps at FF against 185 ps once routed. Hold repair padded the inputs for
the later clock. Pricing clock wire on M5 after the tree, as the tree
builder does, changed neither the 96 ps nor the 2,919 ends to repair at
stage 8, so that run was stopped and the setting dropped. The cause is
still open.

Attempt 3: 48 tracker entries
-----------------------------

``grades/1g25/02_tracker.patch`` sets ``TRACKER_ENTRIES`` to 48 in the
grade's copy, with attempt 2's ECO margin. The bench reads the value from
``CONFIG`` and accepts 32 to 96, as does the specification, and the
tracker leaves entries above 48 unused. Synthesis gave 55,133 cells
(16,478 um2, estimated miss 10 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - 6 detailed placement, ideal clocks
     - -113.6 (6 ends)
     - n/a
   * - 8 clock repair
     - +4.5
     - +5.1
   * - 9 global route, after repair
     - +10.2
     - +6.1
   * - 11 final, own extraction
     - +12.0
     - +1.1 (shift)
   * - 12 routed ECO
     - +12.0
     - +6.1

The six placed ends were repaired at the clock repair stage. The ECO found
no setup end under 10 ps and mended 206 hold ends with 198 cells. The
sign-off of this layout is run 015.

Releases 1.0 and 1.2
--------------------

After the SDCs became generated files, the clock check read the grade
table, the stage scripts gained the grade's hooks (settings, outline,
spares, ECO margin) and synthesis took its SDC as an argument, every base
stage ran again. On the same machine, after the last change to a shared
input, ``make eco`` gave::

    5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3  build/pnr/12_eco.odb
    9ce056d0ffa9f7dcd73326e490666465d8927a288a5cc45a147c7d0ab098fc17  build/eco/13_func_eco.odb

equal to release 1.0's start and to run 013's ECO database.
