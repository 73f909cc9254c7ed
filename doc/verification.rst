Scad-WBE simulation runs
========================

Fault and error captures
------------------------

Release 1.1 (``ID`` reads ``0x57424502``, register map revision 2) sets
``STATUS.XLT_FAULT`` when a write is dropped for a fault on its own page, as
``doc/interface.rst`` has always said, and no longer at the fault response.
It also adds two captures: ``FAULT_PAGE_LO`` and ``FAULT_PAGE_HI`` hold the
first fault event since ``XLT_FAULT`` was last clear, and
``WRITE_ERROR_INFO`` holds the first write error retired since
``WRITE_ERROR`` was last clear. Two tests of ``tb/scad_wbe_tb.sv`` cover
them, ``xlt_fault_drop`` and ``capture``. ``tb/README.rst`` describes the
bench and the other runs.

Sign-off takes at most twelve runs, and release 1.0 already had twelve. The
bench therefore accepts a chain of tests in one run, and the faults run
becomes ``+test=faults+xlt_fault_drop+capture`` in ``design.json`` and in
``make sim``. Each test after the first starts after a core reset of 20
cycles, with its own vector file and every knob of the bench at its power-on
value, and the run passes only when all three do. The part of the run that
was ``+test=faults`` is unchanged, and each test still runs alone by hand
(``+test=capture``).

The reference model lists the fault events of each rank (each data write
dropped for its own page, then the flag when its own page faults) and its
write error events (each write, data or flag, answered with SLVERR or
DECERR), both in issue order. A flag on a faulting page is dropped for its
own page even when an error has already suppressed it, and a flag that is
only suppressed is no event. ``model/gen_vectors.py`` writes the first event
of each kind into a record of type 6 after the rank's beat records, for the
capture run only:

.. list-table:: Capture record (type 6)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[251:236]``
     - Number of the rank record it belongs to
   * - ``[235]``
     - The rank has a fault event
   * - ``[234]``
     - The first fault event is the flag
   * - ``[233:200]``
     - IOVA page of the first fault event
   * - ``[199]``
     - The rank has a write error
   * - ``[198]``
     - The first write error is the flag
   * - ``[197:196]``
     - Response of the first write error
   * - ``[195:180]``
     - Number of fault events
   * - ``[179:164]``
     - Number of write errors

A capture can only be read once its event is known to have happened, and
the interface bounds that only at the ports. A dropped data write has taken
its entry once a later write of its rank has been seen on AW, and every
event of a rank is over once its completion record has been transferred.
The runs read the registers at such points only.

``+test=xlt_fault_drop``
~~~~~~~~~~~~~~~~~~~~~~~~

- Faults on pages that no write uses. Rank 0x11 writes 16 chunks that end on
  a page boundary, and the next page faults. Rank 0x12 writes 64-byte
  elements 8 KB apart, and two of the pages between them fault. Write
  responses take 1 us, and the bench checks that all three fault responses
  have been transferred before either rank completes, because a freed
  context discards its responses. ``XLT_FAULT`` must then read 0, and both
  records carry no fault bit.
- A clear between the fault response and the drop. Rank 0x13 writes 20
  chunks, and chunks 16 to 19 lie on a faulting page. The sender holds
  chunk 16 until the fault response for that page and the responses to
  chunks 0 to 15 are in. ``XLT_FAULT`` must read 0 at that point. The bench
  clears it all the same, sends the rest, and ``XLT_FAULT`` must read 1 at
  the end.

``+test=capture``
~~~~~~~~~~~~~~~~~

The ranks of each phase run one at a time unless noted, with short write
responses.

