chromite_gw with clock gates (release 1.2)
==========================================

The top of release 1.2 takes 54 register banks of its own and its four SRAMs through clock gates
(specification, *Clock gating*), and holds four partitions of the mended RTL of commit 36a9303
(run record *bus_group with clock gates (release 1.2)*, section *Mended RTL*). The outline follows
from the partitions' width: 507.6 x 211.41 um (2.40:1), against 530.1 x 211.4 um in release 1.1,
whose partitions were 106.5 um wide. The partitions' own tree is now deeper, and their registers
are clocked 395 ps after their pin at SS against 291 ps in release 1.1, so the top's own trees
are levelled to a later mean as well (about 725 ps at SS at the tree stage).

Trees through the gates
-----------------------

The top builds its trees on the nets it lists, since it has trunks of its own (the partitions'
feed, the spine's trunk, the scan and divided clocks). On listed nets the tree builder gives each
gate's net a tree of its own and does not level it against the rest, so the gated registers came
out a gate and a tree later than the others. Four ways were tried on the same placement, each
through the tree stage:

================================== ================= ===================== ================== ====================
tree                               spread at SS      gated minus other, SS WNS SS, tree stage WNS SS, global route
================================== ================= ===================== ================== ====================
nets listed, as release 1.1        171.8 ps          +114 ps               (1)                not routed
gates moved to earlier tree nets   167.9 to 182.7 ps +18.0 to +12.2 ps     +60.8 to +22.9 ps  -130.3 ps
tree builder finds the nets itself crashed (2)
each tree split at its root        97.4 ps           +6.6 ps               +72.6 ps           -33.4 ps
================================== ================= ===================== ================== ====================

(1) the flow of commit eba5285, stopped at the tree stage. (2) ``Signal 11`` in
``cts::LatencyBalancer::balanceLatencies`` at ``odb::dbBTerm::getBBox``, while balancing
rx_clk, whose root is the PMA's pin and not a port.

Moving the gates to earlier nets of their tree left the gates at the spine's east end 60 to
120 ps late, since no early net of the spine's tree stands within reach of them, and the taps
loaded the upper nets. Routed, a path from ``u_ingress_buffer/write_row[5]`` (clocked at 866 ps)
to ``u_axi_regs/g_counter[4].count[22]`` (682 ps) missed setup by 130 ps at global route.

The tree now splits the east, spine and divided-clock trees at their roots
(``flow/chromite_gw/clock_trunks.tcl``): the gates hang on one buffer and the other registers on
a second, each net with a tree of its own, and ``clock_balance.tcl`` puts delay buffers ahead of
the earlier branch until the two means meet::

    [INFO FLW-0963] core_clock_east: 19 gates and 1165 other loads on trees of their own
    [INFO FLW-0963] core_clock_spine: 28 gates and 593 other loads on trees of their own
    [INFO FLW-0963] axi_clock: 8 gates and 16 other loads on trees of their own
    [INFO FLW-0982] core_clock_east: 1 delay buffers ahead of the registers, gated registers 303.6 ps, other registers 296.4 ps
    [INFO FLW-0982] core_clock_spine: 4 delay buffers ahead of the registers, gated registers 529.3 ps, other registers 524.6 ps
    [INFO FLW-0982] axi_clock: 5 delay buffers ahead of the registers, gated registers 572.3 ps, other registers 567.5 ps

The rx_clk tree is not split, since its ungated registers include the capture registers of the
PMA's RX data, whose window a later clock would move. Its gated registers (the RX FIFO's rows)
are clocked 114 ps after the others at SS, which its hold repair covers.

Routed
------

Placement, tree, routing and ECO took 269, 665 and 1,305 s for the last three stages at 8
threads. Global routing had no overflow. Detailed routing and the ECO's routing ended with no
violation. The flow's final report, with both corners in one session::

    wns_ss -16.2  tns_ss -20.1  whs_ff -299.7
    clock core_clk corner slow sinks 2921 insertion min 713.0 mean 769.5 max 806.4 spread 93.5 ps
    clock core_clk corner slow gated 1167 mean 771.7, ungated 1754 mean 768.1, gate clock pins 51 mean 668.0 ps
    clock axi_clk corner slow sinks 174 insertion min 706.5 mean 723.3 max 749.0 spread 42.5 ps
    clock rx_clk corner slow sinks 730 insertion min 152.7 mean 243.8 max 295.9 spread 143.2 ps

Its setup misses are the paths from ``scan_in[6]`` and ``scan_in[7]`` into ``u_group0``, which
the functional mode of the sign-off sets false, and its hold figure comes from the divided
clock's latency mixing both corners in one session.

``signoff run signoff/chromite_gw.toml -j 8 --record`` on this layout, with the partition of
commit 36a9303 beside it::

    FAIL  electrical   11 of 13 items passed, 88 s
        fail slew/func/SS: 4 pins over; worst u_ingress_buffer/_2708_/A 0.3526 ns (at most 0.32), ...
    FAIL  mutants      2 of 3 items passed, 3441 s
        fail pending/all: nothing fails under the pending row chromite_gw:mutants:all: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
        fail bus_group: build/signoff/bus_group/report.json says FAIL
    SIGNOFF FAIL chromite_gw (not signed off): 24 passed; failed: mutants, electrical, levels; open: power, ir

