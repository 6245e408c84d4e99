bus_group reshaped for release 1.1
==================================

The top's outline at 56% and 2.5:1 wants a taller and narrower partition under a 9.45 um spine
(specification, *Floorplan*). The partition's RTL is that of commit bc23627, unchanged, and its
core height went from 187.92 to 197.64 um. Its width still follows its synthesized area at 56%.

The flow ran from nothing at 8 threads beside other runs (synthesis 403 s, floorplan 157 s,
placement 824 s, tree 576 s, routing 3,191 s, GDS 456 s, views 234 s). Detailed routing ended
with no violation::

   Completing 100% with 0 violations.

``signoff run signoff/bus_group.toml -j 6 --record`` on that layout, in the working tree of
commit 14892d5, took 67 minutes beside the top's flow::

   PASS  slack        36 of 36 items passed, 332 s
   PASS  drc          3 of 3 items passed, 1949 s
   PASS  mutants      2 of 2 items passed, 2312 s
   SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote its 13 figures to
``runs/signoff.csv``.

========================================  ===============  ===============
figure                                    commit bc23627   this run
========================================  ===============  ===============
die (um)                                  111.9 x 190.1    106.5 x 199.8
die area (um2), goal 22,050               21,268           21,276
cells routed                              59,795           59,556
cell area routed (um2)                    8,043            8,025
setup at SS, func (ps)                    +8.8             +22.8
hold at FF, func (ps)                     +5.8             +12.7
hold at SS, func (ps)                     n/a              +36.6
wire length (um)                          351,971          354,432
static IR drop                            0.57% VDD        0.58%
power (mW)                                38.3             38.2
coverage, lines and branches              92.4%, 90.4%     92.4%, 90.4%
========================================  ===============  ===============

Clock skew read 38.0 ps and the clock pins' slew 40.4 ps, port skew 19.6 ps. The project's own
scripts on the same layout::

   scan_shift bus_group: PASS 4 chains, 8250 flops, 4142 shift cycles at 10 ns
   vt_share bus_group: PASS SLVT 17.9% of 59556 standard cells (limit 35%; SLVT 10676, LVT 48880)
        utilization at floorplan 56.4% (target 54 to 58%)
   check_floorplan bus_group: pass

Not run on this layout: the release bars (``--release``).
