=====================
Baghlan-STM interface
=====================

Baghlan-STM takes the pixel positions of two rectified cameras on a 16-bit pixel bus and returns
a disparity word and a confidence word per pixel on a 16-bit depth bus with a forwarded clock.
It is configured and started over SPI. The function behind the ports is specified in
*Baghlan-STM specification*, and the pad of every port in its section 7.


1 Ports
=======

Every port goes through a pad. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 61

   * - Port
     - Dir
     - Side
     - Timed by
     - Description
   * - pclk
     - in
     - W
     -
     - Pixel bus clock, up to 100 MHz, asynchronous to clk
   * - pix_valid
     - in
     - W
     - pclk
     - pix_data holds a word at this rising pclk edge
   * - pix_data[15:0]
     - in
     - W
     - pclk
     - Pixel bus word. Scan-in [15:0] when test_mode is 1
   * - dclk
     - out
     - E
     -
     - Forwarded depth clock, clk divided by 2 (58.75 MHz)
   * - dep_valid
     - out
     - E
     - dclk
     - dep_data holds a word
   * - dep_data[15:0]
     - out
     - E
     - dclk
     - Depth bus word, 0 when dep_valid is 0. Scan-out [15:0] when test_mode is 1
   * - clk
     - in
     - S
     -
     - Core clock, 117.5 MHz
   * - rst_n
     - in
     - S
     - async
     - Chip reset, active low
   * - sck
     - in
     - S
     -
     - SPI clock, up to 20 MHz, low when idle
   * - spi_cs_n
     - in
     - S
     - sck
     - SPI chip select, active low
   * - spi_mosi
     - in
     - S
     - sck
     - SPI data from the host
   * - spi_miso
     - out
     - S
     - sck
     - SPI data to the host, 0 when no read data is driven
   * - test_mode
     - in
     - S
     - static
     - 1 selects scan test. Tied to 0 in normal operation
   * - scan_en
     - in
     - S
     - clk
     - Scan shift enable, used when test_mode is 1

The port timing below holds for a board load of 10 pF on every output and input edges from a
driver like sg13g2_buf_4.


2 Pixel bus
===========

2.1 Words
---------

A word is taken at every rising pclk edge at which pix_valid is 1. A pixel position is five
words w0 to w4, sent in that order, which form the 80-bit value P = {w4, w3, w2, w1, w0}. Left
sample k (pattern k, 0 to 3) is P[10k+9:10k] and right sample k is P[40+10k+9:40+10k], each an
unsigned 10-bit value. The samples in each word are listed below.

====  ========  ===================================
Word  P bits    Contents, MSB to LSB
====  ========  ===================================
w0    [15:0]    L1[5:0], L0[9:0]
w1    [31:16]   L3[1:0], L2[9:0], L1[9:6]
w2    [47:32]   R0[7:0], L3[9:2]
w3    [63:48]   R2[3:0], R1[9:0], R0[9:8]
w4    [79:64]   R3[9:0], R2[9:4]
====  ========  ===================================

The left camera is the reference. Left pixel x matches right pixel x - d for disparity d.

2.2 Timing
----------

The pixel bus timing at the pins is given below. The words of a row may come at the full pclk
rate or with any number of idle cycles between them. The bus has no ready signal, and the chip
takes every word. At least one rising pclk edge must follow the last word of a frame. The words
cross into the core clock through a FIFO of 8 words, which the core side empties at up to one
word per clk cycle, faster than the bus can fill it.

==========================================  ========  ========
Parameter                                   Min       Max
==========================================  ========  ========
pclk period                                 10.0 ns
pix_valid, pix_data setup to rising pclk    6.0 ns
pix_valid, pix_data hold after rising pclk  1.0 ns
==========================================  ========  ========

2.3 Framing
-----------

Framing is by count. A frame is H rows of W positions, with W, H and the offset captured from
WIDTH, HEIGHT and OFFSET when its START is accepted (section 6). Words are kept only while a
frame is receiving. At any other time they are discarded and the word count stays at 0, so the
first word kept after a START begins a position.

