Scad-WBE plan
=============

Scad-WBE is the result-distribution and host writeback engine of the
collective-offload NIC. It takes reduced 256-byte chunks from the reduction
engine, reorders them per rank, applies each operation's strided descriptor,
translates I/O pages to host pages and writes the result to host memory over
a 512-bit AXI4 write master. Each rank ends with a flag write and a
completion record. The block is implemented flat in ASAP7 as ``scad_wbe``
at 1.125 GHz.

The ports, registers and formats are specified in ``doc/interface.rst``.
This document covers the structure, clocking, sizing and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Ingress
     - ``wbe_ingress``
     - core
     - West port, beat count, slot and context allocation, two-entry write
       buffer
   * - Staging
     - ``wbe_staging``
     - core
     - Eight 256x64 macros in two banks, bank arbitration, read register
   * - Release
     - ``wbe_release``
     - core
     - Slot table, 8 rank contexts, in-order drain per rank by page run
   * - Address generation
     - ``wbe_addrgen``
     - core
     - Descriptor table (two 128x64 macros), element addresses, page splits
   * - Translation
     - ``wbe_xlate``
     - core
     - 64x256 macro, 64 sets of 4 ways, misses to North, invalidation
   * - Host write
     - ``wbe_hostwr``
     - core, half
     - Command and data FIFOs, 256-to-512 gearbox, AW, W and B, flags
   * - Tracker
     - ``wbe_tracker``
     - half
     - ``TRACKER_ENTRIES`` outstanding writes, oldest-by-ID retire
   * - Completion
     - ``wbe_complete``
     - core
     - 256x32 macro of per-rank words, completion records
   * - North port
     - ``wbe_north``
     - quarter
     - Boundary registers of ``dsc``, ``xlt`` and ``cpl``
   * - Registers
     - ``wbe_regs``
     - mgmt, core
     - South port, register file, handshake to the core domain
   * - Clocks and resets
     - ``wbe_clocking``
     - all
     - Dividers, bypass and test muxes, reset synchronizers

Cells that must not be restructured sit behind wrappers: ``wbe_sram_256x64``,
``wbe_sram_128x64``, ``wbe_sram_64x256`` and ``wbe_sram_256x32`` (one per
macro type), ``wbe_icg`` (ICGx*_ASAP7_75t_R), ``wbe_sync`` (two-flop
synchronizer), ``wbe_clock_mux`` and ``wbe_clock_divider``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Staging
     - ``fakeram_256x64``
     - 8
     - Two banks of four. Beat ``b`` of slot ``s`` is in bank ``b[0]`` at
       word ``{s, b[2:1]}``; macro ``m`` of a bank holds bits ``[64m+63:64m]``.
   * - Descriptors
     - ``fakeram7_128x64``
     - 2
     - Descriptor bits ``[63:0]`` and ``[127:64]``, one word per descriptor.
   * - Translation
     - ``fakeram7_64x256``
     - 1
     - One word per set. Way ``w`` is bits ``[64w+63:64w]``: ``[63:36]`` tag
       (page bits 33 to 6), ``[35:0]`` host page.
   * - Completion
     - ``fakeram7_256x32``
     - 1
     - One word per rank number: ``[16:0]`` chunks, ``[17]`` fault, ``[18]``
       write error, ``[25:19]`` descriptor index.

Every macro has one port and no write mask. A wrapper has the ports ``clk``,
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``; a read returns the word on
``rdata`` in the next cycle, and ``rdata`` is not used after that cycle. A
read and a write of one macro never happen in the same cycle. The project
keeps its own behavioural model of each macro in ``rtl/models``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port
     - 888.889 ps
     - Reference. All datapath memories.
   * - ``half_clk``
     - 2:1 divider on ``core_clk``
     - 1777.778 ps
     - AXI boundary and tracker.
   * - ``quarter_clk``
     - 4:1 divider on ``core_clk``
     - 3555.556 ps
     - North boundary.
   * - ``mgmt_clk``
     - port
     - 5 ns
     - Register port.

- Both dividers are ``core_clk`` flip-flops in ``wbe_clock_divider``, placed
  beside the ``core_clk`` pin. The quarter flop toggles only in the cycle in
  which the half flop rises, so each ``quarter_clk`` rising edge is also a
  ``half_clk`` and a ``core_clk`` rising edge.
