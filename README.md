# chromite-GW

chromite-GW is the CAN XL and LIN to Ethernet tunneling gateway of a zonal automotive switch
chip. It carries the frames of 16 CAN XL buses and 8 LIN buses over one 25GBASE-R uplink, and
is built in ASAP7 at 805.66 MHz. The top level, `chromite_gw`, holds four copies of the hardened
partition `bus_group` (four CAN XL controllers, two LIN commanders, a classifier, a segmenter
and a reassembler each), the 25GBASE-R MAC and PCS, the tunnel encapsulation and the frame
buffers, an AXI4-Lite register port, four frame-buffer SRAMs and the uplink PMA hard macro.
Each partition holds four more SRAMs.

![routed top](runs/chromite_gw_route.png)

The picture shows the routed top (run *The top's ECO on kept clock wires*): the four
partitions from the west under the spine, the four frame-buffer SRAMs in a row in the north-east,
and the PMA in the south-east corner. The specification, the interface and the unit chapters are
in `doc/`, starting at `doc/index.rst`.

## Status

The partition `bus_group` is **signed off**: `SIGNOFF PASS bus_group` with all 28 of its checks
passing, on the RTL frozen at commit bc23627 (run *bus_group on the RTL frozen again*).

The chip level `chromite_gw` is **not signed off**. Its whole sign-off run on the layout of
commit ed09295 (run *The top's ECO on kept clock wires*) gave `SIGNOFF OPEN chromite_gw`: 26
checks passed, among them slack at every corner and mode, electrical, clocks, routing, DRC, LVS,
gate-level simulation, equivalence and crossings. Three checks are open on rows of
`signoff/pending`: the mutant bar over all modules (25 of 30 caught against 26; 17 of 20 in
control logic), and the power check's period item with the IR check behind it, which see no
running clock at the PMA model's pins (two tool rows). The top is routed to GDS at 552.1 x 209.5
um, within the 115,700 um2 outline goal, with the partition merged in and its scripted ECO in the
GDS path.

The project's own checks on that layout pass except two. Flat timing across both levels meets
setup (+8.9 ps at SS), hold at SS and the PMA's TX and RX timing at both corners, but misses hold
at FF by 0.2 ps in func and 0.1 ps in shift on one path out of G0, which the top's own timing
reads through the partition's Liberty above 8 ps. The top's utilization at the floorplan is 49.3%
against 56%, with the die within its goal. The scan shift simulation passes through all 20 chains
(36,749 flops). The own IR check reads VDD 1.57%, VSS 1.80% and VDDA 0.35%. `make handoff` read
back 31 of 31 views, and the top's hand-off Liberty agrees with flat timing to 0.0 ps in both
modes.

Closed: the specification and review tables; the RTL and benches at full size, with the reset
tests, the tests of every review finding and of the LIN commander's findings; coverage of both
benches in CI (top 96.9% of lines and 96.7% of branches, partition 92.4% and 90.4%); the partition
signed off; the top's floorplan within its outline goal, its clock tree, routing, ECO, GDS and a
sign-off run open only on the mutant bar and the two tool rows; the mode exceptions at the
partitions' pins with their proof; the hand-off views and their checks (Liberty against flat
timing, VDDA as its own net); the own IR check of every net.

Open: the top's mutant bar; flat hold at FF (0.2 ps); the top's own utilization at the floorplan
(49.3% against 56%) and aspect (2.64:1), each after four outlines; the power check's period item
(a tool row); release 1.0, whose clean-checkout `make signoff` has not been run.

The RTL was frozen at commit 32aa574 and frozen again at commit bc23627 after two changes of
closure, the CAN and LIN input registers of the top and the LIN commander's fixes (see *RTL
freeze* in the specification). Later changes are ECOs.

## Targets and measured results

