The partition's clock port and SRAM gates
=========================================

The partition's constraints hold every clock pin to 85 ps (``set_max_transition -clock_path``),
and ``make clock-slew-bus_group`` (commit b40cecf) reads every pin and clock input port of the
partition alone against that limit, at SS, TT and FF in both modes. On the partition laid out by
the flow of commit 0d55a47 it fails::

    corner  mode clock_pins clock_slew_limit clock_slew register_clock_slew clock_slew_over
        SS  func      13009               85      167.4                67.1               4
        TT  func      13009               85      121.8                45.5               3
        FF  func      13009               85      100.7                34.2               1

At SS the four pins are ``clkbuf_0_clk/A`` (167.4 ps), ``delaybuf_94_core_clk/A`` (150.6 ps),
the ``clk`` port itself (149.4 ps) and ``u_reassembler/u_pay_ram0/u_clock_gate/u_cell/GCLK``
(88.2 ps), with the same figures in shift. The constraints drive ``clk`` from a BUFx2 (RVT), and
the tree builder placed its root buffer at (38, 105) um and a delay buffer at (8, 185) um, 130
and 22 um from the pin at (1, 200) um, so the port's own net carried 22.6 fF of wire. The slew
repair after the tree skipped a net driven by a port, and it read only the loads of a net: the
SRAM gate (ICGx4) read 87.6 ps at its output and 66.7 ps at the SRAM's clock pin.

Commit 0566bb7 puts a BUFx8 beside the clock port after the tree is built, reads drivers'
outputs in the slew repair, splits nets by their loads' pins, updates timing in full before
each round (a gate sized to ICGx5 read its old 87.6 ps in two more rounds, and its net was split
twice), and runs the repair again after the gates are centred::

    [INFO FLW-0926] clk: 217.9 ps at its loads, a BUFx8 beside its pin
    [INFO FLW-0977] clock slew round 1: worst 113.8 ps, 32 nets over 75 ps, 31 drivers sized up, 2 buffers added
    [INFO FLW-0977] clock slew round 2: worst 74.6 ps, 0 nets over 75 ps, 0 drivers sized up, 0 buffers added

The partition, laid out again at 8 threads (``make gds-bus_group``), passes the own check, worst
82.8 ps at SS at ``clkbuf_0_u_classifier/g_window[0].g_used.vcid_clk/A``, 52.9 ps at TT and
39.0 ps at FF, none over. ``signoff run signoff/bus_group.toml -j 6 --record``::

    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        36 of 36 items passed, 284 s
    SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ================= =================
figure, routed            flow of 0d55a47   flow of 0566bb7
========================= ================= =================
worst clock pin SS/TT/FF  167.4/121.8/100.7 82.8/52.9/39.0 ps
setup SS, hold FF         +11.3, +10.4 ps   +35.9, +7.7 ps
port skew                 32.3 ps           32.5 ps
insertion mean, spread SS 407.2, 60.7 ps    386.3, 61.0 ps
cells, cell area          55,468, 7,707 um2 55,034, 7,676 um2
wire length               309,311 um        307,885 um
power at the workload, TT 21.51 mW          21.52 mW
========================= ================= =================

Top
---

The top was built again on this partition (``make gds-chromite_gw``; its ECO ran 3,410 s against
1,216 s before). The shared slew repair now also reads drivers' outputs in the top's tree stage
and ECO, and the ECO's clock port buffer (``scan_clk``) is the shared procedure. The result is
worse than the layout of 0d55a47. ``signoff run signoff/chromite_gw.toml -j 12 --record``::

    FAIL  electrical   7 of 13 items passed, 82 s
        fail slew/func/SS: 6 pins over; worst u_ingress_buffer/g_pack[2].pack_word[10]$_DFF_P_/D 0.405 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 84 s
        fail hold/func/FF: -0.000202 ns (at least 0), u_group_arbiter/locked$_SDFFE_PN0P_/QN to u_group_arbiter/grant[1]$_SDFFE_PN0P_/D
        fail hold/shift/FF: -0.005569 ns (at least 0), can_rx[2] to u_can_rx_register/sampled[2]$_SDFF_PN1_/D; 2 of 8222 endpoints miss
    FAIL  clocks       11 of 13 items passed, 202 s
        fail slew/func/TT: 60.068 ps (at most 60), u_clk_rst/reset_stage2[0]$_SDFF_PN0_/CLK; 1 of 3825 pins over
    FAIL  routing      4 of 7 items passed, 419 s
        fail shorts: 14 shorts: VDD to net1272 on M6 at 2.652 159.816 um, ..., VDD to scan_clk_port_buffer_clock on M6 at 2.864 186.640 um and 9 more
    FAIL  lvs          6 of 7 items passed, 639 s
    FAIL  drc          3 of 4 items passed, 1511 s
        fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (1.94, 192.19) in chromite_gw, ...
    SIGNOFF FAIL chromite_gw (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: mutants, power, ir

Setup at SS is +30.5 ps. The shorts and the M6 bends lie at the west edge near the scan clock's
pin, where the ECO's route step wired the new nets beside the power straps. Their cause was not
found in this run. The top's own checks, flat timing and the hand-off were not run on this
layout.
