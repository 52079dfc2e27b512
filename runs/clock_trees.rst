.. -----------------------------------------------------------------------------
.. clock_trees.rst : clk trees rebuilt from a trunk, hub and channels
.. -----------------------------------------------------------------------------

Clock trees
===========

1 Cause
-------

The tree builder was first given the whole clk net at once. It built one
register tree from the clk pad and hung the five clock gates on its leaves
like registers, so every gated register came one gate and a whole second tree
later than the free registers. The divider's output reached the test
multiplexer at the end of a chain of three sg13g2_buf_1 fanout buffers from
placement (1.2 ns), so the dclk_div registers came 3.1 ns after clk's mean.

A trunk, a hub and one tree for each branch then brought clk's spread down,
but the free tree still ran from 3.32 to 3.97 ns. Its earliest and latest
registers were both SRAM read registers (u_line3.rdata, u_acc5.rdata,
u_line0.rdata). These and the SRAM address registers lie in rows in the
channel between the two SRAMs of a pair, and the free tree's upper branch
points fall on the macros around them. The last hop from a level-7 buffer to
a leaf cluster in a channel was up to 600 um long (0.34 ns of slew at the
leaf buffer), while a cluster that happened to lie under a branch point was
reached directly. The first round also set the platform's wire values again
before building, so the trees were balanced on an estimate about 0.16 ns
faster than the calibrated one the check uses.

The reset synchronizers of pclk and dclk_div sit beside the reset control in
the spine, up to 1 mm from the rest of their registers. The tree builder
reached them from a leaf with a long wire, and the slew buffers that were
placed at the centroid of all the slow pins of a net landed halfway between
the two groups.

2 Fix
-----

The stage now builds and balances on the calibrated wire values of every
stage, and the leaf delay step is gone. Registers in the six SRAM channels
(1,441 of the 3,528 free registers) are taken off the free tree. Each channel
gets a root buffer at the center of its registers, reached from the hub by
sg13g2_buf_16 repeaters every 380 um along the spine and the channel, and a
tree of its own. The channels are found from the macro outlines (a gap of 50
to 300 um between two SRAMs of a column), not from register names, so the
same rule holds when detailed placement puts the read registers beside the
SRAM outputs. The channel roots are delayed at the hub like the other
branches.

Registers of pclk and dclk_div that arrive more than 0.15 ns after their
clock's mean are moved onto a leaf of their own, fed from the tree's root net
by repeaters and delayed to the mean of the others. Slew buffers are placed
at the centroid of each group of slow pins within 100 um, and the slew check
is repeated until no register, gate or SRAM clock pin is above 120 ps at the
slow corner. It runs again after the SRAM tap, and the stage reports the
count at its end. Slew buffers are made in the database, because the ones
that insert_buffer placed in the BIST collars were not timed and the check
kept finding the same 51 pins.

3 Results
---------

The figures below are scripts/clock_report at the slow corner with the
placement estimate. The first round was read on its build/cts_work/8_cts.odb
with the corrected check, and this round on build/cts_work/8_cts.odb from the
same build/cts_work/7_stitched.odb. Clock pin slews come from the same
databases read with the typical and slow libraries. Hold buffers and the
setup figure are the flow's four hold steps (func and shift, slow and fast)
run by hand on each database.

==============================================  ==============  ==============
Figure                                          First round     This round
==============================================  ==============  ==============
clk registers, insertion mean                   3.594 ns        3.505 ns
clk registers, earliest                         3.320 ns        3.248 ns
clk registers, latest                           3.967 ns        3.699 ns
clk skew                                        0.647 ns        0.451 ns
SRAM clock lead                                 0.810 ns        0.710 ns
pclk skew                                       0.753 ns        0.228 ns
dclk_div skew                                   0.540 ns        0.484 ns
dclk_div mean less clk mean                     0.404 ns        0.210 ns
Largest clock pin slew, typical                 0.426 ns        0.096 ns
Clock pins above 150 ps, typical                10              0
Largest clock pin slew, slow                    0.470 ns        0.122 ns
Clock nets above 8 loads                        0               0
Clock cells (buffers, delay cells, clones)      3,652           2,383
Hold buffers, four hold steps                   618             684
Setup WNS after the func slow hold step         -0.571 ns       -0.016 ns
==============================================  ==============  ==============

The clk lines of the check for this round read::

    clock_report: clk        8298 registers, insertion mean 3.505 min 3.248 max 3.699 ns, skew 0.451 ns
    clock_report: clk          28 SRAM clock pins, arrival mean 2.795 min 2.731 max 2.864 ns, lead 0.710 ns
    clock_report: pclk        166 registers, insertion mean 1.861 min 1.813 max 2.041 ns, skew 0.228 ns
    clock_report: dclk_div     20 registers, insertion mean 3.715 min 3.417 max 3.900 ns, skew 0.484 ns