.. list-table::
   :header-rows: 1

   * - Phase
     - Ranks
     - Checked
   * - start
     -
     - After power-on, or after the core reset that starts the test in the
       chained run, ``FAULT_PAGE_LO``, ``FAULT_PAGE_HI`` and
       ``WRITE_ERROR_INFO`` read 0 and ``0x34`` reads 0. ``ID`` reads
       ``0x57424502`` after power-on.
   * - 0
     - 0x31 faults on its second and third pages (page bits ``[33:32]`` =
       2), 0x32 on its only page. 0x33 gets SLVERR on write 1 and DECERR on
       write 3, 0x34 DECERR on write 0.
     - The first fault of 0x31 and the SLVERR of 0x33 are held with VALID,
       and none of the later events. Writes of all ones to the three
       registers change nothing. A clear of ``XLT_FAULT`` sets only its
       VALID to 0 and keeps every field and the other capture, and likewise
       for ``WRITE_ERROR``.
   * - 1
     - 0x35 has its flag on a faulting page (page bits ``[33:32]`` = 3).
       0x36 gets DECERR for its flag.
     - Fault capture with the flag bit, error capture with the flag bit and
       code 3.
   * - 2
     - 0x37 drops chunks 0 to 15 and its flag is suppressed. 0x38 gets
       SLVERR and its flag is suppressed.
     - Once the AW of chunk 16 has been seen, the capture holds the first
       drop of 0x37. The bench clears ``XLT_FAULT`` while chunk 19 is held
       back, and after both ranks ``XLT_FAULT`` and VALID stay 0 with the
       fields of 0x37 kept. The error capture holds 0x38.
   * - 3
     - 0x3A gets SLVERR on a data write and its flag page faults.
     - Both captures hold 0x3A, the fault capture with the flag bit, and
       the record has both its fault and its write error bit. This follows our reading of the Flag
       section, where a flag whose own page faulted is dropped even when an
       error has already suppressed it.
   * - 4 to 6
     - Ten ranks in three groups, run together with ``cpl_ready`` held low
       for 3 us: DECERR of 0x42 among three clean ranks, SLVERR of 0x46
       among two, then SLVERR of 0x49 and DECERR of 0x4A together.
     - The error capture holds 0x42 with code 3, then 0x46 with code 2,
       then the whole record of either 0x49 or 0x4A.
   * - 7
     - 24 steps, each a rank dropped on its only page (which sets the bit
       when it is clear) and a rank whose second chunk is dropped.
     - A clear meeting a fault event (below).
   * - 8
     - 24 steps, each a rank with SLVERR and a rank with DECERR or SLVERR,
       whose responses the East slave gives only when the bench allows.
     - A clear meeting a write error (below).
   * - 9
     - 0x50 drops its write, 0x51 gets DECERR.
     - Both captures survive a management reset of three ``mgmt_clk``
       cycles. After a core reset, ``STATUS`` and the three registers read
       0.
   * - 10
     - 0x52 and 0x53, as in phase 9.
     - Both captures are armed after the core reset and hold the new
       events.

The cycle in which a clear meets an event cannot be seen at the ports. In
each step of phases 7 and 8 the bench starts a ``STATUS`` clear on a chosen
``mgmt_clk`` edge and times the event from that edge in core cycles, by
releasing the held chunk or by allowing the write response. The offset grows
by one core cycle a step, and the edge moves by up to three ``mgmt_clk``
periods from step to step, so that the clear falls at both phases of
``half_clk``. Every outcome must be either that of an event before the clear
(bit 0, VALID 0, old fields kept) or that of an event with or after it (bit
1, VALID 1, the new event), and the window must show both. The first offsets
(``FAULT_SWEEP_FROM`` and ``ERROR_SWEEP_FROM`` in the bench) were set so
that the change falls in the middle of the window. Another design with other
latencies can move it out, and the run then fails with "does not reach
across the clear".

Results
~~~~~~~

