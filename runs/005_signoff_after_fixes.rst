005: full sign-off after the fixes of run 004
=============================================

``make signoff SIGNOFF_ARGS=--record`` on commit 7a54a26 rebuilt the
layout from detailed placement (the clock settings had changed), ran the
project's checks and the sign-off command.

The project's checks all passed: the clock report in both modes at SS and
FF, its late-root bad case, the scan shift through all 16 chains and its
swapped-chain case, the four-state reset run and its bad case.

.. list-table:: Clock report, SS
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
     - Target
   * - core insertion max (ps)
     - 344.0
     - 326.8
     - 350
   * - half / quarter insertion max, shift (ps)
     - 339.2 / 342.2
     - 364.7 / 366.7
     - 420
   * - core skew (ps)
     - 85.8
     - 23.6
     - 80
   * - worst core-to-divided pair (ps)
     - 77.2
     - 56.4
     - 80

The divided trees are 20 ps later than in run 004 because the divider flops
now hang on a buffer of their own.

Sign-off excerpt::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 30 pins over; worst rebuffer3582/A 0.386 ns (at most 0.32), rebuffer3455/A 0.3847 ns (at most 0.32)
      fail slew/shift/SS: 30 pins over; worst rebuffer3582/A 0.386 ns (at most 0.32), rebuffer3455/A 0.3847 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  gatesim      24 of 24 items passed

``gatesim`` and ``clocks``, which failed in run 004, now pass. The slew
misses are new: they sit on buffers that timing repair added on long routed
nets, and the router's own repair did not see them with its estimated
parasitics. They are listed in ``signoff/pending`` and are to be mended by an
ECO stage on the routed database.

Router figures after extraction: setup WNS +40.9 ps (core), +273.5 (half),
+232.9 (quarter) at SS; hold +9.6 ps at FF in func and +2.9 ps in shift.