When the receiving frame has counted H rows, dropped rows included, the next word belongs to the
armed frame if there is one. Otherwise words are discarded until the next START.

2.4 Row pacing
--------------

The first word of row r+1 must come no earlier than 32/LANES x W core cycles after the first word of
row r, with W the width of row r. This holds across frame boundaries too. At LANES = 2, the chip's
setting, it is 16W cycles of 8.51 ns (136.16 W ns). A host timed by pclk at 10 ns meets it with
13.616 W pclk periods, rounded up (872 at W = 64, 5,229 at W = 384). At LANES = 4 it is 8W cycles,
or 6.808 W pclk periods rounded up. The host reads LANES from the ID register (section 5.2).

Under this rule no row is ever dropped, whatever the spacing of words within a row and however
many frames follow each other. A row whose first position finds no free row slot is dropped
(section 6.4).


3 Depth bus
===========

3.1 Words
---------

Each output pixel gives a pair of words, the disparity word first and the confidence word in
the next dclk cycle. The two words are defined below.

===========  ========  ==========================================================
Word         Bits      Contents
===========  ========  ==========================================================
Disparity    [15]      valid: a best match exists and passed the left-right check
Disparity    [14:8]    0
Disparity    [7:0]     disparity d_L = offset + i, 0 when no best match exists
Confidence   [15:0]    max(C_best, 0) >> 1, 0 when no best match exists
===========  ========  ==========================================================

Border columns 0 and W-1 always give 0x0000, 0x0000. A damaged frame gives 0x0000, 0x0000 from
its first blank output row to its end (section 6.4).

In revision 2 the valid bit also requires a confidence word of at least CONF_MIN (section 5.8).
The other bits of both words are unchanged, and with CONF_MIN = 0 every word is the same as in
release 1.1.

3.2 Timing
----------

dep_valid and dep_data are launched on a rising dclk edge and sampled by the host on the next
rising edge. They are 0 when no word is sent. The timing at the pins is given below.

===============================================  =========  ========
Parameter                                        Min        Max
===============================================  =========  ========
dclk period                                      17.02 ns
dep_valid, dep_data valid before rising dclk     7.5 ns
dep_valid, dep_data hold after rising dclk       0 ns
===============================================  =========  ========

dclk is clk divided by 2. It is 0 while rst_n is low, first rises at the third rising clk edge after
rst_n rises (the fourth if rst_n rises close to a clk edge), and then runs whenever clk runs. The
bus has no ready signal, so the host must take one word in every dclk cycle in which dep_valid is 1.

3.3 Order and count
-------------------

A frame gives (H-2) x W pairs, 2 (H-2) W words, for rows 1 to H-2 and columns 0 to W-1 in
raster order. Every pair of one frame comes before every pair of the next. Pairs come at up to
one per two dclk cycles, and at the matching rate about one per slot. The bus carries no frame
marker, so the host counts words.


4 SPI
=====

4.1 Frames
----------

The SPI target works in mode 0. sck is low when idle, and both sides sample on the rising sck
edge, MSB first. A frame starts when spi_cs_n falls. Bit n of a frame is the value sampled at
the n-th rising sck edge after spi_cs_n falls, counted from 0. The bits of the two kinds of
frame are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bit
     - Write frame
     - Read frame
   * - 0
     - spi_mosi = 0 (write)
     - spi_mosi = 1 (read)
   * - 1 to 7
     - spi_mosi = address[6:0], bit 1 = address[6]
     - spi_mosi = address[6:0], bit 1 = address[6]
   * - 8 to 23
     - spi_mosi = data[15:0], bit 8 = data[15]
     - Bits 8 to 15 are turnaround. spi_mosi is ignored from bit 8 on
   * - 16 to 31
     -
     - spi_miso = data[15:0]. The host samples data bit 15-n at bit 16+n (n = 0 to 15)

