===============================
Baghlan-STM integration notes
===============================

Baghlan-STM is a die of 3,059 um x 3,059 um in IHP SG13G2 with 68 pads, 44 for signals and 24 for
supplies. It runs from one core supply and one I/O supply, takes three clocks and forwards one.
These notes give what a package, board or tester needs beyond *Baghlan-STM specification* and
*Baghlan-STM interface*. The pad coordinates stand in *Baghlan-STM pad list*. Release 1.1, the
fifth layout, is signed off, and its limits are listed in section 9. Release 1.2 added the
register CONF_MIN to it as an ECO, and release 1.3, the sixth layout, has it in the RTL together
with spare cells (section 7.1) and is signed off (section 10). Release 1.4, the seventh layout,
is signed off at 117.5 MHz; its 125 MHz speed grade is not signed off (section 11). Release
1.5, the eighth layout, adds the sequencer's drain slots, which end a frame without the next
frame's words, and has the same pads, pinout, registers and grades as release 1.4. The clock,
view and limitation figures below are the sixth layout's where they name it, and the fifth
layout's where they say so.


1 Supplies
==========

Core supply enters only through the six VDD and six VSS pads, which feed a core ring on TopMetal1
and TopMetal2. The I/O supply feeds the pad ring alone. The supplies are listed below, with the
range over the kit's corners.

======  =======  ===============  ====  ==================================
Supply  Nominal  Corners          Pads  Sides
======  =======  ===============  ====  ==================================
VDD     1.20 V   1.08 to 1.32 V   6     North 2, south 2, west 1, east 1
VSS     0 V                       6     North 2, south 2, west 1, east 1
IOVDD   3.3 V    3.0 to 3.6 V     6     West 1, east 2, south 2, north 1
IOVSS   0 V                       6     West 1, east 2, south 2, north 1
======  =======  ===============  ====  ==================================

The sign-off run of the sixth layout (run record *Sixth layout*, fourth build) measured 212.27
mW for the workload at the typical corner, 134.4 mW of it in the SRAMs (an estimate from their
typical Liberty), and a static IR drop of 0.7475% (8.97 mV); the fifth layout's figures were 211.5
mW and 0.759% on VDD. Shared equally, each VDD pad then carries about 29 mA (estimate). At 1.25
times that power the worst supply wire or via stands at 42.9% of its DC limit with all six pairs
bonded (fifth layout 55.8%). Every VDD and VSS pad must be bonded, because no case with fewer pads has been
analysed.


2 Power-up and reset
====================

The specification sets no order between VDD and IOVDD. rst_n is asserted asynchronously and must
be low for at least 20 ns. It must be held low while the supplies rise and released only once
clk runs, because every clock domain leaves reset on edges of its own clock. test_mode is tied
to 0 in normal operation and may change only while rst_n is low.

Each domain has its own two-register synchronizer on rst_n. The domains are listed below.

========  ============================  ======================================================
Domain    Synchronizer                  Release after rst_n rises
========  ============================  ======================================================
clk       u_core.u_clk_reset_sync       Second clk edge
pclk      u_core.u_pclk_reset_sync      Second pclk edge. Words sampled at the first three
                                        rising pclk edges are dropped
sck       u_core.u_sck_reset_sync       Second sck edge. The first SPI frame whose spi_cs_n
                                        falls after rst_n has risen is accepted
dclk_div  u_core.u_dclk_reset_sync      Second dclk_div edge, four clk periods
========  ============================  ======================================================

A soft reset (CONTROL.SOFT_RESET) clears the matcher, the pixel input and the depth output and
needs pclk running. STATUS.SOFT_RESET_BUSY reads 1 until every side is out of reset. In
test_mode the synchronizers are bypassed and rst_n drives every reset directly.


3 Clocks
========

Three clocks enter through input pads, and the depth bus carries its own forwarded clock. The
clocks are listed below. The insertion delay is the mean arrival at the registers at the slow
corner on the sign-off extraction of the sixth layout (clock report of its fourth build).

========  ========  ===================================  =================  ==========
Clock     Pad       Frequency                            Relation           Insertion
========  ========  ===================================  =================  ==========
clk       South 5   117.5 MHz (8.51 ns in the SDC)       Core, all SRAMs    2.840 ns
pclk      West 12   Up to 100 MHz                        Asynchronous       1.620 ns
sck       South 7   Up to 20 MHz, low when idle          Asynchronous       1.225 ns
dclk_div            58.75 MHz                            clk divided by 2   2.935 ns
dclk      East 13   58.75 MHz, output                    Forwards dclk_div
========  ========  ===================================  =================  ==========

