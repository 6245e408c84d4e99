chromite-GW specification
=========================

chromite-GW is the gateway of a zonal automotive switch chip that tunnels the
frames of 16 CAN XL buses and 8 LIN buses over one 25GBASE-R uplink. It is built
in ASAP7 as a top level, ``chromite_gw``, that holds four identical hardened
partitions (``bus_group``), the uplink PMA hard macro (``uplink_pma``) and four
frame-buffer SRAMs. Every synchronous path runs on one core clock of
805.66 MHz, taken from the PMA's TX clock.

Each partition serves four CAN XL buses and two LIN buses. Frames received on a
bus are classified, cut into tunnel fragments of at most 256 bytes and sent up
to the top, which wraps each fragment in an Ethernet frame and transmits it on
the uplink. Tunnel frames received on the uplink are checked, stripped and sent
down to the partition that the tunnel header names, whose reassembler rebuilds
the bus frame from its fragments and hands it to the bus controller.

Data flow
---------

From a bus to the uplink. A CAN XL controller hands the header fields
of a received frame to the classifier, which accepts or rejects the frame on
its acceptance windows, and hands the payload bytes to the segmenter. The
segmenter writes accepted payload into the segment SRAM, in two 256-byte
buffers for each CAN bus, and queues a buffer for the up-link while the other
one fills. Frames of at most 8 payload bytes, which include every classical CAN
frame and every LIN frame, are held in registers. The partition's up-link port
sends one fragment at a time. In the top, a register slice on the spine carries
each up-link to the group arbiter, which takes whole fragments from the four
partitions in round-robin order and writes the group number into the header
word. ``tunnel_encap`` puts the Ethernet header in front, the egress buffer
passes the frame to the MAC cut-through, and the MAC, the 64b/66b PCS and the
66:32 gearbox drive the PMA's TX data through one launch register.

From the uplink to a bus. RX data is captured next to the PMA on the
recovered RX clock, aligned by the 32:66 gearbox and its block lock, and moved
into the core clock through a FIFO of 66-bit blocks with Gray-coded pointers.
The PCS decodes the blocks and the MAC checks the FCS while the frame is
written into the ingress buffer. Only a frame with a good FCS, the local
destination address, the tunnel EtherType and a consistent length is released
to ``tunnel_decap``, which strips the Ethernet header and padding and sends the
fragment down the link of its group. The reassembler looks up the frame's
context, writes the payload into pages of the payload SRAMs and marks the
fragment received. A complete frame is queued to its bus, and the controller
reads the payload from the payload SRAMs while it transmits.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - level
     - unit
     - function
   * - bus_group
     - ``can_xl_ctrl`` x4
     - CAN XL controller for the classical, FD and XL formats
   * - bus_group
     - ``lin_commander`` x2
     - LIN commander with schedule, classic and enhanced checksum
   * - bus_group
     - ``classifier``
     - acceptance windows on identifier, format, SDT and VCID
   * - bus_group
     - ``segmenter``
     - cuts accepted frames into fragments while they arrive
   * - bus_group
     - ``up_link_port``, ``down_link_port``
     - partition ends of the two links
   * - bus_group
     - ``reassembler``
     - contexts, payload pages, eviction, transmit queues per bus
   * - bus_group
     - ``cfg_target``, ``group_regs``
     - configuration beats, group registers and counters
   * - chromite_gw
     - ``clk_rst``
     - test clock muxes, divide-by-2 clock gate, reset synchronizers and the
       partition reset pipeline
   * - chromite_gw
     - ``axi_regs``, ``cfg_master``
     - AXI4-Lite slave and top registers on axi_clk, configuration master on
       core_clk
   * - chromite_gw
     - ``uplink_regs``, ``cfg_response_merge``
     - LOCAL_MAC, PEER_MAC and ETHERTYPE on core_clk at the east end, reached
       as a configuration target, and the merges of the configuration
       responses along the spine
   * - chromite_gw
     - ``bus_input_register``
     - registers of the CAN and LIN receive pins, recessive in reset, ahead
       of the partitions' synchronizers
   * - chromite_gw
     - ``link_slice``
     - register slices of the partition links on the spine
   * - chromite_gw
     - ``group_arbiter``, ``tunnel_encap``, ``egress_buffer``
     - round robin over the up-links, Ethernet header, cut-through FIFO
   * - chromite_gw
     - ``mac_tx``, ``pcs_tx``, ``gearbox_tx``
     - preamble, FCS, padding and IPG, 64b/66b encoder and scrambler, 66:32
       gearbox and TX launch register
   * - chromite_gw
     - ``gearbox_rx``, ``rx_fifo``, ``pcs_rx``, ``mac_rx``
     - RX capture, 32:66 gearbox and block lock, clock-crossing FIFO,
       descrambler and decoder, FCS check
   * - chromite_gw
     - ``ingress_buffer``, ``tunnel_decap``
     - store-and-forward buffer, header checks, routing to the groups

The first estimate was 24,000 placed cells for each partition and 12,000 for
the top's own logic, with the partition parameter ``WINDOWS`` (range 8 to 24) set
after the first synthesis to the value whose projected placed count comes
nearest 24,000. The first syntheses at full size measured 59,589 cells for a
partition at 16 windows, 55,985 at 8 windows, and 23,027 for the top's own
logic. A window costs about 650 cells, so no value in the range comes near the
estimate. The estimate is therefore corrected to these figures, and the design
is neither padded nor cut. ``WINDOWS`` is 8, the value nearest the first
estimate, and the top instantiates every partition with it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 38

   * - level
     - instance
     - macro
     - use
   * - bus_group
     - ``u_seg_ram``
     - fakeram_256x64
     - segment buffers, 4 buses x 2 x 256 bytes
   * - bus_group
     - ``u_reassembler/u_ctx_ram``
     - fakeram7_128x64
     - 128 reassembly contexts
   * - bus_group
     - ``u_reassembler/u_pay_ram0``, ``u_reassembler/u_pay_ram1``
     - fakeram_256x128
     - payload pages, and one row per context for its CAN fields
   * - chromite_gw
     - ``u_egress_ram0``, ``u_egress_ram1``
     - fakeram_256x128
     - egress tunnel frames
   * - chromite_gw
     - ``u_ingress_ram0``, ``u_ingress_ram1``
     - fakeram_256x128
     - received frames until their checks are known

The fakerams have one port and no write mask. When ``ce`` and ``we`` are 1 the
row is written, and the read data after the clock edge is the row's content
before the write. Read data is undefined after a cycle without ``ce``. Their
Liberty views are typical only, so their timing carries a 10% derate and every
figure that rests on them is an estimate. The kit ships no simulation model of
fakeram7_128x64, so the project supplies one. SRAMs, clock gates, clock muxes
and synchronizers are instantiated only through the wrappers listed in the
chapter Bus group partition, section Shared wrappers.

Link protocol
-------------

The up-link carries fragments from a partition to the top and the down-link
carries them from the top to a partition. Both are 32-bit valid/ready links
with a ``last`` flag (``up_last``, ``dn_last``) on the final word of each
fragment. A word moves in a cycle in which valid and ready are both 1. Once
valid is 1 it stays 1, with data and last unchanged, until the word moves.
Ready may change in any cycle.

No-bubble rule. Once the header word of a fragment is presented, the sender
presents a word in every following cycle until the word with ``last``. Only the
receiver may stall a fragment. The egress buffer relies on this for its
cut-through start, and the rule holds at every stage between the partition's
up-link port and the MAC.

A fragment is a header word, then the two field words F0 and F1 for fragment
index 0 only, then ceil(length / 4) payload words. A fragment of index 0 with
length 0 ends on F1.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 31:30
     - group. A partition sends 0 and the group arbiter writes the port number.
       On the down-link the top sets it and the partition ignores it.
   * - 29:27
     - bus within the group: 0 to 3 CAN controllers, 4 and 5 LIN commanders,
       6 and 7 reserved (dropped and counted by the reassembler)
   * - 26:19
     - frame sequence number, counted per bus by the sender modulo 256
   * - 18:16
     - fragment index, 0 to 7
   * - 15
     - last fragment of the frame
   * - 14:9
     - reserved, sent as 0
   * - 8:0
     - fragment length in bytes, 0 to 256

Every fragment that is not the last holds exactly 256 bytes, so the frame
length is 256 x (index of the last fragment) + (length of the last fragment),
at most 2,048 bytes in eight fragments.

.. list-table:: Field words of fragment 0
   :header-rows: 1
   :widths: 20 44 36

   * - format, F0[31:30]
     - F0[29:0]
     - F1
   * - 0 classical CAN, 1 CAN FD
     - [29] IDE, [28:0] identifier (base identifier in [10:0] when IDE is 0)
     - [2] ESI, [1] BRS, [0] RTR (RTR classical only), others 0
   * - 2 CAN XL
     - [29] SEC, [28:21] SDT, [20:13] VCID, [12:11] 0, [10:0] priority
       identifier
     - acceptance field AF[31:0]
   * - 3 LIN
     - [29] enhanced checksum, [28:6] 0, [5:0] frame identifier
     - 0

Every 32-bit word in the datapaths (links, buffers, MAC interfaces) carries
bytes in line order with byte 0 in bits [7:0]. Payload byte i of a fragment is
in payload word i / 4, bits [8 x (i mod 4) + 7 : 8 x (i mod 4)], and unused
bytes of the last word are 0.

Tunnel frame
------------

Each fragment becomes one Ethernet frame. The bytes after the SFD are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bytes
     - content
   * - 0 to 5
     - destination MAC address, register PEER_MAC
   * - 6 to 11
     - source MAC address, register LOCAL_MAC
   * - 12, 13
     - EtherType, register ETHERTYPE (reset 0x88B5), most significant byte
       first
   * - 14
     - tunnel version, 0x01
   * - 15
     - 0x00
   * - 16 to 19
     - header word with the group filled in, least significant byte first
   * - 20 to 27
     - fragment 0 only, F0 and then F1, each least significant byte first
   * - next
     - payload bytes in order
   * - pad
     - zeros up to byte 59
   * - last 4
     - FCS, IEEE 802.3 CRC-32

