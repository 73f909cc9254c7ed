Functional ECO
==============

Release 1.1 changes the RTL after release 1.0 was handed over (the
``STATUS.XLT_FAULT`` erratum and the fault and write error captures,
``doc/interface.rst``). We do not lay the block out again. The change goes
into release 1.0's routed database as an ECO, so that the outline, the pins,
the placement of every start cell and the clock tree stay as integration
received them, and sign-off holds the result to that start (``[frozen]``).

``make eco`` runs the whole sequence from the committed files. The start is
rebuilt from release 1.0's commit, so no binary database is committed.

Start
-----

``make start`` takes the files of commit 5efd829 from the repository's
history into ``build/start/src`` and runs that commit's own flow there up to
``12_eco``. Its stages are keyed on content like ours, so a start that is
already built is checked in about 10 s. The SHA-256 of the start's
``12_eco.odb`` is printed and recorded in the run record. A build of the
release commit in any folder gives the same database, since every stage is
byte-repeatable at a fixed thread count.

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
- ``scripts/eco_diff.py patch`` collects the gates of the new netlist behind
  each such point and behind every input of an added register, back to
  registers, macros, named kit cells and ports. It writes them, the added
  and removed registers and the start nets they connect to as a Tcl dict
  (``build/eco/patch.tcl``), with a summary in ``build/eco/patch.rpt``.

Every cone that differs is copied whole. Gates of the start that the patch
leaves without a load are removed afterwards. Sharing logic between old and
new cones would save cells but would need a proof per shared net, which the
sign-off comparison would only give after the layout.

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
3. A start net that feeds new gates does so through a buffer of its own
   (``eco_isolation_*``), placed at its driver. The start path then sees one
   pin more instead of the wires to the new cones.
4. New cells are placed at the mean of the pins they connect, in 20 rounds
   with start cells fixed. Each added register is then put beside a start
   register that shares its clock in the new netlist and hangs on that
   register's clock leaf. Each added sink costs a leaf 4 um of distance in
   the choice, and a leaf takes one added sink for every 8 start sinks, at
   least one. The cones settle again between
   their registers' new places, and the placer legalizes the new cells with
   every start cell locked.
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

What it cost
------------

The figures of release 1.1 are in ``runs/009_func_eco.rst``. Most of the
added cells are copies of the register read multiplexer, the translation
unit's ``tr_host`` select and the host write unit's fault and retirement
paths, plus one isolation buffer per start net that they read. A change
that only rewires spare cells, or one planned with spares from the first
layout, would keep every base layer and change metal alone.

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
