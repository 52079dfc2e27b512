=========================
Baghlan-STM design review
=========================

The plan of Baghlan-STM was reviewed against its requirements by reading only. Each finding is
a failing case worked through the plan, with its severity, the fix now in *Baghlan-STM
specification* or the reason for none, and the test or run that covers it. Findings R1 to R13
came from the review made before any design work. R14 to R16 came from a later reading of the
same plan, and their rules are settled in the specification and in *Baghlan-STM interface*.
R17 is a limit of the dropped-row rule as built. R18 to R28 concern revision 2 (section 1.1),
and name its patches and make targets as they stood at release 1.2 (commit 809e7f8); from
release 1.3 on, their changes are part of rtl/, model/ and tb/.
R29 to R35 concern release 1.3, which folds revision 2 into the RTL and adds the step select
copies, spare cells and SRAM input diodes; they came from an independent reading of that plan,
its RTL and flow steps, and from the first synthesis and placements of it. R36 to R42 concern
release 1.4, the 125 MHz speed grade built on one layout with the 117.5 MHz grade (the divider
clocked through its own clock multiplexer, the registered BIST compare, the lane adder, the
line memory's own issue register, the normalizer's squarer and the flow's slew limit); they
came from an independent reading of that plan, its RTL and its flow and constraint changes.

Tests are named by their testbench run (section 12.1 of the specification) and runs by the
title of their run record. Every testbench run named in R1 to R17 passes at LANES = 2, the
chip's setting. Figures from placed designs rest on ideal clocks and placement parasitics and
are estimates. Where a finding can only be shown by a run that has not been made yet, the row
says so.


1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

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
     - Bench runs rows64 and rows384, which count exactly (H-2) x W pairs and no further word.
       Fully covered.
   * - R2
     - A row sent slower than the lanes run is legal under the pacing rule, for example 70 ns
       per position or a 1 us gap in pix_valid. Lanes that run one column per slot from the row
       start overtake the writes and read the previous row held in that slot, about 14 stale
       columns for a 1 us gap. A late row at W <= 128 also puts a read of pair 0 in the cycle of
       a pending write-back.
     - high
     - The lanes take column x of the entering row only after it is written, and a stall lasts
       whole slots, so the accumulator read and write-back pattern holds (section 4.1 and 4.2).
     - Bench runs gaps (70 ns per position, 1 us gaps, two late rows), rows64 and rows384.
       Fully covered at LANES = 2. The bank pattern of LANES = 4 is run only in scratch
       testbench runs.
   * - R3
     - With the products scaled so that a three-row sum fits 16 bits, the 3 x 3 score of a good
       match passes 65,535. A 16-bit confidence word would wrap, and the best matches would
       report the lowest confidence.
     - high
     - The confidence word is the score clamped at zero and shifted right by one, at most
       38,043 (section 2.3).
     - Bench run offsets (perfect scene, confidence of 0x8000 or more and the highest of the
       run) and the reference model's check of the bounds. Fully covered.
   * - R4
     - A soft reset cleared the read side of the pixel FIFO at once and the pclk side two to
       three cycles later. With both pointers at 11, the read side restarts at 0 against a
       synchronized write pointer of 11, reads 11 stale words and shifts the five-word framing
       for the rest of the frame.
     - high
     - The soft reset is held until the pclk side reports through a synchronizer that it is in
       reset, and both sides release with their pointers at zero (section 6.2).
     - Bench run resets (soft reset in mid-row, then a START at the first moment allowed and a
       full frame checked) and bench run spi (soft reset with pclk stopped). Fully covered in
       RTL simulation. The crossing itself is judged by the sign-off crossings check, which has
       not run yet.
   * - R5
     - A high spi_cs_n reset the whole SPI frame logic. A write completes at the last sck edge,
       the clk side takes it 17 to 26 ns later, and spi_cs_n may rise 0 to 22 ns after that edge,
       so START, SOFT_RESET and BIST_START are lost or doubled.
     - high
     - spi_cs_n resets only the bit counter, the shift register and the MISO register. The
       request toggles and the holding registers are reset by rst_n alone.
     - Bench runs resets (spi_cs_n rising 0 ns and 22 ns after the last edge, frames cut
       short), spi (back-to-back frames) and bist (BIST_START with spi_cs_n rising at 0 ns).
       Fully covered.
   * - R6
     - A check exactly 32 columns after the scores reads the right-best word of column
       c - offset in the slot in which it is written, when the best index is 0. The two-port
       macro has no collision handling, so the valid flag is wrong.
     - medium
     - The check runs 34 slots after the scores, at least one slot after the right-best write.
       Each winner macro takes its read and its write of a slot in different fixed cycles, so
       port B never reads in a cycle in which port A writes (section 4.3).
     - Bench run offsets (true disparity equal to the offset), and the port observer of the
       observed bench (*Chip testbench*, section 4) in its runs bist, offsets and workload. At
       both winner macros it fails any cycle in which both ports are active, whatever the
       addresses, and any read that is not 3 cycles after the write (right-best) or 2 cycles
       before it (left-best). All three runs pass. With the right-best write moved into its
       read cycle, the same runs pass at the pins and fail in the observed bench. Covered at
       RTL only: the observed bench does not count at a release, and the netlist runs carry no
       observer.
   * - R7
     - At LANES = 2 a pixel takes 16 cycles, which fails a throughput goal written as
       14.65 Mpixel/s. A word's four sums were also registered at t+2 and t+3, which would move
       the write-back to t+4.
     - medium
     - The goal is cycles per pixel times LANES, at most 32.08. At either setting all four sums
       of a word are registered at t+2, with the difference De - Dl formed a stage earlier
       (section 3.2 and 4.2).
     - Bench run workload at LANES = 2, cycles_per_pixel 15.993, or 31.99 against 32.08. Fully
       covered at the chip's setting.
   * - R8
     - The throughput margin is 0.25%, and counting entering rows 0 and 1, a frame flush or a
       re-arm would fail it.
     - medium
     - The figure is taken over output rows 1 to H-2 of one frame, first to last word. The next
       frame is armed during the current one, and zero overhead per row is asserted.
     - Bench run workload (FIGURE cycles_per_pixel and FIGURE lanes), bench runs rows64 and
       rows384. Fully covered.
   * - R9
     - The shift-mode SDC must time scan-in and scan-out against clk at 50 ns, and the locked
       port budgets had no shift-mode entry, so the sdc check could not pass.
     - medium
     - A shift-mode entry for pix_*, dep_* and scan_en with 20 ns input and output delays, 40%
       of the shift period (specification, section 11.4).
     - Run record *Third layout*: on the routed, stitched layout the sign-off sdc check passes
       in mode shift (34 of 34 items in all modes), and shift-mode setup (+18.37 ns), hold
       (+0.045 ns at the fast corner), output setup and output hold pass at every corner.
       Covered.
   * - R10
     - The SRAM inputs need about 1.0 ns of hold at the slow corner, with negative setup. A
       register at the pins launches in about 0.3 ns, so every data and address pin misses by
       about 0.7 ns, which would cost about 1,800 delay cells.
     - medium
     - Every SRAM clock pin is on an early tap about 0.7 ns ahead of the register tree's mean,
       which also widens the read margin (section 11.3).
     - Run record *Third layout*: the SRAM clock pins lead the registers' mean by 0.665 ns
       (clock report on the sign-off extraction), and hold passes at the slow, typical and fast
       corners in every mode (worst +0.045 ns, not at an SRAM pin) with 1,655 hold buffers in
       all. Covered.
   * - R11
     - A die of 2.85 mm left 8 um per side between the pads and a core of 2.19 mm, because the
       kit's pad ring takes 320 um per side with seal ring and bond pad.
     - medium
     - The die leaves 362.9 um per side for the pad ring, the core ring and its gap. The die
       grows to about 3.07 mm with the corrected cell area (section 11.5).
     - Run record *First synthesis* (core 2,340 um and die 3,066 um at LANES = 2, estimates)
       and run record *Placed timing* (die 3,115 um at LANES = 4), with the floorplan check on
       the placed database. Partial: the outline at LANES = 2 has no placed run record, and the
       final outline comes from a routed run.
   * - R12
     - The falling edge of the depth output pad is faster than its rising edge, so data launched
       with dclk misses hold against the forwarded clock by about 0.4 ns at both corners.
     - low
     - Two sg13g2_dlygate4sd3_1 after each depth register, 34 cells, about 0.5 ns at the fast
       corner (section 11.4).
     - Run record *Third layout*: output hold of the depth bus against dclk passes in modes
       func and bist at every corner, by 1.547 ns slow, 0.726 ns typical and 0.325 ns fast
       (u_depth_output bus_data[6] to dep_data[6]). Covered.
   * - R13
     - The locked cell count of 60,000 is twice the estimate of 30,000, and the size check
       allows 1.5 times that.
     - medium
     - No change to the bar, which is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. LANES = 2 is set because it comes nearest the
       plan, and the planned size is corrected to about 40,000 cells, 0.77 mm2 before scan and
       repair (section 3.1).
     - Run record *First synthesis* (39,087 cells without buffers at LANES = 2, 46,073 at
       LANES = 4). Run record *Placed timing* gives 53,443 placed cells at LANES = 2 before tie
       sharing. The sign-off size check has not run yet.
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
       next row arrives. While that row waits for a column, drain slots take the place of the
       stalls, so the previous frame ends without the next frame's words and no lag is added
       (section 4.5).
     - Bench run frames (six frames at full row pace, OVERFLOW stays 0), bench run offsets
       (a frame starting during a flush) and bench run frame_end (a next frame that pauses after
       its first position, behind a whole and a damaged frame). Partial: six frames at LANES = 2 do not reach the
       thirteenth frame of the W = 384 case, so the lag bound rests on the rule of section 4.4.
   * - R15
     - The plan did not say when W, H and offset take effect. A host writes offset 32 and START
       during row 100 of a frame running at offset 0. Lanes that use the register outputs
       subtract leaving products at disparity i + 32 from sums built at disparity i, so the sums
       stay wrong to the end of the frame while pixels are still marked valid. A new W also moves
       the row boundaries.
     - high
     - START captures W, H and offset as one set, held per frame number in a table of four
       entries. Each unit changes to it at the frame's first position or slot, and the winner
       finishes the previous frame's last columns with the old set (section 4.6).
     - Bench run frames (WIDTH and OFFSET written while a frame runs and one is armed). Fully
       covered.
   * - R16
     - A dropped row at H = 480 left it open whether the row counts toward H. If only stored rows
       count, row 0 of the next frame becomes row 479 of this one and every later frame is one
       row off. If the write side counts it but the lanes do not, the lanes wait for a 480th row
       and add the next frame's first row to this frame's sums. The buses carry no frame marker,
       and the host cannot tell how many depth words to expect.
     - medium
     - Dropped rows count toward H in every unit, and no further row of the frame is stored.
       Once the drop is known, the frame is given up after the entering row in process, its
       stored rows are released, the winner is drained, and the rest of its pairs are emitted as
       zeros, so the count stays (H-2) x W. The next frame's pairs follow in order
       (section 4.7). This replaces the first rule, which processed every stored row before the
       drop. A frame sent at burst rate then left the process side several rows behind, and the
       next frame, sent at the legal pace, lost rows too, which failed bench run overflow at
       LANES = 2.
     - Bench run overflow (row 5 of a 64 x 8 frame dropped, exact pair count, blank from output
       row 4 or earlier, FRAME_COUNT, OVERFLOW and its W1C, and an exact next frame sent during
       the fill). Fully covered for one damaged frame.
   * - R17
     - A host that breaks the pacing rule over several whole frames can leave three or more
       frames whose rows were all dropped waiting behind a fill. The row queue's end marker of
       a further damaged frame can then be lost, that frame gives no pairs, and FRAME_RUNNING
       stays 1 until a reset.
     - low
     - No fix. Only traffic that breaks the pacing rule for several whole frames reaches the
       case, and a reset recovers from it. The limit is stated in *Baghlan-STM interface*,
       section 6.4, and in the specification, section 4.7.
     - Not covered. No testbench run reaches the case.


1.1 Revision 2
--------------

Findings R18 to R28 come from a review of the revision 2 plan against its requirements, by
reading. In the rows below, T is the clk edge at which CONF_MIN takes a write, P the clk edge at
which a pair enters the depth output FIFO, and R the rising dclk edge at which the pair's
disparity word is launched. The revision 2 bench runs conf_threshold and conf_live were written
after the review, and the last column names what they check.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - The revision 2 sources take the testbench unchanged, because the testbench patch named
       in *Baghlan-STM revision 2 ECO*, section 2, is not among the patches. Every run reads ID
       first and expects 0xB51 in bits [15:4], so every run fails on revision 2, which reads
       0xB522. Run spi also reads 0x08 as an unmapped address and writes 0x0022 to it, which on
       revision 2 leaves CONF_MIN at 0x0022 for the rest of the run.
     - high
     - The testbench change, eco/tb.patch, expects 0xB52 in ID bits [15:4] in the revision 2
       sources, moves the unmapped-address checks of run spi to 0x09 and reads CONF_MIN as 0
       there. Release 1.1's testbench stays as it is.
     - The ten release runs in the revision 2 sources, with CONF_MIN left at 0 and every word
       compared with release 1.1's (revision 2 sign-off, bench).
   * - R19
     - A CONF_MIN write is taken at the edge at which a pair enters the depth FIFO (T = P), or
       while pairs wait in the FIFO, such as the pairs of columns W-2 and W-1 at a row end. Read
       loosely, the requirement that CONF_MIN applies from the first pair formed after the write
       has reached the clk domain could include the pair at T and the waiting pairs.
     - low
     - None. The valid bit is stored with the pair, compared with CONF_MIN as held before the
       edge, so the pair at T and every waiting pair keep the old value and pairs from T+1 on
       take the new one. *Baghlan-STM interface*, sections 5.8 and 9, state this, and the RTL
       patch and the ECO logic both compare against the register's output.
     - Run conf_live: 56 writes over two frames, with T from R+1 to R-16, six of them taken
       while the pair of column W-1 waits in the FIFO. Only border and fill pairs, which carry
       0x0000, ever wait in the FIFO, so a waiting pair that keeps its bit is not shown at the
       pins.
   * - R20
     - *Baghlan-STM interface*, section 5.8, gives the rule at T and P, which the pins do not
       show. A pair that enters an empty FIFO is launched at R = P+2 or P+3, depending on the
       phase of dclk at P. With T = R-3 the pair carries the old value if P = R-3 and the new
       one if P = R-2, so a bench that predicts the bit from R alone fails on one of them. The
       sentence that every pair enters an empty FIFO at the matching rate is also wrong for the
       border pair of column W-1, which enters one cycle after the pair of column W-2 and is
       launched five or six edges after P.
     - medium
     - *Baghlan-STM interface*, section 5.8, now gives the check at the pins. For a pair that
       enters an empty FIFO, the old value applies if T >= R-2, the new value if T <= R-4, and
       either at T = R-3, and the pair of column W-1 is launched five or six edges after it
       enters. In RTL simulation T is the third rising clk edge after the rising sck edge of
       bit 23, and in the chip it can be one edge earlier or later.
     - Run conf_live: T = R-2, R-3 and R-4 reached 7, 8 and 6 times at pairs whose valid bit
       differs between the old and new value, with either value accepted only at T = R-3, and
       both emission phases (R-3 after rst_n, R-2 after a soft reset). The writes keep bit 23
       at least 0.3 clk periods from a clk edge, so a one-edge move in the chip is not
       exercised.
   * - R21
     - A confidence word equal to CONF_MIN, CONF_MIN = 0xFFFF, and valid pairs with confidence
       0 in flat areas of the image. No confidence word exceeds 38,043 (specification, section
       2.3), so any CONF_MIN above 38,043 clears every valid bit. The interface did not say
       so, and a host that scales CONF_MIN to the full 16 bits gets no valid pixel anywhere in
       the top 42% of the range.
     - low
     - No change to the logic. The comparison is unsigned and inclusive, so the equal pair stays
       valid and CONF_MIN = 1 clears only the pairs at confidence 0. *Baghlan-STM interface*,
       section 5.8, now states that confidence words never exceed 38,043.
     - The model's self-check, and run conf_threshold, which compares every word of the four
       threshold frames (0x3D49, 0xFFFF, 0x41E5 with a pair at exactly that confidence kept
       valid, 0x0001) and the small case at 0, 0xFFFF and its median.
   * - R22
     - Border columns and the blank pairs of a damaged frame carry 0x0000, 0x0000. A CONF_MIN
       write during their emission, or CONF_MIN = 0, for which 0 >= 0 holds, might be thought to
       set their valid bit.
     - low
     - None. The threshold is ANDed with the pair's own valid bit and can only clear it, and bits
       [14:0] and the confidence word pass unchanged, so these pairs are the same for every
       CONF_MIN (*Baghlan-STM interface*, section 3.1). A write during a fill changes only the
       pairs emitted after it.
     - Border columns in every frame of runs conf_threshold and conf_live. Run conf_live writes
       CONF_MIN during the blank fill of a damaged frame and checks the blank pairs and the
       next frame. No computed row of a damaged frame is judged at a non-zero CONF_MIN.
   * - R23
     - A soft reset or rst_n while pairs wait in the depth FIFO or are on the bus, after a
       CONF_MIN write in mid-frame. *Baghlan-STM interface*, section 8.1, did not list CONF_MIN
       among what the soft reset leaves alone, though section 5.8 says it is kept.
     - low
     - No change to the logic. CONF_MIN is reset by rst_n only. The soft reset clears the FIFO
       pointers and the word register, so no pair with an earlier valid bit survives, and the
       first frame after it is judged with the kept value from its first pair. rst_n clears
       CONF_MIN with everything else. Section 8.1 now lists CONF_MIN (revision 2) among what
       the soft reset leaves alone.
     - Run conf_live: a soft reset in mid-traffic after a CONF_MIN write, CONF_MIN read during
       SOFT_RESET_BUSY and after, the next frame judged from its first pair; rst_n in
       mid-traffic, CONF_MIN read as 0 and the next frame equal to release 1.1's.
   * - R24
     - A CONF_MIN read or write in the first SPI frame after rst_n rises, while SOFT_RESET_BUSY
       reads 1, or in the first frame after it reads 0.
     - low
     - None. The soft reset does not touch the register file, CONF_MIN or the SPI target, so
       *Baghlan-STM interface*, section 8.2, applies unchanged. The four write data registers
       that revision 2 adds take the sck reset of bit 11 and ignore spi_cs_n, as the release's
       bits do.
     - Run conf_live: a read of 0 in the first transfer after rst_n, a write and read-back
       while SOFT_RESET_BUSY reads 1 (pclk held to keep it busy), and 0x5A3C written as the
       first transfer after a soft reset. The value written while busy is checked by read-back
       only.
   * - R25
     - The ECO keeps release 1.1's read capture and adds to it. Release 1.1 captures 0 at 0x08,
       0xB512 at 0x00 (LANES = 2) and the addressed register elsewhere. A wrong term would
       corrupt other reads or leave REVISION at 1.
     - low
     - None. The added logic ORs CONF_MIN in only when a read of 0x08 is taken, clears bit 4 and
       sets bit 5 only when a read of 0x00 is taken, and passes release 1.1's value otherwise.
       That gives 0xB522 for ID, CONF_MIN at 0x08 and the release value elsewhere, as the
       patched RTL does.
     - The sign-off equivalence check of revision 2 (next state, clock and reset of every
       register against the patched RTL's synthesis). At the pins, run spi in the revision 2
       sources must read ID 0xB522 exactly and CONF_MIN patterns, once R18's change exists.
   * - R26
     - CONF_MIN needs write data bits [15:12], which release 1.1 does not hold. A register that
       took the wrong shift bit, missed the sck reset or was cleared by spi_cs_n would show in a
       write of 0xA5C3 or one whose spi_cs_n rises at the last sck edge.
     - low
     - None. The ECO takes shift bits [14:11] at bit 23 of a write frame, as the patched RTL
       does, with the sck reset of bit 11. The four registers change at the same edge as the
       write toggle, so they cross into clk under the same qualified crossing and the same
       8.5 ns sck to clk limit as bits [11:0].
     - Revision 2 sign-off: equivalence, crossings and timing. Run conf_threshold writes and
       reads back 0xA5C3, with spi_cs_n rising at the last sck edge, and 0x5A3C, which differ
       in each of bits [15:12].
   * - R27
     - The ECO puts each new register on the nearest leaf of its clock with fewer than eight
       loads. The edit step (make r2-edit) put CONF_MIN bits [15:12] onto clock_early_49920_net,
       a sg13g2_buf_2 that clock tree synthesis added to delay u_clk_reset_sync.second_stage
       alone, 187 um from cfg_offset[0]. That buffer now drives five registers, which moves the
       clock of the clk reset synchronizer, a release cell that no repair may change.
     - low
     - The leaf search now takes only the leaves that the tree builder made (nets named
       clknet_*), so the balance step's buffers that hold back single registers are left out.
       CONF_MIN bits [15:12] now sit on tree leaves of the clk domain.
     - Revision 2 sign-off: timing at every corner and the clocks check, on the ECO's final
       database, whose new registers all sit on the tree builder's leaves.
   * - R28
     - CONF_MIN is not captured by START. A host that writes it with the START of the next
       frame, while the current frame still emits, changes the valid bits from a pair of the
       current frame that it cannot identify, because a cleared valid bit looks the same whether
       the left-right check or the threshold cleared it.
     - low
     - No change to the logic, because capture with the frame needs 64 more registers in the
       frame tag table. *Baghlan-STM interface*, section 6.1, now says that CONF_MIN is not
       part of the START set, and that a value meant for whole frames must be written while
       FRAME_RUNNING reads 0.
     - Run conf_live writes CONF_MIN during a frame and checks that the pairs before T keep the
       old value and the later pairs of the same frame take the new one.
   * - R29
     - With revision 2 in rtl/, model/ and tb/, the revision 2 make targets still apply
       eco/rtl.patch, model.patch and tb.patch to a copy of the sources. The patches no longer
       apply ("Reversed (or previously applied) patch detected"), so make ci (r2-model-check,
       r2-bench) and make signoff fail at the head.
     - high
     - The ECO stage, its patches, signoff/baghlan_r2.toml and its rows of runs/signoff.csv are
       retired from the head. Release 1.2 is rebuilt from its release commit (README, section
       Release), and runs/ keeps the ECO's record.
     - make ci on a clean clone of the landing commit, and the sixth layout's make signoff from
       an empty build folder.
   * - R30
     - The first form of the step select copies shifted a one-hot register, as the single
       register had. The first bit of every copy then has the same inputs (load and enable), so
       synthesis merged the first bits, then the next ones, and the 128 copy flops came out as
       16 again (netlist query).
     - high
     - Each copy's enable is the OR of its own lower bits, which also follows step_index, so no
       two copies have equal inputs. Keeping the copies as modules of their own also stopped the
       merge, but the clock tree stage then failed in repair_design (ORD-2018, a pin of a removed
       clock buffer) and was dropped.
     - Netlist query after synthesis (128 copy flops at LANES = 2), and every testbench run.
   * - R31
     - With shared load and enable signals the copies moved the fanout instead of removing it.
       slot_shift and step_valid with step_index reached all 128 copy flops through buffer trees,
       and issue_delay[6] to a copy's D became the worst path of the placed design (+0.036 ns on
       the global route's placement estimate).
     - medium
     - The enable is local to each copy (R30). Only the load still reaches every copy.
     - Placed timing by unit in the sixth layout's record.
   * - R32
     - The SRAM input diodes were first added after the last hold repair of the global route
       stage. Legalising 1,788 diodes in the rows of the SRAM read registers moved cells by 18.9
       mm in all and 31.8 um at most, and the final global route estimate fell to -0.411 ns with
       no repair after it.
     - medium
     - The diodes go in at the start of the stage, ahead of its repairs.
     - Global route figures in the sixth layout's record, and setup and hold at sign-off.
   * - R33
     - Each spare group's tie cells drive exactly the fanout limit of 8, so a cell added to the
       group breaks the electrical check.
     - low
     - None. The specification (section 8.4) says so beside the group's list.
     - Sign-off electrical check on the sixth layout.
   * - R34
     - A spare flop is not dont_touch, so that the clock tree builder takes it, and its Q feeds
       the next flop's scan input. An ECO that rewires one without keeping that link breaks its
       chain.
     - low
     - None. The integration notes list the spare flops' chain positions and the rule.
     - Scan shift through every chain of the final netlist.
   * - R35
     - The spare flops lengthen the chains: 16 chains of about 546 flops against 534 and 535 in
       release 1.1, so a tester's shift count changes.
     - low
     - The integration notes give the new lengths from the sixth layout's chain list.
     - Scan shift check on the final netlist with the new chain list.
   * - R36
     - The BIST simulation with extracted delays ran at a fixed 8.51 ns clk. On release 1.3's
       database the BIST compare path has +0.219 ns at 8.51 ns and -0.291 ns at 8.0 ns, so the
       check would pass a netlist that fails at the 125 MHz grade.
     - medium
     - The check takes the grade's clk period (``scripts/bist_netlist --period``) and runs after
       each grade's sign-off at that grade's period.
     - BIST with slow and fast delays at 8.0 and 8.51 ns in ``make signoff`` (record *Seventh
       layout*).
   * - R37
     - The flow's 0.9 ns data slew limit is an SDC setting, and the clock tree stage rebuilds the
       timer's network and reads the SDC again before its repair, which drops the limit. That
       stage's repair then worked against Liberty's 2.5 ns.
     - medium
     - The limit is set with every reading of the SDC in the flow (``read_constraints`` in
       flow/common.tcl).
     - Clock tree stage of the seventh layout.
   * - R38
     - The ECO setup step turns hold delay cells on failing setup paths into sg13g2_buf_1, which
       the flow otherwise no longer uses.
     - low
     - Such a cell becomes an sg13g2_buf_2.
     - ECO stage of the seventh layout.
   * - R39
     - At an 8.0 ns clk the bench run conf_live stops at its limit of 128 placed writes, with no
       compare error, so the 125 MHz configuration cannot end SIGNOFF PASS while the bench stands.
     - medium
     - None in the design. A copy of the bench with prints shows that the retries after a soft
       reset do not reach new phases against the 10 ns pclk at this period. The run stays open
       in signoff/pending with the test that would settle it, and the 125 MHz grade is not
       signed off until the bench is renewed.
     - Bench runs at 7.5 to 8.51 ns (pending row ``baghlan_125:bench``).
   * - R40
     - ``make signoff`` ran the stricter antenna reading (4 threads) and both grades' sign-offs
       (8 threads each by default) at once, 20 threads on a 15-core machine.
     - medium
     - Each grade's sign-off takes SIGNOFF_GRADE_THREADS (5), 14 threads with the antenna reading.
     - The seventh layout's ``make signoff``.
   * - R41
     - The specification gave the 117.5 MHz figures only: periods, crossing bounds, the SRAM read
       budget, the depth output budget, the divider's clock budget, the BIST run time and the
       pixel rate.
     - low
     - The specification's section on speed grades derives each figure at 8.0 ns beside the
       8.51 ns one.
     - Reading of the specification.
   * - R42
     - The plan gave the ECO repair global-route parasitics for the nets that it makes, but with
       the extraction read the repair then builds buffer trees from the routed database's guides
       and stops on the first that misses a pin (RSZ-0074).
     - low
     - The repaired nets are estimated on Steiner trees with the calibrated wire RC, the others
       keep the extraction, and the plan and records say so.
     - ECO stage of the seventh layout; trial on the sixth layout's routed database (no
       EST-0027, +0.050 ns by the repair's own figure, -0.265 ns once routed and extracted).
