Scad-WBE ordering models
========================

The ordering rules of the block are checked in two Murphi models before the
host write RTL is written. ``murphi/wbe_messages.m`` follows the messages
between the reduction engine, the block's units and the AXI slave, the
translation service and the completion consumer. ``murphi/wbe_pipeline.m``
follows the release, host write, tracker and completion path cycle by cycle.
``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with two threads.
The target fails when a model reports an error or a deadlock, or gives no
result within 300 s. It is not part of CI.

Both models use explicit-state search with deadlock taken as a state with no
enabled rule. Each has a ``finished`` rule that is enabled only once every
operation has been completed, so a run that ends early is reported as a
deadlock. Idle table entries are undefined so that equal states compare
equal.

Message model
-------------

Chunks arrive whole, with rank, index and last, under the reorder contract.
Ingress takes a slot and, for the first chunk of a rank, any free context.
Release drains a context's next index once it holds the page's translation
or its fault, and issues the data write straight to the AXI slave with AWID
equal to the rank. The tracker is a queue per ID. A write response marks the
oldest outstanding AXI write of its ID, and the head of each queue retires
when it is marked or was dropped. The completion word is updated at every
retirement. The record goes at the flag's retirement or, when the flag is
suppressed, at the retirement that leaves the rank with nothing outstanding.
The consumer then ends the rank, and the reduction engine may reuse the
rank number.

Translation is kept per context and page: the page of the next chunk, the
page after it and, after the last chunk, the flag page. A lookup hits the
cache or sends a request with a tag. The service answers any request, with a
fault or a page, and the answer stays in flight until the block takes it.
Invalidation clears the cache and the context pages, marks requests stale
and flips a one-bit epoch. It completes when no write of the old epoch is
left in the tracker or a flag register.

Every message is checked against the state that receives it. These are
errors:

- a chunk that finds no free context, or one that is already staged;
- a translation response for a context or page that is not waiting for it;
- a write response with no outstanding AXI write of its ID, or that does not
  belong to the oldest one;
- a completion record for a rank that is not in progress or has chunks still
  to send.

The invariants are:

- each rank's AXI writes go out in index order;
- a flag AW only after every data write of its rank has retired, and never
  after a fault or an error;
- exactly one record per rank, after its last retirement, with count, fault
  and error equal to what the rank saw;
- a write never uses another rank's translation;
- when an invalidation completes, no write, flag, cache entry or context page
  holds a translation that the service gave before it;
- no deadlock, and the staging and tracker bounds hold.

Pipeline model
--------------

One rule firing is one core cycle, with ``half_last`` marking the cycle that
ends at a ``half_clk`` edge. Each stage reads the registers as they were at
the start of the cycle. The tables are the slot table, one context per rank
(next index, outstanding count, failed bit, flag register), the host write
command queue, the tracker as a queue per ID, the retire register, the
completion word per rank and the record queue. The environment chooses each
cycle whether a chunk arrives, whether the next release is a dropped write,
whether a write response (OK or error) comes and whether the consumer takes
a record.

The stages are:

- release, round robin over contexts whose next chunk is staged, one command
  a cycle while the queue has room;
- AW issue on ``half_clk``, the ready flag register first, then the queue
  head, while the tracker has a free entry;
- write response on ``half_clk``, marking the oldest outstanding AXI write of
  its ID;
- retire on ``half_clk``, one a half cycle, lowest rank first, into the
  retire register;
- completion read in the ``half_last`` cycle, and the word written back in
  the next cycle from ``rdata``.

The only stalls are a full queue, a full tracker and the flag waiting for its
rank. There are no bypasses. The model checks the flag and completion rules
of the message model and that the completion macro is never read and written
in the same cycle.

Sizes and results
-----------------

Both models run at the smallest size where two ranks collide on staging, the
tracker and the translation tags, and where one rank number is used twice:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - Ranks in progress (contexts)
     - 8
     - 2
     - 2
   * - Operations
     - unbounded
     - 2 on rank 0, 1 on rank 1
     - 2 on rank 0, 1 on rank 1
   * - Chunks per operation
     - up to 65,536
     - 2
     - 2
   * - Reorder window
     - 8
     - 2
     - 2
   * - Staging slots
     - 64
     - 3
     - 3
   * - Tracker entries
     - 32 to 96
     - 2
     - 2
   * - Translation tags
     - 16
     - 1
     - none
   * - Faults, error responses, invalidations
     - unbounded
     - 1, 1, 1
     - 1, 1, none

The slot count keeps the contract's rule at the reduced size. Two contexts
with a window of 2 leave at most 2 chunks that cannot drain, so 3 slots
always leave the awaited one free.

