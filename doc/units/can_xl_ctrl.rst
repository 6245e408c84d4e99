CAN XL controller
=================

Each partition holds four ``can_xl_ctrl`` units, one per CAN bus. A unit
sends and receives classical CAN, CAN FD and CAN XL frames after ISO
11898-1:2024 and CiA 610-1, with the CAN XL data phase sent NRZ (no
transceiver mode switching). It runs entirely on the core clock. The bit
rate is far below the clock rate, so every bit takes many cycles and the
protocol work is spread over three cycles per bit: the sample, the
processing of the sampled bit, and the preparation of the next bit.

The unit contains:

- a two-flop synchronizer on ``can_rx`` (``sync_cell``, reset value
  recessive);
- the bit timing logic (``can_bit_timing``), which makes the time quanta,
  the sample point and the bit boundaries, and performs hard
  synchronization, resynchronization and the switches between nominal and
  data timing;
- the frame engine (``can_frame_engine``), which sequences the fields,
  stuffs and destuffs, detects errors, sends error and overload frames and
  drives the receive and transmit handshakes;
- the CRC registers (``can_crc``);
- the transmitter delay compensation (``can_tdc``), which checks the
  transmitter's own bits at the secondary sample point in the data phase;
- the error counters and fault confinement (``can_error_counters``).

Dominant is 0 and recessive is 1 on ``can_tx`` and ``can_rx``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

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
   * - ``can_rx``
     - in
     - 1
     - bus input, asynchronous to the unit; in chromite_gw it comes from the
       top's input register, one core cycle after the pin
   * - ``can_tx``
     - out
     - 1
     - bus pin, driven from a register, 1 in reset
   * - ``cfg_ctrl``
     - in
     - 8
     - control, see below
   * - ``cfg_nbt``, ``cfg_dbt``, ``cfg_xbt``
     - in
     - 32
     - nominal, CAN FD data and CAN XL data bit timing
   * - ``rx_start``
     - out
     - 1
     - pulse, the header fields below are valid
   * - ``rx_format``
     - out
     - 2
     - 0 classical, 1 CAN FD, 2 CAN XL
   * - ``rx_id``
     - out
     - 29
     - identifier (base identifier in [10:0] when ``rx_ide`` is 0,
       priority identifier in [10:0] for CAN XL)
   * - ``rx_ide``, ``rx_rtr``, ``rx_brs``, ``rx_esi``
     - out
     - 1
     - control bits as received (0 where the format has no such bit)
   * - ``rx_sdt``, ``rx_vcid``, ``rx_sec``, ``rx_af``
     - out
     - 8, 8, 1, 32
     - CAN XL fields (0 for other formats)
   * - ``rx_length``
     - out
     - 12
     - payload bytes that will follow, 0 to 2,048
   * - ``rx_byte_valid``, ``rx_byte``
     - out
     - 1, 8
     - one pulse per payload byte, in order
   * - ``rx_frame_ok``
     - out
     - 1
     - pulse, the frame is valid
   * - ``rx_frame_error``
     - out
     - 1
     - pulse, a frame that had ``rx_start`` ended without ``rx_frame_ok``
   * - ``tx_request``
     - in
     - 1
     - level, a frame is waiting; ``tx_*`` fields valid while 1
   * - ``tx_format``, ``tx_id``, ``tx_ide``, ``tx_rtr``, ``tx_brs``,
       ``tx_esi``, ``tx_sdt``, ``tx_vcid``, ``tx_sec``, ``tx_af``,
       ``tx_length``
     - in
     - as ``rx_*``
     - fields of the frame to send
   * - ``tx_word_request``, ``tx_word_index``
     - out
     - 1, 9
     - payload word request, level until ``tx_word_valid``
   * - ``tx_word_valid``, ``tx_word``
     - in
     - 1, 32
     - pulse with the requested word
   * - ``tx_done``
     - out
     - 1
     - pulse, the frame was sent without error
   * - ``bus_off``
     - out
     - 1
     - level, the unit is bus-off
   * - ``tec``, ``rec``
     - out
     - 8
     - transmit and receive error counters (``tec`` holds 255 while the
       internal count is higher)
   * - ``error_passive``
     - out
     - 1
     - level, error passive and not bus-off
   * - ``event_rx_error``, ``event_tx_error``
     - out
     - 1
     - pulse per error detected as receiver or as transmitter
   * - ``event_arbitration_lost``
     - out
     - 1
     - pulse per lost arbitration

