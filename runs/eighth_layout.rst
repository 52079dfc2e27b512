.. -----------------------------------------------------------------------------
.. eighth_layout.rst : record of the eighth layout, release 1.5
.. -----------------------------------------------------------------------------

Eighth layout
=============

The eighth layout is the seventh layout's flow run on the RTL with drain slots
(*Baghlan-STM specification*, section 4.5), built for a clk of 8.0 ns and signed off at
117.5 MHz and at 125 MHz. It is release 1.5.

Drain slots
-----------

In state FLUSH, and in WAIT after a frame's last row, the sequencer started the next frame's
row 0 as soon as its first position was stored, and kept the previous frame's last row as the
draining context. That context's remaining checks then advanced only with slots of row 0,
which issue only once their column is written. A host that paused after the first position
of the next frame, which the pixel bus allows, left the previous frame's last 34 pairs in the
winner, FRAME_COUNT at 0 and FRAME_RUNNING at 1. A damaged frame's drain, fill and count
waited the same way.

While row 0 waits for an unwritten column and the draining context still has checks to make,
match_control now issues a drain slot in place of the stall (commit 483542e). The slot takes
the draining context's leave and check tags alone, reads no line word, writes no accumulator
word, scores no candidate and leaves the right windows unshifted (a new output, window_shift,
gates their clock). It costs one register (tag_drain). Since it fills a slot that would have
stalled, the lag under the pacing rule is unchanged.

Bench run frame_end (commit 9ea160a) sends a 64 x 3 frame at the pacing limit and then only
position 0 of the next frame's row 0, and at LANES = 2 the same behind a 64 x 8 frame whose last
row is dropped (*Chip testbench*, sections 1, 3 and 6.4). On the RTL of commit d09eb81 it
failed at 8.51 and 8.0 ns::

    ERROR good frame: frame 0 gave 60 of 128 depth words within 2080 clk cycles of its last row, with frame 1 paused
    ERROR damaged frame: frame 2 gave 456 of 768 depth words within 3616 clk cycles of its last row, with frame 3 paused

On 483542e it passes at both periods, the last pair coming 1,617 clk cycles after the first
word of the last row (bound 2,080) and 1,384 in the damaged case (bound 3,616). The sign-off
takes at most twelve runs in the design's own bench (``bench/runs: 13 runs (at most 12)`` on a
scratch copy), so frame_end is an extra bench that coverage and mutants run on the RTL, and
the project check ``make check-frame-end-gates`` runs it with sign-off's gate benches of both
netlists. ``make check-frame-end-gates-bad`` fails on the synthesised netlist of d09eb81::

    frame_end_gates: synth seed1: FAIL (.../run.test=frame_end.seed1.log)
    frame_end_gates:   [44832.3 ns] ERROR good frame: frame 0 gave 60 of 128 depth words ...
    frame_end_gates: FAIL, 4 of 4 runs failed
    frame_end_gates_bad.log: failed on the faulty input as expected

First build
-----------

The first build ran ``make signoff FLOW_THREADS=8 SIGNOFF_GRADE_THREADS=5
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of 483542e. The clone was
brought to 9ea160a (the bench run, its sign-off entry and the project check, with the flow
inputs unchanged) before the sign-offs began. It reached the GDS in 1 h 42 min and ended after
2 h 24 min with exit status 2.

