The top's ECO on kept clock wires
=================================

The previous record (*The top at the 56% outline*) left hold 0.6 ps short at SS
and 3.5 ps short at FF, 6 slew and 2 capacitance pins, one port register 0.7 ps
over its skew limit and one leaf net at 148.9 ps of clock slew at TT. These
runs changed the ECO and the PMA's M9 grid. The floorplan, placement, tree and
first routing are those of commit 57a3cd3, rebuilt from the floorplan for the
grid change with the same result.

Causes
------

The ECO took every wire off before its reroute, the clock nets' too. A branch
net of the core tree that crosses the SRAM row came back with 42 fF of wire
against 19 fF from the flow's own routing, and the BUFx12 leaves behind it took
the clock 107 ps later than before (slew 322 ps at their inputs). The leaf net
with the slew miss had gone round an SRAM pair in the same way. The setup swaps
had made up for part of it by taking clock buffers to SLVT, which moved the
arrivals below them.

Keeping the clock wires failed first::

   Error: checkConnectivity break, net clknet_4_1__leaf_core_clk
   [ERROR DRT-0206] checkConnectivity error.

because each step's extraction drops the router's patches from the database in
memory, and the database that the step writes lacks them. The two capacitance
pins were hold buffers placed in a step that saw no wire on their nets: they
drove 110 um of the spine. The hold misses came from setup swaps that lowered
hold on the paths through the swapped cells.

Fixes
-----

* Every step extracts its wires in a session of its own and reads the
  parasitics without touching the wires, so the patches stay, and the clock
  nets that no step changed keep their wires through the reroute. New clock
  buffers hang on leaf nets alone.
* A register that its leaf buffer reaches only across a macro gets a buffer on
  its own side (17 registers).
* The CAN and LIN input registers count as port registers of core_clk.
* Slew and capacitance are repaired once more on placement estimates before
  the reroute.
* The setup swaps leave the clock tree alone and take back a swap that brings
  hold through the cell below 5 ps. Hold endpoints under 8 ps then take slower
  twins at FF in both modes and at SS, and a last session at SS takes back any
  twin that leaves setup under 5 ps.
* The PMA's M9 tracks are all filled: three VDDA straps 21.6 um apart, with
  three bumps in each VDDA row, and seven VSS straps with vias onto the PMA's
  VSS bars.

Run 1 (commit a0fbf8f)
----------------------

``signoff run signoff/chromite_gw.toml -j 8 --record`` gave ``SIGNOFF FAIL
chromite_gw``: 23 checks passed, and slack and electrical failed only on their
pending rows, under which nothing failed any more::

   fail pending/*: nothing fails under the pending row chromite_gw:slack: remove the row
   fail port_skew/func/SS/core_clk: 0.081883 ns (at most 0.06205),
        u_can_rx_register/sampled[1]$_SDFF_PN1_/CLK at 0.7328, mean 0.6509; 3 of 32 port registers over

================================  ===================  ==================
figure                            before (57a3cd3)     run 1 (a0fbf8f)
================================  ===================  ==================
setup, SS                         +27.9 ps             +5.9 ps
hold, SS / FF func / FF shift     -0.6 / -3.5 / -3.5   +6.2 / +6.1 / +3.1
slew and capacitance pins         6, 2                 0, 0
clock pin slew, TT                148.9 ps             40.1 ps
port skew of core_clk, SS         62.7 ps              81.9 ps
cells, cell area                  33,536, 4,164 um2    33,460, 4,156 um2
own IR: VDD, VSS, VDDA            1.57, 2.09, 2.08%    1.57, 1.80, 0.35%
flat hold, SS / FF                -0.6 / -5.1 ps       +6.2 / +0.4 ps
================================  ===================  ==================

The port skew rose because the ECO balanced the port registers to the middle
of their own arrivals, while the sign-off measures them from the mean arrival
at all of core_clk's registers (650.9 ps). The CAN and LIN input registers
above G0 hang on leaves some 60 ps after that mean, with no earlier leaf near
them, and two of them had been moved to own buffers that came out later still.
The project's own checks on this layout all passed except the floorplan's
utilization (49.3% at the floorplan), among them flat timing (setup +8.9 ps at
SS, PMA TX setup +268.6 and +575.0 ps, RX hold +67.9 and +42.6 ps at SS and
FF), IR and the hand-off Liberty against flat timing (0.0 ps in both modes).

Run 2 (commit ed09295)
----------------------

The port registers are now brought to the mean at all of core_clk's registers. A
late one takes the faster twin of the clock buffers above it, up to four levels,
which keeps every wire: the input registers above G0 went from 705.2 to 681.5 ps
at SS in the ECO's reading, with ``clkbuf_leaf_5_core_clk``,
``clkbuf_4_4__f_core_clk`` and ``clkbuf_3_2_1_core_clk`` at SLVT. A first try of
this step rerouted the branch nets above the swapped buffers, since the ECO took
a resized cell's nets as changed, and FF hold came out at -17.0 ps in func and
-67.2 ps in shift after the reroute. A Vt twin in the same place now keeps its
wires. In the ECO's reading after the reroute the port registers stood from -20.9
to +44.9 ps of the 649.0 ps mean.

``signoff run signoff/chromite_gw.toml -j 8 --record`` gave ``SIGNOFF OPEN
chromite_gw (not signed off): 26 passed; open: mutants, power, ir``. The three
open checks stand on their pending rows: the mutant bar over all modules (25 of
30 against 26), and the power check's period item with the IR check behind it,
which see no running clock at the PMA model's pins (tool rows)::

   PASS  slack        42 of 42 items passed, 69 s
   PASS  clocks       13 of 13 items passed, 179 s
        0.044946 ns (at most 0.06205), u_can_rx_register/sampled[1]$_SDFF_PN1_/CLK at 0.6939, mean 0.649

================================  ===================  ==================
figure                            run 1 (a0fbf8f)      run 2 (ed09295)
================================  ===================  ==================
setup, SS                         +5.9 ps              +11.2 ps
hold, SS / FF func / FF shift     +6.2 / +6.1 / +3.1   +9.6 / +6.5 / +0.3
slew and capacitance pins         0, 0                 0, 0
clock pin slew, TT                40.1 ps              40.2 ps
port skew of core_clk, SS/TT/FF   81.9 / 67.1 / pass   44.9 / 45.6 / 47.6
cells, cell area                  33,460, 4,156 um2    33,369, 4,147 um2
DRC, router markers               0, 0                 0, 0
flat hold, FF func / FF shift     +0.4 / +0.4 ps       -0.2 / -0.1 ps
================================  ===================  ==================

The project's own checks on this layout: scan shift through all 20 chains (36,749
flops), Vt share (SLVT 15.5%), IR (VDD 1.57%, VSS 1.80%, VDDA 0.35%), the VDDA
check, the hand-off Liberty against flat timing, shift capture and the partition
pins all pass, and ``make handoff`` read back 31 of 31 views. The floorplan's
utilization (49.3% at the floorplan) still fails, and flat timing misses hold at
FF by 0.2 ps in func and 0.1 ps in shift on one path from G0's ``dn_ready`` to
``u_down_slice0/out_valid``. The top reads that path through the partition's
Liberty, where the slower twins left it above their 8 ps target, while flat
timing also sees the wire behind the partition's pin. A higher twin target on the
paths through the partitions' pins is the next fix; it was not run.
