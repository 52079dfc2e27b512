# Baghlan-STM

Baghlan-STM is a multi-shot active-stereo space-time matcher, sold as its own chip, in
IHP SG13G2 at 117.5 MHz. It sits behind a 3D scanner's FPGA, which streams four pattern
frames of two rectified cameras row by row. The chip normalizes each pixel's four samples,
scores a 3x3x4 window at 32 disparities from a programmable offset, keeps the best left and
right matches in two-port SRAMs, applies the left-right check and returns 16-bit disparity
and confidence words. It holds 12 SRAM macros and 68 pads, and SPI carries configuration and
starts the memory BIST. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/layout.png" width="420" alt="Fifth layout: pad ring, two SRAM columns, logic in the spine, clear corner at the northeast">

The pad list is [doc/pad_list.rst](doc/pad_list.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Revision 2 adds a confidence threshold register as an
ECO on release 1.1's final database (section Revision 2 below, and [eco/](eco/README.rst)).

## Targets

The table below gives each target of the specification against the measured result and the
run that measured it. The layout figures come from the fifth layout (record Fifth layout in
runs/), built with the RTL of commit 8c9ce41, the RTL freeze, and the flow of commit 3888a5b, in
one uninterrupted `make signoff` from an empty build folder at that commit (build/flow11). Its
whole sign-off (build/signoff/flow11) ended **SIGNOFF PASS** with signoff/pending empty, and the
project's checks ran in the same target: four-state, BIST (synthesised, final, final with slow and fast delays), scan shift,
current density, clocks, signal layers and slack correlation all pass, and the target ended with
exit status 0. One `make signoff` from a fresh clone of commit f5827fc (same RTL and flow), with
an empty build folder, then rebuilt the same layout (its final database equal byte for byte)
and ended SIGNOFF PASS with 30 checks passed, the record check among them; every figure in the
table below was read against that run and equals it (record Fifth layout, section Rebuild from
a fresh clone).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs pass on the RTL, every depth word checked; gate simulation of the synthesised and final netlists passes (20 of 20) | Fifth layout, sign-off |
| Throughput | cycles per pixel x LANES at most 32.08 | 15.993 x 2 = 31.99 | bench run workload |
| Size | about 30,000 placed cells (an estimate) | 46,854 cells at synthesis, 38,425 logic cells, 8,546 flops, 50,657 placed; LANES = 2 | Fifth layout, sign-off |
| Setup, 8.51 ns at slow, 1.08 V, 125 C with OCV | met in every mode | +0.003 ns (func and bist), +18.48 ns (shift) | Fifth layout, sign-off |
| Hold, 50 ps uncertainty | met at every corner | +0.137 ns slow, +0.085 typical, +0.050 fast | Fifth layout, sign-off |
| Utilisation | 52%, square core | 50.82% routed, core 2,332.32 x 2,332.26 um, die 3,059 um (9.357 mm2, goal at most 9.36 mm2) | Fifth layout, sign-off |
| Clear corner | 300 um at the northeast, no cells, wires or grid | met | `make flow-check-global` |
| Signal layers | Metal1 to Metal5 | met, no signal or clock wire above Metal5, the 44 port pins on their bond pads | `make check-layers` on the final database |
| Static IR drop | 2% at 1.25 x peak power (locked 1.6% at the workload power) | 0.759% VDD, 0.684% VSS at 211.5 mW | Fifth layout, sign-off |
| Current density | 70% of the technology LEF's DC limit | 55.8% worst (VSS TopVia1), none over 70% | `make check-current-density` on the run |
| Clock budgets | clk skew 0.35 ns, insertion 3.6 ns, SRAM lead 0.7 +/- 0.2 ns, dclk_div mean inside the clk window (specification section 11.7) | clk skew 0.225 ns, insertion 2.881 to 3.106 ns (mean 3.009); SRAM lead 0.649 ns; pclk skew 0.227, dclk_div 0.131 ns, dclk_div mean 0.018 ns after clk's | `make check-clocks` on the run's extraction |
| Clock pin slew | 150 ps at typical | 133 ps worst, none over | Fifth layout, sign-off |
| Port skew | port registers within 3% of the period of their clock's mean arrival (1.5 ns in shift mode) | 1.160 ns in shift mode at slow, on the divider's register (0.742 typical, 0.514 fast) | Fifth layout, sign-off |
| Slew and capacitance | Liberty's limits | no pin over at any corner | Fifth layout, sign-off |
| Antenna | no violation | none | Fifth layout, sign-off |
| LVS | no error | 26 of 26 items pass | Fifth layout, sign-off |
| DRC with seal ring and fill | no marker | every rule clean, density included; extra rules left out, as at a release | Fifth layout, sign-off |
| Scan shift, BIST, four-state | pass | pass: scan shift through all 16 chains of the final netlist, BIST on the synthesised and final netlists and on the final netlist with slow and fast delays, four-state on the RTL and the synthesised netlist | `make checks` in `make signoff` |
| Equivalence, RTL comparison, crossings | pass | pass | Fifth layout, sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 19 of 20 with the observed bench; 93.3% and 90% with the main bench alone, as at a release | Fifth layout, sign-off |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | Fifth layout, sign-off |

The supply maps below are drawn by `make signoff` from the fifth layout's sign-off run
(build/signoff/flow11) at 1.25 x its 211.5 mW workload power. The IR drop map shows the static
drop of each rail on a scale up to the specification's 24 mV, with the worst node of VDD
(11.37 mV) and VSS (10.26 mV) marked over the SRAMs, core ring and clear corner.

<img src="runs/ir_drop.png" width="700" alt="Static IR drop of VDD and VSS at 1.25 x the peak workload power">

The current density map shows every supply wire and via as a share of the technology LEF's DC
limit, the top metals apart from Metal1 to Metal5, with each rail's worst element marked (VSS
TopVia1 at 55.77%, VDD Metal1 at 44.02%) against the 70% limit.

