Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
derates and the SDC's uncertainty; placement runs have ideal clocks. Hold
is at FF once a clock tree exists. Area is the standard-cell area reported
by the stage (macros excluded).

``runs/signoff.csv`` holds the main figures of the last full sign-off run
and is written by it (``make signoff SIGNOFF_ARGS=--record``); sign-off's
record check holds later runs to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001_tracker_size.rst>`_
     - 2ec3396
     - synthesis at 32, 64, 96 entries
     - core -284 (32 entries)
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,884 / 16,602 / 17,293
   * - `002 <002_first_placement.rst>`_
     - 535b19a
     - detailed placement, 64 entries
     - quarter -857, half -110, core -88
     - quarter -3,414, half -300, core -288
     - not run
     - not run
     - not run
     - 18,210
   * - `003 <003_placement_32_entries.rst>`_
     - 0bfb810
     - detailed placement, 32 entries
     - core +28.5, half +300, quarter +407
     - 0
     - not run
     - not run
     - not run
     - 17,567
   * - `004 <004_first_signoff.rst>`_
     - 291fa90
     - routed, GDS, full sign-off (FAIL: gatesim, clocks, record)
     - +45.3 (sign-off, SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 10,157
   * - `005 <005_signoff_after_fixes.rst>`_
     - 7a54a26
     - routed, GDS, full sign-off (FAIL: electrical)
     - +40.9 (router, SS)
     - 0
     - +2.9 (FF, shift)
     - 0
     - 0
     - see run 004
   * - `006 <006_eco_signoff_pass.rst>`_
     - cdff72b
     - ECO on the routed database, GDS, full sign-off (PASS)
     - +45.4 (sign-off, SS)
     - 0
     - +5.0 (FF, shift)
     - 0
     - 0
     - 10,104
   * - `007 <007_hold_buffers.rst>`_
     - 0869c42
     - clean checkout to GDS, full sign-off (PASS)
     - +60.8 (sign-off, SS)
     - 0
     - +5.0 (FF, func)
     - 0
     - 0
     - 9,664
   * - `008 <008_release.rst>`_
     - 5efd829 (v1.0)
     - release: clean checkout to GDS and hand-off views, full sign-off with --release (PASS)
     - +60.8 (sign-off, SS)
     - 0
     - +5.0 (FF, func)
     - 0
     - 0
     - 9,664
   * - `009 <009_func_eco.rst>`_
     - 7c0afda
     - release 1.1: start rebuilt from 5efd829, functional ECO, GDS and hand-off views, full sign-off with --record (PASS)
     - +42.7 (sign-off, SS)
     - 0
     - +5.1 (FF, func and shift)
     - 0
     - 0
     - 10,004
   * - `010 <010_release.rst>`_
     - aacfc8e (v1.1)
     - release: clean checkout, release 1.0 rebuilt, functional ECO, GDS and hand-off views, full sign-off with --release (PASS)
     - +42.7 (sign-off, SS)
     - 0
     - +5.1 (FF, func and shift)
     - 0
     - 0
     - 10,004
   * - `011 <011_eco_form.rst>`_
     - 6f3fceb
     - release 1.0's sources restored, release 1.1 as patches in ``eco/``: start and ECO database equal to a clone of aacfc8e
     - +28.0 (ECO stage, SS)
     - 0
     - +5.4 (ECO stage, FF)
     - 0
     - 0
     - n/a
   * - `012 <012_eco_patch.rst>`_
     - 236bc7c
     - release 1.2: patch by reuse and corrections, selective isolation, spares, full sign-off of the ECO configuration with --record (FAIL: electrical, a port buffer)
     - +61.5 (sign-off, SS)
     - 0
     - +5.3 (FF, func and shift)
     - 0
     - 0
     - 9,814
   * - `013 <013_release.rst>`_
     - 9b7759b (v1.2)
     - release: clean checkout, release 1.0 rebuilt from the tree, patched copy, ECO with spares, GDS and hand-off views, full sign-off of the ECO configuration with --release (PASS)
     - +59.7 (sign-off, SS)
     - 0
     - +5.3 (FF, func and shift)
     - 0
     - 0
     - 9,815
   * - `014 <014_grade_1g25.rst>`_
     - 3bf0896, 4e83d02
     - grade 1g25: release 1.2 timed at 800 ps (100 internal ends, worst -38.9); attempt 1 routed and signed off (FAIL: one end -0.4 ps, 8.639 cycles a chunk); attempt 3 with 48 tracker entries routed
     - -0.4 (attempt 1, sign-off); +12.0 (attempt 3, own extraction)
     - -0.0004 ns (attempt 1)
     - +4.4 (attempt 1, sign-off); +6.1 (attempt 3)
     - 0
     - 0
     - 10,003 (attempt 1)
   * - `015 <015_grade_1g25_signoff.rst>`_
     - 4e83d02
     - grade 1g25, full sign-off with --record (PASS)
     - +22.5 (sign-off, SS)
     - 0
     - +3.2 (FF, func), +3.7 (shift)
     - 0
     - 0
     - 10,405
   * - `016 <016_release_2_0.rst>`_
     - 2d033ec (release 2.0)
     - release: clean checkout, grade 1g25 from its sources to GDS, every project check, sign-off of its configuration with --release (PASS); base databases rebuilt with equal hashes
     - +22.5 (sign-off, SS)
     - 0
     - +3.2 (FF, func), +3.7 (shift)
     - 0
     - 0
     - 10,405
   * - `017 <017_capture.rst>`_
     - b1f9dc7
     - timing of both released layouts in func, shift and capture at SS, TT and FF (sign-off --only timing, PASS); capture by class; capture repair shown on a routed copy; released databases rebuilt with equal hashes
     - +59.7 (1.2), +22.5 (2.0); capture +4,506 and +4,476
     - 0
     - capture +5.3 (1.2), +3.7 (2.0), FF, as in shift
     - 0
     - not run
     - 9,815 / 10,405
   * - `018 <018_r21_record.rst>`_
     - 87bad12
     - sign-off of both release 2.1 configurations on the released databases, three modes, recorded (PASS, PASS)
     - +59.7 (base), +22.5 (1g25)
     - 0
     - +5.3 (base), +3.2 (1g25), FF
     - 0
     - 0
     - 9,815 / 10,405
   * - `019 <019_release_2_1.rst>`_
     - e5e2fb4 (release 2.1)
     - release: two clean checkouts, make signoff and make signoff-1g25 with --release (PASS, PASS); released databases rebuilt with equal hashes
     - +59.7 (base), +22.5 (1g25)
     - 0
     - +5.3 (base), +3.2 (1g25), FF; capture +5.3 and +3.7
     - 0
     - 0
     - 9,815 / 10,405
   * - `020 <020_compact_floorplan.rst>`_
     - bf81e17
     - compact derivative: four trial floorplans, each judged at global route and routed to the ECO stage; trial 3 kept; releases 1.0, 1.2 and 2.0 rebuilt with equal hashes after the shared script changes
     - t1 +24.5, t2 +13.8, t3 +29.0, t4 +16.2 (router's estimate)
     - 0
     - +6.1 to +6.3 (router's estimate), FF
     - 0
     - 0
     - 9,701 (t3)
   * - `021 <021_release_3_0.rst>`_
     - 5b1e638 (release 3.0)
     - compact derivative: record run (SIGNOFF PASS), then release run from a clean checkout, make signoff-compact with --release
     - +28.3
     - 0
     - +4.7 (func), +5.2 (shift, capture), FF
     - 0
     - 0
     - 9,701
   * - `022 <022_metal_eco.rst>`_
     - 4630c4f
     - revision 3 in metal on release 1.2's layout: patch covers, stage attempts (whole reroute M1-M5, kept wires M1-M3), record run (SIGNOFF PASS)
     - +59.7
     - 0
     - +5.3 (func, shift, capture), FF
     - 0
     - 0
     - 9,815
   * - `023 <023_release_3_1.rst>`_
     - 4630c4f (release 3.1)
     - release: clean checkout, make signoff with --release (SIGNOFF PASS); releases 1.0, 1.2, 2.0 and 3.0 rebuilt with equal hashes
     - +59.7
     - 0
     - +5.3 (func, shift, capture), FF
     - 0
     - 0
     - 9,815
   * - `024 <024_release_3_2.rst>`_
     - 02c4eda (release 3.2)
     - the mends laid out anew in the three configurations: base grade (first at the 360 ps aim, over the insertion cap; kept at 350 ps; SRAM drivers at their pins tried, not kept), grade 1g25, compact; record runs (SIGNOFF PASS each); clean-clone rebuild to the hashes
     - +29.7 (base), +39.2 (1g25), +8.0 (compact)
     - 0
     - +4.95 (base, shift), +5.2 (1g25, compact), FF
     - 0
     - 0
     - 9,928 / 10,454 / 9,866