A write takes effect at the rising sck edge of bit 23. Bits after 23 are ignored. In a read
frame data bit 15-n is launched on the rising edge of bit 15+n, which is the edge at which the
host samples the previous bit. spi_miso is 0 at every other time, during write frames too.

4.2 Register access
-------------------

The clk side performs a write two to four clk cycles after the rising sck edge of bit 23. For a
read it captures the register two to four clk cycles after the rising sck edge of bit 7, all 16
bits in one clk cycle, and hands the value back to the sck side. The eight turnaround bits give
it 300 ns at 20 MHz, about six times what it needs. If the value had not arrived by bit 15,
the frame would return 0. A read has no side effect.

A frame that ends before bit 23 (write) has no effect. A read frame may end at any bit.

4.3 Timing
----------

The SPI timing at the pins is given below.

=========================================================  ========  ========
Parameter                                                  Min       Max
=========================================================  ========  ========
sck period                                                 50 ns
spi_cs_n fall to first rising sck                          28 ns
spi_mosi setup to rising sck                               28 ns
spi_mosi hold after rising sck                             0 ns
Last rising sck to spi_cs_n rise                           0 ns
spi_cs_n high between frames                               50 ns
spi_miso valid before the rising sck at which it is read   22 ns
spi_miso hold after the rising sck at which it is read     0 ns
=========================================================  ========  ========

A frame may follow the previous one as soon as spi_cs_n has been high for 50 ns. sck must not
rise while spi_cs_n is high.


5 Registers
===========

5.1 Map
-------

The registers are 16 bits wide at 7-bit addresses. Unmapped addresses read 0 and ignore
writes, and writes to read-only registers are ignored. The map is given below, with values
after rst_n.

========  ===========  ===========  ===========================================
Address   Name         Access       Value after rst_n
========  ===========  ===========  ===========================================
0x00      ID           RO           0xB512 (LANES = 2), 0xB514 (LANES = 4)
0x01      CONTROL      WO           reads 0x0000
0x02      STATUS       RO, W1C      0x0000
0x03      WIDTH        RW           0x0180 (384)
0x04      HEIGHT       RW           0x01E0 (480)
0x05      OFFSET       RW           0x0000
0x06      BIST_FAIL    RO           0x0000
0x07      FRAME_COUNT  RO           0x0000
0x08      CONF_MIN     RW           0x0000 (revision 2)
========  ===========  ===========  ===========================================

Release 1.1 leaves 0x08 unmapped. In revision 2, ID reads 0xB522 (LANES = 2) or 0xB524
(LANES = 4).

5.2 ID (0x00)
-------------

The identification register is read-only. Its fields are given below.

=======  =============  ==============================
Bits     Name           Value
=======  =============  ==============================
[15:8]   DEVICE         0xB5
[7:4]    REVISION       1 in release 1.1, 2 in revision 2
[3:0]    LANES          Number of disparity lanes, 2 (or 4)
=======  =============  ==============================

5.3 CONTROL (0x01)
------------------

CONTROL is write-only and reads 0. Writing 1 to a bit issues its command, and writing 0 does
nothing. Several bits may be written at once (section 9). The bits are given below.

=======  ===========  ==============================================================
Bit      Name         Command
=======  ===========  ==============================================================
[0]      START        Arm a frame with the current WIDTH, HEIGHT and OFFSET
[1]      SOFT_RESET   Reset the matcher, pixel input and depth output
[2]      BIST_START   Run the memory BIST
[15:3]                Ignored
=======  ===========  ==============================================================

5.4 STATUS (0x02)
-----------------

STATUS is read-only except for its two sticky bits, which are cleared by writing 1 to them.
Writing 0 to them, and writing any other bit, has no effect. The bits are given below.

