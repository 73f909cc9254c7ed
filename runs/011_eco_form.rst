011: release 1.0's sources restored, release 1.1 as patches
============================================================

The sources of the tree went back to release 1.0's content (``rtl/``,
``model/``, the testbench, the vectors, ``design.json`` and
``signoff/scad_wbe.toml`` equal those of commit 5efd829), and release 1.1's
change moved into ``eco/`` as four patches (RTL, model and vectors,
testbench, design description). ``make start`` is now the regular flow on
the tree, and the patched copy is made and synthesized in
``build/eco_src`` and ``build/eco_synth``.

Before the patch method changed, we showed that the move changed nothing.
A clone of commit aacfc8e built ``make eco`` from an empty build folder on
cores 8 to 11, and the moved tree built ``make start`` and
``build/eco/13_func_eco.odb`` on the same machine in the same session, both
at 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, clone of aacfc8e
     - SHA-256, moved tree
   * - start ``12_eco.odb``
     - ``5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3``
     - ``5104d2536b40ffd5493f29d36197ed2d89393ab89955fe75a140611235107ab3``
   * - ECO ``13_func_eco.odb``
     - ``57f4047c3bdbffe4e1f2108af92579ad2c13b56595f3e3213f18eb9475e8fa94``
     - ``57f4047c3bdbffe4e1f2108af92579ad2c13b56595f3e3213f18eb9475e8fa94``
   * - ECO ``13_func_eco.def``
     - ``865b0f771e973e12ace509bccb82970f27566e3af2a8e3b5cec103cb2baae3f9``
     - ``865b0f771e973e12ace509bccb82970f27566e3af2a8e3b5cec103cb2baae3f9``

The start's hash is the one given for release 1.0. The ECO database also
equals the one that runs 009 and 010 signed off, which was still in the
working build folder. The synthesis script now takes the RTL folder as an
argument, so every stage key changed and the regular flow ran again from
synthesis (7 minutes), with the same result.

The release 1.0 configuration passed ``lock``, ``design`` and ``bench`` on
the tree (3 of 3, bench 86 s). The ECO configuration passed ``lock`` and
``design`` on the patched copy. Its bench was not run here, because the
patched testbench still opened its vectors at ``tests/cases`` in the tree.
