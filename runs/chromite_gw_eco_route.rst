The top with its ECO in the GDS path
====================================

Rebuilt levels
--------------

``make signoff`` on a clean checkout of commit cfa2569 rebuilt both levels.
The partition signed off again, but the top read setup -124.6 ps at SS where
the recorded run had -32.8 ps, so the record check failed. The build that the
recorded top came from had never run the partition's clock tree stage again
after ``-no_insertion_delay`` joined the tree builder's arguments in the
common pre-CTS script, so its partition views, and the top balanced to them,
were not what the committed scripts make. The two tree logs differ in that
argument and in the hold repair that follows::

   < clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay ...
   > clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none ...
   < [INFO RSZ-0046] Found 3523 endpoints with hold violations.
   > [INFO RSZ-0046] Found 3528 endpoints with hold violations.

Both levels of the clean rebuild became the working build. Every stage then
reported ``inputs unchanged`` against the committed files. The partition's
floorplan and placement databases of the two builds were identical, byte for
byte. Its whole sign-off on this build (``signoff run signoff/bus_group.toml
-j 4 --record``) gave ``SIGNOFF PASS bus_group`` with 28 checks, setup +31.0
ps at SS and hold +10.1 ps at FF.

Grid
----

The top's M8 straps went from a 21.6 um to a 10.8 um pitch of each net, and
the top was built again from its floorplan (routing stage 16.6 minutes, 0
router markers). The bump sites changed without a change to the layout. VSS now sits
half a pitch off VDD in both directions, where the two rails' bumps had been
4.5 um apart. Each bump feeds its strap along 9.6 um, the length of its pad,
where it had fed a 1.6 um square.

ECO
---

The ECO of the trials routed its changes clean once its cell count came down
and its hold sessions saw the divided clock:

* A hold margin of 26 ps at FF took 4,201 hold buffers, most of them for scan
  inputs that stood 16 to 26 ps above the flow's margin. With the flow's own
  16 ps and the kit's hold buffers allowed, 497 buffers served.
* The shift session had read the AXI inputs with positive hold. The kit's
  clock gate passes its clock only ``when (ENA) + (!ENA * SE)``, and with
  ``scan_en`` and ``scan_mode`` held by case analysis the timer took no edge
  through the divider's gate. The shift sessions now read the sequential
  Liberty without that term. The shift step at FF then found -109.9 ps and
  put in 364 hold buffers.
* A changed net kept its old wire, whose extraction made slews of 420 ps
  appear at buffers that repair had just put in. The wires of changed nets
  are now taken off at the end of each step.
* Repair of slew and capacitance reads no extracted wire, so before it left
  59 of 89 slew misses. It now runs on wires estimated from the placement,
  at M2's resistance and capacitance, after the setup repair, since setup on
  those estimates read 140 ps better than on the extracted wires. Twelve
  input buffers of the west pins, which the placer had put in the spine up
  to 150 um from their pins, moved beside their pins as BUFx4.

The step figures, at the ECO's own corner, on parasitics extracted from the
database (a changed net counts with its pin loads until the route step):

=================================== ============ =========== =====
step                                setup (ps)   hold (ps)   slew
=================================== ============ =========== =====
before, SS                          -124.6       -32.0       89
clock buffers and setup repair, SS  +30.1        -32.0       89
slew repair on estimates, SS        -7.4         +10.7       8
hold at FF, 497 buffers             +207.8       +16.0       1
hold at SS, 15 buffers              +18.0        +16.1       2
shift hold at FF, 364 buffers       +860.5       +16.0       0
shift hold at SS, none              +679.8       +17.9       1
routed again, 0 markers, SS         -24.2        +17.8       47
22 Vt swaps, SS                     +17.6        +17.8       27
=================================== ============ =========== =====

The ECO stage took 21.6 minutes, 11 of them in detailed routing. The first
run of these scripts stopped after routing, in the Vt swaps, on a slew
violator at a port, which has no driving cell; the swaps became a step of
their own.

Sign-off
--------

The top of commit 4e70236 was judged whole by ``signoff run
signoff/chromite_gw.toml -j 8 --record`` (about 40 minutes), and the
project's own checks ran on the same layout (``make own-checks``).

============ =====================================================================
result       checks
============ =====================================================================
pass         lock, design, bench, coverage, size, structure, equiv, crossings,
             placement, macros, grid, routing, corners, parasitics, clocks,
             constrained, sdc, exceptions, gatesim, lvs, rtl, drc, levels, goals
open         slack, electrical, mutants (25 of 30, bar 26), power (period) and
             ir (stopped by the power item), each on its pending row
n/a          frozen, rebuilt, antenna, faults, record (its figures were written
             to ``runs/signoff.csv``)
============ =====================================================================

Verdict: ``SIGNOFF OPEN chromite_gw (not signed off): 24 passed; open:
mutants, power, ir, slack, electrical``.