- The dividers are reset only by ``div_rst_n``, which has no synchronizer and
  is timed with an input delay. Every block that divides from this root then
  starts on the same edge. ``core_rst_n`` never stops the dividers.
- Each divided clock leaves the divider through a bypass mux
  (``wbe_clock_mux``), and the generated clock is defined on the mux output,
  not on the flop. In test mode the mux passes ``core_clk`` through a delay
  that matches the divider's clock-to-output, so the half and quarter trees
  keep their functional latency. A second mux passes ``core_clk`` to the
  management tree in test mode; that tree is built to the core tree's
  latency at the mux.
- ``wbe_clocking`` gives the core domain copies of the divider phase:
  ``half_last`` is 1 in the ``core_clk`` cycle that ends at a ``half_clk``
  rising edge, and ``quarter_last`` likewise. A core register that a divided
  domain reads changes only in such a cycle, or holds its value for the whole
  divided period, and a core register that reads a divided register samples
  only in such a cycle. Every crossing between ``core_clk`` and a divided
  clock is therefore timed in one core period, without a multicycle path.
- ``mgmt_clk`` is asynchronous. Its crossings use ``wbe_sync`` on a
  four-phase handshake, and the held data beside it is bounded with
  ``set_max_delay -ignore_clock_latency`` and cut for hold.

Resets
~~~~~~

- ``core_rst_n`` passes through a plain two-flop synchronizer on
  ``core_clk``; its output is the functional reset of the core, half and
  quarter domains, asserted and released on ``core_clk`` edges. The half and
  quarter registers read it over paths timed in one core period. A reset that
  fell asynchronously into thousands of flip-flops through their D logic
  could corrupt a macro write in flight, such as a descriptor write that must
  survive the reset, so the functional reset never asserts asynchronously.
- Every ready and valid output passes through a port gate (``wbe_port_gate``,
  an AND cell). One input is ``core_rst_n`` itself, so the port closes as
  soon as the pin falls. The other is an enable register on the port's own
  clock (``core_open``, ``half_open``, ``quarter_open``), loaded from the
  functional reset state, so it rises only while the gated output registers
  still hold 0 and its path to the port is timed in that clock. The raw
  reset reaches nothing but these gates and the synchronizers. An enable
  register on a divided clock sees the reset only at its own edges, which is
  why ``core_rst_n`` must stay low for 8 core cycles.
- The divided clocks do not run while ``div_rst_n`` is low, so ``half_open``
  and ``quarter_open`` keep their power-up values until the first divided
  edge. The core domain's run flag is loaded through the whole divider
  reset, so that edge loads them 0, and the half and quarter gates also take
  ``divided_ready``, a ``core_clk`` flag that ``div_rst_n`` clears and that
  rises one core edge later. It changes only while both divided enables or
  ``core_rst_n`` are 0, and its path to the ports is bounded as
  ``core_rst_n``'s is (``doc/integration.rst``, Port timing).
- ``mgmt_rst_n`` is handled the same way on ``mgmt_clk``.
- Functional flip-flops have a synchronous reset, since ASAP7's scan
  flip-flops have no asynchronous one. The synchronizer flops are not scanned.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``core_clk``, ``half_clk``, ``quarter_clk``, ``mgmt_clk``
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``core_clk`` at 10 ns only
   * - ``capture``
     - ``constraints/capture.sdc``
     - ``core_clk`` at 10 ns only

In shift mode ``test_mode`` and ``scan_en`` are 1, the bypass muxes pass
``core_clk`` to the half and quarter trees and the test mux passes it to the
management tree, so one scan clock shifts every chain. Clock gates take
``scan_en`` on their test enable.

Capture mode is the cycle of a stuck-at pattern between two shifts. It has
the clocking of shift mode, since the three clock muxes select on
``test_mode`` alone, but the registers take their functional inputs:

- Pins: ``test_mode`` 1 and ``scan_en`` 0 throughout the capture cycle;
  ``scan_en`` falls after the last shift edge and rises again before the
  next one. ``core_clk`` pulses at the scan clock's period of 10 ns.
  ``mgmt_clk`` is held at 0, since the test mux does not pass it.
  ``core_rst_n`` and ``mgmt_rst_n`` are held at 1 through shift and
  capture. ``div_rst_n`` is a data input like the others: it reaches only
  the divider and phase registers, which ``core_clk`` clocks in test mode
  as in function.
