The top's core tree in three parts
==================================

The top of *The top on the release 1.1 outline* spread its core tree over 388 ps at SS. A dump
of every core_clk register's arrival and of every tree net on that layout's tree stage showed
the cause. The tree builder had one net of 2,925 sinks, about 1,900 east of G3 and 1,000 along
the spine, and put its root at their centroid in the spine::

   u_clk_rst/u_core_clock_mux/u_cell  484.1 101.5   (the mux, beside the PMA)
   wire3787   BUFx6f   431.2 118.5 -> 284.5 202.2   slew 241 ps
   clkbuf_0_core_clk   BUFx12   215.1 202.0          (the root, in the spine)
   wire3800   BUFx12f  272.2 202.0   loads 107.6 x 115.3 um apart   slew 309 ps

The branches back east ran down the channels between the SRAMs, so the east registers, nearest
the mux, came last (571 to 947 ps) and the spine's first (560 to 640 ps).

Fix
---

Commit 4f03b9b splits the tree by place (specification, *Clock tree*). The east registers and
SRAMs hang on a root buffer beside the mux, the spine's registers on the end of a trunk with a
BUFx16f every 120 um, and each net gets its own tree. Delay chains of BUFx2 beside the mux line
the east and spine groups up with the partitions at SS. The roots stay where they are placed,
since the tree builder had moved the east root 53 um from its chain. The divided clock's gate
became an ICGx4, after its ICGx1 left the AXI registers 38 ps late with no earlier tap within
reach. The tree stage now repairs setup only. With both corners in one session it had repaired
hold on the divided clock's mixed latencies and taken 2,400 buffers.

The clock path limit of 85 ps stands in the constraints. After the tree, drivers whose loads see
more than 80 ps on estimates are sized up and far nets split. The ECO's clock step does one
round on the routed wires.

::

   [INFO FLW-0962] core tree split: 1909 loads east, 1021 along the spine from x 220.6 um
   [INFO FLW-0977] clock slew round 1: worst 128.0 ps, 13 nets over 80 ps, 11 drivers sized up, 3 buffers added
   [INFO FLW-0977] clock slew round 4: worst 78.7 ps, 0 nets over 80 ps, 0 drivers sized up, 0 buffers added
   [INFO FLW-0973] partitions' registers 659.9 ps, east registers 273.7 ps, spine registers 469.9 ps
   [INFO FLW-0974] east: 22 delay buffers, at 666.2 ps against 659.9 ps
   [INFO FLW-0974] spine: 11 delay buffers, at 663.5 ps against 666.2 ps
   [INFO FLW-0975] slow: axi registers 668.1 ps, top registers 661.0 ps
   clock core_clk corner slow sinks 2925 insertion min 639.4 mean 661.0 max 689.4 spread 50.0 ps
   clock core_clk corner fast sinks 2925 insertion min 365.0 mean 387.3 max 431.3 spread 66.3 ps

The chains are cells and the partitions' feed and the spine's trunk mostly wire, so at FF the
east registers come 38 ps before the spine's (374.6 against 412.6 ps), and the divided clock's registers 48 ps after
the mean. The fast hold stage took 1,787 buffers (before: 2,400 at the tree stage and 376 in the
hold stage).
