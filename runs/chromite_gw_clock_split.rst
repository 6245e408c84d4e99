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

Routed, first try
-----------------

Global routing of that tree ended with no overflow (278,557 um of wire) and detailed routing with
no violation. On extracted wires before the ECO the top read +69.6 ps of setup at SS (-123.4 ps
on the single tree). After the ECO, ``signoff run signoff/chromite_gw.toml --only
slack,clocks,electrical`` read::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        37 of 42 items passed
           fail hold/func/FF: -0.036453 ns, u_tunnel_decap/required_bytes[7]$_DFFE_PP_/QN to u_tunnel_encap/out_data[24]$_DFFE_PP_/SI
           fail hold/shift/FF: -0.073952 ns, can_rx[5] to u_can_rx_register/sampled[5]$_SDFF_PN1_/D; 90 of 8172 endpoints miss
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.067485 ns (at most 0.06205), u_lin_rx_register/sampled[3]$_SDFF_PN1_/CLK at 0.7502, mean 0.6827

Setup passed at every corner (+10.9 ps) and the 85 ps clock path limit held. A dump of the
arrivals on the final SPEF against the tree stage's estimates gave the cause of the rest: the
spine's registers came 74 ps later than estimated, the partitions' clock pins 61 to 77 ps later,
and the east registers 8 ps earlier. The trunks are long wires, routed slower than the
estimate, while the east tree is mostly cells. The ECO's clock step had also sized and split
the trunk nets whose routed slew read up to 106.5 ps, so those nets had no wire during the hold
steps, the spine's clock looked early there, and hold missed after the route step.

Commit 1bfd710 puts the trunks' repeaters 80 um apart, has the ECO's clock step set the delay
chains again on the extracted wires before it lines up the port registers, and lets it repair
clock slew only at the limit itself (84 ps). The ECO's own readings on the second run::

   before the clock step, slow: setup 13.5 ps, hold 20.3 ps
   clock slew round 1: worst 99.1 ps, 2 nets over 84 ps, 2 drivers sized up, 0 buffers added
   slow: partitions' registers 721.8 ps, east registers 651.4 ps, spine registers 717.1 ps
   east: 4 delay buffers added, 26 in its chain, at 717.7 ps against 721.8 ps
   28 port registers from 701.2 to 736.8 ps, registers' mean 716.7 ps
   after routing, slow: setup -32.7 ps, hold 32.4 ps
   after the threshold voltage swaps, slow: setup 5.4 ps, hold 32.4 ps
   after the twin step, fast: setup 252.7 ps, hold 10.8 ps
   after the shift_twin step, fast: setup 915.8 ps, hold -6.8 ps

The sign-off's timing checks then passed clocks and electrical and missed two slack items::

   fail setup/func/SS: -0.025187 ns, u_egress_buffer/in_ready$_SDFF_PN0_/QN to u_up_slice1/g_skid.skid_data[16]$_DFFE_PP_/D; 14 of 8428 endpoints miss
   fail hold/shift/FF: -0.006841 ns, can_rx[5] to u_can_rx_register/sampled[5]$_SDFF_PN1_/D; 2 of 8172 endpoints miss

The ECO's last figure at SS was +5.4 ps and the sign-off's own extraction read 30.6 ps less. The
failing paths run from the east tree to the spine's registers, whose clock paths part at the mux,
so the 5% derates act on some 700 ps of clock on each side. The Vt swaps now keep 35 ps of setup
and the slower twins 30 ps, and the CAN and LIN input registers take 38 ps of hold uncertainty in
the ECO's sessions, since can_rx[5]'s path lost 30 ps between the hold step and the sign-off.

Third run and sign-off
----------------------