- Clocks: ``core_clk`` clocks every register through the core tree, the
  divided trees behind their bypass muxes and the management tree behind
  its test mux. No register is on another clock, so the constraints hold no
  clock group and no false path between domains.
- Clock gates: ``scan_en`` 0 on the test enable, so each gate follows its
  functional enable, latched while ``core_clk`` is low. Their enable paths
  are timed as clock gating checks.
- Lockup latches: they pass a chain from one tree to the next while
  ``core_clk`` is low and feed only scan inputs, which ``scan_en`` 0
  ignores. They hold nothing that a pattern reads.
- SRAMs: clocked by ``core_clk`` and enabled by their functional inputs as
  in function. Their contents are not scanned, so a pattern generator
  treats each macro as a black box: the registers that take a macro's read
  data capture an unknown value and are masked.
- Synchronizer flops (``wbe_sync``) are not scanned. They are clocked in
  capture and their outputs are unknown after a load until they have taken
  a known value for two captures, so a pattern generator models them as
  non-scan state or masks what they feed.
- The counters ``BURSTS_OUT`` and ``COMPLETIONS`` count divided-clock
  events and are not defined in test mode (see ``doc/interface.rst``).

Capture is timed at 10 ns, which proves stuck-at patterns only.
``doc/integration.rst`` says what at-speed capture would need.

Data path
---------

Ingress counts beats, takes a free slot at each chunk's first beat and finds
or allocates the rank's context. It writes beat ``b`` to bank ``b[0]``.
Release reads a slot's beats alternating banks in the same way. A read has
priority over a write in its bank, and the losing write waits in the
two-entry write buffer, after which the two streams run out of phase and no
longer collide.

Release keeps a context for each rank in progress: rank, descriptor, next
chunk index, element position within the chunk, next element IOVA, current
and next host page, chunk count. A context is allocated by the first chunk
of a rank and freed when completion counting makes the record of its rank.
The reduction engine cannot reuse the rank number before the record is
transferred, so the context is always free by then. A slot can drain when its index equals its context's next index.
Release picks contexts round robin and drains one run at a time, a run being
the part of an element (or of a unit-stride chunk) in one page. Since a rank
drains in index order, address generation adds the stride for each element
and needs no multiplier.

Each context looks up a page when it enters it, and the following page at the
same time, so a unit-stride rank asks for its next translation 16 chunks
before it needs it. A look-ahead that has not been made when the context
moves to a page other than the following one, or reaches its flag, is not
made. A run whose page is not held waits, and only its context waits. After
a rank's last chunk, release issues the flag write with the translated flag
page.

Host write keeps the per-rank order because it issues AWs in the order of its
command queue and AWID is the rank. A flag waits outside that queue, in a
register of its context, so it blocks no other rank. Each context counts its
data writes from the cycle release hands them to host write until they
retire. The flag is ready once the rank's last chunk has been released and
that count is zero, and it is suppressed by the context's failed bit, which
is set when a dropped write or an error response of the rank retires. At the
AW port a ready flag goes ahead of the command queue.

A write response marks the oldest entry of its BID that was sent on AW. The
oldest entry of each rank retires when it is marked or dropped, one
retirement per ``half_clk`` cycle. Completion counting keeps one word per
rank number, reads it in the ``half_last`` cycle of a retirement and writes
it back in the next, and makes the record at the flag's retirement, or at
the rank's last retirement when the flag is suppressed.

Unit interfaces
---------------

