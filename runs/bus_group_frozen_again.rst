bus_group on the RTL frozen again
=================================

The LIN commander's two changes of findings 8 and 9 (commit bc23627) changed the partition's
RTL, so the partition was built again from synthesis with ``make abstract-bus_group`` and signed
off whole with ``signoff run signoff/bus_group.toml -j 4 --record``::

   SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis mapped the changed netlist to 64 um2 less cell area, and the width, which follows the
synthesized area at 56%, came out 0.648 um narrower. The top's floorplan took that width for two
more rows of spine (see *The top at the 56% outline*).

=========================== ================ ================
item                        commit c5c655d   commit bc23627
=========================== ================ ================
die (um)                    112.5 x 190.1    111.9 x 190.1
die area (um2), goal 22,050 21,391           21,268
cells synthesized           57,346           56,708
cells routed                60,219           59,795
cell area routed (um2)      8,097            8,043
SLVT share                  18.6%            17.9%
setup at SS (ps)            +31.0            +8.8
hold at FF (ps)             +10.1            +5.8
IR drop, VDD and VSS        0.60%            0.57%, 0.58%
overflow, router markers    0, 0             0, 0
=========================== ================ ================

The worst setup path runs from a CAN controller's bit counter to its delay compensation's
position register (``g_can[3].u_can/u_engine/count[2]`` to ``u_tdc/position[7]``). The flow's own
final report gave +8.8 ps and +5.8 ps as well, so the sign-off read the partition as the flow
left it. The setup margin is a quarter of the earlier build's; the timing views that the top
reads are written from this build.