In link words this is word 0 = DA bytes 0 to 3, word 1 = DA bytes 4 and 5 and
SA bytes 0 and 1, word 2 = SA bytes 2 to 5, word 3 = EtherType high byte in
[7:0], EtherType low byte in [15:8], 0x01 in [23:16] and 0x00 in [31:24], and
word 4 = the header word, followed by the rest of the link fragment verbatim.
The MAC adds the padding and FCS, so a fragment of index 0 with up to 32
payload bytes, or of a later index with up to 40, travels in a minimum frame of
64 bytes.

A received frame is released to ``tunnel_decap`` only when its FCS is good,
the destination address equals LOCAL_MAC, the EtherType equals ETHERTYPE, the
version is 1 and the frame is long enough for the length in its header.
Otherwise it is dropped and counted by cause in the top counters.
``tunnel_decap`` strips the padding by the fragment length and sends the
fragment down the link of header bits [31:30].

Configuration beats
-------------------

``cfg_master`` runs on core_clk and reaches five targets, the four partitions
and ``uplink_regs``, through a 16-bit request channel with a valid and a ready
per target and a first-beat mark, and a 16-bit response channel with valid
only, which the master always takes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - beat
     - content
   * - request beat 0
     - ``cfg_req_first`` = 1, data [15] write, [14] 0, [13:10] byte strobes
       to ``uplink_regs`` and 0 to a partition, [9:0] word address
   * - request beat 1 (write)
     - write data [15:0]
   * - request beat 2 (write)
     - write data [31:16]
   * - write response
     - one beat, data 0
   * - read response
     - two beats in consecutive cycles, read data [15:0] then [31:16]

A partition has one access outstanding. A beat with ``cfg_req_first`` = 1
always starts a new access, and an access left unfinished is abandoned without
a response. A partition in reset holds ``cfg_req_ready`` at 0. The beats to a
partition carry no byte strobes, so a write to a group register always writes
the whole word.

The five targets answer on one response bus. It runs from ``uplink_regs`` at
the east end westward along the spine, and beside each group a
``cfg_response_merge`` ORs the group's beat, its data gated by its valid, into
the passing one. Only one access is outstanding for the block and only its
target answers, so no two beats meet.

``axi_regs`` hands a configuration access (to a group register or to one of
LOCAL_MAC_LO to ETHERTYPE) to ``cfg_master`` through a request toggle with its
target, address, strobes and data held still, and ``cfg_master`` returns the
read data with a response toggle. ``cfg_master`` samples the request only on
core edges that coincide with an axi_clk edge (the divider's enable flop marks
them), so each access is taken once and no response is missed. Paths between
the two clocks are timed as synchronous.

Segmentation
------------

The segmenter keeps two 256-byte buffers per CAN bus in ``u_seg_ram``. A frame
is taken when the classifier accepts it and both buffers of its bus are empty,
and it gets the bus's next sequence number. A frame longer than 8 bytes fills
buffer 0, then buffer 1, then buffer 0 again. A full buffer is queued for the
up-link at once, except the buffer that holds the frame's last byte.

The buffer that holds a frame's last byte, full or not, is queued only in the
cycle after the controller reports the frame valid (``rx_frame_ok``, which
follows the sample of the last but one EOF bit). On ``rx_frame_error`` that
buffer is emptied, together with any other buffer of the frame not yet queued.
Fragments already queued are sent, and the far reassembler evicts the
incomplete frame when its context is reused or ages out. So a frame with a CRC
error is never tunnelled complete, whatever its length (the chapter Design
review, case C2).

A frame is dropped and counted in DROP_OVERFLOW when no buffer is free for it,
and in DROP_FRAME_ERROR when it ends with an error. The buffer layout and the
up-link port's order are given in the chapter Bus group partition, sections
Segmenter and Up-link port.

Reassembly
----------

The context of a CAN fragment is indexed by its bus within the group (2 bits)
and the low 5 bits of its sequence number, so each CAN bus owns 32 of the 128
contexts. A context holds the frame of its slot: its state (idle, open,
dropped, complete or done), sequence bits 7:5, the 8-bit bitmap of fragments
received, the index and length of the last fragment once it has arrived, and
the age tick at which the frame was opened. Dropped and done contexts keep
their sequence number, so later fragments of the same frame are recognised.

Sequence numbers are compared modulo 256. Since the slot fixes bits 4:0, a
fragment's frame differs from the slot's frame by a multiple of 32. A distance
of 32 to 96 frames is newer, and 128 to 224 is older.

.. list-table:: Outcome of a CAN fragment by the state of its context
   :header-rows: 1
   :widths: 16 24 30 30

   * - state
     - same frame
     - newer frame
     - older frame
   * - idle
     - frame opened
     - frame opened
     - frame opened
   * - open
     - added, or DROP_DUPLICATE
     - old frame evicted (DROP_EVICT_WRAP), new frame opened
     - DROP_LATE
   * - dropped
     - DROP_AFTER_DROP
     - frame opened
     - DROP_LATE
   * - complete
     - DROP_DUPLICATE
     - DROP_CONTEXT_BUSY
     - DROP_LATE
   * - done
     - DROP_DUPLICATE
     - frame opened
     - DROP_LATE

A fragment whose length is above 256, that is not the last and does not hold
256 bytes, or whose last-fragment information contradicts the fragments
already received is dropped as DROP_MALFORMED before its context is read, and
a fragment for bus 6 or 7 as DROP_BAD_BUS. Every fragment taken off the
down-link is counted once, either as stored or under one drop cause.

A complete frame blocks its slot until its controller reports ``tx_done`` or
the frame is discarded, so that the frame's pages and CAN fields, which are
found by its context index, stay its own. A fragment of a newer frame is
dropped meanwhile (DROP_CONTEXT_BUSY).

Context pipeline. A fragment's context is read, updated and written in two
cycles, so the partition takes one fragment every two cycles. The context SRAM
has one port. The read for the next fragment is issued before the previous
update is written, and the select stage takes the pending update instead of
the read data when the context indices match. That compare and a 35-bit select
are the only logic after the SRAM's clock-to-output. The age scan, the load of
a frame for transmission and the release of a frame after transmission use
issue slots that no fragment needs, and pass through the same pending update,
so a fragment that reads a context between the scanner's read and write sees
the eviction. After reset the pipeline clears all 128 contexts, which takes 128
cycles, before it takes the first fragment.

Age. A time base counts ticks of 1,024 core cycles (1.27 us). An open frame
whose age in ticks reaches AGE_LIMIT is evicted (DROP_EVICT_AGE), and
AGE_LIMIT = 0 turns the scanner off. The scanner visits one context per free
issue slot and starts a pass at each tick if the previous one has finished. The
sequence space works only if no frame stays open while its sender moves 128
frames on, so AGE_LIMIT must be shorter than the time in which the far end
sends 128 frames on one bus.

Payload pages. The two payload SRAMs hold 32 pages of 16 rows of 16 bytes.
Pages 0 to 15 are in ``u_pay_ram0`` and pages 16 to 23 in rows 0 to 127 of
``u_pay_ram1``. Rows 128 to 255 of ``u_pay_ram1`` are reserved, one per
context, for the frame's F0 and F1. This leaves 24 pages of 256 bytes for
payload. A fragment with payload takes the lowest free page as it arrives, in
any order, and a frame needs no consecutive pages. A page table in flops
records the owner context and fragment index of each page. When no page is
free, or the bus already holds its quota of pages (PAGE_QUOTA), the frame
becomes dropped, its pages are freed at once, and the fragment is counted in
DROP_NO_PAGE or DROP_QUOTA. When both hold, it is counted in DROP_NO_PAGE.
Later fragments of a dropped frame take no page. Pages freed by an eviction are
available from the next fragment on, so a fragment that evicts a frame on a
full pool or quota is dropped.

Pages are kept until the frame is done. The pages, the page table entries and
the reserved row of a frame stay allocated until the controller reports a
successful transmission (``tx_done``) or the frame is discarded, and are then
freed together. The controller reads the payload again from word 0 on every
retry after an error or a lost arbitration, so no page of a frame may be reused
before ``tx_done`` (the chapter Design review, case C1).

Transmission. A frame is queued for its bus once the last row of its
completing fragment has been written, so a controller never reads a row before
it is in memory. Each bus takes its next frame in slot order after the slot it
took last, which is sequence order while its ready frames lie within 32
sequence numbers of that frame. When a whole frame is lost and a frame 32 or
more numbers later completes in its slot first, that later frame goes first.
While a controller is bus-off, its active frame and every frame it takes are
discarded, their pages freed and each counted in DROP_BUS_OFF. A frame whose
F0 gives format 3 on a CAN bus is discarded and counted in
DROP_MALFORMED_FRAME.

LIN frames. Buses 4 and 5 are the LIN commanders. A LIN frame is one fragment
of index 0 with the last flag and at most 8 bytes. It needs no context or page
and is held in one register per commander until ``lin_tx_done``. A LIN
fragment that finds that register in use is counted in DROP_LIN_BUSY. The last
stored sequence number of each LIN bus is kept, so a repeated number is a
duplicate and an older one is late.

Model checking. The reassembly protocol and the context pipeline were
model-checked in Murphi before the reassembler's RTL was written, at one CAN
bus with two contexts. The rules above (the blocking complete frame, pages
freed only at ``tx_done`` or discard, the pending-update select, queueing after
the last row write, slot order, and evicted pages available from the next
fragment) are the decisions those models check. The runs, what the models
leave out and the counterexamples are given in the chapter Reassembler,
section Model checking, and in Reassembler model counterexamples, and each
counterexample is a test of the partition testbench.

