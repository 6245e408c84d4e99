Verification
============

The design is checked by two self-checking testbenches against a reference model. The top
testbench (``chromite_gw_tb``) drives only the ports of ``chromite_gw`` and the lane package of
the PMA model. The partition testbench (``bus_group_tb``) drives the ports of one ``bus_group``.
Both are written from the specification and compare what they see with the model, never with
the RTL.

Reference model
---------------

``model/gateway.py`` models the datapath between bus frames and tunnel frames in both
directions:

* the link fragment (header word, field words F0 and F1, payload words) and the cutting of a
  frame into fragments of 256 bytes,
* encapsulation with the Ethernet and tunnel headers, padding and FCS, the ingress checks of
  the decapsulator, and frame reassembly from fragments in any order,
* the 64b/66b encoder and decoder, the scrambler, the 66:32 gearbox and block lock,
* the bus bits of classical, CAN FD and CAN XL frames with dynamic and fixed stuffing, all five
  CRCs, the stuff count and SBC, and the phase of every bit (nominal or data timing),
* the LIN protected identifier and both checksums.

``model/test_gateway.py`` holds its unit tests (``make model-test``). They include the CRC-32
check value, the LIN checksum example of the LIN specification, the CRC residues, the fixed
stuff bit positions and the CAN XL field layout.

``make vectors`` writes the vector files in ``tb/vectors/`` with ``model/make_vectors.py``, from
the frame lists in ``tests/cases/`` (``bus_frames.json``, ``issue_frames.json``) and a fixed seed
for the payloads. The first line of each file says that it is generated and by which script. The testbenches read them
with ``$readmemh`` as a flat list of words in which every record starts with its length.

======================  ======================================================================
file                    content
======================  ======================================================================
``line_selftest.hex``   tunnel frames and the scrambled line words of the model
``can_bits.hex``        bus frames of every format with their bus bits and bit phases
``can_frames.hex``      CAN XL, classical, CAN FD and LIN frames with their link fragments
``workload.hex``        480 one-fragment frames whose tunnel frames are the 64-byte minimum
``issue_frames.hex``    CAN XL frames of 256 and 2,048 bytes, each with a good frame after it
``sweep_frames.hex``    48 short classical frames for the gearbox phase sweep
======================  ======================================================================

At time zero every run of the top testbench encodes the frames of ``line_selftest.hex`` with
its own line encoder and compares the words with the model, and both testbenches encode and
decode the frames of ``can_bits.hex`` with their own CAN encoder and decoder. A mismatch fails
the run, so a fault in a testbench model is not mistaken for a fault of the design.

Testbench models
----------------

The testbench models are written from IEEE 802.3 clauses 46 and 49, ISO 11898-1 and the
chapter CAN XL controller, not from the RTL.

======================  ======================================================================
model                   function
======================  ======================================================================
``axi_lite_master``     AXI4-Lite master on ``axi_clk_o``; drives and samples on the falling
                        edge, aborts an access when ``s_axi_aresetn`` falls
``line_encoder``        MAC framing with FCS, 64b/66b encoder, scrambler and gearbox; fills
                        ``rx_words`` of the lane package, starting frames in lane 0 or lane 4
                        with the 12-byte minimum gap, which is line rate for 64-byte frames.
                        It can end a frame with a terminate block of a type that clause 49
                        does not define
``line_decoder``        block lock on the recorded ``tx_words``, descrambler, decoder and
                        frame extraction, with the word index of every start block
``can_node``            CAN node for the classical, FD and XL formats: sends frames with
                        stuffing and CRCs, receives and acknowledges the controller's frames,
                        forces a dominant bit, puts a dominant pulse of one cycle into a
                        recessive bit after its sample point, joins a start of frame to win
                        arbitration,
                        sends a wrong CRC, a wrong PCRC or a dominant AH2, or holds the bus
                        dominant. After a forced bit it counts a fault when no error flag of
                        five nominal bits or more starts within four nominal bits. It can
                        withhold its acknowledge, and then counts a frame that ends without
                        an error instead of taking it, or answer one frame as a receiver
                        with a CRC error: no acknowledge and an active error flag from the
                        bit after the ACK delimiter
``lin_responder``       answers headers of the commander's schedule and receives the
                        commander's own frames, checking parity and checksum. It can send a
                        stop bit of 0 in any byte of a response, start its response in a cycle
                        that the run gives, and it counts a fault when a break starts less
                        than SLOT_BITS bit times after the previous one
======================  ======================================================================

A CAN bus is the wired AND of ``can_tx`` and the node's output. The node sees the bus at once,
and the controller's ``can_rx`` can be delayed by a loop delay of up to 255 cycles, as through a
transceiver (0 unless a run sets it). A LIN bus is the wired AND of ``lin_tx`` and the
responder's output. A run can hold one LIN bus recessive, as a bus shorted to the battery line
would be, so that the commander reads back recessive during its dominant bits and the responder
sees no header. The bit timing is shortened for
simulation: a nominal bit of 10 core cycles (time quantum 1 cycle, TSEG1 6, TSEG2 3, SJW 2) and a
data bit of 5 cycles (TSEG1 1, TSEG2 3, SSP offset 3). A LIN bit is 16 core cycles. The testbench
clock has the edges of the PMA transmit clock, and the testbench drives and samples the ports on
its falling edge.

Latency reference
-----------------

``FIGURE eof_to_pma_cycles`` is measured on frames that the CAN nodes send. The reference is the
core cycle in which the controller's synchronizer takes the level of the last but one EOF bit
from ``can_rx``. The node drives each bit from the falling edge in cycle c, so the pin is first
sampled on edge c + 1 and, with the sample point after BRP x (1 + TSEG1) cycles, the sample is
taken on edge c + 1 + BRP x (1 + TSEG1). The end point is the edge on which the TX launch register
takes the first word of the frame's last tunnel frame, the word that holds the sync header of its
start block. The PMA model records ``tx_data`` on each rising edge, so the word recorded on edge
n was taken by the launch register on edge n - 1.

