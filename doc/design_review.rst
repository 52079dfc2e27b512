=========================
Baghlan-STM design review
=========================

The plan of Baghlan-STM was reviewed against its requirements by reading only. Each finding is
a failing case worked through the plan, with its severity, the fix now in *Baghlan-STM
specification* or the reason for none, and the test or run that covers it. Findings R1 to R13
came from the review made before any design work. R14 to R16 came from a later reading of the
same plan, and their rules are settled in the specification and in *Baghlan-STM interface*.

Tests are named by their testbench run, and runs by their run record. The results stand in the
run records and in the testbench's list of runs, not here.

1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The left-right check of a column runs 34 slots behind its scores and the right-best window
       needs 32 more columns. Without further slots the last columns of output row H-2 stay in
       the winner when the frame's last row ends. A single frame at W = 64 gives
       (H-2) x 64 - 32 pairs, and a host that waits for the whole image hangs.
     - high
     - 34 flush slots after the last row of each frame, with every candidate excluded and no
       accumulator write (specification, section 4.5).
     - Bench runs rows64 and rows384, which count exactly (H-2) x W pairs and no further word
   * - R2
     - A row sent slower than the lanes run is legal under the pacing rule, for example 70 ns
       per position or a 1 us gap in pix_valid. Lanes that run one column per slot from the row
       start overtake the writes and read the previous row held in that slot, about 14 stale
       columns for a 1 us gap. A late row at W <= 128 also puts a read of pair 0 in the cycle of
       a pending write-back.
     - high
     - The lanes take column x of the entering row only after it is written, and a stall lasts
       whole slots, so the bank alternation and the write-back three cycles after the read hold
       (section 4.1).
     - Bench runs gaps, rows64 and rows384
   * - R3
     - With the products scaled so that a three-row sum fits 16 bits, the 3 x 3 score of a good
       match passes 65,535. A 16-bit confidence word would wrap, and the best matches would
       report the lowest confidence.
     - high
     - The confidence word is the score clamped at zero and shifted right by one, at most
       38,043 (section 2.3).
     - Bench run offsets (perfect scene) and the reference model's check of the bounds
   * - R4
     - A soft reset cleared the read side of the pixel FIFO at once and the pclk side two to
       three cycles later. With both pointers at 11, the read side restarts at 0 against a
       synchronized write pointer of 11, reads 11 stale words and shifts the five-word framing
       for the rest of the frame.
     - high
     - The soft reset is held until the pclk side reports through a synchronizer that it is in
       reset, and both sides release with their pointers at zero (section 6.2).
     - Bench run resets, a soft reset mid-row followed by a full frame
   * - R5
     - A high spi_cs_n reset the whole SPI frame logic. A write completes at the last sck edge,
       the clk side takes it 17 to 26 ns later, and spi_cs_n may rise 0 to 22 ns after that edge,
       so START, SOFT_RESET and BIST_START are lost or doubled.
     - high
     - spi_cs_n resets only the bit counter and shift register. The request toggles and the
       holding register are reset by rst_n alone.
     - Bench runs resets (spi_cs_n rising 0 ns and 22 ns after the last edge) and spi
       (back-to-back frames)
   * - R6
     - A check exactly 32 columns after the scores reads the right-best word of column
       c - offset in the slot in which it is written, when the best index is 0. The two-port
       macro has no collision handling, so the valid flag is wrong.
     - medium
     - The check runs 34 slots after the scores, at least one slot after the right-best write
       (section 4.3).
     - Bench run offsets (true disparity equal to the offset)
   * - R7
     - At LANES = 2 a pixel takes 16 cycles, which fails a throughput goal written as
       14.65 Mpixel/s. A word's four sums were also registered at t+2 and t+3, which would move
       the write-back to t+4.
     - medium
     - The goal is cycles per pixel times LANES, at most 32.08. At LANES = 2 all four sums of a
       word are registered at t+2 (section 4.2).
     - Goal lane_cycles_per_pixel in the locked limits, bench run workload at the chosen LANES
   * - R8
     - The throughput margin is 0.25%, and counting entering rows 0 and 1, a frame flush or a
       re-arm would fail it.
     - medium
     - The figure is taken over output rows 1 to H-2 of one frame, first to last word. The next
       frame is armed during the current one, and zero overhead per row is asserted.
     - Bench run workload (FIGURE cycles_per_pixel and FIGURE lanes), bench runs rows64 and
       rows384
   * - R9
     - The shift-mode SDC must time scan-in and scan-out against clk at 50 ns, and the locked
       port budgets had no shift-mode entry, so the sdc check could not pass.
     - medium
     - A shift-mode entry for pix_*, dep_* and scan_en with 20 ns input and output delays, 40%
       of the shift period.
     - Sign-off checks sdc and slack in mode shift, run record of the first whole sign-off run
   * - R10
     - The SRAM inputs need about 1.0 ns of hold at the slow corner, with negative setup. A
       register at the pins launches in about 0.3 ns, so every data and address pin misses by
       about 0.7 ns, which would cost about 1,800 delay cells.
     - medium
     - Every SRAM clock pin is on an early tap about 0.7 ns ahead of the register tree's mean,
       which also widens the read margin (section 11.3).
     - Sign-off check slack at the slow and fast corners, hold-buffer count in the run record of
       the first routed run
   * - R11
     - A die of 2.85 mm left 8 um per side between the pads and a core of 2.19 mm, because the
       kit's pad ring takes 320 um per side with seal ring and bond pad.
     - medium
     - Die of about 2.92 mm and a spine of 625 um before halos (section 11.5).
     - Run record of the first floorplan, the floorplan check, and the outline goal at RTL
       freeze
   * - R12
     - The falling edge of the depth output pad is faster than its rising edge, so data launched
       with dclk misses hold against the forwarded clock by about 0.4 ns at both corners.
     - low
     - Delay cells after the depth registers, at least 0.5 ns at the fast corner (section 11.4).
     - Sign-off check slack, output hold in modes func and bist
   * - R13
     - The locked cell count of 60,000 is twice the estimate of 30,000, and the size check
       allows 1.5 times that.
     - medium
     - No change. The size bar is a ceiling at twice the estimate, because synthesis settings
       alone move the count by half. The size of about 30,000 placed cells is held by the count
       at the first synthesis and the LANES setting.
     - Run record of the first synthesis and the sign-off check size. The planned size is
       corrected only if the design is off it with LANES set.
   * - R14
     - Frames armed ahead at LANES = 4 and W = 64, every row 512 cycles after the previous one,
       which the pacing rule allows. A frame arrives in 64 H slots but takes 64 H + 34 to
       process, and the lanes run at the input rate, so they never catch up. In the third frame
       they are 68 slots late, and when row 5 arrives they are still on row 3 while row 4 holds
       the fifth slot. Row 5 is dropped, though the host broke no rule. At W = 384 this happens
       in the thirteenth frame.
     - high
     - No flush slot runs when the first position of the next frame's row 0 is stored. That
       row's slots drain the winner as at a row boundary, and a flush in progress ends when the
       next row arrives (section 4.5).
     - Bench run frames, many frames at W = 64 at full row pace with OVERFLOW staying 0
   * - R15
     - The plan did not say when W, H and offset take effect. A host writes offset 32 and START
       during row 100 of a frame running at offset 0. Lanes that use the register outputs
       subtract leaving products at disparity i + 32 from sums built at disparity i, so the sums
       stay wrong to the end of the frame while pixels are still marked valid. A new W also moves
       the row boundaries.
     - high
     - START captures W, H and offset as one set. Each unit changes to it at the frame's first
       position or slot, and the winner finishes the previous frame's last columns with the old
       set (section 4.6).
     - Bench run frames, offset and width written during a running frame
   * - R16
     - A dropped row at H = 480 left it open whether the row counts toward H. If only stored rows
       count, row 0 of the next frame becomes row 479 of this one and every later frame is one
       row off. If the write side counts it but the lanes do not, the lanes wait for a 480th row
       and add the next frame's first row to this frame's sums. The buses carry no frame marker,
       and the host cannot tell how many depth words to expect.
     - medium
     - Dropped rows count toward H in every unit. After the first drop no further row of the
       frame is stored, the rest of its pairs are emitted as zeros so the pair count stays
       (H-2) x W, and the next frame starts at its own row 0 after them (section 4.7).
     - Bench run overflow, a damaged frame followed by a correct one
