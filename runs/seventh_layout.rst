.. -----------------------------------------------------------------------------
.. seventh_layout.rst : seventh layout, release 1.4
.. -----------------------------------------------------------------------------

Seventh layout
==============

The seventh layout is the chip of release 1.3 rebuilt for a clk of 8.0 ns (125 MHz) and signed
off at two speed grades from one layout: 117.5 MHz (signoff/baghlan.toml, clk 8.51 ns) and
125 MHz (signoff/baghlan_125.toml, clk 8.0 ns). Floorplan, pad ring, SRAM columns, clear
corner and power grid are the sixth layout's. Both configurations read the same SDC files,
which take the clk period and the bound on asynchronous crossings from PERIOD and
CROSSING_BOUND (constraints/grade.sdc), and the flow builds at 8.0 ns.

Two builds were made. The first (sections *First build* to *First build, not run or not
checked*) closed setup at 8.0 ns and missed hold on one scan link, two SRAM input slews, the
utilisation and two clock budgets. The second (section *Second build*) took each of those
causes into the flow and ends SIGNOFF PASS at 117.5 MHz; at 125 MHz only the bench's conf_live
run stays open (section *Bench at 8.0 ns*).

Changes from the sixth layout
-----------------------------

Each change answers a line of the sixth layout's analysis at 8.0 ns (record *Sixth layout*,
section *Next speed grade, fourth build*) or of a placement at 8.0 ns of the sixth layout's RTL
and flow, made first (synthesis at 8.0 ns, ideal clocks, placement parasitics).

==========================================  =====================================================
Change                                      Cause
==========================================  =====================================================
The BIST collar compares each 16-bit slice  ``u_bist_line23/expected[1]`` to ``fail[0]``, -0.291
into a register ahead of the sticky fail    ns: two sg13g2_buf_1 fanout buffers and an
bit, with one expected register per macro   sg13g2_o21ai_1 at 1.68 ns of slew in the compare
(rtl/bist_collar.sv)
The lane's three-row sum is a Kogge-Stone   ``u_acc2.rdata[49]`` to ``g_lane[1].new_sums[31]``,
adder, and the banks' read words are ORed   -0.278 ns: the OR of six banks (3.1 ns, two gates
by SRAM column (rtl/disparity_lane.sv,      each driving 0.19 pF across the die) and a
rtl/accumulator_memory.sv)                  ripple-like 16-bit add (3.7 ns)
The line memory keeps its own delay of      Placement at 8.0 ns: ``issue_delay[2]`` of
slot_issue (keep on both registers,         match_control to ``line_addr[2]``, -0.505 ns;
rtl/line_memory.sv, rtl/match_control.sv)   synthesis had merged the two equal registers
The normalizer's square is a symmetric      ``deviation1[0][12]`` to ``square2[0][20]``, -0.020
squarer in carry-save form, its final add   ns: four sg13g2_buf_1 fanout buffers (1.8 ns) into
joined to the energy sum                    the 13 x 13 multiplier and its adder
(rtl/normalizer.sv)
The divider register is clocked through     dclk_div register mean 6 ps inside the clk window:
its own clock multiplexer, from an early    one clock pin served the mission-mode tap and the
tap of clk in mission mode and from the     shift-mode port skew limit (1.3 ns budget against
tree in test mode (rtl/clock_divider.sv,    a path of 1.42 ns)
flow/cts.tcl, flow/balance.tcl)
The flow repairs against a data slew of     Liberty's default limit of 2.5 ns left weak gates
0.9 ns without sg13g2_buf_1                 on long nets at 1.2 to 1.7 ns of slew and
(flow/common.tcl)                           sg13g2_buf_1 fanout chains on the failing paths
ECO repairs estimate the nets that they     ``[WARNING EST-0027]``: repaired nets were judged
make on Steiner trees, and keep the         on wire load models
extraction for the others (flow/eco.tcl)
==========================================  =====================================================

