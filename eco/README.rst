=================================
Baghlan-STM revision 2 ECO
=================================

Revision 2 adds a confidence threshold to release 1.1. The chip clears the valid bit of every
disparity word whose confidence word is below the register CONF_MIN, so the host no longer
compares each confidence word itself. The change is made as an ECO on release 1.1's final
database, and goes out as release 1.2. Release 1.1's RTL, constraints and flow are not changed,
and ``make signoff`` rebuilds its final database first.

1 Function
==========

The register and the rule are given in *Baghlan-STM interface*, section 5.8, and summarised
below.

==============================  ==============================================================
Item                            Revision 2
==============================  ==============================================================
CONF_MIN                        Address 0x08, RW, bits [15:0], 0x0000 after rst_n, kept
                                through CONTROL.SOFT_RESET
ID.REVISION                     2 (ID reads 0xB522 at LANES = 2)
Valid bit                       Pair's valid bit AND (confidence >= CONF_MIN), unsigned
Decided at                      The clk edge at which the pair enters the depth output FIFO,
                                with CONF_MIN as held before that edge
Write takes effect              The clk edge at which the core takes the synchronized write
Ports, pin timing, other        Unchanged
registers
==============================  ==============================================================

With CONF_MIN = 0 every word equals release 1.1's. CONF_MIN is not captured with the frame,
since that would add 64 registers to the frame tag table.

2 RTL and model
===============

The patches below are applied by ``make r2-sources`` to a copy under build/r2/src. The copy is
synthesised with release 1.1's settings by ``make r2-synth``, and that netlist is the reference
of the equivalence check.

=================  ==========================================================================
Patch              Change
=================  ==========================================================================
rtl.patch          register_file: CONF_MIN register, read at 0x08, REVISION 2.
                   depth_output: the valid bit written into the FIFO, and into the head
                   register when a pair bypasses it, is ANDed with confidence >= CONF_MIN.
                   baghlan_core: CONF_MIN to the depth output.
model.patch        The model applies CONF_MIN to each pair. The generator writes revision 2's
                   threshold case, and release 1.1's cases stay byte for byte.
tb.patch           The revision 2 runs of the testbench (tb/README.rst).
=================  ==========================================================================

3 Layout change
===============

The ECO adds the logic of r2_logic.sv, mapped on its own, and 20 scan flip-flops to release
1.1's routed database. Every new cell joins existing nets found by their register names.

===============================  ===========================================================
Added                            Joins
===============================  ===========================================================
CONF_MIN, 16 registers           Write request and data of the SPI target and the clk reset
                                 of the register file. They sit at the winner, beside the
                                 comparison that they feed, on clk leaves with a free sink
SPI write data [15:12],          Shift register [14:11], bit counter and command bit. Release
4 registers                      1.1 has no such registers because no register read them
Read capture                     The D nets of read_hold[15:0] become inputs of the new logic,
                                 which adds CONF_MIN at 0x08 and REVISION 2
Threshold                        pair_confidence[15:0] and pair_disparity[15] of the winner.
                                 The FIFO's loads of pair_disparity[15] move behind the
                                 comparison, and its scan load stays
Fanout buffers                   A release net that the new loads take past the Liberty
                                 fanout limit of 8 (the two resets, a scan enable, a
                                 confidence bit) drives them through buffers of its own
===============================  ===========================================================

The new registers join scan chain 1 after cfg_offset[0]. Release cells are locked during each
legalisation and kept from resizing, and only nets that the revision added or joined are open to
repair. After the edit, a first repair runs on the placement estimate, before any detailed
route, so that the rounds after it have little left. After the incremental routing, up to three
repair rounds run on the flow's own extraction. Each round first buffers the new loads of a
release net that the extraction finds over its capacitance or slew limit (the mend step), then
repairs setup and hold, and routes only if it changed a net; the rounds stop at the first that
changes nothing. A last mend on the final routing routes only if it buffers a net. The stage is
``make r2-final``, its steps run at eight threads, and its build folder is build/r2/flow. The run that built it is recorded in *Revision 2 ECO* (runs/).