Top testbench runs
------------------

Each run is one plusargs entry (``+test=NAME``) and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A watchdog fails a run that has not finished after 600,000 core cycles. Every run also fails
on a bad block on the transmit line, an underrun of the receive lane, a LIN protocol error, a
CAN bus error that the run did not cause itself, a forced dominant bit that no prompt error flag
answers, or, in every run but ``resets``, two LIN frames of one commander that start less than
SLOT_BITS (160, or 64 in ``lin_response``) bit times apart.

=================  =========================================================  ============
run                checks                                                     covers
=================  =========================================================  ============
``workload``       480 minimum tunnel frames back to back at line rate on     R10, R12
                   the RX lane while CAN and LIN frames go up. Prints
                   ``FIGURE uplink_rx_pct`` (FRAGMENTS_DOWN of the four
                   groups over frames driven) and
                   ``FIGURE eof_to_pma_cycles``, and the fragments stored
                   and dropped by cause. Checks the accounting below, that
                   every frame was received good, that no frame among the
                   first six of a bus was dropped, and that frames on the
                   buses match the model
``registers``      writes and reads of every group and the top, back to back  R1, R2
                   and with gaps of one to three ``axi_clk`` cycles, read
                   back and compared; ``s_axi_aresetn`` asserted in each
                   cycle of a group write and of a group read, then an
                   access in the first cycle after it ends
``resets``         ``rst_n`` at its minimum length of 16 cycles out of a      R3, R4, C4
                   random start state (``+verilator+rand+reset+2``), and
                   alone in mid-traffic; ``rst_n`` with ``s_axi_aresetn`` in
                   each of eight core cycles after a group write crosses to
                   core_clk; ``s_axi_aresetn`` alone; RX reset in mid-frame;
                   40 RX resets written one core cycle apart across a tunnel
                   frame, which arrives whole or not at all while the line
                   counters stay unchanged; RX reset with ``rx_clk`` stopped
                   (RX_CLOCK_STOPPED seen, then the acknowledge after the
                   clock returns); 40 TX resets over 16 fragments of 67
                   words, the shortest pulse that two register writes make
                   printed; RX and TX reset together. After each, an access
                   in the first cycle and one frame each way prove the
                   datapath, and every frame on the line must be a fragment
                   that was sent
``can_xl``         four CAN XL frames with distinct ID, SDT, SEC, VCID and    R9
                   AF, three classical, two CAN FD and two LIN frames go up
                   and come down on other buses, compared field by field
``retransmit``     a forced dominant bit in the payload of a three-fragment   C1
                   frame, and a frame that loses arbitration, while more
                   fragments arrive; the retransmissions carry the original
                   payload and the winner goes up
``crc_error``      CAN XL frames of 256 and 2,048 bytes with a wrong FCRC go  C2
                   unacknowledged and no last fragment goes up; the next
                   frame on each bus goes up whole; a tunnel frame with a
                   bad FCS never reaches its bus and is counted
``gearbox_pause``  48 frame ends 41 cycles apart sweep every phase of the     R12
                   33-cycle gearbox period; each latency at most 20 cycles
``all_buses``      a CAN XL and a CAN FD frame up from each of the 16 CAN     groups,
                   buses and a LIN frame up from each of the 8 LIN buses; a   counters
                   CAN FD and a CAN XL frame down to each CAN bus and a LIN
                   frame down to each LIN bus, with a second LIN frame
                   refused as busy in each group. The 22 counters of every
                   group are read and checked against the frames and
                   fragments that the testbench saw in that group
``bus_faults``     with a loop delay of 2 cycles at every controller:         classifier,
                   windows 0 (identifier 0x100), 6 (0x200 to 0x2FF) and 7     CAN and LIN
                   (0x300 to 0x3FF) of every group pass frames at 0x100,      errors, delay
                   0x250, 0x2FF and 0x3FF, and a frame at 0x180 is never      compensation,
                   tunnelled; a dominant bit forced into the data phase of    LIN bit
                   a CAN XL frame that each of the 16 controllers sends is    monitoring
                   answered by an error flag and the frame is sent again,
                   after which CAN_STATUS of every bus reads 7 (TEC 8 - 1);
                   a CAN XL frame with a wrong PCRC and one with a
                   dominant AH2 from every bus are never
                   tunnelled; on every LIN bus a good response goes up, and
                   responses with a stop bit of 0 in the first data byte and
                   in the checksum never do. LIN bus 5 (group 2, commander
                   1) is then held recessive while a tunnelled frame waits.
                   The commander starts the frame in three slots, sends each
                   break of 13 bits and its delimiter whole, and ends each
                   attempt in the middle of the sync byte's start bit.
                   FRAMES_DOWN and LIN_FRAMES_DOWN stay unchanged, and a
                   second fragment for the bus is counted in DROP_LIN_BUSY.
                   Once the short is removed, the frame is sent whole in the
                   next slot and counted once, nothing goes up and LIN_ERROR
                   stays clear
``long_frames``    with CTRL.TX_ENABLE at 0, frames of 700 bytes from 12      egress stall,
                   buses and of 300 and 64 bytes from the other four fill     ordered
                   the egress buffer and stall the encapsulation; nothing     frames,
                   reaches the line until the bit is set, then every          block types
                   fragment is compared word by word. A tunnel frame that
                   ends in a terminate block of type 0xCD is counted in
                   RX_FCS_ERRORS and the next frame is sent on its bus.
                   Then frames of 700, 64 and 300 bytes (six fragments)
                   go down to every bus back to back, which takes the whole
                   payload pool, and each bus sends them in order. Six
                   classical frames of 8 bytes to every bus, from bus 15
                   down to bus 0, take the pool again with each page held
                   by a bus of the other half of its group, and are sent
                   in order
