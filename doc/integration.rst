Scad-WBE integration notes
==========================

``scad_wbe`` is a flat hard block in ASAP7 holding twelve SRAM macros, in
two speed grades of one outline, and a compact derivative of the base
grade in an outline of its own (release 3.0); release 3.1 is revision 3 of
the register map in metal on the base layout, and release 3.2 lays out all
three configurations anew with two mends of the RTL. Chip integration can place,
time, feed and test it from these notes, which give the base grade and
then what grade 1g25 and the derivative change. Figures
that release 1.2 changed come from run 012 (sign-off of the ECO
configuration, commit 236bc7c, which failed only the port buffer that
commit 4e7bdd4 added). The release run 013 of commit 9b7759b signed off the
layout with that buffer, with clock figures within 0.2 ps of run 012's.
The others come from run 007 (release 1.0, commit 0869c42), whose database
the release run 008 of commit 5efd829 rebuilt identically. Each figure
names its run and report. Port behaviour and registers are
specified in ``doc/interface.rst``.

Release 3.2: the mends, in a new layout of each configuration
---------------------------------------------------------------

Release 3.2 mends two faults that every earlier release carries, and lays
each configuration out anew from its mended RTL with the regular flow
(``runs/024_release_3_2.rst``):

- A power-on that releases ``core_rst_n`` on the edge that releases
  ``div_rst_n``, as the Resets section below allows, drove ``axi_awvalid``,
  ``axi_wvalid``, ``cpl_valid`` and ``xlt_req_valid`` from power-up state
  for up to five core cycles. Every valid output now stays 0 until a real
  write, request or record.
- The answer to a translation request of a freed context reached the next
  rank that took that context and waited on the same page, and a stale
  request of a freed context was sent again. Such answers are now
  discarded; a valid one still fills the cache.

Nothing else changes: ports, registers, ``ID`` (the base grade reads
``0x57424503``, grade 1g25 and the derivative ``0x57424502``), modes,
budgets and the reset rules. The register map revision names the map, which
the mends leave as it is, so software tells release 3.2 from earlier ones by
its part, not by ``ID``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Replaces
     - Abstract
     - Views
   * - Base grade, revision 3
     - release 3.1
     - release 1.2's die and 1,422 pins, shape for shape
       (``make GRADE=r32 check-abstract-pins``)
     - ``views/r32/`` (``scad_wbe_r32*``)
   * - Grade 1g25, revision 2
     - release 2.0 (2.1)
     - the same
     - ``views/1g25_r32/``
   * - Compact derivative, revision 2
     - release 3.0
     - release 3.0's die and pins (the pin blocks of the LEF are equal)
     - ``views/compact_r32/``

Each is a new layout: cells, placement, clock trees, scan chain order and
spare cells are its own, so reload every timing view and the scan
description; the scan chains keep their 16 ports. The half and quarter port
gates take a new ``core_clk`` flag (``u_clocking.divided_ready``), whose
path to the ports is bounded like ``core_rst_n``'s (Port timing). Release
3.1's spare-cell change does not carry over: the base grade's revision 3
register is an ordinary scan flop, and all spares are free.

Release 3.1: revision 3 on release 1.2's layout
-----------------------------------------------

Release 3.1 is a drop-in for release 2.1's base layout. It is release 1.2's
routed database with a change in metal and vias alone (``doc/eco.rst``,
Metal-only change): the same cells in the same places, the same abstract
(``make check-abstract-pins`` finds its 1,422 pins equal to release 1.2's,
supply pins included; the LEF lists ``VDD`` and ``VSS`` first), the same
supply pins and straps, the same ports and the same port budgets in
``func``, ``shift`` and ``capture``. What changes:

- ``ID`` reads ``0x57424503`` and ``MGMT_STATUS[2]`` is ``CORE_RESET_SEEN``
  (``doc/interface.rst``, Core reset seen). Software that polls for
  completions reads it to learn of a core reset that started and ended
  between two reads; after power-on it reads 1 until cleared.
- The respin changes five masks: M1, V1, M2, V2 and M3. V3 and everything
  above it are release 1.2's.
- The views are in ``views/r31/`` (``make r31-views``): abstract, Liberty of
  each mode at SS and FF and ``func`` at TT, the SDC of each mode, the
  clock report, and the netlist and GDS gzipped. The Liberty arcs may move
  by the small load of the new branches on a few management nets; reload
  them.
- Grade 1g25 (release 2.0) and the compact derivative (release 3.0) stay at
  revision 2.