We ran the twelve runs with ``make sim`` and with ``signoff run
signoff/scad_wbe.toml --only design,bench`` on the release 1.1 RTL, each new
test alone as well, and the new tests alone on the release 1.0 RTL (``git
archive 5efd829 rtl``, built with ``BENCH_RTL`` pointing at it). The earlier
tests changed only in the ``ID`` value that they expect.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - release 1.1
     - all twelve (``make sim``, sign-off's bench check)
     - pass
   * - release 1.1
     - ``xlt_fault_drop``, ``capture`` alone
     - pass
   * - release 1.0
     - ``xlt_fault_drop``
     - fail, 4 errors (``ID`` and the three below)
   * - release 1.0
     - ``capture``
     - fail, from the ``ID`` read on

On release 1.0 the run fails for both halves of the erratum::

    BENCH FAIL 3096.370 ns xlt_fault_drop: XLT_FAULT after faults on pages that no write uses: register 0x0c reads 0x00000004, expected 0x00000000 under mask 0x0000010f
    BENCH FAIL 3661.370 ns xlt_fault_drop: XLT_FAULT after the fault response and before any drop: register 0x0c reads 0x00000004, expected 0x00000000 under mask 0x00000004
    BENCH FAIL 3836.370 ns xlt_fault_drop: XLT_FAULT after the writes into the faulting page are dropped: register 0x0c reads 0x00000000, expected 0x00000004 under mask 0x0000010f

Sign-off's mutants fell nowhere in the captures, so we also ran the chained
faults run on scratch copies of ``wbe_regs.sv``, each with one change. Every
copy failed:

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
   * - No load in the cycle of a clear (fault and error captures)
     - steps 11 and 12 of both sweeps
   * - Fault capture loads at every event
     - first of two faulting pages of rank 0x31
   * - Error capture loads at every event
     - SLVERR of rank 0x33 ahead of its DECERR
   * - DECERR captured as SLVERR
     - DECERR to a flag
   * - Flag bit of the fault capture stuck at 0
     - flag dropped for its own page
   * - Fault page not cleared by a core reset
     - fault capture at the start of ``capture``, after the core reset
   * - Fault page cleared by a clear of ``XLT_FAULT``
     - fault capture re-armed

The sweeps of the passing capture run print where the outcome changes::

    fault sweep from offset -8: bbbbbbbbbbbaaaaaaaaaaaaa (b: drop before the clear, a: with or after it)
    error sweep from offset -3: bbbbbbbbbbbaaaaaaaaaaaaa (b: retirement before the clear, a: with or after it)

The sign-off build draws another random stream, and there the error sweep
changes one step later. A probe on a scratch copy of the bench counted the
cycles in which the register group saw a ``STATUS`` clear and a set of the
same bit together: 2 in the fault sweep and 2 in the error sweep. Before the
edge was moved from step to step, the error sweep had none, because every
clear fell on the other phase of ``half_clk``.

Mutants and coverage were run with ``signoff run signoff/scad_wbe.toml -j 4
--only mutants,coverage``. Both stay at their figures of release 1.0. The
survivors are the four that ``tb/README.rst`` explains, and the coverage
misses are the same places as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - Lines
     - 99.851% (1,338 of 1,340)
     - 99.853% (1,359 of 1,361)
   * - Branches
     - 97.724% (601 of 615)
     - 97.756% (610 of 624)

Resets in flight and a flag after a data fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more cases run chained, so the bench keeps its twelve runs. They are
part of the patched copy of the sources (``eco/``), like the rest of the
release 1.1 bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``+test=faults+xlt_fault_drop+capture+flag_fault``
     - ``flag_fault``
     - Rank 0x91 has data drops and then a flag drop, and the first data
       drop is kept. Rank 0x92 has ``XLT_FAULT`` cleared between its data
       drops and its flag, and the flag drop is then captured with its flag
       bit and page.
   * - ``+test=core_reset+capture_core_reset``
     - ``capture_core_reset``
     - A core reset after drops that set ``XLT_FAULT`` and before the
       capture is read, and three core resets around write errors (SLVERR
       on B not yet taken, DECERR taken one cycle before the reset, SLVERR
       retired with its rank in progress). Afterwards ``STATUS``, both fault
       registers and ``WRITE_ERROR_INFO`` read 0, and the next events are
       captured. A register read goes up within one core cycle of each
       release and is acknowledged with 0.
   * - ``+test=mgmt_reset+capture_mgmt_reset``
     - ``capture_mgmt_reset``
     - Two management resets in mid-traffic, each abandoning a
       ``FAULT_PAGE_HI`` read, with drops and an error response while the
       reset is held. Held captures keep ranks 0x71 and 0x72, armed ones
       take 0x74's events from inside the reset, and the first
       ``FAULT_PAGE_HI`` read 0.5 ns after each release returns the capture.

Each case failed on a scratch copy of the RTL with one change to the logic
it targets:

.. list-table::
   :header-rows: 1

   * - Change
     - Case
     - First failure
   * - Fault capture not cleared by a core reset
     - ``capture_core_reset``
     - ``FAULT_PAGE_HI, LO read 0x00006103 0x40000001, expected 0x00000000 0x00000000``
   * - Error capture not cleared by a core reset
     - ``capture_core_reset``
     - ``register 0x30 reads 0x00000265, expected 0x00000000``
   * - Tracker error count kept through a core reset
     - ``capture_core_reset``
     - ``WRITE_ERROR after the SLVERR of rank 0x65: STATUS reads 0x00000000``
   * - Fault capture armed by a management reset
     - ``capture_mgmt_reset``
     - ``FAULT_PAGE_HI reads 0x80007303, expected 0x80007103``
   * - Fault capture loads on flag drops as well
     - ``flag_fault``
     - ``FAULT_PAGE_HI, LO read 0x80019103 0x90000000, expected 0x80009103 0x80000001``
   * - No fault event for a flag after a failed data write
     - ``flag_fault``
     - ``STATUS after the flag of rank 0x92: register 0x0c reads 0x00000000, expected 0x00000004``
   * - Read data holds the last answer after a core reset
     - ``capture_core_reset``
     - ``register 0x2c reads 0x00000004 in the first cycle after the core reset``
   * - Core request kept through a management reset
     - ``capture_mgmt_reset``
     - ``no reg_ack for read of 0x2c``

Sign-off's bench check passed all twelve runs of the patched copy, and
mutants and coverage stayed at release 1.1's figures (29 of 30, 17 of 20,
99.853% of lines, 97.756% of branches). The fourteen earlier vector files
are unchanged, and every earlier run gives the same log up to where a new
case starts.