``lin_response``   on LIN bus 5 with a slot of 64 bits: responses of one      findings 8,
                   byte that start in each of the 16 cycles of the bit after  9, LIN
                   the header all go up. Then LIN_CTRL.ENABLE is written 0    timing
                   so that it reaches the commander in each cycle from 12
                   cycles before to 12 cycles after the sample of a
                   response's first start bit (the register path is measured
                   first on a break, which ENABLE stops at once). In each
                   trial FRAMES_UP stays, and either the response never
                   began (no sequence number used, DROP_FRAME_ERROR and
                   LIN_ERROR unchanged) or it began and is counted once in
                   DROP_FRAME_ERROR and LIN_ERROR, which the sequence number
                   of the response that goes up in the next slot shows. The
                   outcome changes once across the window
``error_passive``  bus 12 (group 3, bus 0) sends a frame that no node         fault
                   acknowledges. After 16 ACK errors CAN_STATUS reads         confinement
                   0x0001_0080 (TEC 128, error passive), and it still does
                   after two more attempts, which the node sees whole. An
                   active error flag from the node after the ACK delimiter,
                   inside the passive error flag, raises TEC to 136, and
                   the retransmission starts 19 recessive bits after that
                   flag (error delimiter, intermission and suspend
                   transmission, within half a bit). Acknowledged at last,
                   the frame is sent and TEC reads 135, and eight more
                   frames bring CAN_STATUS to 0x0000_007F. CAN_FRAMES_DOWN
                   of group 3 moves by nine, DROP_BUS_OFF stays 0 and
                   GROUP_IRQ_STATUS reads 0x2010 (error passive of bus 0,
                   bus error)
=================  =========================================================  ============

Partition testbench runs
------------------------

=====================  =====================================================  ============
run                    checks                                                 covers
=====================  =====================================================  ============
``burst``              240 back-to-back two-word fragments on the down-link;  R10
                       prints ``FIGURE fragment_cycles`` (bound 2). A page
                       model of the pool and quotas gives the fragments
                       stored, dropped and evicted by wrap, and the counters
                       must match it
``allocation``         12 open frames between 12 queued short frames, the     R5
                       open ones evicted by age, then a 2,048-byte frame is
                       stored in the scattered pages and sent
``bus_off``            bus 1 held dominant from a start of frame into bus-    R6
                       off; its frames are counted in DROP_BUS_OFF while
                       buses 0, 2 and 3 carry theirs; GROUP_IRQ_STATUS
                       shows bus-off, error passive, the drop and the bus
                       error of bus 1, and CAN_STATUS shows bus-off without
                       error passive
``max_frames``         two back-to-back 2,048-byte frames on every bus;       R7
                       three frames are stored and sent, each of the five
                       others is dropped for no page at its first fragment
                       and its seven other fragments in DROP_AFTER_DROP
``scanner``            the eviction time of an open context is measured,      R8
                       then 41 frames of that context get their completing
                       fragment one cycle later each, from 20 cycles before
                       to 20 after it; every frame is sent intact or counted
                       as evicted, never mixed. Then a frame stays open for
                       12 ticks under a limit of 40 while bit 8 of the tick
                       count is set, and is sent
``late_fragment``      a fragment of frame s after frame s + 32 took its      R14, C3,
                       slot is counted in DROP_LATE and the newer frame is    C5
                       sent. While a frame of bus 1 waits for its
                       controller, copies of both its fragments with other
                       payload and fields are duplicates and a frame of the
                       next lap on its slot is refused; the frame goes out
                       with its own payload. After it is sent, a copy is a
                       duplicate, a frame four laps on is late and the next
                       lap is stored and sent. On LIN commander 1, a repeat
                       of the last stored number is a duplicate, an older
                       number and one 128 on are late, and fragments of 9
                       bytes, without the last flag and of index 1 are
                       malformed
``counterexamples``    the four cases of the reassembly model                 model check
                       counterexamples: a frame overtaken after a lost one,
                       a row write meeting the next decision, a fragment two
                       cycles after one of its context, and a newer frame on
                       a slot that waits for transmission
``buses``              CAN_CTRL of every bus read in the cycle after a write  classifier,
                       of restart, then later; a LIN frame down on each       segmenter,
                       commander at 18 cycles a bit, enabled one bit apart,   LIN,
                       both started in one cycle and LIN_FRAMES_DOWN and      registers
                       FRAMES_DOWN up by 2; every window register read
                       back with all field bits set, random and clear, and
                       the window count found (8 to 24); classical, CAN FD
                       (with and without BRS) and
                       CAN XL frames up at both ends of window ranges and
                       just outside them, through the last window alone,
                       with the up-link stalled at random and a nominal
                       time quantum of two cycles; a stalled up-link
                       overflowing a segment buffer; a CRC error on every
                       bus (REC 1); LIN frames up on both commanders and
                       down on both, one refused as busy; a malformed and
                       a reserved-bus fragment; CAN FD frames down on every
                       bus, one after acknowledge errors (TEC 8n - 1);
                       FRAMES_UP, the drop counters, GROUP_IRQ_STATUS, its
                       clearing and ``irq``
``verdict_error``      bus 0 with a nominal bit of 7 cycles (TSEG1 3, TSEG2   segmenter,
                       3, SJW 3) sends a classical frame of DLC 0 whose       counters
                       stuff bit after the DLC is held dominant, so the
                       stuff error is sampled in the cycle of the
                       classifier's verdict. The node sends the frame again
                       and it arrives whole. When the windows pass the
                       frame, DROP_FRAME_ERROR and FRAMES_UP move by one
                       each and the repeat goes up with the bus's first
                       sequence number. When they refuse it,
                       DROP_FRAME_ERROR and DROP_CLASSIFIER move by one each