Scan. The flop that holds ``CORE_RESET_SEEN`` is the spare flop
``spare_mgmt_clk_1``, which is in no scan chain: its ``SE`` and ``SI`` stay
on their tie cell, and the 16 chains, their lengths and order are release
1.2's. The pattern generator must model it as non-scan state that feeds
``reg_rdata[2]`` (through ``spare_cluster_17_mux_andor`` into the ``D`` of
``u_regs.reg_rdata[2]$_DFFE_PP_``) and its own ``D``. In capture it is clocked
by ``core_clk`` through the management tree's test mux like every
management register, and its state is unknown after shift, so treat it as
X. Left untested by scan: the stuck-at faults on the pins of that flop
(``D``, ``CLK``, ``QN``), of the six gates that feed only its ``D``
(``spare_cluster_7_nor_0``, ``spare_cluster_7_nand_1``,
``spare_cluster_17_nand_0``, ``spare_cluster_17_nand_1``,
``spare_cluster_17_nor_0``, ``spare_cluster_17_inverter_1``), of
``spare_cluster_17_inverter_0`` and of input ``A2`` of
``spare_cluster_17_mux_andor``: 26 pins, 52 faults. The new paths are timed
in capture like every other (sign-off's slack in ``capture``). The other 27
spare flops stay as before: clock and inputs tied, masked.

.. list-table:: Register map revision of each release
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0
     - ``0x57424501`` (revision 1)
   * - 1.1, 1.2, 2.0, 2.1, 3.0
     - ``0x57424502`` (revision 2)
   * - 3.1
     - ``0x57424503`` (revision 3)

Release 3.0: compact derivative
-------------------------------

Release 3.0 is release 1.2's function, registers, ports, budgets and
modes in a die 15% smaller, with its own abstract: the outline and the
pin positions change, so it is no drop-in for release 1.2. Its views are
``scad_wbe_compact*`` in ``build/compact/handoff`` (``make GRADE=compact
handoff``) and ``views/compact/``; the cell stays ``scad_wbe``. Figures
come from the derivative's record run (``make signoff-compact
SIGNOFF_ARGS=--record``, SIGNOFF PASS), whose database the release run of
commit 5b1e638 rebuilt (``runs/021_release_3_0.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 3.0
   * - Die, core (um)
     - 148.122 x 220.05 (32,594 um2); 143.802 x 215.73
     - 136.566 x 202.77 (27,691.5 um2); 132.246 x 198.45, at (2.16, 2.16)
   * - Utilization, routed (sign-off)
     - 59.9%
     - 68.9%
   * - West pins ``chk_*``, y (um), mean pitch
     - 3.08 to 216.88, 0.701
     - 2.99 to 199.79, 0.645
   * - East pins ``axi_*``, y (um), mean pitch
     - 3.08 to 128.75, 0.192
     - 2.99 to 150.01, 0.224
   * - North pins ``dsc_*``, ``xlt_*``, ``cpl_*``, x (um)
     - 66.58 to 144.97, 0.235
     - 55.06 to 133.45, 0.235 (each pin 11.52 um west of release 1.2's)
   * - South pins, x (um)
     - 6.93 to 141.20, 1.110
     - 1.17 to 135.44, 1.110 (each pin 5.76 um west of release 1.2's;
       ``core_clk`` at 68.32)
   * - Supply pins (M9, 1.6 um wide, pairs every 10.8 um, y 2.151 to
       200.619)
     - 13 ``VDD``, 13 ``VSS``
     - 12 ``VDD`` from x 8.683, 12 ``VSS`` from x 5.883
   * - Power at SS on the workload
     - 71.19 mW (macros 58.08)
     - 70.63 mW (macros 58.05, leakage 1.98)
   * - Static IR drop, VDD / VSS
     - 0.99% / 0.89%
     - 0.89% (5.61 mV) / 0.93% (5.87 mV), both at ``u_addrgen.u_dsc_hi``
   * - Chip grid's share of the 2% per rail, VDD / VSS
     - 1.0% / 1.1%
     - 1.1% / 1.07%
   * - Core insertion max at SS, func (clock report)
     - 346.2 ps
     - 342.9 ps
   * - Divided insertion max at SS, half / quarter
     - 362.7 / 358.3 ps
     - 349.7 / 340.2 ps
   * - Setup / hold, func, sign-off
     - +59.7 ps SS / +5.3 ps FF
     - +28.3 ps SS / +4.7 ps FF
   * - Spare gates, spare flops core / half / quarter / mgmt
     - 288; 14 / 6 / 4 / 4
     - 288; 15 / 6 / 4 / 4

Each interface keeps its edge, its order along the edge and the layer of
every pin (``doc/floorplan.rst``, Compact derivative); a neighbour's
channels move with the pins. The West pins are denser than release 1.2's,
since 306 pins at 0.701 um do not fit the 202.77 um edge. The M9 supply
straps keep release 1.2's width and pitch, so a chip mesh on the same
pitch joins them, with its offsets taken from the derivative's abstract.

Port delays count from the mean arrival at the registers of their clock,
which a neighbour has to match; sign-off counts them from the register
nearest the block's own mean of each clock (``-reference_pin``). ``make
port-clocks`` puts the two side by side from a sign-off run. The
reference arrivals, ps:

.. table:: Sign-off reference arrival, SS / TT / FF, ps (``make port-clocks``)

   =====================  =====================  =====================  =====================
   Clock                  Release 1.2            Grade 1g25, rel. 2.1   Release 3.0
   =====================  =====================  =====================  =====================
   ``core_clk``           307.1 / 233.7 / 195.3  313.2 / 236.9 / 197.0  300.7 / 226.6 / 187.6
   ``half_clk``           325.5 / 243.9 / 200.6  321.9 / 240.0 / 196.0  311.7 / 233.8 / 192.7
   ``quarter_clk``        329.6 / 248.7 / 205.6  327.3 / 247.3 / 204.7  311.3 / 234.2 / 193.0
   ``mgmt_clk``           98.6 / 75.1 / 62.9     101.2 / 77.6 / 65.4    102.1 / 78.1 / 65.6
   ``core_clk`` in shift  308.6 / 234.6 / 195.8  315.8 / 238.6 / 198.2  301.7 / 227.5 / 188.5
   =====================  =====================  =====================  =====================

.. table:: Port registers' mean less the reference, SS / TT / FF, and the farthest port register, ps

   =====================  ==========================  ==========================  ==========================
   Clock                  Release 1.2                 Grade 1g25, rel. 2.1        Release 3.0
   =====================  ==========================  ==========================  ==========================
   ``core_clk``           -1.6 / -1.8 / -2.0; 11.4    -1.5 / -0.8 / -0.5; 7.4     -1.0 / +1.0 / +2.2; 13.7
   ``half_clk``           +0.8 / +1.0 / +1.3; 5.1     +0.9 / -0.3 / -1.2; 6.4     -1.4 / -0.8 / -0.5; 5.1
   ``quarter_clk``        0.0 / 0.0 / 0.0; 8.8        0.0 / 0.0 / 0.0; 5.2        0.0 / 0.0 / 0.0; 4.7
   ``mgmt_clk``           0.0 / 0.0 / 0.0; 0.6        0.0 / 0.0 / 0.0; 0.4        0.0 / +0.1 / +0.1; 1.0
   ``core_clk`` in shift  +3.2 / +1.8 / +1.1; 18.2    +4.7 / +3.3 / +2.4; 13.2    +2.1 / +2.8 / +3.2; 14.8
   =====================  ==========================  ==========================  ==========================

Release 1.2's and grade 1g25's come from release 2.1's record runs of
their layouts (run 018), the derivative's from its record run. The port
registers are those that a port's path starts or ends at, each interface
on its clock, and in shift every data port on ``core_clk``; the divider
flops, clocked at the root on purpose, are left out. A neighbour balanced
to release 1.2 sees the derivative's ``core_clk`` port registers 6 to 8 ps
earlier and its divided ones 8 to 18 ps earlier; the divided trees are
shorter (half insertion max 349.7 against 362.7 ps at SS).

Release 2.1: scan capture
-------------------------

Release 2.1 times scan capture, the cycle of a stuck-at pattern between
two shifts, as a third mode ``capture`` on both grades
(``constraints/capture.sdc``, ``constraints/1g25/capture.sdc``). Capture
met at SS, TT and FF on both released layouts as they stand (run 017), so
release 2.1 changes no cell and no wire: its base layout is release 1.2's
database and its grade 1g25 layout release 2.0's, each checked against the
released SHA-256 (``flow/released.sha256``) before sign-off. Function,
RTL, pins, abstract and port budgets in func and shift are unchanged.
Integration adds the capture constraints and models, which the release
2.1 hand-off holds beside the others (``build/r21/handoff/scad_wbe_r21_*``
and ``build/1g25/r21/handoff/scad_wbe_1g25_r21_*``; the LEF and Liberty
views are committed under ``views/r21/`` and ``views/1g25_r21/``).

What the tester holds in capture:

================================  ==============================================
Pin                               Capture
================================  ==============================================
``test_mode``                     1, as in shift
``scan_en``                       0; it falls after the last shift edge and
                                  rises before the next shift edge
``core_clk``                      scan clock, 10 ns period (100 MHz)
``mgmt_clk``                      held at 0; the test mux passes ``core_clk``
``core_rst_n``, ``mgmt_rst_n``    held at 1 through shift and capture
``div_rst_n``                     data input, strobed like the others
other inputs and outputs          driven and strobed on ``core_clk``, 2.5 ns
                                  from the mean clock arrival
================================  ==============================================

- One clock drives every regis    ter: ``core_clk`` through the core tree, the
  divided trees behind their b    ypass muxes and the management tree behind
  its test mux. The capture SD    C has no clock group, no false path and no
  multicycle path, only the tw    o reset bounds of shift (10 ns, hold cut).
- The clock arrivals are those of shift mode, since the muxes select on
  ``test_mode`` alone; the capture lines of the clock report equal the
  shift lines (run 017). At FF the management tree's mean is 6.8 ps after
  the core tree's (6.7 ps in grade 1g25), and 20.8 ps at SS (15.9 ps).
- The resets must be held high through shift, so that the synchronizers,
  which are not scanned, release the functional reset before the first
  capture. Each capture then starts from the loaded state.

What a pattern generator must model or mask:

- The twelve SRAMs: not scanned. They are clocked and written in capture
  as in function, so treat each as a black box and mask the registers that
  take its read data.
- The synchronizer flops (``wbe_sync``: the core and management reset
  synchronizers, the register handshake and the core-alive flag) and the
  divider flops: not scanned. With the resets held high the reset
  synchronizers hold 1. The handshake and alive synchronizers take the
  values of scan flops, so model them as non-scan state.
- The 28 spare flops: clock and inputs tied, so they hold their
  power-up value; mask them. In release 3.1 one of them holds
  ``CORE_RESET_SEEN`` (Release 3.1, above).
- ``BURSTS_OUT`` and ``COMPLETIONS`` count divided-clock events and are
  not defined in test mode.
- No capture-only timing exception exists, so timing asks for no further
  mask.

At-speed (transition) capture is not timed by this release. It would need
launch and capture pulses at each domain's own period: with the dividers
bypassed every domain runs at the ``core_clk`` pulse rate, so a pair of
pulses 888.9 ps apart would time half, quarter and management paths at a
core period they were not built for. A chip that wants it needs clock
control that keeps the dividers running in test mode (or pulses each
domain through its own divider) and a capture SDC per domain with the
functional periods and the crossings of func.

Grade 1g25
----------

Grade 1g25 is a second speed grade of release 1.2's function at 1.25 GHz,
with a layout of its own (run 015, commit 2d033ec). A chip takes either
grade in the same place: die, core, every signal pin (name, layer,
position and size) and the M9 supply pins equal release 1.2's abstract,
and the cell is named ``scad_wbe`` in both. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Grade 1g25
   * - ``core_clk`` / ``half_clk`` / ``quarter_clk``
     - 888.9 / 1,777.8 / 3,555.6 ps
     - 800 / 1,600 / 3,200 ps
   * - Port budgets west / east / north / south
     - 400 / 700 / 1,400 / 2,500 ps
     - 360 / 630 / 1,260 / 2,500 ps
   * - ``div_rst_n`` / ``scan_in*`` in func
     - 400 / 200 ps
     - 360 / 180 ps
   * - ``core_rst_n`` bound, crossings and ``scan_out*``
     - 1,777.778, 888.889 ps
     - 1,600, 800 ps
   * - ``TRACKER_ENTRIES`` (``CONFIG[7:0]``)
     - 32
     - 48
   * - Core insertion max at SS, func
     - 346.2 ps (run 013)
     - 347.6 ps
   * - Divided insertion max at SS, half / quarter
     - 362.7 / 358.3 ps
     - 355.0 / 358.7 ps
   * - Power at SS on the workload, IR drop
     - 71.2 mW, 0.99%
     - 76.5 mW, 0.96%
   * - Spare flops core / half / quarter / mgmt
     - 14 / 6 / 4 / 4
     - 17 / 4 / 4 / 4
   * - Views
     - ``scad_wbe.*`` in ``build/handoff``, ``views/``
     - ``scad_wbe_1g25*`` in ``build/1g25/handoff``, ``views/1g25/``

The grade's SDCs (``constraints/1g25/``) come from the same template and
table as the base grade's, and its exported SDCs, Liberty models at
800 ps, netlists, SPEF, scan description, clock report and spare report
follow ``make GRADE=1g25 handoff``. Scan shift, the resets, the register
map apart from ``CONFIG`` and the macro powers are the same in both
grades. The grade's neighbours must run in the grade too, since each
budget is the base grade's share of the shorter period.

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, registers, pins and
outline. It redoes the ECO on release 1.0's routed database with a smaller
patch (``doc/eco.rst``) and adds spare cells for a later change in metal
alone. Integration must reload the Liberty models, the netlists, the SPEF,
the GDS, the scan description and the clock report. The LEF abstract, the
SDCs, the port budgets and the pin map are unchanged.

The spares are 288 gates in 24 clusters spread over the rows (inverters,
buffers, NAND2, NOR2, AOI22, OAI22, AO22 with an inverter as a
multiplexer, and a hold delay cell) and 28 scan flops beside leaves of the
four clock trees (14 core, 6 half, 4 quarter, 4 management), with every
input tied low and every output open. ``scad_wbe_spares.rpt`` of the hand-off
lists the clusters with their places, and each spare flop with the leaf net
that a metal change joins its clock to. The spare flops are in no scan
chain. A change in metal disconnects a spare's tie and connects its pins,
and must keep the straps and the pins as they are.

Release 1.1
-----------

Release 1.1 changes the register map and the point at which
``STATUS.XLT_FAULT`` is set (``doc/interface.rst``). No port, pin, clock,
reset, macro or supply changes. The change was made as an ECO on release
1.0's routed database (``doc/eco.rst``): the outline, the pins and their
order, the LEF abstract, the straps, the places of all start cells and the
cells of the clock tree are release 1.0's, and sign-off's frozen check
holds the layout to them.

.. list-table:: Register changes
   :header-rows: 1

   * - Address
     - Register
     - Release 1.1
   * - ``0x00``
     - ``ID``
     - reads ``0x57424502``; the low byte is the revision
   * - ``0x0C``
     - ``STATUS``
     - ``XLT_FAULT`` is set when a write is dropped for a fault on its own
       page, not when the fault response arrives
   * - ``0x28``
     - ``FAULT_PAGE_LO``
     - new: IOVA page bits [31:0] of the first fault event
   * - ``0x2C``
     - ``FAULT_PAGE_HI``
     - new: page bits [33:32], rank, flag bit and VALID of that event
   * - ``0x30``
     - ``WRITE_ERROR_INFO``
     - new: rank, response code, flag bit and VALID of the first write error

Release 1.0 differs from its specification in one point. It sets
``STATUS.XLT_FAULT`` when a fault response arrives, so a look-ahead page
that faults and is never written sets the bit, and a ``STATUS`` clear
between the response and the drop of the writes loses the event. The
completion record's fault bit is right in both releases. Software that
must run on release 1.0 can read ``ID`` and take the completion records
as the record of faults there.

Integration must reload the Liberty models (every arc may have moved by a
few ps), the netlists, the SPEF, the GDS, the scan description and the
clock report. The LEF abstract is byte-identical to release 1.0's, and
the SDCs, port budgets and pin map are unchanged. The scan chains are
4 to 13 flops longer (up to 968 flops), so a shift takes 13 more cycles.

Outline and pins
----------------

The die is 148.122 x 220.050 um (32,594 um2) and the core 143.802 x 215.730
um (31,022 um2), inset by 2.16 um on every side, in both releases. Coordinates below are from
the lower-left die corner. West and east pins are on M4 and M6, north and
south pins on M5 and M7, and none is within 3 um of a corner. Signals are
routed on M2 to M7 only, so M8 and M9 carry nothing but power. The pins
are counted from the routed DEF of run 007, and release 1.1 has the same
pins.

=====  ===============================  ===  ===  ===  ===  ===========================
Side   Ports                            M4   M5   M6   M7   Position (um, pin centres)
=====  ===============================  ===  ===  ===  ===  ===========================
West   ``chk_*``                        195       111       y 3.1 to 216.9
East   ``axi_*``                        389       268       y 3.1 to 128.7
North  ``dsc_*``, ``xlt_*``, ``cpl_*``       196       139  x 66.6 to 145.0
South  ``reg_*``                             50        33   x 44.1 to 70.0
South  ``mgmt_clk``, ``core_clk``            2              x 72.06 and 74.08
South  resets, test controls                 2         3    x 76.1 to 86.0
South  ``scan_in``, ``scan_out``                       32   x 6.9 to 141.2
=====  ===============================  ===  ===  ===  ===  ===========================

The sides hold 306, 657, 335 and 122 pins, and with ``VDD`` and ``VSS`` the
block has 1,422 ports. ``core_clk`` sits at the centre of the south edge.
``div_rst_n`` and ``mgmt_rst_n`` are on M5, and ``test_mode``,
``core_rst_n`` and ``scan_en`` on M7. The scan pins come in pairs
(``scan_in[i]``, then ``scan_out[i]``) in index order from west to east.
The east edge is the densest, at 0.192 um a pin (its 657 pins lie between
y = 3.08 and 128.75 um).

Clocks
------

Two ``core_clk`` flip-flops beside the ``core_clk`` pin divide the clock,
and the divided clocks are defined on the bypass mux outputs
``u_clocking.u_half_mux.u_cell/Y`` and ``u_clocking.u_quarter_mux.u_cell/Y``.
Every ``quarter_clk`` rising edge is also a ``half_clk`` and a ``core_clk``
rising edge.

===============  ========  ===========  =====================
Clock            Source    Period (ps)  Relation
===============  ========  ===========  =====================
``core_clk``     port      888.889      reference, 1.125 GHz
``half_clk``     divider   1777.778     2:1 from ``core_clk``
``quarter_clk``  divider   3555.556     4:1 from ``core_clk``
``mgmt_clk``     port      5000         asynchronous to all
===============  ========  ===========  =====================

The West, East and North neighbours divide their own copies from the same
root, and our port timing is stated against our own clocks, so their port
registers must see each clock when ours do. The specification caps
insertion from the ``core_clk`` port at 350 ps (core) and 420 ps (divided)
at SS.

.. table:: Insertion delay, max / mean of late arrival, ps (clock report, run 012)

   ==========  =============  =============  =============  =============
   Tree        func SS        func FF        shift SS       shift FF
   ==========  =============  =============  =============  =============
   core        346.1 / 330.6  220.0 / 208.2  346.1 / 330.6  220.0 / 208.2
   half        362.6 / 353.7  221.2 / 216.2  350.4 / 341.6  217.6 / 212.6
   quarter     358.3 / 356.3  228.5 / 220.5  336.8 / 334.8  218.6 / 210.5
   management  \- / 107.2     \- / 68.0      \- / 349.4     \- / 213.6
   ==========  =============  =============  =============  =============

The management tree is measured from ``mgmt_clk`` in func and from
``core_clk`` in shift. Skew is at most 27.1 ps within a tree and 33.9 ps on
the worst core-to-divided pair (func SS), against 80 ps. Release 1.0 had
345.6 ps of core insertion and 34.4 ps on that pair, release 1.1 346.7 and
34.7 ps.

Port delays count from the mean arrival at the registers of their clock,
midway between early and late. This is the arrival a neighbour has to match.

.. table:: Mean clock arrival at the registers, ps (sign-off report, run 012)

   ======================  =====  =====  =====  ======================
   Clock                   SS     TT     FF     Farthest port register
   ======================  =====  =====  =====  ======================
   ``core_clk``            306.8  233.5  195.1  11.4 (SS)
   ``half_clk``            325.5  243.9  200.6  7.8 (SS)
   ``quarter_clk``         329.6  248.6  205.6  8.8 (FF)
   ``mgmt_clk``            98.5   75.1   62.9   0.6 (SS)
   ``core_clk`` in shift   308.4  234.4  195.7  18.3 (SS)
   ======================  =====  =====  =====  ======================

Release 1.0 had 305.3, 324.9, 329.0, 98.1 and 307.1 ps at SS, so a
neighbour balanced to release 1.0 sees release 1.2's port registers 0.4 to
1.5 ps later.

In shift mode (``test_mode`` = 1) both bypass muxes pass ``core_clk`` to the
half and quarter trees through a buffer that stands in for the divider, and
a test mux passes it to the management tree. One 10 ns ``core_clk`` then
clocks every register, and ``mgmt_clk`` is not used.

Port timing
-----------

Each port delay refers to the register nearest the mean arrival of its clock
(``-reference_pin``). The same budget applies to inputs and outputs, and
the minimum of 0 lets port data change at the mean arrival. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF, for a
neighbour that drives through a mid-size buffer into a short channel.

==========================  ======  ===============  ========  ===
Ports                       Side    Clock            Max (ps)  Min
==========================  ======  ===============  ========  ===
``chk_*``                   West    ``core_clk``     400       0
``axi_*``                   East    ``half_clk``     700       0
``dsc_*, xlt_*, cpl_*``     North   ``quarter_clk``  1400      0
``reg_*``                   South   ``mgmt_clk``     2500      0
``div_rst_n``               South   ``core_clk``     400       0
``scan_in*``                South   ``core_clk``     200       0
all data ports in shift     all     ``core_clk``     2500      0
==========================  ======  ===============  ========  ===

Setup uncertainty is 3% of each period (26.7, 53.4, 106.7 and 150 ps) and
hold uncertainty 8 ps, with 5% derates. In run 007 the worst output setup
slack was 172.6 ps (SS) and the worst output hold slack 47.9 ps (FF).
Release 1.1 changed no output's logic; these two figures were not read
again.

The two divider flops are clocked at the root of the core tree, ahead of the
mean, so that the divided trees start from them. ``div_rst_n`` is timed
against their early clock. Its path into
``u_clocking.u_divider.u_quarter_flop`` is the block's worst setup path
(60.8 ps at SS).

========================================  =====  ================================================
Exception                                 Mode   Reason
========================================  =====  ================================================
``core_rst_n`` max 1777.8 ps, hold cut    func   asserted asynchronously and released through
                                                 two-flop synchronizers, and the port gates must
                                                 see the release within two core cycles
``divided_ready`` through the half and    func   rises one core edge after the first divided
quarter port gates, max 1777.8 ps, hold          edge, with both divided enables 0, and falls
cut (release 3.2)                                only with ``core_rst_n`` low, so no port moves
                                                 with it (``make divided-gate`` asserts it)
``mgmt_rst_n`` max 5000 ps, hold cut      func   the same on ``mgmt_clk``, within one period
``scan_out*`` max 888.9 ps, no clock      func   nothing samples it, and a chain may end in
                                                 either clock family
crossings with ``mgmt_clk``, hold cut     func   four-phase handshake through ``wbe_sync``,
                                                 with the words beside the strobe held, and
                                                 888.9 ps at most both ways
both resets max 10 ns, hold cut           shift  no clock, one shift period
========================================  =====  ================================================

The maxima ignore clock latency. Sign-off counted 15 exceptions over 214
endpoints.

Resets
------

==============  ============  =========================  ==============================
Reset           Clock         Held low at least          Resets
==============  ============  =========================  ==============================
``div_rst_n``   ``core_clk``  8 core cycles, power-on    the two dividers only
``core_rst_n``  ``core_clk``  8 core cycles (7.1 ns)     core, half and quarter domains
``mgmt_rst_n``  ``mgmt_clk``  2 ``mgmt_clk`` cycles      the register port only
==============  ============  =========================  ==============================

- ``div_rst_n`` is synchronous to ``core_clk`` and has no synchronizer. It
  is held low at power-on while ``core_rst_n`` is also low. The block is not
  used while it is 0, so ``core_rst_n`` is released with it or later.
- Every block that divides from the same root must release its dividers on
  the same ``core_clk`` edge as ours. The divided clocks then rise first at
  that edge everywhere, which the port budgets assume.
- ``core_rst_n`` and ``mgmt_rst_n`` are asserted asynchronously, released
  through synchronizers and never stop the dividers. Valid and ready outputs
  fall as soon as ``core_rst_n`` falls, and the functional reset ends up to
  8 core cycles after it rises.
- ``core_rst_n`` is also the interface reset of the West, East and North
  neighbours, and ``mgmt_rst_n`` that of the register port's host.

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 14,482
scan flops, as traced by ``scripts/scan_chains.py`` on the final netlist.
Synchronizer and divider flops are not scanned, and the 28 spare scan
flops, whose scan inputs are tied, are in no chain. No chain leaves its
clock family, and the two ``DLLx1`` lockup latches sit where chain 15
changes tree. The ECO added 92 flops to 14 chains, each after a flop of
its own tree, and removed one, so the lengths and parities differ from
release 1.0's (955 flops and parity 1 on every chain but chain 4).
Release 1.2's chains differ from release 1.1's in chains 2, 7 and 9.

================  ======================  ==========  ======  =======
Chains            Tree                    Flops each  Parity  Lockups
================  ======================  ==========  ======  =======
0, 10, 11, 12,    core                    955         1       0
14
1                 core                    961         1       0
2                 core                    959         1       0
3, 5, 6, 9        core                    964         0       0
7                 core                    963         1       0
8, 13             half                    971         1       0
15                core, half, quarter     960         0       2
4                 ``mgmt_clk``            66          0       0
================  ======================  ==========  ======  =======

To shift, ``test_mode`` and ``scan_en`` are held at 1 and ``core_clk`` runs
at 100 MHz. Each scan flop is an ``SDFH`` cell whose ``QN`` feeds the next
``SI``, so every flop inverts. A bit driven on ``scan_in[i]`` appears on
``scan_out[i]`` after as many rising edges as the chain has flops, inverted
where the parity is 1. The lockup latches add no cycle. The scan shift
simulation of the final netlist (run 012) passed 64 bits through every
chain, with the three resets held low and ``mgmt_clk`` stopped.

Power and supply
----------------

==========================================  ================
Figure (sign-off report, run 012)           Value
==========================================  ================
Total, workload run, func, SS               71.19 mW
Standard cells (clock, sequential, logic)   13.11 mW
Macros                                      58.08 mW
Leakage, included above                     2.09 mW
Static IR drop, VDD                         0.99 %, 6.23 mV
Static IR drop, VSS                         0.89 %, 5.59 mV
==========================================  ================

The workload is the bench run ``test=workload`` (3,646 ns, 260 nJ). The
macros take what the fakeram Liberty views give at that activity (38.08 mW)
plus the stated 2 mW for each ``fakeram_256x64`` and 1 mW for each other
macro (20 mW), from ``[power]`` of the locked limits.

The IR drop is static at 0.63 V with ideal supplies at the M9 pins. The
drops of the chip grid and of the block add, so a chip that holds the
specification's 2% per rail overall may lose at most 1.0% on VDD and 1.1%
on VSS before our pins.

The supply pins are the M9 straps, 13 for ``VDD`` and 13 for ``VSS``, each
1.6 um wide and running the core height (y 2.151 to 217.899 um). Each VDD
strap lies 1.2 um east of its VSS strap, and the pairs repeat every 10.8 um,
from the first VSS strap at x 6.261 um to the last VDD strap ending at
x 140.261 um. The block uses M9 for these straps alone, so a chip M9 mesh
on the same pitch and offsets runs straight over the block and joins them.

=======  =========================  ==========  ==========
Layer    Use                        Width (um)  Pitch (um)
=======  =========================  ==========  ==========
M1, M2   rails                      0.018       0.27
M5       straps                     0.12        5.4
M6       straps                     0.288       5.4
M7       straps                     0.544       10.8
M8       mesh, centred on the core  1.6         10.8
M9       mesh and supply pins       1.6         10.8
=======  =========================  ==========  ==========

Hand-off views
--------------

``make handoff`` writes these views of the final layout into
``build/handoff/`` in about two and a half minutes. The LEF abstract and
the Liberty views are also committed under ``views/`` (``make views``), so
a chip build can read them without our flow, and sign-off checks that they
equal the ones built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scad_wbe.gds``
     - GDS merged with the standard cells; the fakeram macros are empty
       cells, since the kit has no layout for them
   * - ``scad_wbe.lef``
     - abstract: size, pins, blockages on M1 to M8 (M8 carries the block's
       power straps), ``VDD`` and ``VSS`` pins on M9
   * - ``scad_wbe_func_ss.lib``, ``_func_tt``, ``_func_ff``,
       ``_shift_ss``, ``_shift_ff``, and in release 2.1 ``_capture_ss``,
       ``_capture_ff``
     - timing models, each written in a session of its own corner, from the
       mode's SDC without ``set_driving_cell``
   * - ``scad_wbe.v``, ``scad_wbe_pg.v``
     - scan-inserted netlist, without and with supply connections
   * - ``scad_wbe_ss.spef``, ``scad_wbe_ff.spef``
     - extraction of the final layout (ASAP7 has one set of RC rules, so
       the two are the same)
   * - ``scad_wbe_func.sdc``, ``scad_wbe_shift.sdc``, and in release 2.1
       ``_capture.sdc``
     - constraints for a standard timer, with each port delay's reference
       pin written out and every comment of the source SDC kept
   * - ``scad_wbe_scan.txt``
     - chains, their ports, lengths, trees, edge, lockup latches and the
       shift-mode settings
   * - ``scad_wbe_clock_report.rpt``
     - insertion delay and skew by domain and cross-ratio pair, each mode
       (release 2.1: func, shift and capture), SS and FF, against the limits

The timing models leave out path exceptions with ``-through`` or ``-to``,
which the model writer cannot express. The ``scan_out`` bound in func is
one of them, so the models may be slightly tight there.

Estimates and what was not run
------------------------------

- The SRAM timing views are typical only, so every path through a macro is
  an estimate at every corner. The SDCs derate the macros by 10% each way.
- Macro power, and the IR drop that rests on it, come from the stated
  figures on top of the fakeram views and are estimates. The activity comes
  from a run without cell delays, so glitch power is left out.
- Sign-off's DRC ran on 69 of the die's 345 windows. The 50,191 markers in
  14 rules that stock blocks also break were not judged. The kit has no
  antenna rules.
- One set of RC rules serves both the slow and the fast corner.
- No flat timing run of a chip top has been made. Hold at FF keeps 5.1 ps in
  func and in shift, and hold inside a block has read 4 to 6 ps worse
  in flat timing at a top.
- Scan capture is timed since release 2.1 (stuck-at, 10 ns), but no
  capture cycle and no test pattern was simulated, and at-speed capture is
  not timed.
