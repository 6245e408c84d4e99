Hold margin at the partitions' outputs
======================================

The previous record (*The top's ECO on kept clock wires*) left one miss in the
project's own checks: flat timing across both levels read hold at FF 0.2 ps
short in func and 0.1 ps short in shift, on the path from G0's ``dn_ready``
into ``u_down_slice0/out_valid``. The top's sign-off reads that path through
the partition's Liberty and gave it +6.5 ps. The floorplan, placement, tree
and first routing stay those of commit 57a3cd3. Only the ECO changed
(commit 3cd8f19).

.. image:: chromite_gw_route.png
   :alt: the routed top of commit 3cd8f19

Causes
------

Flat timing puts ``dn_ready`` at the partition's pin 7.7 ps earlier than the
partition's Liberty does::

   flat (6_final, FF)      414.9  u_group0/.../dn_ready$_SDFF_PN0_/CLK
                           475.3  u_group0/output309/Y, at the pin
   top on the view (FF)    275.7  u_group0/clk (bus_group)
                           483.0  u_group0/dn_ready (bus_group)
                           -0.2   slack (VIOLATED), flat

The ECO's slower twins aimed at 8 ps on the view, so the path kept a few
picoseconds at the top and none flat.

Reading the twin step on this path showed a second fault. A path's pins run
from the endpoint back to the clock's source, and the step took the endpoint
from the wrong end of that list. Every endpoint was then ``u_pma/tx_clk``,
whose hold slack is the worst of the block, so a swap stayed only where it
raised the block's worst hold. The step made 14 swaps on the layout of
ed09295 and left shift hold at FF at +0.3 ps.

A derate on the partitions' cell delays (``set_timing_derate -early
-cell_delay 0.96`` on the four instances) was tried first in one session. The
timer applies no derate to a view's arcs: the arc stayed at 209.5 ps and the
slack did not move.

Fixes
-----

* Every ECO session finds the registers that a partition's output reaches
  (473 behind 256 outputs) and gives their clock pins 16.3 ps of hold
  uncertainty in place of the clock's 8 ps. Hold repair and the slower twins
  then keep 8.3 ps more on those paths (4% of the view's 207 ps). Setup is
  not affected.
* The twin step reads the endpoint from the front of the path's pins, and the
  cells from there back to the launch.

Run
---

``make eco-chromite_gw gds-chromite_gw`` on commit 3cd8f19 (8 threads) took
24 minutes. The ECO's own readings, before and after:

===============================  ===============  ===============
ECO step                         ed09295          3cd8f19
===============================  ===============  ===============
hold buffers at FF, func         892              1,003
hold buffers at FF, shift        538              560
setup after the reroute, SS      -48.3 ps         -30.5 ps
Vt swaps for setup               173              145
slower twins (FF, shift, SS)     3, 10, 1         66, 19, 4
twins taken back for setup       0 of 14          0 of 89
setup at SS after the ECO        +11.2 ps         +21.4 ps
hold at FF after the ECO         +6.5 ps          +8.1 ps
hold at FF in shift              +0.3 ps          +8.1 ps
===============================  ===============  ===============

The ECO's hold figures include the 16.3 ps of uncertainty on the paths out of the partitions.
``signoff run signoff/chromite_gw.toml -j 8 --only slack,clocks,electrical``
then passed all three groups::

   pass setup/func/SS: 0.017176 ns (at least 0), u_ingress_buffer/word_index[0]$_SDFFE_PN0P_/QN to u_ingress_buffer/words_left[7]$_SDFFE_PN0P_/D
   pass hold/func/SS: 0.008405 ns (at least 0), u_gearbox_rx/block[36]$_SDFF_PN0_/QN to u_rx_fifo/g_storage[4].row_data[36]$_DFF_P_/D
   pass hold/func/FF: 0.00805 ns (at least 0), u_pcs_rx/rxd[2]$_SDFFE_PN1P_/QN to u_mac_rx/half_word[2]$_SDFF_PN0_/D
   pass hold/shift/FF: 0.00805 ns (at least 0), u_pcs_rx/rxd[2]$_SDFFE_PN1P_/QN to u_mac_rx/half_word[2]$_SDFF_PN0_/D
   pass port_skew/func/SS/core_clk: 0.045677 ns (at most 0.06205), u_can_rx_register/sampled[1]$_SDFF_PN1_/CLK at 0.6881, mean 0.6424; 0 of 32 port registers over
   pass slew/func/TT: 39.222 ps (at most 60), u_clk_rst/reset_stage2[0]$_SDFF_PN0_/CLK; 0 of 3755 pins over

``make flat-timing`` on the same layout (slack in ps)::

   corner  mode setup_wns hold_wns pma_tx_setup pma_tx_hold pma_rx_setup pma_rx_hold
       SS  func       8.9      8.4        275.3       648.1        837.9        71.0
       SS shift     676.9     30.5       1027.0        none        676.9        none
       FF  func     263.2      5.8        578.6       400.0        937.5        43.9
       FF shift     858.9      5.8       1079.2        none        858.9        none
   flat_timing: PASS

=======================  ===============  ===============
figure                   ed09295          3cd8f19
=======================  ===============  ===============
sign-off setup, SS       +11.2 ps         +17.2 ps
sign-off hold, FF func   +6.5 ps          +8.05 ps
sign-off hold, FF shift  +0.3 ps          +8.05 ps
port skew core_clk, SS   44.9 ps          45.7 ps
clock pin slew, TT       40.2 ps          39.2 ps
flat hold, FF func       -0.2 ps          +5.8 ps
flat hold, FF shift      -0.1 ps          +5.8 ps
flat setup, SS           +8.9 ps          +8.9 ps
=======================  ===============  ===============

Flat setup at SS is unchanged, since its worst path lies inside a partition.

Whole sign-off
--------------

``signoff run signoff/chromite_gw.toml -j 6 --record`` on the same layout
(44 minutes) gave the verdict of the previous layout::

   OPEN  ir           0 of 1 items passed, 527 s
   OPEN  power        2 of 3 items passed, 527 s
   OPEN  mutants      1 of 2 items passed, 2662 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN chromite_gw (not signed off): 26 passed; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, faults, record

It placed 33,508 cells in 4,160.7 um2 (4,146.6 um2 before) and routed
348,397 um of wire with 0 router and 0 DRC violations. Coverage stays at
96.9% of lines and 96.7% of branches. The two tool rows read as before with
signoff 1.6d. The figures went to ``runs/signoff.csv``.