``lin_slots``          schedules of four valid entries on commander 0 (16     LIN slot
                       cycles a bit and a slot of 160 bits, then 23 and 177)  timing
                       and on commander 1 (31 and 199). The responder
                       answers entries 1 and 3 with 5 bytes, starting at six
                       phases spread over the bit. A break starts exactly
                       SLOT_BITS bit times after the previous one when no
                       response lies between, and otherwise at least that
                       and less than one bit more, counted in cycles from
                       the falling edges of ``lin_tx``. Every response goes
                       up
``full_slots``         fragment 0 of two frames of 260 bytes on each bus,     C6
                       then their two-word last fragments back to back, one
                       every two cycles, so that the heads' loads wait for
                       the burst; while the controllers send those frames, a
                       second burst of eight two-word fragments writes a row
                       every second cycle. Once the first frames have gone
                       and freed their pages, the second frames are
                       completed. All 16 frames are sent whole and in order
``resynchronization``  a one-cycle dominant pulse after the sample point of   bit timing,
                       a recessive bit of a received frame, with r quanta of  delay
                       the controller's bit left at the edge: r = SJW + 1     compensation
                       (3) and r = SJW (2) in classical frames (SJW 2, TSEG2
                       3), and r = SJW + 1 (2) and r = SJW + 2 (3) in the
                       data phase of CAN FD frames with BRS (SJW 1, TSEG2
                       3). Every frame goes up whole and is acknowledged,
                       the node sees no error, CAN_STATUS reads 0 and
                       DROP_FRAME_ERROR stays 0. Then every controller sends
                       two CAN FD frames with BRS through a loop delay of 30
                       cycles, with nominal BRP 1, TSEG1 36, TSEG2 34 and
                       SJW 34, data bits of 12 cycles and an SSP offset of
                       6. A recessive-to-dominant edge starts the last but
                       one CRC bit of the first frame and the last CRC bit
                       of the second, so its echo arrives in the CRC
                       delimiter after the switch to nominal timing. Each
                       frame is acknowledged and sent once (one start of
                       frame each), the node sees no error and CAN_STATUS
                       reads 0
=====================  =====================================================  ============

The fragment 0 of the third counterexample holds 256 bytes, since a fragment that is not the
last must be full. The chapter Reassembler model counterexamples describes it with 0 bytes,
which the reassembler drops as malformed.

Accounting
----------

Every partition run ends, with the down-link and the buses idle, by reading all 22 group
counters and checking, from the registers alone, that FRAGMENTS_DOWN equals the fragments the
testbench delivered and equals FRAGMENTS_STORED plus the nine fragment drop counters, that
FRAMES_DOWN is CAN_FRAMES_DOWN plus LIN_FRAMES_DOWN, and that CAN_FRAMES_DOWN and
LIN_FRAMES_DOWN equal the frames that the CAN nodes and LIN responders received. The workload run checks the same sums in each group, that the four groups
together took every frame driven, that every stored one-fragment frame was sent, and that the
only drops are DROP_NO_PAGE and DROP_QUOTA. The rule that drops happen only on a full pool or
quota is checked exactly in ``burst`` and ``max_frames``, where the order of fragments fixes
each decision, and in ``workload`` by the first six frames of every bus, which fit the pool's
share of the bus and must all be sent.

Reset tests
-----------

The requirements ask for each reset alone, in mid-traffic, at its minimum length, together with
the others, from a random start state, in each cycle of a transfer between clocks, and for an
access in the first cycle after each reset ends. The table names the top bench run that does
each, all of them runs of ``design.json`` that the bench check runs. The partition's ``rst_n``
follows ``rst_n`` and is tested with it.

The bench holds ``rst_n`` high from time 0, so that its first reset starts with a falling edge.
The reset synchronizers clear on that edge in simulation, while in silicon the clear is a level.
With ``rst_n`` low from time 0, the AXI domain's synchronizer, whose clock stands still during
the core reset, kept its random start state, and a random request was taken for a real one
(the ``resets`` run with ``+verilator+rand+reset+2`` and seed 7, on the RTL as Yosys reads it).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - test
     - ``rst_n``
     - ``s_axi_aresetn``
     - CTRL.RX_RESET
     - CTRL.TX_RESET
   * - alone
     - ``resets``
     - ``resets``, ``registers``
     - ``resets``
     - ``resets``
   * - in mid-traffic
     - ``resets``: a frame under way each way
     - ``resets``: frames under way both ways; ``registers``: in each cycle of an access
     - ``resets``: in mid-frame, and 40 times across a frame
     - ``resets``: 40 pulses over 16 fragments of 67 words
   * - minimum length
     - ``resets``: 16 cycles, the first reset and the one in mid-traffic
     - ``resets``: 2 axi_clk cycles
     - ``resets``: the bit held until RX_RESET_ACK reads 1, the protocol's minimum
     - ``resets``: 6 cycles, the shortest that the bench's master makes with two writes. The
       specified 4 cycles need a master that issues the second write before the first one's
       response, and are not run
   * - together
     - ``resets``: with ``s_axi_aresetn`` in each of eight cycles. Not run while an RX or TX
       reset is held
     - ``resets``: with ``rst_n``
     - ``resets``: with TX reset. Not run with ``s_axi_aresetn``
     - ``resets``: with RX reset. Not run with ``s_axi_aresetn``
   * - random start state
     - ``resets`` (``+verilator+rand+reset+2``): the first reset, at 16 cycles
     - ``resets``: the first reset, with ``rst_n``
     - through ``rst_n`` only, since the bit can be written only after it
     - through ``rst_n`` only, as for the RX reset
   * - each cycle of a transfer between clocks
     - ``resets``: with ``s_axi_aresetn`` in each of eight core cycles after a group write
       crosses to core_clk. Not run across the RX FIFO
     - ``registers``: in each cycle of a group write and of a group read
     - ``resets``: 40 resets one core cycle apart while a frame crosses from rx_clk to
       core_clk
     - the TX datapath has one clock. ``resets``: the 40 pulses fall in every word position of
       a fragment
   * - access in the first cycle after it ends
     - ``resets``: a read offered as the reset ends returns the ID
     - ``resets``, ``registers``: an access offered in the first cycle
     - no frame is taken before block lock, 64 sync headers after the release. ``resets``:
       the first frame after lock is received whole
     - ``resets``: fragments wait at the group arbiter through each pulse, and every frame
       on the line after it is a fragment that was sent

