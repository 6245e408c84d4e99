The top's west end and the touchup steps
========================================

The top laid out by the flow of commit 0566bb7 (head 3a86395) failed its sign-off on routing, LVS
and DRC, with 14 shorts to VDD and VSS on M6 over ``u_group0`` near the west edge. The ECO's
route step had ended after 64 iterations of the detailed router (43 minutes) with violations
left, and the flow went on to the GDS::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 105.
    [INFO FLW-0957] 105 router markers

The route step's global routing was run again on the same database with its report on. It
ended at 672 overflows, and 554 of the 615 congested cells of its report lie over ``u_group0``
(x 0 to 100 um, y 160 to 200 um), where the partition leaves the top no M1 to M6 capacity. The
other 61 lie in the spine's west end (x 0 to 50 um, y 200 to 210 um), the end of the spine that
takes all the AXI, test and reset pins. The nets sent over the partition are those of that
end: ``net1272`` alone crosses 173 cells, then ``net165``, ``scan_clk_port_buffer_clock`` and
``net226``. The route stage had ended with no overflow on the same placement before the ECO.

Between the route stage and the ECO's route step, the spine's west end (x under 30 um, y over
200 um) went from 740 to 1,185 cells, and 438 of the cells that came are hold buffers
(HB4xp67, LVT). Traced back to their sources, most sit on AXI inputs (``s_axi_wdata`` 192,
``s_axi_araddr`` 84, ``s_axi_awaddr`` 76, ``s_axi_wstrb`` 24) and 10 on ``scan_in``. They come from the shift
session at FF, which read -138.5 ps at ``s_axi_araddr[7]``: in shift the AXI registers take
scan_clk through the divided clock's gate at 853.7 ps, while the inputs count from the mean
arrival, 673.9 ps at ``u_tunnel_decap/length_ok``. The ECO had allowed only the LVT forms of the
kit's hold buffers. The AXI registers' clock path now holds ``clock_split_13`` (21.6 ps at FF),
which the slew repair of commit 0566bb7 added when it read 125.2 ps at the output of
``clkbuf_1_0_1_core_clock_spine_gates_clock``. The layout of commit 0d55a47 was not kept, so its
count of shift hold buffers at the west end is not known, and whether that split alone tipped
the end over its capacity was not shown.

Fixes
-----

Commit 867a9db lets the hold sessions use the RVT forms too (HB1xp67 to HB4xp67), which give the
most delay a cell. The same database and ECO, run again to the route step's global routing:

======================================== ================= =================
ECO route step, same routed database     LVT hold buffers  LVT and RVT
======================================== ================= =================
hold buffers, func session at FF         548               544
hold buffers, shift session at FF        508               432
global routing overflow                  672               70
congested cells over ``u_group0``        554               0
detailed router's violations             105 (64 iter.)    0 (4 iter.)
======================================== ================= =================

On that layout, the sign-off's routing, LVS, DRC and electrical checks passed (``signoff run
signoff/chromite_gw.toml --only routing,lvs,drc,electrical,clocks,slack -j 10``). Three misses
were left: shift hold at FF at 10 CAN and LIN inputs (-18.1 ps at ``can_rx[2]``), port skew of
``u_uplink_regs/address[8]`` (63.7 ps at SS against 62.05 ps) and, in ``make
clock-slew-chromite_gw``, ``clkbuf_leaf_1_core_clock_spine_registers_clock/A`` at 94.3 ps at SS.
The clock step had sized that pin's driver, ``clkbuf_2_1_0_core_clock_spine_registers_clock``,
to BUFx16f at 79.1 ps on placement estimates, and the route step laid its net anew among the
signals.

The same commit adds the touchup steps, which read the final wires after the twin steps: at SS
the clock pins over 78 ps and the data pins over the slew limit; at FF the hold misses in func
and in shift, mended with HB1xp67 cells at a 4 ps margin, without the route step's allowances;
at SS again, every new hold cell that leaves too little setup is taken back; then only the
changed nets are routed. The late gated port register was first given faster twins through
its gate. Commit 08583ec then moves such a gate's clock to the input of the buffer above it,
drops the RX chain steps' allowance from the shift touchup, and raises the take-back bar from 5
to 10 ps of setup. A trial of commit 867a9db's flow gave::

    [INFO FLW-0947] u_uplink_regs/address[8]$_DFF_P_ from 849.5 to 828.7 ps, faster twins of clkbuf_1_0__f_u_uplink_regs\/request_clk, clkbuf_0_u_uplink_regs\/request_clk, u_uplink_regs/u_request_gate/u_cell, clock_split_4
    [INFO FLW-0927] clknet_2_1_0_core_clock_spine_registers_clock: 92.6 ps, clkbuf_2_1_0_core_clock_spine_registers_clock sized from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    [INFO FLW-0914] 8 of 27 touchup hold buffers taken back for setup
    [ERROR DRT-1231] Pin u_axi_regs/aw_address\[12\]$_DFF_P_/SE does not have access point
    [INFO FLW-0911] the wire of net3099 goes, for u_axi_regs/aw_address\[12\]$_DFF_P_/SE
    [INFO FLW-0910] 15 nets that the violations name lose their wires

