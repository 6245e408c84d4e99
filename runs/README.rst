Runs
====

Each row is a run that decided something, with its record. Slack is at the
slow corner with ideal clocks until the tree is built, hold at the fast
corner, repaired only from the tree on. Routed figures rest on parasitics
extracted for each corner. Overflow is global routing's, and the DRC count
is the detailed router's markers. Area is the standard cells' area after
the stage.

==================================== =========== ========= ============= ============ ========= ============= ==========
record                               level       stage     WNS (ps)      TNS (ps)     hold (ps) overflow, DRC area (um2)
==================================== =========== ========= ============= ============ ========= ============= ==========
`bus_group_synth`_                   bus_group   synthesis n/a           n/a          n/a       n/a           7,453
`chromite_gw_synth`_                 chromite_gw synthesis n/a           n/a          n/a       n/a           2,913
`chromite_gw_place_ideal_clocks`_    chromite_gw placement -31,561 (GP)  -102,047,627 n/a       n/a           n/a
`chromite_gw_place_halo_rows`_       chromite_gw placement stopped in DP n/a          n/a       n/a           n/a
`bus_group_place`_                   bus_group   placement -33.3         -836.1       -13.7     n/a           7,280
`chromite_gw_floorplan`_             chromite_gw floorplan n/a           n/a          n/a       n/a           3,450
`chromite_gw_place`_                 chromite_gw placement +21.3         0            -12.4     n/a           3,252
`bus_group_global_place_ci`_         bus_group   GP (CI)   -158.7        -6,672.7     -12.8     n/a           n/a
`bus_group_global_place_ci`_         bus_group   placement -27.2         -177.0       -12.7     n/a           7,470
`bus_group_cts_first`_               bus_group   CTS       stopped       n/a          n/a       n/a           n/a
`chromite_gw_floorplan_tight`_       chromite_gw placement +67.0         0            -10.7     n/a           3,273
`chromite_gw_floorplan_row`_         chromite_gw placement +53.6         0            -12.8     n/a           3,226
`chromite_gw_place_scan_reset`_      chromite_gw placement +66.9         0            -10.9     n/a           3,273
`bus_group_cts`_                     bus_group   CTS       +5.7          0            +7.5      n/a           7,803
`bus_group_route_first`_             bus_group   routed    +37.5         0            +4.7      0, 2          7,811
`bus_group_route`_                   bus_group   routed    +22.5         0            +2.7      0, 0          7,826
`bus_group_signoff_first`_           bus_group   sign-off  +22.5         0            +2.7      0, 0          7,826
`bus_group_tall`_                    bus_group   sign-off  +27.1         0            +9.4      0, 0          8,096
`chromite_gw_clock_tree`_            chromite_gw CTS       -6.8          n/a          +15.6     n/a           n/a
`chromite_gw_route`_                 chromite_gw GRT       -0.4 (CTS)    n/a          +15.7     194, n/a      n/a
`chromite_gw_signoff_first`_         chromite_gw sign-off  stopped       n/a          n/a       194, 0        n/a
`chromite_gw_signoff`_               chromite_gw sign-off  -32.8         -67.9        -55.5     194, 0        n/a
`chromite_gw_eco`_                   chromite_gw ECO trial +22.7         0            -61.1     n/a, 29       n/a
`chromite_gw_eco_route`_             chromite_gw sign-off  -15.7         -22.2        -32.3     68, 0         4,045
`bus_group_frozen_again`_            bus_group   sign-off  +8.8          0            +5.8      0, 0          8,043
`chromite_gw_outline_goal`_          chromite_gw sign-off  +27.9         0            -3.5      23, 0         4,164
`chromite_gw_eco_clock_wires`_       chromite_gw sign-off  +5.9          0            +3.1      23, 0         4,156
`chromite_gw_eco_clock_wires`_       chromite_gw sign-off  +11.2         0            +0.3      23, 0         4,147
`chromite_gw_eco_partition_margin`_  chromite_gw sign-off  +17.2         0            +8.05     23, 0         4,161
`release_1_0`_                       chromite_gw release   +17.2         0            +8.05     23, 0         4,161
`clean_signoff_bdc89a2`_             chromite_gw clean run +17.2         0            +8.05     23, 0         4,161
`chromite_gw_spine_demand`_          chromite_gw GRT       -99.9         -7,333.9     -271.8    0, n/a        3,619
`bus_group_release_1_1`_             bus_group   sign-off  +22.8         0            +12.7     0, 0          8,025
`chromite_gw_release_1_1`_           chromite_gw GRT       -149.5        -6,432.5     -313.0    0, 0          4,004
`chromite_gw_clock_split`_           chromite_gw CTS       +14.1         0            +15.9     n/a           n/a
`chromite_gw_clock_split`_           chromite_gw sign-off  +10.9         0            -74.0     0, 0          n/a
`chromite_gw_clock_split`_           chromite_gw sign-off  -25.2         -285.4       -6.8      0, 0          n/a
`chromite_gw_clock_split`_           chromite_gw sign-off  -6.7          -37.4        -3.1      0, 0          3,688
`chromite_gw_clock_split`_           chromite_gw sign-off  +7.1          0            +9.9      0, 0          3,659
`chromite_gw_clock_split`_           chromite_gw sign-off  +31.5         0            +8.3      0, 0          3,651
`chromite_gw_release_1_1_budgets`_   chromite_gw placement n/a           n/a          n/a       n/a           n/a
`release_1_1`_                       chromite_gw clean run +31.5         0            +8.3      0, 0          3,651
`release_1_2_power`_                 both        power     n/a           n/a          n/a       n/a           n/a
`bus_group_release_1_2`_             bus_group   CTS       -189.9 (tree) n/a          -99.8     n/a           n/a
`bus_group_release_1_2`_             bus_group   CTS       stopped       n/a          n/a       n/a           n/a
`bus_group_release_1_2`_             bus_group   GRT       +2.9          0            +16.0     0, n/a        n/a
`bus_group_release_1_2`_             bus_group   sign-off  +48.7         0            +5.9      0, 0          7,695
`chromite_gw_release_1_2`_           chromite_gw GRT       -130.3        n/a          n/a       0, n/a        n/a
`chromite_gw_release_1_2`_           chromite_gw sign-off  +30.1         0            +1.2      0, 0          3,558
`bus_group_release_1_2`_             bus_group   sign-off  +40.3         0            +5.4      0, 0          7,720
`chromite_gw_release_1_2`_           chromite_gw GRT       -57.2         -1,121       n/a       0, n/a        n/a
`chromite_gw_release_1_2`_           chromite_gw sign-off  +20.5         0            -15.0     0, 0          3,622
`release_1_2_ctrl_read`_             bus_group   sign-off  +35.9         0            +11.8     0, 0          7,704
`release_1_2_ctrl_read`_             chromite_gw sign-off  -4.7          -4.7         -15.4     0, 0          3,608
`release_1_2_lin_counts`_            bus_group   sign-off  +11.3         0            +10.4     0, 0          7,707
`release_1_2_lin_counts`_            chromite_gw sign-off  +30.5         0            -1.0      0, 0          3,630
`bus_group_clock_port`_              bus_group   sign-off  +35.9         0            +7.7      0, 0          7,676
`bus_group_clock_port`_              chromite_gw sign-off  +30.5         0            -5.6      0, 14 shorts  3,638
`chromite_gw_west_end`_              chromite_gw ECO route +30.6         0            -18.1     70, 0         n/a
`chromite_gw_west_end`_              chromite_gw sign-off  -4.3          -4.3         +1.4      44, 0         3,631
`chromite_gw_west_end`_              chromite_gw sign-off  +28.5         0            +1.4      44, 0         3,631
==================================== =========== ========= ============= ============ ========= ============= ==========