Running
-------

``make sim`` and ``make sim-group`` run the sign-off command's design and bench checks
(``signoff run signoff/chromite_gw.toml --only design,bench --out build/sim/chromite_gw``, and
``signoff/bus_group.toml`` into ``build/sim/bus_group``), which build each testbench, run every
run and give the verdict. ``make sim-debug CONFIG=signoff/bus_group.toml RUN=test=burst``
(``tb/bench_debug.py``) builds one testbench with Verilator from the files that the sign-off
configuration names and runs that one run, printing its output without a verdict of its own.

Four-state check
----------------

``make xcheck`` (``tb/xcheck.py``) simulates ``chromite_gw`` in Icarus with four-state logic for
420 core cycles and fails when a control output (``can_tx``, ``lin_tx``, the AXI4-Lite ready and
valid outputs, ``irq``, ``scan_out``, the PMA lanes) is unknown from the eighth cycle after reset,
or when a transmit word recorded by the PMA model is unknown. It fails when Icarus is missing, a
source is missing, the design does not elaborate or the simulation does not finish. On the
design as it stands it passes (392 cycles checked, no unknown output). With ``--no-reset`` it
leaves ``rst_n`` unknown and fails, with every control output unknown in all 392 cycles.

Results
-------

Results of the present RTL, with the bus input registers of the top and the LIN commander's two
changes of findings 8 and 9 (commit bc23627), from ``signoff run signoff/chromite_gw.toml -j 6
--only design,bench`` and ``signoff run signoff/bus_group.toml -j 4 --only design,bench``, every
run passing. Times are
the wall times of each run:

=====================  ======  =========  ===============================================
run                    result  time (s)   figures
=====================  ======  =========  ===============================================
``workload``           pass    1.7        ``uplink_rx_pct`` 100, ``eof_to_pma_cycles`` 17
                                          (10 to 17 over 11 frames). 480 fragments
                                          delivered and taken, 200 stored and sent, 280
                                          dropped (no page 256, quota 24), no early drop
``registers``          pass    0.6
``resets``             pass    3.6        no fragment cut by the 40 TX resets, whose
                                          shortest pulse held the bit for 6 core cycles.
                                          Of 40 frames met by an RX reset 17 were
                                          received whole and 23 abandoned, the line
                                          counters unchanged. Two bad sync headers while
                                          the line relocked
``can_xl``             pass    2.6        28 fragments on the line, 29 frames on the
                                          buses, fields compared
``retransmit``         pass    2.9
``crc_error``          pass    3.5        7 of 8 fragments of the 2,048-byte frame went
                                          up, none of the 256-byte frame
``gearbox_pause``      pass    0.2        latency 16 to 19 cycles over 48 phases
``all_buses``          pass    0.8        per group 10 frames up, 11 fragments down, 10
                                          stored, 8 CAN and 2 LIN frames sent, 1 LIN
                                          fragment refused as busy
``bus_faults``         pass    3.8        20 fragments on the line, 18 frames on the
                                          buses, 16 forced bits each answered by an error
                                          flag. LIN bus 5 held recessive over 3 frame
                                          starts, each a break of 208 cycles, a delimiter
                                          of 16 and a start bit cut after 8; the held
                                          frame sent 3,186 cycles after the bus was
                                          released
``long_frames``        pass    4.0        52 fragments on the line, 49 frames on the
                                          buses, RX_FCS_ERRORS 1
``lin_response``       pass    3.1        responses in every phase of the bit after the
                                          header received. ENABLE cleared at 25 offsets
                                          around the first start bit's sample: 13
                                          responses not begun (offsets -12 to 0) and 12
                                          counted once in DROP_FRAME_ERROR and LIN_ERROR
                                          (offsets 1 to 12). Before the changes of
                                          findings 8 and 9 the run failed at offsets 0
                                          and -8 and in one phase
``burst``              pass    0.01       ``fragment_cycles`` 2. 48 stored, 192 dropped
                                          for no page, 24 evicted by wrap, as the page
                                          model gives
``allocation``         pass    0.4
``bus_off``            pass    0.2
``max_frames``         pass    0.4        3 frames sent, 24 fragments stored, 5 dropped
                                          for no page and 35 after their frame's drop
``scanner``            pass    4.2        14 sent and 27 evicted of 41 trials
``late_fragment``      pass    0.3        4 duplicates, 4 late, 1 refused as busy, 3
                                          malformed
``counterexamples``    pass    0.2
``buses``              pass    0.3        8 windows, REC 1 after a CRC error, TEC 15
                                          after two acknowledge errors
``full_slots``         pass    0.3        16 frames sent, 32 fragments stored, no drop
=====================  ======  =========  ===============================================

All runs together take 26.9 s (top) and 6.2 s (partition), with other jobs on the machine.