Rates and capacity
------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - quantity
     - value
   * - line rate, 64b/66b coded
     - 25.78125 Gb/s, 32 bits per core cycle
   * - MAC data rate
     - 25 Gb/s, since the TX gearbox stops the MAC one cycle in 33
   * - minimum tunnel frame on the line
     - 64 bytes + 8 preamble and SFD + 12 IPG = 84 byte times = 21 core
       cycles, plus the gearbox pause. The receiver takes frames at this
       rate. The transmitter starts every frame in lane 0 of a 64-bit word,
       so its gap is 12 to 19 bytes and a minimum frame takes 22 cycles.
   * - RX FIFO
     - 8 blocks of 66 bits. The RX side writes 16 blocks in 33 rx_clk cycles,
       and the core side can read 16.5 in 33 core cycles, 3% more than the
       200 ppm that it must cover.
   * - partition down-link
     - one fragment every two cycles, one word a cycle
   * - egress buffer
     - 512 rows of three words and an output queue of 8 words. The input
       stalls when 509 rows are in use.
   * - ingress buffer
     - 511 rows of four words (2,044 words), frame aligned
   * - payload pool per group
     - 24 pages of 256 bytes
   * - segment buffers per CAN bus
     - 2 x 256 bytes

The uplink is faster than the buses by three orders of magnitude, so the
reassemblers, not the line, set the sustained capacity. A frame holds one page
per fragment with payload from its first fragment until ``tx_done`` or its
discard, so a group holds 24 frames of up to 256 bytes, or three frames of
2,048 bytes, in flight across its four buses, counting the frame that each
controller is sending. Back-to-back 2,048-byte frames on one bus need 16 pages
(the frame being sent and the next one), so only one bus of a group at a time
sustains them, and its quota must then be at least 16. A bus that carries
2,048-byte frames at all needs a quota of at least 8, the reset value. Frames
beyond this are dropped and counted, and no fragment is ever refused on the
down-link for lack of a page. Under the workload of back-to-back minimum
tunnel frames every pool is full after 96 one-page frames (24 per group), and
most later frames are dropped and counted by design.

In the other direction, a CAN XL bus at a data rate of 20 Mbit/s fills a
256-byte buffer in about 100 us, while the up-link empties it in about 70 core
cycles. DROP_OVERFLOW therefore occurs only while the path to the line is
blocked (TX_ENABLE at 0, a TX reset, or a full egress buffer).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 10 22

   * - clock
     - source
     - period
     - mode
     - registers
   * - core_clk
     - ``u_pma/tx_clk`` (25.78125 GHz / 32) through the test clock mux in
       ``clk_rst``
     - 1,241 ps (805.66 MHz)
     - func
     - partitions, TX path, core side of RX, buffers
   * - rx_clk
     - ``u_pma/rx_clk`` through a test clock mux
     - 1,241 ps, asynchronous, within 200 ppm
     - func
     - RX capture, gearbox, block lock, FIFO write side
   * - axi_clk
     - core_clk divided by 2 by a clock gate whose enable flop toggles every
       core cycle, generated on the gate output and forwarded on
       ``axi_clk_o``
     - 2,482 ps (402.83 MHz), synchronous
     - func
     - AXI4-Lite slave and the top registers in ``axi_regs``
   * - scan_clk
     - port ``scan_clk``
     - 10 ns (100 MHz)
     - shift
     - every register

The partition's clock port is ``clk``. Its constraints name that clock
core_clk in mode func and scan_clk in mode shift.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - PMA clocks at the roots, divider gate driven by its enable flop
   * - shift
     - 1
     - 1
     - scan_clk at every root, divider gate and every clock gate forced open

RX and core are the only asynchronous pair. The FIFO pointers, the FIFO rows,
the block lock status and the RX reset handshake cross between them through
synchronizers or behind them, and each such path is bounded by a maximum delay
of one core period without clock latency, with hold not checked. Paths between
core_clk and axi_clk are timed as synchronous. The test clock muxes are
and-or cells whose select is the static ``scan_mode`` bit, which must not
change while either clock runs.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every register has a
synchronous active-low reset except the flops of the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - reset
     - effect
     - minimum length
   * - ``rst_n`` (port)
     - asserted asynchronously in the core, RX and AXI domains and released
       through a two-flop synchronizer in each. Resets every register and
       counter of both levels. The CAN and LIN input registers are reset to
       recessive and leave reset on the same edge as the partitions.
     - 16 core_clk periods
   * - ``s_axi_aresetn`` (port, synchronous to axi_clk)
     - resets the AXI4-Lite channel state only. Registers, counters and the
       datapaths keep running.
     - 2 axi_clk periods
   * - CTRL.RX_RESET (level)
     - resets the RX side (gearbox, block lock, FIFO write side) and the core
       side (FIFO read side, PCS, MAC, header checks, ingress write side)
     - held until STATUS.RX_RESET_ACK reads 1
   * - CTRL.TX_RESET (level)
     - resets ``tunnel_encap``, ``egress_buffer``, ``mac_tx``, ``pcs_tx`` and
       ``gearbox_tx`` with the TX launch register
     - 4 core_clk periods
   * - partition ``rst_n``
     - the core reset after two pipeline registers, one copy per partition.
       It resets the whole partition.
     - follows ``rst_n``

``rst_n``. The core synchronizer's output clears the two stages of the reset
pipeline on the first core edge. The partitions and the top's core logic are
reset on the second edge, and the RX core side and the TX datapath, whose
resets come from registers behind the pipeline, on the third. The other two
domains need no edge while ``rst_n`` is low. axi_clk stops while the core reset
is asserted, because the divider's enable flop is held at 0, and the AXI domain
is reset on the first axi_clk edge after release, while its own synchronizer
still holds it. The RX synchronizer holds the RX side's release register clear
until its second rx_clk edge after release, and the RX reset request, whose
synchronizer resets to 1, keeps the RX side in reset for two edges more. So the
RX side is reset by the first edges of rx_clk after ``rst_n``, however short
``rst_n`` was and whether or not rx_clk ran during it. The longest chain is
therefore three core periods, and the specification's minimum of 16 leaves
more than five times that. The core synchronizer releases on the second core
edge after ``rst_n`` rises, and the partitions and the top's core logic leave
reset together two edges later. axi_clk starts when the synchronizer releases,
and the AXI domain leaves reset on its second edge. The RX core side waits for
the RX side's acknowledge, and the reassemblers take no fragment until they
have cleared their contexts, 128 cycles after their reset ends.

If rx_clk ran before ``rst_n`` and stops during it, the RX side keeps its state
until the clock returns. The core side then leaves reset on the RX side's last
acknowledge and may read up to eight stale blocks from the FIFO. These can
never form a frame, since a minimum frame spans ten blocks, and the core side
is reset again as soon as the RX side resets on the returning clock.

``s_axi_aresetn``. One axi_clk edge with the reset low clears every channel
register, and the minimum of two periods is one more than the logic needs. A
configuration access already handed to ``cfg_master`` finishes at its target
and its response is dropped, and a following configuration access waits until
that response has returned. AWREADY, WREADY and ARREADY are 0 while
``s_axi_aresetn`` is low, while any partition is in reset, and in the first
axi_clk cycle after either ends.

RX reset. Software writes CTRL.RX_RESET = 1, polls STATUS.RX_RESET_ACK until
it reads 1, writes 0 and polls until it reads 0. The bit reaches rx_clk through
a synchronizer (2 rx_clk edges), the RX side's release register follows on the
next edge, and the acknowledge returns through a synchronizer (2 core edges),
about six core periods in all. The core side stays in reset until the RX side
has acknowledged, so the two FIFO pointers always restart together. When the
acknowledge has not followed the bit within 64 core cycles,
STATUS.RX_CLOCK_STOPPED is 1, and the core side stays in reset until the RX clock
returns. Frames already complete in the ingress buffer are still delivered.
Block lock needs 64 valid sync headers after release.

TX reset. The bit reaches the TX path through one core register. While it is
held, the launch register drives 0 on ``u_pma/tx_data``. The reset also
restarts the gearbox phase, so the far receiver loses block lock and locks
again after 64 valid sync headers. A frame being sent is cut without an end,
and the far MAC drops it. On release, ``tunnel_encap`` discards link words up to
the next fragment header and counts each cut fragment in TX_DISCARD_RESET. The
group arbiter's fragment state (the group holding the grant, inside a fragment
or not) is outside the TX reset, so no payload word is ever taken as a header.
The deepest chain is two core edges, and two AXI writes that set and clear the
bit are always at least two axi_clk periods (4 core periods) apart.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - while the logic behind it is in reset
   * - AXI4-Lite
     - AWREADY, WREADY, ARREADY, BVALID, RVALID and ``irq`` are 0, forced by
       the AXI domain's synchronized reset before axi_clk runs
   * - partition down-link and configuration
     - ``dn_ready`` and ``cfg_req_ready`` are 0 in reset and in the first
       cycle after
   * - partition up-link and responses
     - ``up_valid``, ``cfg_rsp_valid`` and ``irq`` are 0
   * - top side of the links
     - the link slices are reset by the same pipeline stage as the partitions
   * - TX path
     - the encapsulator, the egress buffer and the MAC hold their ready at 0,
       so the group arbiter keeps its word
   * - RX path
     - blocks from the PMA are discarded, and a frame being written into the
       ingress buffer is abandoned

Latency
-------