The ECO of commit 1bfd710 on the same tree and routing read::

   after routing, slow: setup -71.3 ps, hold 31.6 ps, 0 slew, 0 capacitance misses
   186 threshold voltage swaps, 0 taken back for hold
   after the threshold voltage swaps, slow: setup 40.6 ps, hold 31.6 ps
   after the twin step, fast: setup 266.8 ps, hold 0.5 ps
   after the shift_twin step, fast: setup 915.8 ps, hold -6.4 ps
   17 of 179 slower twins taken back for setup
   after the twin_check step, slow: setup 30.3 ps, hold 31.6 ps

``signoff run signoff/chromite_gw.toml -j 8 --record`` on that layout (65 minutes, beside the
own checks and a CI run) gave::

   OPEN  slack        40 of 42 items passed
           fail setup/func/SS: -0.006695 ns (at least 0), can_rx[10] to u_can_rx_register/sampled[10]$_SDFF_PN1_/D; 9 of 8428 endpoints miss, by 0.03736 ns in all
           fail hold/shift/FF: -0.003099 ns (at least 0), scan_in[0] to u_clk_rst/reset_stage2[0]$_SDFF_PN0_/SI; 1 of 8172 endpoints miss, by 0.003099 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail bus_group: no run of its own has judged this GDS
   figures: synth_cells=23496 die_area_um2=1.1206e+05 cell_area_um2=3688 wire_length_um=2.3536e+05 setup_slack_ns=-0.006695 hold_slack_ns=-0.003099
   SIGNOFF FAIL chromite_gw (not signed off): 24 passed; failed: levels; open: mutants, power, ir, slack

The partition's own sign-off run (*bus_group reshaped for release 1.1*) had been written outside
``build/signoff/``. With that run of the same partition GDS (SHA-256 d0872b0e...) put under
``build/signoff/bus_group``, ``signoff run signoff/chromite_gw.toml --only levels`` passes, so the
top stands open on its pending rows alone. The figures went to ``runs/signoff.csv``.

The two slack items stand in ``signoff/pending``. The setup misses all start at CAN and LIN
pins. The 38 ps of hold uncertainty on their 24 input registers made the hold steps put buffers
on those paths, and the setup that this cost shows only in the sign-off's extraction, since the
ECO read +30.3 ps. The shift hold miss at ``scan_in[0]`` is what the route step's new wiring
left after the slower twins. Flat timing (``make flat-timing``) reads the setup class at -12.5 ps
and holds one spine trunk repeater's input to 96.1 ps of clock slew at SS and 93.3 ps at FF on
the flow's extraction, where the sign-off's electrical check passes every clock pin, and both
stand in the pending list as the project's own row. Every other own check passes (IR drop VDD
1.64%, VSS 1.83%, VDDA 0.28%).

=========================================  ==============  ================  ===============
figure                                     one tree        first routed try  this run
=========================================  ==============  ================  ===============
core tree spread at SS, tree stage (ps)    388             50.0              48.4
hold buffers, tree and hold stages         2,776           1,787             1,786
setup at SS before the ECO, extracted      -123.4          +69.6             +13.5
port skew of core_clk at SS (ps)           611 to 1,018    67.5              23.9
sign-off setup at SS (ps)                  not run         +10.9             -6.7
sign-off hold at FF (ps)                   not run         -74.0 (shift)     -3.1 (shift)
=========================================  ==============  ================  ===============

The one-tree column is *The top on the release 1.1 outline*; its port-register range is the
ECO's reading on the routed wires, with a mean of 798 ps. Not run on this layout: ``make signoff``
from a clean checkout.

Fourth run: the ECO's own view made equal to the sign-off's
-----------------------------------------------------------

The third run's misses were read again on its layout. The ECO's view and the sign-off's differed
by 37 ps on the CAN and LIN input paths for one reason: ``set_clock_uncertainty -hold 38`` on a
clock pin replaces the clock's uncertainty there for setup as well, which then counts as 0.
Loaded in one session with the sign-off's SPEF and the func constraints, ``can_rx[10]``'s path
read -6.7 ps, and +30.3 ps once that command was given. The 474 registers behind the partitions'
outputs had the same 37 ps of setup missing in every ECO session. Two further causes were found:

- A net that an ECO step changes has no wire until the route step. With the spine trunk's net
  into ``core_clock_spine_wire_2`` left without its wire, the next repeater's input read 49 ps
  early at SS on pin loads alone, so the hold steps saw the registers below a changed clock net
  early; ``scan_in[0]``'s capture hangs below a leaf that the clock step had split.
- That trunk net routed 101 um (97 um apart by placement, 64.6 um of it on M4 along the north
  edge) and read 96.1 ps at the repeater's input behind a BUFx24 at 17.6 ps. A larger driver
  cannot shorten that wire.

Commit fe7ca0e gives each pin with a hold uncertainty the constraints' 37 ps for setup, gives
each net without a wire a pi model and Elmore delays from its pins' placement (the same net then
read 22 ps early), levels the chains before the slew repair, and splits a clock net whose driver
switches in under half the bar. The ECO read::

   spine: 0 delay buffers added, 11 in its chain, at 712.5 ps against 721.8 ps
   clock slew round 1: worst 99.1 ps, 2 nets over 84 ps, 1 drivers sized up, 1 buffers added
   hold: 614 instances new, moved or resized, 1220 nets changed     (920 in the third run)
   after routing, slow: setup -162.9 ps, hold 13.3 ps
   306 threshold voltage swaps, 0 taken back for hold
   after the threshold voltage swaps, slow: setup 7.2 ps, hold 13.3 ps
   after the shift_twin step, fast: setup 915.9 ps, hold 8.1 ps
   0 of 15 slower twins taken back for setup
   after the twin_check step, slow: setup 7.1 ps, hold 13.3 ps

The twin step's session at FF printed a setup of -904.9 ps after its six swaps. A fresh session
on the same database read +267.7 ps at FF in func, as the sign-off did, so that figure is
the session's own and not the layout's.

``signoff run signoff/chromite_gw.toml -j 8 --record`` on that layout (67 minutes, beside the own
checks and the hand-off) gave::

   PASS  slack        42 of 42 items passed
   OPEN  ir           0 of 1 items passed      (the tool row, as in release 1.0)
   OPEN  power        2 of 3 items passed      (the tool row, as in release 1.0)
   OPEN  mutants      1 of 2 items passed      (25 of 30, the same five survivors)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: synth_cells=23496 die_area_um2=1.1206e+05 cell_area_um2=3658.9 wire_length_um=2.3436e+05 setup_slack_ns=0.007145 hold_slack_ns=0.009928
   SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: mutants, power, ir

A first start of that run stopped on the slack item, whose pending rows no longer matched a
miss, and the two rows left ``signoff/pending``. The ECO's last reading at SS (+7.1 ps) equals
the sign-off's (+7.145 ps). Every own check passed but flat timing, which met setup (+7.9 ps at
SS) and hold (+2.3 ps at FF in func) and held two tree pins over 85 ps at SS: the AXI clock
gate's CLK at 91.8 ps and ``scan_clk_trunk_1/A`` at 101.1 ps. Read again on the database before
the ECO, the gate's net had 78.1 ps, and 81.6 ps once a driver below it was sized in the same
round; the scan clock's trunk starts 58 um from its pin, which the port's driving cell (BUFx2,
RVT) drives at 97.8 ps, and the slew repair walks only nets with a cell as driver.

Fifth and sixth runs: the last two tree pins
--------------------------------------------

A fifth run, on the files of commit ef218ed less the scan inputs' hold uncertainty, repaired the
clock slew at a bar of 75 ps in three rounds and put a BUFx8 beside the scan clock's pin::

   clock slew round 1: worst 99.1 ps, 4 nets over 75 ps, 3 drivers sized up, 1 buffers added
   clock slew round 1: worst 81.3 ps, 1 nets over 75 ps, 1 drivers sized up, 0 buffers added
   clock slew round 1: worst 75.8 ps, 1 nets over 75 ps, 0 drivers sized up, 2 buffers added
   scan_clk: 97.8 ps at its loads, a BUFx8 beside its pin

