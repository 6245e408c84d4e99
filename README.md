# chromite-GW

chromite-GW is the CAN XL and LIN to Ethernet tunneling gateway of a zonal automotive switch
chip. It carries the frames of 16 CAN XL buses and 8 LIN buses over one 25GBASE-R uplink, and
is built in ASAP7 at 805.66 MHz. The top level, `chromite_gw`, holds four copies of the hardened
partition `bus_group` (four CAN XL controllers, two LIN commanders, a classifier, a segmenter
and a reassembler each), the 25GBASE-R MAC and PCS, the tunnel encapsulation and the frame
buffers, an AXI4-Lite register port, four frame-buffer SRAMs and the uplink PMA hard macro.
Each partition holds four more SRAMs.

![routed top](runs/chromite_gw_route.png)

The picture shows the routed top (run *The top with its ECO in the GDS path*): the four
partitions from the west under the spine, the four frame-buffer SRAMs in the north-east, and the
PMA in the south-east corner. The specification, the interface and the unit chapters are in
`doc/`, starting at `doc/index.rst`.

## Status

The partition `bus_group` is **signed off**: `SIGNOFF PASS bus_group` with all 28 of its checks
passing, on the partition that `make signoff` built from a clean checkout of commit cfa2569, and
signed off again there at commit c5c655d (run *The top with its ECO in the GDS path*).

The chip level `chromite_gw` is **not signed off**. It is routed to GDS with the partition merged
in, through a scripted ECO of the routed top (`make eco-chromite_gw`) that is now part of the GDS
path. Its whole sign-off run (commit 4e70236, same run) gave `SIGNOFF OPEN`: 24 checks passed,
among them routing, clocks, gate-level simulation, equivalence, crossings, DRC and LVS, and it left open
slack, electrical, power and IR drop (the last two on a fault of the power check), and the top's
mutants; each stands in `signoff/pending` with its figure and cause. Setup misses by 15.7 ps at
SS on two CAN pins wired straight to a partition, and hold in shift by up to 32.3 ps on a few scan
inputs; hold in the functional mode is met at every corner, and so are the clock limits. Flat
timing across both levels meets the PMA's TX and RX timing at SS and FF, and misses setup by
58.1 ps on the CAN pins' paths to the partitions' synchronizers. The scan shift simulation passes
through all 20 chains (36,733 flops).

Closed: the specification and review table; the RTL and benches at full size, with the reset
tests and the tests of every review finding; coverage of both benches in CI (top 96.1% of lines,
95.8% of branches; partition 92.1% and 90.1%); the partition to GDS with its abstract, timing
views (with clock tree path arcs) and port budgets, signed off from a clean checkout's build; the
top's floorplan, clock tree, routing, ECO, GDS and sign-off run, with routing, clocks, DRC and LVS
passing; flat timing and scan shift on the routed levels; the project's own IR-drop check of the
top on the workload's activity, with VDD and VDDA within their limits; RTL freeze.

Open: the top's setup, shift hold and slew misses; VSS at the PMA, which reads 3.57% in the
project's own IR check against 2%; the top's utilization (47.3%, since the 55.4% floorplan did
not route) and aspect (2.72:1); the power check's period item, which cannot see the clocks that
the PMA drives (a tool row); five top-level mutants that no legal stimulus shows (25 of 30 caught
against a bar of 26).

The RTL is frozen at commit 32aa574 (see *RTL freeze* in the specification): no RTL has changed
since, and later changes are ECOs.

## Targets and measured results

