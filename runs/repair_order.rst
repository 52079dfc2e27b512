.. -----------------------------------------------------------------------------
.. repair_order.rst : timing repair moved after legalisation
.. -----------------------------------------------------------------------------

Timing repair on legal positions
================================

The detailed placement stage first repaired slew, capacitance and fanout, then
timing, and legalised last. Legalisation moved cells by up to 230 um and undid
part of the timing repair. On a netlist just before commit 7e3544d (``LANES =
2``) the repair ended at -0.825 ns with 23 failing endpoints, and the legal
placement read -1.031 ns with a reset recovery path (-0.44 ns) among its
misses::

    final |  20 | 182 | 117 | 0 | 36 | +0.1% | -0.825 | -2.1 | -9.8 | 23 |
    worst slack max -1.031
    tns max -17.292

The stage now legalises after the electrical repair, repairs timing on the
legal positions, repairs the slew limits that timing repair broke, and
legalises the few cells that moved. The run time of the whole flow stays at
about 3 minutes 15 seconds.

The table below compares the two orders on one global placement (RTL of commit
7e3544d), slow corner, ideal clocks, placement parasitics.

===================================  ==========  ==========  ==============
Order                                WNS (ns)    TNS (ns)    Failing paths
===================================  ==========  ==========  ==============
Timing repair, then legalisation     -0.384      -0.95       7
Legalisation, then timing repair     -0.232      -0.38       3
===================================  ==========  ==========  ==============

Two of the remaining endpoints are the accumulator read path into lane 1's
``new_sums``, which ``placed_timing.rst`` describes. Not checked: how much of
the gain holds after the clock tree and routing.