The detailed router first stalled at 19 violations around the resized clock driver's net (shorts
on M4 along the spine's north edge), so the nets that the violations name lose their wires and
are routed again together, which ended at none. Its sign-off passed routing, LVS, electrical,
and clocks at SS and TT, and ``make clock-slew-chromite_gw`` passed (worst 76.2 ps at SS). It
missed setup at SS by 3.5 ps on a chain step from the RX tree, behind a touchup hold cell that
the 5 ps bar had kept, shift hold at FF by 3.5 ps at ``can_rx[5]`` (8 endpoints), and port skew
at FF by 1.4 ps at ``u_uplink_regs/address[8]``, which commit 08583ec addresses.

Second layout, commit 08583ec
-----------------------------

``make gds-chromite_gw`` at 8 threads (ECO 2,056 s) gave::

    [INFO FLW-0946] u_uplink_regs/address[8]$_DFF_P_ behind u_uplink_regs/u_request_gate/u_cell, whose clock now comes from above clock_split_4, at 784.5 ps
    [INFO FLW-0927] clknet_2_1_0_core_clock_spine_registers_clock: 89.0 ps, clkbuf_2_1_0_core_clock_spine_registers_clock sized from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    [INFO FLW-0914] 0 of 11 touchup hold buffers taken back for setup

``signoff run signoff/chromite_gw.toml -j 12 --record`` gave ``SIGNOFF FAIL chromite_gw``, 26
passed, failed on slack alone: setup at SS missed by 4.3 ps at one endpoint, the chain step from
``u_gearbox_rx/history_newer[11]`` to ``u_egress_buffer/g_queue[1].entry_data[10]``, through
the shift touchup's ``hold7243`` (HB1xp67, RVT, 45.6 ps at SS), against its one period bound.
Shift hold at FF met (+1.4 ps), as did port skew, clock slew, routing, LVS, DRC and mutants.
The touchup check had read 10.95 ps of setup through ``hold7243``, on estimates of its two new
nets; flat timing on the routed wires read -4.3 ps as the sign-off did, and the sign-off's
shift hold at that endpoint stood at 27.5 ps with the cell in. Commit 67d02c3 raises the
take-back bar to 20 ps.

This head's layout, commit 67d02c3
----------------------------------

``make gds-chromite_gw`` at 8 threads (ECO 2,050 s, GDS 156 s)::

    [INFO FLW-0957] 0 router markers
    [INFO FLW-0914] 1 of 11 touchup hold buffers taken back for setup
    [INFO FLW-0916] 22 nets to route
    [INFO FLW-0957] 0 router markers

Global routing left 44 congested cells in the spine's west end to the detailed router and none
over a partition, in the route step and in the touchup route alike. ``signoff run
signoff/chromite_gw.toml -j 12 --record``::

    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  clocks       13 of 13 items passed, 199 s
    PASS  routing      6 of 6 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  drc          3 of 3 items passed, 1795 s
    SIGNOFF OPEN chromite_gw (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

The two open checks are the tool rows of ``signoff/pending``, seen again on this layout. The
mutants check passed, 26 of 30 and 19 of 20 in control logic, since the bench now starts
``rst_n`` high (commit bf82842). ``make clock-slew-chromite_gw`` passed with the worst tree pin
at 76.2 ps at SS (74.7 ps in func), 70.5 ps at TT and 69.9 ps at FF, and ``make flat-timing``
passed at SS and FF in both modes.

================================== ======================= =======================
figure, routed top                 layout of 3a86395       layout of 67d02c3
================================== ======================= =======================
verdict                            SIGNOFF FAIL, 20 passed SIGNOFF OPEN, 27 passed
ECO global routing over u_group0   554 congested cells     none
detailed router's violations       105                     0
routing, LVS, DRC                  14 shorts, 4 M6 bends   pass
data pins over 320 ps              6, worst 405 ps         none
register clock pin slew at TT      60.07 ps                54.1 ps
worst port skew of core_clk        within 62.05 ps         34.2 ps at FF
setup at SS                        +30.5 ps                +28.5 ps
hold at FF, func and shift         -0.2 and -5.6 ps        +9.4 and +1.4 ps
worst clock tree pin at SS (own)   85.5 ps                 76.2 ps
flat setup SS, hold FF func, shift not run                 +29.9, +7.7, +9.4 ps
cell area                          3,638 um2               3,631 um2
wire length                        240,161 um              237,613 um
================================== ======================= =======================

``make handoff`` wrote and read back all 31 views, and its two own checks passed (VDDA its own
net in the GDS; the hand-off Liberty within 8 ps of flat timing). ``make power-chromite_gw``
gave the top's own logic 9.78 mW at the workload at TT without the SRAM estimates, against the
target of 16.09 mW. Not run on this layout: ``make signoff`` from a clean checkout.