dclk leaves through the same pad cell as the depth bus (sg13g2_IOPadOut16mA), so the pad delays
largely cancel at the host. The host samples dep_valid and dep_data on rising dclk, with the
data valid at least 7.5 ns before that edge and held 0 ns after it. dclk is 0 while rst_n is
low, first rises at the third rising clk edge after rst_n rises (the fourth if rst_n rises close
to a clk edge), and then runs whenever clk runs. In test_mode it carries clk.


4 Board load and pad drive
==========================

The port timing holds for a board load of 10 pF on every output and for inputs driven like
sg13g2_buf_4. The pad cells and their delays at 10 pF and the slow corner are given below.

=========================  ===================  =====  ============  ====================
Ports                      Pad cell             Drive  Delay (ns)    Liberty limit (slow)
=========================  ===================  =====  ============  ====================
dep_data, dep_valid, dclk  sg13g2_IOPadOut16mA  16 mA  4.3           2.10 pF
spi_miso                   sg13g2_IOPadOut4mA   4 mA   8.6           0.66 pF
Every input                sg13g2_IOPadIn              0.13 to 0.94
=========================  ===================  =====  ============  ====================

The output pads' Liberty capacitance limits lie below the board load, while their delay tables
reach 15 pF (16 mA) and 10 pF (4 mA). Sign-off times the pads at 10 pF with those pins excused
from the limit. A larger load is not covered by any run.


5 SPI entry sequence
====================

The SPI target works in mode 0 at up to 20 MHz. A write frame is a 0, seven address bits and 16
data bits on spi_mosi, MSB first. A read frame is a 1 and seven address bits, eight turnaround
bits, then 16 data bits on spi_miso. The registers are listed below.

=======  ===========  =======  ================================================
Address  Register     Access   Use at entry
=======  ===========  =======  ================================================
0x00     ID           RO       0xB522 at LANES = 2
0x01     CONTROL      WO       START (bit 0), SOFT_RESET (bit 1), BIST_START (bit 2)
0x02     STATUS       RO, W1C  FRAME_RUNNING, FRAME_ARMED, OVERFLOW, START_IGNORED,
                               BIST_BUSY, BIST_DONE, BIST_FAIL, SOFT_RESET_BUSY
0x03     WIDTH        RW       64 to 384, 384 after rst_n
0x04     HEIGHT       RW       3 to 4095, 480 after rst_n
0x05     OFFSET       RW       0 to 224, 0 after rst_n
0x06     BIST_FAIL    RO       One bit per SRAM
0x07     FRAME_COUNT  RO       Frames emitted, modulo 2^16
0x08     CONF_MIN     RW       Confidence threshold of the valid bit, 0 after rst_n
=======  ===========  =======  ================================================

A host brings the chip into operation in the order below.

#. Release rst_n with clk and pclk running and spi_cs_n high.
#. Read ID and check 0xB522. Bits [3:0] give LANES, which sets the row pacing.
#. Write WIDTH, HEIGHT and OFFSET, and CONF_MIN if pairs below a confidence should lose their
   valid bit.
#. Write CONTROL with 0x0001 (START). Send no pixel word from the start of that frame until
   200 ns after the rising sck edge of its bit 23.
#. Send H rows of W positions. The first word of a row must come at least 16 W clk cycles
   (136.16 W ns) after the first word of the row before, with W the width of the row before.
#. Read STATUS. A set START_IGNORED or OVERFLOW is cleared by writing 1 to it.


6 Scan and BIST
===============

6.1 Scan
--------

The design has full scan with 16 chains stitched after placement. The figures below are from the
chain list of the eighth layout (release 1.5), which holds the 40 spare flops of section 7.1.

=======================  =============================================================
Item                     Value
=======================  =============================================================
Chains                   16, chain i from pix_data[i] to dep_data[i]
Lengths                  551 flops (chains 0, 2, 4, 6, 9, 11 and 13), 550 flops (the other
                         nine), 8,807 in all
Shift clock              clk, at most 20 MHz (50 ns period)
Input and output budget  20 ns on pix_data, dep_data and scan_en against clk
Held during shift        test_mode 1, scan_en 1, rst_n 1, spi_cs_n 0, spi_mosi 0,
                         pclk 0, sck 0
Capture                  scan_en 0, one clk pulse at the shift period
=======================  =============================================================

A tester applies a pattern in the order below.

