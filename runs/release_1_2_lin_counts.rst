Both levels after the LIN frame count mend
==========================================

Two tunnelled LIN frames whose ``lin_tx_done`` pulses met in one cycle added one, not two, to
LIN_FRAMES_DOWN and FRAMES_DOWN, since the reassembler's LIN holding registers raised one sent
event for both commanders. Commit c0c9028 gives each commander its own event (reassembler
events 14 and 16), and the group counters add both. The partition bench's ``buses`` run now
sets both commanders to 18 cycles a bit, enables commander 1 exactly one bit after commander 0,
sends one 3-byte frame down to each, checks that both frames start in the same cycle, and
reads both counters up by 2. On e86cdc7 the run fails::

    BENCH ERROR 6148000: two LIN frames that end in one cycle: counter moved by 1, expected 2
    BENCH ERROR 6155000: two LIN frames that end in one cycle: counter moved by 1, expected 2
    BENCH ERROR 57168000: LIN_FRAMES_DOWN is 3, the LIN buses carried 4

and it passes on c0c9028 (``make sim-debug CONFIG=signoff/bus_group.toml RUN=test=buses``). The
CAN frames sent reach the counters through the context pipeline, one release at a time, and
every other counted event has a bit per bus, so no other event of two units shared a bit. Both
levels were laid out again from this RTL at 8 threads (``make abstract-bus_group``, ``make
gds-chromite_gw``).

Partition
---------

The first run of the partition stopped in its tree stage::

    [WARNING DPL-0005] Overlap check failed (1).
     u_classifier/g_window\[7\].g_used.u_vcid_gate/u_cell (ICGx2_ASAP7_75t_L) overlaps u_classifier/g_window\[4\].g_used.u_vcid_gate/u_cell (ICGx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The tree step holds clock gates firm where placement put them, and the slew repair had sized
window 7's gate up to ICGx2 in place, over its neighbour, where the legalizer left it. A gate
that the slew repair sizes up is now placed, not firm, so that the legalizer moves it (commit
c2a1539). The second run::

    [INFO FLW-0977] clock slew round 1: worst 113.8 ps, 27 nets over 75 ps, 27 drivers sized up, 0 buffers added
    [INFO FLW-0915] core_clk registers -75.2 to 42.5 ps from their mean of 439.1 ps
    [INFO FLW-0915] core_clk registers -36.9 to 27.3 ps from their mean of 445.9 ps
    clock core_clk corner slow sinks 8290 insertion min 415.6 mean 448.5 max 473.4 spread 57.9 ps

The tree stage read setup +56.7 ps and hold +15.0 ps, global routing +14.3 ps and +16.0 ps, and
the route stage (1,427 s) ended with no router violation. The flow's final report::

    wns_ss 11.3  whs_ff 7.5
    clock core_clk corner slow sinks 8290 insertion min 374.9 mean 407.2 max 435.6 spread 60.7 ps

``signoff run signoff/bus_group.toml -j 6 --record``::

    PASS  rtl          7 of 7 items passed, 2035 s
    PASS  mutants      2 of 2 items passed, 1266 s
    SIGNOFF PASS bus_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check shows 8,382 of 8,383 registers equal to the RTL, and the last one rests on its
random runs, as before.

========================= ================= =================
figure, routed            layout of e86cdc7 this layout
========================= ================= =================
verdict                   SIGNOFF PASS      SIGNOFF PASS
setup SS, hold FF         +35.9, +11.8 ps   +11.3, +10.4 ps
port skew                 38.5 ps           32.3 ps
clock spread at SS (1)    73.7 ps           60.7 ps
synthesized cells         50,022            49,932
cells, cell area          55,449, 7,704 um2 55,468, 7,707 um2
SLVT share                13.9%             13.9%
wire length               309,802 um        309,311 um
power at the workload, TT 21.66 mW          21.51 mW
mutants, coverage         28 of 30, 93.4%   28 of 30, 93.4%
========================= ================= =================

(1) the flow's final report.

Top
---

The top was built again on this partition (synthesis to GDS in about 55 minutes, the ECO 1,216
s). Two ECO changes of this run aim at the misses of the layout before. In the shift sessions
the chain steps from the rx tree to the core tree take 38 ps of hold uncertainty, as the scan
inputs do (commit 6079b73). The func session at SS records each CAN and LIN input's setup
slack, and the shift session at FF takes back its own new hold buffers on an input whose
buffers would use that slack, down to a floor of 16 ps over the clock's uncertainty on its
estimated wires (commit 0d55a47)::

    [INFO FLW-0922] 4 chain steps from 730 rx tree registers take 38 ps of hold uncertainty
    [INFO FLW-0925] 25 hold buffers taken back from the CAN and LIN inputs for their setup
    [INFO FLW-0961] after the threshold voltage swaps, slow: setup 56.1 ps, hold 9.3 ps, 0 slew, 0 capacitance misses

``signoff run signoff/chromite_gw.toml -j 12 --record`` on this layout::

    FAIL  slack        41 of 43 items passed, 68 s
        fail pending/setup/func/SS: nothing fails under the pending row chromite_gw:slack:setup/func/SS: remove the row
        fail hold/shift/FF: -0.001022 ns (at least 0), can_rx[13] to u_can_rx_register/sampled[13]$_SDFF_PN1_/D; 1 of 8222 endpoints miss, by 0.001022 ns in all
    OPEN  ir           0 of 1 items passed, 447 s
    OPEN  power        2 of 3 items passed, 447 s
    ERROR mutants      0 of 1 items passed, 725 s
        error run: with no mutant on, run test=resets,verilator+rand+reset+2,verilator+seed+7 of chromite_gw_tb does not pass on the RTL as Yosys reads it: BENCH FAIL watchdog, after: BENCH ERROR 9976000: AXI write 0014 timed out
    SIGNOFF FAIL chromite_gw (not signed off): 25 passed; failed: mutants, slack; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup now meets at SS (+30.5 ps, at can_rx[6]), so its pending row is removed, and the rx to core
chain steps meet their hold. Func hold at FF is +8.2 ps, and DRC, LVS, rtl and the gate-level runs
pass. The trim took
one buffer from most inputs, and can_rx[13] lost 17 ps more in the route step than its floor
left, so shift hold at FF misses there by 1.0 ps. On the layout before, the CAN and LIN inputs
lost up to 31 ps between the ECO's estimate and the sign-off, so a floor that covers the route
step would have to keep about 30 ps more. That run was not made.

The mutants check stops before its first mutant. Its run of ``test=resets`` with a random start
state (``+verilator+rand+reset+2``, seed 7) fails on the RTL as Yosys reads it: every AXI write
times out from the first one on. The same run passes in the bench check, on the RTL as written,
where the random values fall on other registers. The RTL change of this record moved the
register set, and with it the random start state, so the run may expose an older fault of a
reset from a random state. Its cause is not found. The row stands in ``signoff/pending``.
