.. -----------------------------------------------------------------------------
.. revision2_eco.rst : revision 2 ECO on release 1.1's final database
.. -----------------------------------------------------------------------------

Revision 2 ECO
==============

Revision 2 adds the CONF_MIN register and the confidence threshold of
*Baghlan-STM interface*, section 5.8, to release 1.1's final database
(``build/flow11/13_final.odb``, the fifth layout) by the scripted stage of
``eco/r2_flow.mk`` at eight threads. The patch is ``eco/rtl.patch``: a
CONF_MIN register in the register file, read at 0x08, REVISION 2, and the
valid bit written into the depth output FIFO ANDed with confidence >=
CONF_MIN. The patched RTL, synthesised with release 1.1's settings
(``make r2-synth``), has 739 cells more than release 1.1's synthesis (47,629
against 46,890), 20 of them registers: CONF_MIN and the SPI write data bits
[15:12], which release 1.1 lacks because no register read them.

The figures below come from one run of the stage's make target at commit
08c3e76, in ``build/r2n/flow``, on the fifth layout's own build:

::

    make -o build/flow11/13_final.odb -o build/r2/synth/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v \
      FLOW_BUILD=build/flow11 R2_FLOW=build/r2n/flow R2_SIGNOFF_RUN=build/signoff/r2n \
      R2_CHECK_BUILD=build/checks/r2n SIGNOFF_THREADS=12 r2-signoff

This is the second phase of ``make signoff`` (ECO, GDS, sign-off and the
project's checks) with release 1.1's final database and the revision's
synthesis taken as made, which the top target also does. It ran beside
another job of seven threads. The round loop was changed once while the run
stood in round 1 (the mend step moved into the rounds, below); make then
went on from the first detailed route's database, which the change leaves
as it was.

Steps
-----

The edit step adds the logic of ``eco/r2_logic.sv``, mapped on its own to
113 cells, and 20 scan registers named as the patched RTL's synthesis names
them. Every connection is found by register name. The valid bit's three
loads in the depth output move behind the comparison, and its scan load
stays. The new registers join scan chain 1 after cfg_offset[0], which then
holds 554 registers (the other 15 chains are unchanged at 534 or 535).
Release nets that the new loads take past the fanout limit of 8 drive them
through buffers of their own (the clk and sck resets, a scan enable and
pair_confidence[6]). Release cells are locked in every legalisation and kept
from sizing, and only nets that the revision added or joined are open to
repair. The edit's database was byte for byte the one that the first run of
the stage (commit 3d4dd1d, below) made from the same input.

==========================  =====================================================
Step                        Result
==========================  =====================================================
Edit                        133 cells and 9 fanout buffers added, 230 nets
                            touched, 1 minute
Repair on the placement     6 buffers for two new nets of fanout 24 and 16; 2
estimate                    hold buffers in shift mode at fast; 12 nets, 5
                            minutes
Route                       12 antenna nets repaired and routed again, clean, 33
                            minutes
Round 1                     Mend: pair_confidence[14] at 0.31 pF on the
                            extraction (limit 0.30), its 2 new loads behind a
                            buffer beside the register. 1 buffer for
                            pair_confidence[10] at fanout 9; 11 hold buffers in
                            shift mode at fast; 26 nets, routed (2 antenna nets
                            repaired)
Round 2                     Mend: pair_confidence[12] at 0.31 pF after round 1's
                            routing, the same answer; 1 hold buffer in shift
                            mode at fast; 4 nets, routed
Round 3                     nothing to mend or repair, no routing
Last mend                   nothing to mend, no routing
Final and GDS               9 minutes
==========================  =====================================================

The stage took 1 h 40 min from the edit to the final database, 1 h 30 min of
it without the round 1 that was stopped for the change. The first run of the
stage (commit 3d4dd1d) routed five times, in about three hours: with no
repair before the first route, round 1 had 38 nets to repair, and
repair_design took pair_confidence[14] back over its limit in every round,
since it sizes its buffer on its own estimate of the net; a separate mend
step with its own route answered it at the end. The mend step now runs at
the start of each round, on the round's extraction.

Misses on the way
-----------------

The first edit put CONF_MIN beside the register file. Its comparison then
reached the winner's confidence over 700 um, and the first repair round read
-0.021 ns at storage[*][31]:

::

    r2_logic_100/Y (sg13g2_o21ai_1)   0.110 pF   1.655 ns slew   1.454 ns
    slack (VIOLATED)                                           -0.021

The same round stopped in repair_design with RSZ-3006: the clk reset net
had gained 16 loads beside its 8, and the resizer cannot buffer in front of
a cell that is kept from change. CONF_MIN now sits at the winner, on clk
leaves with a free sink, and the edit step buffers release nets past the
fanout limit itself. Release cells on an open net's loads stay open to
buffering in front of them, but not to sizing. An earlier leaf search also
took a balance step's buffer that holds back one register of the clk reset
synchronizer as a leaf (*Baghlan-STM design review*, R27); the search now
takes only the tree builder's leaves.

The make target ``r2-checks`` ran the release's checks in the revision's
folder with that folder as FLOW_BUILD and without taking its final
databases as made, so make would have rebuilt release 1.1's flow from
synthesis inside ``build/r2/flow`` and then the ECO on top of it (seen in a
dry run of its command; the first run of the stage had run the checks by
their own commands). The checks now run with the revision's final database
and the folder's 13_final.odb taken as made.

Timing before and after
-----------------------

Sign-off's slack of release 1.1 (record *Fifth layout*) and of the ECO's
final database (``build/signoff/r2n``) is given below in ns, with sign-off's
extraction at each corner. bist mode equals func mode in both.

======  =======  ===============  ===============  ===============  ===============
Mode    Corner   Setup, 1.1       Setup, rev. 2    Hold, 1.1        Hold, rev. 2
======  =======  ===============  ===============  ===============  ===============
func    slow     0.003            0.003            0.137            0.137
func    typical  2.313            2.313            0.085            0.085
func    fast     3.499            3.499            0.050            0.048
shift   slow     18.476           18.475           0.137            0.137
shift   typical  22.886           22.885           0.085            0.085
shift   fast     25.250           25.249           0.050            0.048
======  =======  ===============  ===============  ===============  ===============

The worst setup path is release 1.1's own (step_select[3] to
u_right_leave.selected[14]), which no revision 2 cell joins.

