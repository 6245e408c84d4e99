First sign-off run of chromite_gw
=================================

The sign-off command ran on the first routed top (commit c3ab43e,
``signoff run signoff/chromite_gw.toml -j 8 --record``) and was stopped
after its first 20 checks, once their results showed a fault in the flow.
Flat timing (``make flat-timing``) ran beside it.

::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 30 of 30838 loaded nets have no or partial parasitics
         (unrouted or open?): scan_clk_trunk_1, scan_clk_trunk_2, ...
   flat_timing shift FF: FAIL Warning 1652: .../6_final.spef line 1811124,
         pin partition_clock:100 not found.

The 30 nets were the clock trunks and the partitions' clock tree that
``flow/chromite_gw/clock_trunks.tcl`` builds, and the delay chain of
``clock_balance.tcl``. Each net had its buffer's name, and a SPEF node of such
a net (``partition_clock:100``) reads as a pin of the instance, so the
timer left the net without parasitics. The nets now end in ``_clock``. The
other drivers that flat timing counts as unannotated (2,838) are the tree
builder's dummy loads and the SRAMs' unused read pins, which drive no net.

With those clock nets unannotated, every figure that depends on the
partitions' clock is off, so the slack figures of this run are not kept.
Three findings stand apart from them. The same naming also stopped the scan
shift simulation of the top (Verilator: ``Instance has the same name as
variable: 'axi_clk_trunk_1'``).

* Hold in mode shift failed on 576 paths such as
  ``u_gearbox_rx/block_lock`` to ``u_rx_fifo/u_lock_sync/stage1/D``. The
  flow's constraints leave the functional inputs between the RX and core
  registers out of the hold repair, but the sign-off times them in shift
  too, through the flop's unconditional hold arc. The exception of the flow
  does not match the sign-off's shift mode, and these misses are listed.
* Hold at SS failed on the RX capture registers (flat timing: -8.0 ps at
  SS, +2.7 ps at FF), since the flow repaired hold at FF only. The hold
  repair now runs a second pass at SS alone.
* Without the repair after global routing, 96 pins of the top read slews
  over 320 ps at SS (worst 448 ps), and three clock pins of the ingress
  buffer 271 ps against the clock slew limit.

Checks that passed in this run: lock, placement, size, design, corners,
grid, constrained, sdc, exceptions, bench, routing, macros, coverage.
