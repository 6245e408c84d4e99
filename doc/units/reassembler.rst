Reassembler
===========

The reassembler takes tunnel fragments from the partition's down-link, rebuilds each
frame in the payload memories and hands complete frames to the CAN XL controllers and the
LIN commanders. Fragments may arrive in any order and more than once. Every fragment taken
off the link is either stored or dropped, and every drop is reported by cause.

The unit is ``reassembler`` with the submodules ``reassembler_context`` (context pipeline,
age scanner), ``reassembler_page_table``, ``reassembler_payload`` (row assembly and
readout), ``reassembler_transmit`` (transmit queues and heads) and ``reassembler_lin``.
The memory wrappers ``u_ctx_ram`` (sram_128x64), ``u_pay_ram0`` and ``u_pay_ram1``
(sram_256x128) are instances of ``reassembler`` itself.

Data flow
---------

A fragment is a header word, the two field words F0 and F1 for fragment 0 only, and its
payload words. The framer in ``reassembler`` marks the header by the previous word's
``in_last`` and registers it. In the next cycle the context pipeline reads the context of
the header's slot, and two cycles later it decides what happens to the fragment: a new
frame is opened, the fragment is added to its frame, or the fragment is dropped. A
fragment that needs a page takes one at the same time. The fragment's other words pass a
three-cycle delay line, so they reach the row assembler in the cycle in which the decision
of their fragment becomes visible. The assembler collects four words into a 128-bit row
and writes the row in the following cycle into the fragment's page, or writes F0 and F1
into the frame's reserved row.

When the last row of the fragment that completes a frame has been written, the frame is
queued for its bus. The transmit side takes the next queued frame of an idle bus, reads
its length from the context and its fields from the reserved row, and raises
``can_tx_request``. The controller then reads payload words by index. After
``can_tx_done`` the frame's pages are freed and its context is closed.

Ports
-----

All ports are on ``clk``. Outputs named ``*_pulse`` or ``*_valid`` are high for one cycle.
The per-bus CAN and LIN ports are packed arrays indexed by the bus within its kind.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous active-low reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the unit's clock gates
   * - ``in_data``
     - in
     - 32
     - down-link word
   * - ``in_last``
     - in
     - 1
     - last word of a fragment
   * - ``in_valid``
     - in
     - 1
     - word offered; must come from a register
   * - ``in_ready``
     - out
     - 1
     - word taken when ``in_valid`` is also 1
   * - ``age_limit``
     - in
     - 16
     - age limit in ticks of 1,024 cycles, 0 disables age eviction
   * - ``page_quota``
     - in
     - 24
     - page quota of CAN bus n in bits ``6n+5:6n``
   * - ``can_tx_request``
     - out
     - 4
     - frame ready for controller n, fields below valid while 1
   * - ``can_tx_format``
     - out
     - 4 x 2
     - 0 classical, 1 FD, 2 XL
   * - ``can_tx_id``
     - out
     - 4 x 29
     - identifier (priority identifier in bits 10:0 for XL)
   * - ``can_tx_ide``, ``can_tx_rtr``, ``can_tx_brs``, ``can_tx_esi``
     - out
     - 4 each
     - classical and FD flags, 0 for XL
   * - ``can_tx_sdt``, ``can_tx_vcid``
     - out
     - 4 x 8 each
     - XL SDU type and virtual CAN ID, 0 otherwise
   * - ``can_tx_sec``
     - out
     - 4
     - XL SEC bit
   * - ``can_tx_af``
     - out
     - 4 x 32
     - XL acceptance field
   * - ``can_tx_length``
     - out
     - 4 x 12
     - payload bytes, 0 to 2,048
   * - ``can_tx_word_request``
     - in
     - 4
     - controller n asks for a payload word, held until ``can_tx_word_valid``
   * - ``can_tx_word_index``
     - in
     - 4 x 9
     - payload word index
   * - ``can_tx_word_valid``
     - out
     - 4
     - ``can_tx_word`` holds the word asked for by controller n
   * - ``can_tx_word``
     - out
     - 32
     - payload word, shared by the four controllers
   * - ``can_tx_done``
     - in
     - 4
     - frame sent successfully
   * - ``can_bus_off``
     - in
     - 4
     - controller n is bus-off
   * - ``lin_tx_request``
     - out
     - 2
     - frame ready for LIN commander m, fields below valid while 1
   * - ``lin_tx_id``
     - out
     - 2 x 6
     - frame identifier
   * - ``lin_tx_enhanced``
     - out
     - 2
     - enhanced checksum
   * - ``lin_tx_length``
     - out
     - 2 x 4
     - data bytes, 0 to 8
   * - ``lin_tx_data``
     - out
     - 2 x 64
     - data, byte 0 in bits 7:0, bytes past the length are 0
   * - ``lin_tx_done``
     - in
     - 2
     - frame sent
   * - ``event_pulse``
     - out
     - 17
     - one bit per counted event, see below