Setup is +30.1 ps at SS and hold +1.2 ps, in both modes. The mutants failed only on the pending
row that the added top checks had made stale (26 of 30 caught), and ``levels`` on the
partition's ``rtl`` check. The four slew misses are the loads of one BUFx2 net of 12 loads in
the ingress buffer, which the ECO's route step had repaired at a 30% margin on estimated wires;
that step now repairs at 45%. The power and IR rows are the tool rows of earlier releases,
tried again with the same result. ``rtl`` passed at the top (6 of 6 items).

``make flat-timing`` on this layout read setup +20.1 ps and hold +20.6 ps at SS, hold +0.5 ps
at FF, the PMA's TX setup +165.8 ps and RX hold +20.6 ps at SS and +15.2 ps at FF, and failed
on clock slew inside the partitions::

    flat_timing func SS: FAIL 112 clock pins over 85 ps of slew, worst 132.4 ps at u_group1/clkbuf_0_u_reassembler/u_transmit/g_head[1].length_clk/A

The partition's tree is now held to 75 ps after it is built (specification, *Clock gating*), and
both levels were laid out again. The own scripts ``scan_shift`` (20 chains, 36,983 flops),
``shift_capture`` and ``vt_share`` (SLVT 21.0% of 25,307 cells) passed on this layout.

Port budgets on the placed top
------------------------------

``flow/chromite_gw/budgets.tcl`` ran on the placement of this run (``BUDGET_STAGE=3_place``, the
command of the run record *Port budgets on the placed top of release 1.1*), worst bit over the
four copies at SS, wires estimated from placement, no tree built:

================ ====== ============ ============ ========= ================
pins             way    release 1.1  release 1.2  budget    left of budget
================ ====== ============ ============ ========= ================
rst_n            in     240.8 ps     251.5 ps     345 ps    93.5 ps
up_ready         in     172.8 ps     149.2 ps     255 ps    105.8 ps
dn link          in     196.5 ps     184.1 ps     360 ps    175.9 ps
cfg requests     in     513.2 ps     461.5 ps     590 ps    128.5 ps
up link          out    309.7 ps     228.1 ps     330 ps    101.9 ps
dn_ready         out    637.2 ps     670.1 ps     885 ps    214.9 ps
cfg_req_ready    out    445.1 ps     422.4 ps     620 ps    197.6 ps
cfg responses    out    477.6 ps     451.5 ps     480 ps    28.5 ps
irq              out    415.7 ps     404.7 ps     525 ps    120.3 ps
================ ====== ============ ============ ========= ================

Every share lies within its budget, so the budgets stand unchanged.

Second layout, on the partition with held clock slew
----------------------------------------------------

The top was placed, built and routed again on the partition of commit bf70357, with the ECO's
route step repairing slew at a 45% margin. The tree stage spread core_clk over 136.5 ps at SS,
global routing read -57.2 ps of setup on a path from ``u_ingress_buffer/read_row[0]`` to the AXI
counters at the west end, and the ECO's threshold voltage swaps and its check of the hold twins
took the routed top to::

    [INFO FLW-0961] after the threshold voltage swaps, slow: setup 20.4 ps, hold 21.2 ps, 0 slew, 0 capacitance misses
    [INFO FLW-0961] after the twin_check step, slow: setup 20.5 ps, hold 21.2 ps, 0 slew, 0 capacitance misses
    clock core_clk corner slow sinks 2921 insertion min 713.4 mean 754.9 max 816.5 spread 103.1 ps

``make flat-timing`` on this layout::

    corner  mode setup_wns hold_wns pma_tx_setup pma_tx_hold pma_rx_setup pma_rx_hold clock_slew
        SS  func       9.0     21.2        171.4       734.7        857.4        21.2       99.0
        FF  func     248.2      8.2        579.5       400.5        950.3        17.4       93.7
    flat_timing func SS: FAIL 4 clock pins over 85 ps of slew, worst 99.0 ps at clkbuf_leaf_32_core_clock_spine_registers_clock/A

The partition's pins are within the limit. The four top pins are over only on the flow's
extraction: the sign-off's electrical check, on its own, passes every clock pin within 85 ps.
``signoff run signoff/chromite_gw.toml -j 8 --record`` failed slack on three hold items in
shift (``axi_clk_o`` by 15.0 ps at SS and 6.0 ps at TT, ``can_rx[15]`` by 1.8 ps at FF) and port
skew on one CAN input register at TT and FF (63.5 and 69.0 ps against 62.05 ps); each stands
in ``signoff/pending`` with its cause. The divided clock's gate now hangs on the spine's gated
branch, behind its delay chain, so the forwarded ``axi_clk_o`` leaves later in shift than in
release 1.1.

The run's verdict: ``SIGNOFF FAIL chromite_gw (not signed off): 24 passed; failed: slack, clocks,
levels; open: power, ir``, with setup +20.5 ps at SS, and rtl, DRC, LVS, gate-level runs, mutants
(26 of 30) and coverage passing. The bump sites of the sign-off configuration were generated
again for the new outline (``make bump-sources``: 60 VDD, 50 VSS and 6 VDDA bumps), and the own
IR check (``make ir-chromite_gw``) reads VDD 0.85%, VSS 1.93% and VDDA 0.27%. The top's own logic
draws 9.79 mW at the workload and 8.00 mW at light traffic at TT without the SRAM estimates
(``make power-chromite_gw``), against 20.11 and 18.82 mW in release 1.1.