Each figure names the commit whose files made it and the run that printed it (a bench run, or
a record in `runs/` by its title). The top's layout is that of commit ed09295 (floorplan,
placement, tree and first routing those of commit 57a3cd3, with the grid and ECO of ed09295).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.241 ns | partition +8.8 ps signed off; top +11.2 ps; flat +8.9 ps | bc23627, *bus_group on the RTL frozen again*; ed09295, *The top's ECO on kept clock wires*; flat: `make flat-timing` on that layout |
| hold at FF | positive | partition +5.8 ps signed off; top +6.5 ps; flat **-0.2 ps** (1 endpoint out of G0) | same runs |
| hold at SS | positive | top +9.6 ps; flat +9.6 ps | same runs |
| hold in shift | positive | top +9.6 ps at SS, +0.3 ps at FF; flat +18.2 ps at SS, **-0.1 ps** at FF | same runs |
| port skew of core_clk, clock pin slew | 62.05 ps, 60 ps | 44.9 ps at SS, 40.2 ps at TT | ed09295, *The top's ECO on kept clock wires* |
| fragments taken off the down-links (`bench_uplink_rx_pct`) | at least 100% | 100% | bc23627, top bench run `workload` |
| EOF to PMA latency (`bench_eof_to_pma_cycles`) | at most 20 cycles | 17, and 16 to 19 over every gearbox phase | bc23627, top bench runs `workload` and `gearbox_pause` |
| fragment rate (`bench_fragment_cycles`) | at most 2 cycles | 2 | bc23627, *bus_group on the RTL frozen again* |
| utilization, partition | 56% | 56.0% at the floorplan | bc23627, same run |
| utilization, top's own | 56% | die 115,675 um2 within the 115,700 um2 goal; **49.3%** at the floorplan | ed09295, *The top's ECO on kept clock wires*; `make check-floorplan-chromite_gw` |
| outline | about 2.5:1 | **2.64:1** (552.1 x 209.5 um) | 57a3cd3, *The top at the 56% outline* |
| channels between partitions | at most 10 um | 1.3 um | same check |
| SLVT share | at most 35% of cells | partition 17.9%, top 15.5% routed | bc23627 and ed09295, `make vt-share-bus_group`, `make vt-share-chromite_gw` |
| static IR drop, partition | 1% of VDD | 0.57% VDD, 0.58% VSS | bc23627, *bus_group on the RTL frozen again* |
| static IR drop, top | 2% of VDD, 2% of VDDA | **not measured by the sign-off** (its power check sees no clock at the PMA model, a tool row); the project's own check reads VDD 1.57%, VSS 1.80% and VDDA 0.35% | ed09295, `make ir-chromite_gw` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition signals M2 to M6, supply pins M6; top signals M2 to M7, supply straps to M9 | the sign-off routing check passes at both levels |
| router markers and overflow | none | partition 0 markers, 0 overflow; top 23 global-route overflows left to the detailed router, 0 markers after its route and after the ECO's route | same runs |
| cells, partition | 24,000 first estimate | 56,708 synthesized at `WINDOWS` = 8, 59,795 routed | bc23627, *bus_group on the RTL frozen again* |
| cells, top's own | 12,000 first estimate | 23,173 synthesized, 33,369 routed after the ECO | ed09295, *The top's ECO on kept clock wires* |
| coverage (lines, branches) | 90% each | top 96.9%, 96.7%; partition 92.4%, 90.4% | ed09295, *The top's ECO on kept clock wires*, and the partition's sign-off |
| PMA TX setup and hold, RX capture, flat | met at both corners | SS +266.9, +658.0, +838.6, +67.5 ps; FF +573.7, +406.0, +938.0, +42.4 ps | ed09295, `make flat-timing` |
| scan shift through every chain | passes | 20 chains, 36,749 flops | ed09295, `make scan-shift-chromite_gw` |
| mutants (26 of 30, 14 of 20) | bars of the sign-off command | partition both met; top **25 of 30** (open) and 17 of 20 | ed09295, *The top's ECO on kept clock wires* |

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global placement with its checks, and the early sign-off checks of both levels |
| `make sim`, `make sim-group` | the benches of the top and of the partition, run by the sign-off command |
| `make sim-debug CONFIG=... RUN=...` | one bench run built with Verilator, for debugging |
| `make vectors` | the reference model's vector files for the benches |
| `make model` | the Murphi models of the reassembly protocol and the context pipeline (outside CI) |
| `make gds-bus_group`, `make abstract-bus_group`, `make gds-chromite_gw` | each level through synthesis, floorplan, placement, clock tree, routing and GDS, and the partition's views |
| `make own-checks` | the project's own checks: scan shift, flat timing, Vt share, floorplan, IR drop of the top, the proofs behind the shift mode's hold cut and the mode cuts at the partitions' pins, VDDA as its own net in the layout, and the top's hand-off Liberty against flat timing |
| `make eco-chromite_gw` | the ECO of the routed top, which writes its routed database back as `5_route.odb` ahead of the GDS |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC, the PMA's views and the partition's budgets of both levels in `build/handoff/`, with a manifest and a read-back |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with docutils, and `rumur` from Debian's packages for `make model`.