The lane's stage count is fixed by the write-back rule (written back three cycles after the
read, read register included, an odd number), so the lane fix stays inside the stage from the
read register to new_sums. Yosys's opt_merge keeps a register only when both equal copies carry
keep, so both issue delays have it. Without keep on the adder's generate terms, ABC folded the
prefix tree back into a ripple chain (4.41 ns on the synthesized netlist against 2.91 ns with
it, gate delays only).

Global-route parasitics for the ECO's new nets were tried first on the sixth layout's routed
database at 8.0 ns. With the extraction read, the resizer then builds its buffer trees from the
routed database's guides and stopped on the first net that it tried to rebuffer (RSZ-0074 on
net _19841_). The whole repair on global-route estimates ran, but ended at -0.436 ns against +0.050 ns for
the Steiner estimates (both by the repair's own figures). Routed and extracted, the Steiner
version read -0.265 ns on the sixth layout's RTL, on the lane paths that this release changes.

Placement at 8.0 ns
-------------------

``make flow-timing`` (slow corner, ideal clocks, placement parasitics, scan flops, clock gates,
5% derates and 0.25 ns of setup uncertainty) on the placed database gives the worst setup
endpoint of each unit below, before the changes (sixth layout's RTL and flow, synthesised at
8.0 ns) and after them (the build below). Units left out have every endpoint above 1.0 ns.

================  ===========  ==========  ================================================
Unit              Before (ns)  After (ns)  Worst path after
================  ===========  ==========  ================================================
line_memory       -0.505       above 1.0   (issue_delay[2] to line_addr[2] before)
normalizer        0.012        above 1.0   (deviation1 to square2 before)
match_control     0.031        0.050       write_count[6] to tag_check
depth bus ports   0.060        0.468       bus_valid to dep_valid
lanes             0.168        above 1.0   (acc2 rdata to new_sums before)
row_writer        0.316        0.360       width[1] to offset[2]
BIST collars      0.333        above 1.0   (expected[1] to fail[0] before)
SRAM read         0.393        0.455       u_acc0 A_DOUT[41] to rdata[41]
================  ===========  ==========  ================================================

The worst slack after placement, +0.050 ns, lies within 5% of the period, and the flow's slew
limit took the repair buffers from 5,035 to 5,808 (cell area +3.1% at placement against
+1.7%).

Clock tree stage
----------------

The divider's new clock multiplexer and the flow's slew limit changed the clock tree stage in
three places, each seen on a trial of the stage before the build below.

* The tree builder now clones the driver of a clock net whose registers lie in far-apart groups
  and builds no tree behind the copy. It copied the pclk multiplexer, whose pixel input
  registers lay 1.4 mm apart, and left 160 of them on the copy's net
  (``clone_1_u_core.u_pclk_mux.u_cell``); the copy's A1 arc was outside the SDC's disabled arcs,
  and the stage's slew passes strung buffers on that net (113 clock pins above 0.12 ns, 0.358 ns
  worst). A second tree builder run in the same session for the copy's net stopped with
  ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``. The pclk
  and sck registers are now split into regions of at most 700 um, each behind a buffer fed from
  a root buffer after the multiplexer, and the stage stops if the builder clones any cell.
* The tree fanout copies were named after their net with ``_clone_N``, which the tree builder
  had already used for the trees of the gate copies (``clknet_0_..._clk_clone_8``), so
  ``odb::dbNet_create`` returned NULL and the stage stopped. The copies are named ``_fanout_N``
  with a check for a free name.
* With the tap of release 1.3 (two stages from the first trunk buffer) and the multiplexer in
  the path, the dclk_div registers' mean lay 0.36 ns after the clk mean at placement. The tap
  now starts at the clk pad's output with repeaters every 600 um, the divider's data loads go
  behind a buffer (the register had driven five loads, 0.53 ns), and every dclk_div register
  more than 200 um from the divider goes beside it. The gap then read +0.057 ns (the dclk_div
  registers before the clk mean) at placement.