<img src="runs/current_density.png" width="700" alt="Supply current density as a share of the DC limit, top metals and lower metals">

## Revision 2

Revision 2 adds the register CONF_MIN at 0x08 (RW, 0x0000 after rst_n, kept through
SOFT_RESET): a disparity word keeps its valid bit only if its confidence word is at least
CONF_MIN, decided as the pair enters the depth output FIFO, and ID reads 0xB522 (interface,
section 5.8). Ports, pads and pin timing are unchanged, and CONF_MIN = 0 gives release 1.1's
words. It is made as an ECO on release 1.1's final database: `eco/rtl.patch`, `eco/model.patch`
and `eco/tb.patch` are applied to a copy in build/r2/src (`make r2-sources`), the copy is
synthesised with release 1.1's settings (`make r2-synth`, 739 cells more than release 1.1's
synthesis), and the scripted stage `make r2-final` adds 133 cells of logic and registers, 9
fanout buffers and the repair's buffers to the database without moving a release cell. It repairs
once on the placement estimate before routing, then in rounds on the flow's own extraction that
route only when they change a net. Its sign-off configuration is `signoff/baghlan_r2.toml`, with
the same locked limits, a `[frozen]` table against release 1.1's database and its own goals. The
figures below come from the stage's make target (`make r2-signoff`: ECO, GDS, sign-off and
project checks) at commit 08c3e76 on the fifth layout's build (build/flow11), in build/r2n/flow
(sign-off in build/signoff/r2n), record Revision 2 ECO in runs/. The run from an empty build
folder at commit 809e7f8 (build/r2/flow, sign-off in build/signoff/r2) gave every figure of the
table again.

