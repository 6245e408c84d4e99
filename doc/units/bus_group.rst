Bus group partition
===================

``bus_group`` is the hardened partition that serves four CAN XL buses and two
LIN buses. Four identical copies sit in the top level. Every register of the
partition is clocked by ``clk`` (core_clk) and reset synchronously by
``rst_n``.

Frames received on a CAN bus pass from the controller to the classifier,
which accepts or rejects them on the acceptance windows, and to the
segmenter, which cuts accepted frames into fragments of at most 256 bytes
while they arrive. The up-link port sends the queued fragments to the top.
LIN frames go from the LIN commanders straight to the segmenter. Fragments
from the top enter through the down-link port and are rebuilt by the
reassembler, which hands complete frames to the controllers and commanders.
The configuration target turns the configuration beats into register
accesses for ``group_regs`` and the window registers in the classifier.

.. list-table:: Units and instances
   :header-rows: 1
   :widths: 30 70

   * - instance
     - unit
   * - ``g_can[n].u_can`` (n = 0 to 3)
     - ``can_xl_ctrl``, see the chapter CAN XL controller
   * - ``g_lin[m].u_lin`` (m = 0, 1)
     - ``lin_commander``
   * - ``u_classifier``
     - ``classifier``, acceptance windows
   * - ``u_segmenter``
     - ``segmenter``, with the segment SRAM ``u_seg_ram``
   * - ``u_up_link_port``, ``u_down_link_port``
     - link ports
   * - ``u_reassembler``
     - ``reassembler``, see the chapter Reassembler
   * - ``u_seg_ram``
     - ``sram_256x64`` (fakeram_256x64)
   * - ``u_reassembler/u_ctx_ram``
     - ``sram_128x64`` (fakeram7_128x64)
   * - ``u_reassembler/u_pay_ram0``, ``u_reassembler/u_pay_ram1``
     - ``sram_256x128`` (fakeram_256x128)
   * - ``u_cfg_target``, ``u_group_regs``
     - configuration target and group registers

The segment SRAM is instantiated in ``bus_group`` and the three reassembly
SRAMs in ``reassembler``. Each wrapper holds its macro as ``u_macro``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock (scan_clk in shift mode)
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low
   * - ``up_data``, ``up_last``, ``up_valid``
     - out
     - 32, 1, 1
     - up-link word
   * - ``up_ready``
     - in
     - 1
     - up-link ready
   * - ``dn_data``, ``dn_last``, ``dn_valid``
     - in
     - 32, 1, 1
     - down-link word
   * - ``dn_ready``
     - out
     - 1
     - down-link ready
   * - ``cfg_req_valid``, ``cfg_req_first``, ``cfg_req_data``
     - in
     - 1, 1, 16
     - configuration request beat
   * - ``cfg_req_ready``
     - out
     - 1
     - request beat accepted
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 16
     - configuration response beat
   * - ``irq``
     - out
     - 1
     - interrupt, level, from a register
   * - ``can_tx``, ``can_rx``
     - out, in
     - 4
     - CAN bus pins, bus n on bit n; receive inputs asynchronous, driven in
       chromite_gw from the top's input registers
   * - ``lin_tx``, ``lin_rx``
     - out, in
     - 2
     - LIN bus pins, bus m on bit m; receive inputs as for CAN
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate; it also selects the scan inputs of the
       flops, which the flow stitches after placement
   * - ``scan_in``
     - in
     - 4
     - not read in RTL, the chains are stitched after placement
   * - ``scan_out``
     - out
     - 4
     - 0 in RTL

The parameter ``WINDOWS`` (default 8, range 8 to 24) sets the number of
acceptance windows. The top instantiates the partition with the default.

While ``rst_n`` is 0, ``cfg_req_ready``, ``dn_ready``, ``up_valid``,
``cfg_rsp_valid`` and ``irq`` are 0. ``cfg_req_ready`` and ``dn_ready``
also stay 0 in the first cycle in which ``rst_n`` is 1, since both come from
registers.