``error_passive`` came later. On the present tree, ``signoff run signoff/chromite_gw.toml -j 3
--only bench`` passes all twelve top runs, which take 27.6 s together, ``error_passive`` 1.3 s
of it. Its retransmission starts 191 cycles after the receiver's error flag, 19 bits of 10
cycles within half a bit. ``signoff run signoff/bus_group.toml -j 3 --only bench`` passes with
the changed CAN node.

Findings
--------

The faults found by the testbenches and the four-state check, and their state:

===  ====================================================  ==========================  =======
no.  fault                                                 found by                    state
===  ====================================================  ==========================  =======
1    The CAN controller counted a start of frame twice     ``gearbox_pause``, 16 of    fixed
     when another node's synchronized start of frame       48 frames
     arrived in the sample-point cycle of one of its idle
     bits, so every later field was one bit late and the
     frame ended in a form error.
2    FRAGMENTS_DOWN counted only stored fragments, and     ``burst``, ``max_frames``,  fixed
     fragments dropped as busy, after a drop, malformed    ``workload``
     or for a held LIN register had no counter.
3    AGE_LIMIT kept 8 bits while the register table gives  ``registers``               fixed
     16 bits with reset 0xFFFF.
4    Icarus did not elaborate a conditional expression     four-state check            fixed
     assigned to an enumerated state in
     ``can_frame_engine`` and ``mac_rx``.
5    The segmenter writes a received byte into its         mutant check, run with no   fixed
     collection register with a variable indexed part-     mutant (``workload``,
     select (``segmenter``, CAN and LIN byte assembly).    ``buses``)
     Yosys reads it as a shift with a negative offset and
     writes it back as a part-select partly outside its
     vector, which Verilator reads as 0, so in the RTL as
     the mutant check simulates it every payload byte but
     byte 0 of a row is lost. A loop over the eight byte
     lanes with constant offsets is read alike by both
     tools.
6    The partition has 8 acceptance windows, as the        ``buses``                   open
     specification sets ``WINDOWS``, while the chapter
     Bus group partition still gives a default of 16.
7    The LIN commander compares its read-back with its     ``bus_faults``, LIN bus 5   fixed
     own bits from the start bit of the sync byte on, but  held recessive
     not during the break, while the chapter Bus group
     partition had every bit that reads back wrong end
     the frame at once. The chapter and the interface now
     specify this behaviour: LIN lets a sender end a
     transmission as late as the next byte border after a
     bit error, and a fault that lasts through the break
     still ends the frame before the identifier goes out.
     The run checks the whole break, the delimiter and
     the cut in the middle of the start bit.
8    Clearing LIN_CTRL.ENABLE in the cycle in which the    ``lin_response``, ENABLE    fixed
     commander samples the first start bit of a response   at offsets 0 and -8
     gives ``rx_start`` and no ``rx_frame_error``: the
     response takes a sequence number and is counted
     nowhere. The specification has a start bit sampled
     in that cycle begin no response. The ``rx_start``
     branch of ``lin_commander`` now also requires
     ``enable``.
9    The LIN commander realigns its bit timing one cycle   ``lin_response``, a         fixed
     after it sees a start bit's falling edge. When the    response 11 cycles into
     middle of a bit of the old timing falls in that       the bit after the header
     cycle, it samples the start bit at once, takes the
     start bit again as data bit 0, and the response ends
     with a frame error. A response that starts in one of
     the BIT_CYCLES phases of the commander's timing is
     lost. ``mid_bit`` of ``lin_commander`` now has the
     condition ``!realign``.
===  ====================================================  ==========================  =======

Mutants
-------

The mutant check of each level (``signoff run signoff/bus_group.toml -j 6 --only mutants``, and
the same for ``signoff/chromite_gw.toml``) draws 30 mutants over all modules and 20 more in
control logic, and needs 26 of 30 and 14 of 20 caught. The first top rows come from a copy of
the tree in which only the two byte-assembly statements of ``segmenter`` were written as loops
over the byte lanes, as the RTL now has them (finding 5). The rows with ten runs are from the
RTL before the input registers beside the CAN and LIN pins. The present top row is from
``signoff run signoff/chromite_gw.toml -j 6 --only mutants`` on the tree as it stands, with
those input registers (``u_can_rx_register`` and ``u_lin_rx_register``) and the eleven runs
above. The last row is the same command on a copy of that tree in which only the two lines of
``lin_commander`` that findings 8 and 9 propose to change are changed. The draw depends only on
the text of each expression, so it is the same mutants in every row.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 34 22 22 22

   * - testbench
     - all modules
     - control logic
     - runs
   * - partition, before the ``buses`` run and the accounting
     - 13 of 30
     - 6 of 20
     - 7
   * - partition, present
     - 30 of 30
     - 15 of 20
     - 8
   * - top, before the ``all_buses`` run
     - 19 of 30
     - 8 of 20
     - 7
   * - top, before ``bus_faults`` and ``long_frames``
     - 21 of 30
     - 11 of 20
     - 8
   * - top, ten runs before their extensions
     - 22 of 30
     - 16 of 20
     - 10
   * - top, ten extended runs, LIN bus 5 held recessive
     - 25 of 30
     - 16 of 20
     - 10
   * - top, present
     - none counted
     - none counted
     - 11
   * - top, present, copy with the changes of findings 8 and 9
     - 25 of 30
     - 16 of 20
     - 11
   * - top, present, with ``error_passive``
     - 25 of 30
     - 17 of 20
     - 12

Before the ``buses`` run the partition testbench sent no frame up and no LIN frame down, so
mutants of the classifier, the segmenter, the up-link port, the LIN commanders and the receive
side of the CAN controllers survived. Of the 45 mutants caught now, the ``buses`` run catches
28. The checks added to ``bus_off`` (interrupt status, error passive while bus-off), to
``scanner`` (a frame under a long limit while bit 8 of the tick count is set) and to every write
(a response of 0) catch four that the older runs missed. In the top, a mutant sits in one instance of ``bus_group``, so a test has
to reach every group and every bus of it. That is the purpose of ``all_buses``.