Configuration
-------------

The configuration inputs must be static while ``cfg_ctrl[0]`` is 1, except
``cfg_ctrl[4]``. The unit registers the bit timing fields, their segment
sums and the SSP offsets before use, so a new value takes effect two clock
cycles after it appears at ``cfg_nbt``, ``cfg_dbt`` or ``cfg_xbt``. These
inputs must therefore be set at least two cycles before ``cfg_ctrl[0]``
rises. Because they are static while the unit is enabled, the extra
latency has no effect in operation.

A transmitter reads its own bit back at the sample point, so the sample
point, BRP x (1 + TSEG1) - 1 cycles into the bit, must lie at least 3 cycles
plus the transceiver's loop delay after the bit starts, in nominal timing
and in a data phase without delay compensation. The 3 cycles are the two
synchronizer stages and, in chromite_gw, the input register at the pin.

.. list-table:: ``cfg_ctrl``
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - effect
   * - 0
     - enable
     - 0 holds the unit in its reset state: ``can_tx`` recessive, TEC, REC
       and bus-off cleared, no handshake activity. On 1 the unit
       integrates (waits for 11 recessive bits) before it takes part.
   * - 1
     - FD enable
     - receive CAN FD frames; when 0 a received FDF bit that is recessive is
       a protocol exception
   * - 2
     - XL enable
     - receive CAN XL frames; when 0 a received XLF bit that is recessive
       is a protocol exception
   * - 3
     - listen only
     - ``can_tx`` stays recessive (no ACK, no flags, no frames); frames are
       received and errors detected, but TEC and REC do not change and
       ``tx_request`` is not served
   * - 4
     - restart
     - a one-cycle pulse while bus-off starts the recovery sequence
   * - 7:5
     - none
     - ignored

The enable bits 1 and 2 act on reception only. A frame is sent in the
format of ``tx_format`` (1 is CAN FD, 2 and 3 are CAN XL, 0 is classical).

.. list-table:: bit timing registers
   :header-rows: 1
   :widths: 24 24 24 28

   * - field
     - ``cfg_nbt``
     - ``cfg_dbt``, ``cfg_xbt``
     - range
   * - BRP - 1 (clock cycles per time quantum, minus 1)
     - [9:0]
     - [7:0]
     - 1 to 1,024 / 1 to 256
   * - TSEG1 - 1 (propagation and phase segment 1, in quanta)
     - [17:10]
     - [13:8]
     - 1 to 256 / 1 to 64
   * - TSEG2 - 1 (phase segment 2)
     - [24:18]
     - [18:14]
     - 1 to 128 / 1 to 32
   * - SJW - 1
     - [31:25]
     - [23:19]
     - 1 to 128 / 1 to 32
   * - SSP offset (clock cycles)
     - none
     - [31:24]
     - 0 to 255, 0 disables delay compensation

A bit lasts BRP x (1 + TSEG1 + TSEG2) clock cycles: one synchronization
quantum, TSEG1 quanta and TSEG2 quanta. The sample point is the last cycle
of TSEG1, that is the cycle BRP x (1 + TSEG1) - 1 counted from 0 at the
first cycle of the bit. The settings must give BRP x TSEG2 of at least 3
cycles, SJW no larger than TSEG1 or TSEG2, and, in the data phases, a
secondary sample point less than 15 data bits after the start of the bit
it checks. With shorter settings the unit still works, but a bit that it
sends may start one or two cycles late.

Bit timing
----------

