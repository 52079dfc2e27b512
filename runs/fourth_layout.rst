.. -----------------------------------------------------------------------------
.. fourth_layout.rst : fourth layout, gate copies and three ECO rounds
.. -----------------------------------------------------------------------------

Fourth layout
=============

The fourth layout was built with the frozen RTL of commit 8c9ce41 and the
flow of commit b23b3e1, at seven threads, from an empty build folder
(``build/flow10``). Synthesis, placement, the clock trees, routing and the
first two ECO rounds ran in one ``make flow-gds`` at commit 32f2634, whose
stage scripts equal b23b3e1's and whose recipe set four ECO rounds. That
build was stopped for time after the third round's extraction, the two-round
layout was kept as ``build/flow9``, and the third round was run with the
recipe's own commands on a copy of the folder. The database is therefore the
one that ``make`` gives at commit b23b3e1 by construction; that was not shown
by a second build. The whole sign-off then ran
as one ``make signoff`` on that folder (``build/signoff/flow10``, -j 12).

Changes from the third layout
-----------------------------

The changes are listed below, each with the run record that gives its
cause.

==========================================  =====================================================
Change                                      Cause and record
==========================================  =====================================================
Trunk, hub and channel roots for clk        clk skew 1.632 ns routed on the earlier tree
                                            (*Clock trees*, sections 1 to 4)
Guides from one full global route           An incremental pass ended with overflow and the
                                            router refused its guides (*Clock trees*, section 6)
Gate copies and free regions                clk skew 0.458 ns at placement on the trunk tree
                                            (*Clock trees*, section 7)
ECO mends electrical misses on extracted    11 slew and 17 capacitance pins that repair_design
loads                                       left on the third layout
Three ECO rounds                            Setup at -1.032 ns after the second round's routing
==========================================  =====================================================

Routing and ECO rounds
----------------------

Global routing ended with no overflow on any layer, with setup at -0.140 ns
and hold at +0.145 ns on the global route estimate. Detailed routing ended
with no violation. Each ECO round extracted the routed database at the slow
and fast corner, repaired at the slow corner, then hold in four sessions,
and routed the touched nets. The rounds are given below at the slow corner.

=====  ==================  ==================  ============  ============
Round  Extracted setup     After setup repair  Nets touched  Hold buffers
       (WNS / TNS, ns)     (estimated, ns)
=====  ==================  ==================  ============  ============
1      -0.131 / -0.242     +0.029              943           108
2      +0.085 / 0          +0.085              116           7
3      -1.033 / -6.221     +0.072              50            1
=====  ==================  ==================  ============  ============

The ECO rounds' repair_design added fanout buffers (fanout14627 and
fanout14810) on u_match_control.step_select[0], whose tree feeds the right
windows' select logic through sg13g2_buf_1 stages. After the second round's
routing they carried up to 0.30 pF at 1.5 ns of slew, and the path ended in
an sg13g2_nand4_1 driving 0.127 pF::

    Startpoint: u_core.u_matcher.u_match_control.step_select[0]$_DFFE_PN0P_
    Endpoint: u_core.u_matcher.u_right_enter.selected[45]$_DFF_P_
         8    0.301    1.541    1.461    8.861 v fanout14810/X (sg13g2_buf_1)
         1    0.127    2.262    1.910   11.340 v _56774_/Y (sg13g2_nand4_1)
                                        -1.032   slack (VIOLATED)

The third round repaired it. The flow's own extraction of the final database
then gave setup +0.104 ns and hold +0.184 ns at the slow corner and +0.032 ns
at the fast corner in func mode.

The ECO rounds read their extraction before the final stage renames the nets
that share a name with a cell, so 325 to 352 clock nets are read without
their wire resistance there (*Clock trees*, section 8). Sign-off and the
project's checks read the final database, in which no such net is left.

Sign-off figures
----------------

The whole sign-off (``make signoff``, -j 12, 75 minutes) ended ``SIGNOFF OPEN
baghlan (not signed off): 27 passed; open: clocks, electrical``. Its main
figures are listed below against the third layout's.

==================================  ========================  ========================
Figure                              Third layout              Fourth layout
==================================  ========================  ========================
Setup, worst (slow, func and bist)  +0.063 ns                 +0.104 ns
Hold, worst (every mode)            +0.045 ns (fast)          +0.032 ns (fast)
Clock pin slew (typical)            206 ps, 4 pins            114 ps, none over
Port skew (shift, slow)             -                         1.635 ns, 1 register
Slew, pins over (slow)              11                        2
Capacitance, pins over (slow)       17                        0
Antenna                             none                      none
Static IR drop, VDD / VSS           0.714% / 0.650%           0.758% / 0.686%
Current density, worst element      55.6%                     55.8%
Workload power                      210.6 mW                  211.6 mW
Clock power                         -                         24.8 mW
Utilisation                         51.15%                    50.82%
Wire length                         3,584 mm                  3,562 mm
DRC                                 clean (DRC-only run)      clean
LVS                                 26 of 26                  26 of 26
==================================  ========================  ========================