Front end to host write (``core_clk``). One command per write (AXI burst),
data or flag, in issue order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wcmd_valid``, ``wcmd_ready``
     - 1
     - Handshake.
   * - ``wcmd_ctx``
     - 3
     - Context of the rank.
   * - ``wcmd_rank``
     - 8
     - Rank (AWID).
   * - ``wcmd_addr``
     - 48
     - Host byte address.
   * - ``wcmd_len``
     - 2
     - Beats minus one.
   * - ``wcmd_small``
     - 1
     - Element under 64 bytes: one half-beat of data, replicated.
   * - ``wcmd_size``
     - 3
     - Element size code, for the strobes of a small element.
   * - ``wcmd_flag``
     - 1
     - Flag write. No data follows.
   * - ``wcmd_value``
     - 16
     - Flag value.
   * - ``wcmd_dsc``
     - 7
     - Descriptor index, for the completion record.
   * - ``wcmd_fault``
     - 1
     - Translation fault: no AW or W, answered inside the block with an
       error. Its data still follows and is discarded.
   * - ``wcmd_chunk_end``
     - 1
     - Last write of a chunk.
   * - ``wcmd_epoch``
     - 1
     - Invalidation epoch of the translation used.

Front end to host write data (``core_clk``): ``wdat_valid``,
``wdat_ready``, ``wdat_data[255:0]``. A full run of ``n`` beats sends ``2n``
half-beats in address order, low half first. A small element sends one
half-beat in which every byte lane ``l`` holds element byte ``l % E``.

Host write to the front end: ``ctx_free_valid`` and ``ctx_free_id[2:0]``,
a one-cycle pulse when completion counting makes a context's record; ``epoch_busy[1:0]``, bit ``e`` set while a write of epoch
``e`` is in host write or the tracker.

North to the front end (``core_clk`` side of ``wbe_north``): descriptor
writes ``dw_valid``, ``dw_ready``, ``dw_index[6:0]``, ``dw_data[127:0]``;
translation requests ``xreq_valid``, ``xreq_ready``, ``xreq_data[63:0]``;
responses ``xrsp_valid``, ``xrsp_ready``, ``xrsp_data[63:0]``. Completion to
North: ``crec_valid``, ``crec_ready``, ``crec_data[63:0]``. The formats are
those of the ports.

Registers and the core domain: event pulses ``ev_chunk_in``,
``ev_burst_out``, ``ev_completion``, ``ev_xlt_lookup``, ``ev_xlt_miss``;
sticky sets ``set_desc_mismatch``, ``set_ctx_overflow``, ``set_xlt_fault``,
``set_write_error``; ``inval_start`` (pulse to translation) and
``inval_busy`` (from translation, which combines it with ``epoch_busy``).
Host write drives ``set_xlt_fault`` and ``set_write_error`` together with
the fields that the captures take in the same cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``set_xlt_fault``
     - 1
     - A data write or flag takes its tracker entry dropped for a fault on
       its own page.
   * - ``fault_page``
     - 34
     - Its IOVA page.
   * - ``fault_rank``
     - 8
     - Its rank.
   * - ``fault_flag``
     - 1
     - It is the flag.
   * - ``set_write_error``
     - 1
     - A write that received SLVERR or DECERR retires.
   * - ``error_rank``
     - 8
     - Its rank.
   * - ``error_decerr``
     - 1
     - Its response was DECERR rather than SLVERR.
   * - ``error_flag``
     - 1
     - It is the flag.

The register group on ``core_clk`` then holds, besides the five counters:

- ``STATUS`` bits 3 to 0, set by the datapath and cleared by writing 1.
- The fault capture (``FAULT_PAGE_LO``, ``FAULT_PAGE_HI``): page, rank and
  flag, 43 flops. Its VALID bit is ``STATUS.XLT_FAULT`` itself.
- The write error capture (``WRITE_ERROR_INFO``): rank, response and flag,
  11 flops. Its VALID bit is ``STATUS.WRITE_ERROR``.

A capture loads when its sticky set arrives while its ``STATUS`` bit is
clear or is being cleared in the same cycle. The fault page travels with the
write for free: a fault response is returned to address generation with the
IOVA page in place of the host page, so a dropped data write and a faulted
flag carry their IOVA page in the address field of their command and flag
register. The response code reaches the captures through the tracker and
one more bit of the retirement FIFO. The tracker adds no flop per entry for
it, because its two state flops per entry have a spare code: an entry
answered with DECERR keeps its ready flop clear and sets its error flop, and
an entry counts as ready when either flop is set.

Latencies and sizing
--------------------

The throughput figure assumes two latencies of the neighbours, which the
testbench's models use:

- write response: 200 ns from the AW transfer to the B transfer of the same
  write;
- translation: 80 ns from the ``xlt_req`` transfer to ``xlt_rsp_valid``.