Not checked:

- The same-cycle meeting is seen only by the probe, not by the committed
  run, which can only show that no outcome outside the two allowed ones
  occurs.
- A register access in the first cycle after a core reset completes with
  an access error (``MGMT_STATUS`` reads 1), since the block holds the core
  domain in reset for a few cycles more. The run checks only the
  acknowledge and the data (0), not ``CORE_ACCESS_ERROR``.
- A ``STATUS`` clear abandoned by a management reset. No run has one, and
  a check of it can only require that the clear has taken effect whole or
  not at all.

Grade 1g25
----------

Grade 1g25 runs the locked bench, unchanged, on its own copy
(``build/1g25_src``) with ``core_clk`` at 0.8 ns, which sign-off passes to
every run. The copy differs from release 1.2's only in
``TRACKER_ENTRIES`` (48), which the bench reads from ``CONFIG``. Run 015
gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Grade 1g25 (run 015)
     - Release 1.2 (run 013)
   * - Bench runs
     - 12 of 12 passing
     - 12 of 12 passing
   * - ``test=workload``, cycles a chunk
     - 7.986
     - 7.986
   * - ``test=interleaved``, cycles a chunk
     - 8.844
     - 8.75
   * - Mutants, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.9% / 97.8%
     - 99.9% / 97.8%

With 32 entries the workload measured 8.639 cycles a chunk at 0.8 ns
(run 014), since the host's write responses take 200 ns.

The mutants that survive on the grade's copy are these. Each needs a test
that the locked bench does not have:

- An inverted clock at the clock gate of tracker entry 43's AXI link
  (``wbe_icg.sv``), and at the clock pin of staging macro ``b1_m3``
  (``wbe_sram_256x64.sv``). The bench samples nothing on a falling edge
  of those clocks. A test would need the entry, or that macro's slots,
  written and read back in consecutive cycles.
- A register request from the management side taken while the core
  handshake is still busy (``wbe_regs.sv:196``). A test would issue two
  core register accesses back to back from ``mgmt_clk``.
- Bit 27 of the ``bursts_out`` counter stuck at 0 (``wbe_regs.sv:250``).
  No run writes 2^27 bursts; a test would preset the counter.
- The descriptor clock gate of context 3 held off (``wbe_addrgen.sv:634``).
  A test would run an operation on context 3 whose chunk end depends on a
  newly loaded IOVA and check the addresses of its writes.

Netlist simulation
------------------

The final netlist holds 14,391 scan flops in 16 chains, each running from
``scan_in[i]`` to ``scan_out[i]``. The scan flop (``SDFHx1``) has only an
inverting output, so every flop in a chain inverts the shifted bit, and a
``DLLx1`` lockup latch sits where a chain changes clock tree. We simulate the
netlist that the router writes in two short runs: a scan shift through every
chain and a four-state reset. Both run in four states in the simulator named
in ``tools/``, with the kit's cell models and no delays or timing checks, and
every register starts at X.

