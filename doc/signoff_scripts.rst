Own sign-off scripts
====================

The ``signoff`` command judges each level on its own and does not trace scan chains, time the
levels flat, read every clock tree pin against the constraints' clock path limit at each corner
or count the Vt mix, and its IR check cannot run on the top. Six scripts of the project cover
these checks, and two more prove that the top's mode exceptions on scan flops are true. Each one reads the database or netlist of the stage named by
``OWN_STAGE`` (``6_final`` unless given), writes its reports under ``build/own_checks/`` and
exits non-zero on a miss, and also when it cannot run (a missing file, tool or report section,
an unparsed line, a simulator error or a time-out).

==========================  ==============================  ============================================
make target                 script                          bound
==========================  ==============================  ============================================
``scan-shift-bus_group``    ``scripts/scan_shift.py``       4 chains, each returns its pattern
``scan-shift-chromite_gw``  ``scripts/scan_shift.py``       20 chains, each returns its pattern
``flat-timing``             ``scripts/flat_timing.py``      no negative setup or hold slack, PMA pins
                                                            included, and no clock pin over 85 ps of
                                                            slew, at SS and FF in func and shift
``clock-slew-bus_group``    ``scripts/flat_timing.py``      no clock pin of the level alone over its
                                                            constraints' clock path limit, at SS, TT
                                                            and FF in func and shift
``clock-slew-chromite_gw``  ``scripts/flat_timing.py``      as above, for the top with the partition's
                                                            timing views
``vt-share-bus_group``      ``scripts/vt_share.py``         SLVT at most 35% of standard cells
``vt-share-chromite_gw``    ``scripts/vt_share.py``         SLVT at most 35% of standard cells
``ir-chromite_gw``          ``scripts/ir_drop.py``          static drop of the top on VDD, VSS and VDDA
                                                            at most 2% of 0.70 V
``shift-capture``           ``scripts/shift_capture.py``    every scan flop's ``SE`` takes ``scan_en``
                                                            through buffers alone, and its next state
                                                            with ``SE`` at 1 does not read ``D``; every
                                                            clock gate's ``SE`` takes ``scan_en`` or
                                                            ``scan_mode`` through buffers alone
``partition-pins``          ``scripts/partition_pins.py``   the partition's ``scan_in`` reaches only
                                                            ``SI`` pins, its other inputs only ``D``
                                                            pins and clock gate enables, and
                                                            each flop ignores the other pin in its mode
==========================  ==============================  ============================================

``make own-checks`` runs them all together with ``check-floorplan-bus_group`` and
``check-floorplan-chromite_gw``, which hold each level to the utilization of 56% and the top's
channels between partitions to at most 10 um. Every target runs even when an earlier one fails,
and the make target fails if any of them did. The partition's static IR drop is measured by
``signoff`` itself. Its check of the top stops without the workload's power, because the PMA
model's clock pins show it no running clock, so ``ir_drop.py`` stands in for it at the top.

Power, register banks and port traces
-------------------------------------

Three more scripts measure rather than bound. ``make power-bus_group`` and ``make
power-chromite_gw`` run ``scripts/power_table.py``, which gives a level's power at TT by group
(clock network, registers, combinational, SRAMs), by unit and its leakage by Vt. For the
partition's workload it sorts the sign-off's own instance table and figures. Elsewhere it reads
the routed level with the flow's extraction and the activity of an RTL trace of a bench run
(``scripts/workload_activity.py``): each register takes the activity of the register bit that it
is named after, every other pin is left to the timer and held to one change a cycle, and each
SRAM is also charged its 3 mW estimate, listed apart. A trace without the level's scope, fewer
than 90% of the registers matched, or a sign-off folder without its report stops it
(``make power-case`` shows both). ``make register-banks-bus_group`` and
``register-banks-chromite_gw`` run ``scripts/register_banks.py``, which finds the register banks
of the RTL and counts the share of the workload's cycles in which each loads, by running the
bench on a Yosys netlist of the RTL with each load condition kept as a wire. ``make
port-trace-bus_group`` and ``port-trace-chromite_gw`` run ``scripts/port_trace_compare.py``,
which runs every bench run on the working tree and on a reference commit (``REFERENCE``, 650cca4
unless given) and compares the values at the level's ports in every cycle. It fails on the first
difference, and also when a trace holds any signal other than the ports. In the top's ``resets``
run, which starts from random values, a difference counts only where two seeds of the reference
agree.

