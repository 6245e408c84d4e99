Routing chromite_gw
===================

These runs took the top with the taller partition (112.5 x 190.1 um) from
its floorplan toward routing. The frame buffers came out in one row above
the PMA, which the geometry script picks as the smaller core.

Fourth floorplan
----------------

``make check-floorplan-chromite_gw`` on the placed top with a 10.8 um
spine::

   utilization at floorplan 55.2% (target 54 to 58%)
   utilization after placement 55.4%
   channel of 2.38 um between partitions at x 118.58
   PMA at 497.28 1.10 with a 10.0 um halo blocked
   4 chains of 931 to 932 flops, 3725 in all
   check_floorplan chromite_gw: pass

The die was 558.4 x 203.0 um (2.75:1). Placement met setup at SS with ideal
clocks (+66.2 ps), and the clock tree of *Clock tree of chromite_gw* gave
-9.6 ps of setup and +15.6 ps of hold at FF after its repairs.

Pin access
----------

Global routing stopped at pin access::

   [ERROR DRT-0073] No access point for u_pma/txp (uplink_pma).

The PMA's view covered its whole outline with an M5 obstruction, and its
lane pins (0.12 x 0.48 um on M5) left the router no room beside it. The
view now leaves a 0.5 um strip at the north and south faces open on M5, the
pin layer, and the lane pins have the signal pins' shape (0.024 x 0.192
um). The STA test of the views passes as before.

Congestion
----------

=================================== ========== ========= =================
run                                 overflow   of it M2  cause read
=================================== ========== ========= =================
spine 10.8 um, density 0.60          32,677     24,013   spine over G1
spine 13.5 um, density 0.60          stopped    n/a      spine over G1 and
                                                          hold chains east
spine 13.5 um, density 0.50,         14,868     11,699   spine over G1
rx/core hold exception
spine 16.2 um, gate balanced at FF    1,048        202   north-east corner
                                                          of G3
spine 16.2 um, 8.6 um channel           194         66   spine above the
east of G3                                                AXI registers
=================================== ========== ========= =================

Every overflow marker of the first run lay between x 125 and 225 um, most of
them inside G1, where the top has no horizontal track (``capacity:0``). The
global router had pushed spine wires into the partition. The spine above G1
held 60% of its area in cells: 2,500 cells of ``u_axi_regs``, the
configuration master, the up-link slices of G0 and G1, the group arbiter
and about 1,400 hold buffers.

Two causes of the hold buffers were found. With ``scan_en`` free, the flow
timed the functional paths between the RX and core registers on scan_clk,
which reaches the two groups through trees 300 to 500 ps apart, and the
hold repair strung up to 50 buffers on each (one path at 1,278 ps of its
1,241 ps bound). The flow's constraints now leave those functional inputs
out of the hold repair; their scan inputs are still repaired. The second is
the divided clock: balanced at SS in the flow's session with both corners,
its registers came out 180 ps after the core registers at FF alone, since
that session gives a generated clock the other corner's latency. The gate
is now balanced in the hold repair's session with the fast corner alone
(414.7 ps against 414.8 ps).

Keeping the AXI registers in the spine above G0, next to their pins, by an
exclusive region stopped global placement::

   [ERROR GPL-0307] RePlAce divergence detected

so the region was dropped, and the spine was made taller again.

With a 16.2 um spine the spine itself nearly fit, and the overflow moved
to the north-east corner of G3 (x 435 to 463 um, y 160 to 191 um), inside
the partition. The SRAM row stood 1.1 um from G3, so every wire between the
logic under the row and the spine had to turn north through that gap or
over the SRAMs. The row now stands 8.6 um from G3 (``EAST_CHANNEL``). The
last run left 194 overflows, none over a partition, all in the spine at x
190 to 220 um above the AXI registers, and setup -0.4 ps and hold +15.7 ps
after the tree. Global routing is allowed to finish with them, and the
detailed router takes them on.

The next run then stopped in the repair after global routing. It found 54
slew misses and added 101 buffers, and the incremental reroute of their
nets gave up after 30 minutes::

   [ERROR GRT-0232] Routing congestion too high.

Leaving that repair out (``SKIP_INCREMENTAL_REPAIR``) was not enough, since
the stock stage reroutes incrementally once more around its power recovery,
without leave to finish congested (``GRT-0116``). The top's global routing
is now its own short script (``flow/chromite_gw/global_route.tcl``): pin
access, global routing allowed to finish with its overflows, guides, and
the stock detailed routing after it. The slews of the routed top are what
the clock tree stage's repair left, and the sign-off's electrical check
judges them.

Both changes cost utilization: the die is 566.1 x 208.4 um (2.72:1), and
``make check-floorplan-chromite_gw`` reads::

   FAIL utilization at floorplan 47.0% (target 54 to 58%)
        utilization after placement 47.3%

The 55.4% of the fourth floorplan could not be routed. The miss is listed
in ``signoff/pending`` with this cause.