=======  ================  ======  ===============================================================
Bit      Name              Access  Meaning
=======  ================  ======  ===============================================================
[0]      FRAME_RUNNING     RO      A frame is receiving, or a taken frame has pairs still to emit
[1]      FRAME_ARMED       RO      A frame is armed and not yet taken by the write side
[2]      OVERFLOW          W1C     Sticky. A row was dropped
[3]      START_IGNORED     W1C     Sticky. A START or BIST_START was ignored
[4]      BIST_BUSY         RO      The BIST runs
[5]      BIST_DONE         RO      The last BIST run has finished
[6]      BIST_FAIL         RO      OR of BIST_FAIL[11:0]
[7]      SOFT_RESET_BUSY   RO      A soft reset is in progress
[15:8]                     RO      0
=======  ================  ======  ===============================================================

5.5 WIDTH, HEIGHT and OFFSET (0x03 to 0x05)
-------------------------------------------

The configuration registers hold any value that fits their field and read back what was
written. A START is accepted only if every field is inside its legal range. The fields are given
below. The other bits read 0 and ignore writes.

===========  =======  ===========  ==========  ==============================
Register     Bits     Reset value  Legal       Meaning
===========  =======  ===========  ==========  ==============================
WIDTH        [8:0]    384          64 to 384   Positions per row, W
HEIGHT       [11:0]   480          3 to 4095   Rows per frame, H
OFFSET       [7:0]    0            0 to 224    Smallest disparity
===========  =======  ===========  ==========  ==============================

5.6 BIST_FAIL (0x06)
--------------------

BIST_FAIL holds a sticky fail bit per macro, set by the BIST and cleared when a BIST_START is
accepted. The bits are given below.

=======  =============================
Bits     Macro
=======  =============================
[3:0]    u_line0 to u_line3
[9:4]    u_acc0 to u_acc5
[10]     u_best_left
[11]     u_best_right
[15:12]  0
=======  =============================

5.7 FRAME_COUNT (0x07)
----------------------

FRAME_COUNT counts the frames whose last pair has been emitted (section 6.3), modulo 2^16. A
damaged frame counts after its last fill pair. FRAME_COUNT is cleared by rst_n and held at 0
while SOFT_RESET_BUSY is 1.

5.8 CONF_MIN (0x08, revision 2)
-------------------------------

CONF_MIN exists in revision 2 only. It sets the smallest confidence word that a valid disparity
may have. A disparity word has its valid bit set only if the pair passed the left-right check
and its confidence word, compared unsigned, is at least CONF_MIN. Bits [14:0] of the disparity
word and the whole confidence word are sent as in section 3.1, so a pair below the threshold
still carries its disparity and confidence. The field is given below.

=======  ===========  ===========  ======  ==========================================
Bits     Name         Reset value  Access  Meaning
=======  ===========  ===========  ======  ==========================================
[15:0]   CONF_MIN     0x0000       RW      Smallest confidence word of a valid pixel
=======  ===========  ===========  ======  ==========================================

CONF_MIN reads back what was written. It returns to 0 on rst_n and keeps its value through a
soft reset, like WIDTH, HEIGHT and OFFSET. Unlike them it is not captured by START, and a write
during a frame applies to that frame's later pairs.

The valid bit of a pair is decided at the rising clk edge at which the pair is emitted, that is
passed to the depth output FIFO (section 6.3), with the value that CONF_MIN holds before that
edge. A pair that already waits in the FIFO keeps the valid bit that it was emitted with, so a
write can change the valid bit of later pairs only. A CONF_MIN write takes effect at the clk
edge at which the synchronized write request is taken. That is two clk edges after the first
stage of the write synchronizer samples the write toggle, which changes at the rising sck edge
of bit 23 (section 4.2). A pair emitted at the same clk edge as the write still uses the old
value.

