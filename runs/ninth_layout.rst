.. -----------------------------------------------------------------------------
.. ninth_layout.rst : record of the ninth layout, slit-free pad joints
.. -----------------------------------------------------------------------------

Ninth layout
============

The ninth layout is the eighth layout's RTL and flow with a new core ring and new pad joints,
built for a clk of 8.0 ns and signed off at 117.5 MHz and at 125 MHz. The layout picture is
``ninth_layout.png`` and the joints of the southwest corner are ``pad_joints.png``.

Ring and joints
---------------

The eighth layout's GDS breaks two of the kit's rules that its sign-off does not show. Each pad
joint was one plate across the full width of its supply pin: 65 um of TopMetal2 for a VDD pad
and up to 38.4 um of TopMetal1 or TopMetal2 for a VSS pad, 64 um deep. Top metal wider than
30 um needs slits (Slt.c, in the kit's extra rule deck). The two TopMetal2 rings of the north
and south sides stood 3 um apart over their whole run, and a TopMetal2 line wider than 5 um
needs 5 um of space over a run of more than 50 um (TM2.bR, a recommended rule of the main deck).
The sign-off leaves the extra rule deck out on this die, and its drc did not report TM2.bR.

The rings now stand 6 um apart, and each joint is split into fingers of at most 25 um, 6 um
apart and 6 um clear of the other supply, whose gaps miss the net's own straps and lie on the
manufacturing grid (commit 7e5986f). A VDD joint now has three TopMetal2 fingers of 17.67 um
(53 um of 65), and a VSS joint one to three fingers of 12.9 to 22.8 um. The grid stage reports
37 fingers for 12 joints, against 20 before, and 1,399 joint cuts, against 1,932.

The grid alone, streamed with the pads and without cells, was cut to its outer 400 um and
checked with the kit's main deck (recommended rules on) and its extra rule deck. On the eighth
layout's grid the extra deck found the joints::

    periphery_drc: Slt.c.TM1 4 marker(s) at (512.28, 300.00), (2666.88, 300.00), (663.48, 2699.64), (1873.08, 2699.64)
    periphery_drc: Slt.c.TM2 8 marker(s) at (347.50, 281.50), (2493.50, 281.50), (300.00, 347.38), (347.50, 2712.64), ...
    periphery_drc: FAIL, 12 marker(s) in the band of .../ring_old.gds

The kit's TM2.bR did not fire there, because its separation check is not made between two
lines that are both wider than 5 um. It fires where a narrower line runs beside a wide one,
which the check's bad input shows. On the new grid neither deck found a marker outside the
kit's own pad rules and the cut's edge. The first new grid had off-grid finger edges
(topmetal2_drw_Offgrid, 56 markers), which the grid snapping removed.

This became the project check ``make check-periphery-drc`` (specification section 12.2).
``make check-periphery-drc-bad`` fails it on a small generated layout::

    periphery_drc: Slt.c.TM1 1 marker(s) at (100.00, 100.00)
    periphery_drc: TM2.bR 1 marker(s) at (213.00, 150.00)
    periphery_drc: FAIL, 2 marker(s) in the band of .../wide_metal.gds

Build
-----

One build ran ``make flow-gds`` from an empty build folder at 7e5986f with FLOW_THREADS = 8,
and reached the GDS in 2 h 4 min. Placement, the clock tree, global routing and the first ECO
round equalled the eighth layout's, since the core grid is unchanged. From round 2 on the
rounds touched other nets, because the routed extraction around the ring differs.

=====================================  ==============  ==============
Stage                                  Eighth, second  Ninth
=====================================  ==============  ==============
Synthesised cells                      47,703          47,703
Placed setup at 8.0 ns (ns)            +0.060          +0.060
Global route setup, after repair (ns)  -0.005          -0.005
ECO round 1 setup and hold (ns)        +0.083 +0.035   +0.083 +0.035
ECO rounds, nets touched               1,657 952 729   1,657 986 728
                                       614, 51         716, 51
Final cells (um2)                      1,025,428       1,025,584
=====================================  ==============  ==============

Sign-off
--------

The first sign-offs ran in ``make signoff`` at e520ea0 on that GDS. Every check passed at
117.5 MHz apart from the lock, because the tie run had been written into the locked chip
testbench and its case generator. At 125 MHz the lock failed too, and the conf_live rows stayed
open as pending. The tie frames moved to a testbench of their own, ties_tb (commit 70c07c8),
and both sign-offs were run again on the same GDS at that commit::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1871 s
    SIGNOFF PASS baghlan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN baghlan_125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The 125 MHz items open are the pending rows of conf_live alone. At 117.5 MHz coverage is 99.7%
of lines and 98.6% of branches, and the mutant check caught 29 of 30 and 19 of 20 (96.7% and
95%), with survivors 27 and 106 as before. The runs wrote runs/signoff.csv (``--record``).

The figures are given below with the eighth layout's second build.

=====================================  ==============  ==============
Figure                                 Eighth layout   Ninth layout
=====================================  ==============  ==============
Setup, func and bist, slow (ns)        +0.083          +0.089
Hold, slow, typical, fast (ns)         +0.136 +0.099   +0.122 +0.092
                                       +0.051          +0.050
Workload power, 117.5 and 125 (mW)     212.38 225.78   212.38 225.79
Static drop, 117.5 and 125             0.7548%         0.7737%
                                       0.8024%         0.8225%
Current density, worst element         30.90% 32.78%   30.70% 32.57%
Utilisation                            51.98%          51.99%
Placed cells                           54,309          54,319
clk skew, SRAM lead, pclk skew (ns)    0.229 0.638     0.227 0.640
                                       0.067           0.065
dclk_div mean against the clk mean     -0.068 ns       -0.081 ns
Port skew, clock pin slew              1.130 ns        1.135 ns
                                       80.7 ps         81.4 ps
=====================================  ==============  ==============

The static drop rose by 0.019 and 0.020 points, since the joints lost a fifth of their width.
The worst current density is a Metal1 rail in both layouts.

Project checks
--------------

Scan shift (8,807 flops in 16 chains of 550 and 551), the four-state check, BIST on the
synthesised and final netlists with and without delays, current density, clocks, slack
correlation, signal layers, the floorplan, frame_end on both netlists (8 of 8 at each grade)
and the pad list passed on this build at both grades.

The stricter antenna reading failed, on one gate of the ECO rounds (1,973 s)::

    Ant.b_Metal3: [#sum_m1_m3] float: 200.399641577
    antenna_strict: FAIL, 10 marker(s) in /work/main/build/flow/baghlan_chip.gds

Its two gate shapes at (890.37, 1221.44) and (890.37, 1223.43) um belong to the
sg13g2_o21ai_1 cell _62671_, whose net reaches a ratio of 200.4 on Metal3 against 200. The
markers repeat at each higher layer. The eighth layout had no marker, so the net is one that
rounds 2 to 4 routed differently. The sign-off's own antenna check passed. No ECO was run for
it in this session, and the miss is listed in the README.

Periphery check
---------------

The periphery check did not finish on the final GDS. In ``make signoff`` at e520ea0 it ran
beside the two sign-offs, and the kernel stopped the kit's main deck for want of memory. Run
alone afterwards with twelve threads, the main deck reached the rule cont_drw_Angle90 on the
flattened band (1.25 GB of GDS) and was stopped again at 33.9 GB::

    periphery_drc: FAIL, the main deck did not finish (exit 137)

A band of 375 um (0.9 GB) ran out of memory the same way (23.4 GB, with the 400 um band's extra
deck still running beside it). The extra deck was stopped unfinished each time. ``make
signoff`` now runs the check last, with the machine to itself, which was not tried again in this
session. The band is flattened so that every marker has a place on the die. A band kept as a
hierarchy would need far less memory, but the judge would then have to place each marker through
the report's cell references.

The check passes on the committed grid (the 4_grid stage of this build) streamed with its pads
alone, without cells or fill::

    periphery_drc: Pad.d1R 98 marker(s) of the kit's bond pad and I/O cell in the pad ring, not judged
    periphery_drc: Pad.kR 9792 marker(s) of the kit's bond pad and I/O cell in the pad ring, not judged
    periphery_drc: PASS, no judged marker in the 400 um band of .../ring_final.gds

Its other unjudged markers were Pad.fR (898 over Metal2 to TopMetal2) and 132 each of M5.c,
V4.a and V4.c at the band's inner edge, where the cut opens the SRAM grid's straps and vias.
With the cells and fill in place the kit's extra rules and TM2.bR are not yet shown clean.