The parameter ``AGE_TICK_LOG2`` (default 10) sets the tick of the age time base. The
partition uses the default.

Events
------

Every fragment taken off the link raises exactly one of bits 0 to 9, so the sum of their
counts equals the fragments received. Bits 10 to 16 count frames. Several bits can be high in
one cycle (an eviction with the fragment that caused it, and the LIN frames of both commanders
sent together with any other event). The two LIN commanders have a bit each, so two LIN
frames that end in one cycle count twice.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - bit
     - event
     - cause
   * - 0
     - fragment stored
     - added to its frame, or held for a LIN commander
   * - 1
     - fragment duplicate
     - already received, or its frame is complete or sent
   * - 2
     - fragment late
     - older than the frame in its slot
   * - 3
     - fragment busy
     - newer than a frame in its slot that waits for transmission
   * - 4
     - fragment of dropped frame
     - its frame was dropped or evicted
   * - 5
     - fragment malformed
     - length over 256, a fragment that is not the last and not 256 bytes, a last fragment that
       contradicts the fragments received, or a LIN fragment that is not a single fragment of
       at most 8 bytes
   * - 6
     - fragment for reserved bus
     - bus 6 or 7
   * - 7
     - LIN fragment while held
     - the commander's holding register is in use
   * - 8
     - fragment found no page
     - the page pool is empty; the frame is dropped
   * - 9
     - fragment over quota
     - the bus holds its quota of pages; the frame is dropped
   * - 10
     - frame evicted by a newer frame
     - an incomplete frame lost its slot
   * - 11
     - frame evicted by age
     - an incomplete frame reached the age limit
   * - 12
     - frame discarded, bus-off
     - the frame's controller was bus-off when the frame reached it
   * - 13
     - CAN frame sent
     - ``can_tx_done``
   * - 14
     - LIN frame sent by commander 0
     - ``lin_tx_done[0]``
   * - 15
     - frame discarded, bad format
     - F0 of a CAN frame gives format 3
   * - 16
     - LIN frame sent by commander 1
     - ``lin_tx_done[1]``

Contexts
--------

Each CAN bus owns 32 contexts, indexed by ``{bus[1:0], seq[4:0]}``. A context holds the
frame in its slot in 44 bits of the 64-bit word; the upper bits are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - content
   * - 2:0
     - state
     - 0 idle, 1 open, 2 dropped, 3 complete, 4 done
   * - 5:3
     - high
     - sequence number bits 7:5 of the frame
   * - 13:6
     - received
     - one bit per fragment index
   * - 14
     - last known
     - the last fragment has arrived
   * - 17:15
     - last index
     - index of the last fragment
   * - 26:18
     - last length
     - length of the last fragment
   * - 43:27
     - stamp
     - age tick at which the frame was opened, modulo 2^17

A complete frame stays in its context until its controller reports ``can_tx_done`` or
the frame is discarded; the context is then done. Dropped and done contexts keep their
sequence number, so later fragments of the same frame are recognised.

Sequence numbers are compared modulo 256. Because the slot fixes bits 4:0, only bits 7:5
differ: a distance of 1 to 3 (32 to 96 frames) is newer, 4 to 7 is older, and a distance
of 128 counts as older. The table gives the decision for a fragment of a CAN bus.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - slot state
     - same frame
     - newer frame
     - older frame
     - note
   * - idle
     - open
     - open
     - open
     -
   * - open
     - add, or duplicate
     - evict (bit 10), open
     - late
     - add checks the last fragment
   * - dropped
     - fragment of dropped frame
     - open
     - late
     -
   * - complete
     - duplicate
     - busy
     - late
     - frame waits for its controller
   * - done
     - duplicate
     - open
     - late
     -

