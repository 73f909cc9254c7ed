Functional ECO
==============

Release 1.1 changes the RTL after release 1.0 was handed over (the
``STATUS.XLT_FAULT`` erratum and the fault and write error captures,
``doc/interface.rst``). We do not lay the block out again. The change goes
into release 1.0's routed database as an ECO, so that the outline, the pins,
the placement of every start cell and the clock tree stay as integration
received them, and sign-off holds the result to that start (``[frozen]``).

``make eco`` runs the whole sequence from the committed files, and no
binary database is committed.

Sources and start
-----------------

The tree keeps release 1.0's sources (``rtl/``, ``model/``, the testbench,
the vectors, ``design.json`` and ``signoff/scad_wbe.toml``) and the layout
scripts that built it, so ``make start`` is the regular flow up to
``12_eco`` in ``build/pnr``, and a tree exported without history builds it.
Its SHA-256 is printed and recorded in the run record. Every stage is
byte-repeatable at a fixed thread count.

The change lives in ``eco/`` as patches in the ``diff -u`` format, applied
in name order:

.. list-table::
   :header-rows: 1

   * - Patch
     - What it changes
   * - ``01_rtl.patch``
     - RTL of the units that change
   * - ``02_model.patch``
     - Python model, vector generator and the vectors that it writes
   * - ``03_testbench.patch``
     - Testbench and four-state reset bench
   * - ``04_design.patch``
     - Design description, with every path in the copy

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, the vectors and
``design.json`` into ``build/eco_src`` and applies the patches there. The
copy is synthesized into ``build/eco_synth`` by the same script as the
tree. The testbench reads its vectors from the folder that ``+cases``
names, which every run of the copy's design description sets, because
sign-off starts every bench run from the repository's root.

The ECO has its own sign-off configuration, ``signoff/scad_wbe_eco.toml``.
It includes the same limits, names the patched copy's design description
and netlist, holds release 1.1's allow list (``axi_bresp[0]`` is read
there), the generated ``[frozen]`` section and the ECO's own goals. Release
1.0's configuration stays as run 008 signed it off. CI runs lock, design
and bench on both, and mutants and coverage on the copy only.

Patch
-----

The patch is computed between the two synthesized netlists, the start's and
the new one. Synthesis restructures logic well away from the change, so the
cones are compared by function, not by shape:

- ``scripts/eco_diff.py cut`` takes the registers that only one netlist has
  out of it, and makes their outputs inputs of both netlists. Every other
  register then has a partner of the same name.
- The equivalence checker compares the two cut netlists with registers
  paired by name and lists every register input, macro pin and output port
  whose logic differs (``tools/README.rst``). A point that reads a cut
  register differs by construction. An undecided point stops the ECO.
- ``scripts/eco_diff.py patch`` builds the logic behind each such point and
  behind every input of an added register, reading start nets wherever
  they already carry the function (below). It writes the gates, the added
  and removed registers and the start nets they connect to as a Tcl dict
  (``build/eco/patch.tcl``), with a summary and the method of each point in
  ``build/eco/patch.rpt``.
- The start netlist with the patch applied (``build/eco/patched.v``) is
  then proven equal to the new netlist by the equivalence checker, with
  registers paired by name and every point searched. Points that the proof
  finds different are copied whole in the next round, for at most three
  rounds, and the patch is not written unless a round is proven.

The patch takes, for each net of the new cone, the first that applies:

- Reuse. Both netlists are simulated on 16,384 random vectors, with every
  register, macro and named cell output and every input port given the same
  vector on both sides. A new net whose values equal those of a start net
  (or their complement, through one inverter) reads that start net. The
  start net must still be driven in the start layout, by a cell of the same
  function, and must depend on the same registers and ports. Where a match
  depends on 22 inputs or fewer it is checked on every input combination.
  Constant nets and clocks are never matched, nor nets whose rarer value
  shows on fewer than 16 vectors.
