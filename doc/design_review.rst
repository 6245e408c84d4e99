Design review
=============

The plan was given, with the requirements, to reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show with a failing case.
A second reading of the plan added the cases marked C1 to C6. Each fault below is fixed in the
specification, and the last column names the test or run that covers it. A covering test marked
*planned* is in the test plan but has not run on the design yet, and an entry marked *open* is
listed in ``signoff/pending`` or ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - Configuration beats driven on axi_clk into a partition on core_clk with no ready are
       captured twice (0104, 0104, 0000), decoded as a wrong address, and a one-cycle response
       pulse is missed by axi_clk half of the time, so BVALID or RVALID hangs.
     - ``cfg_master`` makes and receives the beats on core_clk. It exchanges requests and
       responses with ``axi_regs`` through level handshakes sampled on core edges that coincide
       with axi_clk edges.
     - top bench run ``registers``: back-to-back writes and reads to every group at both phases
       of axi_clk, read-back compared
   * - R2
     - serious
     - s_axi_aresetn after beat 1 of a four-beat access resets the beat count, the partition
       keeps beats 0 and 1, and every later access is two beats off until rst_n.
     - ``cfg_req_first`` marks the first beat and ``cfg_req_ready`` lets a partition refuse
       beats. An access under way finishes and its response is dropped. AWREADY and ARREADY
       stay low until every partition is out of reset.
     - top bench run ``registers``: s_axi_aresetn in each beat of an access, then an access in
       the first cycle after it ends
   * - R3
     - serious
     - An RX datapath reset that clears only the write side of the RX FIFO makes the Gray
       pointer jump from 6 to 0, and the core side reads ten stale blocks into the MAC. A
       stopped rx_clk never sees a pulsed reset.
     - The RX reset covers both FIFO sides with a synchronized acknowledge. The control bit is
       a level that software holds until the acknowledge reads back, and a status bit shows a
       stopped RX clock.
     - top bench run ``resets``: RX reset mid-frame and with rx_clk stopped, the next good
       frame received intact
   * - R4
     - serious
     - A TX datapath reset at word 20 of a 65-word fragment makes word 21 a header, and a frame
       with made-up fields and a correct FCS goes out.
     - ``up_last`` and ``dn_last`` mark fragment ends on both links. The TX reset discards
       words up to the next fragment start, and the group arbiter's fragment state is outside
       the TX reset.
     - top bench run ``resets``: TX reset in each word position of a fragment, every frame on
       the line decodes to a fragment that was sent
   * - R5
     - serious
     - With consecutive-page allocation, short frames left on pages 4, 12, 20 and 28 make a
       2,048-byte frame fail with 28 of 32 pages free.
     - Pages come from a free list one fragment at a time, in any order, and the page of each
       fragment is recorded for its context.
     - partition bench run ``allocation``: the allocation sequence of this case, then a 2,048-byte frame stored
       and sent
   * - R6
     - serious
     - One bus-off bus keeps its complete frames queued and takes every page, and the other
       buses then drop every frame. A frame dropped at its first fragment leaves no context, so
       its next fragment allocates pages again.
     - Each bus has a page quota. Frames queued to a bus-off controller are discarded. A
       dropped frame is marked in its context and its later fragments take no pages. Drops are
       counted by cause.
     - partition bench run ``bus_off``: one bus held dominant into bus-off while the others carry traffic,
       drop counters checked
   * - R7
     - serious
     - Whole-frame allocation holds 16 pages for each busy bus, so back-to-back 2,048-byte
       frames are carried on only two buses of a group.
     - Pages are allocated per fragment. The sustained capacity per group is stated in the
       specification and drops beyond it are counted. Since C1, pages are freed per frame after
       a successful transmission, which lowers the capacity that the specification states.
     - partition bench run ``max_frames``: back-to-back maximum frames on every bus, stored and dropped figures
   * - R8
     - serious
     - An age-scanner eviction races a fragment on the single-port context SRAM. The fragment
       reads the stale context between the scanner's read and write and writes it back valid
       on freed pages.
     - Scanner updates go through the pending-update register and the compare-and-select.
       Pages are freed in the write cycle. The scanner is part of the pipeline model.
     - Murphi context pipeline model; partition bench run ``scanner``: a fragment in each cycle around a
       scanner eviction of its context
   * - R9
     - serious
     - The 62 bits of CAN XL fields fit neither a one-word link header nor the 64-bit context,
       so the far controller cannot send the frame with its identifier, VCID or AF.
     - Fragment 0 carries the CAN fields as two more words on the links and in the tunnel
       header. The segmenter holds them per bus and the reassembler keeps them in a reserved
       row of the payload memory for each context.
     - top bench run ``can_xl``: CAN XL frames with distinct ID, SDT, VCID and AF tunnelled
       both ways and compared field by field
   * - R10
     - serious
     - The workload fills every page after about 128 minimum frames because the CAN buses drain
       far slower than the uplink fills, so an acceptance percentage is either 4% or undefined.
     - The figure counts fragments taken off the down-links, stored or dropped and counted. The
       run checks that stored and dropped add up to delivered and that drops happen only when a
       pool or quota is full.
     - top bench run ``workload``: ``FIGURE uplink_rx_pct``, the counts by cause and the
       accounting check
   * - R11
     - serious
     - The top's own utilization is about 35% in the first outline (465 x 186 um) because the
       84 um SRAMs and the PMA footprint set the height.
     - The SRAM stacks stand full height, the spine stops at G3 and the PMA column stands beside
       the stacks. The target is held, measured at the first floorplan, and three different
       floorplans are tried before a miss is listed.
     - floorplan check script at each floorplan run, with a run record of each attempt
   * - R12
     - serious
     - The latency table left out the can_rx synchronizer, the start-block alignment and the
       gearbox pause, which gives a worst case of 21 cycles.
     - The reference points are defined at ``can_rx`` and ``u_pma/tx_data``, the rows are added,
       one spine slice is used and encapsulation takes two cycles, for a worst case of 18.
     - top bench run ``workload``: ``FIGURE eof_to_pma_cycles``, and run ``gearbox_pause`` with
       the pause at the frame start
   * - R13
     - minor
     - About 2,000 hold buffers at the SRAM inputs of a partition and the scan hold repair were
       not in the 24,000-cell sizing.
     - ``WINDOWS`` is set on the projected placed count, and the hold buffers are carried in the
       area budget.
     - run record of the first synthesis and placement with the cell count for each value of
       ``WINDOWS`` tried
   * - R14
     - minor
     - A late fragment of frame s that arrives after frame s+32 holds its slot evicts the newer
       frame.
     - Sequence numbers are compared modulo 256, and an older fragment is dropped and counted.
     - partition bench run ``late_fragment``: late fragment after the slot's wrap
   * - R15
     - minor
     - With scan_mode and scan_en held at 1 on the clock gates, OpenSTA passes no clock edge
       through them, so the flow repairs no shift hold behind them.
     - The flow's SDC leaves scan_en and scan_mode free. The sign-off modes set them by case
       analysis.
     - sign-off run in mode shift: hold slack at SS and FF
   * - C1
     - serious
     - A 2,048-byte frame on eight pages meets a bus error at byte 1,400. Freeing each page as it
       is read lets fragments of another bus overwrite the first five pages, and the
       retransmission sends their data with a fresh, valid CRC. A short frame that loses
       arbitration after its payload was prefetched fails the same way.
     - The pages, page list and CAN fields of a frame are kept until the controller reports a
       successful transmission or the frame is discarded, and are then freed together. The
       controller reads the payload again from word 0 for every retry.
     - top bench run ``retransmit``: a bus error and a lost arbitration while other fragments
       arrive, retransmission compared with the original payload
   * - C2
     - serious
     - A 256-byte CAN XL frame fills its only buffer before the CRC and end of frame. Queued at
       once, it reaches the far gateway complete, and a CRC error on the source bus then makes
       the corrupt frame and its retransmission both arrive. A 2,048-byte frame has no ninth
       fragment to close it if the flag is left clear.
     - The buffer that holds the frame's last byte, full or not, is queued only when the
       controller reports the frame valid, and is discarded on an error.
     - top bench run ``crc_error``: 256-byte and 2,048-byte frames with a CRC error are not
       tunnelled as complete frames
   * - C3
     - serious
     - Frame 12 of bus 1 has all its fragments and waits for its controller. A late copy of its
       fragment 1 with other payload is stored as a fragment of the open frame, or fragment 0
       of frame 44, which has the same slot, evicts it. The copy overwrites the row that the
       controller is about to send, and the eviction frees the pages and the reserved row that
       the waiting frame still reads.
     - A complete context blocks its slot until ``can_tx_done`` or the frame's discard. A copy
       of one of its fragments is a duplicate and writes no row (DROP_DUPLICATE), and a
       fragment of a newer frame is refused (DROP_CONTEXT_BUSY). After transmission the
       context is done and keeps its key: a copy is still a duplicate, a frame four to seven
       laps back is late, and the next lap opens the slot. A done context has no age, so
       after the far end restarts its numbering the frames of a slot can be dropped as late or
       duplicate for up to five laps. The specification accepts this, since a misjudged
       fragment is dropped and never stored.
     - partition bench run ``late_fragment``: copies of both fragments of a waiting frame with
       other payload and fields, a frame of the next lap refused, the frame sent with its own
       payload; after transmission a copy, a frame four laps on and the next lap's frame.
       Run ``counterexamples``: a newer frame on a waiting slot
   * - C4
     - serious
     - CTRL.RX_RESET is written while a tunnel frame is half written into the ingress buffer
       and a stored fragment is going down the link to its group. A reset of the ingress
       buffer's read side or of the decapsulator's routing stops the fragment on the link
       without ``dn_last``, so the partition takes the next header as payload. A reset that
       leaves the write side commits the first half of the frame.
     - The RX reset covers the MAC, the header checks and the ingress buffer's write side, whose
       pointer returns to the frame's first row, so a partial frame is neither released nor
       counted. The read side and the routing of a fragment under way are on the core reset
       only, so a stored fragment goes down whole.
     - top bench run ``resets``: 40 RX resets written one core cycle apart from 64 to 103
       cycles after a tunnel frame was queued on the lane. Each frame arrives whole on its bus
       or not at all, the line counters stay unchanged, and the frames stored before a reset
       leave the ingress buffer during it
   * - C5
     - serious
     - A LIN bus has neither context nor page. A repeated LIN tunnel frame (the same sequence
       number again) is sent on the bus twice, a LIN fragment that arrives while the commander
       still sends the previous frame overwrites its data, and a LIN fragment of index 1 or of
       9 bytes has no place to go.
     - Each commander has one holding register, claimed at the fragment's decision and freed at
       ``lin_tx_done``. A LIN fragment that finds it held is dropped (DROP_LIN_BUSY). The
       sequence number of the last stored frame is kept per LIN bus, so a repeat is a duplicate
       and a number 128 to 255 behind is late. A LIN fragment that is not a single last
       fragment of at most 8 bytes is malformed. As in C3, after the far end restarts its
       numbering up to 128 LIN frames of a bus can be dropped as late.
     - partition bench run ``late_fragment``: a repeat, an older number, a number 128 on, and
       fragments of 9 bytes, without the last flag and of index 1 on commander 1; run
       ``buses``: a frame refused while the register is held. Top bench runs ``all_buses``
       (every LIN bus both ways, one frame refused in each group) and ``bus_faults`` (a frame
       refused while the bus is shorted)
   * - C6
     - serious
     - Two-word fragments arrive every second cycle. The context SRAM has one port and each
       fragment reads and writes its context in its two-cycle slot, so the load of a completed
       frame's head, the release after transmission and the age scan find no cycle. An
       operation issued anyway loses a fragment's read or its pending write. The payload SRAMs
       take a row write every second cycle while the controllers read payload words.
     - A fragment's read and its pending write fill the slot exactly, the write going in the
       cycle without a read. Background operations take only issue slots that no header needs,
       in the order release, load, scan, and wait until the burst ends, which the ingress buffer
       bounds. Row writes have priority on the payload memories, and a readout waits at most two
       cycles.
     - partition bench run ``full_slots``: eight two-word fragments back to back complete eight
       frames, whose loads wait for the burst; a second burst writes eight rows while the
       controllers read; all 16 frames sent whole and in order. Runs ``burst`` (240 two-word
       fragments, one every two cycles) and ``scanner`` (a fragment in each cycle around an
       age eviction)