The review of the plan (*Baghlan-STM design review*, R37) found that the clock tree stage
dropped the 0.9 ns slew limit whenever it rebuilt the timer's network, and the limit is now set
with every reading of the SDC.

ECO stage
---------

The setup step of the first ECO round stopped twice on the flow's own slew limit, which the
ports' board load breaks: first on the port spi_miso (``TypeError in method 'is_clock'``, since
the port is no pin), then on its bond pad (``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to
insert buffer before load for load pin 'IO_BOND_u_pad_spi_miso.u_cell/pad'``). The mending of
electrical misses now leaves out every pin on a port's net, as it left out the pad pins.

First build
-----------

The build ran ``make signoff FLOW_THREADS=8 SIGNOFF_GRADE_THREADS=5 SIGNOFF_FLAGS=--record``
from an empty build folder in a fresh clone of commit 7a0392d. It was not one uninterrupted
run at one commit:

* The ECO stage's setup step stopped twice on the port spi_miso and its bond pad (section ECO
  stage). The fixes (d6c3836, 2013ee1) change flow/eco.tcl only, and the same clone was
  brought to them and ``make signoff`` run again, which kept every stage up to the routed
  database (their inputs are unchanged by content) and redid the ECO stage from it.
* That run redid the ECO stage (about 50 minutes for four rounds and the hold-only round) and
  reached the GDS, but both grades' sign-offs did nothing (``make: Nothing to be done for 'signoff-grade-125'``), because make
  applies no pattern rule to a phony target. After the fix (299f75b) each grade's sign-off and
  its checks ran by ``make signoff-grade-117`` and ``make signoff-grade-125`` in the same clone
  with ``SIGNOFF_FLAGS=--record``, the 117.5 MHz one at 5 threads and the 125 MHz one at 9.
  The checks on the databases, the stricter antenna reading and the pad list had run in the
  second ``make signoff``.

No stage was repeated from an empty build folder at the last commit. The ECO rounds touched
1,254, 927, 667 and 476 nets, and the hold-only round 28. Their extractions read +0.294 to
+0.298 ns of setup at 8.0 ns before each round's repair, and the last round's hold steps
+0.051 ns at the fast corner. The divider's balance found the dclk_div registers 0.105 ns after
the clk mean in the last rounds, with nothing to move, since the balance only delays.

First build, sign-off
---------------------