At unit stride a chunk is one burst of four beats every 8 core cycles
(7.11 ns). To keep the W channel busy, the tracker must hold every burst
issued during one response latency plus the time to retire an entry, about
four ``half_clk`` cycles (7.1 ns), and a page split adds one burst every 16
chunks:

.. math::

   N \ge \frac{200 + 7.1}{7.11} \cdot \frac{17}{16} = 30.9

so ``TRACKER_ENTRIES`` is never set below 32. The value above that is chosen
after the first synthesis to bring the placed design nearest 50,000 cells.

A translation is asked for 16 chunks (113.8 ns) before a unit-stride rank
needs it. The 80 ns service latency plus four ``quarter_clk`` cycles of
boundary registers (14.2 ns) fits inside that, so a long rank into fresh
pages keeps the W channel full.

The W channel carries exactly the data rate. A flag write costs one W beat
(two core cycles), so a rank of ``C`` chunks takes ``8 + 2/C`` core cycles a
chunk.

Size
----

Synthesis gives 50,589 standard cells, 14,405 of them registers, and the 12
macros. The specification's figure of about 50,000 placed cells was an
estimate of the synthesized logic. Layout adds cells that synthesis cannot
see, and the routed block holds 58,479 placed standard cells (sign-off's
count, which leaves out macros, taps, end caps, fill and decaps). The table
comes from ``make cell-classes`` on the routed database (run 007), which
sorts every cell that synthesis did not make.

.. list-table:: Placed standard cells by class, run 007
   :header-rows: 1

   * - Class
     - Cells
     - Why they are there
   * - Synthesized, kept
     - 49,707
     - the logic of the RTL
   * - Setup and slew repair
     - 2,394
     - buffers and resized drivers that repair puts on long and heavily
       loaded nets
   * - Hold buffers
     - 2,511
     - input ports (1,046), core-to-divided crossings (685), SRAM inputs
       (365), scan links (351 and 46 from the scan inputs), others 18
   * - Port buffers
     - 1,337
     - one at every port that switches, which sign-off asks for
   * - Clock tree buffers and pads
     - 971
     - four trees from the ``core_clk`` port, the divider drivers and the
       balance pads
   * - Scan enable tree
     - 803
     - ``scan_en`` reaches 14,391 scan flops and 168 clock gates, with a
       fanout of at most 24 per driver
   * - Logic rebuilt by repair
     - 618
     - replaces 882 synthesized cells on setup-critical cones
   * - Tie cells, SRAM clock drivers, lockup latches, ``test_mode`` tree
     - 138
     - tie cells that repair splits off to shorten their wires, one clock
       driver per macro, two latches where a chain changes tree

The input-port class is set by the port contract. A port's data may change
at the mean clock arrival, which hold times on the early clock, while the
capturing register is timed on its late arrival, so every short input path
must cover the 5% derate on the tree (about 20 ps at FF) and the 8 ps of
hold uncertainty. The crossings carry the 12 to 25 ps by which the divided
trees stay later than the core tree at FF in func, because the core tree
cannot be padded past its insertion cap (``doc/clocks.rst``). Run 006 had
7,832 hold buffers and 63,847 placed cells, before the changes recorded in
``runs/007_hold_buffers.rst``.

RTL freeze
----------

The RTL is frozen from commit 7a54a26 on. Every later change to ``rtl/``
needs a reason from a report, a review finding or a failing test, named in
its commit.

Release 1.1 reopened it for two reasons, named in commit 5954bb3: the
``STATUS.XLT_FAULT`` erratum of release 1.0 (set at the fault response, not
at the drop of a write) and the fault and write error captures that the
register map lacked (review rows C1 to C10). It is frozen again from that
commit, and the change went into release 1.0's routed database as a
functional ECO (``doc/eco.rst``), so the outline below still holds.

The outline is fixed with it. From the measured areas of the frozen netlist
(7,879 um2 of standard cells at the floorplan stage and 8,247 um2 of
macros), 52% starting utilization and a height 1.5 times the width give a
core of 143.8 x 215.7 um (31,022 um2) and, with the 2.16 um margin, a die of
148.1 x 220.1 um (32,594 um2). The core is just wide enough for the north
macro row (143.77 um).