.. list-table:: Measured runs (two threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``wbe_messages``
     - 8,092,149
     - 34,896,678
     - 99 to 110 s
     - no error
   * - ``wbe_pipeline``
     - 47,067
     - 102,645
     - 3 s
     - no error

Left out
~~~~~~~~

The message model was first written with three chunks on two data pages,
two operations on each rank, two tags, three tracker entries and two
invalidations. That run had not finished after 10 minutes and 92 million
states. With one tag and two entries but two invalidations, it had not
finished after 5 minutes on one thread. The sizes in the table are what
fits. The models do not cover:

- beats, a chunk stalled midway, bank conflicts and the ``chk_ready`` bound;
- page splits and several writes a chunk (each chunk is one write);
- more than one data page, and the window rule itself, which is vacuous at 2
  chunks (the slot bound is still exercised);
- a second invalidation while one is busy (the model holds it pending, but
  the path is unreachable with one invalidation);
- cache capacity and replacement, the set index and fills into a full set;
- descriptor contents, mismatch and context overflow status;
- addresses, W data and strobes, AXI handshakes other than AW and B, the
  North boundary registers and ``quarter_clk``;
- core and management resets;
- translation in the pipeline model, where every page is held.

Broken variants
---------------

Each model was run once on scratch copies with one rule changed, to show
that the checks fire. Every copy failed on the first trace below.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Result
     - States
   * - messages
     - flag issued while one data write is outstanding
     - ``flag before every data response``
     - 70,427
   * - pipeline
     - outstanding count raised at AW issue instead of at release
     - ``flag before every data response``
     - 190
   * - messages
     - 2 staging slots
     - deadlock
     - 231,973
   * - messages
     - write response marks the oldest entry of its ID, dropped or not
     - ``write response retires the wrong write``
     - 30,109
   * - messages
     - freed context leaves its translation requests live
     - ``unexpected translation response``
     - 30,016
   * - messages
     - invalidation leaves outstanding requests live
     - ``cache keeps an invalidated page``
     - 1,216

Counterexamples and decisions
-----------------------------

The last four variants are readings of the specification as written, and
the fixed models contain the choice that we made for each. They and the
other decisions below are rules for the host write, tracker, release and
translation RTL.

Flag overtaking queued data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a context counts its outstanding writes when they reach the tracker, the
last chunk's command can still sit in the host write queue when the count is
zero. The flag register then issues the flag AW ahead of the data. The count
is therefore raised when release hands the command to host write, and
lowered at retirement. The flag also needs the last chunk to be released.
Directed test: ``+test=interleaved`` with ``axi_awready`` held low while a
rank's last chunk is queued behind another rank's writes.

Staging with too few slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

With one slot fewer than the contract's bound, each rank stages its second
chunk and neither first chunk can enter. This confirms the 56-slot argument
at the reduced size. Directed test: ``+test=contract`` with every rank at the
window limit and its lowest index held back.

Write response while a dropped entry is oldest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropped write whose entry is the oldest of its ID has not yet been
answered inside the block when the response of the next write of that ID
arrives. If the response retires the oldest entry of the ID, it takes the
dropped one, and the real write's entry waits for a response that never
comes. In the trace, chunk 0 faults, an invalidation clears the fault, chunk
1 is translated and written, and its response arrives first. Because
``axi_bready`` is always high, the response cannot wait either. Decision: a
response marks the oldest entry of its ID that was sent on AW and is not yet
marked. Entries retire in issue order per ID, each when it is marked or was
dropped. Directed test: ``+test=faults`` with a fault on chunk 0, an
invalidation, then the shortest write-response latency.

Translation response for a freed context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context looks up the page after its current one, and the rank's length
is not known in advance, so a rank can end with a lookup of a page past its
buffer still outstanding. The context is freed and can be taken by another
rank, which would then receive the old rank's page. Decision: freeing a
context marks its outstanding requests orphaned. Their responses are
discarded and not sent again, and the tag is reused only after the response.
A fault on such a page drops no write, so it sets neither the record's fault
bit nor ``STATUS.XLT_FAULT``. Directed test: ``+test=xlate`` with a rank
ending at a page boundary, a slow or faulting response for the next page and
another rank reusing the context before it returns.

Invalidation with requests outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without stale marking, an answer given before the invalidation fills the
cache after it. The model confirms the specification's rule and also covers
an answer that is already on ``xlt_rsp`` when the invalidation starts. A stale
request keeps its tag and is sent again with it. Directed test:
``+test=xlate``, invalidate between ``xlt_req`` and ``xlt_rsp``.

Other decisions
~~~~~~~~~~~~~~~

- A context is freed when completion counting makes its record, not when the
  record is transferred on ``cpl_*``. The reduction engine may send the next
  rank of that number in the cycle after the transfer, and a context still
  marked busy then would take its chunks.
- The flag is suppressed by the context's own failed bit, set at the
  retirement of a dropped write or an error response. It is not taken from
  the completion word, which is written one cycle later.
- With the flag suppressed, the record goes at the retirement that leaves
  the rank with nothing outstanding once its last chunk is released.
- A fault on the flag's page makes a dropped flag. It takes a tracker entry,
  retires inside the block and sends the record with the fault bit.
- An error response to the flag sets the record's error bit.
- Invalidation clears faults held by contexts as well as pages.
- At the AW port, a ready flag register goes ahead of the command queue.
- The tracker retires at most one entry a ``half_clk`` cycle. The
  completion unit reads the word in the ``half_last`` cycle and writes it
  back from ``rdata`` in the next cycle, so the single-port macro is never
  read and written in one cycle.
- With a one-bit epoch, a second ``CONTROL.INVALIDATE`` write while
  ``STATUS.INVALIDATE_BUSY`` is 1 cannot start at once. Writes from before
  both invalidations would share the epoch of new writes, and the second
  invalidation could complete while they are outstanding. The write is held
  and starts when the first invalidation completes, and ``INVALIDATE_BUSY``
  stays 1 until then. This follows from the design but was not checked at
  the model's size.