Scan shift
----------

``scan_shift.py`` traces every chain from ``scan_in[k]`` to ``scan_out[k]`` in the level's
netlist. From each scan flop's ``QN`` it follows the net through buffers and inverters, and
through the ports of a partition instance into the partition's own netlist, to exactly one
``SI`` pin or to ``scan_out[k]``. A net that reaches no scan input, two of them or a port of
another chain stops the check, as do a net with two drivers, a missing port and a chain without
flops. The trace gives each chain's length and its inversion. ASAP7 scan flops (``SDFHx*``) have
only ``QN``, so every stage inverts, and an odd count of flops and inverters inverts the chain.

The netlist is then simulated in Verilator (``--binary --timing``). The cell models are written
by the script from the kit's Liberty: ``function`` for outputs, ``ff`` and ``latch`` groups with
``next_state``, ``clear`` and ``preset`` for state. The kit's own Verilog cells are RVT only and
leave out cells that the flow uses, so they are not read. The clock gate is described only by a
``statetable``, which is not translated. Its model is written from the Liberty's clock-gate pin
attributes as a latch that is open while the clock is low. Macros and the PMA drive zeros.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 in the top, and ``scan_en`` at 1 in the
partition, with ``rst_n`` released and every other input at 0. Each chain is given a random
pattern of its length plus 16 bits at the 10 ns ``scan_clk`` (``clk`` in the partition), and
``scan_out[k]`` is sampled before every rising edge. The chain passes when the pattern comes
back exactly as many cycles later as the trace has flops, with the traced inversion. A chain
that returns the pattern with another delay or polarity is reported with the measured figures.

The top's chains 4g+4 to 4g+7 run through ``u_group<g>``, so the top is simulated with the
partition's netlist under each of its four copies.

Flat timing
-----------

``flat_timing.py`` runs ``scripts/flat_timing.tcl`` in ``sta``, one session for each corner and
mode, since a session with several corners mixes their generated clock latencies. Each session
reads:

* the Liberty of the corner (SS or FF) for LVT, SLVT and RVT cells, the three fakeram views and
  ``views/uplink_pma_ss.lib`` or ``uplink_pma_ff.lib``,
* the netlist of ``bus_group`` once and that of ``chromite_gw``, linked so that the top's four
  instances ``u_group0`` to ``u_group3`` take the partition's netlist,
* the top's SPEF, and the partition's SPEF once for each copy with ``read_spef -path``,
* ``constraints/chromite_gw_func.sdc`` or ``chromite_gw_shift.sdc``.

The top's constraints name only the top's SRAMs, so the session adds the same 10% derate on the
partitions' SRAMs, whose views are typical only. Any warning that an object was not found, a
black box other than tap or filler cells, or a SPEF warning fails the session, which shows that
the top's constraints resolve on the flat netlist. Each session prints the setup and hold WNS
and TNS of the whole design and, from the PMA pins, the worst setup and hold slack of the
``tx_data`` checks at ``u_pma`` and of the ``rx_data`` capture paths. The driver fails when a
corner or mode did not run, when a report section or figure is missing, and on any negative
slack. In mode shift the PMA clocks have no hold check against ``scan_clk``, so a missing hold
path is accepted there and nowhere else.

The session also sorts the drivers that the SPEF leaves without parasitics, as
``report_parasitic_annotation -report_unannotated`` lists them, by their net:

=============  ===========================================================  ======
column         driver                                                       result
=============  ===========================================================  ======
``no_net``     connected to no net, as the tree builder's dummy loads and   passes
               the SRAMs' unused outputs are
``no_load``    on a net that reaches no cell input and no output port       passes
``with_load``  on a net with at least one load                              fails
=============  ===========================================================  ======

Loads are counted on the flat net, through the partitions' ports. The failure names the first
five such nets with the count of their loads, and ``unannotated.rpt`` lists every unannotated
driver with its kind. A driver annotated only in part (``partly_annotated``) fails as well,
since the netlist and the SPEF then disagree. A line of the report in another form, a missing
section, a count that differs from the list and a listed pin that the netlist lacks stop the
session. With ``--case TOP NETLIST SPEF`` the script runs only this check, on a small netlist
at SS.

Each session also reads the slew at every leaf pin that a clock reaches in both levels: the
buffers, gates and muxes of the trees and the clock pins of registers and macros. The bound is the
clock path limit of the mode's constraints (``set_max_transition -clock_path``, 85 ps, derived in
the specification under Clock tree), and ``--clock-slew-limit`` can only lower it. Constraints
that set no such limit, or two different ones, stop the session. The summary gives the worst pin
of the trees and the worst clock pin of a register or macro, and ``clock_slew_over.rpt`` lists
every pin over the bound. A session that finds no clock pin fails.

With ``--level bus_group`` or ``--level chromite_gw`` the script reads one level alone, with its
own netlist, SPEF and constraints of each mode, at SS, TT and FF. At the top, the partition is
read through its timing view of the corner. These sessions make only the annotation and clock
pin checks. They read what the flat run does not: the partition's clock port driven by the
constraints' driving cell (``BUFx2``, RVT), and the typical corner. ``make clock-slew-bus_group``
and ``make clock-slew-chromite_gw`` run them.

The stage is an argument. Routed stages need the flow's extracted SPEF (an extraction by
``signoff`` can be given instead with ``--spef BLOCK=FILE``). Placed stages have no SPEF, so the
driver writes one for each level with ``estimate_parasitics -placement`` and the flow's wire
settings, and keeps clocks ideal because the tree is not built. The summary names the
parasitics and clocks used, so figures from such a run read as estimates.

VT share
--------

``vt_share.py`` counts the kit's standard cells of one level, from its database or its netlist,
with a hierarchical netlist counted once per instance. Fill, tap and decap cells, macros and
hardened partitions are left out. The SLVT cells are those whose names end in ``_SL``. The level
fails when they are more than 35% of its cells.

Shift capture
-------------

The shift mode's constraints cut hold on the functional inputs (``D``) of the scan flops between
the RX and core registers, since the RX tree reaches its registers some 450 ps before the core
tree does. ``shift_capture.py`` proves that no such input is captured in shift. It traces the
``SE`` pin of every scan flop in the final netlists of the top and of the partition back to the
``scan_en`` port, through the partition's port where the flop lies inside it, and fails on any
cell other than a buffer on the way, inverters included. It then reads the ``next_state`` of
every scan flop cell that the netlists use from the kit's Liberty and evaluates it for both
values of ``D`` and ``SI`` with ``SE`` at 1. The shift mode holds ``scan_en`` at 1 by case
analysis, so the next state is ``SI``'s alone.

Partition pins
--------------

The top reads ``bus_group`` through one Liberty view that serves both modes, so it times every
input pin of ``u_group0`` to ``u_group3`` in func and in shift. At some pins one of the two modes
has no capture behind the check, and the top's constraints cut the paths through those pins:

=====  ======================================================  =====================================
mode   pins of each ``u_group<g>``                              reason
=====  ======================================================  =====================================
func   ``scan_in[3:0]``                                         ``scan_en`` is 0, every scan flop
                                                                takes ``D``
shift  ``can_rx``, ``lin_rx``, ``dn_data``, ``dn_last``,        ``scan_en`` is 1, every scan flop
       ``dn_valid``, ``cfg_req_valid``, ``cfg_req_first``,      takes ``SI``
       ``cfg_req_data``, ``up_ready``, ``rst_n``