- Correction. Where a register input would still take three gates or
  more, the patch tries the form ``new = select ? value : start``, in which
  ``start`` is the net on the register's own data pin in the start layout,
  and ``select`` and ``value`` are new nets that agree with the new input on
  every vector. Two NAND2 stages (or an AND2 or OR2 when the value is a
  constant) form it, so the start path, which ends at the register, gains
  the shortest delay. A select shared by many bits is built once. This is
  how the 36 bits of ``u_xlate.tr_host`` take the IOVA page on a fault.
- Copy. The gate of the new netlist is copied, and its inputs are traced
  the same way.

Fourteen register inputs of ``u_regs`` differ only at the three new
addresses (3 of 4.2 million combinations), which random vectors never
show. A first version matched their new inputs to the start's, and the
proof failed. These points now accept only matches checked on every input
combination.

Stage
-----

``flow/func_eco.tcl`` finds every object by name or by query. The only names
that it is given are those of the patch, that is registers and kit cells of
the RTL and the gates of the new netlist.

1. Fill is removed. The copied gates are created under ``eco_`` names, the
   added registers as scan flops under their RTL names, with brackets
   escaped as the netlist reader stores them, and the changed register
   inputs are reconnected.
2. A removed scan flop hands its scan input to its successor. Start cells
   whose every output has lost its loads are removed, repeatedly.
3. New cells are placed at the mean of the pins they connect, in 20 rounds
   with start cells fixed. A new cell that drives a changed register input
   stands beside that register instead, since the start path ends there.
   Each added register is then put beside a start register that shares its
   clock in the new netlist and hangs on that register's clock leaf. Each
   added sink costs a leaf 4 um of distance in the choice, and a leaf takes
   one added sink for every 8 start sinks, at least one. The cones settle
   again between their registers' new places, and the placer legalizes the
   new cells with every start cell locked.
4. A start net that feeds new cells keeps them on its own wire unless its
   start loads lose more than 2 ps of slack to them, both slacks from
   placement estimates, before the patch and with the new cells placed.
   Such a net feeds the new cells through a buffer of its own
   (``eco_isolation_*``) at its driver. The start paths then see one pin
   more instead of the wires to the new cones, and repair can size and
   buffer the new side, which it cannot do on a held start net.
   ``13_isolation.rpt`` lists every such net with its slacks.
5. An added scan flop takes its sibling's scan enable and goes after the
   nearest flop of its own tree, so no lockup latch is needed, in a chain
   no more than 8 longer than the shortest chain that holds such a flop.
   A flop that would follow a chain's last goes in ahead of it, so that the
   scan output keeps its net.
6. The nets whose pins changed and the nets of new cells lose their wires,
   and global routing fills them in incrementally.
7. Repair runs with every start cell and start net marked dont_touch, so
   that sizes and buffers go only to new cells and the nets they drive.
   Repair can still slide a start cell by a site, so every start cell is put
   back in its start place before the placer legalizes the new ones, and
   the stage stops if the placer moves a start cell.
8. Detailed routing, then hold on the extracted wires: new ends that routing
   left under the 6 ps margin get buffers on new nets in the same way, and
   only those nets are routed again. Fill and supply connections follow as
   in the final stage.

The stage writes ``13_func_eco`` (database, DEF, netlist, extraction) and
reports of its joins, its changes and its timing into ``build/eco``.
``make frozen-except`` writes sign-off's frozen section from the change
list, and sign-off checks the committed copy against it.

Spare cells
-----------

Release 1.2 leaves spare cells in the layout, so that a later fix can be
made in metal and vias alone. The stage adds them after the scan joins
(step 5) and before the changed nets are routed (step 6), on sites that the
start and the patch left free. Every other cell is locked while the placer
puts them there, and the spares stay fixed afterwards. Every input is tied
low, outputs are left open, and ``dont_touch`` keeps repair away from them.
All are RVT, the flavour of most of the logic, since a metal change cannot
swap a threshold.

