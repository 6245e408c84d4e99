Interface
=========

This chapter gives what is seen at the ports and registers of both levels:
``chromite_gw``, as the chip sees it, and ``bus_group``, as the top sees each
partition. Formats that travel through the ports (link words, tunnel frames,
configuration beats) are defined in the specification, and the reset lengths
in its section Resets.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 13 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``can_tx``
     - out
     - 16
     - core_clk
     - CAN bus pins, from registers, 1 (recessive) in reset. Group g drives
       bits 4g to 4g + 3.
   * - ``can_rx``
     - in
     - 16
     - none
     - CAN bus pins, taken into a register of the top, 1 in reset, and
       synchronized in the partition, three core cycles in all
   * - ``lin_tx``
     - out
     - 8
     - core_clk
     - LIN bus pins, from registers, 1 (recessive) in reset. Group g drives
       bits 2g and 2g + 1.
   * - ``lin_rx``
     - in
     - 8
     - none
     - LIN bus pins, taken into a register of the top, 1 in reset, and
       synchronized in the partition, three core cycles in all
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - byte address, bits [1:0] ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - always 0 (OKAY)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - write response handshake
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk
     - read data, response always 0 (OKAY)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - read data handshake
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - AXI4-Lite channel reset, active low
   * - ``axi_clk_o``
     - out
     - 1
     - axi_clk
     - the forwarded axi_clk, stopped during ``rst_n``
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, level, from a register, 0 in reset
   * - ``rst_n``
     - in
     - 1
     - none
     - block reset, active low, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     - scan_clk
     - shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and opens the divider's gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 selects the scan inputs and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan_clk
     - chains 0 to 3 in the top, 4g + 4 to 4g + 7 through group g
   * - ``pma_txp``, ``pma_txn``
     - out
     - 1
     - analog
     - uplink TX lane, from the PMA
   * - ``pma_rxp``, ``pma_rxn``
     - in
     - 1
     - analog
     - uplink RX lane, to the PMA

The AXI4-Lite slave has no protection ports. The supplies VDD, VSS and VDDA
are listed in the chapter Integration.

AXI4-Lite behaviour
-------------------

The slave serves one access at a time. AWREADY, WREADY and ARREADY come from
registers and are 1 whenever the slave holds no address or data of that
channel, except around a reset (see Meeting points), so a write address and its data may arrive in either order or
together. When a write (address and data) and a read both wait, the slave
alternates between them, starting with the write after reset. Every response
is OKAY, and an address outside the maps below reads 0 and ignores writes.

An access starts in the first axi_clk cycle in which the slave holds its
address (and, for a write, its data) and no other access is under way. The
slave serves an access to a top register itself, except for the Ethernet
header registers LOCAL_MAC_LO, LOCAL_MAC_HI, PEER_MAC_LO, PEER_MAC_HI and
ETHERTYPE (0x14 to 0x24). A write to such a top register takes effect at the
end of that cycle and BVALID is 1 from the next. A read samples the register
at the end of that cycle and RVALID is 1 from the next. BVALID and RVALID then
stay 1 until the master takes the response.

Accesses to the group registers and to the five Ethernet header registers are
configuration accesses. The slave passes such an access to ``cfg_master``, which
runs it as configuration beats on core_clk at its target, a partition or the
header registers beside the encapsulator. The response follows once the
target's response has returned. Only one configuration access is outstanding
for the whole block. Measured in simulation with no other access under way,
the responses come as follows.

.. list-table:: Response latency
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - axi_clk cycles from the start of the access to BVALID or RVALID
     - axi_clk cycles from the address handshake (for a write the later of AW
       and W) to BVALID or RVALID
   * - top register, read or write
     - 1
     - 2
   * - Ethernet header register, read or write
     - 5
     - 6
   * - group register, read or write
     - 6
     - 7

A configuration write takes effect at its target before BVALID, three core
cycles before it when nothing else is under way, so a tunnel frame built
between the start of a header register write and its BVALID may carry either
value.

