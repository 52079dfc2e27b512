.. -----------------------------------------------------------------------------
.. sixth_layout.rst : sixth layout, release 1.3
.. -----------------------------------------------------------------------------

Sixth layout
============

The sixth layout is a full re-spin of the chip with revision 2 in the RTL, on the floorplan,
pad ring, SRAM columns, clear corner and power grid of the fifth layout. Each build below ran
one ``make signoff`` from an empty build folder in a fresh clone (build/flow, sign-off in
build/signoff/full, project checks in build/checks). The first (commit 03cacaf) and second
(74c6528) builds did not pass; the third attempt's fourth build (commit 2ca6109, section *Fourth
build*) ended SIGNOFF PASS with signoff/pending empty and every project check passing, and is
release 1.3.

Changes from the fifth layout
-----------------------------

Each change answers a line of an earlier report.

==========================================  =====================================================
Change                                      Cause
==========================================  =====================================================
Revision 2 in rtl/, model/ and tb/          Release 1.2 carried it as an ECO with patches; the
(CONF_MIN, ID 0xB522, threshold case)       re-spin takes it into the base layers
Step select in 16 copies of 8 bits, each    Fifth layout, worst setup path:
with its own enable (module step_select)    ``step_select[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)``
                                            drove 0.262 pF at 1.35 ns of slew into all 128 AND
                                            terms of both right windows
40 spare cell groups after global           The fifth layout has no spare cell, so revision 2
placement (flow/spares.tcl)                 needed every mask
A diode beside each driven SRAM input,      Stricter antenna reading of the fifth layout's GDS:
before the global route repairs             ``A_ADDR[4]`` and ``A_DIN[57]`` of u_line0 at 203.7
(flow/sram_diodes.tcl)                      and 203.4 against 200
Stricter antenna reading and pad list       Both were read by hand on earlier layouts
check in ``make signoff``
==========================================  =====================================================

The first form of the copies shifted a one-hot register like the single one. Synthesis then
merged the copies bit by bit, because the first bits of all copies have the same load and enable,
and the netlist held 16 select flops again. Copies kept as modules of their own were not merged,
but the clock tree stage then stopped in ``repair_design`` after removing its unloaded clock
buffers::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: cts.tcl, 986 ORD-2018

In the form built, each copy moves on while one of its own lower bits is set, which follows
step_index exactly and gives every copy inputs of its own. The netlist holds 128 copy flops.

First build: diodes beside the pins
-----------------------------------

The first build (commit 03cacaf, ``make signoff FLOW_THREADS=7`` from an empty build folder in a
fresh clone) placed the diodes 12 um beyond the pin edge of each SRAM, among the SRAM read
registers. A second build of the same commit at the same thread count, in the working build
folder, ran about 20 minutes ahead of it with the same figures up to the ECO rounds, and the
first build was stopped during its third ECO round, since its rounds were not converging. The
figures below are the flow's own (slow corner, func mode).

=======================  ==========  ==========  =========================================
Stage                    WNS (ns)    TNS (ns)    Note
=======================  ==========  ==========  =========================================
Placement                -0.665      -13.06      issue_delay[2] to line_addr[35]
Clock trees              +0.033      0.00
Hold repair              +0.036      -
Global route             -0.492      -1.32       no overflow
ECO round 1, extracted   -0.538      -1.57       repaired to +0.051 on the estimate
ECO round 2, extracted   -0.418      -           repaired to +0.056
ECO round 3, extracted   -0.838      -5.72       repaired to +0.117
ECO round 4, extracted   -0.968      -           repaired to +0.130
=======================  ==========  ==========  =========================================