The channel branches come out within 0.07 ns each (means 3.505 to 3.618 ns).
Of the 8,298 clk registers, 61 arrive before 3.35 ns and 7 after 3.65 ns.

The reset recovery path from u_core.u_reset_control.match_hold_n through
nine sg13g2_buf_1 and sg13g2_buf_2 fanout buffers (6.8 ns) now meets setup by
0.407 ns after the func slow hold step, launched at 3.476 ns and captured at
3.120 ns. The worst setup path after that step is
u_core.u_matcher.u_match_control.b_x[8] at -0.016 ns.

4 Open
------

The run still misses three clock budgets of the specification, section 11.7:

* clk skew is 0.451 ns against 0.35 ns and the latest register 3.699 ns
  against 3.6 ns. The tails are in the BIST gate's tree (3.248 to 3.699 ns,
  156 registers in six collars spread over the core) and in the window and
  lane gates' trees (3.248 to 3.645 ns). A root for each BIST collar behind
  the gate, like the channels, was tried and dropped. Its repeater routes
  came late and raised the branch target from 3.57 to about 4.4 ns. The gated trees need
  the same treatment as the free tree, or a clone of the gate for each
  collar.
* dclk_div skew is 0.484 ns among the u_depth_output bus registers (3.417
  against 3.900 ns). Their tree was not traced in this round.
* Slew buffers and channel repeaters leave up to 0.62 ns of slew (typical)
  at the inputs of a few slew buffers and at clkbuf_0_dclk_core. These are
  not clock pins and are not judged, but the long wires into them remain.

Not checked: sign-off's extraction of a routed run (every figure here is the
placement estimate), the fast corner's arrivals, routing of the new trees,
and whether the clock gates' enable paths hold setup after routing.

5 Routed trial
--------------

The trees of this record were taken through global and detailed routing on
the third layout's stitched database (flow of commit 5e3b391). The first
incremental global route after repair_design stopped with congestion
(GRT-0116). With that pass allowed to end congested, the last pass reported
none, but detailed routing then refused the guides::

    [ERROR DRT-0352] Input route guides are congested.

The congested cells were not located, and the repeater and hub placement of
this tree is the first suspect, because the same stage scripts with the
earlier tree routed without overflow. The flow kept the earlier tree
(commit 7c8e931) until a routed run of this one passed (section 6). Its script
stands in commit c669f98.

6 Trunk tree routed
-------------------

The incremental global route pass after repair_design had ended with
overflow (GRT-0115 in the stage log), and the detailed router refused the
guides that it had written. A full global route of the same repaired
placement had no overflow on any layer, so the global route stage now runs
its incremental passes with congestion allowed and writes the guides by one
full route at its end, which must end without overflow (commit 13960a4).
With that stage the trunk tree routes. In build/flow8 (flow of commit
0132df8, seven threads) an incremental pass still reported GRT-0115, the
final route ended with no overflow on any layer, and detailed routing ended
with no violation.

7 Gate copies and free regions
------------------------------

The trunk tree still missed the clk budgets at placement: skew 0.458 ns and
latest register 3.725 ns in build/flow8/9_hold.odb. The clock tree stage's
branch report and the clock check's earliest and latest registers give four
causes:

* The BIST gate's 156 registers lie in groups up to 1.8 mm apart. The one
  tree behind the gate spread from 3.244 to 3.696 ns, and its registers in
  u_bist_best and u_bist_acc01 were the latest clk registers of the check.
  The window and lane gates' registers spread over 1.2 mm, and their trees
  from 3.246 to 3.647 ns and from 3.355 to 3.634 ns.
* The free tree, one tree over 2,093 registers across the core, spread from
  3.285 to 3.649 ns.
* The delay cells that balance the branches were put at the hub. Each one
  made the hub net lighter, so every branch not yet delayed came earlier,
  and the delayed ones ended late.
* A tree buffer cloned for fanout behind a clock gate loaded the gate's
  weak output with both copies.

