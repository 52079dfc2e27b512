.. -----------------------------------------------------------------------------
.. first_layout.rst : scan chains, clock trees, routing and GDS
.. -----------------------------------------------------------------------------

First layout
============

The placed chip (RTL of commit 6184922, ``LANES = 2``) was taken through the
back end with ``make flow-gds`` at 8 threads: scan stitching, clock trees,
hold repair, global and detailed routing on Metal2 to Metal5 with pin access
on Metal1, antenna repair, fill cells, and a GDS with seal ring and density
fill. The stages from the stitched database to the filled GDS take about 50
minutes, 20 of them in detailed routing. Timing below is the slow corner in
mission mode unless stated otherwise.

Scan chains
-----------

Every one of the 8,558 flops is a scan flop, the SRAM read registers
included. They are stitched by placement into 16 chains of 534 or 535 flops.
Each chain starts with ten to twelve pixel clock flops, so that the path from
its pixel bus pin stays within ``pclk`` in mission mode, and then walks a
horizontal band of the core from west to east. A synchronizer's first stage
is always followed by the stage it feeds, so no chain ends on one. Each scan
input is taken off the pad net by a buffer of its own, and the RTL's tie cells
on the scan multiplexers were replaced by the chain ends. The chain order is
written to ``build/flow/scan_chains.txt`` for the scan shift simulation.

Clock trees
-----------

The trees were built with clusters of eight sinks, the kit's fanout limit.
The tree builder placed the SRAM clock pins on a macro tree 1.4 ns ahead of the
registers, so buffers were added ahead of each SRAM until it lay 0.7 ns ahead
of the register mean, as the plan asks. The table below gives the latencies
before and after routing (slow corner; placement estimate, then extracted).

==============  =========  ===================  ===================
Clock           Registers  Placed mean (range)  Routed mean (range)
==============  =========  ===================  ===================
clk             8,311      3.63 (3.19-4.40)     2.33 (1.88-2.56)
clk, SRAM pins  28 pins    2.92 (2.88-2.99)     1.61 (1.48-1.69)
pclk            166        2.08 (2.03-2.64)     1.47 (1.46-1.58)
sck             61         1.26 (1.26-1.27)     0.90 (0.90-0.90)
dclk_div        20         6.30 (6.21-6.50)     3.94 (3.94-3.95)
==============  =========  ===================  ===================

The gated branches of ``clk`` (lanes, windows, history, best and BIST) get
trees of their own, which the builder does not balance closely against the
free branch, hence the spread of 0.7 ns after routing.

Hold repair
-----------

Hold was first repaired with both corners loaded in one session. The divided
clock then took the slow latency at the fast corner, and repair strung up to
twenty delay cells on every depth bus path, which broke the forwarded clock
setup by 9.9 ns. Each corner is now repaired in a session of its own, mission
mode and then shift mode::

    hold: slow corner, constraints/func.sdc    -2.777 -> 0.030   705 buffers
    hold: fast corner, constraints/func.sdc    -0.229 -> 0.048   622 buffers
    hold: slow corner, constraints/shift.sdc   -2.816 -> -0.097  110 buffers
    hold: fast corner, constraints/shift.sdc   -0.497 -> 0.033    61 buffers

In shift mode the pixel bus pins are timed against ``clk`` with no minimum
delay, which needs about 3 ns of delay in front of the pixel capture
registers. That delay fits the ``pclk`` budget of mission mode, but not a
crossing into ``clk``, which is why the chains start on pixel clock flops.

Routing
-------

Global routing found no overflow (13% of the derated resources used), so the
layer adjustments of placement were kept. Repair on the global routes mended
45 slew and capacitance misses, among them a NAND2 that drove 0.49 pF in the
accumulator read path, and took setup from -1.625 to -0.538 ns. Detailed
routing ended with no violation after seven iterations, and a second pass
routed the nets of 21 antenna diodes.

============================  ==========  ===========  ============  =========
Stage                         WNS (ns)    TNS (ns)     Hold (ns)     Overflow
============================  ==========  ===========  ============  =========
Clock trees, setup repair     -0.003      -0.003       -2.795        -
Hold repair, four sessions    -0.136      -             0.030        -
Global route, before repair   -1.625      -26.04       -0.499        0
Global route, after repair    -0.538      -0.68         0.051        0
Routed, own extraction        0.001       0.000        -0.073        0
============================  ==========  ===========  ============  =========

GDS
---

