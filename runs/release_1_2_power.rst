Power of release 1.1, before the clock gates
============================================

Release 1.2 is a power recovery, and this record gives the power that it starts from: both
levels of release 1.1 (layout of commit ef218ed) at TT, at the workload and at light traffic,
by group, unit and Vt. It was taken at commit 364f6be with ``scripts/power_table.py`` and the
bank table with ``scripts/register_banks.py`` (``make power-bus_group power-chromite_gw`` and
``make register-banks-bus_group register-banks-chromite_gw`` give the same on the working tree).

The partition's workload figures are the sign-off's own (``signoff run
signoff/bus_group.toml``, run of the layout of commit ef218ed, ``test=burst``)::

    tool: power_mw 38.172, clock 7.683, sequential 8.428, combinational 0.862, macro 21.200
    (Liberty 9.200 and the SRAM estimates), leakage 0.729 (mW)

The same script on the partition's routed database with the activity of the RTL trace of
``test=burst`` reads 38.94 mW, 2.0% above, so the project's figures at light traffic compare with
the sign-off's within about that much::

    activity: ... 1351 ns, 8016 of 8250 register outputs, 1347 of 221869 pins capped at one
    change a clock cycle
    tool: Sequential 8.460; Combinational 1.600; Clock 7.680; Macro 9.190; Pad 0.000; Total 26.900 (mW)

Light traffic, the partition's ``test=scanner`` from cycle 200,000 to 300,000 (the down-link
busy in 0.2% of the cycles, one CAN bus sending now and then, the age scanner running)::

    activity: ... 124100 ns, 8016 of 8250 register outputs, 1743 of 221869 pins capped
    tool: Sequential 8.390; Combinational 1.260; Clock 7.680; Macro 9.190; Pad 0.000; Total 26.500 (mW)

The top's own logic at the workload (``test=workload``, cycles 5,000 to 9,000, the window of the
own IR check) and at light traffic (``test=registers``, the whole run)::

    activity: ... 4964 ns, 3822 of 3829 register outputs, 1156 of 94034 pins capped
    tool: Sequential 4.020; Combinational 3.080; Clock 3.820; Macro 9.200; Pad 0.000; Total 20.100 (mW)
    activity: ... 18358 ns, 3822 of 3829 register outputs, 135 of 94034 pins capped
    tool: Sequential 3.830; Combinational 1.980; Clock 3.810; Macro 9.190; Pad 0.000; Total 18.800 (mW)

============================== ========== ========== ========== ==========
mW at TT, release 1.1          partition  partition  top's own  top's own
                               workload   light      workload   light
============================== ========== ========== ========== ==========
clock network                  7.68       7.68       3.82       3.82
registers                      8.43       8.39       4.02       3.83
combinational                  0.86       1.26       3.08       1.98
SRAMs, Liberty                 9.20       9.19       9.20       9.19
level without SRAM estimates   26.17      26.52      20.11      18.82
SRAM estimates                 12.00      12.00      12.00      12.00
leakage                        0.73       0.73       0.61       0.61
============================== ========== ========== ========== ==========

Clocking is most of the power at both levels and light traffic saves little: every register's
clock pin draws 1.02 uW whether its data changes or not, and every SRAM's clock pin 2.7 pJ a
cycle whether it is selected or not. In the workload the partition's segment SRAM is never
selected and its payload SRAMs in 3% and 1.5% of the cycles; the top's egress SRAMs are never
selected in the window and its ingress SRAMs in 9%. Of the partition's 8,344 register bits,
5,486 belong to banks that load in under 10% of the burst's cycles, 310 to banks between 10%
and 50%, and 2,548 load in half the cycles or more (1,712 with no load condition, 836 with one
that always holds, chiefly the 22 event counters, which add their increment in every cycle).
The top's own logic has 2,178, 272 and 1,378 bits in the same classes, with the MAC, PCS and
gearboxes in the last.

The plan counted the partition's logic at about 26 mW and reckoned 10 mW from gating banks
under a tenth of the cycles. The 26 mW hold the SRAMs' own clock pins (9.20 mW), so the banks
under a tenth give about 8 mW with the part of the clock network below them, and the SRAM gates
the rest. The specification (*Power at the workload*, *Register banks*) holds these tables and
the targets: at most 20.94 mW in the partition and 16.09 mW in the top's own logic, each without
the SRAM estimates.

Not measured here: the partition's power inside the top at the top's workload (the top's trace
leaves the partitions out), and any power at SS or FF.

After the clock gates: the partition
------------------------------------

The gated partition (run record *bus_group with clock gates (release 1.2)*), at TT. The
workload's figure is the sign-off's, summed from the instance table of its power check
(``signoff run signoff/bus_group.toml -j 12 --record``); the group split at the workload and the
light figures are the project's script on the routed database (``make power-bus_group`` on the
working tree, own activity from the RTL trace)::

    power of bus_group at TT on test=burst, own script on 6_final with the flow's extraction
    activity: ... 1351 ns, 8224 of 8247 register outputs, 1198 of 194407 pins capped
    tool: Sequential 2.740; Combinational 1.460; Clock 4.110; Macro 1.900; Pad 0.000; Total 10.200 (mW)
    power of bus_group at TT on test=scanner, cycles 200,000 to 300,000, own script on 6_final
    activity: ... 124100 ns, 8224 of 8247 register outputs, 1725 of 194407 pins capped
    tool: Sequential 2.530; Combinational 1.140; Clock 3.910; Macro 0.788; Pad 0.000; Total 8.370 (mW)

============================== ============= ============= ============= =============
mW at TT, partition            1.1 workload  1.2 workload  1.1 light     1.2 light
============================== ============= ============= ============= =============
clock network (own script)     7.68          4.11          7.68          3.91
registers (own script)         8.46          2.74          8.39          2.53
combinational (own script)     1.60          1.46          1.26          1.14
SRAMs, Liberty (own script)    9.19          1.90          9.19          0.79
without SRAM estimates, own    26.94         10.21         26.52         8.37
without SRAM estimates, sign-  26.17         9.39          n/a           n/a
off
============================== ============= ============= ============= =============

The partition's power without the SRAM estimates fell by 64% at the workload on the sign-off's
figures (26.17 to 9.39 mW, against the target of at most 20.94 mW) and by 68% at light traffic
on the project's. The SRAM gates took 7.3 mW of it: the segment SRAM is not clocked at all in
the burst, the payload SRAMs in a few percent of the cycles, and only the context SRAM, which
the burst reads and writes in every fragment, keeps most of its clock. The register gates and
the quieter leaves of the tree took the rest. The project's script reads 8.7% above the
sign-off on the gated layout, against 2.9% above on release 1.1's, so the light figures are
estimates within about that.

Not measured yet: the top's own logic on the gated RTL, whose layout is not rebuilt.
