.. -----------------------------------------------------------------------------
.. third_layout.rst : third layout, own extraction and ECO rounds
.. -----------------------------------------------------------------------------

Third layout
============

The third layout was built with the frozen RTL of commit 8c9ce41 and the flow
of commit 8ddca95 (the flow folder is unchanged up to commit bc65913), at 8
threads, from synthesis to the sealed and filled GDS. Its whole sign-off was
run in two parts on the same layout, every check but the decks
(``build/signoff/flow4_main``, 27 minutes at -j 6) and the DRC and LVS decks
(``build/signoff/flow4_decks``). The project checks ran on the same
databases.

Changes from the second layout
------------------------------

The changes are listed below, each with the run record that gives its
cause.

===========================================  ====================================================
Change                                       Cause and record
===========================================  ====================================================
Flow's own extraction with the kit's rules   The ECO no longer calls the sign-off command
Wire RC fitted to that extraction            Metal5 capacitance at half its value, every layer's
                                             resistance five times too high (*Wire RC
                                             calibration*)
SRAM read registers beside their pins        A_DOUT's 64 fF limit, no longer set aside
ECO in rounds on extracted parasitics        Setup and slew repaired on estimated nets
Power grid rebuilt at its three causes       Current density at 130.6% (*Power grid current
                                             density*)
Denser fill                                  Metal2 and Metal3 density rules
===========================================  ====================================================

ECO rounds
----------

Each round extracted the routed database, repaired at the slow corner, then
hold in four sessions, and routed the touched nets. The setup session loads
one corner only. With the slow and fast corner loaded together, the depth bus
read a 2.0 ns setup miss and a 6.4 ns hold miss that neither corner has
alone, because the divided and forwarded clocks took one corner's latency at
the other::

    Startpoint: u_core.u_depth_output.bus_data[10]$_DFF_PN0_
    Endpoint: dep_data[10] (output port clocked by dclk)
    Corner: slow
                                 -2.008   slack (VIOLATED)

A database written after extract_parasitics also held a non-orthogonal wire
that stopped the router (DRT-1010), so the extraction has a session of its
own that writes nothing. The rounds are given below at the slow corner.

=====  ==================  ==================  ============  ============
Round  Extracted setup     After setup repair  Nets touched  Hold buffers
       (WNS / TNS, ns)     (estimated, ns)
=====  ==================  ==================  ============  ============
1      -0.569 / -2.312     0.063               1,325         157
2      -0.269 / -2.098     0.069               133           13
3      -0.515 / -1.773     0.064               46            2
=====  ==================  ==================  ============  ============

Hold repair at the fast corner cost slow setup in each round, and rerouting
moved it again, so the rounds did not reach a round without changes. The
last round's routed database was not extracted by the flow. Sign-off's
extraction then gave +0.0635 ns, within 1 ps of the flow's estimate after
the last repair.

Sign-off figures
----------------

The main figures of the sign-off run are listed below against the second
layout's.

==================================  ========================  ========================
Figure                              Second layout             Third layout
==================================  ========================  ========================
Setup, worst (slow, func and bist)  -0.844 ns, 11 endpoints   +0.063 ns
Hold, worst (every mode)            -0.093 ns                 +0.045 ns (fast)
Clock pin slew (typical)            196 ps, 4 pins            206 ps, 4 pins
Slew, pins over (slow)              36                        11
Capacitance, pins over (slow)       30                        17
Antenna                             4 nets                    none
Static IR drop, VDD / VSS           1.11% / 1.21%             0.714% / 0.650%
Current density, worst element      130.6%                    55.6%
Workload power                      210.5 mW                  210.6 mW
Utilisation                         51.06%                    51.15%
Wire length                         -                         3,584 mm
Mutants, all / control              28 of 30 / 17 of 20       30 of 30 / 19 of 20
==================================  ========================  ========================

The decks run ended its front-end, back-end and well rules with no marker
that sign-off counts: the back end holds the same 898 Pad.fR markers of the
kit's pad cells as the second layout. LVS passed in that run (26 of 26
items, 3,893 s). Its density rules had not finished when the run was stopped,
and a DRC-only run of the same GDS (``build/signoff/flow4_drc``, 3,489 s)
then passed every rule, density included. The extra rules are left out, as
at a release.

The clock report (``scripts/clock_report`` with the run's slow extraction)
fails four budgets: clk skew 1.632 ns and insertion up to 4.652 ns over
8,298 registers, pclk skew 0.450 ns and dclk_div skew 0.590 ns, with the
SRAM lead at 0.665 ns. The flow keeps the earlier clock tree, since the trunk
tree of *Clock trees* did not route.

Not checked
-----------

The ECO stage does not extract its last round's routing, so its own figures
stop at the estimate. The whole sign-off was run as two parts, not one
command. A run from an empty build folder at a single commit was not made in
this session: synthesis and the first three stages were taken from a build of
the same inputs, and the stages redone from the power grid on.