The kit has models of its RVT cells only. The LVT and SLVT cells have the
same functions, so renamed copies of the RVT models stand in for them. The
copies are made in ``build/gate/cells`` at every run, together with empty
modules for the fill, decap and tap cells. The macros use the models in
``rtl/models``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Netlist
   * - ``make scan-shift``
     - ``scripts/scan_chains.py``, then ``tb/scan_shift_tb.sv``
     - ``GATE_NETLIST``, by default ``build/pnr_route/11_final.v``
   * - ``make scan-shift-bad``
     - the same on the netlist edited by ``tests/cases/scan_bad_swap.sed``
     - ``GATE_NETLIST``
   * - ``make xsim``
     - ``tb/reset_tb.sv``
     - ``GATE_NETLIST``
   * - ``make xsim-bad``
     - the same on the netlist edited by ``tests/cases/xsim_bad_cpl_valid.sed``
     - ``GATE_NETLIST``

A missing netlist stops every target.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` walks each chain back from ``scan_out[i]``
through buffers, inverters, lockup latches and scan flops until it reaches
``scan_in[i]``. It fails on any other cell, an open input, a loop, a chain
that starts at another ``scan_in`` and a flop in two chains. It gives the
length of each chain and its parity, the number of scan flops and inverters
modulo 2.

``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1, clocks
``core_clk`` at 10 ns and keeps ``mgmt_clk`` low and every reset asserted.
Each chain is given 64 bits:

- 16 bits with a single one in the cycle of the chain's own number, so a
  bit that leaves on another chain's output is seen;
- 16 mixed bits (``1101001001110001``), so a bit that leaves a cycle early or
  late is seen;
- 32 zeros.

From exactly its length in shifts onwards, each ``scan_out`` must give these
64 bits in order, inverted when the parity is odd, and never X or Z. The
bits that leave before them come from the power-on state and are not
checked.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Parity
     - Lockup latches
     - Result
     - Time
   * - ``build/pnr_route/11_final.v``
     - 15 of 955 flops, 1 of 66 (``mgmt_clk``)
     - odd for 955, even for 66
     - 2, in chain 15
     - pass
     - 5 s
   * - ``build/pnr/6_detail_place.v``
     - the same
     - the same
     - 2, in chain 15
     - pass
     - 4 s

The bad netlist swaps the drivers of ``scan_out[1]`` and ``scan_out[2]``.
Both chains have 955 flops, so only the bits that name the chain tell them
apart. The chain list is taken from the good netlist, so that the simulation
and not the chain script has to find the swap. ``make scan-shift-bad`` passes
only when the bench reports chain 1 or 2::

    SCAN FAIL 9560.0 ns: chain 1 of 955 flops: scan_out is 1 after 956 shifts, expected 0
    SCAN FAIL 9560.0 ns: chain 2 of 955 flops: scan_out is 0 after 956 shifts, expected 1

Four-state reset
~~~~~~~~~~~~~~~~

``tb/reset_tb.sv`` runs the netlist in functional mode at 0.8889 ns and
5 ns. It applies the power-on reset of ``doc/interface.rst``: ``div_rst_n``
and ``core_rst_n`` low for 12 core cycles, ``div_rst_n`` released just after
a ``core_clk`` edge, ``core_rst_n`` 8 core cycles later and ``mgmt_rst_n``
at the next ``mgmt_clk`` edge, after four ``mgmt_clk`` cycles in reset. Then
it runs:

- 400 idle core cycles, with every valid and ready input low;
- reads of ``ID`` and ``CONFIG``, after which the neighbours raise their
  ready inputs;
- in revision 3's copy, a read of ``MGMT_STATUS``, which must be ``0x4``
  (``CORE_RESET_SEEN`` set by the power-on resets, no X or Z), a clear of
  bit 2 and a read of ``0x0``;
- one descriptor write, then one rank of one chunk with its translation
  requests, its data and flag writes, their responses and its completion
  record, all checked against the expected values, and a read of
  ``STATUS``.

Every payload input is X while its valid (or ``reg_req``) is low. The
outputs are sampled in the middle of every cycle:

- While ``core_rst_n`` is 0, the eight ready and valid outputs of the core
  family must be 0, and while ``mgmt_rst_n`` is 0, ``reg_ack`` must be 0.
- From 8 core cycles after ``core_rst_n`` rises, ``chk_ready``,
  ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``,
  ``dsc_ready``, ``xlt_req_valid``, ``xlt_rsp_ready`` and ``cpl_valid`` must
  never be X or Z, and neither must ``reg_ack`` once ``mgmt_rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Report
   * - ``build/pnr_route/11_final.v``
     - fail
     - ``axi_wlast`` unknown in 547 core cycles, from 8 to 554 after the
       release. Every other output known in 783 core and 140 ``mgmt_clk``
       cycles. Two writes and one record, as expected.
   * - ``build/pnr/6_detail_place.v``
     - fail
     - the same

``axi_wlast`` is loaded together with ``axi_wdata`` and ``axi_wstrb``, only
when a W beat is loaded, and has no reset, so it keeps its power-on value
until the first beat. AXI leaves ``WLAST`` undefined while ``WVALID`` is
low, and ``doc/interface.rst`` does not say either way. The run will pass
once the register is reset, or once the specification states that
``axi_wlast`` is defined only with ``axi_wvalid`` and the check follows it.
Until then ``make xsim`` fails.

The bad netlist feeds the D input of the register behind ``cpl_valid``
(``u_north.cpl_valid``) from its own output, so neither its reset nor any
load reaches it. ``make xsim-bad`` passes only when ``cpl_valid`` is
reported::

    XSIM cpl_valid unknown in 4645 core cycles, from 9 to 4653 after the release

What was not run
~~~~~~~~~~~~~~~~

- Both runs are at zero delay. Shift timing, hold across the lockup
  latches and skew between the trees are left to static timing in the shift
  mode.
- Capture cycles, test patterns and the switching of ``scan_en`` were not
  simulated.
- The reset run covers one power-on sequence in functional mode. Core and
  management resets in mid-traffic, and test mode, are covered by the RTL
  testbench only.

Release 2.1
-----------

Release 2.1 adds the capture timing mode and changes no RTL, bench or
netlist: its two layouts are release 1.2's and release 2.0's databases.
The benches, mutants and coverage of both shipped RTLs are therefore those
above, run again by CI and by each release 2.1 sign-off. The scan shift and
four-state reset runs of ``make signoff`` and ``make signoff-1g25`` use
the locked benches on the same final netlists as before.

Not simulated: a capture cycle. No test pattern was generated or run, so
the hold and mask rules for a pattern generator in ``doc/integration.rst``
(resets held high through shift, SRAMs as black boxes, the non-scanned
synchronizers as state) rest on the specification and the netlist's
structure, not on a simulation.

Release 3.0
-----------

The compact derivative changes no RTL, bench or vector: it is release
1.2's patched copy (``build/eco_src``), synthesized again to the same
51,074 cells, so its bench, mutants and coverage are release 1.2's, run
again by its sign-off (bench 16 of 16, coverage and mutants passed in its
record and release runs). Its final netlist is its own, so ``make
signoff-compact`` runs the scan shift and four-state reset benches on it
with their bad cases (14,482 scan flops in 16 chains, 64 bits through
each), proves it equal to the RTL (``equiv-final``), and sign-off runs the
gate-level bench on it. CI proves its placed netlist equal to the RTL.

Release 3.2
-----------

Release 3.2 mends two faults in every copy that ships, with tests that
fail on the RTL before the mends (``tb/README.rst``, Release 3.2). Each
configuration runs them through sign-off's bench on RTL and netlists, and
``make GRADE=NAME premend`` runs them on its RTL with the RTL patch taken
back, where each new test fails on its own check and every other run
passes, on all three copies.

- Power-on with ``core_rst_n`` released with ``div_rst_n``: in two states
  from all-ones and random power-up values (the regs and contract runs), and
  in the four-state reset run, which now releases both on one edge and
  requires the valid outputs known 0 from that edge. The old RTL drove
  ``axi_awvalid``, ``axi_wvalid``, ``xlt_req_valid`` and ``cpl_valid`` in 17
  of 24 random power-up states and left them unknown in four states for
  five cycles. From all-zero registers, which sign-off's runs start from
  unless told otherwise, the old RTL passes.
- A freed context's answers (``freed_fault``, ``freed_stale``): the old RTL
  gave the next rank on the context the freed rank's fault in 7 of 10
  timings and sent a stale request again in 5 of 5.
- The new bound on ``u_clocking.divided_ready`` rests on its changing only
  with the divided enables or ``core_rst_n`` at 0; ``make divided-gate``
  asserts that at eight random power-up states, and reports a run that
  holds ``half_open`` open.

The four-state reset run keeps its 8-cycle window for the ready outputs;
the later release of ``core_rst_n`` that it ran before is left to the
two-state runs without ``power_on``, which release ``core_rst_n`` five or
more cycles after ``div_rst_n``.
