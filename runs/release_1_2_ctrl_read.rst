Both levels after the CAN_CTRL read mend
========================================

A read of CAN_CTRL in the cycle after a write that set restart returned bit 4 as 1, since the
read path took the control byte with the restart pulse in it. Commit dd5d938 reads the stored
bits with bit 4 at 0, and the partition bench's ``buses`` run now reads CAN_CTRL of every bus
right behind such a write. On b5f443f that run fails with four errors::

    BENCH ERROR 371000: bus 0: CAN_CTRL reads 00000050 right after a write of 0x50, not 0x40

and it passes on dd5d938. Both levels were laid out again from that RTL, at 8 threads
(``make abstract-bus_group``, ``make gds-chromite_gw``), with the flow changes of commits
57e820d and 20dbfc9 for the misses of the layout before.

Partition
---------

Synthesis now keeps the RTL's state codes (``flow/bus_group/synth_states.tcl`` sets
``fsm_encoding`` to none on every wire before synthesis). Recoded, the CAN frame engine's state
had left codes 44 to 63 free, and the rtl check could not show 1,395 registers equal. The synthesized
netlist has 50,022 cells (49,837 before) and 8,291 flops.

After the tree, the slew repair sized up 36 drivers, and the gates whose registers then lay
over 30 ps from the mean arrival at SS moved to the tree net that centres them (commit
57e820d)::

    [INFO FLW-0977] clock slew round 1: worst 177.8 ps, 36 nets over 75 ps, 36 drivers sized up, 0 buffers added
    [INFO FLW-0915] core_clk registers -86.7 to 36.8 ps from their mean of 459.7 ps
    [INFO FLW-0915] core_clk registers -37.4 to 37.7 ps from their mean of 471.3 ps
    clock core_clk corner slow sinks 8287 insertion min 438.3 mean 472.4 max 516.0 spread 77.7 ps

Two rounds moved 47 gates. The tree stage read setup +4.3 ps and hold +15.4 ps, and the route
stage (1,683 s) ended with no router violation and 309,801 um of wire. The flow's final report::

    wns_ss 35.9  tns_ss 0.0  whs_ff 11.6
    clock core_clk corner slow sinks 8287 insertion min 388.1 mean 423.4 max 461.8 spread 73.7 ps

A first ``signoff run signoff/bus_group.toml -j 6 --record`` on this layout failed only on the
pending rows, which nothing failed under any more (port skew, and both rtl rows), so they were
removed. The second run::

    PASS  clocks       11 of 11 items passed
        port_skew/func/SS/core_clk 0.038462 ns (at most 0.06205), u_group_regs/irq_enable[9]$_SDFF_PN0_/CLK at 0.4618, mean 0.4234
    PASS  rtl          7 of 7 items passed, 2674 s
        registers 8380 of 8381 registers' next states proved equal to the RTL
    SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one register left unproved rests on the check's random runs (64 runs of 20,000 cycles, no
difference).

========================= ================= =================
figure, routed            layout of b5f443f this layout
========================= ================= =================
verdict                   SIGNOFF FAIL      SIGNOFF PASS
port skew at SS           79.0 ps           38.5 ps
clock spread at SS (1)    123.7 ps          73.7 ps
rtl registers not shown   1,395             0 (1 by random runs)
setup SS, hold FF         +40.3, +5.4 ps    +35.9, +11.8 ps
cells, cell area          55,681, 7,720 um2 55,449, 7,704 um2
SLVT share                14.7%             13.9%
wire length               311,671 um        309,802 um
power at the workload, TT 21.49 mW          21.66 mW
mutants, coverage         28 of 30, 93.4%   28 of 30, 93.4%
========================= ================= =================

(1) the flow's final report. The own scripts pass on this layout: ``scan_shift`` (4 chains,
8,287 flops), ``vt_share`` (SLVT 13.9%), ``partition_pins`` and ``check_floorplan``.

Top
---

The top was built again on this partition (synthesis to GDS in 52.5 minutes). The tree stage
read setup +53.5 ps and spread core_clk over 95.0 ps at SS, and global routing read -97.0 ps,
with no overflow; detailed routing ended with no violation.

In its clock step the ECO now gives a late port register a clock buffer of its own on a nearer
leaf before it tries faster buffers above it, and in its shift hold steps it puts BUFx2 cells
ahead of ``axi_clk_o``'s buffer (one at FF and one at SS)::

    [INFO FLW-0917] axi_clk_o: 1 delay buffers added, hold 17.4 ps
    [INFO FLW-0917] axi_clk_o: 1 delay buffers added, hold 17.1 ps