| Figure | Release 1.1 | Revision 2 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed (frozen, equiv, rtl and record among them) |
| Cells added, moved, removed, resized | - | 165, 0, 0, 0 |
| Setup, slow (func, shift) | +0.003, +18.48 ns | +0.003, +18.47 ns |
| Hold, slow, typical, fast | +0.137, +0.085, +0.050 ns | +0.137, +0.085, +0.048 ns |
| Utilisation | 50.82% | 50.87% |
| Power at the workload (typical, estimate) | 211.54 mW | 211.66 mW |
| Static IR drop VDD | 0.759% | 0.759% |
| Project checks | pass | pass (pad list equal to release 1.1's, current density 55.84%) |
| Scan chains | 16, 535 or 534 flops | chain 1 554 flops, the rest unchanged |

## What is closed and what is open

Closed: the specification, interface, review, pad list and integration documents; the reference
model and the bench's cases; the full RTL at LANES = 2 (LANES = 4 remains legal), frozen at
commit 8c9ce41; the self-checking bench with its observed bench and the answers to the surviving
mutant; one SDC per mode; the flow from synthesis through floorplan, pad ring, SRAM columns,
clear corner, power grid, scan, clock trees with gate copies, hold repair, routing, four ECO
rounds on the flow's own extraction with a clock branch balance step, fill, seal ring and GDS;
the whole sign-off of the fifth layout (SIGNOFF PASS, signoff/pending empty); current density
and IR drop; hand-off views at three corners with read-back; the project's own checks
(floorplan, four-state, BIST on the netlist with and without delays, scan shift, current
density, clocks, signal layers, slack correlation, pad list), each with its failing bad input;
CI. Revision 2: the RTL, model and bench patches, the interface and specification text, the
design review rows R18 to R28, the ECO stage on the fifth layout's final database, run by its
make target with its whole sign-off (SIGNOFF PASS, 31 passed, signoff/pending empty) and the
project's checks on the ECO's final database (all pass), its hand-off views with read-back
(build/r2/views), and its release bars (`signoff run --release`, SIGNOFF PASS, 31 passed); one
`make signoff` from an empty build folder that rebuilds both releases and exits 0 (commit 809e7f8),
and `make views` after it, which wrote and read back both releases' views.

Open: nothing is pending for release 1.1 or for revision 2 (signoff/pending is empty for both
configurations). One `make signoff FLOW_THREADS=7 SIGNOFF_THREADS=12` from an empty build folder
in a fresh clone of commit 809e7f8, on an otherwise idle machine, ran in 2 h 24 min and exited
0: it installed matplotlib (`make python-packages`), rebuilt release 1.1's final database byte for
byte (sha256 6cd0d6ef...), ended SIGNOFF PASS baghlan (30 passed) and SIGNOFF PASS baghlan_r2 (31
passed, setup +0.003 ns in func at the slow corner, hold +0.137, +0.085 and +0.048 ns), and the
project's checks on both final databases passed (20 PASS lines), and release 1.1's supply maps
were drawn.
The same run at commit 08c3e76 had exited 2 on the supply maps alone, for want of matplotlib.
`make views` then wrote both releases' views and read them back (exit 0, 332 s).

Weaknesses found and listed: the setup margin of the fifth layout is 3 ps at the slow corner in
func and bist mode, on u_match_control.step_select[3] to u_right_leave.selected[14], whose single
register drives the right windows' select logic through a buffer tree (the ECO rounds repair to
a 0.05 ns margin on an estimate of the nets that they touch, and the last round's routing took
it back); the clk tree carries 50 balance cells and
the clock tree stage's delay cells in front of its branch roots, so the clk mean is 3.01 ns and
clock power 24.7 mW; the dclk_div tree was judged on the clock report only, which holds its
registers' mean, not each register, to the clk window; in the kit's antenna deck read with a
diffusion protecting only the layers that join it (run once on the fifth layout's GDS, record
Fifth layout), two nets into the SRAM u_line0 stand at a ratio of 203.7 and 203.4 against 200,
since the router's antenna check leaves the macro's own pin metal out (sign-off's antenna check
passes); the same reading of revision 2's sealed GDS from the run at commit 809e7f8 shows these
two nets and no other (record Revision 2 ECO). For revision 2: no valid pair ever waits in the depth FIFO in any bench run, so a
waiting pair that keeps its valid bit is shown only on 0x0000 border and fill pairs; the live
writes count the write's clk edge as a zero-delay simulation does, one edge from where the chip
may take it (*Chip testbench*, section 6.5); the ECO stage still routes the whole design three
times (1 h 40 min at commit 08c3e76), because the hold repair in shift mode at the fast corner on the placement
estimate misses what the extraction then finds (11 buffers in round 1), and each routing of a
release net that the new loads lengthen can take another of them over its capacitance limit
(pair_confidence[14], then [12]) (record Revision 2 ECO); in the run from an empty build folder
at commit 809e7f8 the stage took 35 min beside release 1.1's sign-off. The fourth layout's records (runs/) keep
the misses that these fixes answer. Runs and their records are in [runs/](runs/README.rst).

## Release