From the third round only three endpoints failed, line_addr[0] to [2] of the line memory, whose
select logic starts at match_control's issue_delay[2] (synthesis merges the line memory's own
delay of slot_issue into it) and reaches the line SRAMs' address registers through long nets::

    0.451    3.698 v u_core.u_matcher.u_match_control.issue_delay[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.890    6.175 ^ _39109_/Y (sg13g2_nand2_2)              0.368 pF
    1.101    8.035 ^ _39113_/Y (sg13g2_nor2_2)               0.179 pF
    1.421   11.118 ^ load_slew15211/X (sg13g2_buf_1)         0.299 pF, 1.88 ns slew
                     -0.968   slack (VIOLATED)

The capture registers were also clocked 0.38 ns before the launch register, and the clk
registers spread over 0.396 ns on the third and fourth rounds' extraction, with no branch left
for the balance step to move (``best predicted skew 0.396 ns``). Each round repaired on nets that
it estimated without wire: the resizer warned ``[WARNING EST-0027] no estimated parasitics. Using
wire load models.`` in every repair session, so a buffer that it placed on a long net looked
fast until the net was routed. Estimating the placement first and reading the extraction over
it stopped the repair with ``[ERROR EST-0104] inconsistent parasitics state``, so the rounds were
left as they are.

The global route stage was then run three times on the first build's hold-repaired database:

=====================================  ==========  ==========
Diodes                                 WNS (ns)    TNS (ns)
=====================================  ==========  ==========
None                                   -0.161      -0.17
Beside the pins (first build)          -0.492      -1.32
Five rows beyond the halo              -0.273      -0.73
=====================================  ==========  ==========

The diodes beside the pins sat in the rows that the placement stage gives the SRAM read
registers and the cells behind them. Five rows out they cost 0.11 ns, and the worst path of the
global route estimate became the accumulator read path (acc3.rdata[33] to new_sums[31], -0.140
ns after a fresh global route), which the ECO rounds of the fifth layout closed. The second build
takes the diodes five rows out.

Second build
------------

The second build (commit 74c6528, ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=11
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone) repeats the first up to the
clock trees, with the diodes five rows out.

=======================  ==========  ==========  =========================================
Stage                    WNS (ns)    TNS (ns)    Note
=======================  ==========  ==========  =========================================
Placement                -0.665      -13.06      as the first build
Global route             -0.273      -0.73       no overflow, 1,788 diodes
ECO round 1, extracted   -0.116      -           repaired to +0.076 on the estimate
ECO round 2, extracted   -0.244      -           clk skew 0.484 ns, 0.319 predicted after
                                                 the balance step; repaired to +0.086
ECO round 3, extracted   -0.214      -           clk skew 0.380 ns, no branch left to
                                                 move; repaired to +0.053
ECO round 4, extracted   -1.432      -           clk skew 0.369 ns; repaired to +0.102
Sign-off                 -0.065      -0.10       2 of 19,194 endpoints, func and bist
=======================  ==========  ==========  =========================================

The flow reached its final database and GDS at 01:17, 1 h 43 min after the start, and the whole
sign-off began. It ended ``SIGNOFF FAIL baghlan (not signed off): 27 passed; failed: slack,
goals; not applicable: frozen, rebuilt, levels, faults, record``. Some of its lines::

    PASS  structure    6 of 6 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  grid         11 of 11 items passed, 134 s
    FAIL  slack        55 of 57 items passed, 201 s
            fail setup/func/slow_1p08V_125C: -0.064939 ns (at least 0), u_core.u_acc2.rdata[49]$_SDFF_PN0_/Q
            to u_core.u_matcher.g_lane[1].u_lane.new_sums[31]$_DFF_P_/D; 2 of 19194 endpoints miss, by 0.1044 ns in all
    PASS  electrical   28 of 28 items passed, 199 s
    PASS  clocks       27 of 27 items passed, 300 s
    PASS  constrained  26 of 26 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 323 s

Design, size, placement, macros, bench, coverage, crossings, corners, parasitics, exceptions,
sdc, lock, power (536 s), routing (585 s), mutants and IR (647 s) and the RTL comparison
(895 s, 3 of 30,244 compare points on 20,000 random cycles) passed as well, so the spare cells and diodes pass equivalence (compared with
scan_en and test_mode at 0), structure, crossings, placement, the grid, the electrical limits
(diodes aside) and gate-level simulation. Hold passes at every corner. The failing path is the
accumulator read into the lanes, launched at 3.257 ns and captured at 2.855 ns after the clk
edge, so 0.40 ns of skew against it::

    0.4487    3.7053 v u_core.u_acc2.rdata[49]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
    0.5251    6.6834 v wire9848/X (sg13g2_buf_16)
                       -0.0649   slack (VIOLATED)

DRC passed (3 of 3 items, 1,673 s, every rule clean with the extra rules left out as at a
release) and LVS passed (26 of 26 items, 1,680 s). The goals check failed::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 9.3758e+06 (at most 9.36e+06)

The floorplan stage sizes the core from the netlist's cells, and the merged RTL's 172 more flops
(CONF_MIN, the select copies) and the spare cells took it from 617 to 618 rows: core 2,336.04 um
and die 3,062 um against release 1.1's 2,332.26 and 3,059 um. The outline was meant to stay as
release 1.1 has it. flow/floorplan.tcl now keeps release 1.1's 617 rows, which the floorplan
stage on the second build's netlist confirms (``floorplan: core 2332.26 um, die 3059 um``); no
build has used it yet. The sign-off wrote its 16 figures to the clone's runs/signoff.csv, which
were not taken into the project, since that file holds the signed-off fifth layout's figures.

The flow's own reading of the final database on sign-off's slow extraction (``make speed-grade
SPEED_PERIOD=8.51``) equals it: -0.065 ns, TNS -0.104 ns.

The figures are the flow's own extraction at the slow corner in func mode. From the second round
the worst path is the accumulator read into the lanes, with the lane registers clocked 0.38 ns
before the accumulator's read registers::

    0.930    4.175 v u_core.u_acc3.rdata[38]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)   0.305 pF
    1.749    7.584 ^ _43818_/Y (sg13g2_nor3_2)                                   0.205 pF, 2.0 ns slew
             11.139   data arrival time
    2.867   11.377    clock network delay of g_lane[0].new_sums[31]
                     -0.214   slack (VIOLATED)

