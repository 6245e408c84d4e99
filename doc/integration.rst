Integration
===========

``chromite_gw`` is delivered as a hard block for the chip's top level. It holds
its own uplink PMA and makes its own core clock from the PMA's TX clock, so the
chip supplies only the reset, the AXI4-Lite channel, the bus pins, the test
pins and the supplies. Every port is listed in the chapter Interface, section
Top ports.

Every section gives release 1.1, on the routed layout of commit ef218ed: the
outline, pins and bump sites from the top's final database, the clock edge at
``axi_clk_o``, the Liberty arcs and the read-back from ``make handoff``, flat
timing, the scan chains, the top's IR drop, the VDDA check and the model
check from the project's own scripts (``make own-checks``), and LVS and the
clock arrivals at the registers from the top's sign-off run on that layout
(``signoff run signoff/chromite_gw.toml -j 8 --record``, run record *The top's
core tree in three parts*, sixth run). The partition's figures come from its
sign-off in the run record *bus_group reshaped for release 1.1*. Release 1.1
changes the outline to 530.1 x 211.4 um, the partition to 106.5 x 199.8 um,
the clock trees (specification, Clock tree) and the response latency of the
Ethernet header registers (chapter Interface). Its top gives ``SIGNOFF OPEN
chromite_gw`` on the same three pending rows as release 1.0 (mutants, and the
power and IR rows of the tool), with setup +31.5 ps at SS and hold +8.3 ps at
FF. A ``make signoff`` from a clean checkout of commit 2ce3101 (run record
*Release 1.1*) rebuilt that layout with the same netlists and views and gave the
same figures.

Release 1.0 is commit 166c4a5. Its ``make signoff`` from a clean checkout (run record
*Release 1.0*) rebuilt release 1.0's layout of commit 3cd8f19, with hand-off netlists and a
functional Liberty of the top equal byte for byte to those of the working tree's run on it. It gave ``SIGNOFF PASS bus_group`` and
``SIGNOFF OPEN chromite_gw``, read back 31 of 31 views, and passed every own check but the top's
floorplan utilization. Release 1.0's own figures are in that run record.

Outline and pins
----------------

The block is 530.064 x 211.41 um, the die of the layout of release 1.1,
with core margins of 0.864 um east and west and 1.08 um north and
south. Its abstract is a CLASS BLOCK of that outline. It is placed as one
macro in orientation R0, with its south-east corner at the package edge that
the uplink lanes bump to, since the PMA sits in that corner, 0.864 um from
the east edge and 1.104 um from the south edge, with its lanes on its south
face. Offsets are pin centres along the edge, from the block's south-west
corner, as the layout of release 1.1 places them.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 24 24

   * - pins
     - side
     - layer
     - offset (um)
     - note
   * - ``can_tx[15:0]``, ``can_rx[15:0]``, ``lin_tx[7:0]``,
       ``lin_rx[7:0]``
     - north
     - M5
     - 5.292 to 425.628
     - 12 above group g, which has CAN buses 4g to 4g + 3 and LIN buses 2g
       and 2g + 1
   * - ``s_axi_aw*``, ``s_axi_w*``
     - west
     - M4
     - 200.940 to 206.604
     -
   * - ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_aresetn``
     - west
     - M4
     - 206.700 to 208.956
     -
   * - ``s_axi_r*``
     - west
     - M4, M6
     - 209.052 to 210.300 on M4, 200.976 to 203.984 on M6
     - ``s_axi_rdata[31:9]`` on M6, the rest on M4
   * - ``irq``, ``axi_clk_o``, ``rst_n``
     - west
     - M6
     - 204.112, 204.240, 204.368
     -
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - west
     - M6
     - 204.496, 204.624, 204.752
     -
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - M6
     - 204.944 to 207.504, 207.632 to 210.256
     - bit 0 lowest
   * - ``pma_txn``, ``pma_txp``, ``pma_rxn``, ``pma_rxp``
     - south
     - M5
     - 476.700, 491.724, 506.700, 521.724
     - analog, under the PMA, straight to the package
   * - ``VDD``, ``VSS``, ``VDDA``
     - top
     - M9
     - 25, 32 and 3 straps
     - see Supplies

