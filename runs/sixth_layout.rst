.. -----------------------------------------------------------------------------
.. sixth_layout.rst : sixth layout, release 1.3
.. -----------------------------------------------------------------------------

Sixth layout
============

The sixth layout is a full re-spin of the chip with revision 2 in the RTL, on the floorplan,
pad ring, SRAM columns, clear corner and power grid of the fifth layout. It was built at commit
03cacaf in one ``make signoff FLOW_THREADS=7 SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record`` from
an empty build folder in a fresh clone (build/flow, sign-off in build/signoff/full, project
checks in build/checks).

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
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone, build folder
/var/cache/baghlan-run7) repeats the first up to the clock trees, with the diodes five rows out.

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

The picture below is the second build's sealed GDS without fill (``flow/gds_picture.py``): pad
ring, the two SRAM columns, logic in the spine and the clear corner at the northeast, as in the
fifth layout.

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

Not checked
-----------

The hand-off views and the release bars were not run on the second build, and the supply maps
that it drew were not taken into runs/. Its stricter antenna reading ran to the end of the deck
(27 minutes) but could not save its report, because the deck takes a relative report path from
the layout's folder (``Unable to open file:
/var/cache/baghlan-run7/flow//build/checks/antenna_strict/antenna.lyrdb``), and the check
failed as it must (``antenna_strict: FAIL, the deck did not finish``). The script now passes
absolute paths, and the reading was run again on the second build's final GDS (1,622 s)::

    antenna_strict: Ant.b_Metal3 2 marker(s)
    ...
    antenna_strict: FAIL, 10 marker(s) in /var/cache/baghlan-run7/flow/baghlan_chip.gds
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
