.. -----------------------------------------------------------------------------
.. collar_hierarchy.rst : BIST collars kept as modules in synthesis
.. -----------------------------------------------------------------------------

BIST collars kept apart
=======================

The first full placement (an early RTL, ``LANES = 4``) missed setup by 1.79
ns. Its worst paths ran between BIST collars that sit at opposite ends of the
die::

    -1.787  60  u_bist_controller -> u_bist_acc01  state[2] -> u_bist_acc01.address[8]
    -0.643  17  u_bist_acc01 -> u_bist_line23       expected[1] -> u_bist_line23.fail[1]

The six collars hold identical March registers (address, expected data, access
controls). Flat synthesis merged each set into one register, which then drove
the compare and the SRAM pins of every collar. The fix keeps each collar a
module of its own (``keep_hierarchy`` on ``bist_collar*`` in
``flow/synth_macros.tcl``), so every collar keeps its registers next to its
SRAM pair.

A second cause showed in the same run: timing repair removed buffers that held
slew limits, and the scan enable (constant in mission mode) was never
buffered, with 244 ns of slew at its 9,000 loads. The detailed placement stage
now repairs the nets again after timing repair and lifts the case analysis on
``test_mode`` and ``scan_en`` while it does so.

The table below compares the runs at placement, slow corner, ideal clocks.

=========================================  ==========  ==========
Run                                        WNS (ns)    TNS (ns)
=========================================  ==========  ==========
Flat collars, one repair                   -1.787      -5.84
Collars kept, one repair                   -0.844      -25.2
Collars kept, repair again after timing    -0.602      -5.84
=========================================  ==========  ==========

The last two rows are from a later RTL, before commit bf601d9. What remains of
the BIST paths is the controller's combinational ``first`` and ``advance``
decodes, which cross the die to all six address counters (12 levels, about 7
ns of wire and buffers). Registering them in the controller or the collars
would remove it.