The third round's repair then strung three sg13g2_buf_1 fanout buffers on an accumulator read
net, each judged without wire, and the routed chain set the fourth round's worst path::

    1.060    4.252 ^ u_core.u_acc0.rdata[5]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)    0.167 pF
    1.173    5.425 ^ fanout14918/X (sg13g2_buf_1)                              0.192 pF
    1.263    6.688 ^ fanout15161/X (sg13g2_buf_1)                              0.208 pF
    1.433    8.121 ^ fanout15224/X (sg13g2_buf_1)                              0.245 pF
             12.365   data arrival time
                     -1.432   slack (VIOLATED)

Both builds show the same mechanism: a round's repair buffers long nets with the smallest
buffer on wire load models, which the next extraction finds slow. Keeping sg13g2_buf_1 out of
the rounds' repair, or giving the repair wire estimates for the nets that it makes, is the first
change for the next build, ahead of the clk skew.

The endpoints within 0.3 ns of failing at sign-off are given below by unit, on each layout's
final database with sign-off's slow extraction (``make speed-grade SPEED_PERIOD=8.51
SPEED_MARGIN=0.3``). The right windows no longer appear.

==========================  =========================  =========================
Unit                        Fifth layout               Sixth layout, 2nd build
==========================  =========================  =========================
right_leave                 2, +0.003 ns               none
right_enter                 1, +0.143 ns               none
g_lane                      4, +0.104 ns               8, -0.065 ns
line_memory                 none                       7, +0.105 ns
pixel_input                 1, +0.139 ns               none
==========================  =========================  =========================

Placed timing
-------------

The placed database (``make flow-timing``, ideal clocks, placement parasitics) gives the worst
paths below by end unit. The step select no longer appears, and the register that drives the most
loads is match_control's issue_delay[6] (slot_shift, 267 loads through buffers), at +2.686 ns.

============  =====  ===============================  ==========================================
Slack (ns)    Depth  End unit                         Start
============  =====  ===============================  ==========================================
-0.665        15     line_memory (line_addr[35])      match_control issue_delay[2]
+0.006        26     g_lane (new_sums[30])            acc1 rdata[33]
+0.071        32     match_control (tag_leave_write)  match_control write_count[1]
+0.146        34     normalizer (square2)             normalizer deviation1
+0.362        14     right_enter (select copy reset)  reset_control match_hold_n
============  =====  ===============================  ==========================================

Next speed grade
----------------

``make speed-grade`` (clk at 8.0 ns, the depth bus clocks following at 16 ns, sign-off's slow
extraction, derates and uncertainty as in the SDC) on the second build's final database finds 45
failing setup endpoints, WNS -0.575 ns and TNS -8.30 ns. Nothing was changed for it.

==================  =====  ==========  ==================================================
Unit                Count  Slack (ns)  Worst path and cause
==================  =====  ==========  ==================================================
g_lane              14     -0.575      acc2 rdata[49] to new_sums[31]: the read registers'
                                       AND-OR tree and the 16-bit add, with 0.40 ns of skew
line_memory         10     -0.405      issue_delay[2] to line_addr[26]: the read schedule's
                                       select on long nets to the line SRAM registers