Each figure names the commit whose files made it and the run that printed it (a bench run, or
a record in `runs/` by its title).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.241 ns | partition +31.0 ps signed off; top -15.7 ps (2 CAN pins into a partition), flat -58.1 ps (CAN pins to the partitions' synchronizers) | c5c655d and 4e70236, The top with its ECO in the GDS path; flat: 4e70236, `make flat-timing` |
| hold at FF | positive | partition +10.1 ps signed off; top met at every corner; flat +0.6 ps | same runs |
| hold in shift | positive | top -32.3 ps at SS, -14.7 ps at TT, -30.3 ps at FF on 1 to 11 scan inputs; flat +26.6 ps at SS, +0.6 ps at FF | 4e70236, The top with its ECO in the GDS path; `make flat-timing` |
| fragments taken off the down-links (`bench_uplink_rx_pct`) | at least 100% | 100% | 6835348, top bench run `workload` |
| EOF to PMA latency (`bench_eof_to_pma_cycles`) | at most 20 cycles | 16, and 15 to 18 over every gearbox phase | 6835348, top bench runs `workload` and `gearbox_pause` |
| fragment rate (`bench_fragment_cycles`) | at most 2 cycles | 2 | c5c655d, The top with its ECO in the GDS path |
| utilization, partition | 56% | 56.0% at the floorplan | 9a62c72, Taller bus_group and its sign-off |
| utilization, top's own | 56% | **47.3%, missed** (55.4% placed with a 10.8 um spine did not route) | 8065d45, Routing chromite_gw |
| outline | about 2.5:1 | 2.72:1 (566.1 x 208.4 um) | 8065d45, same run |
| channels between partitions | at most 10 um | 2.4 um | same check |
| SLVT share | at most 35% of cells | partition 18.6%, top 15.5% routed | c5c655d and 4e70236, `make vt-share-bus_group`, `make vt-share-chromite_gw` |
| static IR drop, partition | 1% of VDD | 0.60% VDD | c5c655d, The top with its ECO in the GDS path |
| static IR drop, top | 2% of VDD, 2% of VDDA | **not measured by the sign-off** (its power check sees no clock at the PMA model, a tool row); the project's own check on the workload's activity reads 1.85% on VDD, 1.21% on VDDA and **3.57% on VSS** at the PMA | 4e70236, `make ir-chromite_gw` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition signals M2 to M6, supply pins M6; top signals M2 to M7, supply straps to M9 | c5c655d and 4e70236 (the sign-off routing check passes at both levels) |
| router markers and overflow | none | partition 0 markers, 0 overflow; top 0 markers after its route (68 global-route overflows left to the detailed router) and 0 after the ECO's route | c5c655d and 4e70236, The top with its ECO in the GDS path |
| cells, partition | 24,000 first estimate | 57,346 synthesized at `WINDOWS` = 8, 60,220 routed | c5c655d, The top with its ECO in the GDS path |
| cells, top's own | 12,000 first estimate | 23,052 synthesized, 32,054 routed after the ECO | 4e70236, The top with its ECO in the GDS path |
| coverage (lines, branches) | 90% each | top 96.1%, 95.8%; partition 92.1%, 90.1% | 6835348, `signoff run ... --only coverage` |
| PMA TX setup and hold, RX capture, flat | met at both corners | SS +238.7, +654.2, +833.9, +82.7 ps; FF +552.8, +397.7, +938.4, +47.5 ps | 4e70236, `make flat-timing` |
| scan shift through every chain | passes | 20 chains, 36,733 flops | 4e70236, `make scan-shift-chromite_gw` |
| mutants (26 of 30, 14 of 20) | bars of the sign-off command | partition both met; top 25 of 30 (open) and 16 of 20 | a4c2d7a, `signoff run ... --only mutants` |

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global placement with its checks, and the early sign-off checks of both levels |
| `make sim`, `make sim-group` | the benches of the top and of the partition, run by the sign-off command |
| `make sim-debug CONFIG=... RUN=...` | one bench run built with Verilator, for debugging |
| `make vectors` | the reference model's vector files for the benches |
| `make model` | the Murphi models of the reassembly protocol and the context pipeline (outside CI) |
| `make gds-bus_group`, `make abstract-bus_group`, `make gds-chromite_gw` | each level through synthesis, floorplan, placement, clock tree, routing and GDS, and the partition's views |
| `make own-checks` | the project's own checks: scan shift, flat timing, Vt share, floorplan, IR drop of the top, and the proof behind the shift mode's hold cut |
| `make eco-chromite_gw` | the ECO of the routed top, which writes its routed database back as `5_route.odb` ahead of the GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with docutils, and `rumur` from Debian's packages for `make model`.