The clock tree stage of commit 32f2634 copies the BIST, lane and window
gates for each group of their registers that lies apart (groups merged
pairwise up to 600 um half perimeter for the BIST gate, 700 um for the
others). Each copy keeps the clock, enable and test enable of its gate and
is reached from the hub by repeaters like a channel root. The free
registers are split into 18 regions of at most 700 um half perimeter, each
with a root and tree of its own. Delay cells go in front of each tree's root
buffer instead of at the hub, and the divider's delay loop updates the
generated clocks after each cell (it added none in either run below). An
sg13g2_buf_16 is put between a gate and a tree buffer that is cloned behind
it, the hub's last trunk stage is copied so that no copy drives more than
eight branches, and the SRAM clock pins are fed from the root of the
channel that they face.

Both runs start from the same stitched database (build/flow8 and
build/flow9, with identical 7_stitched.odb at seven threads). The placement
figures are scripts/clock_report on 9_hold.odb at the slow corner with the
placement estimate. The routed figures are scripts/clock_report on
11_routed.odb with the flow's own slow extraction of that database (the
first ECO round's SPEF, the kit's OpenRCX rules), read with the net names
set apart from cell names as section 8 explains. Clock cells count every
cell other than a register or macro that drives a net marked as clock, on
9_hold.odb. Hold buffers are the hold stage's four steps.

==============================================  ==============  ==============
Figure                                          Trunk tree      Gate copies
==============================================  ==============  ==============
clk skew, placement                             0.458 ns        0.219 ns
clk registers, latest, placement                3.725 ns        3.476 ns
SRAM clock lead, placement                      0.720 ns        0.692 ns
pclk skew, placement                            0.227 ns        0.226 ns
dclk_div skew, placement                        0.335 ns        0.335 ns
clock_report, placement                         FAIL (2)        PASS
clk skew, routed                                0.552 ns        0.441 ns
clk registers, latest, routed                   3.194 ns        3.069 ns
SRAM clock lead, routed                         0.534 ns        0.700 ns
pclk skew, routed                               0.216 ns        0.186 ns
dclk_div skew, routed                           0.303 ns        0.307 ns
clock_report, routed                            FAIL (1)        FAIL (1)
Clock cells                                     1,789           2,037
Gate copies                                     0               22
Hold buffers, hold stage                        581             308
Global route overflow, final route              0               0
Detailed routing violations                     0               0
==============================================  ==============  ==============

The gate copies are named after their gate with _clone_N, which the mode
constraints do not name. In bist mode the case analysis holds the enable of
the BIST gate itself at 1. Its copies keep a clock gating check on the same
enable, as in func mode, which is the stricter check. The flow takes the gate
copies from commit 32f2634.

8 Placement estimate against extraction
---------------------------------------

The routed skew is twice the placement figure, and the insertion 0.4 ns
lower. The first reading of the routed extraction also gave 1,001 warnings
such as::

    [WARNING STA-1652] build/flow9/routed_check/slow.spef line 293726, pin clock_leaf_dclk_div_repeater13934:6 not found.

insert_buffer numbers its cells and nets from separate counters, and the
clock tree and ECO stages give it the same name for both, so 325 clock nets
of the routed database (repeater routes, delay cells, slew buffers) share
their name with a cell. OpenSTA then reads a node name:N of such a net as
pin N of the cell, and drops the node with the resistors that meet it. The
final stage already renames every such net (``final: N nets renamed apart
from cells`` in its log) before the database that sign-off extracts is
written, so sign-off and the project's checks on the final database read
every node. The ECO rounds read their own extraction before that renaming,
so their repairs see those 325 nets without their wire resistance. This is
open: the clock tree and ECO stages must name their nets apart. The figures
of this record were read with the nets and the SPEF renamed apart (no
STA-1652 warning); the raw reading gave clk skew 0.463 ns (gate copies) and
0.556 ns (trunk tree).

Each branch's registers were then read on build/flow9/11_routed.odb once
with the placement estimate of the flow's wire values and once with the
extraction (a script run by hand; each register is assigned to the first
tree root above it). Within a branch the registers stay close under both,
and only the seventh lane gate copy (2.809 to 3.069 ns) and the second
window gate copy (2.779 to 2.923 ns) spread more than 0.14 ns after routing.
The branch means are what move. With the estimate they lie from 3.352 to
3.552 ns, with the extraction from 2.641 to 3.024 ns. The estimate is later
than the extraction by 0.478 ns on the window gate's own branch beside the
hub and by 0.71 to 0.74 ns on SRAM channels 0, 3 and 4, whose roots are
reached by repeaters along the spine and the channel. The stage balances the
branches on the estimate, so what the estimate gets wrong on each branch's
route and tree is left as skew after routing.

9 Branch balance on the extraction, trial
-----------------------------------------

