Scad-WBE interface
==================

This is what the neighbours of ``scad_wbe`` see at its ports and registers.
Everything a testbench needs to predict the block's outputs is given here.
Where two requests can meet on one address or resource, the outcome is
stated, or it is stated that the order is free.

Conventions
-----------

- Every valid/ready port transfers on a rising edge of its clock when both
  valid and ready are 1. A valid, once raised, stays high with its payload
  unchanged until the transfer.
- Bytes are little endian. Byte ``i`` of a bus sits on bits ``[8i+7:8i]``.
- ``E`` is the element size of a descriptor in bytes, ``P`` is a 4 KB page
  number (an address shifted right by 12).
- A *rank* is in progress from the first accepted beat of its first chunk
  until its completion record has been transferred on ``cpl_*``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.125 GHz (888.889 ps). Reference for everything else.
   * - ``mgmt_clk``
     - in
     - 200 MHz, asynchronous to ``core_clk``.
   * - ``div_rst_n``
     - in
     - Divider reset, active low, synchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released
       synchronously to ``core_clk`` inside the block.
   * - ``mgmt_rst_n``
     - in
     - Management reset, active low. Asserted asynchronously, released
       synchronously to ``mgmt_clk`` inside the block.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 in scan shift and capture.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional operation and in scan capture,
       1 in scan shift.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. 0 in the RTL; driven by the chains after scan
       insertion.

``half_clk`` (2:1) and ``quarter_clk`` (4:1) are divided from ``core_clk``
inside the block and are not ports. The neighbours divide their own copies
from the same root, so the divider phase is part of this interface:

- While ``div_rst_n`` is sampled 0 at a ``core_clk`` edge, both divided
  clocks are held low.
- Let edge 0 be the first ``core_clk`` rising edge at which ``div_rst_n`` is
  sampled 1. ``half_clk`` rises at edges 0, 2, 4 and so on, and
  ``quarter_clk`` rises at edges 0, 4, 8 and so on. Every ``quarter_clk``
  rising edge is therefore also a ``half_clk`` and a ``core_clk`` rising
  edge.
- ``core_rst_n`` and ``mgmt_rst_n`` never stop or restart the dividers.
- Outputs of the East port change only just after a ``half_clk`` rising
  edge, and outputs of the North ports only just after a ``quarter_clk``
  rising edge, counted from edge 0 as above.

In test mode (``test_mode`` = 1) the dividers are bypassed and ``core_clk``
clocks every register, the management registers included. The counters
``BURSTS_OUT`` and ``COMPLETIONS`` count divided-clock events and are not
defined in test mode.

Reset behaviour
---------------

``core_rst_n`` resets the core, half and quarter domains. It is also the
interface reset of the West, East and North neighbours, which are reset
together with the block.

- While ``core_rst_n`` is 0, ``chk_ready``, ``axi_awvalid``, ``axi_wvalid``,
  ``axi_bready``, ``dsc_ready``, ``xlt_req_valid``, ``xlt_rsp_ready`` and
  ``cpl_valid`` are 0. They fall as soon as ``core_rst_n`` falls, without a
  clock edge.
- A core reset drops every staged chunk, every rank context, every
  outstanding write and every outstanding translation request. Ranks in
  progress produce no completion record.
- The translation cache and the completion counts are emptied. The 128
  descriptors are kept.
- The counters, sticky bits and captures of the core register group are
  cleared, the captured fields included.
- A request that arrives on any port in the first ``core_clk`` cycle after
  ``core_rst_n`` rises is handled normally: the port's ready may be low for a
  few cycles, but the transfer completes once ready is 1. On the register
  port, such a request for a core register can meet the cycles in which the
  block still holds the core domain in reset, and then completes with an
  error as described under the register map.

``core_rst_n`` is held low for at least 8 ``core_clk`` cycles, so that the
port enable of every divided domain sees it at one of its own edges. The block
holds its functional reset until a ``quarter_clk`` edge has passed with it
applied, so every domain sees even the shortest pulse, and releases it up to
8 ``core_clk`` cycles after ``core_rst_n`` rises.