Both grades ended SIGNOFF FAIL on the same two items, and the 125 MHz grade also on the bench's
limit at 8.0 ns::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_core.u_line0.u_macro/A_DIN[28] 0.3857 ns (at most 0.38), u_core.u_line1.u_macro/A_DIN[28] 0.3849 ns (at most 0.38)
    FAIL  slack        55 of 57 items passed
            fail hold/shift/fast_1p32V_m40C: -0.038836 ns (at least 0), u_core.u_spi_target.spi_miso$_DFF_PP0_/Q to u_core.u_matcher.u_match_control.issue_right_column[1]$_DFFE_PN0P_/SCD; 1 of 28195 endpoints miss, by 0.03884 ns in all
    SIGNOFF FAIL baghlan (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The 125 MHz grade's mutant check and the gate simulations of conf_live fail because that run
fails at 8.0 ns without any mutant (section Bench at 8.0 ns). DRC, LVS, equivalence, the RTL
comparison, crossings, clocks, power, IR, routing and every other check passed at both grades.

The figures of both runs are given below, against the sixth layout's fourth build (release 1.3)
and its analysis at 8.0 ns.

=====================================  ==============  ==============  ==============
Figure                                 Sixth layout    Seventh, 117.5  Seventh, 125
=====================================  ==============  ==============  ==============
Setup, func and bist, slow (ns)        +0.219          +0.298          +0.298
Setup at 8.0 ns, slow (ns)             -0.291          -               +0.298
Worst clk-domain setup at 8.0 ns (ns)  -0.291          -               +0.424
Hold, slow (ns)                        +0.141          +0.053          +0.053
Hold, typical (ns)                     +0.078          -0.006          -0.006
Hold, fast (ns)                        +0.050          -0.039          -0.039
Port skew, shift (ns)                  1.254           1.133           1.133
Clock pin slew (ps)                    84.9            69.4            69.4
Workload power (mW)                    212.27          212.45          225.86
IR drop                                0.7475%         0.7374%         0.7839%
Current density, worst                 42.90%          36.01%          38.19%
Synthesised cells                      47,956          47,590          47,590
Placed cells                           54,106          54,443          54,443
Utilisation                            51.41%          52.17%          52.17%
=====================================  ==============  ==============  ==============

The worst setup endpoint at both grades is a pixel input register (``pix_data[9]`` to
``u_pixel_input.word[2]`` SCD), whose budget follows pclk, not clk. By unit, the sign-off
extraction at 8.0 ns gives match_control +0.424 ns (write_count[6] to tag_leave_address[5]),
the lanes +0.453 ns (new_sums[1] to history_pair[16]), row_writer +0.561 ns and the SRAM reads
+0.761 ns; the BIST collars, the line memory and the normalizer lie above 1.0 ns. At 8.0 ns the
seventh layout's setup is closed, and its remaining misses are hold, slew and the clock and
floorplan budgets below.

First build, project checks
---------------------------

The four-state check, the BIST on the synthesised and final netlists (at 8.0 ns) and with
slow and fast delays at 8.51 and 8.0 ns, the scan shift (8,805 flops in 16 chains of 550 and
551), the signal layers, the slack correlation at both grades, current density at both grades,
the pad list and the stricter antenna reading (1,452 s, no marker) pass. Two checks miss::

    utilisation: 52.2% (limit 52%, floor 42%)
    check_floorplan: FAIL (1 misses)
    clock_report: miss: utilisation 52.17% above 52%
    clock_report: miss: pclk register skew 0.374 ns above 0.350 ns
    clock_report: miss: dclk_div register mean 3.082 ns outside the clk window 2.840 to 3.081 ns

The utilisation is over because the flow's slew limit adds buffers (cell area 1,035,591 um2
against 994,153 um2). The pclk skew comes from the pclk regions (the reset control's three
pclk registers at 1.649 ns, the pixel input's at up to 2.023 ns). The dclk_div registers lie
1 ps after the latest clk register. They lay 0.078 ns before the clk mean at the clock tree
stage (placement estimate) and 0.107 ns after it on the sign-off extraction, and the balance
step can only delay the divider. The clk skew is 0.241 ns and the SRAM lead
0.593 ns, both within their budgets.

Bench at 8.0 ns
---------------

The bench run conf_live stops at its limit of 128 placed writes at an 8.0 ns clk, with no
compare error, while it passes at 7.9 and at 8.1 to 8.51 ns. A copy of the bench with prints,
outside the repository, shows every lead of the sweep reached after the second frame, while
writes at T = R-3 meet no pair emitted at R-2 in the first four frames (27 writes each) and do
in the fifth, whose writes pass the limit. The retries after each soft reset wait (attempt +
0.5) clk periods, and with pclk at 10 ns and clk at 8.0 ns their phases repeat every 40 ns.
The design is not changed for it. The test that would settle it lets conf_live place at least
160 writes, or steps its retries through pclk phases as well, and passes at every clk period
from 7.5 to 8.51 ns.

The mutants at 8.51 ns stand at 86.7% and 90% with the design's own bench alone (93.3% and 90%
at release 1.3). The new survivor is mutant 27, clk stuck at 1 on input A1 of the divider's
clock multiplexer, which only test mode uses, while no bench run raises test_mode. A bench run
that shifts a pattern through the divider in test mode would kill it. The project's scan shift
check exercises that input on the final netlist.

First build, not run or not checked
-----------------------------------