These partition mutants survive, each in one controller or commander, and are left because the
bus models cannot make their case:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - mutant
     - reason
   * - ``can_frame_engine`` overload flag held at 0 (bus 2)
     - the CAN node never sends an overload frame
   * - ``can_frame_engine`` protocol exception of a receiver disabled (bus 2)
     - the CAN node never sends a recessive res bit
   * - ``can_frame_engine`` BRS sampled dominant not stored (bus 3)
     - a frame with BRS 0 after one with BRS 1 on bus 3 is received and compared field by
       field, and still passes
   * - ``can_frame_engine`` payload word taken outside the data field (bus 0)
     - no effect seen at the ports in any run
   * - ``lin_commander`` stop bit read 0 at the last byte (commander 1)
     - the partition testbench does not yet send a stop bit of 0, which the LIN responder
       can do since ``bus_faults``

In the top, ``bus_faults`` catches six mutants that survived before: the form check of AH2
(group 0, bus 3) and the PCRC check of a receiver (group 0, bus 3) by frames that must not go
up, the running flag of delay compensation (group 3, bus 1) by the error flag that must follow a
forced data-phase bit, the receive end of the LIN commander (group 0, commander 1) by a stop bit
of 0 in the checksum, the classifier's scan phase (group 0) by a frame that no window passes, and
the LIN slot count (group 1, commander 0) by the slot check, which ``all_buses`` also trips. The
extended runs below catch three more.

On the present tree, with the changes of findings 8 and 9 (commit bc23627), ``signoff run
signoff/chromite_gw.toml -j 4 --only coverage,mutants`` catches 25 of 30 and 16 of 20 in
1,446 s, the same survivors as before.

The ``error_passive`` run was added for ``ack_pending`` of group 3, bus 0, which no earlier top
run reached because none made a transmitter error passive. On the present tree with the twelve
runs, ``signoff run signoff/chromite_gw.toml -j 3 --only mutants`` catches 25 of 30 and 17 of 20
in 1,735 s. ``error_passive`` catches ``ack_pending`` held at 0: TEC then reads 128 instead of
136 after the receiver's error flag, and 119 instead of 127 at the end. That mutant is drawn in
control logic, so the figure over all modules does not move and the top still misses that bar by
one mutant, which stands in ``signoff/pending``. The survivors of that run:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - mutant
     - draw
     - reason
   * - ``pcs_rx`` type 0xCC compare with bit 0 of the type stuck at 0
     - all
     - the compare feeds only the control mask, so a block of type 0xCD keeps its error
       characters in all eight lanes and only lanes 0 to 3 become data. The MAC then takes four
       bytes 0xFE and closes the frame with an error at lane 4 instead of lane 0. The frame is
       counted in RX_FCS_ERRORS either way (``long_frames``), and a block of type 0xCD outside
       a frame is ignored either way, so no stimulus at the ports tells the two apart.
   * - reassembler header word (group 2) and FCRC register (group 3, bus 1) held in reset
     - all
     - each register is loaded before it is used, at a header and at a start of frame
   * - ``reassembler_payload`` read lookup (group 1)
     - all
     - the page of a frame that is being read stays allocated until ``tx_done``, so the lookup
       gives the same hit in every cycle of the read
   * - ``lin_commander`` state decode of the send state in the logic of ``rx_frame_ok``
       (group 2, commander 1)
     - all
     - the decode lets a start bit left pending by an earlier response raise ``rx_frame_ok``
       in the send state when a start bit reads back recessive. The segmenter acts on it only
       while it holds a response that began and never ended, which only finding 8 left
       (``lin_response`` at offsets 0 and -8 before its fix). With the change of finding 8 no
       such response remains, so the pulse is never seen at the ports.
   * - page-table fragment entries held in reset (group 2)
     - control
     - each entry is written at an allocation before it is used
   * - ``reassembler_payload`` row hold (group 0)
     - control
     - the down-link carries the words of a fragment without gaps, so the change never shows
   * - ``lin_commander`` frame-error value at a stop bit (group 1, commander 1)
     - control
     - no effect in any run, including stop bits of 0 in the first data byte and in the
       checksum of every commander

The clock gates of release 1.2 changed the expressions of the draw. On that draw the twelve top
runs caught 23 of 30. ``bus_faults`` now also passes a frame at 0x3FF through window 7 and reads
CAN_STATUS of all 16 buses after the forced bit errors, and ``long_frames`` fills the payload
pools a second time with the buses in reverse order. ``signoff run signoff/chromite_gw.toml -j 2
--only mutants`` then catches 26 of 30 and 19 of 20 in 4,390 s. The survivors over all modules
are the ``pcs_rx`` 0xCC compare, the reassembler header word held in reset and the payload read
lookup, for the reasons above, and a segmenter lane left uncleared at a word's first byte: the
stale byte lies past the fragment's length in its last word, which the MAC masks by the
header's length, so it never reaches the line. In control logic, an overload condition of the
frame engine survives, since the CAN node never sends an overload frame. The partition's bench
catches 27 of 30 and 19 of 20 on its own draw (run record *bus_group with clock gates (release
1.2)*).

Not covered
-----------

* Scan shift is covered by the scan simulation of the flow, not by these testbenches.
* The PMA is a behavioural model, so the lanes and the RX capture window are covered only by
  timing analysis. The RX clock runs 100 ppm slow; 200 ppm fast is not run.