The fabric and test pins stand on the west edge beside the spine, between the
partitions' north edge (200.904 um) and the core's (210.33 um), because every
one of their wires runs east along the spine. The M4 and M6 pins share that
span. It takes 92 pins on M4, so ``s_axi_rdata[31:9]`` are placed on M6,
below ``irq``. The abstract blocks M1 to M9 over the whole outline, with the
supply pins on the M9 straps. The CAN and LIN pins connect to transceivers and
are asynchronous to every clock of the block, so each input passes a register
of the top (``u_can_rx_register``, ``u_lin_rx_register``) and a two-flop
synchronizer in its partition.

Partition
---------

``bus_group`` is one routed block, placed four times as ``u_group0`` to
``u_group3`` in R0. Its outline is 106.488 x 199.8 um. Its 130 signal pins
are on M5 along its north edge, and its supply pins are M6 straps, 37 each of
VDD and VSS. In the layout of release 1.1 the copies stand at x = 0.864,
108.432, 216.000 and 323.568 um and y = 1.104 um, the first on the core's west
edge and each 1.08 um from the next.

The partition was signed off on its routed layout of release 1.1 in the run
record *bus_group reshaped for release 1.1* (``signoff run
signoff/bus_group.toml -j 6 --record`` in the working tree of commit 14892d5,
SIGNOFF PASS):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die area
     - 21,276 um2, within its goal of 22,050 um2
   * - setup, worst at SS
     - +22.8 ps
   * - hold, worst at FF
     - +12.7 ps
   * - core_clk's mean arrival at its registers, from ``clk``
     - 291.1 ps (SS), 211.5 ps (TT), 167.9 ps (FF)
   * - skew at its port registers
     - 19.6 ps at SS
   * - static IR drop
     - 0.58% on VDD, 0.57% on VSS
   * - power, workload run test=burst at TT
     - 38.17 mW

The SRAMs enter the power and IR figures only with the power that their
Liberty views and the sign-off configuration state, so both are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 18 32

   * - clock
     - root
     - period
     - at the boundary
   * - core_clk
     - ``u_pma/tx_clk``, the PMA's TX clock output, through the test clock
       mux in ``clk_rst``
     - 1,241 ps
     - none
   * - rx_clk
     - ``u_pma/rx_clk``, the recovered clock, through its own test clock mux
     - 1,241 ps, asynchronous, within 200 ppm
     - none
   * - axi_clk
     - core_clk divided by 2 at the clock gate ``u_clk_rst/u_axi_clock_gate``
     - 2,482 ps
     - forwarded on ``axi_clk_o``
   * - scan_clk
     - port ``scan_clk``, mode shift only
     - 10 ns
     - input