A frame that is added to or opened takes a page if the fragment has payload. When the bus
holds its quota of pages, or no page is free, the frame becomes dropped, the pages it held
are freed, and bit 8 is raised when no page is free, and otherwise bit 9. A fragment whose
length fails the checks of bit 5 is dropped before the context is looked at.

The sequence space works only if a frame never stays open while its bus's sender moves 128
frames on, so ``age_limit`` must be shorter than the time in which the far end sends 128
frames on one bus. A frame held in a complete or done context can be any age; a fragment
that is misjudged against it is dropped, never stored.

Context pipeline
----------------

``u_ctx_ram`` has one port. An operation is issued at most every second cycle, and a
cycle without a read writes back the pending update. A fragment's header taken in cycle
*a* is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - action
   * - a
     - header taken by the framer
   * - a+1
     - issue: context read (LIN and reserved buses issue without a read)
   * - a+2
     - select: read data, or the pending update when its index matches, into a register;
       page table and quota figures into registers
   * - a+3
     - update: decision, pending update, page allocation and frees, event
   * - a+4
     - decision visible to the row assembler together with the fragment's first word;
       pending update written to memory in a+4 or a+5, whichever has no read

The next read is issued before the previous update is written, so the select stage takes
the pending update when the indices match. That compare and a 44-bit 2:1 select are the
only logic after the memory's clock-to-output. Page allocation and frees happen at the end
of the update cycle, and the table only changes there, so the figures registered in the
select stage are exact for the update one cycle later. An eviction frees the old frame's
pages in the same cycle in which the new frame's fragment takes a page, which is always a
page that was free before; the freed pages are available from the next fragment on.

Background operations use issue slots that no header needs: a slot in which no header is
waiting, no operation was issued in the cycle before, and no header is taken from the link.
They are, in order of priority: release of a frame after transmission or discard, load of a
head frame's context, and the age scan. The framer refuses a header in the cycle after a
one-word fragment (``in_ready`` low), so back-to-back two-word fragments are taken every
two cycles and a header's operation is always issued in the cycle after the header.

After reset the pipeline writes zero to all 128 contexts, which takes 128 cycles, and
``in_ready`` stays low until then.

Age scanner
-----------

A free-running time base counts ticks of 1,024 cycles (1.27 us) in a 17-bit count, and a
frame takes the count as its stamp when it is opened. At each tick the scanner starts a
pass over the 128 contexts if the previous pass has finished, one context per background
slot. An open frame whose age, the count less its stamp modulo 2^17, is at least
``age_limit`` becomes dropped, its pages are freed, and bit 11 is raised. The largest limit,
0xFFFF, is about 83 ms, which covers a 2,048-byte CAN XL frame arriving at 10 Mbit/s (about
1.6 ms) with a wide margin. The scan goes through the same select and pending update as
fragments, so a fragment that reads a context between the scan's read and its write sees
the eviction. A burst of back-to-back two-word fragments leaves no slot to the scanner,
which catches up after the burst.

The age is exact only while the true age is below 2^17 ticks. A frame reaches the limit at
a true age of at most 2^16 - 1 ticks, so the scanner has at least 2^16 + 1 ticks (about
83 ms) to visit it before the modular age wraps and the frame would look young again. A
pass without traffic takes 256 cycles. Under load, each fragment together with the load
and release of its frame takes at most seven cycles from the scanner. The ingress buffer
holds at most 128 minimum tunnel frames, and beyond that the line brings one every 21
cycles, so a pass ends within about 1,750 cycles, and every context is visited at least
once in every five ticks. An open frame is therefore evicted between ``age_limit`` - 1
and ``age_limit`` + 5 ticks after it was opened. The stamp has one bit more than the
limit for this reason: with 16 bits, a limit of 0xFFFF would leave the scanner a single
tick.

Payload memories and pages
--------------------------

The two payload memories hold 32 pages of 16 rows of 128 bits. Pages 0 to 15 are
``u_pay_ram0``, pages 16 to 23 are rows 0 to 127 of ``u_pay_ram1``, and rows 128 to 255 of
``u_pay_ram1`` are the reserved rows, one per context, that hold F0 in bits 31:0 and F1 in
bits 63:32. Payload word *w* of a frame is in fragment ``w[8:6]``, row ``w[5:2]`` of that
fragment's page, bits ``32*w[1:0]+31:32*w[1:0]``.