#. Hold rst_n low and set test_mode to 1, with pclk, sck, spi_cs_n and spi_mosi low.
#. Raise rst_n.
#. Set scan_en to 1 and give 551 clk pulses, loading pix_data[15:0] and unloading
   dep_data[15:0]. The longer chains set the count.
#. Set scan_en to 0 and give one clk pulse to capture.
#. Unload while the next pattern is loaded.

spi_cs_n must stay low, because it clears the SPI bit counter, shift register and MISO register
asynchronously. dep_valid is not a scan output. The shift mode SDC times capture at the 50 ns
period, so capture at speed is not covered. No test patterns have been generated. The project's
scan shift check passed on the final netlists of the fifth, sixth and eighth layouts (the
eighth's 16 chains of 8,807 flops), every chain returning its pattern unchanged.

6.2 Memory BIST
---------------

The BIST runs March C- on all twelve SRAMs at the mission clock through SPI alone, with
test_mode at 0. It is started in the order below.

#. Make sure that no frame runs or is armed (STATUS.FRAME_RUNNING and FRAME_ARMED both 0).
#. Write CONTROL with 0x0004 (BIST_START).
#. Poll STATUS until BIST_BUSY is 0 and BIST_DONE is 1. BIST_BUSY is 1 for the time that the
   interface specification gives in section 7 (87.24 us at 117.5 MHz). The BIST check on the
   eighth layout's netlists at an 8.0 ns clk, which polls STATUS over SPI, read BIST_BUSY low
   at its 23rd poll, 86.3 us after BIST_START (poll time, record *Eighth layout*).
#. Read BIST_FAIL. Bits [3:0] are u_line0 to u_line3, bits [9:4] u_acc0 to u_acc5, bit 10
   u_best_left and bit 11 u_best_right.

A BIST_START while a frame runs or is armed is ignored and sets START_IGNORED. A soft reset
leaves a running BIST alone.


7 Clear corner
==============

The northeast 300 um x 300 um of the core, from (2,395.20, 2,395.14) um to (2,695.20,
2,695.14) um, is kept clear for a process monitor in a later mask revision. It has a placement
blockage and a routing obstruction on every routing layer from Metal1 to TopMetal2, no cell row
and no supply strap, and the floorplan check confirms that it holds no cell, wire or grid shape.
The core ring passes outside its north and east edges, and the nearest supply pads on the north
and east sides are more than 400 um away.

The corner holds only fill, which was measured on the signed-off GDS as given below.

=====================  ========
Layer                  Coverage
=====================  ========
Activ                  41.7%
GatPoly                15.4%
Metal1                 55.7%
Metal2 to Metal5       46.3%
TopMetal1, TopMetal2   51.9%
=====================  ========

A monitor placed there must keep to the rules below.

* It stays inside the square and uses its own fill keep-out. The fill of the square is drawn by
  the GDS stage and must be drawn again around the monitor, and the density windows of 800 um
  that cover the corner must be checked again.
* It takes its supply from the core ring on TopMetal1 or TopMetal2 at the square's north or east
  edge. No strap of the core grid enters the square.
* No signal of the present design enters the square, and no pad is reserved for the monitor.


7.1 Spare cells
---------------

The core holds 40 groups of spare cells for a metal-only change (*Baghlan-STM specification*,
section 8.4): 26 in the matcher outside the winner, 8 in the winner, 4 in the depth output and 2
in the register file. Each group holds two sg13g2_nand2_1 on a tie-high cell, two sg13g2_nor2_1,
two sg13g2_inv_2 and one sg13g2_buf_8 on a tie-low cell, one sg13g2_mux2_1 on the tie-high cell,
and one sg13g2_sdfrbpq_1. The gates' outputs are open and their names are spare_UNIT_NN_CELL
(spare_winner_03_mux2_0, for example). Each tie cell already drives eight pins, the Liberty
fanout limit, so an ECO that frees an input must not add a load to it.

The spare flops have D on the tie-low cell, RESET_B on the tie-high cell and CLK on a leaf of the
clk tree. They sit in the scan chains at the positions below, and their Q drives the next flop's
scan input only. An ECO that uses a spare flop must keep that link, or take the flop out of its
chain and rejoin its neighbours.

=====  ===================================  =====  ===================================
Chain  Positions of spare flops             Chain  Positions of spare flops
=====  ===================================  =====  ===================================
0      none                                 8      32, 183, 439, 492, 532
1      57, 116, 361, 395, 408, 477, 494     9      300
2      343, 431                             10     172, 412
3      236, 418                             11     69, 169, 298, 402, 516
4      177, 447                             12     none
5      120, 278, 475                        13     227
6      69, 322, 391                         14     61, 213, 375
7      248, 312                             15     461, 541
=====  ===================================  =====  ===================================


8 Views
=======

``make views`` writes the hand-off views from the final database and the signed-off GDS into
build/views (VIEWS_DIR), and reads each one back in the same target. The views are listed below.
The read-back results below were made at commit 2ca6109 on the sixth layout's final database
(its fourth build).

==================================  =========================================================
View                                Contents and source
==================================  =========================================================
baghlan_chip.gds                    Layout with seal ring and fill, the file sign-off judged
baghlan_chip.lef                    Outline, 48 bond-pad pins on TopMetal2 and obstructions on
                                    Metal1 to TopMetal2, by write_abstract_lef
baghlan_chip.v                      Final netlist without supply pins
baghlan_chip_pg.v                   Final netlist with supply pins
baghlan_chip_slow_1p08V_125C.spef   Parasitics at each corner, extracted with the kit's
baghlan_chip_typ_1p20V_25C.spef     OpenRCX rules and the technology LEF's via resistances,
baghlan_chip_fast_1p32V_m40C.spef   capacitance scaled by 1.12, 1.0 and 0.88
baghlan_chip_slow_1p08V_125C.lib    Timing model at each corner in mission mode, written
baghlan_chip_typ_1p20V_25C.lib      from that corner's own SPEF in a session of its own,
baghlan_chip_fast_1p32V_m40C.lib    without the board driver of the SDC
baghlan_chip_func.sdc               Constraints of each mode as read and written by OpenROAD,
baghlan_chip_shift.sdc              with propagated clocks
baghlan_chip_bist.sdc
==================================  =========================================================

The timing models are written with set_driving_cell left out of the SDC, because
write_timing_model would count the board's sg13g2_buf_4 into every arc of an input, and the
host adds its own driver. Each read-back that the target makes is given below with its result
on the sixth layout (fourth build).

======================  ==============  ======================================================
View                    Reader          Result
======================  ==============  ======================================================
LEF and Liberty         OpenROAD        3,059 x 3,059 um, 48 pins in the abstract and in each
                                        model, 48 arc sets in each model
Netlists                Yosys           245,629 cells in both, every cell defined in the
                                        netlist without supply pins
SPEF with the netlist   OpenSTA         No driver partly annotated. 919 drivers without a wire
                                        (ports and pad pins, which meet their bond pads by
                                        abutment, the clock tree's load cells, and the 320
                                        spare gates, whose outputs are open). Mission mode:
                                        setup 0.219, 2.482 and 3.635 ns, hold 0.141, 0.078
                                        and 0.050 ns (slow, typical, fast)
GDS                     KLayout         One top cell baghlan_chip, outline equal to the LEF,
                                        seal ring present
======================  ==============  ======================================================

The slack that OpenSTA reads from the views equals sign-off's at each corner (setup 0.219 ns
and hold 0.141 ns at slow, hold 0.050 ns at fast). The clock tree stage now removes clock
buffers that are left without a load (nine remained on the fourth layout).