.. list-table:: Spare cells of the release 1.2 layout
   :header-rows: 1

   * - Function
     - Cell
     - Per cluster
     - In all
   * - Inverter
     - ``INVx2``
     - 2
     - 48
   * - Buffer
     - ``BUFx2``
     - 1
     - 24
   * - NAND2
     - ``NAND2x1``
     - 2
     - 48
   * - NOR2
     - ``NOR2x1``
     - 2
     - 48
   * - AOI22
     - ``AOI22x1``
     - 1
     - 24
   * - OAI22
     - ``OAI22x1``
     - 1
     - 24
   * - Two-input multiplexer
     - ``AO22x1`` and ``INVx1``
     - 1 each
     - 48
   * - Hold delay
     - ``HB1xp67``
     - 1
     - 24
   * - Scan flop
     - ``SDFHx1``
     - 
     - 28
   * - Tie low
     - ``TIELOx1``
     - 1
     - 24 + 28

The 316 spare gates and flops are 0.53% of the 59,896 placed cells of run
012, and the 52 tie cells bring the total to 368.

- The kit has no multiplexer cell. ``AO22x1`` computes
  ``A1 & A2 | B1 & B2``, so with data 0 on ``A1``, data 1 on ``B1``, the
  select on ``B2`` and the select through the cluster's ``INVx1`` on ``A2``
  it is a non-inverting two-input multiplexer of two cells.
- AOI22 and OAI22 cover AOI21 and OAI21 too: joining ``B1`` to ``B2`` (or
  ``A1`` to ``A2``) makes the third input.
- Only tie-low cells are placed. An input that a fix leaves unused must be
  joined to a used input of the same gate rather than left on the tie, since
  a NAND2 with one input low is stuck at 1.
- ``HB1xp67`` is the kit's smallest hold buffer. The flow keeps ``*xp*``
  cells out of repair, but the spare is placed by name.

Gate clusters
~~~~~~~~~~~~~

We place one cluster of 12 gates and its tie cell for every 900 um2 of
standard-cell rows, which gives 24 clusters on 21,463 um2. The cluster
points are spread over sample points on the rows, one every 2.16 um in
both directions: farthest points first, then ten rounds that move each
point to the mean of the sample points nearest to it. The rows are cut
around the macros, so the ingress strip, the staging channel and the
lookup strip get clusters of their own.

.. list-table:: Cluster spacing, as placed
   :header-rows: 1

   * - Figure
     - um
   * - Nearest neighbouring cluster, minimum, mean and maximum
     - 27.0, 35.9, 41.4
   * - Row site to the nearest cluster, 95% of sites
     - 28.3
   * - Row site to the nearest cluster, worst
     - 36.3

Distances are Manhattan, between the clusters' tie cells.

Flops
~~~~~

A spare flop must be clocked from a register leaf beside it. A long clock
wire would skew it, and a leaf that drives clock gates runs about 120 ps
early (see the pitfalls below). Gated leaves are not used either, since
their enable belongs to other registers, so a fix that needs an enable
builds it in front of ``D`` with a spare multiplexer. Each tree therefore
gets one spare flop for every 8 of its free-running leaves (register leaves
whose path up to the root passes no clock gate), and at least 4. The flops
are spread over those leaves in the same way as the clusters, and each is
put beside the flop nearest the centre of its leaf. A tree with fewer
free-running leaves than spare flops gets two at a leaf.

.. list-table:: Spare flops by clock
   :header-rows: 1

   * - Clock
     - Free-running leaves
     - Their flops
     - Spare flops
     - Where those leaves are (um)
     - Register to nearest spare flop, median and worst (um)
   * - ``core_clk``
     - 108
     - 3,274
     - 14
     - the whole block, x 24 to 144, y 3 to 212
     - 20, 87
   * - ``half_clk``
     - 42
     - 541
     - 6
     - the host write unit, x 69 to 124, y 10 to 66
     - 16, 103
   * - ``quarter_clk``
     - 3
     - 14
     - 4
     - south of the translation macro, x 70 to 97, y 123 to 165
     - 69, 113
   * - ``mgmt_clk``
     - 5
     - 66
     - 4
     - the register block at the south centre, x 56 to 69, y 2 to 12
     - 3, 7

Most ``quarter_clk`` registers sit behind clock gates along the north edge
(y 157 to 218). A fix there runs its data wires to spares south of the
translation macro, which the 3.56 ns period allows. The gated ``half_clk``
registers reach up to y 128, well north of the free-running half leaves.

