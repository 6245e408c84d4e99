The top at the 56% outline
==========================

The outline at 56% joined the top's limits as a goal of 115,700 um2 of die.
The routed top of the previous record stood at 566.1 x 208.4 um (117,975 um2).

Spine
-----

A count on its placed database gave the nets that cross the spine at the middle of
each partition: 290 above G0, 413 above G1, 419 above G2, 360 above G3 and 284 east
of G3. The spine's own cells (AXI registers, configuration master, link slices,
arbiter, encapsulator, decapsulator) take M2, so the long wires have the horizontal
tracks of M4 and M6, 33.9 a micron after the grid's M6 straps. At 16.2 um the busiest
cut fills 76% of them, and a 12 um spine would have 407 tracks for 419 nets. The
down-link data and the configuration requests already run along the spine as one bus
each with a valid and a ready per partition, and the four down-link slices were
placed above their partitions (mean x 93, 169, 283 and 396 um), so merging the
configuration responses would take at most 34 nets off the busiest cut. The spine
kept its 16.2 um and the area came out of the width.

Width
-----

The fabric and test pins moved from the whole west edge to the spine's height on the
west edge (AXI4-Lite on M4, the rest on M6), since every one of their wires runs east
along the spine, and the 5.2 um west channel went. The channels between partitions
went from 2.16 to 1.08 um, since no wire runs between partitions, and the shared
channels of the SRAM pairs from 12.1 to 11.0 um, which leaves 707 vertical tracks
for the 534 SRAM pins that face each.

Runs
----

Each attempt was taken to global routing, and the first and the last through detailed
routing. The outline is the die; overflow is global routing's, markers the detailed router's.

===  ==============================================  ==============  =========  ========
no.  change                                          die (um)        overflow   markers
===  ==============================================  ==============  =========  ========
0    previous layout (commit 4e70236)                566.1 x 208.4   68         0
1    pins beside the spine, channels narrowed, core  554.9 x 208.4   162        0
     margin 1.08 um (four threads)
2    core margin 0.864 um all round                  554.3 x 208.0   1,246      stopped
3    margins 1.08 um north and south, 0.864 um       554.3 x 208.4   263        6
     east and west
4    spine 17.28 um, partition of the present RTL    552.1 x 209.5   23         see below
===  ==============================================  ==============  =========  ========

Attempt 1 met the goal and routed clean, but G0 stood 0.216 um west of the core's edge: the
macro placer snaps to a 0.432 um grid from the die's origin, and the 1.08 um margin is not on
it. ``check_floorplan.py`` failed it (``macro u_group0 outside the core``).

Attempt 2 put the margin on the macro grid all round. Global routing then overflowed by 1,246,
over half of it over G1 and G2 below the spine, where the top has no horizontal track::

   violation type: Horizontal congestion
        srcs: net:local_mac\[24\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (220.5900, 174.4200) - (221.1600, 174.9900) on Layer -

The cause was the north and south margin: 0.864 um is not a multiple of the 0.27 um rows, so
the rows' M2 rails fell between the M2 tracks, which the platform lays from the die's origin.
A build at four threads gave the same 1,246, so the figure did not come from the thread count.

Attempt 3 kept 1.08 um north and south and 0.864 um east and west. Global routing overflowed
by 263, all in the spine above G1 and G2 and just below it, and detailed routing ended its
64 passes with 6 markers, all on one AXI register net that it had put on M6 over G1::

   violation type: Short
        srcs: net:u_axi_regs/_0361_ inst:u_group1
        bbox = (191.4770, 185.7920) - (191.5950, 185.8240) on Layer M6

The LIN commander's changes of findings 8 and 9 came in at this point and narrowed the
partition by 0.648 um (its outline follows its synthesized area at 56%), which gave the spine
two more rows within the goal. Attempt 4 is the present floorplan.

Attempt 4 routed with 23 global-route overflows, all in the spine above G1, and 0 markers after
detailed routing (stage 18.5 minutes). The clock tree spread 107 ps at SS.

ECO
---

The ECO's sessions now read the sign-off's constraints of their mode once the wires are
extracted, and the slew misses are split on the routed wires before the repairer's estimates take
over. Its own readings, at the corner of each session::

   before the clock step, slow: setup -20.6 ps, hold -40.5 ps, 203 slew
   after the clock edits and the setup repair, slow: setup 40.6 ps
   122 buffers on 61 nets over the slew limit
   after the slew repair, on estimated wires, slow: setup -25.8 ps, hold -42.0 ps, 0 slew
   after the hold repair, fast: hold 16.0 ps; slow: hold 16.4 ps
   after the hold repair (shift), fast: hold 16.0 ps; slow: hold 16.3 ps
   0 router markers
   after routing, slow: setup -53.8 ps, hold -12.1 ps, 10 slew, 2 capacitance
   256 threshold voltage swaps
   after the threshold voltage swaps, slow: setup 27.9 ps, hold -39.2 ps, 6 slew

The full reroute moved hold by 28 ps, as in the previous record, and the swaps, made on setup
paths without a look at hold, moved it further in the ECO's own session. A version of the swap
step that takes a swap back where it lowers hold below 5 ps was written and not run to its end,
since its sign-off would not have finished in time; it is not in the flow.

Sign-off
--------

``signoff run signoff/chromite_gw.toml -j 8 --record`` on this layout, started before the clock
items were listed in ``signoff/pending``::

   SIGNOFF FAIL chromite_gw (not signed off): 23 passed; failed: clocks; open: mutants, power, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Run again with the clock items listed, it gave the same figures and::

   SIGNOFF OPEN chromite_gw (not signed off): 23 passed; open: mutants, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +27.9 ps at SS, hold -3.5 ps at FF, and the cells take 4,164 um2.

======================== ================================= =================================
item                     previous layout (commit 4e70236)  this layout (commit 57a3cd3)
======================== ================================= =================================
die (um)                 566.1 x 208.4 (117,975 um2)       552.1 x 209.5 (115,675 um2)
setup at SS (ps)         -15.7 (2 CAN pins)                met at every corner
hold in func (ps)        met (FF +0.6)                     -0.6 at SS, -3.5 at FF
hold in shift (ps)       -32.3 at SS, -30.3 at FF          -0.6 at SS, -3.5 at FF
slew pins at SS          27                                6 (worst 424 ps)
capacitance pins         0                                 2 (25.9 fF against 23.04)
clocks                   pass                              port skew 62.7 ps against 62.05,
                                                           clock slew 148.9 ps at TT on 8 pins
flat setup at SS (ps)    -58.1                             +8.9
flat hold (ps)           +0.6 at FF                        -0.6 at SS, -5.1 at FF
own IR drop              VDD 1.85%, VSS 3.57%, VDDA 1.21%  VDD 1.57%, VSS 2.09%, VDDA 2.08%
scan shift               20 chains, 36,733 flops           20 chains, 36,749 flops
======================== ================================= =================================

The CAN pins' setup is met because their paths now start at the top's input registers. The
shift hold at the partitions' scan inputs is met because the func mode no longer times them, so
the shift hold repair there costs nothing. The 4 hold endpoints are an RX-domain write into the
RX FIFO's rows at SS and an AXI counter's scan input at FF. The port skew miss is a new input
register that the ECO's clock step does not balance, and the clock slew miss is one leaf net
whose BUFx12 drives registers on both sides of an SRAM pair's channel, 40 um apart. Not run on
this layout: the swap step with its hold guard, and a clock step that balances the input
registers and splits that leaf.