row_writer          15     -0.171      width[1] to offset[0]: the row start arithmetic
normalizer          5      -0.158      deviation1 to square2: the square's adder
window_gate         1      -0.002      issue_delay[6] (slot_shift) to the window clock
                                       gate's enable
==================  =====  ==========  ==================================================

On the fifth layout's final database the same analysis finds 17 endpoints: right_leave 5 (-0.507
ns, the step select), g_lane 9 (-0.406 ns), right_enter 1 (-0.367 ns) and normalizer 2 (-0.105
ns).

Checks on the spare cells and diodes
------------------------------------

``signoff run --early`` on the placed database with the spare cells passed (lock, exceptions,
constrained 26 of 26, sdc), so the spare flops' tied D pins leave no endpoint unconstrained, and
the CI audit passed in every mode once the spare cells' supply pins were connected explicitly (a
first version left them off VDD and VSS, which the audit reported). The stricter antenna reading
fails on release 1.1's sealed GDS as expected (``scripts/antenna_strict``, 1,595 s, 20 markers
on the two u_line0 nets, ``sum_m1_m3`` 203.73). On the second build's GDS it finds one net at
209.11 (section Project checks of the second build).

Layout picture
--------------

The picture below is the fourth build's sealed GDS without fill (``flow/gds_picture.py``), the
layout of release 1.3: pad ring, the two SRAM columns, logic in the spine and the clear corner at
the northeast, as in the fifth layout.

.. image:: sixth_layout.png
   :width: 500

Project checks of the second build
----------------------------------

The project's checks ran after the sign-off in the same target, which exited 2 after 2 h 20 min
(1 h 43 min to GDS)::

    four_state: PASS, rtl
    four_state: PASS, build/flow/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow/final.v with slow corner delays
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow/final.v with fast corner delays
    scan_shift: PASS, every chain of build/flow/final.v shifts its pattern unchanged
    check_layers: pass, no signal or clock wiring above Metal5
    check_floorplan: pass
    slack_correlation: PASS, the 100 worst sign-off setup endpoints lie within 0.100 ns of the flow
    current_density: FAIL, 2 supply wires and vias above 70% of the DC limit
    clock_report: miss: clk register skew 0.369 ns above 0.350 ns
    clock_report: miss: dclk_div register mean 3.620 ns outside the clk window 3.079 to 3.448 ns

The scan shift check covers 8,718 flops in 16 chains of 544 or 545, the spare flops among them.
The current density misses are a VSS Via4 cut of the core ring at (2681.8, 473.8) um at 77.50%
and a VDD Metal1 rail at (1492.1, 1327.1) um at 74.68%, at 1.25 times the 212.58 mW workload
(fifth layout 55.77% at 211.5 mW); the worst drop is 11.37 mV on VDD. The clk registers spread
from 3.079 ns (a lane history register) to 3.448 ns (lane dot_change registers), and the
dclk_div registers' mean lies 0.408 ns after the clk mean. The pad list comparison failed
because the die grew to 3,062 um, which moved the pads by 1 to 3 um; the pins and their order
are unchanged.

Not checked on the second build
-------------------------------

