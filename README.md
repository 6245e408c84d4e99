# chromite-GW

chromite-GW is the CAN XL and LIN to Ethernet tunneling gateway of a zonal automotive switch
chip. It carries the frames of 16 CAN XL buses and 8 LIN buses over one 25GBASE-R uplink, and
is built in ASAP7 at 805.66 MHz. The top level, `chromite_gw`, holds four copies of the hardened
partition `bus_group` (four CAN XL controllers, two LIN commanders, a classifier, a segmenter
and a reassembler each), the 25GBASE-R MAC and PCS, the tunnel encapsulation and the frame
buffers, an AXI4-Lite register port, four frame-buffer SRAMs and the uplink PMA hard macro.
Each partition holds four more SRAMs.

![routed top](runs/chromite_gw_release_1_2.png)

The picture shows the routed top of release 1.2 as this head builds it (flow of commit 67d02c3,
run record *The top's west end and the touchup steps*): the four partitions from the west under the 9.45 um spine,
the four frame-buffer SRAMs in a row in the north-east, and the PMA in the south-east corner.
Release 1.1's routed top is `runs/chromite_gw_release_1_1_eco.png`. The specification, the
interface and the unit chapters are in `doc/`, starting at `doc/index.rst`.

## Release 1.2, in progress

Release 1.2 is a power recovery. Release 1.1 clocks every register in every cycle, and at TT its
partition draws 38.17 mW at the workload (the sign-off's figure), of which 12 mW are the SRAMs'
fixed estimates and 9.20 mW the SRAMs' own clock pins; the top's own logic draws 20.11 mW
without the estimates (run record *Power of release 1.1, before the clock gates*, specification
*Power at the workload*). Release 1.2 takes every register bank of 8 bits or more that loads in
under half the workload's cycles, and every SRAM, through a clock gate whose enable is the
bank's load condition (specification *Clock gating*): 259 gates in the partition, 54 more in the
top. The targets are each level's power without the SRAM estimates 20% below release 1.1: at
most 20.94 mW in the partition and 16.09 mW in the top's own logic. Release 1.2 also mends four
defects of the partition's RTL (CAN bit timing at SJW + 1 quanta, the transmitter's
resynchronization after the switch back to nominal timing, a frame counted twice at the
segmenter's verdict, and the LIN slot length, commit 36a9303), and a fifth (a CAN_CTRL read in
the cycle after a write that sets restart returned bit 4 as 1, commit dd5d938), and a sixth
(two LIN frames that ended in one cycle were counted once in LIN_FRAMES_DOWN and FRAMES_DOWN,
commit c0c9028), each with a partition bench run that fails on the RTL before the mend.

This head's layouts are built by its own files (`make abstract-bus_group`, `make gds-chromite_gw`
at 8 threads). The partition's layout is that of the flow of commit 0566bb7, whose inputs the
later commits leave unchanged (run record *The partition's clock port and SRAM gates*). The top's
is that of the flow of commit 67d02c3 (run record *The top's west end and the touchup steps*):
its ECO's hold steps may use the RVT hold buffers, which keep the AXI inputs' shift hold cells
from crowding the spine's west end into global routing over `u_group0`, and touchup steps after
the twins mend the clock slew, data slew and hold that the final wires show.

- `bus_group` is **signed off**: `signoff run signoff/bus_group.toml -j 6 --record` gives
  `SIGNOFF PASS bus_group`, 28 passed, with rtl proved, port skew 32.5 ps against 62.05 ps,
  setup +35.9 ps at SS, hold +7.7 ps at FF, mutants 28 of 30 and 19 of 20, coverage 93.4% of
  lines and 91.7% of branches, 21.52 mW at the workload. Its own checks pass (`make
  own-checks`): every clock pin within the constraints' 85 ps (82.8 ps at SS, 52.9 ps at TT,
  39.0 ps at FF), scan shift through 4 chains of 8,290 flops, SLVT 14.0% of 55,034 cells, and
  the floorplan at 56.4%.
- `chromite_gw` is **not signed off**, open on its two tool rows alone: `signoff run
  signoff/chromite_gw.toml -j 12 --record` gives `SIGNOFF OPEN chromite_gw`, 27 passed, open on
  power and ir, the tool rows of `signoff/pending`, seen again on this layout. Setup is +28.5 ps
  at SS, hold +9.4 ps at FF in func and +1.4 ps in shift (at `can_rx[2]`), and port skew
  34.2 ps; routing, LVS, DRC, electrical and clocks pass, and the mutants check catches 26 of 30
  and 19 of 20 in control logic, now that the bench's first reset has a falling edge. Its own
  checks pass: every clock pin within 85 ps (76.2 ps at SS, 70.5 ps at TT, 69.9 ps at FF), flat
  timing at SS and FF in both modes, scan shift through 20 chains of 36,979 flops, SLVT 20.5%,
  the floorplan at 56.2%, IR drop (VDD 0.85%, VSS 1.93%, VDDA 0.27%), and the shift capture and
  partition pin proofs. The layout of commit 3a86395 had failed on routing, LVS and DRC (14
  shorts and 4 M6 bends over `u_group0`), electrical, clocks and hold.
- `make handoff` wrote both levels' views, and all 31 read back; the hand-off's own checks
  pass (VDDA its own net in the top's GDS, and the top's hand-off Liberty within 8 ps of flat
  timing, worst difference 0.0 ps).
- Open: the top's two tool rows (power and ir, listed in `signoff/pending`); the integration
  notes, which still give release 1.1; `make signoff` from a clean checkout, not run on this
  head. The benches take longer in Verilator, which runs each gated clock as a
  clock of its own: the partition's runs about 47 s, the top's about 160 s, against the
  sign-off's guideline of 40 s. With the top's mutants judged again, `.ci/run` on a clean
  checkout of commit fac2f81 passed in about 27 minutes, against the 20 that CI aims at (the
  top's mutants 1,617 s at 8 jobs).

| figure | release 1.1 (layout of ef218ed) | release 1.2: this head's layouts (partition: flow of 0566bb7; top: flow of 67d02c3) |
|---|---|---|
| partition power at the workload, TT (sign-off) | 38.17 mW, 26.17 mW without the SRAM estimates | 21.52 mW, 9.52 mW without them |
| partition die, cells routed | 106.5 x 199.8 um, 59,556 | 100.9 x 199.8 um, 55,034 |
| partition setup at SS, hold at FF (sign-off) | +22.8 ps, +12.7 ps | +35.9 ps, +7.7 ps |
| partition worst clock pin at SS, TT, FF (own check) | not measured | 82.8, 52.9, 39.0 ps against 85 ps |
| partition clock insertion at SS, mean, spread | 291 ps, 39.2 ps at the tree | 386.3 ps, 61.0 ps (flow's final report) |
| top die | 530.1 x 211.4 um (2.51:1) | 507.6 x 211.4 um (2.40:1), 107,311 um2 |
| top's own cells routed, SLVT share | 26,473, 21.7% | 25,872, 20.5% (`make vt-share-chromite_gw`) |
| top core clock at SS, mean, spread | 48.4 ps spread at the tree | 797.6 ps, 110.8 ps (flow's final report) |
| top setup at SS, hold at FF in func and shift (sign-off) | +31.5 ps, +8.3 ps | +28.5 ps, +9.4 ps and +1.4 ps |
| top worst clock pin at SS, TT, FF (own check) | not measured | 76.2, 70.5, 69.9 ps against 85 ps |
| top's own power at the workload, TT, without SRAM estimates (own script) | 20.11 mW | 9.78 mW, 8.00 mW at light traffic (`make power-chromite_gw`) |
| flat setup at SS, hold at FF in func and shift | +22.8 ps, +8.1 ps | +29.9 ps, +7.7 and +9.4 ps |
| PMA TX setup at SS, RX hold at SS and FF (flat) | +164.9 ps, +31.7 and +23.8 ps | +143.2 ps, +18.1 and +13.3 ps |

Release 1.1 stays buildable from its commit: in a fresh clone, `git checkout 650cca4`, link
`build/` to an empty folder and run `make signoff` (362 minutes at 8 threads in the run record
*Release 1.1*).

## Release 1.1

Release 1.1 takes the top to its 56% utilization and to 2.5:1 by lowering the spine's demand at
its cause (run record *The spine's demand at its cause*, specification *Floorplan*):

- The Ethernet header registers (LOCAL_MAC, PEER_MAC, ETHERTYPE) moved from the AXI registers
  at the west end to `uplink_regs` beside the tunnel units, a fifth configuration target, and the
  five configuration responses share one bus on their way west (commit f80864c). The register
  map, the responses and the byte strobes are unchanged. An access to these five registers now
  answers after 5 axi_clk cycles instead of 1 (interface, *AXI4-Lite behaviour*). The RTL is
  frozen again at that commit.
- The top's scan chains are stitched in stripes along their bands, with each clock net's flops
  together, so that they no longer run back and forth along the spine.
- The spine went from 17.28 to 9.45 um and the partition was reshaped to a 197.64 um core, so
  the busiest spine cut fell from 454 to 240 nets and the top's outline is 530.1 x 211.4 um.
- The core clock has three trees, the partitions' feed, an east tree beside the mux and a spine
  tree at the end of a trunk, levelled by delay chains at SS and again by the ECO on the
  extracted wires (specification, *Clock tree*). One tree over both places of the top's
  registers had spread 388 ps at SS on this outline. Every clock pin is held to 85 ps by
  `set_max_transition -clock_path`, derived in the specification from the sign-off's 60 ps at
  TT, and the tree is built to it at SS.

Release 1.1 is the layout of commit ef218ed, built by `make signoff` from
a clean checkout of commit 2ce3101 (run record *Release 1.1*: 362 minutes at 8 threads, exit 0;
the commits after it change only documents and records). That run rebuilt both levels to the
same netlists, DEF and hand-off views as the working tree's build, and gave `SIGNOFF PASS
bus_group` (29 passed, `lock` included), `SIGNOFF OPEN chromite_gw` (27 passed, open on
mutants, power and ir alone), 31 of 31 views read back, and every own check passing,
`check-floorplan-chromite_gw` included. Beside it the partition passed the release bars
(`--release`, 29 passed) and the three Murphi models of `make model` found no error.

The partition `bus_group`, reshaped to 106.5 x 199.8 um, is **signed
off** (`SIGNOFF PASS bus_group`, 28 passed, run record *bus_group reshaped for release 1.1*).
The top `chromite_gw` stands **open, not signed off**, on its three pending rows alone: its
sign-off run on the layout of commit ef218ed (`signoff run signoff/chromite_gw.toml -j 8
--record`, run record *The top's core tree in three parts*, sixth run) gave `SIGNOFF OPEN
chromite_gw`, 26 passed, open on mutants (25 of 30 caught against a bar of 26, the same five
survivors as release 1.0) and the two tool rows power and ir, which release 1.0 left and which
signoff 1.6d gives again on this layout. Setup at SS is +31.5 ps and hold +8.3 ps at FF in
both modes; port skew, clock slew, DRC, LVS and the electrical and routing checks pass. The
ECO now reads setup as the sign-off does (a hold uncertainty on a clock pin had cleared the
setup uncertainty there) and estimates the nets that it leaves without wires until its route
step. Every own check passes: flat timing at SS and FF in both modes (setup +22.8 ps, hold
+8.1 ps, every tree pin within 85 ps, the PMA's TX and RX timing met), IR drop, scan shift,
Vt share, VDDA, the floorplan check and the hand-off read-back. `make check-floorplan-chromite_gw`
passes at 56.5% within the outline goal, the grid check after placement finds VDD, VSS and VDDA
connected, and global and detailed routing end with no overflow and no violation. The
integration notes give release 1.1 in
every section, from the layout of commit ef218ed, with the top's port-budget shares measured
again on its placed top (run record *Port budgets on the placed top of release 1.1*: every share
within its budget, the configuration responses 2.4 ps inside theirs).

Open for release 1.1: the three pending rows of the top (mutants, and the two tool rows);
bench runs that cut a header register access with a reset (review case E1), which the locked
bench does not have. The top is therefore not signed off.

| figure | release 1.0 (commit 166c4a5) | release 1.1 (layout of commit ef218ed) |
|---|---|---|
| die (um) | 552.1 x 209.5 (115,675 um2) | 530.1 x 211.4 (112,061 um2) |
| top's own utilization at the floorplan | 49.3% | 56.5% |
| aspect | 2.64:1 | 2.51:1 |
| spine, nets at its busiest cut | 17.28 um, 454 | 9.45 um, 240 |
| global-route overflow, router markers | 23, 0 | 0, 0 |
| core tree spread at SS, tree stage | 107 ps | 48.4 ps |
| top setup at SS | +17.2 ps, signed off | +31.5 ps, passes in the sign-off (open on its three pending rows) |
| top hold at FF | +8.05 ps, signed off | +8.3 ps in func and in shift |
| clock slew at tree pins, SS | up to 261.4 ps (kit's 320 ps) | within the constraints' 85 ps in the sign-off; up to 83.7 ps on the flow's extraction (flat timing) |
| top's own cells | 23,173 synthesized, 33,508 routed after the ECO | 23,496 synthesized, 26,473 standard cells routed after the ECO without fill, taps and decaps (`make vt-share-chromite_gw`) |
| top wire length | 348,397 um | 234,680 um |
| top IR drop (own check) | VDD 1.57%, VSS 1.80%, VDDA 0.35% | VDD 1.64%, VSS 1.83%, VDDA 0.28% |
| SLVT share of the top | 15.4% | 21.7% |
| partition | 111.9 x 190.1 um, setup +8.8 ps, hold +5.8 ps, signed off | 106.5 x 199.8 um, setup +22.8 ps, hold +12.7 ps, signed off |

## Release 1.0

Release 1.0 is commit 166c4a5, and it stays buildable from that commit: in a fresh clone,
`git checkout 166c4a5`, link `build/` to an empty folder and run `make signoff` (180 and 227
minutes in the two clean runs recorded in `runs/`, at 8 threads). `make signoff` from a clean checkout of that commit, with an
empty home folder, rebuilt both levels to GDS with the top's ECO, wrote and read back the
hand-off views, and ran the sign-off command on each level and the project's own checks (run
record *Release 1.0*, 180 minutes):

| level or check | result |
|---|---|
| `bus_group` | `SIGNOFF PASS bus_group`: 28 passed |
| `chromite_gw` | `SIGNOFF OPEN chromite_gw`: 26 passed; open: mutants, power, ir |
| `make handoff` | 31 views with their manifest, 31 of 31 read back |
| own checks | all pass but the top's floorplan utilization (49.3%) |

The same command from a clean checkout of commit bdc89a2, which adds the clock-pin slew
measurement of flat timing and changes no layout, gave the same verdicts and figures in 227
minutes (run record *Clean-checkout sign-off of commit bdc89a2*). The commits after it change
only `runs/` and this file. Beside that run, the partition passed the sign-off's release bars
(`signoff run signoff/bus_group.toml --release`: `SIGNOFF PASS bus_group`, 29 passed), and the
three Murphi models of `make model` found no error (same record).

`make signoff` exits with an error while an own check fails, as it did in both runs. The sign-off's
`lock` check is not applicable in a clone without the locked limits beside it, and passes in the
working tree. The partition's figures equal those of its sign-off at commit bc23627, and the
top's those of the working tree's run on the same layout.

In release 1.0 the partition `bus_group` is **signed off**. The chip level `chromite_gw` is
**not signed off**: its run is open on three rows of release 1.0's `signoff/pending`, and every
other check passes, among
them slack at every corner and mode, electrical, clocks, routing, DRC, LVS, gate-level
simulation, equivalence and crossings. What stayed open in release 1.0, with its figure and
reason:

| pending row | figure | why it stays |
|---|---|---|
| `chromite_gw:mutants:all` | 25 of 30 caught over all modules, bar 26 (17 of 20 in control logic) | the five survivors change nothing at the ports in any reachable state (two registers loaded before use, a read lookup whose page cannot be lost, a PCS type compare inside an errored frame, a LIN decode that the segmenter ignores); new runs added over three rounds caught others but none of these |
| `chromite_gw:power:period` | no clock of mode func seen | tool: the check compares no period at the PMA model's clock pins, where core_clk and rx_clk start |
| `chromite_gw:ir` | not measured by the sign-off | tool: stops behind the period item; the own IR check reads VDD 1.57%, VSS 1.80% and VDDA 0.35% against 2% |
| `chromite_gw-utilization` | 49.3% at the floorplan against 56% | four outlines; the die (115,675 um2) meets the outline goal, and the spine keeps 17.28 um for the 419 nets of its busiest cut |
| `chromite_gw-aspect` | 2.64:1 against about 2.5:1 | the spine's height in the utilization row |

Flat timing across both levels passes at SS and FF in both modes, with the PMA's TX setup and
hold and RX capture met at both corners. The top's own scan chains, IR drop, Vt share, VDDA
check and hand-off model check pass.

Closed in release 1.0: the specification and review tables; the RTL and benches at full size, with the reset
tests, the tests of every review finding and of the LIN commander's findings; coverage of both
benches in CI (top 96.9% of lines and 96.7% of branches, partition 92.4% and 90.4%); the
partition signed off; the top's floorplan within its outline goal, its clock tree, routing, ECO
and GDS; the mode exceptions at the partitions' pins with their proof; flat timing; the hand-off
views and their checks (Liberty against flat timing, VDDA as its own net); the own IR check of
every net; release 1.0.

Open in release 1.0: the five pending rows above. The clock trees' internal pins read up to 261.4 ps of slew
at SS (the AXI clock's root buffer behind its `ICGx1` gate, and leaf buffers of core_clk at the
end of long branch nets), within the kit's 320 ps and with every register's clock pin within the
sign-off's 60 ps at TT, but 266 tree pins read more than 60 ps at SS.

The RTL was frozen at commit 32aa574 and frozen again at commit bc23627 after two changes of
closure, the CAN and LIN input registers of the top and the LIN commander's fixes (see *RTL
freeze* in the specification). Later changes are ECOs.

## Targets and measured results

Each figure names the commit whose files made it and the run that printed it (a bench run, or
a record in `runs/` by its title). This table gives releases 1.1 and 1.0, whose layouts this
head no longer builds; release 1.2's figures on this head's layout are in the section *Release
1.2, in progress* above. Rows marked 1.1 give the layout of commit ef218ed, and the
clean-checkout `make signoff` of commit 2ce3101 (run record *Release 1.1*) gave the same ones for
every 1.1 figure of the sign-off and the own checks that it runs; every other figure
is release 1.0's and rests on its layout. Release 1.0's top
layout is that of commit 3cd8f19 (floorplan,
placement, tree and first routing those of commit 57a3cd3, with the grid of e316dcb and the ECO
of 3cd8f19). The clean-checkout runs of release 1.0 (commit 166c4a5) and of commit bdc89a2
rebuilt that layout with the same netlists and views and gave the same figures, which are the
ones below unless a row names another run.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.241 ns | 1.1: partition +22.8 ps signed off; top +31.5 ps (the top open on its pending rows); flat +22.8 ps. 1.0: partition +8.8 ps signed off; top +17.2 ps; flat +8.9 ps | 1.1: 14892d5, *bus_group reshaped for release 1.1*; top: layout of ef218ed, *The top's core tree in three parts* (sixth run), flat: `make flat-timing` on that layout; 1.0: bc23627, *bus_group on the RTL frozen again*; 166c4a5, *Release 1.0*; flat: `make flat-timing` in that run |
| hold at FF | positive | 1.1: partition +12.7 ps signed off; top +8.3 ps in func; flat +8.1 ps. 1.0: partition +5.8 ps signed off; top +8.05 ps; flat +5.8 ps | same runs |
| hold at SS | positive | 1.1: top +13.85 ps; flat +13.8 ps. 1.0: top +8.4 ps; flat +8.4 ps | same runs |
| hold in shift | positive | 1.1: top +13.85 ps at SS, +8.3 ps at FF; flat +13.8 ps at SS, +8.8 ps at FF. 1.0: top +8.4 ps at SS, +8.05 ps at FF; flat +30.5 ps at SS, +5.8 ps at FF | same runs |
| port skew of core_clk, clock pin slew | 62.05 ps, 60 ps | 1.1: 27.6 ps at SS, 23.2 ps at TT, 30.4 ps at FF; 48.7 ps at TT. 1.0: 45.7 ps at SS, 39.2 ps at TT | 1.1: layout of ef218ed, *The top's core tree in three parts* (sixth run); 1.0: 166c4a5, *Release 1.0* |
| clock slew at every tree pin, flat | 1.1: within the constraints' 85 ps clock path limit; 1.0: within the kit's 320 ps | 1.1: 83.7 ps at SS, 76.9 ps at FF, at the AXI clock gate's CLK; registers' and macros' clock pins 58.7 and 49.3 ps; the sign-off's electrical check holds every clock pin within 85 ps. 1.0: 261.4 ps at SS, 234.8 ps at FF | 1.1: `make flat-timing` on the layout of ef218ed, *The top's core tree in three parts*; 1.0: bdc89a2, `make flat-timing` in *Clean-checkout sign-off of commit bdc89a2* |
| fragments taken off the down-links (`bench_uplink_rx_pct`) | at least 100% | 100% | bc23627, top bench run `workload` |
| EOF to PMA latency (`bench_eof_to_pma_cycles`) | at most 20 cycles | 1.1: 18, and 16 to 19 over every gearbox phase. 1.0: 17 | 1.1: f80864c, top bench runs `workload` and `gearbox_pause`; 1.0: bc23627 |
| fragment rate (`bench_fragment_cycles`) | at most 2 cycles | 2 | 1.1: *bus_group reshaped for release 1.1*; 1.0: bc23627 |
| utilization, partition | 56% | 1.1: 56.0% at the floorplan (56.4% in `make check-floorplan-bus_group`) | 14892d5, *bus_group reshaped for release 1.1* |
| utilization, top's own | 56% | 1.1: 56.5% at the floorplan, 56.3% after placement, die 112,061 um2 within the 115,700 um2 goal. 1.0: 49.3% | 1.1: 14892d5, *The top on the release 1.1 outline*, `make check-floorplan-chromite_gw`; 1.0: 166c4a5, *Release 1.0* |
| outline | about 2.5:1 | 1.1: 2.51:1 (530.1 x 211.4 um). 1.0: 2.64:1 (552.1 x 209.5 um) | 1.1: same run; 1.0: 57a3cd3, *The top at the 56% outline* |
| channels between partitions | at most 10 um | 1.1: 1.08 um. 1.0: 1.3 um | same checks |
| SLVT share | at most 35% of cells | 1.1: partition 17.9%, top 21.7% of 26,473 cells routed. 1.0: partition 17.9%, top 15.4% routed | 1.1: `make vt-share-bus_group` on the reshaped partition, `make vt-share-chromite_gw` on the layout of ef218ed; 1.0: 166c4a5, *Release 1.0* |
| static IR drop, partition | 1% of VDD | 1.1: 0.58%. 1.0: 0.57% VDD, 0.58% VSS | 1.1: *bus_group reshaped for release 1.1*; 1.0: bc23627, *bus_group on the RTL frozen again* |
| static IR drop, top | 2% of VDD, 2% of VDDA | **not measured by the sign-off** (its power check sees no clock at the PMA model, a tool row); the project's own check reads 1.1: VDD 1.64%, VSS 1.83%, VDDA 0.28%. 1.0: VDD 1.57%, VSS 1.80%, VDDA 0.35% | 1.1: `make ir-chromite_gw` on the layout of ef218ed; 1.0: 166c4a5, *Release 1.0*, `make ir-chromite_gw` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition signals M2 to M6, supply pins M6; top signals M2 to M7, supply straps to M9 | the sign-off routing check passes at both levels |
| router markers and overflow | none | 1.1: partition 0 markers, 0 overflow; top 0 global-route overflows and 0 violations after detailed routing. 1.0: top 23 global-route overflows left to the detailed router, 0 markers after its route and after the ECO's route | 1.1: *bus_group reshaped for release 1.1*, *The top on the release 1.1 outline*; 1.0: *Release 1.0* |
| cells, partition | 24,000 first estimate | 56,708 synthesized at `WINDOWS` = 8; 1.1: 59,556 routed; 1.0: 59,795 routed | 1.1: *bus_group reshaped for release 1.1*; 1.0: bc23627, *bus_group on the RTL frozen again* |
| cells, top's own | 12,000 first estimate | 1.1: 23,496 synthesized, 32,378 at global route. 1.0: 23,173 synthesized, 33,508 routed after the ECO | 1.1: *The top on the release 1.1 outline*; 1.0: 166c4a5, *Release 1.0* |
| coverage (lines, branches) | 90% each | 1.1: top 97.07%, 96.81% (RTL of f80864c); partition 92.4%, 90.4%. 1.0: top 96.9%, 96.7% | 1.1: `--only coverage` on f80864c, *bus_group reshaped for release 1.1*; 1.0: 166c4a5, *Release 1.0* |
| PMA TX setup and hold, RX capture, flat | met at both corners | 1.1: SS +164.9, +711.3, +892.9, +31.7 ps; FF +575.0, +387.0, +973.3, +23.8 ps. 1.0: SS +275.3, +648.1, +837.9, +71.0 ps; FF +578.6, +400.0, +937.5, +43.9 ps | 1.1: `make flat-timing` on the layout of ef218ed; 1.0: 166c4a5, `make flat-timing` in *Release 1.0* |
| scan shift through every chain | passes | 1.1: partition 4 chains, 8,250 flops; top 20 chains, 36,823 flops. 1.0: 20 chains, 36,749 flops | 1.1: `make scan-shift-bus_group` on the reshaped partition, `make scan-shift-chromite_gw` on the layout of ef218ed; 1.0: 166c4a5, `make scan-shift-chromite_gw` in *Release 1.0* |
| mutants (26 of 30, 14 of 20) | bars of the sign-off command | 1.1: partition both met; top **25 of 30** (open) and 17 of 20, the same five survivors. 1.0: the same | 1.1: *bus_group reshaped for release 1.1*, `--only mutants` on f80864c; 1.0: 166c4a5, *Release 1.0* |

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
| `make power-bus_group`, `make power-chromite_gw` | each level's power at TT by group, unit and Vt, at the workload and at light traffic |
| `make register-banks-bus_group`, `make register-banks-chromite_gw` | each register bank's width and share of loading cycles on the workload |
| `make port-trace-bus_group`, `make port-trace-chromite_gw` | every bench run's port values compared cycle by cycle against a reference commit |
| `make spine-cuts-chromite_gw` | the nets across the top's spine at each partition, by function, on the placed top |
| `make eco-chromite_gw` | the ECO of the routed top, which writes its routed database back as `5_route.odb` ahead of the GDS |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC, the PMA's views and the partition's budgets of both levels in `build/handoff/`, with a manifest and a read-back |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off; only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with docutils, and `rumur` from Debian's packages for `make model`.
