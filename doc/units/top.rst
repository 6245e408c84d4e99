Top level units
===============

The top level, ``chromite_gw``, joins the four ``bus_group`` partitions to the uplink. Fragments
from the partitions pass a spine register slice, the group arbiter and the tunnel encapsulator, and
are held in the egress buffer until the MAC sends them. Received frames are checked and
decapsulated as they arrive, stored in the ingress buffer until the frame is known to be good, and
sent down the link of the group named in the tunnel header. The AXI4-Lite slave holds the top
registers, except the Ethernet header registers, and reaches the partition registers and the header
registers through the configuration master. The MAC, PCS and gearbox units are described in their
own section.

Units and instances
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_clk_rst``
     - ``clk_rst``
     - all
     - test clock muxes, divide-by-2 clock gate, reset synchronizers, core reset pipeline
   * - ``u_axi_regs``
     - ``axi_regs``
     - axi_clk, core_clk
     - AXI4-Lite slave, top registers, counters, interrupt, datapath reset bits
   * - ``u_cfg_master``
     - ``cfg_master``
     - core_clk
     - configuration beats to the partitions and the header registers
   * - ``u_uplink_regs``
     - ``uplink_regs``
     - core_clk
     - LOCAL_MAC, PEER_MAC and ETHERTYPE, a configuration target beside the encapsulator and the
       decapsulator
   * - ``u_response_merge0`` to ``u_response_merge3``
     - ``cfg_response_merge``
     - none
     - merge of group g's configuration response into the response chain
   * - ``u_can_rx_register``, ``u_lin_rx_register``
     - ``bus_input_register``
     - core_clk
     - registers beside the CAN and LIN input pins, 1 in reset, ahead of the partitions'
       synchronizers
   * - ``u_up_slice0`` to ``u_up_slice3``
     - ``link_slice``
     - core_clk
     - up-link register slice with a skid entry
   * - ``u_down_slice0`` to ``u_down_slice3``
     - ``link_slice``
     - core_clk
     - down-link register slice (``REGISTERED_READY`` = 0)
   * - ``u_group_arbiter``
     - ``group_arbiter``
     - core_clk
     - round robin over the up-links by whole fragments
   * - ``u_tunnel_encap``
     - ``tunnel_encap``
     - core_clk
     - Ethernet header and version words, last-word byte count
   * - ``u_egress_buffer``
     - ``egress_buffer``
     - core_clk
     - cut-through frame buffer in ``u_egress_ram0`` and ``u_egress_ram1``
   * - ``u_tunnel_decap``
     - ``tunnel_decap``
     - core_clk
     - receive checks, header and padding removal, routing of released fragments
   * - ``u_ingress_buffer``
     - ``ingress_buffer``
     - core_clk
     - store-and-forward frame buffer in ``u_ingress_ram0`` and ``u_ingress_ram1``
   * - ``u_group0`` to ``u_group3``
     - ``bus_group``
     - core_clk
     - partitions
   * - ``u_pma``
     - ``uplink_pma``
     - tx_clk, rx_clk
     - uplink PMA hard macro

Scan chain ports are wired as ``scan_in[4g+4+k]`` to ``u_group<g>.scan_in[k]`` and
``u_group<g>.scan_out[k]`` to ``scan_out[4g+4+k]``. ``scan_out[3:0]`` is tied to 0 in the RTL,
because the top's own chains 0 to 3 are stitched in layout. ``scan_en`` goes to every partition and
to every unit of the top that holds a clock gate, as the test enable of each gate.

The CAN and LIN inputs are asynchronous. Each is taken into a register of the top, in the spine
above its group and on the top's own clock tree, and then passes the two-stage synchronizer in its
partition. Wired straight to a
partition, the pin's path had to meet both its 620 ps budget at the slow corner and the
partition's input hold at the fast corner, and the hold buffers took the whole window. From the
register on, the path has a full core cycle. The extra stage adds one cycle to the latency budget
and to the loop delay that the CAN controllers measure for transmitter delay compensation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - in shift mode
   * - core_clk
     - ``u_pma/tx_clk`` through ``u_clk_rst/u_core_clock_mux``
     - scan_clk
   * - rx_clk
     - ``u_pma/rx_clk`` through ``u_clk_rst/u_rx_clock_mux``
     - scan_clk
   * - axi_clk
     - core_clk through ``u_clk_rst/u_axi_clock_gate/u_cell/GCLK``, enabled every second cycle
     - scan_clk, the gate held open by ``scan_mode``
   * - axi_clk_o
     - the same net as axi_clk
     - scan_clk