The GDS is streamed from the final DEF with KLayout, gets the kit's seal ring,
and is filled by the project's own tiled fill, because the kit's Activ fill
step does not finish in reasonable time on this die. Activ and GatPoly tiles
stay 1.5 um clear of every cell outline, metal tiles keep 0.6 um (3.2 um on
the top metals) from drawn metal, and nothing is filled over the SRAMs or
the pad ring. On the global route's layout the fill gave 35.7% Activ, 16.3%
GatPoly, 41.1% Metal1 and 29.3% to 38.4% Activ in the 800 um windows.

The sign-off run's GDS had Metal2 to Metal5 squares of 2.5 um at a 4 um
pitch, placed on a grid of their own for each part of the fill region. That
left Metal2 at 26.1% (the deck asks 35%) and two pairs of Metal3 squares
0.38 um apart. The fill now uses 1.5 um squares at 2.2 um on one grid from
the die's origin. On the same layout this gives 28.5% Metal2, 43.5% Metal3
and 46.0% Metal4 (own count, not run through the deck), so Metal2 stays
short until fill may go over the pad ring and the IO fillers.

Supply joint short
------------------

The first sign-off run found VDD shorted to VSS on TopMetal1 below the south
east corner of the core. The VSS joint of pad ``vss_s1`` (TopMetal1, 20 um
wide) covered a VDD TopMetal1 strap that runs out to the outer ring::

    fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 2682.280 346.880 um
    VDD STRIPE 2680.78 335.38 2683.78 2393.37
    VSS STRIPE 2669.0 302.0 2689.0 358.38

The grid stage now narrows every pad joint to the widest part of its width
that stays 2 um clear of the other supply's shapes on its layer. This moves
two joints (``vss_s1`` to 9.8 um, ``vss_e0`` to 13.8 um). The same change was
applied to the final database of this run, from which the GDS was streamed
again; the earlier stage databases predate it, and a clean build gives the
corrected joints from the grid stage on.

Sign-off
--------

The whole run (``signoff run signoff/baghlan.toml -j 8``, every mode and
corner) was made on the corrected GDS. Its misses are listed with their causes
in ``signoff/pending``. The main ones are below.

=================================  ===============================  =================================================
Check                              Figure                           Cause
=================================  ===============================  =================================================
Setup, mission mode, slow          -2.46 ns, 30 endpoints           Long nets behind weak fanout buffers
Hold, every mode and corner        -0.86 ns slow, 63 endpoints      SRAM clock tap's last buffer drives 300 fF
Clock pin slew, typical            302 ps, 48 pins                  Small trees with long leaf nets
Slew and capacitance, slow         162 and 81 pins                  Long nets behind weak drivers
Top routing layer                  44 port nets on TopMetal2        Chip ports are the bond pads' pins
Crossings, equivalence, RTL        unlisted, scan not declared      No [[crossing]] or [[inserted]] entry yet
DRC, TopVia2 and TopMetal2         184 markers at VSS pad joints    Joint vias over the ring's vias, landing width
DRC, metal density                 Metal2 26.1% global, 24 windows  Too little metal fill, none over blocks
=================================  ===============================  =================================================

LVS passed on every pin and port, and the grid, IR drop, power, antenna,
placement, gate simulation and constraint checks passed. The front-end rules
of the deck's extra rule set had run for over an hour on the flat 3 mm die
and not finished when this record was written, so the run's verdict and any
markers of those rules are not in it.

The flow's own timing after extraction read +0.001 ns where sign-off reads
-2.46 ns. On the worst path an O21AI drives 188 fF with 2.8 ns of slew and a
single-strength buffer drives 366 fF, so the difference sits on a few long
nets whose delay the flow's parasitics underrate. Repair with slew and
capacitance margins, or a repair pass on extracted parasitics, is the next
step, and the SRAM clock tap needs one strong buffer beside each SRAM's clock
pins in place of one chain for two SRAMs.

Not covered here: the kit's strict antenna deck on the SRAM pins (no diodes
were placed beside them), and timing closure, which this pass did not aim at.

Declarations after the run
--------------------------

The whole run ended without a verdict: it was stopped with the rest of the
back-end work while the extra rule set was still running, after LVS had
passed. The crossing schemes and the scan entry were then added to the
configuration, and the checks that read them were run alone on the same
layout (``--only crossings,equiv`` and ``--only rtl``). Crossings and
equivalence pass, apart from their pending rows, which were then removed. The
RTL comparison passes outputs and macro inputs, and 72 of 8,348 next states
in the winner's right-best window still differ::

    fail registers: 72 of 8348 registers' next states differ from the RTL:
        u_core.u_matcher.u_winner.entry_index[1][0], ...
    note: 428 registers of the RTL have no partner: u_core.u_depth_output.head[23], ...