Input registers on the CAN and LIN pins
---------------------------------------

A register of the top now takes each CAN and LIN receive pin ahead of the partition's
synchronizer, since the pin wired straight to a partition left only the window between its
620 ps budget at SS and the partition view's input hold at FF, which hold buffers closed. The
change was read against the specification by a reviewer who had no part in it, with the top
bench run before and after it and a lone CAN controller looped back in Icarus.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - D1
     - serious
     - The RTL was declared frozen, and the change edits the top's RTL in place, so the
       recorded areas and the 115,700 um2 goal no longer describe the netlist that make builds.
     - The freeze is declared again on the changed RTL with the areas measured on it (see RTL
       freeze in the specification).
     - top sign-off run on the rebuilt top (checks size and goals)
   * - D2
     - minor
     - The new register is the first flop on an asynchronous pin, but the chain stitcher and the
       floorplan check knew only synchronizer stages by name, so a chain could end on
       ``u_lin_rx_register/sampled[3]``.
     - The top's stitcher and ``check_floorplan.py`` treat both registers as first stages.
     - ``make check-floorplan-chromite_gw`` on the placed top
   * - D3
     - minor
     - With BRP 1, TSEG1 2 and TSEG2 3, a lone transmitter read its own bit back in time
       before the change and loses arbitration to its delayed bit after it.
     - The CAN XL controller chapter gives the rule: the sample point lies at least 3 cycles
       plus the transceiver's loop delay after the bit starts.
     - top bench run ``bus_faults`` (loop delays up to 250 cycles at a sample point of
       cycle 6); the setting at the limit is not run
   * - D4
     - minor
     - The register's reset value cannot be seen: the partitions leave reset on the same edge
       and their controllers start disabled, so a copy that resets to 0 passes every run.
     - The reset stays, since every register has one (Resets in the specification). A mutant
       of that value, if drawn, cannot be caught from the ports.
     - none
   * - D5
     - minor
     - Nothing places the registers beside their pins, as the first text said.
     - The text now says the registers stand in the spine above their group, where placement
       puts them. Timing does not depend on it.
     - top sign-off run (slack at the CAN and LIN inputs)