The hand-off views and the release bars were not run on this build, and no ECO was made on its
final database for the hold and slew misses. The supply maps of the 125 MHz run are in
runs/seventh_ir_drop.png and runs/seventh_current_density.png (worst element 38.19% of the
DC limit at 1.25 x 225.86 mW); the README keeps the sixth layout's maps.

Second build
------------

Changes
~~~~~~~

Each change answers a miss of the first build, found in its reports and databases, and was
tried on a copy of its final ECO database (one ECO round without routing, on a fresh
extraction) before the build.

==========================================  =====================================================
Change                                      Cause
==========================================  =====================================================
Hold misses that the resizer leaves on the  ``hold/shift/fast``: -0.039 ns, spi_miso to
extraction get a delay cell in front of     issue_right_column[1] SCD. The last round read
the endpoint, where its setup slack         -0.037 ns on its extraction, ``repair_timing -hold``
leaves room (flow/eco.tcl)                  added nothing and reported +0.051 ns: after it, the
                                            link's net carried the placement estimate (0.106 pF)
                                            instead of its extraction (0.051 pF)
SRAM inputs above 0.55 ns of slew at the    ``slew/func/fast``: u_line0 and u_line1 A_DIN[28] at
slow corner on the extraction get a         0.3857 ns against 0.38 ns. They read 0.590 ns at
buffer beside the pin (flow/eco.tcl)        the slow corner, inside its 0.5952 ns limit, and the
                                            rounds repair slew at the slow corner only; a routed
                                            net's fast slew is 0.654 of its slow slew
The flow repairs against a data slew of     Utilisation 52.17% against 52%. At placement the
1.2 ns (flow/common.tcl)                    0.9 ns limit cost 6,800 um2 of buffers against 1.2
                                            ns (939,817 against 933,008 um2 of cells), with
                                            placed slack +0.050 against +0.061 ns at 8.0 ns
The ECO balance delays each pclk region     pclk skew 0.374 ns against 0.35 ns: the region of
below the latest one, on the extraction,    the reset synchronizers and the reset control's
and judges a chain by its own cells'        pclk registers (6) at 1.650 ns, the pixel input's
delay (flow/balance.tcl)                    (160) at 2.010 ns. The two roots share one net, and
                                            a cell on it moved the other region 0.167 ns on the
                                            estimate in the trial
The divider's chain aims 0.08 ns ahead of   dclk_div mean 1 ps after the latest clk register.
the clk mean, and a later round that finds  The second round had predicted it 0.052 ns after
the registers late retypes the earlier      the clk mean; the next extraction read 0.106 ns
rounds' chain cells (flow/balance.tcl)      after, and the balance could only add delay
==========================================  =====================================================

The trial on the first build's database gave: the hold mend put one delay cell in front of
issue_right_column[1] SCD (the resizer's own table again showed iteration 0 at -0.039 ns and
final at +0.051 ns with no cell added), the SRAM check found the four inputs above 0.55 ns
(u_line0 and u_line1 A_DIN[28], u_acc2 and u_acc3 A_DIN[29]), the pclk chain was one
sg13g2_dlygate4sd2_1 of 0.361 ns for a gap of 0.360 ns, and the divider's chain cell from that
build's second round was retyped from sg13g2_dlygate4sd1_1 to sg13g2_buf_4 (-0.173 ns), which
put the dclk_div mean 0.067 ns before the clk mean.

Build
~~~~~

The build ran ``make signoff FLOW_THREADS=8 SIGNOFF_GRADE_THREADS=5 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 8cf9e91 from an empty build folder, uninterrupted. It reached the
GDS in 1 h 54 min and ended after 2 h 35 min with exit status 2, because both grades' sign-offs
failed only on the pending rows that the build had closed (below). The runs/signoff.csv rows
of both grades come from this run.

