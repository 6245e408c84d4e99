The top on the release 1.1 outline
==================================

The top of commit 14892d5 (header registers at the east end, striped chains, a 9.45 um spine)
was built on the reshaped partition of *bus_group reshaped for release 1.1*, from synthesis to
the ECO, at 8 threads beside the partition's sign-off and a CI run (synthesis 136 s, floorplan
83 s, placement 512 s, tree and hold stages 1,395 s, routing 1,400 s).

Floorplan and placement
-----------------------

::

   outline 530.064 x 211.410 um, frame buffers in row
        utilization at floorplan 56.5% (target 54 to 58%)
        utilization after placement 56.3%
        channel of 1.08 um between partitions at x 107.35
        PMA at 469.20 1.10 with a 10.0 um halo blocked
        4 chains of 955 to 956 flops, 3823 in all
   check_floorplan chromite_gw: pass
   grid VDD connected
   grid VSS connected
   grid VDDA connected

The die is 112,061 um2 and 2.51 times as wide as tall. The grid report is the one that the flow
now writes after placement, where it stops on a supply that does not reach its pins. The spine's
count on this placement is the table *release 1.1* of the specification's floorplan: 240 nets at
its busiest cut (G0), against 454 in release 1.0.

Tree and routing
----------------

.. image:: chromite_gw_release_1_1.png


The tree stage's hold repair at the unbalanced divided clock met up to -359 ps at the AXI
registers' scan inputs and took 2,400 buffers before the hold stages balanced the gate and
repaired to +16.0 ps at FF. The core tree then spread more than in release 1.0::

   clock core_clk corner slow sinks 2925 insertion min 559.7 mean 731.1 max 947.3 spread 387.6 ps
   [INFO FLW-0974] 4 delay buffers, partitions' registers 734.4 ps, top registers 731.1 ps

Release 1.0's tree spread 107 ps. Global routing ended without overflow, and detailed routing
with none left::

   Total          2857816        422416           14.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 296776 um
   [INFO DRT-0199]   Number of violations = 0.

At global routing the flow read -149.5 ps of setup at SS (on the response path from
``cfg_master`` into the AXI state, which the divided clock's hold buffers lengthen, and in the
decapsulator) and -313.0 ps of hold at FF.

ECO
---

The ECO's clock step stopped at once on the new chains::

   [ERROR FLW-0970] no core_clk arrival at u_rx_fifo/g_storage[7].row_data[55]$_DFF_P_/CLK

The chains now end on rx registers, whose path to ``scan_out`` is the rx crossing's. The clock
step leaves such chain ends out of the core_clk port registers, and the ECO ran again::

   before the clock step, slow: setup -123.4 ps, hold -47.8 ps, 78 slew, 0 capacitance misses
   28 port registers from 611.1 to 1017.9 ps, registers' mean 797.9 ps
   after the clock edits and the setup repair, slow: setup 31.1 ps, hold -47.8 ps, 78 slew, 0 capacitance misses
   after the slew repair, on estimated wires, slow: setup -5.6 ps, hold -18.4 ps, 0 slew, 0 capacitance misses
   before the hold step, fast: setup 340.0 ps, hold -46.2 ps, 2 slew, 0 capacitance misses
   after the hold repair, fast: setup 340.0 ps, hold 16.0 ps, 2 slew, 0 capacitance misses
   before the hold step, slow: setup -42.7 ps, hold 29.9 ps, 2 slew, 0 capacitance misses
   before the shift_hold step, fast: setup 897.3 ps, hold -158.5 ps, 2 slew, 0 capacitance misses
   after the hold repair, fast: setup 897.3 ps, hold 16.0 ps, 2 slew, 0 capacitance misses
   before the shift_hold step, slow: setup 748.2 ps, hold 19.3 ps, 2 slew, 0 capacitance misses

The lines that say "before" a step are on wires extracted after the step before it. So on
extracted wires the top stood at -42.7 ps of setup at SS and +16.0 ps of hold at FF after the
clock and hold steps, against -123.4 ps and -47.8 ps as routed. The ECO's route step then took
the wires of 31,089 nets off and routed them again (0 markers), and its later steps read::

   after routing, slow: setup -189.5 ps, hold 26.1 ps, 7 slew, 0 capacitance misses
   after the threshold voltage swaps, slow: setup -134.6 ps, hold 24.6 ps, 5 slew, 0 capacitance misses
   before the twin step, fast: setup 226.6 ps, hold -23.9 ps, 1 slew, 0 capacitance misses
   after the twin step, fast: setup -468.3 ps, hold 6.3 ps, 1 slew, 0 capacitance misses

The ECO was written on release 1.0's layout, and it does not
converge here: the reroute costs 147 ps of setup and the twin step at FF trades hold for a setup
miss. The port registers of core_clk spread from 611 to 1,018 ps around a mean of 798 ps, which
the sign-off holds to 62 ps, and the clock step moves them only by buffers of their own and
faster paths above them, so the spread is the tree's to close, ahead of any ECO. The last twin
steps, the GDS and every sign-off run on this layout had not finished when this record was
written and are not recorded here.

=========================================  ==============  ==================
figure                                     release 1.0     this run
=========================================  ==============  ==================
die (um2)                                  115,675         112,061
top's own utilization at the floorplan     49.3%           56.5%
global-route overflow                      23              0
core tree spread at SS, tree stage (ps)    107             388
setup at SS, routed before the ECO (ps)    not recorded    -123.4
setup at SS after the ECO's hold steps     n/a             -42.7
hold at FF after the ECO's hold steps      n/a             +16.0
setup at SS after the ECO's Vt swaps       n/a             -134.6
=========================================  ==============  ==================

Release 1.0's tree spread is that of *The top at the 56% outline*, attempt 4.