A trial script, run by hand on a copy of build/flow9/11_routed.odb, put a
delay cell in front of the root of each branch whose extracted mean lay more
than 0.073 ns (half the smallest cell step) before a target of 2.881 ns. The
target is the lowest at which the predicted skew is within 10 ps of its
floor, set by the two branches that spread on their own. The cells were
placed beside the roots, the touched nets were routed like an ECO round, and
the result was extracted again with the kit's rules. The table below gives
both databases at the slow corner (func mode), read with the names apart.

==============================================  ==============  ==============
Figure                                          11_routed       Balanced
==============================================  ==============  ==============
clk skew                                        0.441 ns        0.290 ns
clk insertion, earliest / latest                2.628 / 3.069   2.779 / 3.069
SRAM clock lead                                 0.700 ns        0.650 ns
pclk skew                                       0.186 ns        0.186 ns
clock_report                                    FAIL            PASS
Setup WNS, slow                                 -0.070 ns       -0.067 ns
Hold WNS, slow / fast                           0.037 / -0.033  0.070 / 0.002
Cells added                                     0               22
Detailed routing violations                     0               0
==============================================  ==============  ==============

The 22 cells are sg13g2_buf_4 (10), sg13g2_buf_2 (9) and sg13g2_buf_1 (3),
and the 22 branches came within -29 to +14 ps of the prediction after
routing. Shift mode, the ECO repairs after the cells, DRC, LVS and sign-off
were not run on the balanced database. The fourth layout was built without
the step; section 10 gives the stage that the flow took from it.


10 Branch balance as an ECO step, and the divided clock
-------------------------------------------------------

The trial of section 9 became flow/balance.tcl, the first step of ECO rounds
two to four (commit 4fedbf3, changed in 3888a5b). It reads the list of tree
root nets that the clock tree stage now writes (8_clock_roots.txt), assigns
each clk register to the first root up its clock path, and delays the early
branches to the target as in section 9. Three further changes came with it:

* The clock tree and ECO stages give inserted cells and their nets distinct
  names, so the ECO rounds read every node of their own extraction. On the
  fourth layout, 325 to 352 clock nets had shared a name with a cell and lost
  their wire resistance there (more than 1,000 STA-1652 warnings).
* The ECO's clock leaf step sizes up the buffer that drives a slow leaf
  net, where it used to add a buffer for the far loads; those buffers had
  made the latest registers 0.22 ns later than the rest.
* Port skew. In shift mode scan enable reaches every register, so the
  divider's register is a port register, and sign-off held it to 1.5 ns
  from the clk mean. On the fourth layout it lay 1.635 ns early, because
  its own path to the dclk_div registers took 1.72 ns at the slow corner
  (sign-off's extraction): clock to output 0.29 ns, test multiplexer
  0.30 ns, the dclk buffer 0.30 ns (placed 300 um from the multiplexer,
  0.246 pF), then four tree stages for 20 registers, three of which lay in
  the spine 1 mm away. The clock tree stage now places the dclk buffer
  beside the multiplexer and those three registers beside the divider, and
  counts the divider's delay at its clock pin, since the timer did not
  update the generated clock's latency after a stage in front of the
  divider. The balance step then delays the divider until its clock pin
  lies within 1.3 ns of the clk mean, or until the dclk_div registers'
  mean reaches the clk mean, whichever needs more.

The clock tree stage was run on the fourth layout's stitched database with
these changes (placement estimate, slow corner):

==============================================  ==============  ==============
Figure                                          Before          After
==============================================  ==============  ==============
clk register latency mean                       3.324 ns        3.313 ns
Divider clock pin before the clk mean           1.760 ns        1.330 ns
dclk_div register latency mean                  3.475 ns        3.382 ns
dclk_div register spread                        0.336 ns        0.120 ns
Divider delay cells                             0               3
Clock buffers without a load removed            -               14
Hold WNS at the end of the stage                -1.292 ns       -0.823 ns
==============================================  ==============  ==============

The balance step was run once on a copy of the fourth layout's ECO
database (build/flow10/12_eco.odb), with the flow's own slow extraction of
it. It predicted a clk skew of 0.405 ns against 0.586 ns, with 11 branch
cells and one sg13g2_dlygate4sd3_1 in front of the divider's tap, which put
the divider's clock pin 1.154 ns before the predicted clk mean of 2.779 ns
(it arrived at 0.897 ns before the step, on this extraction). The floor of 0.40 ns is set by one lane clock
gate copy whose registers spread from 2.657 to 3.058 ns, the late ones
behind an ECO clock leaf buffer; the leaf sizing above answers that cause
for the next layout. These are predictions on an estimate of the new nets,
not routed figures; the fifth layout gives the routed ones.