``can_tx`` changes in the first cycle of a bit. The sample point takes the
synchronizer output, so a level at the unit's ``can_rx`` port is seen two
cycles later (three after chromite_gw's pin). Only recessive-to-dominant edges synchronize, and the edge is
detected on the synchronizer output.

Hard synchronization is done on an edge while the unit is integrating,
idle, bus-off, suspended or in the third bit of intermission, at most once
between two sample points. The third bit of intermission counts from the
cycle after the sample point of the second. The cycle after the edge
becomes the first cycle of a new bit, and a dominant sample in that bit is
a start of frame. If the edge comes before the current bit's sample point,
that bit restarts and no new bit is sent; so a transmitter that
hard-synchronizes on its own start of frame keeps sending it. An edge
detected in the sample cycle itself counts as before the sample point. No
sample is taken in that cycle, so the start of frame is sampled once, at
the sample point of the bit that the edge starts.

Resynchronization is done on the other edges, at most once between two
sample points, except while the unit itself drives dominant and except
for a transmitter in a data phase and in the rest of the bit in which it
switches back to nominal timing, because its own data-phase bits still
return through the loop. The phase error e is the index of the quantum that
holds the edge, counted from 0 at the synchronization quantum. An edge in
quantum 0 is ignored. An edge before the sample point
lengthens TSEG1 of this bit by min(e, SJW) quanta. An edge after the sample
point, with r quanta of the bit left including the edge's own, ends the bit
when r <= SJW (the next cycle starts a new bit), and otherwise shortens
TSEG2 by SJW quanta.

Phase switching. In a CAN FD frame with BRS recessive the unit switches to
``cfg_dbt`` at the sample point of BRS and back to ``cfg_nbt`` at the sample
point of the CRC delimiter. In a CAN XL frame it switches to ``cfg_xbt`` at
the sample point of ADH and back at the sample point of DAH. At a switch
the rest of the bit is phase segment 2 of the new timing, so the bit lasts
BRP x (1 + TSEG1) cycles of the old timing plus BRP x TSEG2 cycles of the
new one. An error detected in a data phase switches back to nominal timing
in the cycle after the sample point, and the rest of that bit is a nominal
phase segment 2.

Transmitter delay compensation. With a nonzero SSP offset, a transmitter
does not compare its bits at the data-phase sample point. It measures its
loop delay d, in clock cycles from the cycle ``can_tx`` goes dominant at the
start of the bit after FDF (CAN FD) or after XLF (CAN XL) to the first
cycle in which the synchronizer output is dominant, saturating at 255. In
chromite_gw, d is the transceiver's loop delay plus 3 cycles, so loops up to
252 cycles (312.7 ns) are measured exactly. Each
data-phase bit that it sends, from the first full data bit (ESI or DH1)
on, is compared with the bus at d + offset cycles after the bit started.
Bits whose secondary sample point falls after the switch back to nominal
timing are not compared, and the bits sampled in the data phase (the CRC
delimiter and DAH among them) are not compared at their sample point
either. A mismatch is a bit error, handled at the next
sample point. With an offset of 0 the transmitter compares at the data
sample point.

Frame formats
-------------

Every field is sent most significant bit first. Fixed values are given as
0 (dominant) or 1 (recessive). The tables list the bits before stuffing.

Classical frames (``tx_format`` 0):

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - value
   * - SOF
     - 1
     - 0
   * - base identifier
     - 11
     - ``tx_id[10:0]`` when IDE is 0, ``tx_id[28:18]`` when IDE is 1
   * - RTR (base) or SRR (extended)
     - 1
     - ``tx_rtr``, or 1 for SRR
   * - IDE
     - 1
     - ``tx_ide``
   * - identifier extension (extended only)
     - 18
     - ``tx_id[17:0]``
   * - RTR (extended only)
     - 1
     - ``tx_rtr``
   * - FDF (r1 in the extended format)
     - 1
     - 0
   * - r0 (extended only)
     - 1
     - 0
   * - DLC
     - 4
     - see DLC coding
   * - data
     - 8 x n
     - n = 0 for a remote frame
   * - CRC-15
     - 15
     -
   * - CRC delimiter, ACK slot, ACK delimiter
     - 3
     - 1, 1 (receivers send 0), 1
   * - EOF
     - 7
     - 1

CAN FD frames (``tx_format`` 1) have the same start, with these
differences: the bit after the base identifier is RRS = 0 in the base
format (SRR = 1 in the extended one), the extended format's last
arbitration bit is RRS = 0 instead of RTR, and after FDF = 1 come:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - value
   * - res (the XLF position)
     - 1
     - 0
   * - BRS
     - 1
     - ``tx_brs``
   * - ESI
     - 1
     - ``tx_esi`` OR error passive
   * - DLC
     - 4
     - see DLC coding
   * - data
     - 8 x n
     -
   * - stuff count
     - 4
     - Gray code of (dynamic stuff bits mod 8), then even parity of those
       three bits
   * - CRC-17 (n <= 16) or CRC-21 (n > 16)
     - 17 or 21
     -
   * - CRC delimiter, ACK slot, ACK delimiter, EOF
     - 10
     - as classical

The Gray code of the stuff count is 0: 000, 1: 001, 2: 011, 3: 010,
4: 110, 5: 111, 6: 101, 7: 100. CAN FD frames carry no remote request.

CAN XL frames (``tx_format`` 2 or 3) use the base format only:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - value
   * - SOF
     - 1
     - 0
   * - priority identifier
     - 11
     - ``tx_id[10:0]``
   * - RRS
     - 1
     - 0
   * - IDE
     - 1
     - 0
   * - FDF
     - 1
     - 1
   * - XLF
     - 1
     - 1
   * - resXL
     - 1
     - 0
   * - ADH, DH1, DH2, DL1
     - 4
     - 1, 1, 1, 0
   * - SDT
     - 8
     - ``tx_sdt``
   * - SEC
     - 1
     - ``tx_sec``
   * - DLC
     - 11
     - length - 1
   * - SBC
     - 3
     - Gray code of (dynamic stuff bits mod 8), same code as CAN FD, no
       parity bit
   * - PCRC
     - 13
     -
   * - VCID
     - 8
     - ``tx_vcid``
   * - AF
     - 32
     - ``tx_af``
   * - data
     - 8 x n
     - n = 1 to 2,048
   * - FCRC
     - 32
     -
   * - FCP
     - 4
     - 1, 1, 0, 0
   * - DAH, AH1, AL1, AH2
     - 4
     - 1, 1, 0, 1
   * - ACK slot, ACK delimiter
     - 2
     - 1 (receivers send 0), 1
   * - EOF
     - 7
     - 1

All three formats are followed by three bits of intermission.

Receivers accept SRR, RRS and r0 at either value. In the base format the
bit after FDF decides between CAN FD (0) and CAN XL (1). A recessive FDF
while FD reception is disabled, a recessive bit after FDF while XL
reception is disabled or in the extended format, and a recessive resXL are
protocol exceptions: the unit stops receiving, sends no error flag, changes
no counter and integrates again (11 recessive bits).

Stuffing
--------

Dynamic stuffing inserts, after five consecutive bits of equal value, one
bit of the opposite value; the stuff bit counts as the first bit of the
next run. It covers:

- classical: SOF to the last CRC bit, including a stuff bit that follows
  the last CRC bit;
- CAN FD: SOF to the last data bit (or DLC when there is no data); a stuff
  bit due after the last bit is not sent;
- CAN XL: SOF to resXL. ADH, DH1, DH2 and DL1 are not stuffed.

Fixed stuff bits have the value opposite to the bit before them and are
not counted in runs:

- CAN FD: one before the first stuff count bit, then one after every fourth
  bit of the stuff count and CRC (6 fixed stuff bits with CRC-17, 7 with
  CRC-21);
- CAN XL: the region from the first SDT bit to the last FCRC bit has one
  after every tenth bit, counted from the first SDT bit. This includes a
  fixed stuff bit after the last FCRC bit when the region length, 108 +
  8 x n bits, is a multiple of 10.

FCP, DAS, the delimiters and EOF are never stuffed. A stuff bit of the wrong
value is a stuff error, whether dynamic or fixed.

CRCs
----

Each CRC is a shift register of its width that takes one bit at a time:
with f = bit XOR msb, the register shifts left by one and, when f is 1, is
XORed with the polynomial. The sent CRC is the register after the last
covered bit, most significant bit first. A receiver passes the received CRC
bits through the same register and expects 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - CRC
     - polynomial
     - initial value
     - covered bits
   * - CRC-15
     - 0x4599
     - 0
     - SOF to the last data bit, stuff bits excluded
   * - CRC-17
     - 0x1685B
     - 0x10000
     - SOF to the last data bit with the dynamic stuff bits, then the four
       stuff count bits; fixed stuff bits excluded
   * - CRC-21
     - 0x102899
     - 0x100000
     - as CRC-17
   * - PCRC
     - 0x1E7F
     - 0x1FFF
     - SOF to the last SBC bit with the dynamic stuff bits, fixed stuff bits
       excluded
   * - FCRC
     - 0xF1922815
     - 0xFFFFFFFF
     - SOF to the last data bit with the dynamic stuff bits (this includes
       ADH to DL1, SDT, SEC, DLC, SBC, PCRC, VCID and AF), fixed stuff
       bits excluded

Polynomials are written without their leading term (CRC-15 is x^15 + x^14
+ x^10 + x^8 + x^7 + x^4 + x^3 + 1).

A receiver also compares the received stuff count (CAN FD) or SBC (CAN XL)
with its own count of dynamic stuff bits. A mismatch counts as a CRC error.

Length coding
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - format
     - sent DLC for ``tx_length`` L
     - received length for DLC
   * - classical
     - min(L, 8); remote frame: min(L, 8), no data
     - min(DLC, 8); remote frame: 0
   * - CAN FD
     - smallest DLC whose length is at least L (L > 64 is sent as 64)
     - 0 to 8, then 9: 12, 10: 16, 11: 20, 12: 24, 13: 32, 14: 48,
       15: 64
   * - CAN XL
     - min(max(L, 1), 2048) - 1
     - DLC + 1

Bytes beyond ``tx_length`` in the coded length (CAN FD rounding up, CAN XL
with L = 0) are sent as 0x00 and are not requested. ``rx_length`` gives the
coded length, so a CAN FD frame of 13 bytes is received with 16.

Payload byte i is the i-th byte on the bus after the header fields. On the
transmit side it is ``tx_word`` of word i / 4, bits [8 x (i mod 4) + 7 :
8 x (i mod 4)]; on the receive side it is the i-th ``rx_byte``.

Acknowledgement and end of frame
--------------------------------

A receiver that found no error up to the CRC delimiter (CRC, stuff count,
FCP and DAS included) sends a dominant ACK slot. A CRC error is signaled
with an error flag starting at the bit after the ACK delimiter; a PCRC or
SBC mismatch in a CAN XL frame is signaled at the bit after the PCRC. A
transmitter that samples the ACK slot recessive has an ACK error. The ACK
slot is one bit long in all formats.

For a receiver the frame is valid when the sixth EOF bit is sampled
recessive. ``rx_frame_ok`` is asserted in the cycle after that sample. A
dominant seventh EOF bit then starts an overload frame. For the
transmitter the frame is sent when the seventh EOF bit is sampled
recessive, and ``tx_done`` is asserted in the cycle after that sample.

After intermission the bus is idle. A transmitter that is error passive
waits 8 more bits (suspend transmission) before it may start again; it
still receives a frame that starts meanwhile.

Error handling
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - error
     - detected when
   * - bit
     - a node sends a bit and samples the other value, except a
       transmitter's recessive bits in the arbitration field (identifier,
       RTR, RRS, SRR, IDE), where this is lost arbitration, and its
       recessive ACK slot; a transmitter with delay compensation compares
       data-phase bits at the secondary sample point
   * - stuff
     - a stuff bit has the value of the bit before it
   * - CRC
     - the CRC, stuff count or SBC does not match
   * - form
     - a fixed-form bit has the wrong value: CRC delimiter, ACK delimiter,
       EOF bits 1 to 6 (receiver) or 1 to 7 (transmitter), ADH, DH1, DH2,
       DL1, FCP, DAH, AH1, AL1, AH2, and the error and overload delimiters
   * - ACK
     - a transmitter samples its ACK slot recessive
   * - payload underrun
     - a transmitter needs a payload byte whose word has not arrived; it is
       handled as a transmitter's bit error

