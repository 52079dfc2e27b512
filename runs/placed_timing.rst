.. -----------------------------------------------------------------------------
.. placed_timing.rst : full-size placement and its long paths
.. -----------------------------------------------------------------------------

Placed timing
=============

The full chip (RTL of commit 7e3544d, ``LANES = 2`` as the chip top sets it,
12 SRAMs, 68 pads) was taken through ``make flow-timing``: synthesis,
floorplan, SRAM columns, scan flop replacement, power grid, global placement,
repair and detailed placement. The whole run takes 3 minutes 15 seconds at 8
threads and repeats exactly (a second run gave the same wire length and
slack). Timing is read in mission mode at the slow corner (1.08 V, 125 C) with
scan flops and the BIST clock gate in, 5% derates early and late, 0.25 ns
setup uncertainty, ideal clocks and placement parasitics.

The table below gives the figures of the placed database.

==============================  =====================================
Figure                          Value
==============================  =====================================
Die                             3055 x 3055 um
Core                            2328 x 2328 um
Utilisation (cells and SRAMs)   49.6%
Placed cells                    46,629 (5,169 buffers, 3,357 ties)
Worst setup slack, clk          -0.232 ns (3 endpoints fail)
Total negative slack            -0.38 ns
Worst slack, other clocks       dclk 0.54, pclk 3.63, dclk_div 7.04, sck 17.0 ns
Reset recovery, bounds          1.46 ns, 4.94 ns
Worst SRAM read to register     0.89 ns (1P), 0.94 ns (2P)
==============================  =====================================

The longest paths by unit are listed below, with their logic depth in cells
(buffers included).

=======  =====  ==============================  ======================================
Slack    Depth  Start                           End
=======  =====  ==============================  ======================================
-0.232   34     accumulator_memory read_select  disparity_lane new_sums[31] (lane 1)
-0.121   33     accumulator_memory read_select  disparity_lane new_sums[30] (lane 1)
-0.025   12     match_control step_select       right_window selected (enter)
0.020    18     pixel_input pos_valid           row_writer row, height
0.045    28     match_control write_count       match_control issue_column
=======  =====  ==============================  ======================================

The accumulator path is the matching pipeline's t+2 stage. The one-hot
``read_select`` register drives the 64-bit AND-OR selection of six SRAM read
registers that sit in both columns, and the selected sum then passes the
16-bit three-operand addition ``old + enter - leave``::

    0.38  read_select[13]/Q
    2.79  wire9841/X          select fanout and wire repeaters
    4.77  _45094_/Y           AND-OR over six read registers
    8.12  new_sums[31]/D      three-operand add (required 7.88)

Earlier runs showed it at -0.70 to -1.04 ns, before timing repair moved after
legalisation (``repair_order.rst``). Registering the selected word, or forming
``enter - leave`` one cycle earlier so that the t+2 stage holds a single
addition, would give it margin for the clock tree and routing.

Not covered by this run: clock trees (the SRAM clock pins are still ideal, so
the planned early tap is not in), hold, the fast corner, routing and extracted
parasitics. Chains are not stitched; each scan input hangs on its own flop's
output until then.