Flat timing then passed (clock slew 82.1 ps at SS, 74.3 ps at FF at the worst tree pin), and the
sign-off's timing items (``--only slack,clocks,electrical``) passed but one endpoint: hold in
shift at FF, -0.3 ps, ``scan_in[0]`` to ``u_clk_rst/reset_stage2[0]/SI``, which had read +16 ps
after its hold step and whose four hold buffers were RVT already. Swapping the capture register
to its RVT twin, read in a session with the sign-off's SPEF, gained 0.24 ps. Commit ef218ed gives
the four registers behind ``scan_in[0]`` to ``scan_in[3]`` 38 ps of hold uncertainty in the
shift sessions; in func their paths had 65.9 to 269.7 ps of setup at SS. The sixth run, on that
commit, put one more hold buffer on that path and read::

   4 registers behind the scan inputs take 38 ps of hold uncertainty
   shift_hold: 335 instances new, moved or resized, 650 nets changed   (334 in the fifth run)
   after routing, slow: setup -98.0 ps, hold 13.8 ps
   255 threshold voltage swaps, 0 taken back for hold
   after the threshold voltage swaps, slow: setup 40.0 ps, hold 13.8 ps
   after the shift_twin step, fast: setup 915.9 ps, hold -3.1 ps   (with the ECO's added uncertainties)
   24 of 113 slower twins taken back for setup
   after the twin_check step, slow: setup 31.5 ps, hold 13.8 ps

The sign-off's timing items on that layout passed: setup +31.5 ps at SS, hold +8.3 ps at FF in
both modes, +13.85 ps at SS. Flat timing (``make flat-timing``) passed at both corners in both
modes: setup +22.8 ps at SS, hold +8.1 ps at FF, clock slew 83.7 ps at SS and 76.9 ps at FF at
the worst tree pin, and the PMA's TX and RX timing met.

``signoff run signoff/chromite_gw.toml -j 8 --record`` on the layout of commit ef218ed (71
minutes, beside the hand-off and the own checks) gave::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  ir           0 of 1 items passed      (the tool row, as in release 1.0)
   OPEN  power        2 of 3 items passed      (the tool row, as in release 1.0)
   OPEN  mutants      1 of 2 items passed      (25 of 30, the same five survivors)
   PASS  drc          3 of 3 items passed
   figures: synth_cells=23496 die_area_um2=1.1206e+05 cell_area_um2=3651 wire_length_um=2.3468e+05 setup_slack_ns=0.031472 hold_slack_ns=0.008284
   SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: mutants, power, ir

Port skew of core_clk was 27.6 ps at SS, 23.2 ps at TT and 30.4 ps at FF against 62.05 ps, and
the worst register clock pin read 48.7 ps at TT against 60 ps. ``make handoff`` read back 31 of
31 views, and every own check passed (``make own-checks``): flat timing as above, IR drop VDD
1.64%, VSS 1.83% and VDDA 0.28%, scan shift through 20 chains of 36,823 flops, SLVT 21.7% of
26,473 cells, VDDA its own net, the model check within 0.0 ps. The figures went to
``runs/signoff.csv``, and ``runs/chromite_gw_release_1_1_eco.png`` shows this layout. Not run on
it: ``make signoff`` from a clean checkout.

=========================================  ================  ===============  ===============
figure                                     third run         fourth run       sixth run
=========================================  ================  ===============  ===============
ECO's last setup at SS (ps)                +30.3             +7.1             +31.5
sign-off setup at SS (ps)                  -6.7              +7.1             +31.5
sign-off hold at FF (ps)                   -3.1 (shift)      +9.9             +8.3
flat timing setup at SS (ps)               -12.5             +7.9             +22.8
flat timing worst tree pin at SS (ps)      96.1              101.1 (shift)    83.7
port skew of core_clk at SS (ps)           23.9              27.7             27.6
standard cells' area (um2)                 3,688             3,659            3,651
=========================================  ================  ===============  ===============