The first sign-off of this layout failed its power check on the gate-level workload::

    ERROR power        0 of 1 items passed, 430 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL workload, after: BENCH ERROR 3191000: tx frame destination address

The clock step had moved ``u_uplink_regs/strobe[0]``, a port register 44 ps late, to its own
buffer on a core tree leaf. The register stands behind the configuration target's request gate,
so on the core leaf it loaded in every cycle, and the MAC address lanes took the wrong byte
strobes. A register whose clock net is not on the core tree now keeps its net (commit
20dbfc9), and the ECO was run again (1,655 s)::

    [INFO FLW-0918] u_uplink_regs/strobe[0]$_DFF_P_ stays at 845.5 ps, since its clock net clknet_1_1__leaf_u_uplink_regs\/request_clk is not on the core tree
    [INFO FLW-0961] after the threshold voltage swaps, slow: setup -4.8 ps, hold -1.4 ps, 0 slew, 0 capacitance misses

Its twin_check session printed setup -820.8 ps after taking back 76 twins, and the shift_twin
session -1,119.0 ps, which neither the flow's final report (-31.3 ps) nor the sign-off
(-4.7 ps) shows. The cause is not found.

``signoff run signoff/chromite_gw.toml -j 12 --record`` on this layout, after the pending rows
that nothing failed under any more were removed (``axi_clk_o`` in shift at SS and TT, port skew
at TT and FF)::

    OPEN  slack
        fail setup/func/SS: -0.004741 ns (at least 0), can_rx[7] to u_can_rx_register/sampled[7]$_SDFF_PN1_/D; 1 of 8478 endpoints miss
        fail hold/shift/FF: -0.015413 ns (at least 0), u_rx_fifo/g_pointer_sync[1].u_read_gray_sync/stage1$_SDFF_PN0_/QN to u_egress_buffer/g_queue[0].entry_data[3]$_DFF_P_/SI; 3 of 8222 endpoints miss
    PASS  mutants      2 of 2 items passed, 2125 s
    SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: power, ir, slack

The setup miss carries six HB4xp67 hold buffers (about 380 ps at SS) from the ECO's hold steps,
whose input registers take 38 ps of hold uncertainty, and its capture register is clocked 125 ps
before the reference register of the input delay; its hold in shift at FF stands at +47.0 ps,
so one buffer fewer would meet both. The shift hold misses are chain steps from the short rx_clk
tree to the core tree, about 420 ps later, across ten hold buffers, which the ECO's shift_twin
session read at -0.6 ps. Neither is mended here; both stand in ``signoff/pending``.

``make flat-timing``::

    corner  mode setup_wns hold_wns pma_tx_setup pma_tx_hold pma_rx_setup pma_rx_hold clock_slew
        SS  func      12.1      7.4        114.6       791.8        851.9        16.6       89.5
        FF  func     248.1      5.5        545.4       436.2        949.0        13.2       80.0
    flat_timing func SS: FAIL 9 clock pins over 85 ps of slew, worst 89.5 ps at u_group0/clkbuf_0_u_reassembler/u_payload/g_hold[3].hold_clk/A

The layout before had 4 top pins over (99.0 ps). The partition's sign-off passes every clock pin
on its own extraction. The own IR check reads VDD 0.85%, VSS 1.93% and VDDA 0.27%; ``make
handoff`` reads back 31 of 31 views, and the VDDA and model checks pass (within 8 ps). The own
power scripts give, at TT without the SRAM estimates, the partition 10.55 mW at the workload and
8.73 mW at light traffic, and the top's own logic 9.73 mW and 7.94 mW.

========================= ================= =================
figure, top               layout of b5f443f this layout
========================= ================= =================
verdict                   SIGNOFF FAIL      SIGNOFF OPEN
setup SS, hold shift FF   +20.5, -1.8 ps    -4.7, -15.4 ps
axi_clk_o hold in shift   -15.0 ps at SS    met
port skew TT, FF          63.5, 69.0 ps     within 62.05 ps
cells, SLVT share         25,767, 20.8%     25,669, 21.3%
core clock at SS (1)      754.9, 103.1 ps   818.2, 119.6 ps
flat setup SS, hold FF    +9.0, +8.2 ps     +12.1, +5.5 ps
PMA TX setup SS (flat)    +171.4 ps         +114.6 ps
========================= ================= =================

(1) mean and spread, the flow's final report. The pictures ``runs/*_release_1_2*.png`` are of
this layout, from ``flow/common/layout_image.tcl``; the partition's two wide ones were reduced
to 64 colours by ImageMagick's ``convert`` to keep them under 2 MB.