The reassembler writes all 128 contexts to zero after reset and takes no word
from the down-link port in the first 128 cycles after ``rst_n`` rises. The
down-link port raises ``dn_ready`` in the second cycle in which ``rst_n`` is 1
and holds up to two words meanwhile, so ``dn_ready`` falls again once it has
taken two words, and the link moves at full rate from cycle 128 on.

Configuration target
--------------------

A request beat is taken when ``cfg_req_valid`` and ``cfg_req_ready`` are
both 1. Beat 0 of an access has ``cfg_req_first`` = 1 and carries the write
bit in [15] and the word address in [9:0]. The word address is the byte
offset of the tables below divided by 4. A write continues with data bits
[15:0] and then [31:16]. A beat with ``cfg_req_first`` = 1 always starts a
new access, and an unfinished write is then dropped without a response.
Beats with ``cfg_req_first`` = 0 that belong to no access are ignored.

The response of a write is one beat of 0 in the third cycle after its last
beat. The response of a read is two beats, data bits [15:0] in the fourth
cycle after its beat and [31:16] in the fifth. ``cfg_req_ready`` is 0 for
the three cycles after a read beat is taken, so a new access cannot meet a
read still in the register pipeline. Writes always change the whole word.

Group registers
---------------

Offsets are bytes from the group's base (0x1000 for group 0, 0x2000 for
group 1, 0x3000 for group 2, 0x4000 for group 3). Reads of offsets not
listed here return 0, and writes to them are ignored. Bits not listed read
0.

.. list-table:: Group control
   :header-rows: 1
   :widths: 10 22 8 14 46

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
     - one enable per GROUP_IRQ_STATUS bit
   * - 0x00C
     - AGE_LIMIT
     - RW
     - 0x0000_FFFF
     - [15:0] reassembly age limit in ticks of 1,024 core cycles (about
       1.27 us, at most about 83 ms), 0 turns the age scanner off
   * - 0x010
     - PAGE_QUOTA
     - RW
     - 0x0808_0808
     - payload pages a CAN bus may hold: [5:0] bus 0, [13:8] bus 1, [21:16]
       bus 2, [29:24] bus 3

.. list-table:: GROUP_IRQ_STATUS bits
   :header-rows: 1
   :widths: 12 24 64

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
     - a frame is dropped for lack of a segment buffer (any bus)
   * - 9
     - FRAME_ERROR
     - a CAN frame being classified or stored ends with an error
   * - 10
     - DOWN_DROP
     - the reassembler drops a fragment or a frame for any cause
   * - 12:11
     - LIN_ERROR
     - a response received by LIN commander m fails
   * - 13
     - BUS_ERROR
     - any CAN controller detects a bus error as receiver or transmitter

A status bit stays set until it is written with 1. An event in the same
cycle as that write sets it again. ``irq`` is 1 one cycle after any bit is
set in both GROUP_IRQ_STATUS and GROUP_IRQ_ENABLE.

.. list-table:: CAN bus n, offset 0x100 + 0x20 x n
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - content
   * - +0x00
     - CAN_CTRL
     - RW
     - 0x0000_0000
     - [7:0] controller control (enable, FD enable, XL enable, listen only,
       restart). Bit 4 is sent to the controller for one cycle and reads 0.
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

The fields of CAN_CTRL and of the three bit timing registers are those of the
controller's configuration inputs, given in the chapter CAN XL controller.
They must not change while CAN_CTRL.ENABLE is 1, except the restart bit, and
ENABLE may be cleared alone at any time.

.. list-table:: LIN bus m, offset 0x180 + 0x10 x m
   :header-rows: 1
   :widths: 10 20 8 14 48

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
     - [19:0] BIT_CYCLES, core cycles per bit, at least 16 (41,961 is
       19.2 kbit/s)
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

A schedule entry holds the frame identifier in [5:0], the checksum type in
[6] (1 enhanced), VALID in [7] and the response length in bytes (1 to 8) in
[11:8].