9 Known limitations
===================

The fifth and sixth layouts passed sign-off with nothing pending (SIGNOFF PASS). The limits of
the layouts and of the views that remain are listed below, with the run that measured each.

=============================  ==========================================  ========================
Limitation                     Figure                                      Run
=============================  ==========================================  ========================
Setup margin                   +0.003 ns at slow in func and bist mode     Fifth layout, sign-off
                               (release 1.1); +0.219 ns on the sixth       and sixth layout,
                               layout (release 1.3)                        sign-off
dclk_div window                The dclk_div registers' mean lies 6 ps      Sixth layout, clock
                               before the latest clk register; the         report
                               divider's own path is 1.42 ns against its
                               1.3 ns budget
Antenna ratio, stricter        Two nets into the SRAM u_line0 (A_ADDR[4],  Kit's antenna deck with
reading                        A_DIN[57]) at 203.7 and 203.4 against 200   the diffusion counted
                               when a diffusion protects only the layers   per layer, on the
                               that join it; sign-off's check passes       fifth layout's GDS
Depth bus in the timing        No arc for dep_valid, dep_data or dclk      make views
models
Mode of the timing models      Mission mode only. test_mode and scan_en    make views
                               carry no arc
Abstract                       The TopMetal2 obstruction covers the bond   make views
                               pads as well as their pins
Netlist without supply pins    The bond pads of the supply pads name VDD,  make views
                               VSS, IOVDD and IOVSS, which are not ports
                               of that netlist