=====================================  ==============  ==============
Stage                                  First build     Second build
=====================================  ==============  ==============
Cells at placement (um2)               939,817         933,008
Placed setup at 8.0 ns (ns)            +0.050          +0.060
Clock tree stage setup (ns)            -               +0.046
Global route setup (ns)                +0.090          +0.064
Routed extraction setup (ns)           -               +0.248
ECO rounds, nets touched               1,254 927 667   1,302 832 534
                                       476, 28         476, 11
Final cells (um2)                      1,035,591       1,021,928
=====================================  ==============  ==============

The SRAM check found 19, 5, 2 and 0 inputs above 0.55 ns at the slow corner in the four rounds
(A_DIN, A_BIST_ADDR and A_BIST_REN pins) and mended each. The hold mend found 25 endpoints
within 0.02 ns of a miss over the rounds' hold steps; the resizer repaired 20 of them, and 5
that it left got a delay cell. In the second round the pclk region of six registers got one
sg13g2_dlygate4sd2_1 (1.625 to 1.986 ns predicted, against 2.013 ns), and the dclk_div
registers lay 0.042 ns after the predicted clk mean, where the only cell in front of the
divider's tap is the clock tree stage's, not a balance chain, so nothing was retyped
(``balance: the dclk_div registers are late and no earlier chain is in front of the divider's
tap``). The third round read them 0.010 ns after the clk mean.

Sign-off
~~~~~~~~