.. list-table:: Counters, offset 0x200 + 4 x i, read only
   :header-rows: 1
   :widths: 10 26 64

   * - offset
     - name
     - counts
   * - 0x200
     - FRAMES_UP
     - frames of all six buses whose last fragment was queued for the
       up-link
   * - 0x204
     - FRAMES_DOWN
     - frames sent on the buses, reassembler events 13 and 14
   * - 0x208
     - DROP_CLASSIFIER
     - CAN frames rejected by the classifier
   * - 0x20C
     - DROP_OVERFLOW
     - frames dropped for lack of a segment buffer
   * - 0x210
     - DROP_FRAME_ERROR
     - frames that ended with an error while being classified or stored,
       CAN and LIN
   * - 0x214
     - DROP_NO_PAGE
     - event 8: fragment found no free payload page
   * - 0x218
     - DROP_QUOTA
     - event 9: fragment over the page quota of its bus
   * - 0x21C
     - DROP_EVICT_WRAP
     - event 10: incomplete frame evicted by a newer frame in its context
   * - 0x220
     - DROP_EVICT_AGE
     - event 11: incomplete frame evicted by the age scanner
   * - 0x224
     - DROP_LATE
     - event 2: fragment older than the frame of its context
   * - 0x228
     - DROP_DUPLICATE
     - event 1: fragment already received
   * - 0x22C
     - DROP_BUS_OFF
     - event 12: frame discarded at a bus-off controller
   * - 0x230
     - DROP_BAD_BUS
     - event 6: fragment for bus 6 or 7
   * - 0x234
     - FRAGMENTS_DOWN
     - events 0 to 9: every fragment taken off the down-link, stored or
       dropped
   * - 0x238
     - FRAGMENTS_STORED
     - event 0: fragment taken into a context or a LIN holding register
   * - 0x23C
     - DROP_CONTEXT_BUSY
     - event 3: fragment of a newer frame while its context holds a
       complete frame
   * - 0x240
     - DROP_AFTER_DROP
     - event 4: fragment of a frame already dropped or evicted
   * - 0x244
     - DROP_MALFORMED
     - event 5: fragment with an inconsistent header
   * - 0x248
     - DROP_LIN_BUSY
     - event 7: LIN fragment while the commander's holding register is in
       use
   * - 0x24C
     - DROP_MALFORMED_FRAME
     - event 15: complete frame discarded because F0 gives format 3
   * - 0x250
     - CAN_FRAMES_DOWN
     - event 13: frames sent by the CAN controllers
   * - 0x254
     - LIN_FRAMES_DOWN
     - event 14: frames sent by the LIN commanders

Counters are 32 bits wide, start at 0 after reset and stop at 0xFFFF_FFFF.
A counter includes an event from the third cycle after the event on. The
reassembler's events are numbered as in the chapter Reassembler. Offsets
0x258 to 0x2FC read 0.

Every CAN frame that has ``rx_start`` is counted exactly once, in FRAMES_UP
or in one of DROP_CLASSIFIER, DROP_OVERFLOW and DROP_FRAME_ERROR. Every
fragment taken off the down-link is counted in FRAGMENTS_DOWN and in exactly
one of FRAGMENTS_STORED and the nine fragment drop counters DROP_DUPLICATE,
DROP_LATE, DROP_CONTEXT_BUSY, DROP_AFTER_DROP, DROP_MALFORMED, DROP_BAD_BUS,
DROP_LIN_BUSY, DROP_NO_PAGE and DROP_QUOTA. FRAMES_DOWN is the sum of
CAN_FRAMES_DOWN and LIN_FRAMES_DOWN. Both sums hold for counters read while
the down-link and the buses are idle and none of the counters has stopped.
DROP_EVICT_WRAP, DROP_EVICT_AGE, DROP_BUS_OFF and DROP_MALFORMED_FRAME count
frames, and the fragments of those frames were counted as stored when they
arrived.

.. list-table:: Acceptance window w, offset 0x400 + 0x10 x w, w below WINDOWS
   :header-rows: 1
   :widths: 10 20 8 14 48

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

Windows at or above ``WINDOWS`` read 0 and ignore writes.

Classifier
----------

A CAN frame is accepted when GROUP_CTRL.ENABLE is 1 and at least one
enabled window matches it. With no window enabled every CAN frame is
rejected. A window matches a frame from bus n when all of these hold:

- BUS_MASK bit n is 1 and the FORMAT_MASK bit of the frame's format is 1;
- the identifier lies in [WINDOW_ID_LOW, WINDOW_ID_HIGH], both ends
  included;
- for a classical or CAN FD frame, IDE equals EXTENDED;
- for a CAN XL frame, the VCID lies in [VCID_LOW, VCID_HIGH], and the SDT
  equals the window's SDT when SDT_ENABLE is 1.

The identifier compared is the 29-bit identifier of an extended frame, the
11-bit base identifier of a base frame, or the 11-bit priority identifier of
a CAN XL frame, each taken as an unsigned number. Classical and CAN FD
frames have no SDT and VCID, so those checks do not apply to them. A window
meant for CAN XL frames only clears FORMAT_MASK bits 8 and 9. EXTENDED has no
effect on CAN XL frames. LIN frames are not classified and are always
tunnelled.

The classifier compares one bus at a time against all windows, four windows
per comparator lane in four cycles. The verdict of a bus is ready at most 20
cycles after its ``rx_start``, including the case of all four buses starting
in the same cycle. The controller gives the first payload byte at least
eight bit times after ``rx_start``, which is longer whenever a bit lasts at
least three cycles. Window registers may be written at any time. A write
during a comparison can give that frame either the old or the new verdict.

Segmenter
---------

The segmenter keeps two 256-byte buffers per CAN bus in ``u_seg_ram``
(256 rows of 64 bits, no write mask). Buffer k of bus n occupies rows
64 x n + 32 x k to 64 x n + 32 x k + 31. Payload byte i of a buffer is in
row i / 8, bits [8 x (i mod 8) + 7 : 8 x (i mod 8)], so a row holds two
link payload words, the lower one in [31:0]. Bytes are collected in a 64-bit
register per bus and written as a whole row when the row is full or holds
the frame's last byte. Unused bytes of a last row are 0.

A frame is taken when the classifier accepts it and both buffers of the bus
are empty, that is every fragment of the bus's previous frame has left
through the up-link. Otherwise the frame is dropped and counted in
DROP_OVERFLOW. Every taken frame gets the bus's next sequence number,
starting at 0 after reset and counting modulo 256. Buses 0 to 3 are the CAN
controllers and buses 4 and 5 the LIN commanders.

Frames of at most 8 payload bytes, which includes every classical frame and
every LIN frame, stay in registers and never use the SRAM. Longer frames fill
buffer 0, then buffer 1, then buffer 0 again. A buffer is queued for the
up-link when it holds 256 bytes, except the buffer that holds the frame's
last byte. That buffer, full or not, is queued only when the controller
reports ``rx_frame_ok``. So a frame whose length is a multiple of 256 bytes
is never tunnelled complete before its CRC has been checked.

When the next byte needs a buffer that has not yet left, the frame is dropped
and counted in DROP_OVERFLOW. When a frame ends with ``rx_frame_error``
while it is classified or stored, or with ``rx_frame_ok`` before all its
bytes arrived, it is counted in DROP_FRAME_ERROR. In both cases the buffer
being filled and any buffer of the frame not yet queued are emptied.
Fragments already queued are sent, and the far end evicts the incomplete
frame by wrap or age. Each dropped frame is counted once.

A LIN frame is held in a register of its bus from ``rx_start`` and queued at
``rx_frame_ok``, and it takes the bus's next sequence number at ``rx_start``.
A LIN frame that starts while the bus's previous frame has not yet left is
dropped and counted in DROP_OVERFLOW and takes no number. One that ends with
``rx_frame_error`` is counted in DROP_FRAME_ERROR. So every response that a
commander begins is counted once, and the sequence numbers of a LIN bus skip
exactly its frames counted in DROP_FRAME_ERROR.

Up-link port
------------

