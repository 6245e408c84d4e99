Clock tree of chromite_gw
=========================

The top's tree was developed on the placed top of the second floorplan
(stacks, 643.0 x 177.1 um) with the views of the first routed bus_group,
before the partition was rebuilt taller. Each trial ran the flow's clock
tree stage alone on that placement. The scripts are
``flow/chromite_gw/clock_trunks.tcl`` (before the tree) and
``flow/chromite_gw/clock_balance.tcl`` (after it), with the common
``flow/common/pre_cts.tcl`` and ``flow/common/cts.tcl``.

Trials
------

The first trial handed the tree builder the nets of the clocks' sources.
The PMA's own ``tx_clk`` and ``rx_clk`` nets reach only the test clock
muxes, so the builder skipped them and built no core tree::

   [INFO CTS-0122] Clock net "pma_tx_clk" is skipped for CTS because it is
   not connected to any output instance pin or input block terminal.

The nets are now found by following each source forward through the test
clock muxes, the clock gates and buffers, and every net with a register
gets a tree (the core mux output, the RX mux output, the divided clock's
gate and the eight RX FIFO row gates).

The second trial built the trees, but legalization failed on three repair
buffers of the scan clock (``DPL-0036``). The repair of long clock wires had
put them on the straight line from the west pin to the muxes in the east,
over the partitions, where there is no row. The scan clock and the
forwarded ``axi_clk_o`` are now buffered first, along the west channel and
the spine, every 60 um.

The third trial let the tree builder balance the partitions against the top
registers by their insertion delay. The installed timer writes no clock tree
path arcs into the partition's views, so ``flow/bus_group/abstract.tcl``
adds them from the register arrivals of each corner (SS 225.8 to 249.2 ps on
the present partition). The builder put the divided clock's gate on the
macro tree with the partitions, and inserted no delay buffer, so the AXI
registers came 320 ps after the core registers at FF, and the partitions
got no earlier clock. The partitions' pins are now fed by a tree of their
own: one buffer above each pin in the spine, branches of equal length
(130 and 65 um) with BUFx16f repeaters 120 um apart, and a feed from beside
the core clock mux. It is joined to the core tree once that is built, and
the earlier side gets a delay chain beside the mux. The divided clock's gate
is moved to the tree net whose arrival lines its registers up with the
core's.

The fourth trial found core_clk absent at every pin after the tree. The
timer had missed the tree builder's edits (``STA-1062``, no path from
core_clk to the gate's output); ``sta::network_changed`` before the
constraints are read again cured it.

The fifth trial measured the partitions' registers at 1,063 ps and the top's
at 725 ps at SS, far more than the wire length explains. The tree builder
had moved the core clock mux itself to the root of the tree it built, from
(581.5, 122.3) beside the PMA to (324.9, 123.9), so the PMA's clock, the
scan clock and the partitions' feed all ran 250 um to it and back. The
clock muxes and gates are now fixed in place before the tree.

==================================== ============ ============ ===========
trial                                partitions   top          delay
                                     (ps, SS)     (ps, SS)     buffers
==================================== ============ ============ ===========
own partition tree, mux moved         1,063.5      724.7        19
mux fixed in place, before joining      668.7      506.0        n/a
mux fixed in place, joined              640.0      646.7         8
==================================== ============ ============ ===========

With the mux fixed, the partitions' pins sit 8 delay buffers after the
core registers' root, the AXI registers at 691 ps against the core's 647 ps
(SS), and setup came to -3.8 ps after the tree's repair (4_1_cts, estimated
wires).

What is left
------------

Hold at FF read -415 ps on 215 paths from core_clk registers into AXI
registers. The timing report shows the cause: the divided clock's latency
carries the slow corner's delays up to its gate (the mux at 39.6 ps against
16.8 ps on the launch side), which is the mixing of corners that one
session with both corners gives a generated clock. Sign-off, one corner at
a time, judges these paths; the flow's hold repair gave up on them
(``RSZ-0064``) and left 40 shift paths of the egress buffer (-17 ps) and
152 of the RX FIFO rows (-33 ps) unrepaired as well.