The chip supplies no functional clock. The AXI4-Lite master must run on
``axi_clk_o``, which rises 773.6 ps (SS), 584.7 ps (TT) and 474.7 ps (FF)
after ``u_pma/tx_clk`` with no load on the port (``make handoff``, the
functional models' sessions). The chip's own tree for the fabric's side must
be balanced to ``axi_clk_o`` so that the budgets below hold. ``axi_clk_o``
stops while ``rst_n`` is asserted and for about three core cycles after it
rises, because the divider's enable flop is held in reset. A fabric that needs
a free-running clock during reset must take it elsewhere.

In mode shift, ``scan_mode`` = 1 selects ``scan_clk`` at both roots. The
shift Liberty gives its tree from the port to the registers as clock tree
path arcs of 736.3 to 1,394.6 ps at SS and 429.4 to 852.5 ps at FF, for the
rising edge.

Port budgets and timing at the pins
-----------------------------------

The AXI4-Lite ports and ``irq`` are constrained on axi_clk at its mean
arrival at the block's registers, with 1,120 ps of external delay on the
AXI4-Lite inputs and outputs and 1,000 ps on ``irq``. The CAN and LIN pins
are constrained on core_clk with 620 ps. In mode shift every pin but
``scan_clk``, ``scan_mode``, ``scan_en``, ``rst_n`` and the lanes is
constrained on scan_clk at 40% of its period.

The functional Liberty gives the same ports against the edge of ``axi_clk_o``
at the port, where the fabric sees it. axi_clk's tree takes longer to the port
than to the block's AXI registers, so the registers are clocked before that
edge, and the inputs have long setup and negative hold. At SS the port's edge
comes 773.6 ps after ``u_pma/tx_clk``, and axi_clk's mean arrival at the
registers is 734.3 ps in the sign-off run. The arcs below are those of the
Liberty that ``make handoff`` wrote from the layout of commit ef218ed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - arc to ``axi_clk_o``
     - SS
     - FF
   * - setup of the AXI4-Lite inputs
     - 406.5 to 855.2 ps
     - 215.4 to 447.4 ps
   * - hold of the AXI4-Lite inputs
     - -546.4 to -347.5 ps
     - -281.6 to -185.1 ps
   * - clock to output at 1.44 fF, AXI4-Lite and ``irq``
     - 78.0 to 230.1 ps
     - 39.7 to 122.7 ps

``s_axi_arvalid`` has the longest setup (855.2 ps at SS), then
``s_axi_aresetn`` (825.9 ps). ``rst_n`` has a setup arc only, from
the one-period bound on its release, and the CAN and LIN pins have no arc in
mode func.

The partition's port budgets on core_clk are the top's worst share of each
group of pins over the four copies, taken by ``flow/chromite_gw/budgets.tcl``
on the placed top of commit 78478d5 (run *Scan, reset and port budgets on
the placed top*), plus 100 ps for the tree's skew and routing. They stand in
the partition's constraints, and the partition met every one of them in its
sign-off of commit bc23627 and again in its sign-off of release 1.1. The
same script on the placed top of release 1.1 (run record *Port budgets on
the placed top of release 1.1*) gives the shares in the column "release
1.1", with wires estimated from placement. The hand-off carries the budgets as ``bus_group_budgets.sdc`` and as a
table:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - pins of ``bus_group``
     - way
     - top's share
     - margin
     - budget
     - release 1.1
   * - ``rst_n``
     - in
     - 245 ps
     - 100 ps
     - 345 ps
     - 240.8 ps
   * - ``up_ready``
     - in
     - 155 ps
     - 100 ps
     - 255 ps
     - 172.8 ps
   * - ``dn_data``, ``dn_last``, ``dn_valid``
     - in
     - 260 ps
     - 100 ps
     - 360 ps
     - 196.5 ps
   * - ``cfg_req_valid``, ``cfg_req_first``, ``cfg_req_data``
     - in
     - 490 ps
     - 100 ps
     - 590 ps
     - 513.2 ps
   * - ``up_data``, ``up_last``, ``up_valid``
     - out
     - 230 ps
     - 100 ps
     - 330 ps
     - 309.7 ps
   * - ``dn_ready``
     - out
     - 785 ps
     - 100 ps
     - 885 ps
     - 637.2 ps
   * - ``cfg_req_ready``
     - out
     - 520 ps
     - 100 ps
     - 620 ps
     - 445.1 ps
   * - ``cfg_rsp_*``
     - out
     - 380 ps
     - 100 ps
     - 480 ps
     - 477.6 ps
   * - ``irq``
     - out
     - 425 ps
     - 100 ps
     - 525 ps
     - 415.7 ps
   * - CAN and LIN pins
     - in, out
     - 620 ps and 30 ps of spine wire, set before the receive pins took the
       top's input registers
     -
     - 650 ps
     -
   * - ``scan_in``, ``scan_out`` in mode func
     - in, out
     -
     -
     - 496.4 ps
     -

Every share of release 1.1 lies within its budget. Four exceed the share
that their budget was set from: ``up_ready`` by 17.8 ps, the configuration
requests by 23.2 ps, the up link by 79.7 ps and the configuration responses
by 97.6 ps, so that the responses keep 2.4 ps of the 100 ps left for the
tree's skew and routing. The budgets stay as they were, since the partition
is signed off against them, and flat timing on the routed layout (below)
meets every path through the partition pins.

Every budget counts from core_clk's mean arrival at the partition's
registers, which the sign-off sets as the ``-reference_pin`` of each delay.
The mode constraints take that arrival from the sign-off command's helper
(``at_mean_arrival``), so a reader without it must take the budgets from
``bus_group_budgets.sdc`` or the table above.

The top's sign-off times each partition by its Liberty view, which takes an
ideal slew at its inputs and no wire behind its outputs. Flat timing (``make
flat-timing``) times the paths through the partition pins on the partitions'
netlists with their parasitics instead, and it can see a partition's output
a few picoseconds earlier than the view does (7.7 ps at ``dn_ready`` at FF on
release 1.0's layout of commit ed09295). The top's ECO therefore gives the 474
registers behind the 256 partition outputs 16.3 ps of hold uncertainty in
place of the clock's 8 ps, the 24 registers behind the CAN and LIN inputs
38 ps, and in its shift sessions the four registers behind ``scan_in[0]`` to
``scan_in[3]`` 38 ps (specification, ECO on the routed top). On the layout of
commit ef218ed flat timing passes at both corners in both modes (worst slack
in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - corner, mode
     - setup
     - hold
     - PMA TX setup
     - PMA TX hold
     - PMA RX setup
     - PMA RX hold
   * - SS, func
     - +22.8
     - +13.8
     - +164.9
     - +711.3
     - +892.9
     - +31.7
   * - SS, shift
     - +771.0
     - +13.8
     - +975.2
     - none
     - +771.0
     - none
   * - FF, func
     - +227.3
     - +8.1
     - +575.0
     - +387.0
     - +973.3
     - +23.8
   * - FF, shift
     - +915.9
     - +8.8
     - +1,050.1
     - none
     - +915.9
     - none

Mode shift has no hold check between the PMA's clocks and ``scan_clk``. The
same run holds every clock tree pin to the constraints' 85 ps: the worst
reads 83.7 ps at SS and 76.9 ps at FF
(``u_clk_rst/u_axi_clock_gate/u_cell/CLK``), and the worst register or macro
clock pin 58.7 ps and 49.3 ps. Of its 2,695 unannotated drivers, none drives
a net with a load.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 10 42 22 26

   * - net
     - bumps and straps
     - IR limit
     - measured
   * - VDD
     - bumps on M9 on a 43.2 um grid, each fed along 9.6 um of its strap; 25
       M9 straps at a 21.6 um pitch from x = 4.864 um, M8 straps at a 10.8 um
       pitch, M7 via stacks to the partitions' M6 pins, M1 and M2 rails
     - 2% in the top, 1% in each partition
     - 1.64% in the top, 0.58% in the partition
   * - VSS
     - as VDD, its straps 3.2 um east of those of VDD and its bumps half a
       pitch off in both directions, and seven more M9 straps over the PMA on
       its VSS bars; shared by the logic and the PMA and joined in metal
     - 2% in the top, 1% in each partition
     - 1.83% in the top, 0.57% in the partition
   * - VDDA
     - its own six bumps, three in each of two rows, on three M9 straps
       21.6 um apart over the PMA, which take the PMA's M8 bars through V8;
       never joined to VDD
     - 2%
     - 0.28%

The bump sites stand in the sign-off configuration, written from the routed
top by ``make bump-sources``. On the layout of commit ef218ed it places 62
VDD, 51 VSS and 6 VDDA bumps, each fed as six points 1.6 um apart along its
strap. Over the PMA the bumps stand in five rows, one bump spacing (19.5 um)
apart, and the grid leaves out a bump that would stand closer than that to
one of them:

.. list-table::
   :header-rows: 1
   :widths: 24 10 38 28

   * - bumps
     - net
     - x (um)
     - y (um)
   * - grid, 11 columns
     - VDD
     - 4.864 to 436.864, 43.2 apart
     - 21.6, 64.8, 108.0
   * - grid, 13 columns
     - VDD
     - 4.864 to 523.264, 43.2 apart
     - 151.2, 194.4
   * - grid, 10 to 12 columns
     - VSS
     - 29.664 to 418.464, 43.2 apart, to 461.664 at y = 86.4 and to
       504.864 at y = 129.6 and 172.8
     - 43.2, 86.4, 129.6, 172.8
   * - PMA rows -2 and 2
     - VSS
     - 483.264, 504.864, 526.464
     - 15.02, 93.02
   * - PMA rows -1 and 1
     - VDDA
     - 476.864, 498.464, 520.064
     - 34.52, 73.52
   * - PMA row 0
     - VDD
     - 480.064, 501.664, 523.264
     - 54.02

The top's IR figures come from the project's own check on the layout of
commit ef218ed and these bump sites (``make ir-chromite_gw``, OpenROAD's
static analysis at TT and 0.70 V with the workload's activity, 3 mW an SRAM,
38.17 mW a partition, and the PMA at 8 mW on VDD and 40 mW on VDDA). The
worst VDD point is at a pin of ``u_group3`` (11.47 mV) and the worst VSS
point at the PMA's own pin (12.81 mV, 11.62 mV at the worst partition pin);
the PMA's pins see 3.47 mV on VDD. The partition's figures come from its
sign-off of release 1.1. The sign-off's IR check of the top would count
the PMA with 48 mW on each net it touches, but it stops before its analysis
(see Open items).

The sign-off's LVS of the layout of commit ef218ed passed (0 shorts, 0 of
27,115 nets open, 0 of 216 ports without their label) with VDDA as a net of
its own, but it leaves no extracted netlist behind. ``make vdda-check``
therefore extracts M7 to M9 of the top's GDS with KLayout's netlist extractor,
the PMA's supply pins drawn in from its LEF as the sign-off takes them, and
reads the extracted netlist: the net at VDDA's bumps carries the label VDDA
alone, reaches ``uplink_pma/VDDA`` and no other pin, has no shape on M7 or V7,
and is not the net at any VDD or VSS bump. On the hand-off GDS of the layout
of commit ef218ed it found VDDA on 21 M9 shapes, 3,528 V8 cuts and 24 M8
shapes, reaching the PMA's pin and all 36 points of its six bumps, apart from
VDD and VSS.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - port
     - use
     - minimum length
   * - ``rst_n``
     - active low, asserted asynchronously and released at any time; must be
       held while the PMA's TX clock runs, so that the synchronous resets see
       enough core edges. The RX clock need not run.
     - 16 core_clk periods (19.9 ns)
   * - ``s_axi_aresetn``
     - active low, synchronous to ``axi_clk_o``; resets the AXI4-Lite channel
       alone, so the fabric may reset its side without disturbing traffic
     - 2 axi_clk periods (5.0 ns)

After either reset ends, AWREADY and ARREADY stay low until every partition is
out of reset and for one more axi_clk cycle, so the master needs no reset
delay of its own. The effect of each reset, and the register resets of the RX
and TX datapaths, are given in the specification, section Resets.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 22

   * - chains
     - ports
     - flops each
     - shifted data
   * - 0 (top)
     - ``scan_in[0]``, ``scan_out[0]``
     - 955
     - inverted
   * - 1 to 3 (top)
     - ``scan_in[3:1]``, ``scan_out[3:1]``
     - 956
     - not inverted
   * - 4g + 4 and 4g + 6 (group g)
     - ``scan_in[4g+4]``, ``scan_in[4g+6]`` and the same bits of ``scan_out``
     - 2,062
     - not inverted
   * - 4g + 5 and 4g + 7 (group g)
     - ``scan_in[4g+5]``, ``scan_in[4g+7]`` and the same bits of ``scan_out``
     - 2,063
     - inverted

That is 36,823 flops in all, 3,823 in the top and 8,250 in each partition,
which is every scan flop of each level. The shift simulation (``make
scan-shift-chromite_gw``) traced each chain from ``scan_in[k]`` through the SI
pins to ``scan_out[k]`` in the layout of commit ef218ed, with the partition's
netlist of release 1.1 in each copy, and shifted a pattern through all of
them in 4,142 cycles at 10 ns. The top passes chains 4 to 19 from its ports to
the partition's pins with no flop or inversion between them. The chains are
stitched by location after placement, so their lengths hold for this layout
only. For shift, ``scan_mode`` = 1 selects ``scan_clk`` at both clock roots
and holds the divider's gate open, and ``scan_en`` = 1 opens the remaining
clock gates and selects the scan inputs. ``scan_clk`` runs at up to 100 MHz.
The PMA keeps its own clocks in shift. In functional use ``scan_mode`` and
``scan_en`` are tied to 0, and ``scan_mode`` must not change while a clock
runs, since the test clock muxes are and-or cells that can glitch.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the flow's final
databases, with ``manifest.txt`` naming each file, its size and hash, the
target that made it and the commit (with the files that differ from it), and
``readback.txt``, in which each view has been read once in a fresh session.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - files
     - content
     - target
   * - ``chromite_gw.gds``, ``bus_group.gds``
     - the routed top with the four partitions merged, and the partition; the
       SRAMs and the PMA are black boxes
     - ``handoff-gds``
   * - ``chromite_gw.lef``, ``bus_group.lef``
     - abstracts: pins with their layers, obstructions, supply pins; the top's
       written from its final database and held to its M9 supply straps
     - ``handoff-lef``
   * - ``chromite_gw_func_{ss,tt,ff}.lib``,
       ``chromite_gw_shift_{ss,tt,ff}.lib``,
       ``bus_group_func_{ss,tt,ff}.lib``
     - timing models, one OpenSTA session a corner, from the mode's
       constraints without drivers and loads; the top's with the partitions
       read as netlists, each copy with its own SPEF; the partition's shift
       constraints give the same arcs as its functional ones
     - ``handoff-liberty``
   * - ``chromite_gw.v``, ``bus_group.v``
     - final netlists with the scan chains
     - ``handoff-netlist``
   * - ``chromite_gw_{ss,tt,ff}.spef``, ``bus_group_{ss,tt,ff}.spef``
     - parasitics extracted by OpenROAD with the platform's rules, which hold
       one process model, so the three corners carry the same figures
     - ``handoff-spef``
   * - ``chromite_gw_{func,shift}.sdc``, ``bus_group_{func,shift}.sdc``
     - the constraints of each mode as the sign-off reads them
     - ``handoff-sdc``
   * - ``uplink_pma.lef``, ``uplink_pma_{ss,tt,ff}.lib``
     - the PMA's views, described below
     - ``handoff-pma``
   * - ``bus_group_budgets.sdc``, ``bus_group_budgets.txt``
     - the partition's port budgets
     - ``handoff-budgets``

The views are read back by ``views/readback.py``: the GDS in KLayout, the
abstracts in OpenROAD, and the rest in OpenSTA, the netlists linked to the
kit's cells, the SPEF and the constraints on their netlist. The hand-off of
the layout of commit ef218ed read 31 of 31 views (the top's netlist with
26,482 instances and 213 ports, the partition's with 59,560 and 130).

Two checks hold the views to the layout. ``make vdda-check`` is described
under Supplies. ``make model-check`` compares the top's Liberty at SS and FF
with a flat OpenSTA session on both final netlists and their SPEF (the
partition's once for each copy), on every single-bit port and four bits of
each bus that have an arc: setup and hold of inputs, and clock to output at
the port's own load, against ``axi_clk_o`` in mode func and ``scan_clk`` in
mode shift. The flat session drops the port delays, drivers, loads and
derates that the model leaves out. An arc must agree within 8 ps, the hold
uncertainty of the specification, so that a model error cannot use up the
margin that the block keeps for hold. The figures below are from ``make
handoff`` and ``make model-check`` on the layout of commit ef218ed.

======= ======= ====== ============
mode    corner  arcs   worst diff
======= ======= ====== ============
func    SS      56     0.0 ps
func    FF      56     0.0 ps
shift   SS      37     0.0 ps
shift   FF      37     0.0 ps
======= ======= ====== ============

The top's model is written from the same netlists and parasitics as the flat
session, so an arc through a partition pin sees the slew at that pin and the
wire behind it. Written with each partition as its Liberty view, which takes
an ideal slew at its inputs and no wire behind its outputs, the shift model of
the layout of commit 57a3cd3 missed on 19 arcs, by up to 50.9 ps at SS and
68.9 ps at FF (``can_tx[15]`` clock to output, and setup and hold at the
``scan_in`` pins of the partitions' chains). The functional models came out
the same either way.

The partition's Liberty views for the top's flow and sign-off
(``flow/bus_group/abstract.tcl``) are written from constraints that keep
``set_load 5`` on every output, and the timer folds that load into the
clock-to-output arcs. Leaving it out lowered the top's ``irq`` arc by 15 ps at
SS, so the hand-off views are written without it.

Each check fails on its bad input: ``make model-check-case`` moves one setup arc
by 25 ps (``tests/cases/model_check``) and ``make vdda-check-case`` adds one M9
bar between the VDDA strap and the next VDD strap (``tests/cases/vdda``).

Uplink PMA views
----------------

The SerDes team's PMA is a 60 x 90 um black box known only by its figures. The
project writes its views from those figures with one script, so that every
view carries the same numbers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content and assumption
   * - LEF
     - CLASS BLOCK, 60 x 90 um. The 66 parallel pins are on M5 at the north
       face, the TX group (``tx_data``, ``tx_clk``) on the west half and the
       RX group (``rx_data``, ``rx_clk``) on the east half, 16 M5 tracks
       apart. The lanes are on M5 at the south face. VDD, VDDA and VSS are
       M8 straps across the macro. M1 to M7 are obstructed over the whole
       macro.
   * - Liberty SS, TT, FF
     - 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C. ``tx_data`` has a
       setup check of 110 ps and a hold check of 25 ps to the rising edge at
       ``tx_clk``. ``rx_data`` has two rising-edge arcs from ``rx_clk``, 60 ps
       and 190 ps plus a drive term, told apart by complementary ``when``
       conditions on ``rxp``. The views carry no power.
   * - behavioural model
     - ``tx_clk`` at 1,241 ps, ``rx_clk`` at 1,241 ps times (1 + ppm / 10^6),
       ``rx_data`` changing 100 ps after the ``rx_clk`` edge, and a lane
       package through which a testbench supplies RX words and records TX
       words

The views assume the following, and an integrator must keep to it:

- The setup and hold checks and the RX arcs refer to the macro's own clock
  output pins. OpenSTA builds them with one warning per timing group (1214,
  timing group from an output port) and times the paths through them, which a
  small STA test of the views confirms at every corner.
- ``pma_rxp`` must never be held constant by case analysis, or one of the two
  RX arcs drops out and the window is checked against one edge only.
- The clock outputs have no drive table, so the timer drives both tree roots
  ideally. The first clock buffer of each tree stands next to its pin.
- The core_clk and rx_clk constraints are created on ``u_pma/tx_clk`` and
  ``u_pma/rx_clk``, so no port or pin delay in the SDC restates the PMA
  figures.

The SRAMs are the kit's fakerams, whose Liberty views are typical only. Timing
that rests on them carries a 10% derate and is an estimate.

Open items
----------

- The top is not signed off. Its sign-off run on the layout of commit
  ef218ed gives ``SIGNOFF OPEN chromite_gw``: 26 checks pass, among them
  slack (setup +31.5 ps at SS, hold +13.85 ps at SS and +8.3 ps at FF in
  both modes), port skew (core_clk 27.6 ps at SS), clock slew (48.7 ps at
  the registers at TT), electrical, DRC and LVS, and three stay open on rows
  of the sign-off's pending list. The mutants catch 25 of 30 over all
  modules against a bar of 26. The power check finds no running clock at the
  PMA model's clock pins, and the IR check stops behind it, so both are
  listed as faults of the tool, and the top's drop stands on the project's
  own check (see Supplies).
- The bench has no run that cuts a header register access with a reset
  (design review, case E1). The bench is locked for release 1.1, so the case
  stays listed.
- The top's port budget shares of release 1.1 use up to 97.6 ps of the
  100 ps margin of their budgets (the configuration responses), on
  placement's wire estimates; see Port budgets and timing at the pins.