The clock pin of a spare flop is tied low like its other inputs, so the
flop does not toggle and the tree keeps its loads. The stage's report
``13_spares.rpt`` names the free-running leaf beside each spare flop and
the distance to that leaf's nearest flop (6.3 um at most). A metal change
that uses a spare flop:

- disconnects ``CLK`` from the flop's own tie net and joins it to that leaf
  net, which gains one sink (a core leaf has about 30),
- feeds ``D`` from the fix and takes the output from ``QN``, since
  ``SDFHx1`` has no ``Q`` (a true output costs a spare inverter),
- leaves ``SE`` and ``SI`` tied, so the flop stays out of the scan chains.

The leaf's new wire and sink are then timed on extracted wires, as in
step 8.

Scan and sign-off
~~~~~~~~~~~~~~~~~

A spare flop is in no chain, and its scan input comes straight from a tie
cell. The chain traces take such a flop as a spare and hold every other
scan flop to a chain: the stage's own trace, which a later ECO on this
database runs first, and ``scripts/scan_chains.py``, which fails on a scan
flop that is neither. The stage traces the chains again once the spares
are placed and stops unless it finds the joined chains unchanged and
every spare flop outside them.

Structure and equivalence accept the spares without an entry. The frozen
``clock_tree`` comparison takes every cell with a clock pin as a tree sink,
whatever drives that pin, so the 28 spare flops stand in ``frozen.except``
with the added registers. ``make cell-classes`` counts spare gates, flops
and tie cells in classes of their own. It finds a spare as a cell whose
every input is on a tie cell's net and whose outputs drive nothing, and a
spare tie cell as one that feeds spares alone.

Budgets
-------

The ECO's configuration holds its own targets as goals on sign-off's
frozen figures: no start cell moved (``cells_moved`` 0) or resized
(``cells_resized`` 0), and the two budgets below.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells at most
     - Reason
   * - Patch
     - 662
     - 570 gates and 92 registers, fixed by the proven patch
   * - Isolation buffers
     - 520
     - one per start net that the patch reads, the most the rule can add
   * - Repair and hold buffers
     - 300
     - new cells and sizes on the new side; release 1.1 added 48, the
       first stage run with reuse 128
   * - Spare cells
     - 316
     - 288 gates and 28 scan flops
   * - Tie cells of the spares
     - 52
     - one a cluster and one a spare flop
   * - ``cells_added``
     - 1,850
     -