=====  ======================================================  =====================================

Setup and hold are both cut, since the flop takes the other input at every edge. Left in, the two
modes pull repair in opposite directions on the same wires. The top's sign-off on the layout of
commit 4e70236 read shift hold of -30.3 ps at FF from ``scan_in[5]`` to ``u_group0/scan_in[1]``,
and an ECO trial that repaired it left the functional setup of the scan inputs 121.4 ps short. The
same sign-off read shift hold of -12.0 ps at FF at the CAN and LIN inputs, whose functional setup
missed by 15.7 ps at SS. A cut of hold alone in shift would leave the ``can_rx`` and ``lin_rx``
ports timed for setup without hold, which the sign-off refuses. The pins are named as through
points, so that the cut holds as well in ``flat_timing.py``, which reads the partitions as
netlists. A path that ran on through a partition to one of its outputs would be cut with them, so
the proof allows none.

``partition_pins.py`` proves from the partition's final netlist and the kit's Liberty that no
cut check has a capture:

* each bit of ``scan_in`` reaches, through buffers and inverters alone, only ``SI`` pins of
  scan flops, and no output port;
* every other input except ``clk`` and ``scan_en`` reaches, through combinational cells, only
  ``D`` pins of scan flops and enables of clock gates whose test enable opens them. An output
  port, an SRAM pin, a clock pin, an ``SI`` or ``SE`` pin and a flop without scan stop the
  check;
* the ``SE`` pin of every flop reached, and the test enable of every clock gate, takes the
  ``scan_en`` port through buffers alone;
* the ``next_state`` of each scan flop cell does not read ``SI`` with ``SE`` at 0, nor ``D`` with
  ``SE`` at 1.

``shift_capture.py`` proves the top's side: each partition's ``scan_en`` pin takes the top's
``scan_en`` port through buffers alone, and the modes hold that port at 0 and 1 by case
analysis.

The top's own chains are not cut. The kit's ``SDFH`` has three setup and hold arcs on ``SI``, two
with a ``when`` on ``SE`` and one without, so case analysis on ``scan_en`` leaves ``SI`` timed
in func. On the same layout the first ``SI`` pins behind ``scan_in[3:0]`` keep at least 97.9 ps
of functional setup at SS and 75.5 ps of hold at FF, so repair in shift does not reach the
functional limit there.

IR drop
-------

``ir_drop.py`` runs ``scripts/ir_drop.tcl`` in OpenROAD on the routed top (``.odb``, ``.sdc``
and ``.spef`` of the stage, which must be routed) and solves VDD, VSS and VDDA with its power grid analysis. It uses 4
threads and only reads the flow's results. Each net is fed at its bump sites, the list
``[power] sources`` of ``signoff/chromite_gw.toml`` that ``make bump-sources`` writes, six points
along 9.6 um of the strap for each bump. A point feeds a square of the width of the M9 strap under
it. A point that lies on no wire of the net's highest layer stops the check. Layer resistances are the flow's: the kit's figures for M1 to M7 and
the extraction rules' sheet figures for M8 and M9, which the flow sets before its final report.

Power is taken at the typical corner and its 0.70 V supply, as the sign-off takes it. The
session reads the kit's TT Liberty, the SRAM view, ``uplink_pma_tt.lib`` and the partition's TT
view, listed by the script. The flow's own typical corner of the top would read the SS views of
the PMA and the partition. Each instance draws:

==========================  =====================================================================
instance                    power
==========================  =====================================================================
top's own cells             Liberty power at the activity of the workload run (see below)
``bus_group``, each copy    ``power_mw`` of the partition's sign-off run in ``runs/signoff.csv``
``fakeram_256x128``, each   ``power.macro_mw`` of the top's limits file (3 mW)
``u_pma``                   8 mW on VDD, 40 mW on VDDA and their sum on VSS
==========================  =====================================================================