Both grades' slack and electrical checks passed every item and failed only on the rows that
signoff/pending still held from the first build::

    FAIL  electrical   28 of 29 items passed, 472 s
            fail pending/*: nothing fails under the pending row baghlan:electrical: remove the row
    FAIL  slack        57 of 58 items passed, 484 s
            fail pending/*: nothing fails under the pending row baghlan:slack: remove the row
    SIGNOFF FAIL baghlan (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The 125 MHz run added the open bench items (bench, coverage, mutants, gatesim, each through
conf_live alone). The rows for slack, electrical, utilisation and the clock budgets were
removed (commit 4fdf987), and the release bars were run on the same build at that commit
(section *Release bars and views*).

=====================================  ==============  ==============  ==============
Figure                                 First build     Second, 117.5   Second, 125
=====================================  ==============  ==============  ==============
Setup, func and bist, slow (ns)        +0.298          +0.406          +0.250
Hold, slow (ns)                        +0.053          +0.145          +0.145
Hold, typical (ns)                     -0.006          +0.089          +0.089
Hold, fast (ns)                        -0.039          +0.046          +0.046
Slew, capacitance, fanout              2 pins over     none over       none over
Port skew, shift, slow (ns)            1.133           1.001           1.001
Clock pin slew, typical (ps)           69.4            69.2            69.2
Workload power (mW)                    212.45/225.86   212.23          225.62
IR drop, worst rail                    0.7374/0.7839%  0.7381%         0.7847%
Placed cells                           54,443          54,028          54,028
Utilisation                            52.17%          51.92%          51.92%
Mutants, all and control               86.7%, 90%      96.7%, 95%      not run (1)
=====================================  ==============  ==============  ==============

(1) The 125 MHz mutant check first runs the bench without a mutant, where conf_live fails.

The worst setup endpoint at 117.5 MHz is a pixel input register (``pix_data[13]`` to
``u_pixel_input.word[13]`` SCD, whose budget follows pclk), and at 125 MHz match_control
(``write_count[6]`` to ``tag_leave_address[5]``, +0.250 ns). The shift-mode link from
spi_miso to issue_right_column[1] SCD is the worst fast hold endpoint at +0.046 ns. The
mutant check drew 30 mutants with one set aside by the tool and one proved equivalent; the
survivors are mutant 27 (clk stuck at 1 on A1 of the divider's clock multiplexer, test mode
only) and mutant 106 (section *Bench at 8.0 ns*).

Project checks
~~~~~~~~~~~~~~

Every project check passes on the second build: four-state (RTL and synthesised netlist), BIST
on the synthesised and final netlists at 8.0 ns and with slow and fast delays at 8.0 and 8.51
ns, scan shift through all 16 chains of the final netlist, current density at both grades
(35.34% at 117.5 MHz and 37.61% at 125 MHz, VSS Metal1), clocks, signal layers, floorplan,
slack correlation at both grades, the pad list and the stricter antenna reading (1,739 s, no
marker)::

    utilisation: 51.9% (limit 52%, floor 42%)
    check_floorplan: pass
    clock_report: clk        8553 registers, insertion mean 2.858 min 2.661 max 2.931 ns, skew 0.270 ns
    clock_report: clk          28 SRAM clock pins, arrival mean 2.235 min 2.041 max 2.379 ns, lead 0.623 ns
    clock_report: pclk        166 registers, insertion mean 2.014 min 1.999 max 2.024 ns, skew 0.024 ns
    clock_report: dclk_div  register mean 2.869 ns, +0.010 ns from the clk mean, clk window 2.661 to 2.931 ns
    clock_report: PASS, build/flow/13_final.odb

The supply maps at 1.25 x the 125 MHz workload power (runs/seventh_ir_drop.png and
runs/seventh_current_density.png) and the layout picture below come from this build.

Release bars and views
~~~~~~~~~~~~~~~~~~~~~~

In the same clone at commit 4fdf987, on the second build's databases::

    signoff run signoff/baghlan.toml -D flow=build/flow -j 6 --release --out build/signoff/release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baghlan: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/baghlan_125.toml -D flow=build/flow -j 5 --release --out build/signoff/release_125
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL baghlan_125 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The 117.5 MHz run took 31 min. Its mutant check, with the design's own bench alone, caught 26
of 30 and 18 of 20 (86.7% and 90%), one more set aside by the tool and one proved equivalent.
The survivors are mutants 27 (the divider's clock multiplexer, test mode only), 10, 18 and 20
(u_bist_best's port B write enable forced on, u_best_right's B_BIST_REN stuck at 1, the BIST
clock gate's enable stuck at 1), 91 (bit 1 of u_bist_best's ascending address step inverted)
and 106 (an issue-stage tag, which changes no output). No bench run observes the collars'
enables outside their own passes, the BIST clock while the BIST is idle, or the order of the
addresses that a pass visits; runs that do would kill 10, 18, 20 and 91, and a run in test mode
that shifts a pattern through the divider would kill 27. The bench is locked, so they wait for
its renewal. The 125 MHz run failed only through conf_live (section *Bench at 8.0 ns*).

The first ``make views`` stopped in the views session of func mode: ``Error: func.sdc, 5 can't
set "grade(PERIOD)": variable isn't array``, because flow/views.tcl named the grade ``grade``,
the name of the array that constraints/grade.sdc sets at the top level. With the script's
variable renamed (1cf74ab, no flow stage reads it) the views were written and read back::

    views: baghlan_chip_slow_1p08V_125C.spef read with baghlan_chip.v, ..., func, grade 117, setup 0.406 ns, hold 0.145 ns
    views: baghlan_chip_slow_1p08V_125C.spef read with baghlan_chip.v, ..., func, grade 125, setup 0.250 ns, hold 0.145 ns
    views: baghlan_chip_fast_1p32V_m40C.spef read with baghlan_chip.v, ..., func, grade 125, setup 3.628 ns, hold 0.051 ns
    views: baghlan_chip.gds, 3059.000 x 3059.000 um, 397 cells, 773017 instances at the top, seal ring present

The SDC of func and bist mode at both grades and of shift mode, the abstract, the netlists
and the timing model of each corner (one session each) are among them.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was not run again from an empty folder at 4fdf987 or 1cf74ab; their flow
inputs equal 8cf9e91's by content, so the build's stages stand, and only the pending list and
the views script changed. The 125 MHz grade is not signed off while conf_live stays open.

Layout picture
--------------

The picture below is the second build's sealed GDS without fill (``flow/gds_picture.py``).

.. image:: seventh_layout.png
   :width: 500