Release 1.1 is the fifth layout, from the RTL of commit 8c9ce41 and the flow of commit 3888a5b,
released at commit f5827fc. It replaces release 1.0, the fourth layout, which was not signed
off. Its whole sign-off passed (SIGNOFF PASS, nothing pending) and its project checks pass. The
release bars (`signoff run --release`, build/signoff/flow11_release, -j 8) ended SIGNOFF PASS
with 30 checks passed, the record check among them (every figure within runs/signoff.csv), and
mutants at 93.3% and 90% with the design's own bench alone. The hand-off views of this layout
were written and read back at commit 3888a5b (build/views11), and the pad list, layout picture
and supply maps were regenerated from it. One `make signoff` from a fresh clone of commit
f5827fc, with an empty build folder, rebuilt it and passed (SIGNOFF PASS, project checks
all passing, exit 0, 5 h 16 min). Later commits change the project checks and the records only, not the RTL,
constraints or flow: the floorplan check now leaves fill out of its utilisation and runs on the
final database in `make checks` (50.8%, pass, on the fifth layout's final database).

Release 1.2 is revision 2 (section Revision 2), built by the ECO stage of commit 08c3e76 on
release 1.1's final database, and released at commit 809e7f8, whose changes after 08c3e76 are the
install step of the Python packages and the records. Its whole sign-off passed (SIGNOFF PASS, 31
checks, nothing pending) and its project checks pass, on the fifth layout's own build and again
in one `make signoff` from a fresh clone of commit 809e7f8 with an empty build folder, which
rebuilt release 1.1 byte for byte first and exited 0 (2 h 24 min). Its release bars (`signoff run --release`,
build/signoff/r2n_release, -j 10) ended SIGNOFF PASS with 31 checks passed, the record check
among them (21 of 21), and mutants at 93.3% and 90% with the design's own bench alone; the same
bars on the database of the run from an empty build folder (build/signoff/r2_release, -j 10)
ended SIGNOFF PASS with 31 checks passed again, record 21 of 21 and mutants at 93.3% and 90%.
Release 1.1 stays buildable as it is, and its final database and sign-off are unchanged by the
revision.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. `make signoff`
also needs matplotlib to draw the supply maps; its first step, `make python-packages`, installs
NumPy and matplotlib from PyPI where python3 cannot import them, and `.ci/run` calls the same
step. Only a run that ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the model and the committed
cases (and their bad case), runs the bench, coverage and the mutants through `signoff`, takes
the chip through global placement with its constraint, macro and supply audit, runs `signoff run
--early` on the placed database, runs the floorplan check on it and on its bad input, and the
signal layer check on the detailed placement. `make signoff` rebuilds the chip to GDS, runs the
whole sign-off, the project's checks and the stricter antenna reading on its results, and
compares the pad list with the committed one; it takes hours and runs outside CI. Stages are
redone when the content of a committed input changes, not its date, so a build folder kept from
an earlier checkout stays valid.

| Command | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | mutant check of `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place` | synthesis to the placed database in build/flow, spare cells included |
| `make flow-timing` | slow-corner path report of the placed database, with the registers that drive the most loads |
| `make flow-gds` | scan, clock trees, SRAM input diodes, routing, ECO rounds on the flow's own extraction, fill, seal ring and GDS in build/flow |
| `make flow-eco` | the ECO stage alone, from the routed database |
| `make flow-calibrate` | fits the wire RC of flow/wire_rc.tcl to the routed database's extraction |
| `make signoff` | builds the chip to GDS, then runs its whole sign-off, project checks, supply maps, stricter antenna reading and pad list check (with `SIGNOFF_FLAGS=--record` it also rewrites runs/signoff.csv) |
| `make speed-grade` | times the final database in func mode at `SPEED_PERIOD` (8.0 ns by default) on sign-off's slow extraction, and lists the endpoints below `SPEED_MARGIN` by unit |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make check-antenna-strict` | the kit's antenna deck in the stricter reading on the final GDS; `make check-antenna-strict-bad ANTENNA_BAD_GDS=...` shows it failing on release 1.1's GDS |
| `make views` | hand-off views in build/views: GDS, LEF, netlists with and without supply pins, SPEF and timing models at the slow, typical and fast corners, the SDC of each mode, each read back by a second tool |
| `make pad-list` | regenerates doc/pad_list.rst from the final database; `make pad-list-check` compares the final database's pads with it, and `make pad-list-bad` shows the generator failing |
| `make flow-picture` | draws runs/placed.png |
| `make flow-layout-picture` | draws runs/layout.png from the sealed GDS |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `baghlan_chip` |
| tb/ | the top-level bench and its run table |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases and the project checks' bad inputs |
| constraints/ | SDC for the func, shift and bist modes |
| flow/ | synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes, pad list |
| runs/ | run records, the runs table and the layout picture |