The power that Liberty already gives these instances is subtracted, so each draws exactly its
figure. The PMA's split is checked against its 48 mW in the limits file.

The activity comes from the top bench's ``workload`` run on the RTL. ``workload_activity.py``
builds it with Verilator through ``tb/bench_debug.py``, traces the top's own signals and the
partitions' ports over core cycles 5,000 to 9,000, when the payload pools are full and the line
carries minimum frames back to back, and writes a SAIF. It fails if the bench reports an error,
if the run stops before the window ends, or if the window holds fewer than 95% of the frames that
line rate gives. ``read_saif`` annotates the ports and the macros' pins. The netlist renames the
registers' outputs, so each flop takes the activity of the register bit that its instance is named
after, with the duty inverted on ``QN``. The check fails if fewer than 90% of the top's flops match. The
timer propagates the rest, and where it adds up every input's changes at a gate (over 100 a cycle
in the CRC trees), a pin is held to one change a cycle of its clock, as in a run without cell
delays. The log gives the top's own power vectorless, with the trace, and after that cap.

The drop is read at every supply pin of a cell or macro (filler and tap cells have none that
count) and taken as a share of 0.70 V on each net. The bound is ``ir_drop_pct`` of the top's
limits file, 2%, which is the top's share of the specification's 3% on VDD and its 2% on VDDA.
VSS is held to the same bound. ``build/own_checks/ir/ir_drop.rpt`` gives, for each net, the worst
pin with its location and instance, and the worst pin of the partitions, the SRAMs and the PMA.
The script fails when a net is over the bound, and also when a file, a TOML section or a psm
report is missing, when openroad stops or a line of its output cannot be read, and when the
flow rewrites the inputs during the run.

Bad inputs
----------

``make own-checks-cases`` runs each script on a bad input from ``tests/cases/`` and fails if any
of them passes or fails for another reason. The last case needs placed databases of both levels.
``make ir-case-chromite_gw`` runs ``ir_drop.py`` on a copy of the top's configuration without
its bump sites, and on a SAIF whose scope is not the bench's.

==================================================  ==============================================
input                                               result
==================================================  ==============================================
``scan/scan_case.v``, chains of 3 and 2 flops       passes, both chains inverted
``scan/scan_case_broken.v``, the third flop's       fails, chain 0 broken after 2 flops
``SI`` on functional data
``scan/scan_case_tied.v``, a tie cell on            fails, ``scan_out[0]`` has 2 drivers
``scan_out[0]``
``scan/scan_case.v`` with ``scan_en`` held at 0     fails, the chains never give the pattern back
``scan/scan_case.v`` with 3 chains asked for        fails, ``scan_in`` is not 3 bits wide
``vt/vt_case.v``, 2 of 4 cells SLVT                 fails, SLVT 50.0%
``flat_timing`` on a folder without ``6_final``     fails, missing netlist
``flat_timing/annotation_case.v`` with              passes, one driver without a net and two
``annotation_case.spef``, only nets without loads   without a load
left out
``annotation_missing.spef``, also without the       fails, ``u_part/data_out`` has 1 load
partition's output net
``flat_timing/chromite_gw_func.sdc``, a pin that    fails, Warning 363, pin not found
the flat netlist does not have
``flat_timing`` on the routed levels with a clock   fails, 240 clock pins over 30 ps at FF
slew bound of 30 ps
``flat_timing --level bus_group`` on the routed     fails, clock pins over 30 ps at FF
partition with a clock slew bound of 30 ps
``clock_slew/bus_group_func.sdc``, a clock without  fails, the constraints set no clock path
a clock path transition limit                       transition limit
``chromite_gw.toml`` without ``sources``            fails, no ``[power]`` sources
``shift/plain_case.v``, ``SE`` behind a buffer      passes
``shift/shift_case.v``, ``SE`` behind two           fails, an inverter drives ``SE``
inverters
``shift/data_flop.lib``, a next state that reads    fails, the next state depends on ``D`` with
``D`` with ``SE`` at 1                              ``SE`` at 1
``partition_pins/pins_case.v``, a scan input        passes
through two inverters and a clock gate enable
reached from a functional input
``partition_pins/pins_scan_data.v``,                fails, ``scan_in[1]`` reaches a ``D`` pin
``scan_in[1]`` on a ``D`` pin
``partition_pins/pins_sram.v``, ``can_rx[1]`` on    fails, ``can_rx[1]`` reaches ``ce_in`` of
an SRAM's enables                                   ``fakeram_256x64``
``partition_pins/pins_feedthrough.v``, ``rst_n``    fails, ``rst_n`` reaches the output port
and ``can_rx[1]`` through a gate to ``can_tx``      ``can_tx``
==================================================  ==============================================