The divider is one flop, ``divide_enable``, that toggles on every core edge and drives the gate
enable. It is held at 0 while the core domain is in reset, so axi_clk and ``axi_clk_o`` stand still
low during a core reset and start with a full period after it. While ``divide_enable`` is 1, the
next core edge is also an axi_clk edge. That signal, ``axi_edge``, marks the core edges that both
clocks share, and every core register that takes a value written from axi_clk loads it only on such
an edge, so each AXI write acts exactly once.

Resets
------

``rst_n`` is asserted asynchronously into three ``reset_sync`` instances and released
synchronously in each domain. Below the synchronizers every register has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - derived from
     - effect
   * - core
     - ``u_core_reset_sync`` on core_clk, then two pipeline registers per destination
     - the partitions (``group_rst_n[3:0]``) and the top's core logic, the header registers
       included, leave reset on the same edge, two core cycles after the synchronizer releases
   * - rx
     - ``u_rx_reset_sync`` on rx_clk
     - RX capture, gearbox and the write side of the RX FIFO
   * - axi
     - ``u_axi_reset_sync`` on axi_clk
     - AXI4-Lite channel state, the top registers in ``axi_regs`` and the configuration handshake
   * - ``s_axi_aresetn``
     - port, synchronous to axi_clk
     - AXI4-Lite channel state only
   * - TX datapath
     - CTRL.TX_RESET, registered on core_clk
     - tunnel encapsulator, egress buffer, MAC, PCS and gearbox of the transmit side
   * - RX datapath
     - CTRL.RX_RESET, handshake through the RX FIFO
     - RX gearbox, both sides of the RX FIFO, PCS and MAC receive, the receive checks and the ingress
       buffer's write side

Minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - ``rst_n``
     - 16 core_clk periods
     - the top's own logic needs 5 (3 for the rx side, whose clock may be 200 ppm slow and of any
       phase, and 2 for the core reset pipeline). The rest covers the reset pipelines inside the
       partitions. The AXI domain needs no share of it, because its clock only starts after the core
       synchronizer releases and its synchronizer then holds for two axi_clk edges.
   * - ``s_axi_aresetn``
     - 2 axi_clk periods
     - one edge clears the channel state, the second covers any phase of the master's reset
   * - CTRL.TX_RESET
     - 4 core_clk periods
     - any write of 1 followed by a write of 0 keeps the bit set for at least two axi_clk periods
   * - CTRL.RX_RESET
     - until STATUS.RX_RESET_ACK reads 1
     - the bit is a level, see below

After ``rst_n`` rises, the core logic leaves reset 4 core cycles later and the AXI4-Lite slave about
4 core cycles after that. While axi_clk is stopped, AWREADY, WREADY, ARREADY, BVALID, RVALID and
``irq`` are held at 0 by the asynchronously asserted AXI reset, so no control output is unknown.
AWREADY, WREADY and ARREADY stay low while ``s_axi_aresetn`` is low, while any partition is in
reset, and in the first axi_clk cycle after both have ended.

``s_axi_aresetn`` clears the held address and data, the response valids and the access state. It
leaves the registers and the configuration handshake alone. A configuration access (to a group
register or a header register) that was handed to ``cfg_master`` before the reset runs to its end
at its target, so a write takes effect, and its response is dropped. The next configuration access
waits for that response before it starts, while accesses to the other top registers go ahead at
once.

The TX datapath reset is the level CTRL.TX_RESET. The group arbiter is outside it and keeps its
grant and its position inside a fragment. After the reset the encapsulator takes and drops link
words until the arbiter presents a header word, counting each fragment whose tail it drops in
TX_DISCARD_RESET, so no payload word is ever taken as a header. Frames in the egress buffer are
lost, and a frame cut on the line ends with a bad FCS.

