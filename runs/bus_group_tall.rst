Taller bus_group and its sign-off
=================================

The partition was rebuilt from the fixed RTL with a core height of 187.9 um
in place of 162.0 um, so that the top's row of four partitions is shorter
and the top can reach its utilization and aspect targets (see *Third
floorplan of chromite_gw* for the projection). The width follows from the
synthesized area at 56%, as before. The hold margin of the flow went from 8
to 16 ps, since flat timing reads hold inside a partition a few picoseconds
worse than the partition alone. Each corner's timing view now carries clock
tree path arcs for the top's tree.

=========================== ================= =================
item                        routed bus_group  taller bus_group
=========================== ================= =================
die (um)                    129.8 x 164.2     112.5 x 190.1
cells synthesized           55,985            57,346
cells routed                56,854            60,219
cell area routed (um2)      7,826             8,096
SLVT share                  17.5%             18.6%
setup at SS (ps)            +22.5             +27.1
hold at FF (ps)             +2.7              +9.4
IR drop, VDD                0.55%             0.60%
overflow, router markers    0, 0              0, 0
=========================== ================= =================

The first build of the taller partition (same files, without the route
margins below) gave +36.2 ps of setup and +7.4 ps of hold, and a whole run of
the sign-off command (``signoff run signoff/bus_group.toml -j 6``) failed
three checks::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 28 pins over; worst u_classifier/_05560_/A1
         0.3406 ns (at most 0.32), u_classifier/_06140_/A1 0.3321 ns
   FAIL  gatesim      16 of 17 items passed
         fail pending/final/test=buses: nothing fails under the pending row
   FAIL  record       runs/signoff.csv has no row for bus_group

The gate-level run ``buses`` now passes, so its pending row was removed. The
slew misses sit on 13 long nets of the classifier and the segmenter, whose
routed wires came out longer than their global routes. The flow repaired
slew after global routing against the kit's limit itself.

An ECO on the routed database was tried first: extraction, ``repair_design``
with a 15% margin (17 buffers on 13 nets), detailed placement of the new
cells only, the wires of the touched nets destroyed, then incremental global
routing and detailed routing. Both attempts ended in the detailed router
with connectivity breaks on hundreds of untouched nets and a segmentation
fault, so the ECO script was not kept. The repair after global routing now
works to a 15% margin on slew and capacitance (``flow/common/route_margins.mk``).
It inserted 17 buffers on 11 nets, and the rebuilt partition passes the
electrical check.

Sign-off
--------

``signoff run signoff/bus_group.toml -j 6 --record`` on this build:

::

   figures: synth_cells=57346 die_area_um2=21391 core_area_um2=20742
   cell_area_um2=8096.3 power_mw=38.406 period_ns=1.241
   setup_slack_ns=0.027051 hold_slack_ns=0.009412 timed_endpoints=33942
   SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every check passed, drc, lvs, equivalence, gate-level simulation from every
start, coverage (92.1% of lines, 90.1% of branches), mutants, IR drop (0.60%
of VDD, 0.55% of VSS, against the partition's 1%) and the electrical check
among them. The record check wrote the run's figures to ``runs/signoff.csv``
for later runs to be held to. Antennas are not applicable (the kit has no
rules), nor are frozen views, rebuilt views, levels and faults, which this
configuration does not use. The layout picture is ``runs/bus_group_route.png``.

The hold slack of 9.4 ps is the partition alone. Flat timing across both
levels reads hold inside a partition against the top's clock tree and is
the check of record for the boundary.