The pins do not show when a pair is emitted, so the rule is checked at the pins as below. Let T
be the clk edge at which the write is taken, and R the rising dclk edge at which the pair's
disparity word is launched on dep_data. A pair that is emitted into an empty FIFO, as every
pair of columns 1 to W-2 is at the matching rate, is launched two or three clk edges after it is
emitted, depending on the phase of dclk. Such a pair carries the old value if T >= R-2, the new
value if T <= R-4, and either value at T = R-3. The pair of column W-1 follows the pair of
column W-2 one clk cycle later and is launched five or six clk edges after it is emitted. In a
zero-delay simulation T is the third rising clk edge after the rising sck edge of bit 23. In
the chip it can be one edge earlier or later, because the clk and sck latencies differ and the
synchronizer's first stage can go either way on an edge close to the toggle.

Confidence words never exceed 38,043 (*Baghlan-STM specification*, section 2.3), so any
CONF_MIN above 38,043 clears the valid bit of every pair.

6 Frames
========

6.1 Starting a frame
--------------------

A frame is set up and started in the order below.

#. Write WIDTH, HEIGHT and OFFSET, in any order.
#. Write CONTROL.START. The frame is armed with the values that the three registers hold at
   that moment.
#. If no frame is receiving, the write side takes the frame at once. The host must send no
   word from the start of the START write frame until 200 ns after the rising sck edge of its
   bit 23, and every word after that time, and not before the fourth rising pclk edge after
   rst_n rises (section 8.2), belongs to the new frame. If a frame is receiving, the new frame
   starts with the word that follows the receiving frame's last row.
#. Send H rows of W positions, keeping to the pacing rule of section 2.4.
#. Take 2 (H-2) W words from the depth bus.

A START is ignored, and STATUS.START_IGNORED is set, in the cases below.

* A frame is already armed. The armed frame keeps its values.
* WIDTH, HEIGHT or OFFSET is outside its legal range.
* The BIST is busy.
* A soft reset is in progress, or SOFT_RESET is written in the same write.

In revision 2, CONF_MIN is not part of the values that START arms. A write applies from the next
pair emitted (section 5.8), so a threshold meant for whole frames must be written while
FRAME_RUNNING reads 0.

6.2 Frame states
----------------

FRAME_ARMED is 1 from an accepted START until the write side takes the frame. The write side
takes an armed frame as soon as no frame is receiving, that is at once or when the receiving
frame has counted its H rows. FRAME_RUNNING is 1 while a frame is receiving, and from the moment
a frame is taken until the last pair of the last taken frame has been emitted. Under the pacing
rule at most one frame is armed,
one is receiving, and the one before may still be emitting its last pairs. After dropped rows
the frames still to be emitted can number up to three (section 6.4).

6.3 Frame end and count
-----------------------

A frame is done when its last pair has been emitted, that is passed to the depth output FIFO.
FRAME_COUNT then advances by one. The pair's two words leave the depth bus after the pairs
already waiting in that FIFO. The last pair is emitted 34 slots after the frame's last row has
been processed, whether or not a next frame follows and whatever its words do. A damaged frame
is done after its fill (section 6.4), which follows the same drain.

6.4 Dropped rows and damaged frames
-----------------------------------

A row whose first position finds no free row slot is dropped, STATUS.OVERFLOW is set and the
frame is damaged. The rules below apply from the first dropped row r of a frame.

* Every later row of that frame is counted and discarded, so the framing never slips. They do
  not set OVERFLOW.
* The frame is given up after the row that is being processed when the drop becomes known, and
  its remaining output rows are blank. Output rows 1 to b-1 carry computed words, and output
  rows b to H-2 give 0x0000, 0x0000 for every column, so the frame still gives (H-2) x W pairs.
* The first blank row b lies between 1 and max(1, r-1), the first row that the drop spoils. It
  depends on how far processing has come, so the host cannot predict it. A damaged frame whose
  processing has not begun is blank from output row 1.
* The frame is done, and FRAME_COUNT advances, after its last blank pair.
* The next frame is not affected. Its pairs follow the damaged frame's last pair.

