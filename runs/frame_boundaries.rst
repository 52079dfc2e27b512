.. -----------------------------------------------------------------------------
.. frame_boundaries.rst : dropped rows and the end-of-frame flush
.. -----------------------------------------------------------------------------

Frame boundaries
================

Two bench runs decided how a frame ends: ``overflow``, which sends a frame's rows
with no pause so that rows are dropped, and ``frames``, which sends six frames
back to back at the legal row pace with each next frame armed early.

1 Dropped rows at LANES = 2
---------------------------

With the RTL of commit bf601d9 and ``LANES = 2`` set in a copy of the tree, the
overflow run failed in the frame after the damaged one::

    [65200.1 ns] ERROR frame 1 output row 1 column 2 confidence word: expected 0x0666, seen 0x0000
    BENCH FAIL (715 errors)

The first frame's rows arrived about 2.7 times faster than the lanes take them
at ``LANES = 2``, so all five row slots filled and the process side was still
several rows behind when the first frame's input ended. The rule then in force
processed every stored row before the dropped one, so that lag carried into the
second frame, which was sent at the legal pace and lost rows too. At
``LANES = 4`` the same run passed only because the lag was shorter.

The fix gives a damaged frame up as soon as the process side learns of the drop:
it finishes the entering row in process, releases the frame's other stored rows,
drains the winner and blanks the frame's remaining pairs, so that the frame
still gives (H-2) x W pairs. Commit 7e3544d holds it. The overflow run now
accepts a blank region that starts at or before the row that the drop spoils.

The table below gives the bench at both commits, ``LANES = 2``.

=============  ======================  ==================
Commit         overflow run            bench items
=============  ======================  ==================
bf601d9        715 errors in frame 1   14 of 15
7e3544d        pass                    15 of 15
=============  ======================  ==================

2 Flush skipped when the next frame waits
-----------------------------------------

A frame needs 34 flush slots after its last row to empty the winner. When the
next frame's row 0 is already waiting, its slots follow at once and drain the
winner as at a row boundary. To see that the frames run covers this, a copy of
the RTL of commit 6184922 was changed so that the flush always runs (both row-0 tests in
``match_control`` forced false) and run with the frames and rows64 runs only::

    [163473.5 ns] ERROR frame 2 output row 3 column 1 confidence word: expected 0x25c8, seen 0x0000
    BENCH FAIL (480 errors)

The lag of 34 slots a frame dropped a row in the third frame, as the review of
the plan predicted. The unchanged RTL passes the same run. The copy lives only
in the build folder.

Not run: a copy in which a new frame's W, H and offset take effect before the
frame's first position; the frames run writes WIDTH and OFFSET during a running
frame and checks every word of it, but it was not shown to fail on such a copy.