Write strobes are honoured per byte for the top registers, the Ethernet header
registers included, and ignored for group registers, whose writes always
change the whole word.

.. list-table:: Address map
   :header-rows: 1
   :widths: 30 70

   * - byte address
     - target
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x1000 to 0x1FFF
     - group 0 registers
   * - 0x2000 to 0x2FFF
     - group 1 registers
   * - 0x3000 to 0x3FFF
     - group 2 registers
   * - 0x4000 to 0x4FFF
     - group 3 registers
   * - any other
     - reads return 0, writes are ignored, response OKAY

Top registers
-------------

Offsets are bytes from 0x0000. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 13 51

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x4357_0001
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x0000_000C
     - [0] RX_RESET, [1] TX_RESET, [2] TX_ENABLE, [3] RX_ENABLE
   * - 0x08
     - STATUS
     - RO
     - see below
     - [0] RX_RESET_ACK, [1] RX_CLOCK_STOPPED, [2] RX_BLOCK_LOCK, [7:4]
       PARTITION_RUN, one bit per group out of reset
   * - 0x0C
     - IRQ_STATUS
     - RW1C, RO
     - 0x0000_0000
     - [0] RX_FCS_ERROR, [1] RX_DROP, [2] BLOCK_LOCK_LOST, all RW1C.
       [7:4] GROUP_IRQ, the level of each group's ``irq``, read only
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - one enable per IRQ_STATUS bit, [2:0] and [7:4]
   * - 0x14
     - LOCAL_MAC_LO
     - RW
     - 0x0000_0000
     - bytes 0 to 3 of the local MAC address in line order, byte 0 in [7:0]
   * - 0x18
     - LOCAL_MAC_HI
     - RW
     - 0x0000_0000
     - bytes 4 and 5 in [15:0]
   * - 0x1C
     - PEER_MAC_LO
     - RW
     - 0x0000_0000
     - bytes 0 to 3 of the peer's MAC address, as LOCAL_MAC_LO
   * - 0x20
     - PEER_MAC_HI
     - RW
     - 0x0000_0000
     - bytes 4 and 5 in [15:0]
   * - 0x24
     - ETHERTYPE
     - RW
     - 0x0000_88B5
     - [15:0] EtherType of tunnel frames, sent and checked
   * - 0x40
     - TX_FRAMES
     - RO
     - 0
     - tunnel frames sent complete on the line
   * - 0x44
     - RX_FRAMES_GOOD
     - RO
     - 0
     - received frames that passed every check and were stored
   * - 0x48
     - RX_FCS_ERRORS
     - RO
     - 0
     - received frames with a bad FCS or an error character
   * - 0x4C
     - RX_DROP_ADDRESS
     - RO
     - 0
     - frames dropped for their destination address, EtherType or version
   * - 0x50
     - RX_DROP_OVERFLOW
     - RO
     - 0
     - good frames dropped because the ingress buffer was full
   * - 0x54
     - RX_DROP_LENGTH
     - RO
     - 0
     - frames shorter than their header's length, or with a length above 256
   * - 0x58
     - TX_DISCARD_RESET
     - RO
     - 0
     - fragments whose tail was discarded after a TX reset

The CTRL fields act as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - field
     - effect
   * - RX_RESET
     - level. 1 holds the RX datapath in reset, see the specification,
       section Resets.
   * - TX_RESET
     - level. 1 holds the TX datapath in reset.
   * - TX_ENABLE
     - 0 lets the MAC finish the frame it is sending and start no other. The
       egress buffer then fills and stalls the up-links.
   * - RX_ENABLE
     - 0 makes the MAC ignore frames that start while it is 0. A frame under
       way is finished.

STATUS.RX_RESET_ACK is 1 while the RX side is held in reset, which includes
the cycles after ``rst_n`` until the RX side has released, so STATUS reads
0x0000_00F0 once every reset has ended and before block lock. RX_CLOCK_STOPPED is
1 when RX_RESET_ACK has differed from CTRL.RX_RESET for 64 core cycles.
RX_BLOCK_LOCK is the block lock state, synchronized into core_clk.