.. _bus_group_synth: bus_group_synth.rst
.. _chromite_gw_synth: chromite_gw_synth.rst
.. _chromite_gw_place_ideal_clocks: chromite_gw_place_ideal_clocks.rst
.. _chromite_gw_place_halo_rows: chromite_gw_place_halo_rows.rst
.. _bus_group_place: bus_group_place.rst
.. _chromite_gw_floorplan: chromite_gw_floorplan.rst
.. _chromite_gw_place: chromite_gw_place.rst
.. _bus_group_global_place_ci: bus_group_global_place_ci.rst
.. _bus_group_cts_first: bus_group_cts_first.rst
.. _chromite_gw_floorplan_tight: chromite_gw_floorplan_tight.rst
.. _chromite_gw_floorplan_row: chromite_gw_floorplan_row.rst
.. _chromite_gw_place_scan_reset: chromite_gw_place_scan_reset.rst
.. _bus_group_cts: bus_group_cts.rst
.. _bus_group_route_first: bus_group_route_first.rst
.. _bus_group_signoff_first: bus_group_signoff_first.rst
.. _bus_group_route: bus_group_route.rst
.. _bus_group_tall: bus_group_tall.rst
.. _chromite_gw_clock_tree: chromite_gw_clock_tree.rst
.. _chromite_gw_route: chromite_gw_route.rst
.. _chromite_gw_signoff_first: chromite_gw_signoff_first.rst
.. _chromite_gw_signoff: chromite_gw_signoff.rst
.. _chromite_gw_eco: chromite_gw_eco.rst
.. _chromite_gw_eco_route: chromite_gw_eco_route.rst
.. _bus_group_frozen_again: bus_group_frozen_again.rst
.. _chromite_gw_outline_goal: chromite_gw_outline_goal.rst
.. _chromite_gw_eco_clock_wires: chromite_gw_eco_clock_wires.rst
.. _chromite_gw_eco_partition_margin: chromite_gw_eco_partition_margin.rst
.. _release_1_0: release_1_0.rst
.. _clean_signoff_bdc89a2: clean_signoff_bdc89a2.rst
.. _chromite_gw_spine_demand: chromite_gw_spine_demand.rst
.. _bus_group_release_1_1: bus_group_release_1_1.rst
.. _chromite_gw_clock_split: chromite_gw_clock_split.rst
.. _chromite_gw_release_1_1: chromite_gw_release_1_1.rst
.. _chromite_gw_release_1_1_budgets: chromite_gw_release_1_1_budgets.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2_power: release_1_2_power.rst
.. _bus_group_release_1_2: bus_group_release_1_2.rst
.. _chromite_gw_release_1_2: chromite_gw_release_1_2.rst
.. _release_1_2_ctrl_read: release_1_2_ctrl_read.rst
.. _release_1_2_lin_counts: release_1_2_lin_counts.rst
.. _bus_group_clock_port: bus_group_clock_port.rst
.. _chromite_gw_west_end: chromite_gw_west_end.rst

The two top runs with a failure used a provisional view of bus_group while
the partition's RTL was incomplete. Their figures show the flow fault and
its fix only. The placed figures of bus_group rest on the RTL before the
change to the CAN timing units, and its global placement in CI on the RTL
after it.