The up-link port takes one fragment at a time from the six buses in
round-robin order and sends the header word, for fragment 0 the field words
F0 and F1, and then the payload words. ``up_last`` marks the final word.
Once the header word is presented, a word is presented in every following
cycle until the last one. The choice is registered. In the next cycle the
port signals the segmenter that it has taken the fragment, loads the header
word into the output register and reads the first SRAM row, so the SRAM
address comes from registers only. After that it keeps up to two rows ahead
in a four-word queue. When a fragment from the SRAM has no field words, its
first payload word follows the header in the next cycle, before the queue
can hold it, so that word is taken straight from the SRAM output. The port's
reads take precedence over the segmenter's row writes, which use the free
cycles.

Without contention the header word of the last fragment of a frame is
presented at ``up_data`` in the third cycle after the cycle in which the
controller raises ``rx_frame_ok``: one cycle to queue the buffer, one to
register the choice and one to register the header. Between two fragments
the port leaves at least one idle cycle, except after a last word that waited
for ``up_ready``, which the next header may follow at once.

.. list-table:: Field words of fragment 0
   :header-rows: 1
   :widths: 22 39 39

   * - format
     - F0
     - F1
   * - classical, CAN FD
     - [31:30] format, [29] IDE, [28:0] identifier
     - [2] ESI, [1] BRS, [0] RTR
   * - CAN XL
     - [31:30] 2, [29] SEC, [28:21] SDT, [20:13] VCID, [10:0] priority
       identifier
     - acceptance field
   * - LIN
     - [31:30] 3, [29] enhanced checksum, [5:0] frame identifier
     - 0

Down-link port
--------------

The down-link port is a register slice with a skid register between
``dn_*`` and the reassembler. It takes a word in every cycle in which the
reassembler takes one, and ``dn_ready`` and the words to the reassembler
come from registers.

LIN commander
-------------

.. list-table:: ``lin_commander`` ports besides ``clk``, ``rst_n``, ``lin_rx`` and ``lin_tx``
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``enable``, ``schedule_enable``
     - in
     - 1
     - LIN_CTRL.ENABLE and SCHEDULE_ENABLE
   * - ``bit_cycles``, ``slot_bits``
     - in
     - 20, 16
     - LIN_BAUD.BIT_CYCLES and LIN_CTRL.SLOT_BITS
   * - ``schedule``
     - in
     - 4 x 12
     - the four schedule entries
   * - ``rx_start``
     - out
     - 1
     - pulse, a response begins
   * - ``rx_id``, ``rx_enhanced``, ``rx_length``
     - out
     - 6, 1, 4
     - header of the response, valid from ``rx_start`` to the end of the
       response
   * - ``rx_byte_valid``, ``rx_byte``
     - out
     - 1, 8
     - one pulse per data byte
   * - ``rx_frame_ok``, ``rx_frame_error``
     - out
     - 1
     - pulse, the response ended with a good or a bad checksum
   * - ``tx_request``
     - in
     - 1
     - level, a frame is waiting
   * - ``tx_id``, ``tx_enhanced``, ``tx_length``, ``tx_data``
     - in
     - 6, 1, 4, 64
     - the frame to send, byte i in ``tx_data`` [8 x i + 7 : 8 x i]; held
       from ``tx_request`` until ``tx_done``
   * - ``tx_done``
     - out
     - 1
     - pulse, the frame was sent and read back without error from the sync
       byte on

Each commander runs its bus at BIT_CYCLES core cycles per bit and drives
``lin_tx`` from a register. A frame starts with a break of 13 dominant bits
and one recessive delimiter bit, the sync byte 0x55 and the protected
identifier. Bytes have one start bit, eight data bits with the least
significant bit first and one stop bit, and follow each other without a gap.
The classic checksum covers the data bytes and the enhanced checksum also the
protected identifier, both as an inverted sum with end-around carry.

A new frame starts on a bit boundary once SLOT_BITS bit times have passed
since the start of the previous one, and never before the previous response
has ended or timed out. The realignment on a response's start bits does not
stretch the slot. A frame waiting on the down side (``tx_request``) is sent
first, with the commander's own response of ``tx_length`` bytes and its
checksum, and ``tx_done`` follows its stop bit. Otherwise, while
SCHEDULE_ENABLE is 1, the next of the four schedule entries is used in turn.
Entry 0 is used first after reset, and the turn continues across ENABLE and
SCHEDULE_ENABLE. A valid entry sends its header and waits for a responder. An
entry with VALID = 0 leaves its slot empty.