The counters are 32 bits wide, start at 0 and stop at 0xFFFF_FFFF. A received
frame is counted once, under the first failing check in the order FCS,
address, length, overflow, or in RX_FRAMES_GOOD. A frame ignored while
RX_ENABLE is 0 is not counted. IRQ_STATUS bits [2:0] are set by their event and cleared by writing 1, and an event in the
cycle of that write sets the bit again. ``irq`` is 1 one axi_clk cycle after a
bit is 1 in both IRQ_STATUS and IRQ_ENABLE.

Group registers
---------------

Offsets are bytes from the group's base in the address map. The word address of a configuration beat is bits [11:2] of
the byte offset. Offsets not listed read 0 and ignore writes, and bits not
listed read 0.

.. list-table:: Group control
   :header-rows: 1
   :widths: 9 21 8 13 49

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - GROUP_CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE. While 0 the classifier rejects every CAN frame.
   * - 0x004
     - GROUP_IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - event bits, see below
   * - 0x008
     - GROUP_IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [13:0], one enable per GROUP_IRQ_STATUS bit
   * - 0x00C
     - AGE_LIMIT
     - RW
     - 0x0000_FFFF
     - [15:0] reassembly age limit in ticks of 1,024 core cycles (about
       1.27 us, at most about 83 ms). 0 turns the age scanner off.
   * - 0x010
     - PAGE_QUOTA
     - RW
     - 0x0808_0808
     - payload pages a CAN bus may hold, [5:0] bus 0, [13:8] bus 1, [21:16]
       bus 2, [29:24] bus 3

.. list-table:: GROUP_IRQ_STATUS bits
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 3:0
     - BUS_OFF
     - CAN controller n enters bus-off
   * - 7:4
     - ERROR_PASSIVE
     - CAN controller n becomes error passive
   * - 8
     - OVERFLOW
     - a frame of any bus is dropped for lack of a segment buffer
   * - 9
     - FRAME_ERROR
     - a CAN frame being classified or stored ends with an error
   * - 10
     - DOWN_DROP
     - the reassembler drops a fragment or frame for any cause
   * - 12:11
     - LIN_ERROR
     - a response received by LIN commander m fails
   * - 13
     - BUS_ERROR
     - a CAN controller detects a bus error as receiver or transmitter

A status bit stays set until it is written with 1, and an event in the cycle
of that write sets it again. The group's ``irq`` is 1 one core cycle after a
bit is 1 in both GROUP_IRQ_STATUS and GROUP_IRQ_ENABLE.

.. list-table:: CAN bus n (n = 0 to 3), offset 0x100 + 0x20 x n
   :header-rows: 1
   :widths: 9 18 8 13 52

   * - offset
     - name
     - access
     - reset
     - content
   * - +0x00
     - CAN_CTRL
     - RW
     - 0x0000_0000
     - [0] enable, [1] FD enable, [2] XL enable, [3] listen only, [4]
       restart. Bit 4 reaches the controller as a one-cycle pulse and reads
       0. [7:5] read back as written and have no effect.
   * - +0x04
     - CAN_NBT
     - RW
     - 0x0000_0000
     - nominal bit timing
   * - +0x08
     - CAN_DBT
     - RW
     - 0x0000_0000
     - CAN FD data bit timing
   * - +0x0C
     - CAN_XBT
     - RW
     - 0x0000_0000
     - CAN XL data bit timing
   * - +0x10
     - CAN_STATUS
     - RO
     - 0x0000_0000
     - [7:0] TEC, [15:8] REC, [16] ERROR_PASSIVE, [17] BUS_OFF

The fields of CAN_CTRL and of the bit timing registers are given in the
chapter CAN XL controller, section Configuration.