Results
-------

On the routed levels of release 1.1 (the partition of *bus_group reshaped for release 1.1* and
the top of commit ef218ed after its ECO), from ``make handoff`` and ``make own-checks``:

============================  ======================================================================
script and level              result at ``6_final``
============================  ======================================================================
``vt_share`` bus_group        PASS, SLVT 17.9% of 59,556 cells
``vt_share`` chromite_gw      PASS, SLVT 21.7% of 26,473 cells
``scan_shift`` bus_group      PASS, 4 chains, 8,250 flops
``scan_shift`` chromite_gw    PASS, 20 chains, 36,823 flops
``check_floorplan``           PASS for both levels
``shift_capture``             PASS
``partition_pins``            PASS
``flat_timing``               PASS; setup +22.8 ps at SS in func, hold +13.8 ps at SS and +8.1 ps
                              at FF; every tree pin within 85 ps; the PMA's TX and RX timing met at
                              both corners; no unannotated driver with a load
``ir_drop``                   PASS, see below
``vdda_check``                PASS, VDDA reaches only the PMA's VDDA pins and its 36 bump sites
``model_check``               PASS, 56 arcs in func and 37 in shift agree to 0.0 ps at SS and FF
============================  ======================================================================

``ir_drop`` on the routed top, on the traced activity of the workload run:

======  ===================  ============================================================
net     worst drop           place
======  ===================  ============================================================
VDD     11.47 mV (1.64%)     (376.81, 100.28), ``u_group3``
VSS     12.81 mV (1.83%)     (499.20, 48.98), ``u_pma``
VDDA    1.99 mV (0.28%)      (499.20, 38.90), ``u_pma``, fed at its six bumps
======  ===================  ============================================================

The drops read the same as on the layout of commit 1bfd710 to the hundredth; their worst points
lie in a partition and in the PMA, which the top's ECOs of this release did not change.

The clock pins' slew from ``flat_timing`` (worst pin, in ps):

======  ======  ===============================================  ================================
corner  mode    tree                                             clock pin of a register or macro
======  ======  ===============================================  ================================
SS      func    83.7, ``u_clk_rst/u_axi_clock_gate/u_cell/CLK``  58.7
SS      shift   83.7, ``u_clk_rst/u_axi_clock_gate/u_cell/CLK``  58.7
FF      func    76.9, ``u_clk_rst/u_axi_clock_gate/u_cell/CLK``  49.3
FF      shift   76.9, ``u_clk_rst/u_axi_clock_gate/u_cell/CLK``  49.3
======  ======  ===============================================  ================================

On the top of commit 1bfd710 the worst tree pin was the input of the spine trunk's second
repeater, at 96.1 ps at SS behind a BUFx24, and on that of commit fe7ca0e the scan clock trunk's
first buffer at 101.1 ps in shift, 58 um from its pin. The ECO now splits the first net and puts
a buffer beside the pin of the second (specification, *ECO on the routed top*).

Release 1.0's results (the partition of commit bc23627 and the top of commit 3cd8f19) are in the
run records *Release 1.0* and *Clean-checkout sign-off of commit bdc89a2*.