Header registers at the east end
--------------------------------

LOCAL_MAC_LO to ETHERTYPE now stand in ``uplink_regs`` beside the encapsulator and the
decapsulator, a fifth configuration target of ``cfg_master`` whose first beat carries the byte
strobes, and the five configuration responses share one chain of ``cfg_response_merge`` units
along the spine. The change was read against the specification by a reviewer who had no part in
it, with the top bench run on it and the configuration path (``axi_regs``, ``cfg_master``,
``uplink_regs``, the merges and four ``cfg_target`` units) simulated alone in Icarus. No fault of
the RTL was shown in the cases worked there: s_axi_aresetn in each axi_clk cycle of a header
write and of a header read, rst_n alone and rst_n with s_axi_aresetn in each core cycle of a header write, a header
access in the first cycle after s_axi_aresetn cut a group write, and a group access after it cut a
header read, writes with partial and empty strobes, reset values after rst_n, a monitor that no
two targets answer in one cycle and that only the addressed target answers while its access is
outstanding, and no strobe bit in a first beat to a partition. The partitions and ``uplink_regs``
leave reset on the same edge, and the header registers keep their values through the TX and RX
datapath resets, which the bench's ``resets`` run shows on every frame after them. The response
latencies in the interface's table were measured again and hold.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - E1
     - minor
     - An access to a header register now crosses from axi_clk to core_clk and back like a group
       access, and the requirements ask for each reset in each cycle of such a transfer. No top
       bench run asserts a reset while one is under way. ``registers`` and ``resets`` cut only
       group accesses, and the header registers are read only after a reset has ended, so no
       run shows that a cut header write still takes effect with its strobes and that the next
       configuration access waits for its response.
     - The top bench gets runs that cut a header write and a header read with s_axi_aresetn in
       each axi_clk cycle, and with rst_n and s_axi_aresetn together in each core cycle after the
       hand-over, as it has for a group, and the reset table of the verification plan names
       them. The RTL stays as it is, since the reviewer's simulation of these cases found no
       fault.
     - *open*, to be listed until the bench has the runs
   * - E2
     - minor
     - A test writes PEER_MAC_LO and checks the destination address of the tunnel frames that
       start after it. The interface let a top register write take effect at the end of the
       access's first cycle, and now leaves the header registers out of that rule with nothing
       in its place, so the test cannot tell from which frame the new address is due. The RTL
       writes the register on the core edge in the middle of the access's fourth axi_clk cycle,
       three core cycles before BVALID.
     - The interface states when a configuration write takes effect: at its target before
       BVALID, for a header register three core cycles before it when no other access is under
       way. The meeting point for these registers then says that a frame whose header is built
       between the start of the access and BVALID may carry either value.
     - ``registers`` reads every header register back after its write; a frame sent right after
       the write is *open*

