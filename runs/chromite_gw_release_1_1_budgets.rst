Port budgets on the placed top of release 1.1
=============================================

The partition's port budgets were set from the top's shares on the placed top of commit 78478d5
(run record *Scan, reset and port budgets on the placed top*), each share rounded up to 5 ps plus
100 ps for the tree's skew and routing. Release 1.1 moved the Ethernet header registers to the
east end and merges the five configuration responses beside each group on their way west
(specification, *Configuration beats* and *Floorplan*), so the shares were measured again with
the same script on the placed top of release 1.1, the placement under the layout of commit
ef218ed (``3_place.odb``; the stage's inputs have not changed since).

The script ran in the flow's own session at 4 threads, in under three minutes::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/chromite_gw/config.mk PROJECT=$PWD \
     WORK_HOME=$PWD/build/flow/chromite_gw NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R' \
     run RUN_SCRIPT=$PWD/flow/chromite_gw/budgets.tcl BUDGET_STAGE=3_place

Its report (``partition_budgets.rpt``), worst bit over the four copies at SS, wires estimated
from placement, clocks propagated with no tree built yet::

   group          way      worst_ps  pin
   rst_n          input       240.8  u_group0/rst_n
   up_ready       input       172.8  u_group0/up_ready
   dn_link        input       196.5  u_group0/dn_valid
   cfg_req        input       513.2  u_group2/cfg_req_data[5]
   up_link        output      309.7  u_group0/up_valid
   dn_ready       output      637.2  u_group0/dn_ready
   cfg_req_ready  output      445.1  u_group3/cfg_req_ready
   cfg_rsp        output      477.6  u_group3/cfg_rsp_valid
   irq            output      415.7  u_group2/irq

================ ====== ================= ============ ========= ================
pins             way    share at 78478d5  release 1.1  budget    left of budget
================ ====== ================= ============ ========= ================
rst_n            in     242.5 ps          240.8 ps     345 ps    104.2 ps
up_ready         in     153.3 ps          172.8 ps     255 ps    82.2 ps
dn link          in     256.6 ps          196.5 ps     360 ps    163.5 ps
cfg requests     in     486.3 ps          513.2 ps     590 ps    76.8 ps
up link          out    228.7 ps          309.7 ps     330 ps    20.3 ps
dn_ready         out    780.3 ps          637.2 ps     885 ps    247.8 ps
cfg_req_ready    out    515.5 ps          445.1 ps     620 ps    174.9 ps
cfg responses    out    375.4 ps          477.6 ps     480 ps    2.4 ps
irq              out    421.1 ps          415.7 ps     525 ps    109.3 ps
================ ====== ================= ============ ========= ================

Every share lies within its budget. The up link and the configuration responses use most of the
100 ps that the budgets leave for the tree's skew and routing. The worst up-link bit is that of
G0, the partition furthest west, and the worst response bit that of G3, the partition furthest
east, whose beat passes the merges beside the other three groups. The budgets were not changed, because the partition is signed off against them
(run record *bus_group reshaped for release 1.1*). The routed layout carries the same paths with
extracted parasitics and the built tree in flat timing across both levels, where setup at SS is
+22.8 ps (run record *The top's core tree in three parts*, sixth run).

The same script on the final database (``BUDGET_STAGE=6_final``) read the outputs within 18 ps of
these figures (up link 327.5 ps, configuration responses 475.4 ps), and the inputs about 740 ps
later, because the constraints propagate the clocks (``set_propagated_clock``), so that the
built tree enters each launch there; those input figures are not comparable with the budgets and are not used.

Not done: a budget taken from the routed top with its tree, and any change of the budgets.
