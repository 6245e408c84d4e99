Release 1.0
===========

Release 1.0 is commit 166c4a5, the ECO of commit 3cd8f19 with the pending list as it stands
after flat timing passed. It was built once by ``make signoff`` from a clean clone of that
commit, with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on 15 cores with the flow and the sign-off at 8 threads. The run started at
19:52:40 UTC and ended at 22:52:41 UTC, 180 minutes of wall time. ``make signoff`` exited
with an error, as it must while an own check fails (see Own checks).

.. image:: chromite_gw_route.png
   :alt: the routed top of commit 3cd8f19

Flow
----

Every stage ran from nothing. The stage times of the clone's flow (``stage_times.txt``):

==============  ===========  =============
stage           bus_group    chromite_gw
==============  ===========  =============
synthesis       164 s        56 s
floorplan       74 s         62 s
placement       350 s        148 s
clock tree      237 s        359 s
routing         1,317 s      922 s
ECO             n/a          1,233 s
GDS             213 s        165 s
views           115 s        n/a
==============  ===========  =============

The clone's hand-off netlists of both levels and the top's functional Liberty at SS are byte for
byte those that ``make handoff`` wrote from the working tree's build of the same layout (commit
6cad1d5, whose flow files equal 166c4a5's), so the build repeats exactly at 8 threads.

Hand-off
--------

::

   manifest: 31 files at 166c4a5
   readback: 31 of 31 views read, see build/handoff/readback.txt

Sign-off
--------

::

   SIGNOFF PASS bus_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: mutants, power, ir; not applicable: lock, frozen, antenna, rebuilt, faults

The check ``lock`` is not applicable in the clone, since no locked copy of the limits lies
beside it. In the working tree, where it does, ``lock`` passes at both levels. The top's three open checks
are rows of ``signoff/pending``::

   fail period: no clock of the mode func runs in the workload test=workload [open: tool: ...]
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

and the IR check stops behind the period item. The check ``record`` passed at both levels, with
15 and 16 figures within 2% of ``runs/signoff.csv`` as commit 166c4a5 holds it (the top's row
still from the layout of commit ed09295). The clone's figures equal those of the working tree's
sign-off of the same layout, which ``runs/signoff.csv`` holds since commit 6cad1d5:

=============================  =============  =============
figure                         bus_group      chromite_gw
=============================  =============  =============
setup at SS                    +8.8 ps        +17.2 ps
hold (worst corner and mode)   +5.8 ps        +8.05 ps (FF)
cells placed                   59,795         33,508
cell area                      8,042.5 um2    4,160.7 um2
wire                           351,971 um     348,397 um
lines, branches covered        92.4%, 90.4%   96.9%, 96.7%
mutants over all modules       100%           83.3% (bar 85%)
DRC and router violations      0, 0           0, 0
=============================  =============  =============

Own checks
----------

Every own check ran, and all passed but one::

   scan_shift bus_group: PASS 4 chains, 8250 flops, 4142 shift cycles at 10 ns
   vt_share bus_group: PASS SLVT 17.9% of 59795 standard cells
   scan_shift chromite_gw: PASS 20 chains, 36749 flops, 4142 shift cycles at 10 ns
   vt_share chromite_gw: PASS SLVT 15.4% of 33508 standard cells
   FAIL utilization at floorplan 49.3% (target 54 to 58%)
   own-checks: check-floorplan-chromite_gw failed
   flat_timing: PASS, reports under build/own_checks/flat_timing
   shift_capture: PASS
   partition_pins: PASS
   ir_drop: PASS, every net within 2%
   vdda_check: PASS, extracted netlist in build/own_checks/handoff/vdda/chromite_gw_supply.l2n
   model_check: PASS within 8 ps

The floorplan check of the partition passed. The top's utilization stands in
``signoff/pending`` after four outlines. Flat timing read setup +8.9 ps at SS, hold +8.4 ps at SS
and +5.8 ps at FF in both modes, and the PMA's TX setup and hold and RX capture at +275.3,
+648.1, +837.9 and +71.0 ps at SS and +578.6, +400.0, +937.5 and +43.9 ps at FF. The own IR
check read VDD 1.57%, VSS 1.80% and VDDA 0.35% against 2%.

What was not run
----------------

The clock-pin slew part of ``flat_timing.py`` came after the release (commit f601304). It was
run on the same layout in the working tree: the worst tree pin reads 261.4 ps at SS and 234.8 ps
at FF, within the kit's 320 ps, and the worst clock pin of a register or macro 80.6 ps at SS. The
sign-off's ``--release`` bars were not applied, since the top's pending rows are open. The models
of ``make model`` do not belong to ``make signoff`` and were not run.