Two checks stay open. In shift mode the divider's register
u_clock_divider.dclk_high is a port register, and it is clocked at
1.018 ns against the clk mean of 2.653 ns (1.635 ns, limit 1.5 ns). The
clock tree stage taps the divider from the trunk so that the dclk_div
registers land on the clk mean (dclk_div mean 2.645 ns against clk's
2.660 ns at slow), which puts the divider's own register early. Two pins
miss slew at slow in every mode::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_bist_acc01/eco3_slew14837/A 3.33 ns
    (at most 2.507), u_core.u_bist_acc01/_299_/Y 3.328 ns (at most 2.507)

The second and third rounds each put a buffer beside the load pin of this
net, which leaves the weak driver with the same long wire.

The clock report (``scripts/clock_report`` with the run's slow extraction)
misses one budget: clk skew 0.586 ns over 8,298 registers (budget 0.35 ns),
from 2.625 ns (u_line0 read registers) to 3.212 ns (lane 0 registers behind
the seventh lane gate copy). Insertion is within its 3.6 ns budget, the SRAM
lead is 0.700 ns, pclk skew 0.185 ns and dclk_div skew 0.307 ns. Before the
ECO rounds the same reading gave 0.441 ns (*Clock trees*, section 8). The
latest registers now sit behind a clock leaf buffer that the second round
put on a far group of loads, which adds 0.219 ns::

    0.264    2.256 ^ u_core.u_matcher.u_lane_gate.u_cell_clone_7/GCLK (sg13g2_slgcp_1)
    0.255    2.991 ^ clkbuf_5_1__f_u_core.u_matcher.g_lane[0].u_lane.clk_clone_7/X (sg13g2_buf_8)
    0.219    3.209 ^ clock_leaf14804/X (sg13g2_buf_8)

The slack correlation check gives the flow's own reading of the final
database equal to sign-off's on the 100 worst setup endpoints (largest
difference below 0.00005 ns, worst +0.1039 ns in both).

Project checks and supply maps
------------------------------

The project's checks ran in the same ``make signoff`` on the final netlist
and the run's results::

    four_state: PASS, rtl
    four_state: PASS, build/flow10/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow10/final.v with slow corner delays
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow10/final.v with fast corner delays
    scan_shift: PASS, every chain of build/flow10/final.v shifts its pattern unchanged
    current_density: worst element at 55.79% of the DC limit (limit 70%)
    clock_report: FAIL, 1 misses in build/flow10/13_final.odb
    check_layers: pass, no signal or clock wiring above Metal5
    slack_correlation: PASS, the 100 worst sign-off setup endpoints lie within 0.100 ns of the flow

``make checks-bad`` on the same build then saw every check fail on its bad
input, as expected (16 cases).

The supply maps (``ir_drop.png`` and ``current_density.png``) read the run's
current files at 1.25 times its workload power. That power, 211.6 mW at the
typical corner, comes from the bench's workload activity on the final
netlist without cell delays, with the SRAMs' typical Liberty figures
(134.4 mW, an estimate).
The worst static drop is then 11.37 mV on VDD and 10.28 mV on VSS, at the
clock hub beside the core's center (1495, 1360 um) as in sign-off's own
drop at the workload power (9.1 mV and 8.23 mV). The worst supply element is
a VSS TopVia1 cut of the core ring at (2644.5, 377.7) um, at 55.79% of its
DC limit, and the worst VDD element is a Metal1 rail segment at 40.64%. The
floorplan check holds the 300 um clear corner at the northeast free of
cells, wires and grid on the placed database, and was not run on the final
one.

Not checked
-----------

The build was not one uninterrupted ``make signoff`` at a single commit: it
was stopped after the second round and finished by hand with the recipe's
commands, as described above. The layout of two rounds (``build/flow9``) was
judged by sign-off up to the decks and failed setup (-1.032 ns, 8 endpoints),
slew (2 pins), capacitance (2 pins) and the divider's port skew; that run was
stopped when the third round's layout was ready. The release bars
(``signoff run --release``) and a ``make signoff`` from a fresh clone were
not run. Shift and bist mode were not timed by the flow's own checks of the
final database, only by sign-off.
