bus_group with clock gates (release 1.2)
========================================

The partition of release 1.2 takes 255 register banks and its four SRAMs through clock gates
(specification, *Clock gating*). Its outline is sized again from the synthesized area at 56%
(``flow/bus_group/outline.tcl``): the gates take out the banks' feedback muxes, so the cells fell
from 7,670 to 6,899 um2 synthesized and the core from 104.3 to 97.4 um wide at the same
197.64 um height.

First tree: the nets listed, gated branches unbalanced
------------------------------------------------------

The flow's tree was built on the clock nets that it listed (``-clk_nets``), as in release 1.1,
now 256 of them, one behind each gate. The tree builder then balances each net on its own, and
the gated branches came out up to one gate and one buffer level later than the rest, while the
SRAM gates, hung on the nearest leaf, clocked the SRAMs later still::

    clock core_clk corner slow sinks 8247 insertion min 305.2 mean 399.7 max 501.4 spread 196.3 ps
    wns_ss -189.9  whs_ff -99.8

Three trees were then built on the same placement, each as the tree stage alone:

======================================== ============ ========= ========= ============
tree                                      spread, SS   mean, SS  WNS, SS   hold, FF
======================================== ============ ========= ========= ============
nets listed (release 1.1's way)          196.3 ps     399.7 ps  -189.9    -99.8
nets listed, insertion delay balanced    130.0 ps     405.2 ps  -138.9    -121.1
tree builder finds the nets itself       76.5 ps      469.5 ps  -11.3     -131.6
======================================== ============ ========= ========= ============

Left to find the nets itself, the tree builder levels the gated branches against the rest by
putting delay buffers on the shorter ones (``CTS-0033 Balancing latency``), which it does not
do across nets that it is given. It takes one clock at a pin (``CTS-0114 Clock scan_clk overlaps
a previous clock``), so the flow now drops the scan clock and the delays that refer to it before
the tree and reads the constraints again after it. The SRAM gates were still late: the worst
hold path at FF ran from a segment lane register at 228 ps to the segment SRAM's clock at 359
ps, through an ICGx1 that took 80 ps to drive the SRAM's clock pin. Each SRAM gate is now an
ICGx4 and joins the tree net whose arrival brings the SRAM's clock level with the registers'
mean at SS (``FLW-0954``, 478.5 to 481.7 ps against 467.9 ps).

Hold repair over its limit
--------------------------

With that tree, hold repair found 5,906 endpoints short and stopped at its buffer limit::

    [INFO RSZ-0046] Found 5906 endpoints with hold violations.
    ... 9344 inserted, +6.1% area, worst -30.851 at u_down_link_port/out_data[20]$_SDFFE_PN0P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Most of the short paths were scan paths. The chains were stitched by location alone, so they
stepped between gated and ungated flops at almost every link, and the two sides' clocks arrive
up to 47 ps apart at FF. The stitch now keeps the flops behind each gate together, where the
walk meets the first of them, so a chain crosses between the two sides only on entering and
leaving each bank (``flow/common/scan.tcl``, as the top already kept each clock net together).
The tree stage then had 3,111 short endpoints, and repair closed them with 5,192 buffers
(release 1.1: 3,327 and 4,268)::

    [INFO RSZ-0046] Found 3111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5192 hold buffers.
    wns_ss 1.7  whs_ff 15.8

The larger gate cells first overlapped their neighbours, since gates keep the places that
placement gives them (``DPL-0033``); the SRAM gates, which no tree is built behind, are now left
to the legalizer.

========================= =============== =================
figure                    release 1.1     release 1.2
========================= =============== =================
cells placed, synthesized 53,840, 7,461   46,743, 6,745 um2
                          um2
core                      104.3 x 197.6   97.4 x 197.6 um
placement WNS, SS         -7.4 ps         +34.6 ps
tree spread, SS           39.2 ps         72.8 ps
tree insertion mean, SS   354.9 ps        468.0 ps
hold endpoints, buffers   3,327, 4,268    3,111, 5,192
tree stage after repair   +7.1 / +15.9    +1.7 / +15.8
(WNS SS / hold FF)
========================= =============== =================

Routed and signed off
---------------------

Global routing found no overflow (M2 41%, M3 41% used) with setup +2.9 ps and hold +16.0 ps, and
detailed routing ended with no violation after 2,507 s. The flow's final report, on its own
extraction::

    wns_ss 17.1  tns_ss 0.0  whs_ff 8.0
    clock core_clk corner slow sinks 8247 insertion min 367.7 mean 417.2 max 452.6 spread 84.9 ps
    clock core_clk corner slow gated 6141 mean 415.8, ungated 2106 mean 421.3, gate clock pins 259 mean 325.7 ps
    clock core_clk corner fast gated 6141 mean 232.6, ungated 2106 mean 237.6, gate clock pins 259 mean 185.9 ps

Routed, the gated and the ungated registers see the clock within 6 ps of each other on average,
and the gates' own clock pins 90 ps ahead of them at SS and 47 ps at FF, which is the enable's
budget of the specification. ``signoff run signoff/bus_group.toml -j 12 --record`` on this layout
passed every check that had reported at the time of this record (lock, placement, grid, size,
structure, design, crossings, equiv, macros, parasitics, electrical, slack, corners, bench,
coverage, lvs, exceptions, constrained, clocks, sdc, power, routing, ir, drc, gatesim and
mutants); its power, from the instance table of its power check at TT on ``test=burst``, is
21.39 mW, of which 12 mW are the SRAM estimates and 1.90 mW the SRAMs' own Liberty power.

========================= =============== =================
figure, routed            release 1.1     release 1.2
========================= =============== =================
die                       106.5 x 199.8   99.6 x 199.8 um
cells (standard)          59,556          54,126
cell area                 8,025 um2       7,546 um2
SLVT share                17.9%           14.5%
wire length               354,432 um      303,057 um
power at the workload     38.17 mW        21.39 mW
without SRAM estimates    26.17 mW        9.39 mW
========================= =============== =================

The layout above is of commit 9052e89. It was not run on the placed top.

Mended RTL (commit 36a9303)
---------------------------

The partition was laid out again from synthesis on the RTL with the four mended defects of the
CAN bit timing, the transmitter's resynchronization after the switch to nominal timing, the
segmenter's verdict and the LIN slot (commit 36a9303), with the flow of commit 36a9303
(``make abstract-bus_group FLOW_CORES=8``). The LIN commanders' slot grids and the segmenter's
verdict add 137 um2 of cells, so the outline grows by one column of sites to 100.872 um::

    # cells 7035.1 um2, macros 3872.4 um2, utilization 55.9%
    wns_ss 48.7  tns_ss 0.0  whs_ff 5.9
    clock core_clk corner slow sinks 8291 insertion min 353.3 mean 395.2 max 432.1 spread 78.8 ps
    clock core_clk corner slow gated 6141 mean 395.7, ungated 2150 mean 393.7, gate clock pins 259 mean 301.7 ps

Global routing had no overflow, and detailed routing ended with no violation after 1,728 s of
the route stage. ``signoff run signoff/bus_group.toml -j 4 --record`` on this layout gave
``SIGNOFF FAIL bus_group`` with 27 checks passed and one failed, ``rtl``::

    FAIL  rtl          4 of 6 items passed, 2617 s
        fail registers: 1395 of 8311 registers' next states differ from the RTL: g_can[0].u_can.u_engine.ack_pending, ...
        fail macros: 19 of 427 macro inputs differ from the RTL: u_seg_ram.u_macro/addr_in[0], ...

All 60 outputs and every register's clock and reset were proved equal. The registers that
differ are the frame engines' control registers. Synthesis extracts the engine's state register
as a state machine and builds only the transitions that reset reaches, so the unused codes 44 to
63 are left free, and the check's induction starts from them. The registers reported as
unmatched read registers that synthesis merged or recoded. A simulation of one frame engine's
RTL against its synthesized netlist from reset (100,000 random cycles, all 375 flops compared in
each) found no difference, and the gate-level runs of every bench run pass. Release 1.1 had
the same state machine and passed this check, which is not explained. Synthesis without
state-machine extraction was not tried. Both items stand in ``signoff/pending``.

The mutants check caught 27 of 30 and 19 of 20 in control logic. Its survivor 1, the
transmitter's hold on resynchronization stuck open in controller 2, was not reached, since the
run ``resynchronization`` sent through the loop delay on controller 0 alone. The run now sends
on all four controllers, and with the hold removed every bus fails (18 to 19 starts of frame for
2 frames, 16 errors at each node). The sign-off above ran the bench before that change.

========================= =============== ================= =================
figure, routed            release 1.1     gated, 9052e89    mended, 36a9303
========================= =============== ================= =================
die                       106.5 x 199.8   99.6 x 199.8 um   100.9 x 199.8 um
cells (standard)          59,556          54,126            55,346
cell area                 8,025 um2       7,546 um2         7,695 um2
SLVT share                17.9%           14.5%             14.8%
wire length               354,432 um      303,057 um        311,348 um
setup SS, hold FF         +22.8, +12.7    +17.1, +8.0 (1)   +48.7, +5.9
clock insertion SS, mean  291 ps          417.2 ps (1)      395.2 ps
power at the workload     38.17 mW        21.39 mW          21.48 mW
without SRAM estimates    26.17 mW        9.39 mW           9.48 mW
light traffic (2)         26.52 mW        8.37 mW           8.51 mW
========================= =============== ================= =================

(1) the flow's final report. (2) own script, ``make power-bus_group``, without the SRAM
estimates. Setup and hold of the last column are the sign-off's. The own scripts pass on this
layout: ``scan_shift`` (4 chains, 8,291 flops), ``vt_share`` (SLVT 14.8%), ``partition_pins``
and ``check_floorplan``.

Clock slew held after the tree (commit bf70357)
------------------------------------------------

Flat timing of the top on the layout above read 112 of the partition's clock pins over the
top's 85 ps at SS, worst 132.4 ps at the root buffer of a gated tree, which its gate drives
(run record *chromite_gw with clock gates (release 1.2)*). The partition's flow now holds the
tree to 75 ps on placement estimates once it is built, with the top's sizing and splitting
procedure, and its sign-off constraints hold every clock pin to 85 ps. The tree stage then
sized up 30 drivers::

    [INFO FLW-0977] clock slew round 1: worst 167.3 ps, 30 nets over 75 ps, 30 drivers sized up, 0 buffers added
    [INFO FLW-0977] clock slew round 2: worst 74.5 ps, 0 nets over 75 ps, 0 drivers sized up, 0 buffers added
    clock core_clk corner slow sinks 8291 insertion min 379.1 mean 453.2 max 497.7 spread 118.6 ps

Each driver sized up makes its branch earlier, so the spread at the tree stage grew from 71.9
to 118.6 ps. Routed (no router violation, 1,970 s of the route stage), the flow's final report
reads::

    wns_ss 40.3  tns_ss 0.0  whs_ff 8.2
    clock core_clk corner slow sinks 8291 insertion min 321.5 mean 400.6 max 445.2 spread 123.7 ps

``signoff run signoff/bus_group.toml -j 6 --record`` on this layout::

    FAIL  clocks       9 of 10 items passed, 457 s
        fail port_skew/func/SS/core_clk: 0.079019 ns (at most 0.06205), u_reassembler/u_transmit/g_head[0].length_value[1]$_DFF_P_/CLK at 0.3215, mean 0.4006; 24 of 8291 port registers over
    SIGNOFF FAIL bus_group (not signed off): 26 passed; failed: clocks; open: rtl

The slew is now within the limit at every tree pin in flat timing, but 24 port registers behind
the sized branches come out up to 79 ps before the mean arrival, against the 62.05 ps of the
port skew. Setup is +40.3 ps and hold +5.4 ps, mutants 28 of 30 and 19 of 20, coverage 93.4%
and 91.7%, power 21.49 mW at the workload. The port skew stands in ``signoff/pending``. Not
done: a repair that sizes the branches of one tree level alike, or levels the port registers
after the slew repair.