``mgmt_rst_n`` resets the register port only. It is held low for at least 2
``mgmt_clk`` cycles.

- While it is 0, ``reg_ack`` is 0.
- A register handshake in flight is abandoned. The neighbour abandons it
  too, since it shares this reset. An abandoned write may or may not have
  taken effect.
- The datapath keeps running. A pending invalidation request that has
  already reached the core domain completes.
- The management sticky bits are cleared, except
  ``MGMT_STATUS.CORE_RESET_SEEN``, which it sets (revision 3, see `Core reset
  seen`_). The core registers, the captures included, keep their values.

``div_rst_n`` is driven low at power-on, for at least 8 ``core_clk`` cycles,
while ``core_rst_n`` is also low. The block is not used while ``div_rst_n``
is 0.

West: chunk input (``core_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``chk_valid``
     - in
     - Beat valid.
   * - ``chk_ready``
     - out
     - Beat accepted when high. Driven by a register.
   * - ``chk_data[255:0]``
     - in
     - 32 bytes of the chunk.
   * - ``chk_tag[47:0]``
     - in
     - Chunk tag, equal on all eight beats of a chunk.

A chunk is 256 bytes, sent as eight beats in order. Beat ``b`` carries chunk
bytes ``32b`` to ``32b+31``. The eight beats of a chunk are sent one after
another, with idle cycles allowed between them, and are never interleaved
with another chunk's beats.

.. list-table:: Chunk tag
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - rank
     - Rank number. Also the AXI ID of the rank's writes.
   * - ``[14:8]``
     - descriptor
     - Index of the descriptor that the rank uses.
   * - ``[30:15]``
     - index
     - Chunk index within the rank, from 0.
   * - ``[31]``
     - last
     - Set on the rank's last chunk (the one with the highest index).
   * - ``[47:32]``
     - reserved
     - Sent as 0 and ignored.

Staging has 64 chunk slots. A slot is taken at the first beat of a chunk and
freed when the release unit has read the chunk's last run, which is before
that run's data appears on ``axi_w*``. A chunk can be released only
when the rank's translation for it is held, so while no ``xlt_rsp`` is
returned, no slot of a rank that waits for one is freed.

``chk_ready`` falls no later than 4 ``core_clk`` cycles after the beat that
takes the last free slot (it is 0 at the fourth ``core_clk`` edge after that
beat at the latest), unless a slot has been freed in the meantime. It
may fall in the middle of a chunk, and that chunk then continues once a slot
has been freed. It is high again no later than 4 cycles after a slot is
freed.

Reorder contract
~~~~~~~~~~~~~~~~

The reduction engine must keep these rules. The block does not check all of
them. The testbench's sender obeys them and asserts them at the port.

1. At most 8 ranks are in progress at any time.
2. Within a rank, no chunk is sent whose index is 8 or more above the lowest
   index of that rank that has not yet been sent completely.
3. Every index from 0 to the last one is sent exactly once, and the last
   chunk carries ``last``.
4. A rank number is not used for a new rank while the previous rank with
   that number is in progress.
5. All chunks of a rank carry the same descriptor index, and that descriptor
   is not written while the rank is in progress.

Rules 1 and 2 bound the chunks that cannot be released yet to 56 slots (7
per rank), so the slot that each rank waits for can always be taken.

When a chunk's descriptor index differs from the one that the rank's first
chunk carried, the block sets ``STATUS.DESC_MISMATCH`` and uses the first
chunk's descriptor. When a chunk of a new rank finds all 8 contexts in use,
the block sets ``STATUS.CONTEXT_OVERFLOW`` and holds ``chk_ready`` low until
a context is free. Neither case occurs under the contract.

Descriptor
~~~~~~~~~~

.. list-table:: Descriptor (128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[45:0]``
     - base
     - IOVA of chunk 0, element 0, in bytes.
   * - ``[88:46]``
     - flag
     - Bits ``[45:3]`` of the flag's IOVA. The flag is 8 bytes, aligned.
   * - ``[108:89]``
     - stride
     - Distance in bytes between the starts of consecutive elements.
   * - ``[111:109]``
     - size
     - Element size code ``s``; ``E = 4 << s``, for ``s`` from 0 to 6.
   * - ``[127:112]``
     - value
     - Flag value.

Software keeps these rules: ``size`` is at most 6; ``stride`` is at least
``E``; ``base`` and ``stride`` are multiples of ``min(E, 64)``; when
``stride`` equals ``E`` (unit stride), ``base`` is a multiple of 64.

Element ``k`` of chunk ``c`` (``k`` from 0 to ``256/E - 1``) holds chunk
bytes ``kE`` to ``kE + E - 1`` and goes to IOVA ``base + (c * 256/E + k) *
stride``.

East: AXI4 write master (``half_clk``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - Write address handshake.
   * - ``axi_awid[7:0]``
     - out
     - The rank.
   * - ``axi_awaddr[47:0]``
     - out
     - Host byte address of the first byte written.
   * - ``axi_awlen[7:0]``
     - out
     - Beats minus one, 0 to 3.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - Write data handshake.
   * - ``axi_wdata[511:0]``
     - out
     - 64 bytes.
   * - ``axi_wstrb[63:0]``
     - out
     - Byte strobes.
   * - ``axi_wlast``
     - out
     - Last beat of a burst.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - Write response handshake.
   * - ``axi_bid[7:0]``
     - in
     - The rank of the response.
   * - ``axi_bresp[1:0]``
     - in
     - 0 and 1 succeed; 2 (SLVERR) and 3 (DECERR) are errors.

AWSIZE is 64 bytes and AWBURST is INCR for every burst; they are tied at
integration. W beats follow the order of their bursts' AW transfers, and a
burst's W beats may be presented before, with or after its AW. ``axi_bready``
is high whenever the block is out of reset.

Bursts
~~~~~~

The elements of a chunk are written in element order. The IOVA of each write
is translated page by page (see Translation), and a write never crosses a
4 KB page.

- **Unit stride.** A chunk is one run of 256 bytes at a 64-byte aligned
  IOVA. It is one burst of four full beats, or two bursts split at the page
  boundary when it crosses one.
- **Elements of 64 bytes or more, other strides.** Each element is one burst
  of ``E/64`` full beats, or two bursts when it crosses a page.
- **Elements under 64 bytes, other strides.** Each element is one burst of
  one beat at the element's address.

In a full beat, ``axi_wstrb`` is all ones and lane ``l`` carries the byte
for address ``(awaddr & ~63) + 64j + l`` of beat ``j``. In the beat of an
element under 64 bytes, ``axi_wstrb`` is set for lanes ``a % 64`` to
``a % 64 + E - 1`` (``a`` being ``awaddr``) and every lane ``l`` carries
element byte ``l % E``, so the element appears in every aligned position.

Flag
~~~~

After every data write of a rank has received its response, the block writes
the flag: one beat at the flag's translated address with ``axi_awid`` equal to
the rank, strobes set for the 8 lanes from ``a % 64``, and the 64-bit word
``{48'b0, value}`` in every 8-byte lane.

If any data write of the rank was dropped for a translation fault, or
received an error response, no flag write is sent. The completion record
reports the error instead, so a host that polls the flag never sees a rank as
done whose data is incomplete. A fault on the flag's own page also suppresses
the flag write: the flag then takes a tracker entry, and the record is sent
at its retirement with the fault bit set. An error response to the flag
sets the record's write error bit. The flag page is translated even when the flag
will be suppressed, so a fault on it still sets the fault bit.

A flag whose own page faulted is dropped when it takes its tracker entry.
That is a fault event (see Fault and error captures), and the block keeps the
flag's IOVA page from the fault response until then. At the ports the drop
comes after the responses of all the rank's data writes on B and before the
rank's completion record is transferred on ``cpl_*``. A flag that is
suppressed only because other writes of the rank were dropped or failed is
not a fault event, and neither sets ``STATUS.XLT_FAULT`` nor is captured.

Ordering
~~~~~~~~

- The writes of one rank appear on AW in chunk index order and, within a
  chunk, in element order. Writes of different ranks may interleave in any
  order.
- A rank's flag write is issued after the response of each of its data
  writes, and its completion record is sent after the flag's response.
- Responses that share an ID return in order, as AXI requires. A write
  response marks the oldest write of its ID that was sent on AW and is not
  yet marked. The tracker entries of one ID retire in issue order, each when
  it is marked or, for a dropped write, when it is the oldest entry of its
  ID.
- At most ``TRACKER_ENTRIES`` writes are outstanding, counting dropped
  writes and flags (see Tracker).

North: descriptors, translation and completion (``quarter_clk``)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - Descriptor write handshake.
   * - ``dsc_index[6:0]``
     - in
     - Descriptor number, 0 to 127.
   * - ``dsc_data[127:0]``
     - in
     - Descriptor, as in the table above.
   * - ``xlt_req_valid``, ``xlt_req_ready``
     - out, in
     - Translation request.
   * - ``xlt_req_data[63:0]``
     - out
     - ``[33:0]`` IOVA page, ``[37:34]`` tag, ``[63:38]`` 0.
   * - ``xlt_rsp_valid``, ``xlt_rsp_ready``
     - in, out
     - Translation response.
   * - ``xlt_rsp_data[63:0]``
     - in
     - ``[35:0]`` host page, ``[39:36]`` tag, ``[40]`` fault, ``[63:41]``
       ignored.
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - Completion record.
   * - ``cpl_data[63:0]``
     - out
     - Completion record, below.

A descriptor write takes effect for ranks whose first chunk arrives at
least 8 ``core_clk`` cycles (two ``quarter_clk`` periods) after its
``dsc`` transfer. A rank whose first chunk arrives sooner uses the old or
the new value, whole. Writing a descriptor that a rank in progress uses
breaks contract rule 5, and that rank may then use either value.
Descriptors survive a core reset.

The translation service returns exactly one response for each request, with
the request's tag. Responses may return in any order. At most 16 requests
are outstanding, each with its own tag. A response with ``fault`` set means
that the page has no mapping.

.. list-table:: Completion record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - rank
     - The rank.
   * - ``[14:8]``
     - descriptor
     - Its descriptor index.
   * - ``[31:15]``
     - chunks
     - Number of chunks written, the last index plus one.
   * - ``[32]``
     - fault
     - A write of the rank, data or flag, was dropped for a translation
       fault.
   * - ``[33]``
     - write error
     - A write of the rank received SLVERR or DECERR.
   * - ``[63:34]``
     - reserved
     - 0.

A rank's record is sent after its last response. The order of the records
of different ranks is free: while ``cpl_ready`` is held low, retirements
that wait are taken round robin over the contexts.

Translation
-----------

The block caches translations in 64 sets of 4 ways. The set of IOVA page
``P`` is the XOR of its six-bit groups, ``P[5:0] ^ P[11:6] ^ ... ^
P[33:30]``, so buffers aligned to large powers of two spread over the sets.
Each rank's context holds its current and its next host page. It looks a page
up once, when it enters the page, and looks up the following page at the same
time. A look-ahead that has not been made when the context moves to a page
other than the following one, or reaches its flag, is not made and not
counted. A miss sends a request and stalls only its own context. A lookup that
hits costs no request. After the rank's last chunk has been released, the
flag page is looked up too, unless it is one of the two pages that the
context holds. Misses of two contexts on one page are not merged, so the
number of requests (``XLT_MISSES``) is the number of such lookups that
miss. A fill takes an invalid way of its set when there is one,
and otherwise the pseudo-LRU way. A fill never disturbs the other three ways
of its set.

A chunk is drained one run at a time, a run being the part of an element, or
of a unit-stride chunk, that lies in one page. A run is released only while
its page's translation is held, and a context that waits for a translation
keeps its position within the chunk while other contexts go on.

A fault response is kept as the page's translation for that rank only: every
write of the rank into that page is dropped, takes a tracker entry and
completes with an error in order with the rank's other writes. Faults are not
cached. A context that is freed discards the responses to its outstanding
requests and sends them no more. A valid response to such a request still
fills the cache. A request of a freed context that is still waiting to be
sent may be sent, and its response is discarded too.

``STATUS.XLT_FAULT`` is set by the drop of a write for a fault on its own
page, never by the fault response itself. A fault on a page that no write of
the rank uses (a look-ahead page, for example) is therefore not reported. A
data write is dropped when it takes its tracker entry, in the same issue
order as the writes that go out on AW. At the ports this drop happens:

- after the ``xlt_rsp`` transfer that carries the fault, and after the first
  beat of the chunk that holds the write has been accepted at West;
- before the rank's completion record is transferred on ``cpl_*``.

A ``STATUS`` clear that is done between the fault response and the drop is
therefore followed by ``XLT_FAULT`` being set again at the drop.

Invalidation (``CONTROL.INVALIDATE``):

- clears every valid bit of the cache and the pages held by every context;
- marks every outstanding request stale, so that its response is discarded
  and the request is sent again (a stale request keeps its tag);
- clears the faults held by contexts;
- is reported complete (``STATUS.INVALIDATE_BUSY`` falls) only after every
  write translated before the invalidation has received its response.

After that, no write uses a translation that was held before the
invalidation.

Tracker
-------

Every write, data or flag, takes one of ``TRACKER_ENTRIES`` tracker entries
when it is issued, dropped writes included, and frees it at its response.
``TRACKER_ENTRIES`` is a parameter of ``scad_wbe`` and reads back in
``CONFIG``. The workload figure assumes the write-response and translation
latencies of the plan.

South: register port (``mgmt_clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, held high until ``reg_ack`` rises.
   * - ``reg_ack``
     - out
     - Acknowledge. ``reg_rdata`` is valid while it is high.
   * - ``reg_write``
     - in
     - 1 for a write.
   * - ``reg_addr[15:0]``
     - in
     - Byte address; bits ``[1:0]`` are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data.

The handshake has four phases. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them stable
until ``reg_ack`` rises. The block raises
``reg_ack`` when the access is done, the host lowers ``reg_req`` and the
block lowers ``reg_ack``. The host raises the next request only after
``reg_ack`` has fallen. All four signals are synchronous to ``mgmt_clk``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Description
   * - ``0x00``
     - ``ID``
     - RO
     - mgmt
     - ``0x57424503``. Bits ``[7:0]`` are the revision. Revision 2 and
       later have the captures at ``0x28`` to ``0x30``; revision 3 and later
       have ``MGMT_STATUS.CORE_RESET_SEEN``. Revision 2 reads
       ``0x57424502``.
   * - ``0x04``
     - ``CONFIG``
     - RO
     - mgmt
     - ``[7:0]`` ``TRACKER_ENTRIES``, ``[15:8]`` contexts (8),
       ``[23:16]`` staging slots (64).
   * - ``0x08``
     - ``CONTROL``
     - RW
     - core
     - ``[0]`` INVALIDATE: writing 1 starts an invalidation. Reads as 0.
       A 1 written while ``INVALIDATE_BUSY`` is set starts the next
       invalidation when the current one completes, and
       ``INVALIDATE_BUSY`` stays set until then.
   * - ``0x0C``
     - ``STATUS``
     - RO, W1C
     - core
     - ``[0]`` DESC_MISMATCH, ``[1]`` CONTEXT_OVERFLOW, ``[2]`` XLT_FAULT,
       ``[3]`` WRITE_ERROR (sticky, write 1 to clear); ``[8]``
       INVALIDATE_BUSY (read only).
   * - ``0x10``
     - ``CHUNKS_IN``
     - RO
     - core
     - Chunks accepted at West (all eight beats), modulo 2\ :sup:`32`.
   * - ``0x14``
     - ``BURSTS_OUT``
     - RO
     - core
     - AW transfers, flags included.
   * - ``0x18``
     - ``COMPLETIONS``
     - RO
     - core
     - Completion records transferred.
   * - ``0x1C``
     - ``XLT_LOOKUPS``
     - RO
     - core
     - Translation cache lookups.
   * - ``0x20``
     - ``XLT_MISSES``
     - RO
     - core
     - Translation requests, repeats after an invalidation included,
       counted when queued for the North port, up to three ahead of their
       ``xlt_req`` transfers.
   * - ``0x24``
     - ``MGMT_STATUS``
     - RO, W1C
     - mgmt
     - ``[0]`` CORE_ACCESS_ERROR (sticky, write 1 to clear); ``[1]``
       CORE_IN_RESET (read only); ``[2]`` CORE_RESET_SEEN (sticky, write 1
       to clear, set by a reset of either domain; revision 3, below).
   * - ``0x28``
     - ``FAULT_PAGE_LO``
     - RO
     - core
     - Bits ``[31:0]`` of the captured IOVA page (below).
   * - ``0x2C``
     - ``FAULT_PAGE_HI``
     - RO
     - core
     - The rest of the fault capture (below).
   * - ``0x30``
     - ``WRITE_ERROR_INFO``
     - RO
     - core
     - The write error capture (below).

Reads of unmapped addresses return 0 and writes to them are ignored; both
are acknowledged. Bits that a register does not list read 0, and writes to
them are ignored.

An access to a core register while the core domain is in reset completes
with an error: it is acknowledged, a read returns 0, a write has no effect,
and ``MGMT_STATUS.CORE_ACCESS_ERROR`` is set. When ``core_rst_n`` falls
during such an access, the access either takes effect before the reset (and
the reset then clears what it wrote) or completes with an error; which one
is free, and the acknowledge always comes.

When a register write to ``STATUS`` clears a bit in the same cycle as the
datapath sets it, the bit stays set. Counters and sticky bits are written by
the datapath and read through the handshake, so a read returns a value that
the register held at some time during the access. ``CHUNKS_IN``,
``BURSTS_OUT`` and ``COMPLETIONS`` count a transfer at most 8 ``core_clk``
cycles after it.

Core reset seen
~~~~~~~~~~~~~~~

``MGMT_STATUS.CORE_IN_RESET`` is a level. A core reset that starts and ends
between two register reads leaves it 0 at both, although the reset dropped
every rank in progress and cleared the translation cache, the counters, the
sticky bits and the captures. Revision 3 adds ``MGMT_STATUS[2]``,
``CORE_RESET_SEEN``, so that software polling the block can tell that it must
abort those ranks and set the block up again.

- The bit is in the management domain. In every ``mgmt_clk`` cycle in which
  the management side sees the core domain in reset, that is in which
  ``CORE_IN_RESET`` reads 1, the bit is set at the next ``mgmt_clk`` edge.
  It reads 1 for the whole reset and stays 1 after it.
- Writing 1 to ``MGMT_STATUS[2]`` clears it, in the ``mgmt_clk`` cycle in
  which the block takes the write. A set in the same cycle wins, as for
  ``STATUS``: a write that clears the bit while ``CORE_IN_RESET`` reads 1
  has no effect. Software clears it once ``CORE_IN_RESET`` reads 0. Writing
  0 leaves it as it is. The write is a management access: it is
  acknowledged whether or not the core is in reset, and does not set
  ``CORE_ACCESS_ERROR``.
- A management reset sets it too. The two resets are released in either
  order, so, whichever is released last, the bit reads 1 after any reset of
  either domain, power-on included, until software clears it after the
  reset has ended.
- Timing. The management side sees the core domain in reset through two
  two-flop synchronizers on ``mgmt_clk``: one of ``core_rst_n`` itself and
  one of the core domain's run flag, which falls within 4 ``core_clk``
  cycles of ``core_rst_n`` and rises up to 9 ``core_clk`` cycles after it.
  ``CORE_IN_RESET`` reads 1 within 3 ``mgmt_clk`` cycles of ``core_rst_n``
  falling and the bit follows one cycle later; ``CORE_IN_RESET`` reads 0
  again within 3 ``mgmt_clk`` cycles of the run flag rising.
- Shortest reset caught. The block must catch every core reset that this
  interface allows: ``core_rst_n`` low for 8 ``core_clk`` cycles
  (7.1 ns), which is longer than a ``mgmt_clk`` period (5 ns) by 2.1 ns, so
  at least one ``mgmt_clk`` edge samples the pin low with that margin, and
  the run flag stays low longer still.
- A reset shorter than one ``mgmt_clk`` period is shorter than those 8
  cycles and outside this interface. The core domain still resets if a
  ``core_clk`` edge samples the pin low, since its run flag holds the reset
  until a ``quarter_clk`` edge has passed, but the run flag may then be low
  for as little as 3 ``core_clk`` cycles (2.7 ns) and both synchronizers can
  miss it. The bit is not defined for such a pulse: it may read 0 or 1
  afterwards. Either way, the register port keeps working, and the next
  reset of 8 cycles or more sets the bit.
- A register access in flight. A read of ``MGMT_STATUS`` returns the bit as
  it was in the cycle in which the block took the request; a set later in
  the same access shows at the next read. A write of 1 that the block takes
  in the cycle of a set, or while ``CORE_IN_RESET`` reads 1, leaves the bit
  set. A core register access that meets the reset completes with an error,
  as above, and the bit is set as for any reset.
- A management reset during a core reset. Both set the bit. After both have
  ended it reads 1, and a write of 1 then clears it.
- In revision 2, ``MGMT_STATUS[2]`` reads 0 and writes to it are ignored.

Fault and error captures
~~~~~~~~~~~~~~~~~~~~~~~~

The sticky bits say that a rank lost writes. Two captures say which write:
the fault capture holds the first fault event since ``STATUS.XLT_FAULT`` was
last clear, and the write error capture holds the first write whose
retirement set ``STATUS.WRITE_ERROR`` since that bit was last clear. Bits
not listed read 0.

.. list-table:: ``FAULT_PAGE_HI`` (0x2C)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - page
     - Bits ``[33:32]`` of the captured IOVA page.
   * - ``[15:8]``
     - rank
     - Rank of the dropped write.
   * - ``[16]``
     - flag
     - 1 when the dropped write was the rank's flag.
   * - ``[31]``
     - VALID
     - A fault event has been captured since ``STATUS.XLT_FAULT`` was last
       clear.

.. list-table:: ``WRITE_ERROR_INFO`` (0x30)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - rank
     - Rank of the write.
   * - ``[9:8]``
     - response
     - Its ``axi_bresp``: 2 (SLVERR) or 3 (DECERR).
   * - ``[16]``
     - flag
     - 1 when the write was the rank's flag.
   * - ``[31]``
     - VALID
     - A write error has been captured since ``STATUS.WRITE_ERROR`` was
       last clear.

A fault event is the drop of a data write or a flag for a fault on its own
page, at the point given under Translation (data) and Flag. The captured page
is the IOVA page of that write, ``P``, or bits ``[45:12]`` of the flag's
IOVA for a flag. A write error event is the retirement of a write, data or
flag, that received SLVERR or DECERR. A write retires once its response has
arrived and every older write of its rank has retired, so within a rank the
first error retired is the first error response of that rank on B. Every
retirement comes before the rank's completion record. While ``cpl_ready``
holds a record back, the retirements of every rank can wait.

The captures follow these rules:

- An event sets its ``STATUS`` bit. When VALID is 0 the capture also takes
  the event's fields and VALID becomes 1. When VALID is 1 the capture is
  unchanged.
- VALID always reads equal to its ``STATUS`` bit (``XLT_FAULT`` for the
  fault capture, ``WRITE_ERROR`` for the write error capture).
- Writing 1 to the ``STATUS`` bit sets VALID to 0 and arms the capture
  again. The page, rank, flag and response fields keep their values until
  the next capture.
- When the clear and a new event fall in one cycle, the ``STATUS`` bit stays
  set and the capture takes the new event, with VALID 1.
- Fault events are issued one at a time, in the order in which writes take
  their tracker entries, so a data drop and a flag drop never fall in one
  cycle. Write error events retire one at a time as well.
- The order of the events of different ranks follows the free order of
  their writes (see Ordering). When two ranks have events that the ports do
  not order, either one may be captured, but the capture always holds all
  fields of one event. Within a rank the first event in issue order is
  captured.
- ``core_rst_n`` clears both captures, every field included. ``mgmt_rst_n``
  leaves them as they are.