The page table is a flop array with one entry per page: allocated, owner context (7 bits)
and fragment index (3 bits). Allocation takes the lowest free page. A frame's pages are
freed in one cycle by comparing every entry's owner with the frame's context, which is
exact because a context holds one frame at a time while the frame has pages. The transmit
side finds the page of a fragment by comparing owner and fragment index. The pages a bus
holds are counted from the table for the quota.

Rows are written in the cycle after their last word reaches the assembler, from four hold
registers. A row write has priority on its memory; a readout waits for a cycle without a
write to the same memory, which comes at most two cycles later.

Transmission and page lifetime
------------------------------

A frame keeps every page, its page table entries and its reserved row until its controller
reports ``can_tx_done`` or the frame is discarded, and all of them are freed together by a
release operation in the context pipeline. Pages are not freed as the controller reads
them. The controller retransmits after an error or lost arbitration by reading again from
word 0, and it gets the original payload.

The consequence is capacity. A group has 24 pages, and a frame holds one page per
fragment with payload from its first fragment to the end of its transmission. A group
therefore holds 24 frames of up to 256 bytes, or three frames of 2,048 bytes, in flight
across its four buses, counting the frame each controller is sending. Back-to-back
2,048-byte frames on one bus need 16 pages (the frame being sent and the next one), so only
one bus at a time sustains them. Frames beyond that are dropped and counted (bits 8 and 9).
The per-bus quota must be at least 8 for a bus that carries 2,048-byte frames.

Each bus keeps a ready bit per context. A frame is queued when the last row of its
completing fragment has been written, so a controller never reads a row before it is in
memory. One bus per cycle in turn takes its next frame when its head is empty: the first
ready slot after the slot taken last, in slot order. Frames of a bus therefore go out in
sequence order as long as all its ready frames lie within 32 sequence numbers after the
frame taken last. When a whole frame is lost and a frame 32 or more numbers later completes
in its slot before an earlier one is taken, that later frame goes first.

