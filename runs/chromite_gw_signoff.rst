Second sign-off run of chromite_gw
==================================

The top was rebuilt from its floorplan with the clock nets named apart from
their buffers and the hold repair run at SS as well as FF (commit 28b4274),
routed with no router marker (detailed routing 14 minutes), merged with the
partition's GDS, and judged whole by ``signoff run signoff/chromite_gw.toml
-j 8 --record``. The crossing and structure entries were then written from
the run's drafts and checked alone (``--only structure,crossings``: both
pass). Flat timing (``make flat-timing``) and the scan shift simulation
(``make scan-shift-chromite_gw``) ran on the same layout.

Flow's own figures
------------------

============================== ===============================
item                           figure
============================== ===============================
die                            566.1 x 208.4 um
standard cells                 30,258 (SLVT 16.3%)
global-route overflow          194, left to the detailed router
router markers                 0
partitions' registers, SS      625.8 ps
top's registers, SS            624.9 ps (6 delay buffers)
AXI registers, FF alone        408.5 ps against 390.6 ps
============================== ===============================

Sign-off
--------

============ =====================================================================
result       checks
============ =====================================================================
pass         lock, design, bench, coverage, size, structure (after the entries),
             equiv, crossings (after the entries), placement, macros, grid,
             routing, corners, parasitics, constrained, sdc, exceptions,
             gatesim, lvs, rtl, drc
fail         slack, electrical, clocks, power (period), ir (stopped by the power
             item: "the workload's power is not known")
open         mutants (25 of 30 caught, bar 26, listed)
n/a          frozen, rebuilt, antenna, faults, record (its 14 figures were
             written to ``runs/signoff.csv``)
============ =====================================================================

::

   fail setup/func/SS: -0.032755 ns, u_tunnel_decap/frame_good to
        u_axi_regs/counter[1][30]; 3 of 8248 endpoints miss
   fail hold/func/FF: -0.055481 ns, u_ingress_buffer/slot_count[1] to
        u_ingress_buffer/read_pending/SI; 124 of 8148 endpoints miss
   fail removal/shift/SS: -0.37885 ns, rst_n to
        u_clk_rst/u_axi_reset_sync/stage1/RESETN; 4 of 6 endpoints miss
   fail hold/shift/SS: -0.45333 ns, u_gearbox_rx/block_lock to
        u_rx_fifo/u_lock_sync/stage1/D; 206 of 8216 endpoints miss
   fail slew/func/SS: 129 pins over; worst u_clk_rst/reset_stage2[3]/D
        0.4463 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.084697 ns (at most 0.06205)
   fail slew/func/TT: 277.28 ps (at most 60),
        u_ingress_buffer/read_pending/CLK; 3 of 3731 pins over
   fail period: no clock of the mode func runs in the workload

The setup, hold and slew misses come from leaving out the repair after
global routing (see *Routing chromite_gw*), and from the flow's exception on
the functional inputs between the RX and core registers, which sign-off
times in shift through the flop's unconditional hold arc. They are the work
of an ECO on the routed top, which has not run. The power item's period
check compares no period at the PMA's clock pins, where the PMA's model
drives core_clk and rx_clk; it is listed as a fault of the check, and the
IR check, which needs that power, stopped with it. The flow's own analysis
of the routed top (OpenROAD, vectorless power, fed over every M9 strap, SS
0.63 V) reads 39.2 mV worst case on VDD (6.2%) and 1.3 mV on average, so the
top's grid also misses its 2% where the worst point lies; that point has
not been read yet. LVS passes, with VDDA its own net. The whole run ended::

   SIGNOFF FAIL chromite_gw (not signed off): 21 passed; failed: structure,
   crossings, power, ir, slack, clocks, electrical; open: mutants

The structure and crossings failures of that line are the entries written
after it, which pass alone.

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists, the top's SPEF and
the partition's SPEF once for each copy (``read_spef -path``), one corner a
session:

======= ====== ========= ========= ======== ======== ========= ========= ========= =========
corner  mode   setup     setup TNS hold     hold TNS PMA TX    PMA TX    PMA RX    PMA RX
               WNS (ps)  (ps)      WNS (ps) (ps)     setup     hold      setup     hold
======= ====== ========= ========= ======== ======== ========= ========= ========= =========
SS      func   -77.0     -2,252.4  -32.0    -271.8   +243.3    +650.8    +835.1    +75.8
SS      shift  +681.0    0         -453.3   -2,717.8 +1,012.5  n/a       +681.0    n/a
FF      func   +237.9    0         -55.5    -1,370.4 +555.6    +397.7    +936.4    +46.6
FF      shift  +860.8    0         -328.0   -3,635.5 +1,072.1  n/a       +860.8    n/a
======= ====== ========= ========= ======== ======== ========= ========= ========= =========

The PMA's TX setup and hold and RX capture are met at both corners. Setup
at SS reads 44 ps worse flat than in the top's own run, on paths that end in
the AXI registers. The 2,838 drivers that flat timing counts as
unannotated are the tree builder's dummy loads and the SRAMs' unused read
pins, which drive no net.

Scan shift
----------

``make scan-shift-chromite_gw`` shifted a pattern through all 20 chains in
the top's and partitions' final netlists::

   scan_shift chromite_gw: PASS 20 chains, 36733 flops, 4142 shift cycles at 10 ns
