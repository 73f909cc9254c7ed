001: tracker size at the first synthesis
========================================

We synthesized the complete RTL at the three tracker sizes that the
specification accepts, with the same script and constraints
(``make synth-sizes``), to choose ``TRACKER_ENTRIES`` by the placed cell
count.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 32
     - 50,559
     - 14,050
     - 15,884
   * - 64
     - 56,329
     - 14,803
     - 16,602
   * - 96
     - 61,120
     - 15,684
     - 17,293

The tracker keeps its entries in linked lists per context with a registered
free-entry search, so each entry costs about 180 cells. Placement at 64
entries (run 002) gave 54,456 placed cells without taps, so 32 entries lands
nearest the planned 50,000.

The specification's lower bound is 32 entries (200 ns write-response
latency, ``doc/plan.rst``), so the choice is 32. With the tracker at 32
entries the workload run gives 7.986 cycles a chunk (commit 0bfb810). A
scratch build at 31 entries gave 8.083, over the goal, which agrees with the
bound: there is no spare entry.

The cell count figures above are at synthesis, before scan, taps, timing
repair and the clock tree.