Both grades failed the electrical check on two SRAM input slews alone::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_acc2.u_macro/A_DIN[26] 0.6107 ns (at most 0.5952), u_core.u_acc3.u_macro/A_DIN[26] 0.6055 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_core.u_acc2.u_macro/A_DIN[26] 0.3986 ns (at most 0.38), u_core.u_acc3.u_macro/A_DIN[26] 0.394 ns (at most 0.38)
    SIGNOFF FAIL baghlan (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Round 4's SRAM check had listed only the A_BIST_REN pins of u_acc4 and u_acc5. Its setup
repair then slowed the A_DIN[26] net, and round 5 repairs hold only, so nothing checked the
SRAM inputs again. The ECO's last round now runs a step of its own on its fresh extraction
that mends the SRAM inputs above 0.55 ns at the slow corner ahead of its four hold steps
(commit b84a76a). Tried on the first build's 12_eco.odb, the step found A_DIN[26] of u_acc2
and u_acc3 and A_BIST_ADDR[7] of u_line0 and u_line1, mended 4 and touched 49 nets.

The project check check-frame-end-gates failed 8 of 8 runs at each grade on that build,
because it took the gate bench's probe line (``SIGNOFF reset ...``), printed after BENCH PASS,
for the bench's last line. Every run had passed with no error. With probe lines left out
(commit 951228e) it passes 8 of 8 on that build at both grades. Every other project check
passed (utilisation 51.98%, clk skew 0.229 ns, SRAM lead 0.638 ns, pclk skew 0.067 ns,
dclk_div mean 0.069 ns before the clk mean, current density 30.90% and 32.78%, the stricter
antenna reading without a marker in 1,716 s).

Second build
------------

The second build ran ``make signoff FLOW_THREADS=8 SIGNOFF_GRADE_THREADS=5
SIGNOFF_FLAGS=--record`` in a fresh clone of b84a76a, whose build folder began as a copy of the
first build's flow folder. The content stamps of flow/eco.tcl redid the ECO stage and the final
stage, and every stage before them stood. Rounds 1 to 4 repeated the first build's exactly, and
the last round's new step mended the SRAM inputs::

    eco: round 5 repairs hold only, after the SRAM inputs
    eco: 4 SRAM inputs above 0.55 ns at the slow corner: {u_core.u_acc2.u_macro/A_DIN[26]} {u_core.u_acc3.u_macro/A_DIN[26]} {u_core.u_line0.u_macro/A_BIST_ADDR[7]} {u_core.u_line1.u_macro/A_BIST_ADDR[7]}
    eco: 4 electrical misses mended on extracted loads
    eco: round 5 touched 51 nets

=====================================  ==============  ==============
Stage                                  First build     Second build
=====================================  ==============  ==============
Synthesised cells                      47,703          the same
Placed setup at 8.0 ns (ns)            +0.060          the same
Clock tree stage setup (ns)            +0.051          the same
Global route setup, after repair (ns)  -0.005          the same
Routed extraction setup (ns)           +0.078          the same
ECO rounds, nets touched               1,657 952 729   1,657 952 729
                                       614, 2          614, 51
Final cells (um2)                      1,025,348       1,025,428
=====================================  ==============  ==============

The first sign-off of the second build passed the electrical check at both grades (28 of 28
items), but make had not streamed its GDS. The final stage writes the DEF without a rule of its
own, so make kept the DEF's date from before the stage ran and took the first build's
merged.gds for up to date::

    fail gds/wires: 774 shapes of the database are missing from the GDS: Metal5 at (730.49, 632.10), ...
    fail gds/cells: 84 cells differ between the GDS and the database: _39556_ (sg13g2_inv_1) is not at (731.28, 682.29) in the GDS, ...
    SIGNOFF FAIL baghlan_125 (not signed off): 23 passed; failed: drc, lvs; open: bench, coverage, mutants, gatesim; ...

The merge now also follows the final database (commit 4ed7de5). The 117.5 MHz sign-off and the
checks of that pass were stopped, and ``make signoff`` was run again in the same clone at
4ed7de5, which streamed, sealed and filled the GDS and ran both sign-offs, the project checks
and the stricter antenna reading on it.

Sign-off
~~~~~~~~

Both sign-offs ran on the GDS of 4ed7de5::

    PASS  electrical   28 of 28 items passed, 631 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  lvs          26 of 26 items passed, 2010 s
    SIGNOFF OPEN baghlan_125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS baghlan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 125 MHz items open are the pending rows of conf_live alone. The figures are given below
with the seventh layout's second build (release 1.4) and the first build.

=====================================  ==============  ==============  ==============
Figure                                 Release 1.4     First build     Second build
=====================================  ==============  ==============  ==============
Setup, func and bist, slow, 117.5      +0.406          +0.083          +0.083
Setup, func and bist, slow, 125        +0.250          +0.083          +0.083
Hold, slow, typical, fast (ns)         +0.145 +0.089   +0.142 +0.099   +0.136 +0.099
                                       +0.046          +0.051          +0.051
Slew, capacitance, fanout              none over       2 pins over     none over
Port skew, shift, slow (ns)            1.001           1.130           1.130
Clock pin slew, typical (ps)           69.2            80.7            80.7
Workload power, 117.5 and 125 (mW)     212.23 225.62   212.38 225.78   212.38 225.78
IR drop, 117.5 and 125                 0.7381 0.7847%  0.7548 0.8024%  0.7548 0.8024%
Placed cells                           54,028          54,301          54,309
Utilisation                            51.92%          51.98%          51.98%
Mutants, all and control, 117.5        96.7%, 95%      96.7%, 95%      96.7%, 95%
=====================================  ==============  ==============  ==============

The worst setup endpoint at both grades is a pixel input register (``pix_data`` to
``u_pixel_input.word[14]``, +0.083 ns), whose budget follows pclk; on the first build the
worst clk endpoint at 8.0 ns was match_control's issue_leave_right_read (+0.557 ns, slack
correlation of the 125 MHz run).

Project checks
~~~~~~~~~~~~~~

Every project check passed on the second build at both grades, and ``make signoff`` exited 0:
four-state, BIST on the synthesised and final netlists and with slow and fast delays at 8.0
and 8.51 ns, scan shift through all 16 chains (8,807 flops, lengths 550 and 551), current
density (30.90% at 117.5 MHz and 32.78% at 125 MHz), clocks, signal layers, floorplan, slack
correlation, frame_end on both netlists (8 of 8 at each grade), the pad list and the stricter
antenna reading (2,219 s, no marker)::

    clock_report: utilisation 51.98% (limit 52%)
    clock_report: clk        8555 registers, insertion mean 2.916 min 2.815 max 3.044 ns, skew 0.229 ns
    clock_report: clk          28 SRAM clock pins, arrival mean 2.278 min 2.150 max 2.410 ns, lead 0.638 ns
    clock_report: pclk        166 registers, insertion mean 2.133 min 2.104 max 2.171 ns, skew 0.067 ns
    clock_report: dclk_div  register mean 2.848 ns, -0.068 ns from the clk mean, clk window 2.815 to 3.044 ns

The BIST check at an 8.0 ns clk read BIST_BUSY low at its 23rd STATUS poll, 86.3 us after
BIST_START. The supply maps at 1.25 x the 125 MHz workload power (runs/eighth_ir_drop.png and
runs/eighth_current_density.png) and the layout picture below come from this build.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The release bars (``signoff run --release``) and ``make views`` were not run on the eighth
layout. ``make signoff`` was not run from an empty build folder at b84a76a or 4ed7de5, whose
stages before the ECO equal 483542e's by content. The 125 MHz grade is not signed off while
conf_live stays open.

Layout picture
--------------

The picture below is the second build's sealed GDS without fill (``flow/gds_picture.py``).

.. image:: eighth_layout.png
   :width: 500
