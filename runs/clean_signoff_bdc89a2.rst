Clean-checkout sign-off of commit bdc89a2
=========================================

Commit bdc89a2 holds release 1.0 with the clock-pin slew measurement of flat timing (commit
f601304) and the pending list as it now stands. It was built once by ``make signoff`` from a
clean clone, with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on 15 cores with the flow and the sign-off at 8 threads. The run started at
23:42:48 UTC and ended at 03:30:00 UTC, 227 minutes of wall time. ``make signoff`` exited with
an error, as it must while an own check fails (see Own checks). The commits after bdc89a2 change
only ``runs/`` and ``README.md``, so this is the build of the landing head's design files.

.. image:: chromite_gw_route.png
   :alt: the routed top of commit 3cd8f19

Flow
----

Every stage ran from nothing. For its first 50 minutes the machine also ran the partition's
sign-off with the release bars at 4 threads (see Release bars), so the partition's stages took
longer than in release 1.0. The stage times of the clone's flow (``stage_times.txt``):

==============  ===========  =============
stage           bus_group    chromite_gw
==============  ===========  =============
synthesis       232 s        75 s
floorplan       91 s         83 s
placement       472 s        220 s
clock tree      331 s        504 s
routing         1,898 s      1,273 s
ECO             n/a          1,604 s
GDS             279 s        196 s
views           161 s        n/a
==============  ===========  =============

The clone's hand-off netlists of both levels and the top's functional Liberty at SS are byte for
byte those of the working tree's ``make handoff``, which is also the layout of release 1.0.

Hand-off
--------

::

   manifest: 31 files at bdc89a2
   readback: 31 of 31 views read, see build/handoff/readback.txt

Sign-off
--------

::

   SIGNOFF PASS bus_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: mutants, power, ir; not applicable: lock, frozen, antenna, rebuilt, faults

The check ``lock`` is not applicable in the clone, since no locked copy of the limits lies
beside it. The top's three open checks are rows of ``signoff/pending``, with the same items as in
release 1.0::

   fail period: no clock of the mode func runs in the workload test=workload [open: tool: ...]
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The IR check stops behind the period item. The mutant survivors are the five of the survivor
table in the verification plan. The check ``record`` passed at both levels, with 15 and 16
figures within 2% of ``runs/signoff.csv``. Setup +17.2 ps at SS and hold +8.05 ps at FF at the
top, +8.8 ps and +5.8 ps in the partition, 33,508 cells and 4,160.7 um2 at the top, coverage
96.9% of lines and 96.7% of branches, 0 DRC and 0 router violations: every figure equals release
1.0's.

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

Flat timing, with the slew at every clock pin of both levels (ps):

======  =====  =====  ====  ======  ======  ======  ======  ==========  ==============
corner  mode   setup  hold  TX      TX      RX      RX      tree pin    register or
                            setup   hold    setup   hold    slew        macro clock
======  =====  =====  ====  ======  ======  ======  ======  ==========  ==============
SS      func   8.9    8.4   275.3   648.1   837.9   71.0    261.4       80.6
SS      shift  676.9  30.5  1027.0  none    676.9   none    261.4       80.6
FF      func   263.2  5.8   578.6   400.0   937.5   43.9    234.8       62.8
FF      shift  858.9  5.8   1079.2  none    858.9   none    234.8       62.8
======  =====  =====  ====  ======  ======  ======  ======  ==========  ==============

The own IR check read VDD 1.57%, VSS 1.80% and VDDA 0.35% against 2%, and the hand-off Liberty
of the top differed from flat timing by 0.0 ps on every arc.

Release bars and models
-----------------------

Beside the clean run, the working tree (same layout) ran ``signoff run signoff/bus_group.toml
--release -j 4``, which gave ``SIGNOFF PASS bus_group: 29 passed`` (``lock`` passes there) in
38 minutes. The top was not run with the release bars, since its pending rows fail them by
definition. ``make model`` ran the three Murphi models in 184 s::

   protocol_quota:  No error found.  3267744 states, 22665096 rules fired in 20s.
   protocol_pool:   No error found.  5846240 states, 41033928 rules fired in 47s.
   pipeline:        No error found.  5513100 states, 90035247 rules fired in 106s.

What stays open
---------------

The top is open on the three rows above and on the floorplan check's utilization (49.3% against
56%, after four outlines), and the aspect row (552.1 x 209.5 um, 2.64:1) stands for the same
outline. Nothing in the layout changed, so these are the results of release 1.0
repeated from the landing head's files.