``nets_rerouted`` counts every net whose wires differ from the start's, so
it holds the nets that the stage opens (those of new cells and of changed
pins, 701 in the stage's own count) and the neighbours that the router moves
to make room for them. The router moved 3.6 nets for each opened net in
release 1.1 (6,948 for 1,935) and 3.3 with reuse (2,312 for 701). We allow
4 for each of up to 750 opened nets, 3,000 in all.

What it cost
------------

The figures of release 1.1 are in ``runs/009_func_eco.rst`` and those of
release 1.2 in ``runs/012_eco_patch.rst``. In release 1.1 most added cells
were copies of the register read multiplexer, the translation unit's
``tr_host`` select and the host write unit's fault and retirement paths,
plus one isolation buffer per start net that they read. With reuse and
corrections the patch keeps 570 of those 2,019 gates, and 412 of the 520
start nets that it reads take an isolation buffer. A later change can be
made in metal on the spares (above).

Pitfalls met
------------

- Structural comparison of the two netlists failed: a change in one unit
  altered the structure behind 10,000 of 31,000 points across the block.
- A first RTL that re-encoded the tracker's entry state for the response
  code changed the free list's logic, and with it 395 points and 4,500
  gates with long paths at half_clk. One DECERR flop per entry changed
  85 points and 2,000 gates.
- Clock gates count as registers in the netlist. Hanging an added register
  on a clock gate's clock leaf put it 120 ps early.
- Hanging the added registers of one unit on the nearest leaf put 52 of
  them on one leaf, which made its 34 start sinks 15 ps later and broke
  hold on input ports. Hanging them at their placed spots on capped leaves
  doubled the leaves' wire. Putting each register beside its leaf's sink
  kept the added clock wire to a few um.
- The router marks tree nets dont_touch, so a join lifts that for the one
  connection.
- A scan link can pass through inverters that repair put there. A trace
  that followed buffers alone cut the chains short (395 flops for 955) and
  picked the wrong chains as the shortest, so the trace now follows
  inverters too and stops unless every scan element is in a chain. Taking
  the nearest flop in the shortest chain alone then made scan links of up
  to 100 um.
- Added registers named with plain brackets made the DEF and the netlist
  disagree. Sign-off's extraction then missed the parasitics of the 322
  nets on them, which the router's own timing had not shown.

Release 2.1
-----------

Release 2.1 needed no change on either layout: scan capture met on both
databases as released (``runs/017_capture.rst``). No spare was used, and
``make spare-report`` lists every spare of each layout as remaining (368 on
release 1.2's layout, 370 on grade 1g25's). No stage rewired spares then;
release 3.1's metal-only stage (below) is the first. Run 017 records what sign-off's frozen check
reports for one buffer put into a filler's site: ``placement`` passes and
only ``base_layers`` fails, so a metal ECO's configuration should keep
``base_layers`` and carry that case as a ``[[fault]]``. A configuration
cannot freeze an unchanged layout: sign-off refuses a ``frozen.start``
equal to the final layout.

Metal-only change: revision 3 (release 3.1)
-------------------------------------------

Revision 3 adds ``MGMT_STATUS.CORE_RESET_SEEN`` and reads ``ID``
``0x57424503`` (``doc/interface.rst``, Core reset seen). It is the first
change made on release 1.2's spare cells: release 1.2's routed database
(``build/eco/13_func_eco.odb``, signed off again as release 2.1) gets new
connections in metal and vias alone. No cell is added, removed, moved or
resized, fill, taps and tie cells included, and the ports, pins, outline and
clock tree stay as they are. ``make r31-build`` runs the whole sequence
from the committed files; the figures below are those of run 022 and its
record run (``runs/022_metal_eco.rst``).

Sources
~~~~~~~

Revision 3's patches live in ``eco/r31/``, outside the glob of
``eco/*.patch``, so ``build/eco_src`` and every release built from it
(1.2, 2.0 and 3.0) stay as they are. ``make r31-src`` copies
``build/eco_src`` to ``build/r31_src`` and applies ``01_rtl.patch``
(``wbe_regs.sv`` only), ``02_model.patch``, ``03_testbench.patch`` and
``04_design.patch``. ``make r31-synth`` synthesizes the copy with the same
script into ``build/r31_synth`` (51,162 cells against release 1.2's 51,074),
and ``make r31-equiv`` proves that netlist against the copy's RTL.

The RTL describes what the spares can build: the bit's register has no
reset branch, since a spare flop has no reset pin, and the management reset
sets it through the logic in front of ``D``.

Logic patch
~~~~~~~~~~~

``make r31-patch`` writes the pin moves into ``build/r31/patch/edits.json``:

1. ``scripts/spare_map.py view`` makes a logic view of release 1.2's routed
   netlist, so that every start net the patch reads is a net of the layout.
   Physical cells and unused spares are left out, the cells that layout
   added (repair, hold, isolation and port buffers, tie cells) get generated
   names so that they count as ordinary gates, and the two scan lockup
   latches stand as buffers.
2. The cut, the points run and ``eco_diff.py patch`` of release 1.1's flow
   (above) find three points: ``D`` of ``u_regs.reg_rdata[0]`` (``ID`` bit
   0), ``D`` of ``u_regs.reg_rdata[2]`` (``MGMT_STATUS`` bit 2) and the new
   register. Both changed points differ on fewer than 16 random vectors,
   so no correction applies, and the proven patch copies 23 gates that
   rebuild the 14-bit address compare.
3. ``spare_map.py map`` builds each target again from start nets whose
   support lies within its inputs (at most 23), checked on every input
   combination, and covers the result with the spare functions (INV, NAND2,
   NOR2, AOI21/22, OAI21/22, AO21/22 and the AO22 multiplexer) by the
   fewest cells. Each cell goes to the free spare nearest the other ends of
   the nets it joins, and the register to the nearest spare flop of its
   tree. Covers at three prices of the one-a-cluster cells are tried, and
   the one with the shortest wires is kept.
4. Two start nets are left out as inputs (``R31_AVOID_NETS``):
   ``eco_isolation_313_net`` and ``_030153_`` carry ``core_alive`` on a long
   M5 run beside cluster 7, with their M2 and M3 wires at the far ends, so
   a branch from a cluster 7 pin joins them above M3. The patch reads
   ``_030154_``, the inverted ``core_alive``, wired on M2 and M3.
5. The start netlist with the pin moves is proven equal to
   ``build/r31_synth/scad_wbe.v`` (31,364 points, ``tools/README.rst``)
   before ``edits.json`` is written. ``make r31-patch-bad`` swaps the
   inputs of the used AO22 cells and must fail that proof.

.. list-table:: Spare cells that revision 3 uses (``build/r31/patch/map.rpt``)
   :header-rows: 1

   * - Function
     - Spare cell
     - Cluster
     - Distance to the nets it joins (um, summed)
   * - AO21: ``reg_rdata[0]`` D = ID strobe + old D
     - ``spare_cluster_7_mux_andor`` (AO22x1)
     - 7
     - 68.8
   * - NOR2: write of bit 2
     - ``spare_cluster_7_nor_0``
     - 7
     - 27.3
   * - NAND2: not clear
     - ``spare_cluster_7_nand_1``
     - 7
     - 55.3
   * - AO21: ``reg_rdata[2]`` D = MGMT_STATUS strobe and seen + old D
     - ``spare_cluster_17_mux_andor`` (AO22x1)
     - 17
     - 134.6
   * - INV: ``QN`` to ``CORE_RESET_SEEN``
     - ``spare_cluster_17_inverter_0``
     - 17
     - 39.9
   * - NAND2
     - ``spare_cluster_17_nand_0``
     - 17
     - 41.6
   * - NAND2
     - ``spare_cluster_17_nand_1``
     - 17
     - 42.0
   * - NOR2: with the inverted ``core_alive``
     - ``spare_cluster_17_nor_0``
     - 17
     - 45.7
   * - INV: ``D`` of the bit
     - ``spare_cluster_17_inverter_1``
     - 17
     - 40.7
   * - Flop ``CORE_RESET_SEEN``
     - ``spare_mgmt_clk_1`` (SDFHx1) on ``clknet_leaf_3__015368_``
     - 
     - 80.8 (leaf 1.1)

Each distance is the sum, over the nets the cell joins, of the Manhattan
distance from the cell to the nearest other pin of that net. Both AO21 cells
have ``B1`` joined to ``B2``; no used gate keeps an input on its tie. The
flop keeps ``SE`` and ``SI`` on its tie net, so it is outside the scan
chains (``doc/integration.rst``, Release 3.1). Ten spare cells are used: nine
gates and one flop. The spare report of the final netlist
(``make spare-report`` with ``R31_VARS``) lists 279 gates and 27 flops left.

Stage
~~~~~

``make r31-metal-eco`` (``flow/r31.mk``):

1. The start database must carry its SHA-256 from ``flow/released.sha256``;
   the stage stops otherwise.
2. ``flow/metal_eco_edit.tcl`` checks every cell, pin and net of the edits,
   refuses a supply net, a pin already on its target, a net with two
   drivers and any added, removed or changed cell, and moves the pins. A
   changed net is one that lost or gained a pin. Nets that only gained pins
   keep their wires (8 of 23); the others lose them.
3. The placement guard (``scripts/metal_eco.py guard``) compares every
   component's master, place and orientation with the start, before routing
   and again on the final DEF. ``make r31-guard-bad`` moves one start cell by
   one site in a copy of the start DEF, which the guard must stop.
4. A scratch session reads the edited DEF (``flow/metal_eco_route.tcl``).
   Every other net becomes a special net with its shapes as special wiring,
   which the router cannot move. The changed nets are routed on M2 and M3,
   reaching pins through V1, with the nets that keep their wires first and
   the router's timing off (``tools/pnr_hooks.tcl``), so that the new
   branches join the old wires there. A net counts as routed only when its
   wires, vias and pins form one piece (``flow/metal_eco_open.tcl``).
5. Only the changed nets' wiring is spliced into the edited DEF, which is
   read into ``14_metal_eco.odb`` (``flow/metal_eco_save.tcl``). There the
   changed nets are checked again for open pins and the router's rule check
   runs over their pins; ``make r31-open-bad`` takes one via off a new net,
   which must stop it.
6. ``reports/14_metal_eco.rpt`` lists each changed net's pins and wire by
   layer before and after, and the layers whose shapes differ from the
   start. It fails if any held net, supply net, component, pin, die, row or
   track differs. ``make r31-held-bad`` moves one held wire in a copy.
7. ``make r31-timing`` extracts the result (``14_metal_eco.spef``) and lists
   the worst setup at SS and hold at FF through every used spare cell in
   each mode (``reports/14_changed_paths.rpt``).

The stage runs in about a minute, with 7 s of detailed routing, and two runs
from an empty folder give the same database.

Layers, nets and wire
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers changed (the respin's masks)
     - Layers held, with their vias
   * - M1, V1, M2, V2, M3: five masks
     - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad

M1 changes only at the pin access of the new connections. Sign-off's
``[frozen]`` section lists every held layer, so its ``frozen`` check holds
them to the start shape for shape.

23 nets changed their pins and were routed again: 10 new nets, 3 spare tie
nets that lost pins, the two old ``D`` nets of ``reg_rdata[0]`` and
``reg_rdata[2]``, and 8 start nets that gained pins, the management clock
leaf ``clknet_leaf_3__015368_`` among them (18.25 to 18.47 um, its 7.92 um
of M4 kept). The change added 277.35 um of M2 and 186.10 um of M3
(463.45 um). Every other net, 61,295 of them, keeps its wires, and sign-off's
``nets_rerouted`` is 23.

Tried first: routing each changed net whole. Its old wires went, so M4, V3
and (for ``eco_isolation_313_net``) V4 and M5 changed too: nine layers,
M1 to M5, where the new wires used only M1 to M3. Keeping the old wires
with the router's standard options still rebuilt the nets with wires above
the range, and an anchor pin on an old wire found no access point. Keeping
the wires of the nets that only gain pins and routing them first held every
layer above M3 except one: a branch joined ``eco_isolation_313_net``'s M5
run, 1.5 um from the new pin, which the patch now avoids (item 4 above).
Run 022 has the figures of each attempt.

Timing
~~~~~~

Sign-off's worst setup and hold in every mode and corner equal release
2.1's base figures to 0.01 ps, and no worst path passes a changed net. The
changed paths, through every used spare cell, with the router's extraction
(``build/r31/reports/14_changed_paths.rpt``):

.. list-table:: Worst slack through a used spare cell, ps
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
   * - func
     - +184.0 (``answer_error`` to ``reg_rdata[2]``)
     - +81.4 (``reg_rdata[0]`` to itself)
   * - shift
     - +8,910.6
     - +55.9
   * - capture
     - +8,910.6
     - +55.9

Paths into the new flop keep +4,223 ps of setup and +71.7 ps of hold. The
management clock leaf's wires are kept, so its other 16 sinks see the
same wire; the clock report's management insertion mean moved from 107.2
to 107.3 ps at SS.

Pitfalls met
~~~~~~~~~~~~

- Release 1.2's synthesized netlist does not serve as the patch's start:
  its generated names are not the layout's, and the same name can be
  another cell there.
- A net with special wiring is not routed at all, so holding a changed
  net's own old wires as special wiring left 8 of 22 nets unrouted while
  a count by wire objects still read 22 of 22.
- A database read from DEF loses dont_touch and locked flags, and its
  abstract lists the supply pins first; the pin check compares pins in name
  order.
- The checker's direct run of the layout netlist against revision 3's RTL
  ended undecided, since release 1.0's register names in the layout and
  the resynthesis hints do not meet. ``make r31-equiv-final`` proves the
  layout netlist against the resynthesized netlist and that netlist against
  the RTL.