Figures
-------

The ECO's sign-off figures are given below beside release 1.1's.

=======================  ==============  ==============
Figure                   Release 1.1     Revision 2
=======================  ==============  ==============
Cells added              -               165
Cells moved, removed,    -               0, 0, 0
resized
Nets rerouted            -               520
Placed cells             50,657          50,837
Utilisation              50.82%          50.87%
Power (workload)         211.54 mW       211.66 mW
Static IR drop, VDD      0.759%          0.759%
Current density, worst   55.77%          55.84%
=======================  ==============  ==============

Power and drop are estimates on the SRAMs' typical Liberty, as in release
1.1.

Sign-off and checks
-------------------

The whole sign-off of the ECO's final database (``signoff run
signoff/baghlan_r2.toml -D flow=build/r2n/flow -D release=build/flow11 -j 12``,
made by the target above) ended:

::

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS baghlan_r2: 31 passed; not applicable: rebuilt, levels, faults

Its goals read cells_moved 0 (at most 0) and cells_added 165 (at most
1,478). Its record check held its figures to the baghlan_r2 rows of
``signoff.csv``, which the first run of the stage wrote (``--record``, at
commit 3d4dd1d); every one lay within the 2% of the bar, so the rows were
left as they were. The project's checks ran in the same target, those on the
databases and netlists beside the sign-off and those on its run after it, in
``build/checks/r2n``, and all passed: four-state on the patched RTL (ID
0xB522) and its synthesis, BIST on the synthesised and final netlists and on
the final netlist with slow and fast delays, scan shift through all 16
chains (534 to 554 flops), signal layers, floorplan, clock report (clk skew
0.225 ns, insertion 2.882 to 3.107 ns, SRAM lead 0.649 ns), slack
correlation (100 of 100 endpoints within 0.1 ns), current density (55.84%
worst, VSS TopVia1) and the pad list, which equals release 1.1's below its
generated header. The target exited 0 after 1 h 57 min from the restart in
round 1.

Release bars, views and the stricter antenna reading
----------------------------------------------------

The release bars on the same final database (``signoff run
signoff/baghlan_r2.toml -D flow=build/r2n/flow -D release=build/flow11 -j 10
--release --out build/signoff/r2n_release``, commit 08c3e76) ended:

::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS baghlan_r2: 31 passed; not applicable: rebuilt, levels, faults

in 3,152 s. Its mutant notes read 93.3% and 90% killed by the design's own
bench alone, as release 1.1's do.

The hand-off views were written again from this run (``make -o
build/flow11/13_final.odb FLOW_BUILD=build/flow11 R2_FLOW=build/r2n/flow
r2-views``, one session per corner, into build/r2/views) and read back,
exit 0 in 322 s. The SPEF read-back gave func setup 0.003 ns at the slow
corner and hold 0.137, 0.085 and 0.048 ns at the slow, typical and fast
corners, the sign-off's figures.