The head of a bus goes through these steps: load (a pipeline operation that returns the
frame's length), field read (the reserved row, through the readout), active with
``can_tx_request`` high, and release. Word reads are served one at a time in turn over the
buses and take four to six cycles. A request is served once, and the next one is accepted
after the controller has lowered ``can_tx_word_request``.

While ``can_bus_off`` is 1 for a bus, its active frame is released, ``can_tx_request`` stays
low, and every frame the bus takes is released without loading, each counted in bit 12. A
frame whose F0 gives format 3 is released at the field read and counted in bit 15.

LIN frames
----------

Buses 4 and 5 are the two LIN commanders. A LIN frame is one fragment of index 0 with the
last flag and at most 8 bytes, and it uses no context or page. A LIN fragment must hold
1 to 8 bytes. Each commander has one holding register with identifier and checksum type
from F0, the length from the header and the data words. The register is claimed at the fragment's decision and offered with
``lin_tx_request`` once the fragment's last word is in, and it is free again after
``lin_tx_done``. A LIN fragment that finds the register in use is dropped (bit 7). The last
stored sequence number of each LIN bus is kept, so a repeated number is a duplicate and an
older one is late.

Special cases
-------------

Fragments are delimited by ``in_last``, and the rows of a fragment are counted from its
words, not from its length. A fragment with more or fewer words than its length needs
therefore spoils only its own frame: extra words are written past the data in its own page
(more than 64 wrap within it), and missing words leave old content that is read as payload.
The group bits and the reserved header bits are ignored.

Model checking
--------------

Two Murphi models are checked with rumur by ``make model`` before the RTL.
Each run has five minutes. Both use one CAN bus with two contexts, sequence numbers modulo
8 (so the high part has four values, as bits 7:5 have eight), frames of one or two
fragments, and a last fragment with or without payload. In the pipeline model only the
frames of slot 0 have two fragments.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 10 20

   * - run
     - size
     - states
     - time
     - result
   * - protocol, quota bound
     - 2 pages, quota 1, 2 fragments in the network
     - 3,267,744
     - 51 s
     - no error
   * - protocol, pool bound
     - 2 pages, quota 3
     - 5,846,240
     - 102 s
     - no error
   * - pipeline
     - 2 pages, quota 2, delay line of 3, slot 1 frame of one fragment
     - 959,178
     - 83 s
     - no error

The figures are from ``make model`` on 28 December 2026, on a shared 15-core machine with
the verifiers generated for four threads (``rumur --threads 4``). The make rule leaves the
thread count to rumur, which then uses every hardware thread of the machine.

The pipeline model was cut down after a run on a busy machine took 293 s of its five
minutes. In that version the frame of slot 1 (sequence number 1) could also be sent as two
fragments, and under the conditions above it explored 5,513,100 states in 453 s. That frame
is now one fragment with payload, which leaves a sixth of the states. The collisions that
the model exists for all happen on slot 0, where frames 0 and 2 keep both fragments: two
fragments of one frame two cycles apart, a fragment meeting the scanner's eviction of its
context, frame 2 evicting an open frame 0, a late fragment of frame 0 against an open
frame 2, and frame 2 refused while frame 0 waits for the controller. The frame of slot 1
still gives both outcomes of the slot compare in the select stage, fills the page pool
while frame 0 is open, and is ready beside a frame of slot 0 at the transmit head.

The protocol model handles one message per step: a frame sent,
a fragment delivered (leaving a duplicate behind or not) or lost, an age eviction of any
open frame, head selection, a fragment read, a transmit error, ``tx_done``, bus-off and its
end. A fragment in a state that the table above does not cover is an error. It checks that
a page belongs to one open or complete frame and holds a received fragment of it, that
every received fragment with payload has exactly one page, the quota, that a transmitted
frame reads its own payload and fields on every attempt, that ready frames within one lap
are taken in sequence order, and that from every state the queue can drain.

The pipeline model fires one rule per clock cycle with every
choice of input word, scan and transmit event. It holds the memory, the pending update,
the select and update stages, the page table, the delay line, the row writes and the
transmit head with its load and release operations. A shadow copy updated at each decision
checks that the select stage always delivers the latest context. It also checks that a
row is never written into a page of another frame, that every word meets the decision of
its own fragment, that an active frame's pages are all written and its own, that a pending
update is never lost, and that sixteen quiet cycles drain every stage.

What the models leave out:

* the protocol model is atomic per message: no timing, no delay line, a single head;
* the pipeline model has no field words, so fragment 0 is one or two words, and it lets
  the scanner's eviction be chosen freely instead of counting age;
* neither model has more than one bus, the LIN path, malformed headers or the event
  outputs, and the pipeline model sends frames only with sequence numbers 0, 1 and 2;
* in the pipeline model slot 1 never holds an open, incomplete frame, since its frame is
  opened and completed by one decision, so open frames on both contexts at once and a
  scanner eviction on slot 1 are not explored;
* the protocol model's sender never runs more than half the sequence space ahead of an
  open or complete frame, which is the age limit's rule above;
* payload contents are represented by the writing frame and fragment, not by data.

Each run was also made with one rule removed to show that its checks bite: without the
compare-and-select the pipeline model fails after 257 states, and without the busy rule the
protocol model fails on a released frame that was not complete. At its present size the
pipeline model also fails when the row write follows the next fragment's decision (271
states) and when a newer frame reopens a complete context (368 states). The state counts of
these three pipeline runs are from one thread. The counterexamples are described in
Reassembler model counterexamples, and each is a test of the partition testbench.

Decisions
---------

The models and the RTL rest on these decisions:

* pages are freed only on ``can_tx_done`` or discard, never during readout;
* a complete frame blocks its slot (fragments of newer frames are busy drops) so that its
  reserved row and page ownership by context stay valid until release;
* page owner is the context index, not the full sequence number;
* a frame is queued only after its last row is written, and a fragment without words
  queues its frame when its decision becomes visible;
* frames of a bus are taken in slot order after the slot taken last, which is sequence
  order within one lap;
* dropped frames keep their key and free their pages at once;
* evicted pages become available from the next fragment on, so a fragment that evicts a
  frame on a full pool or quota is dropped;
* release, load and scan share the free issue slots in that order; a LIN frame takes an
  issue slot without a read;
* one holding register per LIN commander, with duplicate and late checks on a per-bus
  sequence number.

Size
----

Synthesis with the ASAP7 RVT slow-corner libraries, memories as black boxes, gives 7,381
cells, of which 1,522 are flip-flops and 820 inverters, most of them on the outputs of
flip-flops that have only an inverted output. This is three
times the 2,500 of the plan. The flip-flops are mostly state that the function needs: the
held fields of four CAN frames (304), the page table (264), the ready bits (128), the row
hold registers (128), the LIN holding registers (150), the delay line (102) and the pipeline
and pending registers (about 200). The figure is an estimate from a generic mapping.
