.. -----------------------------------------------------------------------------
.. project_checks.rst : first runs of the project's own checks
.. -----------------------------------------------------------------------------

Project checks
==============

The project's own checks are the scripts in ``scripts/`` with the targets of
``scripts/checks.mk``. Each check has a target that runs it and a ``-bad``
target that runs it on a faulty input, made at run time in build/checks, and
expects it to fail with the messages in ``tests/cases/<check>/``. The RTL is
that of commit 6184922. The BIST run has its own record, *BIST on the netlist*.

The table below gives every run, the input it read and its result.

=========================  ===========================================  ====================================
Target                     Input                                        Result
=========================  ===========================================  ====================================
check-four-state           RTL and synthesised netlist                  pass, both
check-four-state-bad       netlist, bus_valid reset tied high           fails, dep_valid unknown
check-bist-netlist         synthesised netlist                          pass
check-bist-netlist-bad     u_acc3 and u_best_right with a stuck cell    fails, bits 7 and 11
check-bist-final           final netlist                                fails, no final netlist yet
check-scan-shift           netlist written from the stitched database   pass, 16 chains
check-scan-shift-bad       same, chain 3 broken at position 200         fails, chain 3
(scan_shift by hand)       netlist of a scratch clock tree              pass, 16 chains
check-scan-shift           final netlist                                fails, no final netlist yet
check-current-density      rehearsal files of the placed database       pass, worst 60.84% (not a measure)
check-current-density-bad  same, VDD currents times 100                 fails
check-current-density      sign-off IR run                              fails, no routed database yet
check-clocks               stock tree on the stitched database          fails, 4 misses (scratch tree)
check-clocks-bad           placed database without a tree               fails, no clock tree
check-clocks               the flow's tree                              fails, no database yet
=========================  ===========================================  ====================================

1 Four-state reset
------------------

Icarus runs the chip from all-unknown state with every pin unknown until
0.5 ns, pulses rst_n for 200 ns, reads ID and STATUS over SPI, and samples
dep_valid, dclk, spi_miso and dep_data[15] every nanosecond for 6 us after
rst_n rises. Icarus 13 does not read ``rtl/row_writer.sv`` line 284 (an array
indexed by an element of another array), so the RTL run simulates the flat
elaboration that Yosys writes after ``read_slang`` and ``proc``, with no
optimisation. Both runs printed::

    four_state: dep_valid known in every sample
    four_state: dclk known in every sample
    four_state: spi_miso known in every sample
    four_state: dep_data[15] known in every sample
    four_state: dclk rising edges 351
    four_state: ID 0xb512, STATUS 0x0000

The first version drove spi_cs_n high from time 0. spi_miso was then unknown
in 2,131 samples and ID read 0xXXXX, because the SPI bit counter is cleared
only by a rising edge of spi_cs_n and none came. The pins now start unknown, as
a host's do before it drives them. With the bus_valid reset removed from a
copy of the netlist, the check reports
``dep_valid unknown in 20 samples, first at 250.00 ns``. The same removal in a
copy of the RTL gave the same line.

2 Scan shift
------------

No final netlist exists yet. The script was run on a netlist written by
OpenROAD from the stitched database (``7_stitched.odb``, no clock tree) with the
flow's ``scan_chains.txt``. The chip is held in test_mode with scan_en high,
rst_n high and spi_cs_n low, and clk runs at 20 MHz. Each chain shifts its own
pseudo-random sequence for 791 cycles, and dep_data[i] is compared with
pix_data[i] delayed by the chain's length::

    scan_shift: 8558 flops in 16 chains, 8558 scan flops in the netlist, lengths 534 to 535
    scan_shift: chain  3, length  535,  257 bits compared, no mismatch
    scan_shift: PASS, every chain of build/checks/scan/stitched.v shifts its pattern unchanged

With the scan input of chain 3 position 200 tied low, chain 3 gave 130
mismatches and the other 15 none. spi_cs_n must be low during shift, because
it clears the SPI bit counter and shift register in test mode too.

The netlist of the scratch clock tree of section 4 passed as well. Its chains
run behind clock buffers, which the kit's models pass in zero time. With the
kit's models as shipped, 15 of its 16 chains gave 109 to 138 mismatches each,
because a flop on a later branch took the new value of its neighbour. The
scripts therefore simulate a copy of the models with 100 ps from clock to Q,
with which every chain passed. The four-state and BIST runs passed on the
netlist of the stitched database too.

3 Current density
-----------------

``signoff run build/checks/ir.toml --only power,ir`` on the placed database
stopped with ``extraction found no routed net``, so no sign-off current files
exist. The script reads the columns of OpenROAD's power grid analysis (node
layer and position at each end, current in amperes), takes widths and cut
counts from the run's database, and scales the currents by 1.25 x the peak
workload power over the run's power. As a rehearsal it read the files of
``analyze_power_grid -enable_em`` on the placed database (63.1 mW with the
default activity, no SRAM power added, fed from the straps). Its worst element
was a Metal4 segment of VDD at 60.84% of the DC limit, against 70%. This shows
that the script runs and is no measurement of the grid. Segments that meet no
supply shape inside a pad cell or bond pad (87 on VDD, 95 on VSS) are counted
apart, because their metal is the kit's. ``scripts/supply_maps`` drew both maps
from the same files. They stay in build/ until a sign-off run gives real ones.

4 Utilisation, skew and insertion delay
---------------------------------------

On the placed database without a tree the script reports
``clk has no clock tree: net clk_core drives 3578 pins``. To see it measure a
tree, a stock ``clock_tree_synthesis`` was run on a copy of the stitched
database in build/checks (not the flow's tree, which stopped with ODB-1200 at
the time of this run). Its figures at the slow corner, placement parasitics:

=========  =========  ==============  ==========  ========
Clock      Registers  Insertion mean  Max         Skew
=========  =========  ==============  ==========  ========
clk        8,325      4.125 ns        4.964 ns    2.267 ns
pclk       166        2.108 ns        2.629 ns    0.558 ns
sck        61         1.261 ns        1.265 ns    0.013 ns
dclk_div   20         7.044 ns        7.250 ns    0.290 ns
=========  =========  ==============  ==========  ========

Utilisation was 50.56%, and the 28 SRAM clock pins led the clk registers'
mean by 1.272 ns. The limits of the script (skew 0.35 ns, insertion 3.0 ns for
clocks that enter at a port, SRAM lead 0.7 +/- 0.2 ns) are working values.
The specification gives a figure only for the SRAM clock lead.
