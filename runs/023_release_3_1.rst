023: release 3.1 signed off from a clean checkout
=================================================

Release run
-----------

A clean clone of 4630c4f, an empty build folder (a link to a new folder),
an empty environment but ``PATH``::

    env -i PATH=$PATH HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

78 minutes in all. Release 1.0's layout and release 1.2's ECO rebuilt to
their hashes (``build/pnr/12_eco.odb: OK``, ``build/eco/13_func_eco.odb:
OK``, and the wrong-hash case failed), revision 3's copy, netlist,
equivalence, patch and stage followed, and the stage wrote
``14_metal_eco.odb`` with SHA-256
0ea54b47ed5ce08368463df332e722e3db0ad33c10d81de54f8fcfabbd06e5bc, the
record run's (run 022), changing M1, V1, M2, V2 and M3 (``kept: M2-M3``).
Every project check passed (the 23 of ``R31_CHECKS``), then::

    SIGNOFF PASS scad_wbe_r31: 32 passed; not applicable: antenna, levels
    PASS  frozen       21 of 21 items passed
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed

The figures equal the record run's: setup func SS +59.73 ps, hold FF
+5.28 ps, 71.14 mW, wire 427,665 um, 51,150 synthesized cells, cells
added, removed, resized and moved 0, nets rerouted 23. The database's hash
joined ``flow/released.sha256``.

Released hashes
---------------

On a copy of the tree at 4630c4f with the later document changes, ``make
release-2.0 PNR_CPUS=8-11`` (10 minutes) and ``make release-3.0
PNR_CPUS=8-11`` (10 minutes) rebuilt grade 1g25's and the compact
derivative's routed databases to their released hashes
(``build/1g25/pnr/12_eco.odb: OK``, ``build/compact/pnr/12_eco.odb: OK``),
after this release's changes to shared files (``tools/tools.mk``,
``tools/pnr_hooks.tcl``, the abstract pin check and the spare report).