::

   open setup/func/SS: -0.015747 ns, can_rx[0] to u_group0/can_rx[0];
        2 of 8248 endpoints miss
   open hold/shift/SS: -0.032274 ns, scan_in[0] to
        u_axi_regs/counter[0][23]/SI; 1 of 8216 endpoints miss
   open hold/shift/FF: -0.030264 ns, scan_in[5] to u_group0/scan_in[1];
        11 of 8216 endpoints miss
   open slew/func/SS: 27 pins over; worst u_ingress_buffer/_4415_/A2
        0.444 ns (at most 0.32)

================================ ====================== ======================
figure                           second sign-off run    this run
================================ ====================== ======================
setup, SS                        -32.8 ps               -15.7 ps
hold in func, FF                 -55.5 ps               +0.6 ps
hold in shift, SS                -453.3 ps              -32.3 ps
slew misses, SS                  129 pins               27 pins
port skew, clock-pin slew        fail                   pass
router markers, DRC, LVS         0, pass, pass          0, pass, pass
standard cells                   30,258                 32,054 (SLVT 15.5%)
cell area                        3,860 um2              4,045 um2
================================ ====================== ======================

The own checks on this layout: scan shift PASS for both levels (20 chains and
36,733 flops in the top), Vt share PASS, ``shift_capture`` PASS, floorplan
check FAIL on the top's utilization (47.0% at the floorplan, listed), flat
timing FAIL (SS setup -58.1 ps on the CAN pins' paths to the partitions'
synchronizers, hold met in both modes, PMA pins met), IR drop FAIL on VSS
(VDD 1.85%, VSS 3.57% at the PMA, VDDA 1.21%).

Open
----

The remaining setup misses are the CAN pins that go straight to a
partition. At FF the partition's view asks for more delay at those pins
than the top's budget gives (``u_group3/can_rx[1]`` read -74.7 ps of hold
before the ECO), and the hold buffers that the ECO put there, three HB4xp67
on ``can_rx[0]``, take 340 ps at SS, which uses up the setup window. The shift hold misses and
the slew misses came out of the ECO's full reroute: its own sessions read
the port budgets against registers chosen before the parasitics were
annotated, and its slew repair works on estimated wires, which these two
nets, routed around the SRAMs, exceeded twofold. A later reading of the
shift constraints after the parasitics gave -32.3 ps for scan_in[0] in the
ECO's own SS session, equal to the sign-off's.

Trial: constraints read after the parasitics
--------------------------------------------

A copy of the ECO read each session's constraints after the extracted
parasitics, and the parasitics once more after them. The reading then
matched the sign-off's: on the routed layout of this run its shift session
gave -32.3 ps at SS for ``scan_in[0]``, and its functional session -15.8 ps
of setup. The whole ECO on that reading did not land:

=================================== ============ =========== =====
step (SS unless named)              setup (ps)   hold (ps)   slew
=================================== ============ =========== =====
shift hold at FF, 523 buffers       +860.5       +16.0       0
shift hold at SS, 13 buffers        +679.8       +16.1       1
routed, 0 markers                   -189.1       +19.0       36
225 Vt swaps                        -71.1        +19.0       25
second round routed, Vt swaps       -121.4       +7.1        2
=================================== ============ =========== =====

The worst endpoints were the partitions' ``can_rx`` and ``scan_in`` pins
(-121.4 ps at ``u_group1/scan_in[0]``). The shift session gave these pins the
hold delay that their budget asks for at FF, and the functional mode's setup
at SS, which that session does not see, then missed. Both modes must be
judged together before the reading can land.

Trial: a second round after the route
-------------------------------------

A copy of the ECO, with the constraints read as in this run, added a second
round after the Vt swaps. Each net over the slew limit on its routed wire had
its loads split in two halves by position, each behind a BUFx4 (a BUFx8
beyond 16 loads) at its centre; hold was repaired again at FF and SS in both
modes on the routed wires, and the top was routed and swapped again. Its
first round gave exactly this run's database, through ``make`` in another
folder. ``signoff run ... --only slack,clocks,electrical,routing`` on the
result:

====================== ======================== ========================
item                   this run                 second round
====================== ======================== ========================
setup, SS              -15.7 ps, 2 endpoints    -19.9 ps, 3 endpoints
hold in func           met                      -8.6 ps at SS (4), -0.5
                                                ps at TT (1)
hold in shift          -32.3 / -14.7 / -30.3 ps -21.4 / -11.5 / -19.3 ps
slew, SS / TT / FF     27 / 39 / 53 pins        1 / 0 / 0 pins (338 ps)
routing, clocks        pass                     pass
====================== ======================== ========================

The split took 4 buffers on 2 nets and the second hold pass 112. The second
full reroute moved hold by some 30 ps elsewhere, so the round traded the
slew misses for new hold misses, and it did not land. Keeping the unchanged
nets' wires through an incremental route would avoid that trade.