Latency is counted from the core edge on which the input register at the
top's ``can_rx`` pin takes the bit at which the frame becomes valid (the last
but one bit of the end-of-frame field), at the controller's sample point, to the core cycle in which the first word of the
frame's last tunnel frame is presented at ``u_pma/tx_data``. Without contention
it is at most 20 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - stage
     - core cycles
   * - input register of the top, and the partition's synchronizer
     - 3
   * - controller, frame valid and last byte to the segmenter
     - 1
   * - segmenter closes the fragment and queues it
     - 1
   * - up-link arbitration, header word registered at the port
     - 2
   * - spine link slice
     - 1
   * - group arbiter
     - 1
   * - encapsulation to the first MAC word, through the egress buffer
     - 2
   * - MAC TX, start half in its output register
     - 1
   * - start alignment to lane 0 of a 64-bit word
     - up to 1
   * - gearbox pause at the MAC input
     - up to 1
   * - second half of the start block
     - 1
   * - PCS encoder and scrambler
     - 2
   * - TX gearbox
     - 1
   * - TX launch register at the PMA
     - 1
   * - total, worst case
     - 19

Floorplan
---------

The die is a rectangle with the four partitions in a row from the west edge,
unmirrored, under a spine along the north edge. East of G3, the four
frame-buffer SRAMs stand in one row along the north edge, in two pairs back to
back. Each pair faces a shared channel that holds its control logic and hold
buffers (egress MY with its pins east, ingress R0 with its pins west). The PMA
sits flush in the south-east corner, with its 10 um halo on its north and west
sides. The TX launch and RX capture registers stand in the strip between the
halo and the SRAM row, and the clock root, the test clock muxes, the
gearboxes, the PCS and the MAC fill the area west of the PMA and under the
SRAM row.

.. code-block:: text

    +--------------------------------------------------+-------------------------+
    | spine: AXI and registers (west), configuration,  | E0 | I0 E1 | I1 |       |
    | reset pipeline, link slices, clock trunks        |    |       |    |       |
    +------+-+------+-+------+-+------+----------------+-------------------------+
    |  G0  | |  G1  | |  G2  | |  G3  | MAC, PCS, gearboxes, RX FIFO, encap,     |
    |      | |      | |      | |      | decap, buffer control, launch registers  |
    |      | |      | |      | |      |        +--------------------------------+
    |      | |      | |      | |      |        | halo | PMA                     |
    +------+-+------+-+------+-+------+--------+------+-------------------------+

The 48 CAN and LIN pins sit on the north edge, 12 above each group. AXI4-Lite,
``s_axi_aresetn``, ``irq``, ``axi_clk_o``, ``rst_n`` and the test pins sit on
the west edge, and the four uplink lanes on the south edge under the PMA.
Inside a partition, every port is on the north edge in data-flow order, and
the SRAMs stand in two columns along the east edge with their M4 pins facing
the logic (orientation R0 or MY only).

Utilization of a level is its standard cells and macros over its core area
less the area of the hardened partitions placed in it. The PMA's halo does not
count as macro area.

.. list-table:: Measured areas
   :header-rows: 1
   :widths: 22 50 28

   * - level
     - content
     - outline
   * - bus_group
     - 56,708 cells synthesized at ``WINDOWS`` = 8 and 59,556 routed, 8,025
       um2 of cells after routing, and SRAMs of 702 + 361 + 2 x 1,404 =
       3,872 um2
     - 106.5 x 199.8 um (21,277 um2), 56.0% at the floorplan
   * - top own
     - 23,496 cells synthesized, 3,215 um2 of cells after placement
       (22,889 cells), 4 x 1,404 = 5,617 um2 of SRAM and 5,400 um2 of PMA
     - see below

A partition's width is set from its synthesized area at 56%, with each flop
counted at its scan flop's area. Its core height is 197.64 um, which brings
the top to 56% at 2.5:1 under a spine of 9.45 um with the frame buffers in a
row above the PMA. A taller partition narrows the die, but the east end
grows in height with it, so 197.64 um is about the tallest that keeps 56% at
that spine. The two payload SRAMs of 84 um stand above each other in the
east column, and the segment and context SRAMs (42 and 21.6 um) in a second
column west of them. Macros in a column stand 0.576 um apart, so that the
lowest pin of each SRAM clears the obstruction of the one below.

.. list-table:: Outline of the top, west to east
   :header-rows: 1
   :widths: 56 22 22

   * - item
     - width (um)
     - height (um)
   * - four partitions, 1.08 um apart on the macros' grid, from the core's
       west edge
     - 429.2
     - 199.8
   * - channel east of G3
     - 8.6
     -
   * - SRAM row (two pairs, each around an 11.0 um channel), over the
       logic, the register strip, the PMA's halo and the PMA
     - 90.3
     - 84.0 over 5.4, 10.0 and 90.0
   * - spine above the partitions
     -
     - 9.45
   * - die, with core margins of 0.864 um east and west and 1.08 um north
       and south
     - 530.1
     - 211.4

The die is 112,061 um2, within the goal of 115,700 um2 that the outline at
56% sets, and 2.51 times as wide as tall. The top's own utilization at the
floorplan is 56.5%. The fabric and test pins stand on the west edge beside
the spine, on M4 and M6 in proportion to the pins that each layer takes at
two tracks a pin (92 and 69 of the 161), since every one of their wires runs
east along the spine. The partitions therefore
start at the core's west edge. The east and west core margins are a multiple
of the macros' 0.432 um grid, so that G0 stands exactly on that edge, and the
north and south margins a multiple of the 0.27 um rows, so that the rows'
rails fall on the M2 tracks.

The spine's height comes from a track count. ``scripts/spine_cuts.tcl``
counts, on a placed top, the nets whose pins lie on both sides of a vertical
cut at the middle of each partition and in the channel east of G3, and sorts
them by function (repeaters are looked through to the units that they join,
and a chain link on a functional net counts with that function). On the
placed top of release 1.0 the busiest cut was above G1:

.. list-table:: Nets across the spine, release 1.0 (layout of commit 66621b2)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - function
     - G0
     - G1
     - G2
     - G3
     - east
   * - AXI registers, internal
     - 103
     - 202
     - 7
     - 4
     - 1
   * - AXI registers, status and events
     - 38
     - 0
     - 2
     - 1
     - 1
   * - CAN and LIN
     - 6
     - 10
     - 7
     - 12
     - 0
   * - clocks
     - 3
     - 3
     - 2
     - 3
     - 11
   * - configuration requests
     - 0
     - 46
     - 40
     - 36
     - 0
   * - configuration responses
     - 0
     - 15
     - 0
     - 0
     - 0
   * - down-links
     - 41
     - 41
     - 64
     - 48
     - 33
   * - receive path
     - 0
     - 1
     - 57
     - 161
     - 331
   * - register fields to the tunnel units
     - 0
     - 7
     - 0
     - 0
     - 0
   * - resets and interrupts
     - 7
     - 8
     - 5
     - 1
     - 2
   * - scan
     - 101
     - 37
     - 62
     - 60
     - 22
   * - transmit path
     - 0
     - 7
     - 44
     - 38
     - 72
   * - up-links and arbiter
     - 47
     - 77
     - 52
     - 23
     - 0
   * - **total**
     - **346**
     - **454**
     - **342**
     - **387**
     - **473**

The 112 static bits of LOCAL_MAC, PEER_MAC and ETHERTYPE crossed few cuts
themselves, because they pulled the encapsulator and the decapsulator west to
the AXI registers (x 210 um). The cost showed elsewhere: the AXI registers
were spread over 160 um of the spine (their internal nets, 202 at G1), and
the transmit and receive streams ran the length of the spine to and from the
east end. The scan chains, ordered by height within each quarter of the
flops by x, ran back and forth along the spine, up to 101 nets at one cut.

Two changes take that demand away at its cause. The header registers stand
at the east end beside the tunnel units, on the configuration bus, and the
five configuration responses are merged on their way west (see Configuration
beats). The
top's chains are stitched in stripes of 5 um along the longer side of each
chain's band, every second stripe the other way, with the flops of each clock
net kept together. The partitions' chains keep their order. On the placed
top of the changed design:

.. list-table:: Nets across the spine, release 1.1 (placed top)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - function
     - G0
     - G1
     - G2
     - G3
     - east
   * - AXI registers, internal
     - 53
     - 10
     - 7
     - 3
     - 1
   * - AXI registers, status and events
     - 33
     - 1
     - 0
     - 2
     - 2
   * - CAN and LIN
     - 8
     - 8
     - 8
     - 8
     - 2
   * - clocks
     - 3
     - 2
     - 2
     - 2
     - 7
   * - configuration requests
     - 33
     - 23
     - 23
     - 43
     - 0
   * - configuration responses
     - 0
     - 17
     - 17
     - 17
     - 0
   * - down-links
     - 28
     - 39
     - 41
     - 41
     - 33
   * - receive path
     - 0
     - 5
     - 7
     - 9
     - 370
   * - register fields to the tunnel units
     - 0
     - 0
     - 0
     - 0
     - 1
   * - resets and interrupts
     - 3
     - 5
     - 4
     - 3
     - 2
   * - scan
     - 44
     - 33
     - 26
     - 16
     - 23
   * - transmit path
     - 0
     - 2
     - 10
     - 36
     - 93
   * - up-links and arbiter
     - 35
     - 76
     - 63
     - 2
     - 0
   * - **total**
     - **240**
     - **221**
     - **208**
     - **182**
     - **534**

The long wires have the horizontal tracks of M4 (20.8 a micron) and M6 (15.6
a micron, 13.1 once the grid's 2 x 0.288 um straps every 5.4 um are taken
out), 33.9 tracks a micron in all, since the spine's own cells take M2 for
their pins and local wires. Release 1.0 routed with 23 global-route
overflows, all in the spine above G1, where the count above gives 454 nets
against its 586 tracks (77%). A test build of the changed design on release
1.0's partition with a 9.45 um spine had 282 nets at its busiest cut (G3,
88% of 320 tracks, most of them local to the tunnel units that stood there)
and routed globally without overflow. The spine is therefore 9.45 um (35
rows). With the reshaped partition that brings the top to 56% at 2.5:1, and
it holds the 161 fabric and test pins at two tracks a pin on M4 and M6,
which need 8.9 um. On the release's own placement the busiest cut has 240
nets (G0, 75% of the tracks). The cut east of G3 lies in the channel beside
the SRAM row, among the east end's own cells, so its count is no spine
figure.