An error detected at a sample point starts an error flag in the next bit:
six dominant bits when error active, six recessive bits when error passive.
The flag follows the error state before this error's counter change. A
passive flag is complete when six consecutive bits of equal value have
been sampled, counted from its first bit. The node then sends recessive
until it samples a recessive bit and after it seven more recessive bits
(error delimiter). A dominant bit in the first six of those seven is a form
error. The overload flag and delimiter are the same as the active error
flag and delimiter. The unit sends an overload frame only in response:
after a dominant sample in the first or second intermission bit, in the
last bit of an error or overload delimiter, or, as a receiver, in the
seventh EOF bit.

Fault confinement:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - event
     - counter change
   * - receiver detects an error
     - REC + 1
   * - receiver samples dominant as the first bit after its error flag
     - REC + 8
   * - transmitter detects an error, except the two cases below
     - TEC + 8
   * - transmitter, error passive, ACK error: only if it samples a dominant
       bit during its passive error flag
     - TEC + 8
   * - transmitter, recessive stuff bit in the arbitration field sampled
       dominant
     - none
   * - bit error while sending an active error or overload flag
     - TEC + 8 (transmitter) or REC + 8
   * - every 8th consecutive dominant bit sampled after an error flag
     - TEC + 8 (transmitter) or REC + 8
   * - frame sent (``tx_done``)
     - TEC - 1 (not below 0)
   * - frame received (``rx_frame_ok``)
     - REC - 1 when 1 to 127, set to 127 when above 127