.. list-table:: LIN bus m (m = 0, 1), offset 0x180 + 0x10 x m
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - offset
     - name
     - access
     - reset
     - content
   * - +0x0
     - LIN_CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE, [1] SCHEDULE_ENABLE, [31:16] SLOT_BITS
   * - +0x4
     - LIN_BAUD
     - RW
     - 0x0000_A3E9
     - [19:0] BIT_CYCLES, core cycles per bit, at least 16 (the reset value
       of 41,961 gives 19.2 kbit/s)
   * - +0x8
     - LIN_SCHEDULE_A
     - RW
     - 0x0000_0000
     - entry 0 in [11:0], entry 1 in [27:16]
   * - +0xC
     - LIN_SCHEDULE_B
     - RW
     - 0x0000_0000
     - entry 2 in [11:0], entry 3 in [27:16]

A schedule entry holds the frame identifier in [5:0], the checksum type in [6]
(1 enhanced), VALID in [7] and the response length in bytes, 1 to 8, in
[11:8].

The commander reads ``lin_rx`` back in the middle of every bit that it sends
from the start bit of the sync byte on. A bit that reads back wrong ends the
frame at once with ``lin_tx`` recessive, and a tunnelled frame is sent again in
a later slot and counted in LIN_FRAMES_DOWN once it has gone out whole. The
comparison takes the synchronizer output in cycle BIT_CYCLES - 1 -
floor(BIT_CYCLES / 2) of the bit, two cycles after the partition's ``lin_rx``
(three after chromite_gw's pin), and ``lin_tx`` is recessive from the next
cycle. The break and its delimiter are sent whole and are not compared, so a
bus held recessive ends every frame in the middle of the sync byte's start bit.
A response may start in any cycle, since each start bit realigns the
commander's bit timing. It begins when the commander samples its first start
bit, half a bit after the falling edge reaches it, while ENABLE is 1. Clearing
ENABLE stops the commander at once, with ``lin_tx`` recessive from the cycle
after the cleared bit reaches it. A response that has begun then ends with a
frame error, counted in DROP_FRAME_ERROR and flagged in LIN_ERROR of
GROUP_IRQ_STATUS, and a start bit sampled in the cycle in which the cleared bit
reaches the commander begins no response.

.. list-table:: Counters, read only
   :header-rows: 1
   :widths: 9 25 66

   * - offset
     - name
     - counts
   * - 0x200
     - FRAMES_UP
     - frames of the six buses whose last fragment was queued for the up-link
   * - 0x204
     - FRAMES_DOWN
     - frames sent successfully on the CAN and LIN buses
   * - 0x208
     - DROP_CLASSIFIER
     - CAN frames rejected by the classifier
   * - 0x20C
     - DROP_OVERFLOW
     - frames dropped for lack of a segment buffer
   * - 0x210
     - DROP_FRAME_ERROR
     - CAN and LIN frames that ended with an error while classified or stored
   * - 0x214
     - DROP_NO_PAGE
     - fragments that found no free page, dropping their frame
   * - 0x218
     - DROP_QUOTA
     - fragments that found their bus at its page quota, dropping their frame
   * - 0x21C
     - DROP_EVICT_WRAP
     - incomplete frames evicted by a newer frame in their context
   * - 0x220
     - DROP_EVICT_AGE
     - incomplete frames evicted by the age scanner
   * - 0x224
     - DROP_LATE
     - fragments older than the frame of their context
   * - 0x228
     - DROP_DUPLICATE
     - fragments already received, or of a frame that is complete or sent
   * - 0x22C
     - DROP_BUS_OFF
     - frames discarded at a bus-off controller
   * - 0x230
     - DROP_BAD_BUS
     - fragments for bus 6 or 7
   * - 0x234
     - FRAGMENTS_DOWN
     - fragments taken off the down-link, stored or dropped
   * - 0x238
     - FRAGMENTS_STORED
     - fragments taken into a frame or a LIN holding register
   * - 0x23C
     - DROP_CONTEXT_BUSY
     - fragments of a newer frame while their context holds a complete frame
   * - 0x240
     - DROP_AFTER_DROP
     - fragments of a frame already dropped or evicted
   * - 0x244
     - DROP_MALFORMED
     - fragments with an inconsistent header
   * - 0x248
     - DROP_LIN_BUSY
     - LIN fragments while the commander's holding register is in use
   * - 0x24C
     - DROP_MALFORMED_FRAME
     - complete CAN frames discarded because F0 gives format 3
   * - 0x250
     - CAN_FRAMES_DOWN
     - frames sent successfully by the CAN controllers
   * - 0x254
     - LIN_FRAMES_DOWN
     - frames sent successfully by the LIN commanders

The counters are 32 bits wide, start at 0 and stop at 0xFFFF_FFFF. A counter
shows an event from the third cycle after its cause. Offsets 0x258 to 0x2FC
read 0. Every CAN frame that the controller announces is counted once, in
FRAMES_UP or in one of DROP_CLASSIFIER, DROP_OVERFLOW and DROP_FRAME_ERROR.
Every LIN response that a commander begins is counted once, in FRAMES_UP,
DROP_OVERFLOW or DROP_FRAME_ERROR. It takes its bus's next sequence number
unless it is counted in DROP_OVERFLOW, so the sequence numbers that a LIN bus
sends up skip exactly its responses counted in DROP_FRAME_ERROR.
Every fragment taken off the down-link is counted in FRAGMENTS_DOWN and in
exactly one of FRAGMENTS_STORED and the nine fragment drop counters
DROP_DUPLICATE, DROP_LATE, DROP_CONTEXT_BUSY, DROP_AFTER_DROP, DROP_MALFORMED,
DROP_BAD_BUS, DROP_LIN_BUSY, DROP_NO_PAGE and DROP_QUOTA. FRAMES_DOWN is the
sum of CAN_FRAMES_DOWN and LIN_FRAMES_DOWN. These sums hold for counters read
while the down-link and the buses are idle and none of the counters has
stopped. DROP_EVICT_WRAP, DROP_EVICT_AGE, DROP_BUS_OFF and
DROP_MALFORMED_FRAME count frames whose fragments were counted as stored
when they arrived.

.. list-table:: Acceptance window w (w below WINDOWS), offset 0x400 + 0x10 x w
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - offset
     - name
     - access
     - reset
     - content
   * - +0x0
     - WINDOW_ID_LOW
     - RW
     - 0x0000_0000
     - [28:0] lowest identifier
   * - +0x4
     - WINDOW_ID_HIGH
     - RW
     - 0x0000_0000
     - [28:0] highest identifier
   * - +0x8
     - WINDOW_CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE, [1] EXTENDED, [2] SDT_ENABLE, [7:4] BUS_MASK, [10:8]
       FORMAT_MASK (bit 8 classical, 9 CAN FD, 10 CAN XL), [23:16] SDT
   * - +0xC
     - WINDOW_VCID
     - RW
     - 0x0000_0000
     - [7:0] VCID_LOW, [15:8] VCID_HIGH

Windows at or above ``WINDOWS`` read 0 and ignore writes. The matching rules
are given in the chapter Bus group partition, section Classifier.

Partition ports
---------------

Every port of ``bus_group`` is on core_clk (``clk``) and its north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core_clk, scan_clk in mode shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``up_data``, ``up_last``, ``up_valid``
     - out
     - 32, 1, 1
     - up-link word, last word of a fragment, valid
   * - ``up_ready``
     - in
     - 1
     - up-link ready
   * - ``dn_data``, ``dn_last``, ``dn_valid``
     - in
     - 32, 1, 1
     - down-link word, last word of a fragment, valid
   * - ``dn_ready``
     - out
     - 1
     - down-link ready, from a register
   * - ``cfg_req_valid``, ``cfg_req_first``, ``cfg_req_data``
     - in
     - 1, 1, 16
     - configuration request beat
   * - ``cfg_req_ready``
     - out
     - 1
     - request beat accepted, from a register
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 16
     - configuration response beat, no ready
   * - ``irq``
     - out
     - 1
     - interrupt, level, from a register
   * - ``can_tx``, ``can_rx``
     - out, in
     - 4
     - CAN bus n on bit n
   * - ``lin_tx``, ``lin_rx``
     - out, in
     - 2
     - LIN bus m on bit m
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - unread in RTL, the chains are stitched after placement
   * - ``scan_out``
     - out
     - 4
     - 0 in RTL

While ``rst_n`` is 0, ``cfg_req_ready``, ``dn_ready``, ``up_valid``,
``cfg_rsp_valid`` and ``irq`` are 0, and ``cfg_req_ready`` and ``dn_ready``
stay 0 in the first cycle in which ``rst_n`` is 1. The reassembler then clears
its 128 contexts. The down-link port takes up to two words in that time and
holds ``dn_ready`` at 0 after them, until the reassembler takes its first word
128 cycles after the reset ended.

Without contention, the header word of a frame's last fragment is at
``up_data`` in the third cycle after the controller's ``rx_frame_ok``. Between
two fragments the port leaves at least one idle cycle, except after a last word
that waited for ``up_ready``, which the next header may follow at once. The
down-link takes one fragment every two cycles, and one word in every cycle
within a fragment.

The response to a configuration write is one beat of 0 in the third cycle after
its last request beat. The response to a read is data [15:0] in the fourth
cycle after its request beat and data [31:16] in the fifth. ``cfg_req_ready``
is 0 for the three cycles after a read beat is taken. A beat with
``cfg_req_first`` = 0 that belongs to no access is ignored.

Meeting points
--------------

Where two requests can meet on one address or resource, the outcome is fixed
as below, or the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource and requests
     - outcome
   * - segment SRAM: up-link port read and segmenter row write in one cycle
     - the read goes first. The segmenter keeps the row in its collection
       register and writes it in the next free cycle, long before the bus
       brings the next byte.
   * - segment buffer: a new frame on a bus whose buffers have not both left
     - the frame is dropped and counted in DROP_OVERFLOW. A frame that runs
       into its own unsent buffer is dropped the same way. A buffer that
       leaves between ``rx_start`` and the verdict, or in the cycle of the
       byte that needs it, may count as full or free.
   * - classifier: four buses starting a frame in one cycle
     - each verdict is ready within 20 cycles of its ``rx_start``, long
       before the first payload byte
   * - classifier: window register write during a comparison
     - order free. The frame gets the old or the new verdict.
   * - up-link port: fragments of several buses ready together
     - round robin over the six buses, one whole fragment at a time
   * - group arbiter: up-links of several groups valid together
     - round robin over the four groups, one whole fragment at a time. A
       fragment is never interleaved with another.
   * - egress buffer: row write and row read on one SRAM in one cycle
     - the write goes first and the read waits one cycle. Words pass the
       SRAMs only while nothing older is stored, so their order is kept.
   * - egress buffer: full (509 rows)
     - input ready falls and the up-links are stalled. No word is lost.
   * - ingress buffer: row write and row read on one SRAM in one cycle
     - the write goes first and the read waits one cycle
   * - ingress buffer: a good frame that finds no room
     - the whole frame is dropped and counted in RX_DROP_OVERFLOW. Frames
       already stored are released unchanged.
   * - down-links: fragments for several groups
     - released in arrival order. A group that stalls its down-link holds
       back the fragments behind it for every group.
   * - context SRAM: a fragment and the age scanner on one context
     - the scanner runs only in cycles that fragments leave free. A fragment
       that reads a context between the scanner's read and write takes the
       scanner's update through the pending-update register and sees the
       eviction.
   * - context SRAM: a fragment and a background operation (release after
       transmission, load of a head frame, age scan)
     - the fragment goes first. Background operations take free issue
       slots in that order of priority.
   * - context SRAM: two fragments of one frame back to back
     - the second takes the first's pending update, so both are marked in
       the bitmap
   * - page table: a page allocated and pages freed in one cycle
     - both happen. The allocated page was free at the start of the cycle,
       and pages freed by an eviction can be taken from the next fragment
       on, so a fragment that evicts a frame on a full pool or quota is
       dropped.
   * - payload SRAM: row write and readout on one SRAM in one cycle
     - the row write goes first, and the readout waits at most two cycles
   * - payload SRAM: word requests of several controllers
     - served one at a time in turn over the buses, each in four to six
       cycles. A controller's next request is taken after it has lowered
       its previous one.
   * - context: fragment of a newer frame while the context holds a
       complete frame
     - the fragment is dropped (DROP_CONTEXT_BUSY) until the frame is sent
       or discarded
   * - transmit queue: frames of one bus complete out of order
     - taken in slot order after the slot taken last, which is sequence
       order within 32 sequence numbers
   * - a frame retransmitted by its controller while fragments of other
       frames arrive
     - the frame's pages stay allocated until ``tx_done`` or its discard, so
       the retransmission carries the original payload
   * - LIN_CTRL.ENABLE cleared while a response begins
     - a response whose first start bit the commander sampled before the
       cleared ENABLE reached it ends with a frame error. It has taken a
       sequence number and is counted in DROP_FRAME_ERROR. A start bit sampled
       in the cycle in which ENABLE reaches the commander, or later, begins no
       response: nothing goes up, nothing is counted and no number is used.
   * - group register write while the unit it configures runs
     - CAN_CTRL (except restart), CAN_NBT, CAN_DBT and CAN_XBT must not
       change while CAN_CTRL.ENABLE is 1, except that ENABLE may be cleared
       alone at any time. LIN_BAUD must not change while LIN_CTRL.ENABLE
       is 1. GROUP_CTRL, AGE_LIMIT, PAGE_QUOTA, the schedule entries and
       SLOT_BITS may change at any time and act from the cycle after the
       write.
   * - frames that end on several buses in one cycle
     - each frame is counted, in FRAMES_DOWN and in CAN_FRAMES_DOWN or
       LIN_FRAMES_DOWN.
   * - counter read and a recent event
     - order free for events of the last three cycles. No event is lost, and
       a counter at 0xFFFF_FFFF stays there.
   * - RW1C write and a new event on the same bit in one cycle
     - the bit stays set
   * - LOCAL_MAC, PEER_MAC or ETHERTYPE write while frames pass
     - order free. A frame whose Ethernet header is built or checked across
       the write may carry or be checked against old values in some words and
       new values in others. A received frame that fails the check is
       dropped and counted in RX_DROP_ADDRESS.
   * - a read and a write that wait together on the AXI4-Lite slave
     - order free, they alternate. Software that needs an order waits for
       the first response.
   * - ``s_axi_aresetn`` during an access
     - a top register access is abandoned without a response, and a top
       register write that had started has taken effect. A configuration
       access (to a group register or an Ethernet header register) already
       passed to ``cfg_master`` completes at its target, so a write takes
       effect, its response is dropped, and the next configuration access
       waits for it. Accesses to the other top registers go ahead at once.
   * - ``rst_n`` during anything
     - every access, frame and fragment under way is lost, and every
       register returns to its reset value
   * - TX reset during a fragment
     - the frame on the line is cut and the far end drops it. The far end
       also loses block lock and locks again after 64 valid sync headers.
       The tail of the fragment is discarded up to the next header and
       counted in TX_DISCARD_RESET. Words held in the egress buffer are
       lost.
   * - RX reset during a frame
     - the frame is abandoned and nothing of it is released. Frames already
       stored in the ingress buffer are delivered.
   * - first access after a reset ends
     - AWREADY and ARREADY are 0 in the first axi_clk cycle after the last
       reset has ended and every partition runs, and 1 from the second. An
       access offered in the first cycle is taken in the second.