A host that breaks the pacing rule over several whole frames can reach one case that these rules
do not cover. If three or more frames whose rows were all dropped wait while a damaged frame is
blanked, a further damaged frame can give no pairs at all, and FRAME_RUNNING then stays 1 until
a reset.


7 Memory BIST
=============

A BIST run is started by writing CONTROL.BIST_START. The write is accepted only if no frame runs
or is armed and the BIST is not busy. Otherwise it is ignored and STATUS.START_IGNORED is set.
Writes with several CONTROL bits follow section 9.
An accepted BIST_START clears BIST_FAIL and BIST_DONE and sets BIST_BUSY. The run tests all
twelve macros, both ports of the two-port macros included. BIST_BUSY is 1 for exactly 10,252
clk cycles from the clk edge after the write is taken (87.24 us at 117.5 MHz). It then returns
to 0, BIST_DONE is set and BIST_FAIL holds a 1 for each failing macro.

A START during the run is ignored. A soft reset leaves the run going, and a BIST_START is
accepted during a soft reset. Pixel words are discarded
during the run, because no frame can be receiving, and the depth bus stays idle. The contents
of the macros after a run do not matter for the next frame.


8 Resets
========

8.1 Each reset alone
--------------------

Each of the three resets is described below. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - Clears
     - Leaves alone
     - Ports during the reset
   * - rst_n low
     - Everything. Every register takes its value after rst_n, and frames, FIFOs, SPI state and
       the BIST stop.
     - Nothing
     - Pixel words are dropped. SPI frames have no effect and spi_miso is 0. dep_valid and
       dep_data are 0.
   * - Soft reset
     - Matcher (frames running and armed, row slots, pipeline, FRAME_COUNT), both sides of the
       pixel input and both sides of the depth output.
     - WIDTH, HEIGHT, OFFSET, CONF_MIN (revision 2), OVERFLOW, START_IGNORED, the BIST and its
       results, the SPI target
     - Pixel words are dropped. dep_valid is 0 from the third rising clk edge after the write is
       taken (section 4.2), and the abandoned frame's last pair may be cut short. SPI works
       throughout.
   * - spi_cs_n high
     - SPI bit counter and shift register. spi_miso goes to 0.
     - Everything else, including a write completed at bit 23 and a read in progress on the clk
       side
     - The SPI target ignores sck.

rst_n is asserted asynchronously and must be low for at least 20 ns. Each clock domain leaves
reset synchronously to its own clock, two of its edges after rst_n rises. The SPI domain leaves
it on sck edges, which is harmless because only spi_cs_n clears the SPI bit counter. A soft
reset takes about six pclk and six clk periods and needs pclk running. SOFT_RESET_BUSY reads 1
throughout, and every side is out of reset once it reads 0.

8.2 First transfer after a reset
--------------------------------

The first transfer that each port accepts after each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 28 29 29

   * - Port
     - After rst_n rises
     - After a soft reset
     - After spi_cs_n rises
   * - Pixel bus
     - Words sampled at the first three rising pclk edges after rst_n rises are dropped. From
       the fourth edge on every word enters the pixel FIFO, and it is kept once a frame is
       started (section 6.1). If rst_n rises close to a pclk edge, the count can start one edge
       later.
     - Every word sent after SOFT_RESET_BUSY has read 0 enters the pixel FIFO and is kept once a
       frame is started.
     - Not affected
   * - SPI
     - The first frame whose spi_cs_n falls after rst_n has risen, however soon after. A frame
       must not be in progress while rst_n rises.
     - Not affected
     - The next frame, after spi_cs_n has been high for 50 ns
   * - Depth bus
     - The first pair of the first frame started after the reset
     - The first pair of the first frame started after the reset
     - Not affected
   * - START
     - Accepted from the first SPI write after rst_n
     - Accepted once SOFT_RESET_BUSY reads 0
     - Not affected