Clock gates of release 1.2
--------------------------

The clock gates of release 1.2 (specification, *Clock gating*) were read against the
specification by a reviewer who had no part in them, before the first layout. The reviewer
turned each gate and its bank back into a register with a load enable and ran Yosys's
equivalence passes (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of the ungated RTL
against that of release 1.1, with the SRAMs and the gate cell as black boxes. The whole partition
and the top's ``uplink_regs``, ``cfg_master``, ``group_arbiter``, ``tunnel_encap`` and
``tunnel_decap`` were proved equal register for register. In ``axi_regs``, ``egress_buffer`` and
``ingress_buffer`` the passes left only words that the change had renamed in arrays, which were
read by hand. The priority chains of the CAN error counters, the group counters, the interrupt
status, the segmenter's verdicts and the configuration beats, resets in the cycle of a load, the
clock of each gate against its enable's, and every use of an SRAM's read data after a cycle
without a select were worked through by hand. The reviewer did not time the enables, which is
left to the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - G1
     - serious
     - The top's four SRAM wrappers (``u_egress_ram0``, ``u_egress_ram1``, ``u_ingress_ram0``,
       ``u_ingress_ram1``) leave the new ``scan_en`` port unconnected, so their gates' ``SE`` pins
       float. In shift the macros would not be clocked, and in silicon the pins are open CMOS
       inputs. Verilator reads the pin as 0 and Icarus as z, so no bench run shows it.
     - ``scan_en`` is connected to all four.
     - ``shift_capture.py`` on the top's netlists, which fails on any gate whose ``SE`` does not
       take ``scan_en`` or ``scan_mode`` through buffers alone; Verilator lint shows no
       ``PINMISSING``
   * - G2
     - minor
     - Five of the top's event counters load ``count + (count != 32'hFFFF_FFFF)`` while their gate
       is open, so a saturated counter reloads its own value. A fault that holds such a gate open
       cannot be seen on a saturated counter.
     - No fault: the counter holds the value it held in release 1.1 in every cycle.
     - the equivalence above