The hand-off views and the release bars were not run on the second build, and the supply maps
that it drew were not taken into runs/. Its stricter antenna reading ran to the end of the deck
(27 minutes) but could not save its report, because the deck takes a relative report path from
the layout's folder (``Unable to open file: ...flow//build/checks/antenna_strict/antenna.lyrdb``,
in the layout's folder build/flow), and the check
failed as it must (``antenna_strict: FAIL, the deck did not finish``). The script now passes
absolute paths, and the reading was run again on the second build's final GDS (1,622 s)::

    antenna_strict: Ant.b_Metal3 2 marker(s)
    ...
    antenna_strict: FAIL, 10 marker(s) in build/flow/baghlan_chip.gds
      Ant.b_Metal3: [#sum_m1_m3] float: 209.11227284
      Ant.b_Metal3: [#has_diode] float: 0

All ten markers lie on one net, an input of u_core.u_line2.u_macro at (998.2, 1103) um, beside
A_DIN[31] and A_DIN[32]. The two u_line0 nets of release 1.1 are clear. A_DIN[32] is driven by
``eco1_slew_net14953``: the first ECO round put a slew buffer between the net that carries the
diode and the SRAM pin, so the pin's own net has none. The diode step must therefore follow the
last repair that can split an SRAM input net, or run again on such nets.

The pad list comparison (``make pad-list-check``) passed on the fifth layout's final database and
sealed GDS, and failed (exit 2, the diff of the clk pad's row) against a copy of the committed pad
list with the clk pad's x coordinate changed from 993.00 to 993.900 um (``PAD_REFERENCE``).

Third attempt
-------------

The third attempt takes the causes that the second build left, each read off that build's
reports or databases and tried on them before any full build:

==========================================  =====================================================
Change (commit)                             Cause, and what the change gave on the second build's
                                            databases
==========================================  =====================================================
The ECO rounds add no buffer below          Three rounds each added a sg13g2_buf_1 fanout buffer
sg13g2_buf_4 and no delay cell in their     to one accumulator read net (-1.432 ns on the fourth
setup step (flow/eco.tcl, d42d305)          extraction). With sg13g2_buf_1 and sg13g2_buf_2 left
                                            out alone the fanout repair took
                                            sg13g2_dlygate4sd3_1 (2,673 such buffers on the
                                            global placement); with the delay cells out too, round
                                            1's twelve fanout buffers are sg13g2_buf_4
Each ECO repair step gives a diode to       An ECO slew buffer cut a u_line2 input off its diode
every SRAM input pin whose own diode is     (stricter antenna reading, 209.11). A pin counts as
not on its net (flow/sram_diodes.tcl,       protected only by its own diode: the first form took
d42d305, 80ed249)                           any diode on the net and gave 890 diodes in place of
                                            1,788 (its build was stopped at global routing)
The balance step stops the divider's        The divider's own path (1.52 ns) was longer than its
delay where the dclk_div registers would    budget, and its delay for the port skew limit took the
pass the latest clk register, but not       dclk_div mean 0.17 ns past the clk window. On round
before 1.45 ns from the clk mean            1's database: 1.343 ns before the mean, dclk_div mean
(flow/balance.tcl, d42d305)                 3.391 ns inside the window (latest 3.401 ns)
Current density judges a via at the         Both misses were elements judged at one cut or at
crossing of its two straps and a cell's     minimum width: a 36-cut Via4 array whose nodes'
own supply pin metal at its width           midpoint lay 0.06 um beside it (now 3.43%), and a
(scripts/supply_grid.py,                    segment inside a clock trunk buffer's own pin metal
scripts/supply_shapes.tcl)                  (now 45.96%). The bad input still fails
A gate copy's register groups are not       One lane gate copy held 105 registers on both sides of
merged across an SRAM (flow/cts.tcl,        a line SRAM; its leaf buffers stood on the macro's
f4da536)                                    north edge, 250 um from their registers, and the
                                            branch came out 0.6 ns after the others at the clock
                                            tree stage, which set every branch's delay target
                                            (3.627 ns, 255 delay cells). Now 72 registers, target
                                            3.344 ns, 185 delay cells, 28 SRAM tap buffers for 48,
                                            the stage's clk spread 0.234 ns for 0.268
The dclk_div registers' tree is fed from    The tree builder builds it behind a root buffer with
dclk_core without the tree builder's        one load, on the divider's own path; the clock tree
single-load root buffer (flow/cts.tcl,      stage then finds the dclk_div registers 0.1 ns
4e0a49c)                                    earlier (gap to the clk mean 0.287 ns for 0.189)
A last ECO round repairs hold alone on a    Third build below: a hold miss at an SRAM BIST
fresh extraction (flow/flow.mk, dfa26d2)    address input that the round's stale extraction
                                            could not show
==========================================  =====================================================

The floorplan keeps release 1.1's 617 rows (365fdff), and the three builds below used it.

Third build
~~~~~~~~~~~

The third build (commit f4da536, ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=11
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone) reached its GDS in 1 h 33
min and ended after 2 h 14 min. A build of commit 80ed249 had been stopped in placement to take
the clock tree change. The figures are the flow's own (slow corner, func mode).

=======================  ==========  ==========  =========================================
Stage                    WNS (ns)    TNS (ns)    Note
=======================  ==========  ==========  =========================================
Placement                +0.005      0.00        ``make flow-timing``, ideal clocks
Clock trees              +0.054      0.00        branch target 3.366 ns, 188 delay cells
Global route             -0.271      -0.85       no overflow, 1,788 diodes
ECO round 1, extracted   -0.445      -           repaired to +0.116 on the estimate
ECO round 2, extracted   +0.156      -           clk skew 0.297 ns, 0.177 predicted after
                                                 the balance step; repaired to +0.146
ECO round 3, extracted   +0.145      -           clk skew 0.176 ns
ECO round 4, extracted   +0.146      -           clk skew 0.174 ns
Sign-off                 +0.146      0.00        setup; hold -0.062 ns on one endpoint
=======================  ==========  ==========  =========================================

The rounds converged: from the second round no setup endpoint failed on the extraction, and
the clk registers spread over 0.175 ns at sign-off (0.369 ns on the second build). Its sign-off
ended ``SIGNOFF FAIL baghlan (not signed off): 27 passed; failed: goals; open: slack``. Goals
failed only on the die area's pending row, which nothing failed under any more (``fail
pending/die_area_um2: nothing fails under the pending row baghlan:goals:die_area_um2: remove the
row``); the die is 3,059 um again (9.3575 mm2). Setup passed with +0.146 ns, but one hold
endpoint missed at every corner and mode::

    fail hold/func/slow_1p08V_125C: -0.062356 ns (at least 0), u_core.u_bist_acc01/address[0]$_DFFE_PN0P_/Q
            to u_core.u_acc0.u_macro/A_BIST_ADDR[0]; 1 of 19103 endpoints miss

The fourth round's extraction had this endpoint at +0.364 ns, with a 0.518 ns slew at the SRAM
pin and a hold time of 0.405 ns. That round's setup step put a slew buffer in front of the other
SRAM (u_acc1) on the same register net, and its hold steps then read the net with its old wire.
Routed, the pin's slew fell to 0.222 ns and the SRAM's hold time rose to 0.676 ns. A hold-only
round on this build's ECO database, with a fresh extraction, found the endpoint at -0.054 ns
(fast) and repaired it with one hold buffer; routed and extracted again, func mode gave hold
+0.176 ns (slow) and +0.051 ns (fast), the endpoint +0.485 and +0.178 ns, and setup +0.146 ns
unchanged. The flow now ends its ECO stage with such a round (commit dfa26d2).

DRC (1,658 s), LVS (26 of 26), equivalence, the RTL comparison, antenna, IR (0.748%), power
(212.25 mW), electrical, clocks, mutants, gate-level simulation and the rest passed. Every
project check passed but the clock report: four-state, BIST on the netlist with slow and fast
delays, scan shift through all 16 chains, signal layers, floorplan, slack correlation (flow and
sign-off equal on the 100 worst endpoints), current density (43.32% worst, VDD Metal1), the pad
list (equal to the committed one) and the stricter antenna reading (no marker, 1,834 s). The
clock report found the clk skew at 0.175 ns and the SRAM lead at 0.606 ns, and one miss::

    clock_report: dclk_div  register mean 2.986 ns, +0.138 ns from the clk mean, clk window 2.765 to 2.940 ns
    clock_report: miss: dclk_div register mean 2.986 ns outside the clk window 2.765 to 2.940 ns

The divider's own path still took 1.52 ns, so no divider delay met both the port skew limit and
the window (5 ps apart on the second round), and the delay cell's step took the dclk_div mean
0.045 ns past it. The tree builder had moved u_dclk_buf 340 um from the test multiplexer
towards the dclk pad, and put a root buffer with one load in front of the registers' tree
(commit 4e0a49c removes it).

Stopped builds
~~~~~~~~~~~~~~

A build of commit d42d305 was stopped at global routing, where its diode step gave 890 diodes
(one per net) in place of 1,788, and one of commit 80ed249 in placement, to take the clock tree
change. A build of commit 4e0a49c at seven flow threads, beside the third build's sign-off, was
stopped in its second ECO round, once the hold miss above showed that the ECO stage needed its
hold-only round. Its first extraction read -0.855 ns (repaired to +0.100 ns), and its second
round's balance step put the divider 1.361 ns before the clk mean with the dclk_div mean at
2.899 ns, inside the clk window (latest 2.942 ns): the divider's own path was 1.42 ns. A build of
commit dfa26d2 was stopped after six minutes, so that the next build's sign-off would read an
empty signoff/pending.

Fourth build
~~~~~~~~~~~~

The fourth build (commit 2ca6109, ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=11
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone) takes every change above.
It reached its final database and GDS in 1 h 50 min, and the target ended with exit status 0
after 2 h 35 min. Its flow figures (slow corner, func mode):

=======================  ==========  ==========  =========================================
Stage                    WNS (ns)    TNS (ns)    Note
=======================  ==========  ==========  =========================================
Clock trees              +0.054      0.00        branch target 3.366 ns, 188 delay cells
Global route             -0.247      -0.58       no overflow, 1,788 diodes, hold +0.082
ECO round 1, extracted   -0.855      -           repaired to +0.100 on the estimate
ECO round 2, extracted   +0.222      -           clk skew 0.294 ns, 0.195 after the balance
                                                 step; divider 1.361 ns before the clk mean
ECO round 3, extracted   +0.227      -           clk skew 0.196 ns
ECO round 4, extracted   +0.218      -           dclk_div mean 2.935 ns, latest clk 2.942
ECO round 5, extracted   +0.219      -           hold only: fast +0.050, slow +0.141; no net
                                                 touched, so no routing
Sign-off                 +0.219      0.00        hold +0.141 slow, +0.050 fast
=======================  ==========  ==========  =========================================

The ECO rounds added 101 hold buffers and 201 SRAM input diodes to the 1,788 of global routing,
and the router's antenna repair 46 more diodes. Its sign-off ended::

    PASS  slack        57 of 57 items passed, 286 s
    PASS  drc          3 of 3 items passed, 1683 s
    PASS  lvs          26 of 26 items passed, 1747 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baghlan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with signoff/pending empty. Setup is +0.219 ns in func and bist mode at the slow corner (+18.59
ns in shift), hold +0.141, +0.078 and +0.050 ns at the slow, typical and fast corners, the port
skew 1.254 ns in shift mode, the worst clock pin slew 84.9 ps, the workload power 212.27 mW
(134.39 mW in the SRAMs, an estimate at the typical corner) and the static drop 0.7475%. The die
is 3,059 um (9.3575 mm2) and the final utilisation 51.41%. The sign-off wrote its 16 figures to
runs/signoff.csv (``--record``), which the project takes from this run.

The project's checks ran in the same target and all passed::

    four_state: PASS, rtl
    four_state: PASS, build/flow/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow/final.v with slow corner delays
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow/final.v with fast corner delays
    scan_shift: PASS, every chain of build/flow/final.v shifts its pattern unchanged
    check_layers: pass, no signal or clock wiring above Metal5
    check_floorplan: pass
    current_density: worst element at 42.90% of the DC limit (limit 70%)
    clock_report: clk        8466 registers, insertion mean 2.840 min 2.746 max 2.941 ns, skew 0.195 ns
    clock_report: clk          28 SRAM clock pins, arrival mean 2.214 min 2.115 max 2.315 ns, lead 0.626 ns
    clock_report: dclk_div  register mean 2.935 ns, +0.095 ns from the clk mean, clk window 2.746 to 2.941 ns
    clock_report: PASS, build/flow/13_final.odb
    slack_correlation: PASS, the 100 worst sign-off setup endpoints lie within 0.100 ns of the flow
    pad-list-check: the pad list equals the committed pinout
    antenna_strict: deck ran in 1894 s on build/flow/baghlan_chip.gds
    antenna_strict: PASS, no marker in build/flow/baghlan_chip.gds

The BIST also passed on the synthesised and the final netlist without delays. The scan shift
check covers 8,718 flops in 16 chains of 544 or 545. The dclk_div registers' mean lies 6 ps
before the latest clk register, the narrowest margin of this build's project checks. The supply
maps (``ir_drop.png`` and ``current_density.png``) were drawn by this run: worst drop 11.21 mV
on VDD and 10.13 mV on VSS at 1.25 times the workload power, worst element VDD Metal1 at 42.90%.

The hand-off views (``make views`` in the same clone after the GDS, beside the sign-off) were
written and read back::

    views: slow corner on its own extraction, func without board driver, setup 0.219 ns, hold 0.141 ns
    views: fast corner on its own extraction, func without board driver, setup 3.725 ns, hold 0.050 ns
    views: baghlan_chip.lef, 3059.000 x 3059.000 um, 48 pins, 15672 obstructions
    views: baghlan_chip.gds, 3059.000 x 3059.000 um, 395 cells, 775898 instances at the top, seal ring present
    views: baghlan_chip.v, 245629 cells, every cell defined
    views: baghlan_chip_slow_1p08V_125C.spef read with baghlan_chip.v, 919 drivers without a wire
      (ports, pad pins, tree loads, and 320 cells without a load), func setup 0.219 ns, hold 0.141 ns

The 320 cells without a load are the spare gates, whose outputs are open (40 groups of eight).

Before and after
~~~~~~~~~~~~~~~~

==========================================  ===================  ===================  ===================
Figure                                      Fifth layout         Sixth, second build  Sixth, fourth build
==========================================  ===================  ===================  ===================
Setup, slow, func, at sign-off (ns)         +0.003               -0.065               +0.219
Hold, fast, at sign-off (ns)                +0.050               +0.049               +0.050
ECO rounds' extractions (ns)                -0.182 to +0.009     -0.116 to -1.432     -0.855, then +0.218
                                                                                      to +0.227
clk skew, clock report (ns)                 0.225                0.369                0.195
clk insertion mean (ns)                     3.009                3.212                2.840
dclk_div mean against the clk window        inside               0.17 ns past         inside, 6 ps
Current density, worst element              55.77%               77.50%               42.90%
Stricter antenna reading                    20 markers           10 markers           none
Die (um)                                    3,059                3,062                3,059
Workload power (mW)                         211.5                212.58               212.27
Endpoints within 0.3 ns at sign-off         8                    15                   2
At an 8.0 ns clk period (failing)           17, -0.507 ns        45, -0.575 ns        12, -0.291 ns
==========================================  ===================  ===================  ===================

The fifth layout's ECO range and insertion are from its record; the current density figures of
the second build are from the check before its via and pin metal matching (its elements judged
afresh: 45.96%).

At placement and at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth build's placed database (``make flow-timing``, ideal clocks, placement parasitics,
after the placement stage's repair) gives the worst paths below by end unit; the register that
drives the most loads is still match_control's issue_delay[6] (slot_shift, 267 loads through
buffers), at +3.437 ns.

============  =====  ===============================  ==========================================
Slack (ns)    Depth  End unit                         Start
============  =====  ===============================  ==========================================
+0.005        11     line_memory (line_addr[2])       match_control issue_delay[2]
+0.096        29     match_control (tag_leave_write)  match_control write_count[1]
+0.129        27     g_lane (new_sums[31])            acc2 rdata[32]
+0.202        28     match_control (tag_left_addr.)   match_control tag_left_address[0]
+0.240        31     normalizer (square2)             normalizer deviation1
============  =====  ===============================  ==========================================

The endpoints within 0.3 ns of failing on the fourth build's final database with sign-off's
slow extraction (``make speed-grade SPEED_PERIOD=8.51 SPEED_MARGIN=0.3``), by unit:

=================  =====  ==========  =====================================================
Unit               Count  Slack (ns)  Worst path
=================  =====  ==========  =====================================================
u_bist_line23      1      +0.219      expected[1] to fail[0], the BIST compare
g_lane             1      +0.232      acc2 rdata[49] to new_sums[31], the accumulator read
=================  =====  ==========  =====================================================

Next speed grade, fourth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make speed-grade`` (clk at 8.0 ns, the depth bus clocks at 16 ns, sign-off's slow extraction,
derates and uncertainty as in the SDC) on the fourth build's final database finds 12 failing
setup endpoints, WNS -0.291 ns and TNS -1.704 ns. Nothing was changed for it.

==================  =====  ==========  ==================================================
Unit                Count  Slack (ns)  Worst path and cause
==================  =====  ==========  ==================================================
u_bist_line23       1      -0.291      expected[1] to fail[0]: two sg13g2_buf_1 fanout
                                       buffers and an sg13g2_o21ai_1 at 1.68 ns slew in
                                       the compare, with the capture clock 0.32 ns early
g_lane              10     -0.278      acc2 rdata[49] to new_sums[31]: the read
                                       registers' AND-OR tree and the 16-bit add, with
                                       the capture clock 0.33 ns early
normalizer          1      -0.020      deviation1 to square2: the square's adder
==================  =====  ==========  ==================================================

Release bars
~~~~~~~~~~~~

The release bars ran in the same clone after its ``make signoff``, against the runs/signoff.csv
that its ``--record`` had renewed (``signoff run signoff/baghlan.toml -D flow=build/flow -j 8
--release --out build/signoff/release``, 27 min)::

    PASS  mutants      2 of 2 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  lvs          26 of 26 items passed, 1605 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baghlan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants stood at 93.3% and 90% with the design's own bench alone, as at releases 1.1 and 1.2.
The layout picture above is the fourth build's sealed GDS without fill (``klayout -zz -rd
gds_file=build/flow/gds/sealed.gds -rd png_file=runs/sixth_layout.png -r flow/gds_picture.py``).
The runs/layout.png picture stays the fifth layout's.