No spare cells                 None in the final database. Its only cells  Query of the fifth
                               with no load are the clock tree's 473       layout's final
                               dummy loads and 15 tie cells of the BIST    database
                               collars, so any functional change to
                               release 1.1 needs a new base-layer mask
                               set. Release 1.3 adds 40 spare groups
                               (section 7.1)
=============================  ==========================================  ========================

The depth bus has no arc in the models because write_timing_model relates an output only to a
port on which its clock is defined, and dclk_div is defined inside the chip. The forwarded clock
dclk, defined on its own output port, is removed before the models are written, since it would
otherwise get an arc from itself. The depth bus timing stands in *Baghlan-STM interface*, section
3.2, and is signed off on the full netlist.


10 Releases
===========

Each release is rebuilt from its own commit by one ``make signoff`` in a fresh clone, with build/
linked to an empty folder. The releases are listed below.

===========  =========  =======================================  ==========================
Release      Commit     Layout                                   ID at LANES = 2
===========  =========  =======================================  ==========================
1.1          f5827fc    Fifth layout                             0xB512
1.2          809e7f8    Revision 2, an ECO on release 1.1's      0xB522
                        final database (CONF_MIN added)
1.3          2ca6109    Sixth layout, revision 2 in the RTL,     0xB522
                        spare cells, SRAM input diodes
1.4          1cf74ab    Seventh layout, built for 8.0 ns         0xB522
1.5          4ed7de5    Eighth layout, drain slots               0xB522
===========  =========  =======================================  ==========================

Release 1.2 was made as an ECO that added 165 cells to release 1.1's final database and moved
none, so it needed every mask, because release 1.1 had no spare cells. Its ECO stage, patches and sign-off
configuration stand at commit 809e7f8, and its record is *Revision 2 ECO* in runs/. Release
1.3 has the same pads, pin order, outline, SRAM columns, clear corner and power grid as release
1.1, and the same function, ports and registers as release 1.2. A board or tester for release
1.2 serves release 1.3, apart from the scan shift count of section 6.1.

Release 1.3 is the sixth layout's fourth build (record *Sixth layout*), built at commit 2ca6109
in one ``make signoff`` from an empty build folder. Its sign-off ended SIGNOFF PASS with nothing
pending, and every project check passed: setup +0.219 ns and hold +0.050 ns at the worst corner,
clk skew 0.195 ns, current density 42.9% of the DC limit, no marker in the stricter antenna
reading, and the pad list equal to release 1.1's.


11 Speed grades
===============

Releases 1.4 and 1.5 are each one layout sold at two speed grades, 117.5 MHz (clk 8.51 ns,
dclk 58.75 MHz) and 125 MHz (clk 8.0 ns, dclk 62.5 MHz). The pixel bus, SPI, scan shift, pads,
pinout, supplies and registers are the same at both. What differs for a board is listed below,
from the eighth layout's second build (record *Eighth layout*, section *Second build*).

=============================  ==========================  ==========================
Item                           117.5 MHz grade             125 MHz grade
=============================  ==========================  ==========================
clk, dclk                      117.5 MHz, 58.75 MHz        125 MHz, 62.5 MHz
Matching rate at LANES = 2     7.34 Mpixel/s               7.81 Mpixel/s
Workload power (typical)       212.38 mW                   225.78 mW
Static IR drop                 0.7548%                     0.8024%
Worst supply element at 1.25x  30.90% of the DC limit      32.78% of the DC limit
Setup, slow corner             +0.083 ns                   +0.083 ns
Sign-off                       SIGNOFF PASS                not signed off
BIST run                       87.24 us                    82.02 us
SDC in the views               baghlan_chip_func_117.sdc,  baghlan_chip_func_125.sdc,
                               baghlan_chip_bist_117.sdc   baghlan_chip_bist_125.sdc
=============================  ==========================  ==========================

Each VDD pad carries about 31 mA at 125 MHz (estimate, shared equally). The shift-mode SDC
(baghlan_chip_shift.sdc) serves both grades. Hold (+0.051 ns at the fast corner), slew,
clocks and every other sign-off item pass at both grades. At 125 MHz the bench run conf_live
stops at its own limit of placed writes at an 8.0 ns clk, with no compare error, which leaves
that grade's bench, coverage, gate simulation and mutant checks open, so only the 117.5 MHz
grade is to be designed in. The views (``make views``) were written from the seventh layout's
second build and read back at both grades, and were not made again from the eighth layout.