The RX datapath reset is the level CTRL.RX_RESET. Software writes 1, waits for
STATUS.RX_RESET_ACK = 1, writes 0, and waits for STATUS.RX_RESET_ACK = 0. The core side stays in
reset until the rx side has acknowledged both edges. If the acknowledge has not followed the bit
within 64 core cycles, STATUS.RX_CLOCK_STOPPED is 1, which is the case while rx_clk stands still.
A frame that was being stored when the reset came is dropped and not counted. Frames already
stored are released as usual.

Registers
---------

The AXI4-Lite port has a 16-bit byte address and 32-bit data. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - range
     - target
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x1000 to 0x1FFF
     - group 0 registers, word address bits [11:2]
   * - 0x2000 to 0x2FFF
     - group 1 registers
   * - 0x3000 to 0x3FFF
     - group 2 registers
   * - 0x4000 to 0x4FFF
     - group 3 registers
   * - any other
     - reads return 0, writes are ignored

Write strobes are honoured per byte on the top registers. LOCAL_MAC_LO to ETHERTYPE (0x14 to 0x24)
are held in ``u_uplink_regs`` and reached through ``cfg_master``, which carries the strobes in the
first beat to that target only. A write to a group register always writes the whole word, whatever
WSTRB holds, because the beats to a partition carry no strobes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x4357_0001
     -
   * - 0x04
     - CTRL
     - RW
     - 0x0000_000C
     - [0] RX_RESET, [1] TX_RESET, [2] TX_ENABLE, [3] RX_ENABLE
   * - 0x08
     - STATUS
     - RO
     - 0x0000_00F0
     - [0] RX_RESET_ACK, [1] RX_CLOCK_STOPPED, [2] RX_BLOCK_LOCK, [7:4] partition g out of reset
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - [0] frame with bad FCS or coding error, [1] frame dropped on address, length or overflow,
       [2] block lock lost, [7:4] interrupt level of group g (RO)
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - same positions as IRQ_STATUS, bit 3 reads 0
   * - 0x14
     - LOCAL_MAC_LO
     - RW
     - 0x0000_0000
     - local MAC address bytes 0 to 3, byte 0 (sent first) in [7:0]
   * - 0x18
     - LOCAL_MAC_HI
     - RW
     - 0x0000_0000
     - bytes 4 and 5 in [15:0]
   * - 0x1C
     - PEER_MAC_LO
     - RW
     - 0x0000_0000
     - peer MAC address bytes 0 to 3
   * - 0x20
     - PEER_MAC_HI
     - RW
     - 0x0000_0000
     - bytes 4 and 5 in [15:0]
   * - 0x24
     - ETHERTYPE
     - RW
     - 0x0000_88B5
     - [15:0], sent most significant byte first
   * - 0x40
     - TX_FRAMES
     - RO
     - 0
     - frames the MAC has sent to the end
   * - 0x44
     - RX_FRAMES_GOOD
     - RO
     - 0
     - frames stored and released to the partitions
   * - 0x48
     - RX_FCS_ERRORS
     - RO
     - 0
     - frames with a bad FCS or a coding error
   * - 0x4C
     - RX_DROP_ADDRESS
     - RO
     - 0
     - frames whose destination address, EtherType or version did not match
   * - 0x50
     - RX_DROP_OVERFLOW
     - RO
     - 0
     - good frames dropped because the ingress buffer was full
   * - 0x54
     - RX_DROP_LENGTH
     - RO
     - 0
     - frames shorter than their tunnel header needs, or with a fragment length above 256
   * - 0x58
     - TX_DISCARD_RESET
     - RO
     - 0
     - fragments cut by a TX datapath reset

The counters are 32 bits wide, saturate at 0xFFFF_FFFF and are cleared only by ``rst_n``. A
received frame is counted once, in the first matching cause of this order: FCS, address, length,
overflow. ``irq`` is a register on axi_clk and is 1 while any enabled IRQ_STATUS bit is 1.

TX_ENABLE = 0 lets the MAC finish the frame it is sending and start no other; fragments then wait
in the egress buffer and, once it is full, in the partitions. RX_ENABLE = 0 makes the MAC ignore
every frame that starts while it is 0, and such frames are not counted.