REC saturates at 255. A node is error passive when TEC or REC is 128 or
more, and bus-off when TEC exceeds 255. A bus-off node keeps ``can_tx``
recessive and raises ``bus_off``. Recovery starts on a ``cfg_ctrl[4]``
pulse while bus-off and ends after 128 occurrences of 11 consecutive
recessive bits sampled in nominal timing; TEC and REC are then 0,
``bus_off`` falls and the bus is taken as idle. In listen-only mode
neither counter changes.

Arbitration and retransmission
------------------------------

A transmitter that samples dominant in a recessive arbitration bit stops
sending, pulses ``event_arbitration_lost`` and receives the frame. A frame
that loses arbitration or meets an error is sent again at the next
opportunity, with nothing asked of the requester. A unit that sees a start
of frame from another node after the sample point of an idle bit joins it
with its own start of frame, while one that sees it earlier receives that
frame and sends later.

Receive interface
-----------------

The unit reports only frames that it did not send itself. ``rx_start`` is
a one-cycle pulse, and ``rx_format``, ``rx_id``, the control bits, the CAN
XL fields and ``rx_length`` take their new values in that same cycle and
hold them until the next ``rx_start``. It comes after the last DLC bit
(classical, CAN FD) or the last AF bit (CAN XL) is sampled, about two
cycles after the sample point, which leaves at least eight bit times before
the first ``rx_byte_valid``. Each ``rx_byte_valid`` pulse comes two cycles
after the sample point of the byte's last bit. Every frame that had
``rx_start`` ends with exactly one pulse of ``rx_frame_ok`` or of
``rx_frame_error``. ``rx_frame_error`` follows an error, a protocol
exception or the clearing of ``cfg_ctrl[0]``, and bytes already given are
then void.

Transmit interface
------------------

``tx_request`` is a level. The unit reads it, and the ``tx_*`` fields,
when it decides to start a frame in an idle bit, and uses the fields until
``tx_done``. The fields must not change while ``tx_request`` is 1, and
``tx_request`` may fall without ``tx_done`` only while the unit is not
sending (while ``bus_off`` is 1, for example).

Every attempt reads the payload again from word 0. The unit asks for a word
by raising ``tx_word_request`` with ``tx_word_index``; both hold until the
``tx_word_valid`` pulse, which may come any number of cycles later and
carries the word on ``tx_word``. Only one request is outstanding. The first
word is asked for at the start of frame, and each later word when the last
byte of the previous word starts to be sent, so the requester has at least
eight data bit times to answer. A word that answers a request of an
abandoned attempt is dropped and the word the current attempt needs is
asked for next. Words are requested only for payload bytes below
``tx_length``. A remote frame requests none.

``tx_done`` is a one-cycle pulse in the cycle after the last EOF bit is
sampled. The next frame may be presented from the following cycle; the unit
reads ``tx_request`` again only after intermission.