The commander samples its own bits in the middle of each bit from the start
bit of the sync byte on. A bit that reads back wrong ends the frame at once,
and a tunnelled frame is then sent again in a later slot. The comparison
takes the synchronizer output in cycle BIT_CYCLES - 1 - floor(BIT_CYCLES / 2)
of the bit, two cycles after the partition's ``lin_rx`` (three after
chromite_gw's pin), and ``lin_tx`` is recessive from the next cycle. The break
and its delimiter are sent whole and are not compared. LIN does not ask a
commander to monitor its bits and lets a sender end its transmission as late
as the next byte border after a bit error, and a fault that lasts through the
break still ends the frame before the identifier goes out: in the middle of
the sync byte's start bit on a bus held recessive, in the middle of its first
data bit on a bus held dominant. A fault confined to the break and its
delimiter is not seen.

A response is received byte by byte. Each start bit realigns the bit timing
from its falling edge, whatever the phase of the previous bit, and is sampled
half a bit later. A response begins when the commander samples its first start
bit while ``enable`` is 1. ``rx_start`` comes with that sample,
``rx_byte_valid`` with each data byte, and the checksum byte gives
``rx_frame_ok`` or ``rx_frame_error``. A stop bit read as 0 is a frame error.
When the response is not complete 14 x (length + 1) bit times after the
protected identifier, a started response ends with ``rx_frame_error`` and a
header that had no answer is not reported at all. Clearing ENABLE stops the
commander at once. A response that has begun ends with ``rx_frame_error``, and
a start bit sampled in the cycle in which ``enable`` is first 0 begins no
response, so every ``rx_start`` is followed by exactly one of ``rx_frame_ok``
and ``rx_frame_error``.

Shared wrappers
---------------

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers in ``rtl/common``. Each wrapper holds one instance whose name the
flow scripts rely on.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - wrapper
     - ports
     - contents
   * - ``sram_256x64``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``clock_gate`` ``u_clock_gate`` and fakeram_256x64 ``u_macro``
   * - ``sram_128x64``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``clock_gate`` ``u_clock_gate`` and fakeram7_128x64 ``u_macro``
   * - ``sram_256x128``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]``
     - ``clock_gate`` ``u_clock_gate`` and fakeram_256x128 ``u_macro``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICGx1_ASAP7_75t_R ``u_cell``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - AO22x2_ASAP7_75t_R ``u_cell`` and an inverter on ``select``
   * - ``sync_cell``
     - ``clk``, ``rst_n``, ``d``, ``q``, parameter ``RESET_VALUE``
     - flops ``stage1`` and ``stage2`` with synchronous reset
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``rst_n_out``
     - flops ``stage1`` and ``stage2`` with asynchronous clear

The SRAMs write ``wdata`` when ``ce`` and ``we`` are 1 and return the row's
previous content on ``rdata`` after the clock edge. Each wrapper clocks its
macro through its own gate, enabled by ``ce``, so the macro sees an edge only
in a cycle that reads or writes it. ``rdata`` is undefined after a cycle
without ``ce``, and no unit reads it then.

The ASAP7 library has no 2:1 multiplexer cell, so ``clock_mux`` is the
and-or cell AO22x2 with ``clk0`` and the inverted ``select`` on one pair of
inputs and ``clk1`` and ``select`` on the other. Both clock arcs pass one
non-inverting cell, and the inverter lies on the select path only. The
select input is a static mode bit (``scan_mode``) and must not change while
either clock runs, since the and-or form can glitch at a change.

``reset_sync`` asserts its output as soon as ``rst_n_in`` falls and releases
it on the second clock edge after ``rst_n_in`` rises. It is the only place
where a flop has an asynchronous clear.

``models/kit_cells.sv`` holds simulation models of ICGx1_ASAP7_75t_R and
AO22x2_ASAP7_75t_R written from their Liberty functions. Sign-off takes these
cells from the Liberty files of the kit.
