The spine's demand at its cause
===============================

Release 1.0 missed the top's 56% utilization (49.3%) because its spine kept 17.28 um for the
nets that cross it. Four outlines had trimmed margins and channels around the same demand. This
record counts that demand by function and takes it away where it arises.

Count
-----

``scripts/spine_cuts.tcl`` counts the nets whose pins lie on both sides of a vertical cut at the
middle of each partition and in the channel east of G3, looking through repeaters to the units
that a net joins. It ran on the placed top of release 1.0, rebuilt on this machine from commit
66621b2 (``3_place.odb``, 8 threads):

==================================  =====  =====  =====  =====  =====
function                            G0     G1     G2     G3     east
==================================  =====  =====  =====  =====  =====
AXI registers, internal             103    202    7      4      1
scan                                101    37     62     60     22
receive path                        0      1      57     161    331
up-links and arbiter                47     77     52     23     0
down-links                          41     41     64     48     33
transmit path                       0      7      44     38     72
configuration requests and          0      61     40     36     0
responses
all others                          54     28     16     17     14
**total**                           346    454    342    387    473
==================================  =====  =====  =====  =====  =====

The cut east of G3 lies in the channel beside the SRAM row, among the east end's own cells, so
its count is no spine figure. The 112 static bits of LOCAL_MAC, PEER_MAC and ETHERTYPE crossed only 7 nets of one cut, but
they pulled the encapsulator and the decapsulator to x 210 um, next to the AXI registers, whose
2,704 cells then spread from x 41 to 199 um (tenth to ninetieth percentile). The receive and
transmit streams ran from there to the MAC at the east end. The scan chains were ordered by
height within each quarter of the flops by x, and the spine's quarter is 360 um wide and 9 um
tall, so its chain ran back and forth along it.

Changes
-------

* The header registers moved to ``uplink_regs``, a fifth configuration target beside the tunnel
  units, and the configuration responses merge on their way west (design review, header
  registers at the east end).
* The top's chains are stitched in stripes of 5 um along the longer side of each chain's band,
  every second stripe the other way. The partitions keep their order.

The first striped build stopped in the tree stage's hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5405 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint was a scan input at -654 ps. The stripes of the east end cross the row of rx
capture registers above the PMA, so each chain stepped between the rx tree (370 ps mean at SS)
and the core tree (660 ps) many times, and each step wants the difference in hold buffers. A
second build kept the flops of each clock root together and still met -414 ps at the AXI
registers' scan inputs, since the divided clock's gate is balanced only after the tree is built.
The stitcher now keeps the flops of each clock net together, one net after another, and the tree
stage passed (its repair left 2,400 hold endpoints to the hold stages that follow, as before).

Global routing at a 9.45 um spine
---------------------------------

With both changes the top was placed and globally routed on release 1.0's partition with a spine
of 9.45 um (35 rows), 6 threads. That outline is only a test of the spine, at 58.1% and 2.74:1.

==================================  =====  =====  =====  =====  =====
function                            G0     G1     G2     G3     east
==================================  =====  =====  =====  =====  =====
AXI registers, internal             65     11     8      2      0
scan                                46     37     27     17     20
up-links and arbiter                35     72     72     0      0
down-links                          28     41     39     42     33
configuration requests and          36     40     40     92     0
responses
transmit and receive paths          0      7      10     68     579
register fields to the tunnel       0      0      0      48     4
units
all others                          34     18     12     13     14
**total**                           244    226    208    282    650
==================================  =====  =====  =====  =====  =====

The tunnel units and ``uplink_regs`` now stand in the spine above G3, so the busiest cut is
there, and most of its nets are local to them. Global routing ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              451606         89369           19.79%             0 /  0 /  0
   M6              379384         96649           25.48%             0 /  0 /  0
   Total          2739861        419955           15.33%             0 /  0 /  0

Release 1.0 handed 23 overflows to the detailed router at 17.28 um. Slack at global routing was
-99.9 ps at SS on axi_clk, on the path from ``cfg_master``'s response toggle into the AXI
state, which the hold repair of the divided clock had lengthened with 30 buffers. Hold at FF
read -271.8 ps before the ECO. The placed grid check read VDD, VSS and VDDA connected.

=======================================  ===========  ===========
figure                                   release 1.0  this build
=======================================  ===========  ===========
spine (um)                               17.28        9.45
busiest cut (nets)                       454 (G1)     282 (G3)
M4 and M6 tracks at that cut             586          320
global-route overflow                    23           0
=======================================  ===========  ===========

Not run on this build: the detailed route, the ECO and sign-off, since its partition is the old
one. The outline of the release uses the reshaped partition (see *Release 1.1 layout*).