9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A row starts and no row slot is free
     - The row is dropped as in section 6.4. Under the pacing rule a slot is always free. A slot
       is free again once the row is no longer needed as the leaving row of the row three later,
       or, for the last three rows of a frame, once the frame's last row has been processed.
   * - A line word is written while the lanes read the line memory
     - The line memory takes one access per cycle. The write waits in a write buffer, and the
       lanes never read a column before it has been written. The order is fixed.
   * - An accumulator read and a write-back in one bank pair
     - A macro never sees both in one cycle. At LANES = 2 reads fall in odd and write-backs in
       even cycles of a slot. At LANES = 4 the write-back, three cycles after its read, lands in
       the bank that the read stream is not using. The next read of the word is a row later and
       returns the written sum.
   * - A winner macro read on port B and written on port A
     - Never in one cycle, whatever the addresses. Each macro takes its one read and one write
       of a slot in different fixed cycles. A check reads the words of its own row, and a later
       row or frame writes the address only after the check.
   * - An SPI write to WIDTH, HEIGHT or OFFSET while a frame runs
     - Taken at once. It changes only frames armed by a later START, and the running frame
       finishes with its own values.
   * - An SPI write to CONF_MIN while a frame runs (revision 2)
     - Taken at once. Pairs emitted after the write takes effect are judged with the new
       value, and pairs that wait in the depth FIFO keep theirs (section 5.8).
   * - An SPI read while a frame runs
     - Returns the values of one clk cycle (section 4.2) with no effect on the frame.
   * - START while a frame runs and none is armed
     - The frame is armed and starts with the word after the running frame's last row.
   * - START while a frame is armed
     - Ignored, START_IGNORED is set, and the armed frame keeps its values.
   * - BIST_START while a frame runs or is armed, or while the BIST is busy
     - Ignored, and START_IGNORED is set.
   * - START while the BIST is busy
     - Ignored, and START_IGNORED is set.
   * - SOFT_RESET with START in one write
     - The soft reset is done. START is ignored and START_IGNORED is set.
   * - SOFT_RESET with BIST_START in one write
     - The soft reset is done. BIST_START is judged on its own as in section 7, against the
       frame state before the soft reset.
   * - START and BIST_START in one write
     - START is taken first. If it is accepted, BIST_START is ignored and START_IGNORED is set.
       If it is ignored, BIST_START is judged on its own.
   * - SOFT_RESET while a soft reset is in progress
     - No further effect.
   * - START while a soft reset is in progress
     - Ignored, and START_IGNORED is set.
   * - A soft reset while the BIST runs
     - The BIST goes on.
   * - BIST_START while a soft reset is in progress
     - Accepted if no frame runs or is armed and the BIST is not busy.
   * - A W1C write and a new event on the same STATUS bit in one clk cycle
     - The bit stays set.
   * - spi_cs_n rises at the last rising sck edge of a write
     - The write takes effect.
   * - Pixel words while no frame is receiving
     - Discarded.
   * - Pairs from the matcher while the depth bus is busy
     - The depth FIFO holds 8 pairs, and the bus drains one pair per 4 clk cycles. The winner
       emits one pair per slot (16 clk cycles at LANES = 2, 8 at LANES = 4) and two in the slot
       that ends a row, so no pair is lost. The fill of a damaged frame, up to one pair per 4
       clk cycles, waits while the FIFO holds more than six pairs.


10 Test mode
============

test_mode is tied to 0 in normal operation and may change only while rst_n is low. When it is 1,
clk clocks every domain with the divider bypassed, dclk carries clk, rst_n drives every reset
directly, pix_data[15:0] is the scan-in of the 16 chains and dep_data[15:0] their scan-out.
scan_en set to 1 shifts the chains at up to 20 MHz, with 20 ns input and output budgets on
pix_data, dep_data and scan_en. During shift rst_n must be high and spi_cs_n low, because
spi_cs_n high clears the SPI bit counter, shift register and MISO register asynchronously and
would stop them shifting. dep_valid is not part of the scan-out. The function of the other ports
is not specified in test mode.