The kit's antenna deck read with a diffusion protecting only the layers that
join it (the stricter reading of the fifth layout's record) ran on this
run's sealed GDS (KLayout, 4 threads, 3,112 s) to its end with exit 0, but
its report was not read before the build folder was lost with the machine,
so this reading of revision 2 stands unread. On the sealed GDS of the first
run of the stage (commit 3d4dd1d) the same reading showed only the two nets
into the SRAM u_line0 that it shows on release 1.1 (Ant.b, Metal3 to
TopMetal2) and no other marker.

Both releases from an empty build folder
----------------------------------------

``make signoff FLOW_THREADS=7 SIGNOFF_THREADS=12`` ran from an empty build
folder in a fresh clone of commit cded9bb, beside the ECO runs above. Its
first phase rebuilt release 1.1's final database in 3 h 17 min, byte for
byte the fifth layout's (``13_final.odb``, sha256 6cd0d6ef...). It was then
stopped before its second phase, whose ``r2-checks`` would have rebuilt the
release's flow in the revision's folder (above).

The same target then ran from an empty build folder in a fresh clone of
commit 08c3e76, on a new machine of the same kind with nothing else running,
in 2 h 12 min (wall clock, ``/usr/bin/time``). It rebuilt release 1.1's final
database byte for byte again (sha256 6cd0d6ef...), and ended:

::

    SIGNOFF PASS baghlan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS baghlan_r2: 31 passed; not applicable: rebuilt, levels, faults

The project's checks on release 1.1's and on the ECO's final databases
passed (20 PASS lines; revision 2's worst setup slack 0.0034 ns at
u_right_leave.selected[14], flow and sign-off within 0.1 ns on 100 of 100
endpoints). The target exited 2, on one step: release 1.1's supply maps
(``supply_maps: FAIL, matplotlib is not installed``), since that machine had
no matplotlib and the build did not install it.

Commit 809e7f8 adds ``make python-packages``, which installs NumPy and
matplotlib from PyPI where python3 cannot import them, as the first step of
``make signoff`` and of ``.ci/run``. The same target then ran from an empty
build folder in a fresh clone of commit 809e7f8, on a new machine of the same
kind without matplotlib and with nothing else running, in 2 h 24 min (wall
clock, ``/usr/bin/time``), and exited 0. It installed matplotlib 3.11.2,
rebuilt release 1.1's final database byte for byte (sha256 6cd0d6ef...), and
ended:

::

    SIGNOFF PASS baghlan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS baghlan_r2: 31 passed; not applicable: rebuilt, levels, faults

Revision 2's figures in that run equal the make-target run's above: frozen 4
of 4 with 165 cells added and none moved, removed or resized, 520 nets
rerouted, record 21 of 21, goals 4 of 4 (cells_added 165 against at most
1,478), setup +0.003 ns in func and bist at the slow corner, hold +0.137,
+0.085 and +0.048 ns at the slow, typical and fast corners, utilisation
50.87%, 211.66 mW at the workload (typical, an estimate), IR drop 0.759% of
VDD. The ECO stage ran from 18:01 to 18:36 beside release 1.1's sign-off,
with three detailed routes (the first, then rounds 1 and 2, which touched 26
and 4 nets; round 3 changed nothing and was not routed). The project's checks
passed on both final databases (20 PASS lines): four-state on the RTL and the
synthesised netlist, BIST on the synthesised netlist and on the final netlist
without delays and with slow and fast delays, scan shift through every chain
(chain 1 of revision 2 at 554 flops), current density (55.77% and 55.84%),
clock report, signal layers, floorplan (50.8% and 50.9%) and slack
correlation, and revision 2's pad list equals release 1.1's. Release 1.1's
supply maps were drawn; they equal the committed ``ir_drop.png`` and
``current_density.png`` but for the run's name in the title, and were not
committed again.

The run's outputs, for a later rebuild to compare with (sha256): revision
2's ``r2_final.odb`` 715c78e4892edef8..., its sealed GDS ``gds/sealed.gds``
ebc05c05e1994bf3..., release 1.1's ``13_final.odb`` 6cd0d6ef9fb8542f... The
make-target run at commit 08c3e76 kept no checksum, so whether this run's
ECO equals that one byte for byte is not known; their sign-off figures are
equal.

The release bars on that run's final database (``signoff run
signoff/baghlan_r2.toml -j 10 --release --out build/signoff/r2_release``, in
the same clone) ended SIGNOFF PASS baghlan_r2, 31 passed, in 1,617 s:
record 21 of 21, goals 4 of 4, mutants 93.3% (28 of 30, one proved
equivalent and one set aside by rule) and 90% in control logic (18 of 20)
with the design's own bench alone, the survivors those that the bench notes
answer.

``make views`` then ran in the same build folder (exit 0, 332 s), one
OpenROAD session per corner: both releases' views were written and read
back, revision 2's SPEF read-back giving func setup 0.003 ns at the slow
corner and hold 0.137, 0.085 and 0.048 ns.

The stricter antenna reading (the kit's antenna deck read with a diffusion
protecting only the layers that join it) ran on this run's sealed GDS
(KLayout, 4 threads, 1,723 s, exit 0), and its report was read: 20 markers,
all Ant.b on Metal3 to TopMetal2, on the two nets into the SRAM u_line0 that
it shows on release 1.1, at (760.2, 512.7 to 515.3) um with a summed ratio of
203.7 and at (1076.9, 546.3 to 548.9) um with 203.4, against 200. No net of
the ECO and no other net has a marker. Sign-off's antenna check passes on
both; the two nets stay a listed weakness of release 1.1, which revision 2
keeps unchanged.

Not checked
-----------

The stricter antenna reading of the make-target run's GDS (commit 08c3e76)
ran to its end but its report was not read (section Release bars, views and
the stricter antenna reading); the same reading of the GDS of the run from
an empty build folder at commit 809e7f8 was read (above).