* Bus faults other than a forced dominant bit, a wrong CRC or PCRC, a dominant AH2, a missing
  acknowledge, a receiver's error flag after the ACK delimiter, a held dominant level, a short
  dominant pulse after the sample point, a LIN stop bit of 0 and a LIN bus held recessive are
  not driven, and the node keeps exact bit timing, so resynchronization over a drifting clock,
  overload frames and the protocol exception are not exercised. Late edges are run at BRP 1
  only. The loop delay is run at 2 cycles, at 30 cycles on one partition bus
  (``resynchronization``) and, on one bus, at 250 cycles. No run has a loop longer than the
  rest of the CRC delimiter after the switch to nominal timing, where the echo of the last CRC
  bits reaches the ACK slot.
* ``verdict_error`` meets the classifier's verdict with a stuff error at one bit timing only,
  and checks the position of the stuff bit but not the cycle in which the two meet. A new
  header or an overflow verdict in that cycle is not run.
* The LIN responder sends the bytes of a response back to back at the commander's bit time, so
  only its first start bit moves the commander's bit grid. Responses with gaps between bytes,
  empty schedule entries in ``lin_slots``, and SLOT_BITS changed during a slot are not run.
* An error-passive transmitter is run through ACK errors and back to error active
  (``error_passive``), and into bus-off only under a held dominant level. Bus-off recovery is run
  once in the top (``retransmit``).
* No top run asserts a reset while an access to an Ethernet header register is under way, and no
  run checks a tunnel frame sent right after such a write (design review, E1 and E2). A
  simulation of the configuration path alone, outside the testbench, cut header writes and reads
  with s_axi_aresetn in each axi_clk cycle and with rst_n in each core cycle and found no fault.
* AWREADY, WREADY and ARREADY read 1 in the first axi_clk cycle of an s_axi_aresetn, since they
  come from registers that the reset clears on its first edge. No run checks them there, and a
  master that keeps its valids low in reset never sees it.

Coverage and the extended top runs
----------------------------------

Line and branch coverage over all runs of each testbench, from ``signoff run
signoff/chromite_gw.toml -j 6 --only coverage`` and ``signoff run signoff/bus_group.toml -j 6
--only coverage``, with the instances of a module counted as one (bar 90% each). The top's row
of the present tree comes from the run with the mutants above:

=========================================  ======  ========
testbench                                  lines   branches
=========================================  ======  ========
top, present tree (commit bc23627)         96.4%   96.0%
top, ten runs before the input registers   96.1%   95.8%
partition, nine runs                       92.4%   90.4%
partition, eight runs                      92.1%   90.1%
=========================================  ======  ========

Before the extensions below, the top runs reached 92.7% of lines and 90.7% of branches. Six top
runs also drive the following:

=================  ==========================================================================
run                added
=================  ==========================================================================
``registers``      addresses outside both maps and offsets that no register holds read 0
                   after a write; byte strobes of the top registers and whole-word group
                   writes; IRQ_ENABLE, IRQ_STATUS, GROUP_IRQ_ENABLE, GROUP_IRQ_STATUS and
                   ``irq``. On the line, a wrong destination address, EtherType and version,
                   a header longer than its frame, a length above 256 and a bad FCS are each
                   counted once while good frames pass; a frame that starts while RX_ENABLE
                   is 0 is ignored; 40 words of zeros in the lane raise BLOCK_LOCK_LOST and
                   the lock is taken again
``can_xl``         a 512-byte frame whose last fragment holds no payload, with three frames
                   of group 0 right behind it, so that the skid entry of the down-link port
                   fills; CAN XL frames of 33 to 40 bytes both ways, whose tunnel frames end
                   in every lane; CAN FD frames of 12 to 48 bytes both ways
``retransmit``     bus 9 held dominant into bus-off: its frame and two more are counted in
                   DROP_BUS_OFF and GROUP_IRQ_STATUS reads 0x2422; after a restart and
                   128 x 11 recessive bits CAN_STATUS reads 0 and the next frame is sent
``bus_faults``     bus 12 with a loop delay of 250 cycles, data bits of 160 cycles and an
                   SSP offset of 140, so the secondary sample point is about 390 cycles after
                   the bit start; a dominant bit forced into the data phase of a CAN FD frame
                   is answered by an error flag
``long_frames``    a one-byte CAN XL frame on each of four buses waits behind the full egress
                   buffer, so the drain stalls the encapsulator with the last word of a
                   fragment at its input
``resets``         TX_DISCARD_RESET reads at most 40 after the 40 TX resets
=================  ==========================================================================

All ten runs take 25.7 s together in ``signoff run signoff/chromite_gw.toml --only bench -j 4``,
with a mutant check running beside it. With them, ``signoff run signoff/chromite_gw.toml --only
mutants -j 4`` (1,306 s) catches 25 of 30 mutants over all modules and 16 of 20 in control logic.
The TDC elapsed counter (``bus_faults``), the ready of the down-link port (``can_xl``) and the body
register of ``tunnel_encap`` (``long_frames``) are caught by these runs.

``bus_faults`` then gained the LIN bus held recessive, which is how a bus shorted to the battery
line or a receiver stuck recessive reads back while the commander drives its break and start
bits. With it, ``signoff run signoff/chromite_gw.toml --only mutants -j 4`` (1,360 s) again
catches 25 of 30 mutants over all modules and 16 of 20 in control logic, and the five in the
survivor table stay. The stuck decode of the send state lets the receive branch of the commander
drive ``rx_frame_ok`` in the send state. A pulse needs a start bit left pending by an earlier
response as well as the recessive read-back, and the segmenter acts on ``rx_frame_ok`` only while
it holds a started response. Every started response ends with ``rx_frame_ok`` or
``rx_frame_error`` before the commander sends again, except when LIN_CTRL.ENABLE is cleared in the
very cycle that samples the first start bit of a response, so no run shows the change. The top
therefore still misses the bar of 26 of 30 over all modules.
