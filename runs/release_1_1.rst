Release 1.1
===========

Release 1.1 is the layout of commit ef218ed, built from the files of commit 2ce3101 (commit
e7c3ea3 between them changes the ECO script without changing what it does, and 2ce3101 changes
only documents and records). It was built once by ``make signoff`` from a clean clone of commit
2ce3101, with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on 15 cores with the flow and the sign-off at 8 threads. The clone stood
beside the locked limits, so the sign-off's ``lock`` check applied at both levels. The run
started at 05:20:24 UTC and ended at 11:22:48 UTC, 362 minutes of wall time, and ``make
signoff`` exited 0. The commits after 2ce3101 change only ``doc/``, ``runs/`` and
``README.md``, so this is the build of the landing head's design files.

.. image:: chromite_gw_release_1_1_eco.png
   :alt: the routed top of release 1.1 after its ECO

Flow
----

Every stage ran from nothing. From its 8th to its 115th minute the machine also ran the partition's
sign-off with the release bars at 4 threads, and for 31 minutes of the top's routing and ECO a
CI run at low priority (see Beside the run). The stage times of the clone's flow
(``stage_times.txt``):

==============  ===========  =============
stage           bus_group    chromite_gw
==============  ===========  =============
synthesis       411 s        124 s
floorplan       140 s        75 s
placement       728 s        412 s
clock tree      490 s        408 s
routing         3,540 s      1,539 s
ECO             n/a          2,316 s
GDS             403 s        331 s
views           194 s        n/a
==============  ===========  =============

The clone's final netlists of both levels and the top's final DEF are byte for byte those of the
working tree's build of the layout of commit ef218ed. Of the 31 hand-off files, the netlists,
abstracts, Liberty views, constraints, the PMA's views and the budgets are byte for byte those
that ``make handoff`` wrote from that build; the two GDS files differ only in the dates of their
library and structure records, and the six SPEF files only in their ``*DATE`` line. The build
therefore repeats exactly at 8 threads.

Hand-off
--------

::

   manifest: 31 files at 2ce3101
   readback: 31 of 31 views read, see build/handoff/readback.txt

Sign-off
--------

::

   SIGNOFF PASS bus_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN chromite_gw (not signed off): 27 passed; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 59 minutes and the top's 63, its DRC the longest check (3,766 s). The
check ``lock`` passed at both levels, and ``record`` with 15 and 16 figures within 2% of
``runs/signoff.csv``. The top's three open checks are rows of ``signoff/pending``::

   fail period: no clock of the mode func runs in the workload test=workload [open: tool: ...]
   error run: the workload's power is not known (period: no clock of the mode func runs ...) [open: tool: ...]
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Both tool rows came out as on every layout before, with signoff 1.6d. The figures equal those of
the working tree's sign-off of the same layout (run record *The top's core tree in three
parts*, sixth run):

=============================  =============  =============
figure                         bus_group      chromite_gw
=============================  =============  =============
setup at SS                    +22.8 ps       +31.5 ps
hold (worst corner and mode)   +12.7 ps       +8.3 ps (FF)
cells synthesized              56,708         23,496
cell area                      8,024.9 um2    3,651 um2
wire                           354,432 um     234,677 um
die                            21,276 um2     112,061 um2
mutants over all modules       passes         83.3% (bar 85%)
EOF to PMA, fragment rate      2 cycles       18 cycles
=============================  =============  =============

Own checks
----------

Every own check ran and passed (``make own-checks`` inside ``make signoff``)::

   scan_shift bus_group: PASS 4 chains, 8250 flops, 4142 shift cycles at 10 ns
   vt_share bus_group: PASS SLVT 17.9% of 59556 standard cells (limit 35%; SLVT 10676, LVT 48880)
   check_floorplan bus_group: pass
   scan_shift chromite_gw: PASS 20 chains, 36823 flops, 4142 shift cycles at 10 ns
   vt_share chromite_gw: PASS SLVT 21.7% of 26473 standard cells (limit 35%; SLVT 5740, LVT 18970, RVT 1763)
   check_floorplan chromite_gw: pass
   flat_timing: PASS, reports under build/own_checks/flat_timing
   shift_capture: PASS
   partition_pins: PASS
   ir_drop: PASS, every net within 2%
   vdda_check: PASS, extracted netlist in build/own_checks/handoff/vdda/chromite_gw_supply.l2n
   model_check: PASS within 8 ps

The top's floorplan check read 56.5% at the floorplan and 56.3% after placement. Flat timing read
setup +22.8 ps at SS, hold +13.8 ps at SS and +8.1 ps at FF in func (+8.8 ps in shift), every
tree pin within 85 ps (83.7 ps at SS, 76.9 ps at FF), no unannotated driver with a load, and the
PMA's TX setup and hold and RX capture at +164.9, +711.3, +892.9 and +31.7 ps at SS and +575.0,
+387.0, +973.3 and +23.8 ps at FF. The own IR check read VDD 1.64%, VSS 1.83% and VDDA 0.28%
against 2%, VDDA reached the PMA's pin and its 36 bump sites apart from VDD and VSS, and the
hand-off Liberty of the top differed from flat timing by 0.0 ps on all 56 and 37 arcs of each
mode at SS and FF.

Beside the run
--------------

The working tree, on the same layout, ran ``signoff run signoff/bus_group.toml --release -j 4
--out build/signoff/bus_group_release`` beside the clone's flow, which gave ``SIGNOFF PASS
bus_group: 29 passed`` in 108 minutes (its ``rtl`` check the longest, 6,449 s), with the
release bars met. The top was not run with the release bars, since its pending rows fail them
by definition. ``make model`` ran the three Murphi models on 7 cores (``taskset -c 8-14``) in
432 s::

   protocol_quota:  No error found.  3267744 states, 22665096 rules fired in 39s.
   protocol_pool:   No error found.  5846240 states, 41033928 rules fired in 78s.
   pipeline:        No error found.  5513100 states, 90035247 rules fired in 293s.

The pipeline model came within 7 s of its five-minute limit on 7 busy cores (106 s on the 15
cores of release 1.0's run), so on a slower or busier machine it can fail by time-out. A clean
clone of commit cfc7e87 (the files of 2ce3101 with the integration notes and the specification's
measured areas brought to release 1.1) ran ``.ci/run`` with an empty home at low priority beside
the flow and exited 0 in 1,888 s.

What stays open
---------------

The top is open on the three rows above: the mutants (25 of 30 against a bar of 26, the same
five survivors as release 1.0, with the bench locked for this release) and the two tool rows,
which the project's own IR check and the bench's workload run stand in for. Review case E1
(bench runs that cut a header register access with a reset) stays listed for the same lock.