Configuration master
--------------------

``axi_regs`` hands a configuration access to ``cfg_master`` by toggling ``request_toggle`` with the
write flag, target, word address, byte strobes and data, which stay unchanged until
``response_toggle`` equals ``request_toggle`` again. Targets 0 to 3 are the groups and target 4 is
``u_uplink_regs``. ``cfg_master`` samples the toggle only on edges shared with axi_clk, sends the
beats (the first marked with ``cfg_req_first``, {write, 1'b0, strobes, word address}, then for a
write the low and the high data half), each held until the target's ``cfg_req_ready``, and collects
one response beat for a write or two for a read. The strobe bits are 0 in every beat to a partition.
The response beats are registered before use. One access is outstanding at a time.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - to or from
   * - ``cfg_req_valid``
     - 5
     - bit g to group g, bit 4 to ``u_uplink_regs``
   * - ``cfg_req_first``, ``cfg_req_data``
     - 1, 16
     - every target
   * - ``cfg_req_ready``
     - 5
     - from each target, in the order of ``cfg_req_valid``
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - 1, 16
     - the end of the response chain

The header registers LOCAL_MAC_LO to ETHERTYPE stand at the east end of the die in
``u_uplink_regs``, on core_clk and the core reset, and drive their 112 bits straight into the
encapsulator and the decapsulator. Held in ``axi_regs`` at the west end, these static bits crossed
every cut of the spine. The spine must be tall enough for the nets of its busiest cut (about 419),
and its height counts against the top's utilization, which is 49.3% at the floorplan against the
specification's 56% (open item ``chromite_gw-utilization``). ``u_uplink_regs`` takes every beat,
answers a write in the cycle after its last beat, and answers a read with data [15:0] in the second
cycle after its beat and data [31:16] in the third.

The responses come back on one chain that runs west along the spine: from ``u_uplink_regs`` through
``u_response_merge3`` to ``u_response_merge0`` and on to ``cfg_master``. Each merge ORs its group's
response beat, with the data gated by the group's ``cfg_rsp_valid``, into the passing one, so one
response bus of 17 nets crosses each cut where each group had its own before. No arbitration is
needed, because only one access is outstanding and only its target answers. The chain has no
register between the targets' response registers and the one in ``cfg_master``.

Transmit path
-------------

The group arbiter takes one fragment at a time from the four spine slices. When it is between
fragments it grants the first valid up-link after the one granted last, and it keeps the grant
until the word with ``up_last`` has passed. The header word leaves with the granted group in bits
[31:30]. The output is a register, so the arbiter adds one cycle.

The encapsulator sees the header word at its input and, in the same cycle, loads word 0 of the
Ethernet header into its output register. Words 1 to 3 follow while the header word waits, then
the fragment passes word by word. The last word carries the byte count (fragment length - 1) mod 4,
taken from the header.

.. list-table::
   :header-rows: 1

   * - word
     - bits [7:0]
     - bits [15:8]
     - bits [23:16]
     - bits [31:24]
   * - 0
     - PEER byte 0
     - PEER byte 1
     - PEER byte 2
     - PEER byte 3
   * - 1
     - PEER byte 4
     - PEER byte 5
     - LOCAL byte 0
     - LOCAL byte 1
   * - 2
     - LOCAL byte 2
     - LOCAL byte 3
     - LOCAL byte 4
     - LOCAL byte 5
   * - 3
     - ETHERTYPE[15:8]
     - ETHERTYPE[7:0]
     - 0x01
     - 0x00

Egress buffer
~~~~~~~~~~~~~

The egress buffer is a FIFO of words with a frame-end mark. Its head is an output queue of 8
registered words that drives the MAC. Behind the queue, words are packed three to a 128-bit row,
with the number of words, the frame-end flag and the byte count of the last word in the fourth
lane. Rows alternate between ``u_egress_ram0`` (even rows) and ``u_egress_ram1`` (odd rows), 512
rows or 1,536 words in all. A row is written in the cycle its third word or its frame's last word
arrives. A row is read when the queue has room for three more words, and its words enter the queue
in the cycle after the read.

A word goes straight into the queue when the queue has room and no older word is packed, stored or
being read. Otherwise it takes the row path, and all later words follow it until the row path is
empty again. The first word of a frame reaches the MAC two cycles after the header word leaves the
arbiter: one cycle in the encapsulator and one in the queue.

The MAC cannot run short of words inside a frame. Inside a frame the encapsulator writes one word
in every cycle, because the partition sends its fragment without gaps, the slices run at full rate
and the arbiter holds its grant, and the MAC reads at most one word in each cycle. A word that takes
the row path reaches the queue 5 cycles after it was accepted, or 6 when a write to the same RAM
takes the port (a row write and a row read meet on one RAM at most once per read, since consecutive
rows are in different RAMs). A word is sent down the row path only when the queue is full or an
older word is already on that path. In the first case the 8 queued words keep the MAC busy for at
least 8 cycles. In the second, the word is accepted one cycle after its predecessor and reaches the
queue no later than one cycle after it, which is the earliest the MAC can want it. The queue thus
never empties inside a frame. Between frames the MAC spends the preamble, padding, FCS and gap
cycles, so over time the buffer fills when the partitions offer more than the line carries, and the
encapsulator is stalled when 509 rows are in use.

Receive path
------------

The receive half of ``tunnel_decap`` follows the MAC's frame word by word. Words 0 and 1 are
compared with LOCAL_MAC, and word 3 with ETHERTYPE and the version 0x0001. Word 4 is the tunnel
header, and from its index and length it takes the number of link words, 1 + 2 (for fragment 0) +
ceil(length / 4), and the bytes the frame must hold, 20 + 8 (for fragment 0) + length. Only the
link words go on to the ingress buffer, so words 0 to 3 and the padding are never stored. At the
frame's last word the verdict follows the order FCS, address, length.

Ingress buffer
~~~~~~~~~~~~~~

The ingress buffer stores link words four to a 128-bit row, and every fragment starts on a new row.
Rows alternate between ``u_ingress_ram0`` and ``u_ingress_ram1``, 512 rows in all. A row is
written in the cycle it fills or its fragment ends. At the end of a good frame the fragment is
committed and becomes visible to the read side. At the end of any other frame the write position
returns to the start of that frame. When a row is needed and 511 rows are in use, the rest of the
frame is dropped, and a good frame that lost words this way is counted as an overflow.

The read side reads committed rows into two row registers. It takes the fragment's length from the
header word at the head of each fragment, marks the last word, and moves to the next row after it.
Because a fragment is released only when it is stored in full, and the next row is read while the
current one is sent (two cycles from read to row register, three with a port conflict, against four
cycles to send a row), the down-link carries every fragment without a gap. The release half of
``tunnel_decap`` steers the fragment to the down-link slice of the group in header bits [31:30],
holding that choice until the last word. The header word passes unchanged.

The MAC delivers at most one word per cycle. The ingress buffer writes at most one row per four
link words and reads at most one row per four cycles, so two RAMs with write priority keep up with
the line in both directions.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - resource
     - outcome
   * - a row write and a row read
     - one egress or ingress RAM in one cycle
     - the write is done, the read is issued in the next cycle
   * - fragments on several up-links
     - group arbiter
     - round robin from the group after the one granted last, whole fragments
   * - a write (address and data both held) and a read
     - AXI4-Lite slave
     - they alternate, starting with the write
   * - a configuration access while one is outstanding
     - configuration master
     - the new access waits until the earlier response has returned
   * - an event and an IRQ_STATUS clear of the same bit
     - IRQ_STATUS
     - the bit stays 1
   * - an event and a counter at 0xFFFF_FFFF
     - counter
     - the counter stays at 0xFFFF_FFFF
   * - TX datapath reset and a fragment under way
     - encapsulator
     - the rest of the fragment is dropped and counted once in TX_DISCARD_RESET

Latency
-------

A lone fragment measured in simulation takes 9 core cycles from its header word at the partition's
up-link port to the first word of its start block at ``u_pma/tx_data``. The stage budget of the
specification allows 12 for the same stages.