Channels and keep-outs:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - item
     - size
     - reason
   * - channel between partitions
     - 1.08 um
     - every partition pin is on the north edge, so no top wire runs between
       partitions; the target allows at most 10 um
   * - spine
     - 9.45 um
     - 282 nets at its busiest cut against 320 tracks of M4 and M6, routed
       globally without overflow (see the track count above)
   * - channel east of G3
     - 8.6 um
     - the wires between the logic under the SRAM row and the spine
   * - shared channel of each SRAM pair
     - 11.0 um
     - buffer control logic and the hold buffers of the 2 x 267 signal pins
       that face it on M4, with 707 vertical tracks on M3, M5 and M7
   * - PMA halo, north and west
     - 10 um
     - no cells
   * - over the PMA
     - M1 to M7
     - no routing, except the last 0.5 um at the pin face

Routing layers are M1 to M6 in a partition and M1 to M7 in the top, with M8
and M9 for power. The top has only M7 (vertical) above a partition, so every
east-west wire of the top runs in the spine, and the CAN and LIN wires cross
it down to their group, the receive wires through their input registers in the
spine.

Clock tree
~~~~~~~~~~

The core clock starts at ``u_pma/tx_clk`` in the south-east corner and passes
the test clock mux beside the PMA. Three trees hang on the mux output:

* The partitions' tree. A feed runs from beside the mux up the east end and
  west along the spine to the middle of the partition row, and splits there
  into branches of equal length (130 um, then 65 um) down to one buffer above
  each partition's clock pin. BUFx16f repeaters stand 80 um apart, so the
  four pins are clocked alike.
* The east tree, over the top's registers and SRAM clock pins east of G3,
  built by the tree builder from a root buffer beside the mux.
* The spine tree, over the top's registers along the spine, built by the tree
  builder from the end of a trunk that runs from beside the mux up the east
  end and west along the spine to the mean position of its registers, with a
  BUFx16f repeater every 80 um. Routed, repeaters 120 um apart read up to
  106 ps of slew at SS.

The top's registers stand in two places, about 1,900 clock pins east of G3 and
1,000 along the 430 um of spine over the partitions. One tree over both, as
built for release 1.0, takes its root to the centroid of all of them in the
spine, 270 um from the mux, and its branches back east ran through the
channels beside the SRAMs. On the release 1.1 outline that tree spread over
388 ps at SS. Each tree's root stays where it is placed.

The partitions carry their own trees, whose insertion their timing views give
as clock tree path arcs. The partitions' registers are the latest of the three
groups, and the east and spine trees each get a delay chain of BUFx2 cells
beside the mux, so that the three groups see the clock at the same mean time
at SS. The chains are set on placement estimates at the tree stage. Routed,
the partitions' feed and the spine's trunk, which are mostly wire, come out
later than estimated, so the ECO sets the chains again on the extracted wires
before it lines up the port registers. The chains are cells, so the groups
also come apart at FF, where hold repair takes up the difference. The divided clock's gate, an ICGx4, is joined to the spine tree
where the AXI registers come out level with the core registers. The clock muxes
and the gate keep the places that placement gives them, near their inputs. The
scan clock runs from its west pin along the spine to the muxes, and the
forwarded ``axi_clk_o`` back the same way, both with a repeater every 60 um.
The RX capture registers have their own short tree from ``u_pma/rx_clk``.

Every pin of the clock trees is held to a transition of 85 ps by the
constraints (``set_max_transition -clock_path``) at every corner. The
sign-off holds a register's clock pin to 60 ps at TT, and a BUFx12 driving 40
to 160 fF makes its edge 1.45 times slower at SS than at TT, so 85 ps at SS is
that bar carried to the corner at which the tree is built. After the tree
builder, every driver whose loads see more than 80 ps on placement estimates is
sized up one step (BUFx2 to BUFx24, ICGx1 to ICGx5), and a net whose driver is
at its largest size, or whose loads lie over 100 um away, is split in two
halves by position, each behind a BUFx12. The 5 ps left for the routed wires
is kept small, because every driver sized up makes its branch earlier. The
ECO repairs the routed tree again at a bar of 75 ps (*ECO on the routed top*).
On the layout of commit 1bfd710, before that, the flow's extraction, which flat
timing reads, put the input of the spine trunk's second repeater at 96.1 ps at
SS. On the layout of commit ef218ed the sign-off's extraction holds every clock
pin within 85 ps, and flat timing reads 83.7 ps at SS and 76.9 ps at FF at the
worst tree pin. The tree stage spreads core_clk's registers over 48.4 ps at
SS.

In shift, scan_clk reaches the RX registers through that short tree and the
core registers through the long one, some 450 ps later at SS. The functional
paths between the two sides are not captured in shift, since every scan flop
then takes its scan input, and the shift mode's constraints cut their hold
(see Test). A delay chain of BUFx2 cells on the RX mux's scan arm was tried
and left out: cell delay scales with the corner and the core tree's wires do
not, so a chain level at SS left the RX side 90 ps early at FF.

TX timing. core_clk is defined on the PMA's own ``tx_clk`` pin, and the PMA
samples ``tx_data`` on the edge at that pin, while the launch register fires a
full insertion delay later. The insertion delay to the launch register therefore
comes straight out of the setup budget:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core period
     - 1,241
   * - PMA setup at ``tx_data``
     - -110
   * - setup uncertainty
     - -37
   * - left for clock insertion, clock-to-output and wire
     - 1,094
   * - clock insertion at the top's registers (SS mean after the tree, which
       lines them up with the partitions' registers)
     - 661
   * - slack before clock-to-output and wire
     - about 430

The hold check (25 ps at the PMA and 8 ps of uncertainty) is met by the
insertion delay itself. The launch register stands next to the pins, so its
wire is short and the slack stays near 400 ps. Because the top's registers
are lined up with the partitions' registers, whose pins lie up to 500 um
from the root, the insertion is about twice what the top alone would need.

RX capture. ``rx_data`` changes 60 ps after the edge at ``u_pma/rx_clk`` at the
earliest and is valid 190 ps after it at the latest. Capture is therefore a
hold problem: the short RX tree's insertion, plus the capture flop's hold time
and 8 ps of uncertainty, must stay below 60 ps (57 ps with the 5% early
derate) plus the data wire, and hold buffers make up the rest. Setup leaves
1,241 - 37 - 200 (190 ps with the 5% late derate) less the flop's setup time,
about 1,000 ps, so the hold buffers cost nothing on the setup side. The PMA
views carry both edges as separate conditional arcs, so that hold is checked
against 60 ps and setup against 190 ps at every corner.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The routed top is changed by a scripted ECO (``make eco-chromite_gw``)
ahead of its GDS. Each step is a session of one corner on parasitics extracted
from the database. A net that an earlier step changed has no wire until the
route step, and takes a pi model and an Elmore delay for each load from its
pins' placement (half-perimeter length; M4's resistance and capacitance a
um from the platform's layer table for a clock net, its signal figures for
the rest). Read with their pin loads alone, such nets set the registers
below a changed clock net early in the hold steps: on the layout of commit
1bfd710, ``scan_in[0]``'s path to ``u_clk_rst/reset_stage2[0]``, clocked
below a leaf net that the clock step had split, read +16 ps of shift hold
at FF after its hold step and -25 ps once routed.

The top reads each partition through its Liberty, whose clock-to-output
comes from the partition's own run. Flat timing across both levels read
G0's ``dn_ready`` 7.7 ps earlier than that view (475.3 against 483.0 ps at
FF), and the path into ``u_down_slice0`` missed hold by 0.2 ps there while
the top's sign-off read +6.5 ps. The timer applies no derate to a view's
arcs, so every ECO session gives the clock pins of the 474 registers that
a partition's output reaches 16.3 ps of hold uncertainty in place of 8 ps.
Hold repair and the slower twins then keep 8.3 ps more (4% of the view's
207 ps) on every path that a partition launches. The 24 CAN and LIN input
registers take 38 ps, since ``can_rx[5]``'s path lost 30 ps of shift hold
between its hold step and the sign-off on an earlier layout, and in the
shift sessions so do the four registers that take ``scan_in[0]`` to
``scan_in[3]`` at the top, since ``scan_in[0]``'s path, with its four hold
buffers at RVT, lost 16 ps between its hold step and the sign-off (the
other scan inputs end at the partitions' pins). In the shift sessions the
registers of the core tree that take a chain step from a register of the
short RX tree take 38 ps too, since such a step read -0.6 ps in the ECO and
-15.4 ps in the sign-off on the layout of commit e86cdc7.

The CAN and LIN inputs need about 150 ps of hold delay in shift at FF, while
their setup at SS leaves little room for the same buffers, because the
spine's wire-bound tree clocks their registers early at SS and late at FF
against the mean. The func session at SS records each input's setup slack,
and the shift session at FF then takes back its own new hold buffers from an
input whose buffers, at 2.5 times their FF delay, would leave less than
20 ps of that slack, as long as the path keeps 16 ps of hold over the
clock's own uncertainty on the ECO's wire estimates. That floor is below the
route step's loss on these inputs, and one of them missed shift hold by
1.0 ps on the layout of commit 0d55a47.

A hold uncertainty set on a clock pin replaces the clock's setup uncertainty
there too, so each such pin also takes the constraints' 37 ps for setup.
Without it the ECO of commit 1bfd710 read the CAN and LIN input paths 37 ps
better at SS than the sign-off (+30.3 against -6.7 ps) and kept the hold
buffers and slower twins that made them miss.

1. At SS, the delay chains beside the mux are set again on the extracted
   wires, since the trunks route slower than their estimates, and the three
   groups' mean arrivals are brought within 10 ps of the latest. The drivers
   of clock pins over 75 ps on the routed wires are then sized up or their
   nets split, as after the tree, in three rounds, each reading the nets
   that the one before changed on their estimates; a net whose driver
   switches in under half of that is split, since its wire sets its slew
   (the spine trunk's net into ``core_clock_spine_wire_2`` routed 101 um and
   read 96.1 ps at SS behind a BUFx24 at 17.6 ps; split, it read 35.2 ps at
   the new buffer's input on the layout of commit fe7ca0e). The bar stands
   10 ps under the constraints' 85 ps because a sized driver loads the net
   above it more and the route step's new signal wires beside the kept
   clock wires add more: on that layout the AXI clock gate's CLK read
   78.1 ps before the ECO and 91.8 ps after it. A clock input port over the
   bar at its first load gets a BUFx8 beside its pin, since the scan
   clock's trunk starts 58 um from its pin and the port's driving cell drove
   it at 97.8 ps. The levelling comes first because a changed net is read
   on estimates until the route step; on the layout of commit fe7ca0e the
   routed groups' mean arrivals at SS were 713.4 ps (partitions), 719.8 ps
   (east) and 698.7 ps (spine). Then the port registers of core_clk (the ends of the top's scan chains
   and the CAN and LIN input registers) are brought within 30 ps of the mean
   clock arrival at all of core_clk's registers, which the port delays count
   from and the sign-off holds them to within 62 ps. A late one takes a
   clock buffer of its own beside it, on the leaf net within 40 um that
   brings it nearest the mean, and moves only where that brings it nearer,
   as does an early one. A late one that no leaf brings nearer takes the
   faster Vt twin of the clock buffers and gates above it, from its leaf up
   to four levels, which keeps every wire, and a gate passed on the way that
   still leaves it over 30 ps late takes its clock from the input of the
   buffer above it, since the leaves near the input registers
   above G0 all come some 60 ps after the mean. On the layout of commit
   b5f443f the faster twins alone left ``u_can_rx_register/sampled[15]``
   65 ps late, and the sign-off read it 63.5 ps (TT) and 69.0 ps (FF) from
   the mean. A register
   whose clock pin has more than 60 ps of slew gets such a buffer too. A
   register that its leaf buffer reaches only across an SRAM, the PMA or a
   partition gets a buffer on its own side in the same way, since such a
   leaf wire, routed round an SRAM pair, reached 149 ps of slew at TT. Each
   input buffer that sees a slew miss at its input moves beside its pin as a
   BUFx4, since the placer puts the buffers of the west pins by their loads
   in the spine. Slew and
   capacitance are then repaired with a 30% margin, and setup with a 30 ps
   margin, on wires estimated from the placement, because the repairer reads
   no extracted wire.
2. Hold is repaired at FF, then at SS, with the flow's 16 ps margin, first in
   the flow's constraints and then in the shift mode's, where the functional
   inputs count from scan_clk's mean arrival. Both may use the kit's hold
   buffers (HB1xp67 to HB4xp67, LVT and RVT), which the flow otherwise
   leaves out. The RVT forms give the most delay a cell, which matters at
   the west end of the spine: each AXI input needs 4 to 5 of these cells in
   shift at FF, beside the pins. With the LVT forms alone the shift session
   at FF put in 508 cells on the layout of commit 3a86395, the global router
   of the route step sent nets from the west end over ``u_group0`` on M6,
   and the detailed router left 105 violations there, shorts to the
   partition's supply among them. With the RVT forms it put in 432, and the
   route step ended with no violation.
   The shift sessions read the sequential Liberty without the clock gates'
   ``when`` condition on the clock arc, since the timer passes no edge
   through a gate whose enable is held by case analysis, and the divided
   clock's registers would go untimed. In shift, ``axi_clk_o`` carries
   scan_clk through the divided clock's gate and is held for hold to the
   registers' mean arrival, and the repair leaves a port that a clock
   drives alone. Its gate stands on the spine's gated branch, ahead of the
   registers, and on the layout of commit b5f443f the port read -15.0 ps at
   SS in the sign-off. The shift sessions therefore put BUFx2 cells ahead
   of the port's buffer until it meets the margin.
3. Every signal wire is taken off, slew and capacitance are repaired once
   more on wires estimated from the placement, and the top is routed again.
   The hold steps see no wire on the nets that the steps before them
   changed, so a hold buffer can come to drive a long net (two of the AXI
   registers' drove 110 um of the spine). The detailed router stopped with a
   segmentation fault when it was to route only the changed nets around the
   old wiring. The clock nets that no step changed keep their wires, since
   new buffers hang on leaf nets alone and a Vt twin keeps its wires. Routed again among the signals, a
   branch net across the SRAM row went round it, and its leaves came 160 ps
   late. The step stops if the detailed router leaves a violation.
4. Cells on setup paths under 35 ps of slack, and drivers of pins over the
   slew limit, take their faster Vt twin. The twin has the same footprint
   and pins, so no wire moves. A swap that takes the hold slack through the
   cell below 5 ps, or lower where it was already below, is taken back. The
   routed database is written before extraction, which drops the router's
   patches, and the swaps are made on a fresh copy of it.
5. Hold endpoints under 8 ps, at FF in both modes and then at SS, take the
   slower Vt twin (SLVT to LVT, LVT to RVT) of cells on their paths, from the
   endpoint back, again without moving a wire. A twin stays only where it
   raises the endpoint's hold and leaves the cell's setup slack at least
   30 ps at SS, or 150 ps at FF. A last session at SS takes back every twin
   that leaves less than 30 ps of setup.
6. The touchup steps mend what the final wires show. At SS, the drivers of
   clock pins over 78 ps are sized up or their nets split, and data nets
   over the slew limit are split, since the route step lays the sized clock
   drivers' nets anew among the signals (two leaf buffers of the spine's
   register tree read 85.5 ps at SS on the layout of commit 3a86395). Hold
   misses at FF, in func and then in shift, take HB1xp67 cells at a 4 ps
   margin, without the route step's allowances on the CAN, LIN and scan
   inputs and the chain steps from the RX tree. Each ps of hold at FF costs
   about 2.5 ps of setup at SS, so a last session at SS takes back every new
   hold cell that leaves less than 20 ps of setup, and its endpoint's miss
   stays. The bar allows for the new cells' nets, which that session reads
   on estimates: a cell kept at 10.95 ps there read -4.3 ps once routed. Only the changed nets are
   routed again. The detailed router can stop at a pin of an untouched net
   that a new cell leaves without an access point (DRT-1231), and that
   net's wire then goes as well.

Only new, moved and resized cells are legalized.

Power
-----

VDD and VSS are fed from a bump grid on M9 over the whole die, through M9
straps at a 21.6 um pitch of each net, M8 straps at 10.8 um, M7 straps with
via stacks down to the partitions' M6 straps, and M5 and M6 straps over M1
and M2 rails. The SRAMs' M4 supply bars join the M5 straps. VDDA is its own
net, with M9 straps only over the PMA, fed from its own bumps, and never
joined to VDD. VSS is shared. The flow checks each supply net of the top
(``check_power_grid``) once placement has put every cell on a row, and stops
if one does not reach its pins. At the floorplan the tie cells still stand
at the core's corner off the rails, so the check would fail there.

No two bumps of the die may be closer than 19.5 um. Each rail has a bump
every 43.2 um in both directions over its M9 straps, and the VSS bumps sit
half a pitch off the VDD bumps in both directions, so the two rails
alternate.

Over the PMA the grid gives way to five rows of bumps, one bump spacing
apart and centred on the PMA's middle VDD bar. From south to north the rows
belong to VSS, VDDA, VDD, VDDA and VSS, so that the PMA's 40 mW on VDDA and
its 48 mW return each have two rows, against one row for its 8 mW on VDD.
Each row has a bump on the M9 straps of its net that cross the PMA, from the
east, leaving out a strap that stands closer than the spacing to the row's
last bump. A grid bump closer than the spacing to one of these is left out.
The VDD and VSS straps run in pairs 3.2 um apart, so bumps of the two rails
on one pair must stand a row apart. On the routed top ``make bump-sources``
places 52 VDD, 54 VSS and 6 VDDA bumps, with these rows over the PMA:

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - row
     - y (um)
     - net
     - straps, x (um)
   * - -2
     - 15.02
     - VSS
     - 504.86, 526.46, 548.06
   * - -1
     - 34.52
     - VDDA
     - 498.46, 520.06, 541.66
   * - 0
     - 54.02
     - VDD
     - 501.66, 523.26, 544.86
   * - 1
     - 73.52
     - VDDA
     - 498.46, 520.06, 541.66
   * - 2
     - 93.02
     - VSS
     - 504.86, 526.46, 548.06

Over the PMA the free M9 tracks between the core's straps, at the core
straps' width and spacing, are filled from the east side of each gap. VDDA
takes a track wherever it stands at least the bump spacing from its last
strap, which gives three VDDA straps 21.6 um apart and three bumps in each
VDDA row. VSS takes the other tracks, with a via onto each of the PMA's VSS
bars, since the PMA returns both its VDD and its VDDA current on VSS. With
the PMA's current entering at the middle of its M8 bars, the drop is set by
the run along the bars to the nearest M9 strap and along that strap to a
bump, so more straps over the macro lower it where more bumps could not.

A bump lands on its strap through a 9.6 um pad, so the sign-off feeds each
bump as a row of points at the strap's width apart along 9.6 um of the strap.
``make bump-sources`` writes the points from the routed grid into the top's
sign-off configuration, and fails if two bumps are closer than the spacing.

The static IR drop adds across the levels, so the specification's 3% on VDD
is shared out as 2% in the top and 1% inside a partition. VSS takes the same
shares, 2% in the top and 1% inside a partition. A cell sees VDD less VSS,
so a rise of VSS costs it as much as a drop of VDD, and VSS carries the
return of both VDD and VDDA. Its straps match those of VDD, so the same
shares ask the same of both rails, and each level's sign-off holds every
supply net to one bar. Where both rails reach their bars at one cell, that
cell sees up to 6% less than the supply. VDDA is held to 2% in the top. Each
SRAM is taken at 3 mW. The PMA draws 40 mW on VDDA and 8 mW on
VDD, but the sign-off charges a macro's whole power to every supply net it
touches, so it counts with 48 mW on both nets, which is pessimistic on each.
The logic's power is taken from the activity of the workload run.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 clocks every register in every cycle, and gates clocks only at
the AXI clock's divider and the RX FIFO's rows. The table gives its power at
TT on the layout of commit ef218ed. The partition's figures are the
sign-off's, on the activity of its gate-level workload run (``test=burst``,
a burst of two-word fragments on the down-link with the buses idle). The
top's own figures come from ``scripts/power_table.py``, which takes the
activity of the RTL trace of ``test=workload`` (cycles 5,000 to 9,000, in the
back-to-back received frames) onto the routed top's registers and lets the
timer carry it through the logic, capped at one change a cycle. On the
partition's burst the same script reads 26.94 mW against the sign-off's
26.17 mW. Light traffic is taken from the run in which the links are
quietest while the clocks and the age scanner run: the partition's
``test=scanner`` (cycles 200,000 to 300,000, with the down-link busy in 0.2%
of the cycles and one CAN bus sending now and then) and the top's
``test=registers`` (register accesses only, with idle blocks on the RX line).
Each SRAM is also charged the specification's 3 mW, which is listed apart
and is the same in every row.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW at TT, release 1.1
     - partition, workload
     - partition, light
     - top's own, workload
     - top's own, light
   * - clock network
     - 7.68
     - 7.68
     - 3.82
     - 3.82
   * - registers
     - 8.43
     - 8.39
     - 4.02
     - 3.83
   * - combinational
     - 0.86
     - 1.26
     - 3.08
     - 1.98
   * - SRAMs, Liberty
     - 9.20
     - 9.19
     - 9.20
     - 9.19
   * - level without the SRAM estimates
     - 26.17
     - 26.52
     - 20.11
     - 18.82
   * - SRAM estimates
     - 12.00
     - 12.00
     - 12.00
     - 12.00

The partition's light figure and both of the top's come from the project's
script. Clocking draws most of the power at both levels whatever the
traffic: a register's clock pin draws 1.02 uW at 805.66 MHz (0.51 uW on
axi_clk) whether or not its data changes, and an SRAM's clock pin 2.7 pJ a
cycle (2.17 mW) whether or not it is selected. So light traffic saves under
2% in the partition and 6% in the top. Leakage is 0.73 mW in the partition,
of which 0.52 mW is the SRAMs' and 0.14 mW the SLVT cells' (17.9% of the
cells, 68% of the cells' leakage), and 0.61 mW in the top (21.7% SLVT).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit, partition at the workload
     - cells
     - mW
   * - clock tree
     - 766 buffers
     - 7.72
   * - ``u_reassembler``
     - 1,549 flops
     - 1.96
   * - ``u_group_regs``
     - 1,529 flops
     - 1.61
   * - ``u_segmenter``
     - 990 flops
     - 1.02
   * - ``u_classifier``
     - 841 flops
     - 0.89
   * - ``g_can[0..3].u_can``, each
     - 670 flops
     - 0.76
   * - ``u_up_link_port``
     - 221 flops
     - 0.23
   * - ``g_lin[0..1].u_lin``, each
     - 144 flops
     - 0.15
   * - ``u_down_link_port``, ``u_cfg_target``
     - 69 and 83 flops
     - 0.10 each

In the top the clock tree draws 3.82 mW, and the receive path (``u_gearbox_rx``
0.83, ``u_pcs_rx`` 0.76, ``u_mac_rx`` 0.74, ``u_rx_fifo`` 0.65,
``u_ingress_buffer`` 0.58 mW) and the transmit path (``u_pcs_tx`` 0.55,
``u_gearbox_tx`` 0.51, ``u_mac_tx`` 0.31 mW) draw the most of its cells,
followed by ``u_egress_buffer`` (0.42), ``u_axi_regs`` (0.33) and the eight
link slices (0.49 mW together).

Register banks
~~~~~~~~~~~~~~

A bank is the set of flops that load under one condition.
``scripts/register_banks.py`` finds the banks in the RTL (Yosys, after
``opt_dff``), runs the level's bench on that netlist with each load
condition as a named wire, and counts the cycles in which each condition
holds. The shares below are of the workload's cycles out of reset.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - bits loading in
     - partition, workload
     - partition, light
     - top's own, workload
     - top's own, light
   * - under 10% of the cycles
     - 5,486
     - 5,626
     - 2,178
     - 2,344
   * - 10% to 50%
     - 310
     - 170
     - 272
     - 256
   * - 50% or more
     - 2,548
     - 2,548
     - 1,378
     - 1,228

In the partition, 1,712 of the bits at 50% or more have no load condition
(the context pipeline, the link ports' data path, the synchronizers and the
bit timing's prescalers), and 836 have one that always holds, chiefly the
22 event counters of ``u_group_regs`` (704 bits), which add their increment
in every cycle, zero or not. The largest banks that hold are the
segmenter's frame fields (64 bits for each CAN bus), the reassembler's
transmit head fields (64 bits for each bus) and LIN data (64 bits for each
LIN bus), the up-link port's four queue words, the CAN controllers'
received identifier, header, acceptance field and CRC registers, the
acceptance windows (736 bits at 8 windows) and the configuration registers
(584 bits). None of them loads in the burst. In the top the banks under 10%
include the RX FIFO rows, which are already gated (528 bits, 6% each), the
AXI registers (388 bits, idle in the window), the buffer control and header
registers, and the link slices' skid entries. The MAC, PCS and gearbox
registers load in half the cycles or more and are not gated.

The targets of release 1.2 follow from the table. Each level's power
without the SRAM estimates must fall by 20%: from 26.17 to at most 20.94 mW
in the partition, and from 20.11 to at most 16.09 mW in the top. Gating the
partition's banks under 50% takes out at most their clock pins' share
while they hold (5.6 mW), their feedback muxes (a part of the 0.86 mW of
combinational power) and the part of the clock network below the gates,
which is in proportion to the flops behind them (70% of the flops, so up to
5.4 mW of the 7.68 mW, less the trunk and the gates' own 0.7 uW each). The
plan's reckoning took 26 mW as the logic's power, but 9.20 mW of it is the
SRAMs' own clock pins, and the register clock pins and muxes together are
9.3 mW, so gating the banks under a tenth of the cycles alone gives about
8 mW, not 10. Gating each SRAM's clock to the cycles in which it is
selected takes its 2.7 pJ a cycle out of every other cycle: in the workload
the payload SRAMs are selected in 3% and 1.5% of the cycles, the segment
SRAM in none, the context SRAM in most, and the top's ingress SRAMs in 9%
and its egress SRAMs in none. The SRAM estimates are fixed figures and
carry no part of this saving.

Clock gating
~~~~~~~~~~~~

From release 1.2 each bank that loads in under half the workload's cycles
and is at least 8 bits wide takes its clock through its own gate, the
``clock_gate`` wrapper (ICGx1). The gate's enable is the bank's load
condition, ORed with the reset where the bank has one, and the bank's D
input has no path back from its Q, so the gate alone decides when the bank
loads and a fault in the enable changes what the bank holds. Every register
holds in every cycle what it held in release 1.1, so no transfer, latency or
register response moves.

A closed gate draws 0.7 uW (the RX FIFO's row gates at the workload) and
takes 0.26 um2, against 1.02 uW of clock power and about 0.13 um2 of
feedback mux for each flop that it serves. Power therefore breaks even at
one flop and area at two. A gate also adds a load to its enable's logic and
a branch to the clock tree, and every gate slows the benches' RTL
simulation, so banks under 8 bits stay ungated, but for a few control
registers of 4 to 7 bits whose load condition is already a decoded write or
strobe.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - unit
     - gates
     - bits
     - enables
   * - ``u_group_regs``, ``u_cfg_target``, ``u_classifier``
     - 91
     - 2,300
     - a register write to the bank's address, a counter's event, a read,
       a configuration beat, a frame's key
   * - ``g_can[0..3].u_can``, each
     - 10
     - 431
     - the bit engine's registered sample and preparation strobes, a CRC
       shift, a received header or byte, a payload word, an error counter
       event, the TDC's measurement
   * - ``g_lin[0..1].u_lin``, each
     - 3
     - 86
     - the bit tick and mid-bit strobes, a slot load, a received byte
   * - ``u_segmenter``, ``u_reassembler``, link ports
     - 118
     - 1,934
     - a frame's verdict, a stored byte, a buffer's close, a fragment's
       start, a page allocation, a transmitted word, a queue push, a skid
       fill
   * - each SRAM wrapper
     - 1
     - the macro
     - the SRAM's select, ``ce``
   * - top's own logic
     - 54
     - 1,326
     - an AXI transfer, a configuration access or beat, a header register
       write, a counter's event, a word taken by the arbiter or the
       encapsulator, a stored or read row of the frame buffers

The partition has 259 gates and the top 67 of its own, with the RX FIFO's
eight and the AXI clock's divider. The context pipeline, the link ports'
data path, the bit timing's prescalers, the MAC, PCS and gearboxes, the
synchronizers and the link slices' output registers load in most cycles and
are not gated. Two of the top's counters (``rx_good`` and
``rx_drop_overflow``) and the ingress buffer's row pointers stay ungated
because their load conditions come through the row subtraction, too late
for a gate.

An SRAM's gate opens only in a cycle that reads or writes it, so the macro
sees no clock edge in any other cycle. Its read data then holds the last
read instead of going unknown as in the kit's model, and the design uses
read data only in the cycle after a read, as before.

The partition's tree is built by the tree builder from the clock port through
every gate. It levels the gated branches against the rest by delay buffers
ahead of the shorter branches, which it does only across the nets that it
finds itself, so the flow names none to it. On the layout of release 1.2 the
tree stage spreads the registers over 72.8 ps at SS (39.2 ps without gates)
around a mean insertion of 468 ps (355 ps), and the gates' own clock pins
arrive 93 ps ahead of that mean. An enable is checked at its gate's clock
pin, so it has that much less time than a path between two registers, less
the latch's setup, which is about that of a flop: an enable must arrive by
about 1,241 - 37 - 93 - 30 = 1,080 ps after its launching edge at SS. Each
SRAM's gate is an ICGx4, since the SRAM's clock pin is a large load, and it
joins the tree net whose arrival brings the SRAM's clock within 15 ps of the
registers' mean at SS. The scan chains keep the flops behind each gate
together, so that a chain steps between gated and ungated registers only on
entering and leaving a bank.

The partition's constraints drive the clock port from a BUFx2 (RVT), and the
tree builder puts its root buffer at the centre of the registers, about 130
um from the pin, so the port takes a BUFx8 beside its pin once the tree is
built. Without it the port's own net read 149.4 ps at the pin and 167.4 ps
at the root buffer's input at SS on the flow's extraction. After the tree is
built, every driver whose own output or loads see more than 75 ps on
placement estimates is sized up or split, as in the top (*Clock tree*),
since the partition has no ECO and its constraints hold every clock pin to
85 ps at every corner. A driver's output counts as well as its loads, since
an SRAM's gate (ICGx4) read 87.6 ps at its output against 66.7 ps at the
SRAM's clock pin, and the SRAMs' gates become ICGx5. A split places its
buffers by the loads' pins, which on an SRAM lie at its edge. The tree
builder's own tree had gates driving the roots of their trees at up to 132
ps. A gate sized up so comes out fast, and the scan enable puts every
register of the partition on a port path, which the sign-off holds within 62
ps of the mean arrival. So each gate whose registers then lie more than 30
ps from the mean at SS moves to the tree net within 60 um whose arrival
centres them on it, in two rounds, since each move shifts the mean. The slew
repair then runs again, because a moved gate loads its new net, a delay
buffer's among them. In the run record *Both levels after the CAN_CTRL read
mend* this took the registers from -86.7 to +36.8 ps around the mean to a
spread of 77.7 ps (-34.1 to +43.6 ps) at the tree stage. With the port's
buffer and the second repair, the routed partition's worst clock pin reads
82.8 ps at SS, 52.9 ps at TT and 39.0 ps at FF (run record *The partition's
clock port and SRAM gates*).

The top builds its trees on the nets that it lists, and there the tree
builder does not level gated branches. The east, spine and divided-clock
trees are therefore each split at their root into one net for the gates and
one for the other registers, each with a tree of its own, and the earlier of
the two gets a chain of BUFx2 cells until their means meet at SS. The gates
of the SRAMs stay with the registers, since they take their own tap, and the
rx_clk tree is not split, so that the RX capture registers keep their short
tree. Its gated registers, the RX FIFO's rows, are clocked about 115 ps
after the capture registers at SS, which hold repair covers.

Every gate's test enable is ``scan_en``, so in shift every gate is open and
every flop shifts on scan_clk. The shift mode's case analysis holds
``scan_en`` at 1, and ``shift_capture.py`` proves that the gates' ``SE``
pins, like the scan flops' own, take ``scan_en`` through buffers alone.

Test
----

The kit's DFFHQx4 has no scan twin, so it is kept out of synthesis.
Flip-flops are mapped to DFFHQN, and the flow swaps each for the SDFH of the
same strength and Vt at the floorplan, keeping its name. Chains are stitched by
location after global placement, each over one quarter of the level's flops
sorted by x. A partition's chain runs down one half of its band and up the
other. The top's chain runs in stripes of 5 um along the longer side of its
band, every second stripe the other way, one clock net after another, so that
it crosses each cut of the spine only a few times and steps between the rx
and core trees at most once. SDFH has only a QN output, so the shifted
data is inverted at each flop of a chain and the shift test allows for it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - level
     - ports
   * - 0 to 3
     - top
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4g + 4 to 4g + 7
     - group g
     - ``scan_in[4g+7:4g+4]``, ``scan_out[4g+7:4g+4]``

Shift runs at 100 MHz on scan_clk, with ``scan_mode`` = 1 selecting scan_clk at
both roots and opening the divider's gate, and ``scan_en`` = 1 opening the
remaining clock gates and selecting the scan inputs. Clock gates are ICGx1 through a
wrapper. No chain ends on the first stage of a synchronizer or on a CAN or
LIN input register (``u_can_rx_register``, ``u_lin_rx_register``), the first
flop on its pin. The flow's own constraints leave ``scan_en`` and ``scan_mode`` free, so that placement and
repair see the shift paths behind the clock gates, and the sign-off modes set
them by case analysis.

In shift every scan flop takes its scan input, so the shift mode cuts hold on
the scan flops' functional inputs between the RX and core registers, where the
two trees' insertion would make it read short against an edge that no capture
uses. The top's own functional input pins keep their hold check in shift, as
the sign-off requires of a clocked port. The script ``shift_capture.py`` proves
the cut: every scan flop's ``SE`` takes
``scan_en`` through buffers alone, and its next state with ``SE`` at 1 does not
read ``D`` (see Own sign-off scripts). The reset pin is asynchronous in shift
as in the functional mode. A capture mode, with ``scan_en`` at 0 on
scan_clk, is not among the signed-off modes. In the RTL the partition's
``scan_in`` is unread and its ``scan_out`` is 0.

A partition is one timing view for both modes, so the top cuts the paths
through the partitions' scan inputs in func, where every flop behind them
takes D, and the paths through their other inputs in shift, where every flop
behind them takes SI. Left in, each mode's checks at those pins asked for the
opposite repair of the other's. The script ``partition_pins.py`` proves both
cuts on the partition's netlist.

RTL freeze
----------

The RTL was frozen at commit 32aa574. Closure then changed it twice, and it is
frozen again at commit bc23627: the top took its CAN and LIN receive pins into
registers ahead of the partitions' synchronizers (for the timing at those
pins), and the LIN commander gained the two changes of findings 8 and 9 of the
verification record. For release 1.1 the top's RTL changed once more, for the
top's utilization (the utilization row of the pending list, 49.3% against
56%): the header registers moved to ``uplink_regs`` at the east end and the
configuration responses share one bus (commit f80864c, review cases E1 and
E2). The RTL was frozen again at that commit, with the partition's RTL that of
commit bc23627. For release 1.2 the RTL of both levels changed once more,
for power (sections Power at the workload, Register banks and Clock gating):
the register banks that hold their value in most cycles and every SRAM take
their clocks through gates, with every register holding in every cycle what
it held before. The RTL is frozen again with the clock gates, at the commit
that adds them. Later changes to the function are ECOs on the frozen design.
The areas below are measured on the present freeze, and the outline is what
the areas would give at exactly 56% and 2.5:1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - measured
     - at 56% and 2.5:1
   * - bus_group
     - 56,708 cells synthesized, 59,556 routed; 8,025 um2 of cells and
       3,872 um2 of SRAM routed, in a 104.3 x 197.6 um core (56.0% at the
       floorplan)
     - 20,619 um2 of core, 227.0 x 90.8 um, a shape that does not fit
       the row of four under the top's spine, so the partition takes the
       height that brings the top to 2.5:1
   * - chromite_gw
     - 23,496 cells synthesized, 5,617 um2 of SRAM and 5,400 um2 of PMA,
       with four partitions of 106.5 x 199.8 um (85,105 um2)
     - the goal of 115,700 um2 of die; the die is 530.1 x 211.4 um
       (112,061 um2), 56.5% at the floorplan and 2.51:1

Sign-off targets
----------------

These are the specification's targets. Each level has its own sign-off
configuration, and the partition is signed off whole before the top.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - corners
     - setup and hold at SS (0.63 V, 100 C) and FF, 5% OCV, extracted
       parasitics, in modes func and shift
   * - core_clk, rx_clk
     - 1,241 ps, setup uncertainty 37 ps, hold 8 ps
   * - axi_clk
     - 2,482 ps, generated, synchronous to core_clk
   * - scan_clk
     - 10 ns, mode shift
   * - AXI4-Lite inputs and outputs
     - 1,120 ps on axi_clk
   * - ``irq``
     - 1,000 ps on axi_clk
   * - CAN and LIN pins
     - 620 ps on core_clk
   * - scan pins, and every pin in mode shift
     - 40% of the clock period
   * - PMA pins
     - TX setup 110 ps and hold 25 ps, RX valid 60 to 190 ps, at the macro's
       own clock pins
   * - flat timing
     - across both levels, both corners, with the PMA figures above
   * - utilization
     - 56% in each partition and in the top
   * - channels between partitions
     - at most 10 um
   * - routing layers
     - partition M1 to M6, top M1 to M7, M8 and M9 for power
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - static IR drop
     - VDD and VSS 1% in a partition and 2% in the top, VDDA 2%, 3 mW per SRAM
   * - ``FIGURE uplink_rx_pct``
     - at least 100
   * - ``FIGURE eof_to_pma_cycles``
     - at most 20
   * - ``FIGURE fragment_cycles``
     - at most 2
   * - LVS
     - VDDA a net of its own

The figures are printed by the testbenches described in the chapter
Verification.
