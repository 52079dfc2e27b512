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

<img src="runs/sixth_layout.png" width="420" alt="Sixth layout, release 1.3: pad ring, two SRAM columns, logic in the spine, clear corner at the northeast">

The pad list is [doc/pad_list.rst](doc/pad_list.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Release 1.1 is the fifth layout, and release 1.2
added a confidence threshold register (CONF_MIN) to it as an ECO. Release 1.3 is the sixth
layout, with CONF_MIN in the RTL, spare cells and SRAM input diodes, built at commit 2ca6109; it
ended SIGNOFF PASS with nothing pending (section Release 1.3 below) and is the product.
Release 1.4, a 125 MHz speed grade signed off with the 117.5 MHz grade on one seventh layout,
is not signed off: its first build closes setup at 8.0 ns but misses hold on one scan link,
two SRAM input slews, the utilisation and two clock budgets, and the bench's conf_live run
stops at its own limit at 8.0 ns (section Release 1.4 below).

## Targets

The table below gives each target of the specification against the measured result and the
run that measured it, for release 1.3, the product, which is the sixth layout (record Sixth
layout in runs/, section Fourth build); the seventh layout's figures at both grades are in
section Release 1.4. Release 1.3 was built at commit 2ca6109 in one uninterrupted `make signoff
FLOW_THREADS=8 SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record` from an empty build folder in a fresh
clone. Its whole sign-off ended **SIGNOFF PASS** with signoff/pending empty, and the project's
checks ran in the same target: four-state, BIST (synthesised, final, final with slow and fast
delays), scan shift, current density, clocks, signal layers, floorplan, slack correlation, the
pad list and the stricter antenna reading all pass, and the target ended with exit status 0 in
2 h 35 min. Release 1.1's figures are in the record *Fifth layout*.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the reference model | 12 of 12 bench runs pass on the RTL, every depth word checked; gate simulation of the synthesised and final netlists passes (24 of 24) | Sixth layout, sign-off |
| Throughput | cycles per pixel x LANES at most 32.08 | 15.993 x 2 = 31.99 | bench run workload |
| Size | about 30,000 placed cells (an estimate) | 47,956 cells at synthesis, 39,278 logic cells, 8,678 flops, 54,106 placed; LANES = 2 | Sixth layout, sign-off |
| Setup, 8.51 ns at slow, 1.08 V, 125 C with OCV | met in every mode | +0.219 ns (func and bist), +18.59 ns (shift) | Sixth layout, sign-off |
| Hold, 50 ps uncertainty | met at every corner | +0.141 ns slow, +0.078 typical, +0.050 fast | Sixth layout, sign-off |
| Utilisation | 52%, square core | 51.41% routed, core 2,332.32 x 2,332.26 um, die 3,059 um (9.3575 mm2, goal at most 9.36 mm2) | Sixth layout, sign-off |
| Clear corner | 300 um at the northeast, no cells, wires or grid | met | `make check-floorplan` in `make signoff` |
| Signal layers | Metal1 to Metal5 | met, no signal or clock wire above Metal5, the 44 port pins on their bond pads | `make check-layers` on the final database |
| Static IR drop | 2% at 1.25 x peak power (locked 1.6% at the workload power) | 0.7475% (8.97 mV) at 212.27 mW | Sixth layout, sign-off |
| Current density | 70% of the technology LEF's DC limit | 42.90% worst (VDD Metal1), none over 70% | `make check-current-density` on the run |
| Clock budgets | clk skew 0.35 ns, insertion 3.6 ns, SRAM lead 0.7 +/- 0.2 ns, dclk_div mean inside the clk window (specification section 11.7) | clk skew 0.195 ns, insertion 2.746 to 2.941 ns (mean 2.840); SRAM lead 0.626 ns; pclk skew 0.156, dclk_div 0.057 ns, dclk_div mean 2.935 ns in the window 2.746 to 2.941 ns | `make check-clocks` on the run's extraction |
| Clock pin slew | 150 ps at typical | 84.9 ps worst, none over | Sixth layout, sign-off |
| Port skew | port registers within 3% of the period of their clock's mean arrival (1.5 ns in shift mode) | 1.254 ns in shift mode at slow | Sixth layout, sign-off |
| Slew and capacitance | Liberty's limits | no pin over at any corner | Sixth layout, sign-off |
| Antenna | no violation | none; the stricter reading of the kit's deck finds no marker | Sixth layout, sign-off and `make check-antenna-strict` |
| LVS | no error | 26 of 26 items pass | Sixth layout, sign-off |
| DRC with seal ring and fill | no marker | every rule clean, density included; extra rules left out, as at a release | Sixth layout, sign-off |
| Scan shift, BIST, four-state | pass | pass: scan shift through all 16 chains of the final netlist (8,718 flops), BIST on the synthesised and final netlists and on the final netlist with slow and fast delays, four-state on the RTL and the synthesised netlist | `make checks` in `make signoff` |
| Equivalence, RTL comparison, crossings | pass | pass | Sixth layout, sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 19 of 20 with the observed bench | Sixth layout, sign-off |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | Sixth layout, sign-off |
| Pad list | release 1.1's pinout | equal to the committed pad list | `make pad-list-check` in `make signoff` |

The supply maps below are drawn by `make signoff` from the sixth layout's sign-off run at 1.25 x
its 212.27 mW workload power. The IR drop map shows the static drop of each rail on a scale up to
the specification's 24 mV, with the worst node of VDD (11.21 mV) and VSS (10.13 mV) marked over
the SRAMs, core ring and clear corner.

<img src="runs/ir_drop.png" width="700" alt="Static IR drop of VDD and VSS at 1.25 x the peak workload power">

The current density map shows every supply wire and via as a share of the technology LEF's DC
limit, the top metals apart from Metal1 to Metal5, with each rail's worst element marked (VDD
Metal1 at 42.90%, VSS Metal1 at 23.97%) against the 70% limit.

<img src="runs/current_density.png" width="700" alt="Supply current density as a share of the DC limit, top metals and lower metals">

## Release 1.4, the seventh layout (not signed off)

Release 1.4 builds the chip once for a clk of 8.0 ns and signs it off at two grades:
signoff/baghlan.toml at 117.5 MHz (clk 8.51 ns) and signoff/baghlan_125.toml at 125 MHz (clk
8.0 ns, depth bus clocks 16.0 ns), which include the locked signoff/baghlan.limits.toml and
signoff/baghlan_125.limits.toml. Both read the same SDC files, which take the clk period and
the crossing bound from the mode's PERIOD and CROSSING_BOUND. The record is *Seventh layout* in
runs/. Against the sixth layout's 12 failing endpoints at 8.0 ns, the changes are:

- the BIST compare is registered per 16-bit slice ahead of the sticky fail bit;
- the lane's three-row sum is a prefix adder, and the accumulator banks are ORed by SRAM column;
- the line memory keeps its own issue register (synthesis had merged it into match_control's);
- the normalizer's square is a symmetric squarer in carry-save form;
- the divider register is clocked through its own clock multiplexer, from an early tap of clk in
  mission mode and from the tree in test mode;
- the flow repairs against a 0.9 ns data slew without sg13g2_buf_1, and the ECO repairs
  estimate the nets that they make on Steiner trees.

The first build (started at commit 7a0392d, its ECO stage and sign-offs redone in the same clone
at 2013ee1 and 299f75b after two ECO stops and a skipped sign-off, record section *Build*) gives
the figures below. It is not signed off at either grade.

| Figure | Sixth layout (release 1.3) | Seventh layout, 117.5 MHz | Seventh layout, 125 MHz |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical | SIGNOFF FAIL: slack, electrical, gatesim; mutants error; bench and coverage open |
| Setup, func and bist, slow | +0.219 ns | +0.298 ns | +0.298 ns (worst clk endpoint +0.424 ns) |
| Setup at an 8.0 ns clk | -0.291 ns, 12 endpoints | - | +0.298 ns |
| Hold, slow, typical, fast | +0.141, +0.078, +0.050 ns | +0.053, -0.006, -0.039 ns (one shift-mode scan link) | the same |
| Slew | no pin over | u_line0 and u_line1 A_DIN[28] at 0.3857 and 0.3849 ns against 0.38 ns, fast corner | the same |
| Workload power, static drop | 212.27 mW, 0.7475% | 212.45 mW, 0.7374% | 225.86 mW, 0.7839% |
| Current density, worst element | 42.90% | 36.01% | 38.19% |
| Utilisation | 51.41% | 52.17% (limit 52%) | 52.17% |
| clk skew, SRAM lead, pclk skew | 0.195, 0.626, 0.156 ns | 0.241, 0.593, 0.374 ns (limit 0.35) | the same |
| dclk_div mean against the clk window | 6 ps inside | 1 ps after the latest clk register | the same |
| Port skew, clock pin slew | 1.254 ns, 84.9 ps | 1.133 ns, 69.4 ps | the same |
| Cells: synthesis, placed, scan flops | 47,956, 54,106, 8,718 | 47,590, 54,443, 8,805 | the same |

DRC, LVS, equivalence, the RTL comparison, crossings, clocks, IR, routing and power pass at
both grades, and so do the four-state check, the BIST on the netlists at both clk periods, the
scan shift through all 16 chains, the signal layers, the slack correlation, current density,
the pad list and the stricter antenna reading. The hand-off views and the release bars were not
run on this build. The supply maps at 1.25 x the 125 MHz workload are
runs/seventh_ir_drop.png and runs/seventh_current_density.png, and the layout picture
runs/seventh_layout.png. Every open item stands in signoff/pending with its cause.

## Release 1.3, the sixth layout

Release 1.3 is a full re-spin on release 1.1's floorplan, pad ring, pinout, SRAM columns, clear
corner and power grid. Revision 2 (the register CONF_MIN at 0x08, ID 0xB522) is part of the RTL,
the right windows' step select is held in 16 copies with their own enables so that no register
drives the whole matcher, 40 groups of spare cells (360 gates and flops, 80 tie cells) stand
ready for a metal-only ECO, and every SRAM input that a cell drives has an antenna diode of its
own for the kit's antenna deck read with a diffusion protecting only the layers that join it,
which `make signoff` runs on the final GDS and fails on any marker. The record is *Sixth layout*
in runs/.

Three attempts were made. The first build (commit 03cacaf) placed the SRAM input diodes among
the SRAM read registers, and its ECO rounds diverged, so it was stopped. The second (74c6528)
ended SIGNOFF FAIL on 0.065 ns of setup and on a die grown by one row. The third attempt took
each cause that the second build's reports gave, tried each on that build's databases, and ran
two full builds:

- the ECO rounds add no buffer below sg13g2_buf_4 and no delay cell in their setup step, because
  they size new buffers without wire (a string of three sg13g2_buf_1 had read -1.432 ns);
- each ECO repair step gives an SRAM input pin that a repair split off its own diode;
- a clock gate copy's registers are not grouped across an SRAM (one lane gate copy's branch had
  set every branch's delay target 0.26 ns late), and the dclk_div registers' tree loses the tree
  builder's single-load root buffer;
- the balance step keeps the dclk_div registers inside the clk window where it can;
- a last ECO round repairs hold alone on a fresh extraction (the third build, commit f4da536,
  missed hold by 0.062 ns at one SRAM BIST address input that a stale extraction hid);
- the floorplan keeps release 1.1's 617 rows;
- the current density check matches a via array at its straps' crossing and a cell's own pin
  metal, whose misses on the second build were elements judged at one cut or minimum width.

The fourth build (commit 2ca6109) reached its GDS in 1 h 50 min and ended SIGNOFF PASS with
signoff/pending empty, 29 checks passed, and every project check passing; `make signoff` exited
0 after 2 h 35 min. The hand-off views (`make views`) were written from it and read back.

| Figure | Fifth layout (release 1.1) | Sixth layout (release 1.3) |
|---|---|---|
| Setup, slow, func, at sign-off | +0.003 ns | +0.219 ns |
| Hold at sign-off, slow and fast | +0.137 and +0.050 ns | +0.141 and +0.050 ns |
| Endpoints within 0.3 ns at sign-off | right windows 3, lanes 4, pixel input 1 | BIST compare 1, lanes 1 |
| At an 8.0 ns clk period (`make speed-grade`) | 17 failing, WNS -0.507 ns | 12 failing, WNS -0.291 ns |
| clk skew, insertion mean | 0.225 ns, 3.009 ns | 0.195 ns, 2.840 ns |
| Current density, worst element | 55.8% | 42.9% |
| Stricter antenna reading | 20 markers on two u_line0 nets (ratio 203.73) | none |
| Workload power, static drop | 211.5 mW, 0.759% | 212.27 mW, 0.7475% |
| Flops, scan chains | 8,546, 16 chains of 534 or 535 | 8,678 (+40 spare flops: 8,718 in the chains), 16 chains of 544 or 545 |
| Spare cells, SRAM input diodes | none | 40 groups (360 cells and 80 tie cells), 1,989 diodes (1,788 before routing, 201 by the ECO rounds) |
| Bench, coverage, mutants | 10 runs, 99.7% and 98.5%, 30 of 30 and 19 of 20 | 12 runs, 99.7% and 98.5%, 30 of 30 and 19 of 20 |

The release bars (`signoff run signoff/baghlan.toml -D flow=build/flow -j 8 --release --out
build/signoff/release`, in the same clone after its `make signoff`) ended **SIGNOFF PASS** with
30 checks passed in 27 min, the record check among them (18 of 18 figures equal to the renewed
runs/signoff.csv) and mutants at 93.3% and 90% with the design's own bench alone.

## What is closed and what is open

Closed: the specification, interface, review, pad list and integration documents; the reference
model and the bench's cases, revision 2's threshold case among them; the full RTL at LANES = 2
(LANES = 4 remains legal) with revision 2 in it; the self-checking bench, twelve runs with its
observed bench (coverage 99.7% of lines and 98.5% of branches, mutants 30 of 30 and 19 of 20,
one survivor that changes no output); one SDC per mode; the flow from synthesis to GDS with
spare cells, SRAM input diodes and ECO rounds; the whole sign-off of the sixth layout (SIGNOFF
PASS, nothing pending); the project's own checks (floorplan, four-state, BIST on the netlist
with and without delays, scan shift, current density, clocks, signal layers, slack correlation,
pad list, stricter antenna reading), each seen to fail on its bad input, all passing on the
sixth layout; the hand-off views of the sixth layout; CI. Releases 1.1, 1.2 and 1.3 are closed
(section Releases).

Open: nothing for release 1.3. Release 1.4 is open (section Release 1.4 and signoff/pending):
the shift-mode hold miss of one scan link (-0.039 ns fast), two SRAM input slews at the fast
corner, utilisation 52.17% against 52%, the pclk skew (0.374 ns against 0.35 ns) and the
dclk_div registers 1 ps outside the clk window, and at 125 MHz the bench run conf_live, which
stops at its limit of 128 placed writes at 8.0 ns with no compare error, so that bench,
coverage, gate simulation and mutants cannot pass at that grade until the bench is renewed.
The 125 MHz grade is not signed off. CI (`make ci`) on a clean clone of commit 5152d85 with an
empty HOME passed here in 10 min 43 s (later commits change only documents); the release 1.3
figures above come from commit 2ca6109, the release 1.4 figures from the build of section
Release 1.4.

Weaknesses found and listed:

- Mutant 27 (clk stuck at 1 on input A1 of the divider's clock multiplexer) survives the bench,
  because only test mode uses that input and no bench run raises test_mode; a bench run that
  shifts a pattern through the divider in test mode would kill it. The mutants stand at 86.7%
  and 90% with the design's own bench alone (93.3% and 90% at release 1.3).
- The flow's 0.9 ns slew limit costs about 4% of cell area, which took the utilisation over 52%.
- The tree builder clones a clock driver whose registers lie far apart and builds no tree
  behind the copy, and a second run of it in one session stops (CTS-0065); the pclk and sck
  trees are split into regions to avoid it, which raised the pclk skew to 0.374 ns.
- The divider's balance step can only delay, so the dclk_div registers' place against the clk
  window rests on the tap's estimate at the clock tree stage (0.078 ns before the clk mean at
  placement, 0.107 ns after it on the sign-off extraction).
- The ECO repairs estimate the nets that they make on Steiner trees, about 0.3 ns optimistic on
  a trial against the routed extraction.

- A round's hold steps read the round's extraction for nets that its setup step changed, so the
  rounds end with a hold-only round on a fresh extraction; a setup change that such a round's
  hold buffer makes is judged only at sign-off.
- An SRAM's hold time rises steeply as its input slew falls (0.405 ns at 0.518 ns slew, 0.676 ns
  at 0.222 ns on the third build), so a change that shortens a net into an SRAM can turn its
  hold negative.
- Release 1.1's GDS has two nets into the SRAM u_line0 at an antenna ratio of 203.7 and 203.4
  against 200 in the stricter reading (record *Fifth layout*, and `make check-antenna-strict-bad`
  on it); sign-off's antenna check passes. Release 1.3 has a diode on every driven SRAM input.
- Each spare group's tie cells drive exactly the fanout limit of 8, and a spare flop's Q feeds
  the next scan input (*Baghlan-STM integration notes*, section 7.1). The hand-off SPEF shows the
  320 spare gates as cells without a load.
- The clk tree carries balance cells in front of its branch roots (clk mean about 2.8 ns).
- The bench's pin check that a pair able to carry the valid bit never waits in the depth output
  FIFO relies on the serializer starting a pair as soon as the FIFO holds one. LANES = 4 was run
  only on a scratch copy of the top outside the sign-off. No drawn mutant falls in the threshold
  logic, which is covered by the hand changes recorded in *Chip testbench*. The live CONF_MIN
  writes count the write's clk edge as a zero-delay simulation does.
- Mutant 106 (an issue-stage tag inverted) survives; it changes no output at any LANES setting
  (*Chip testbench*, section 5).

Runs and their records are in [runs/](runs/README.rst).

## Releases

Each release is rebuilt from a clone of its release commit, with build/ linked to an empty
folder, by the command in its row. The flow's routes follow the thread count, so a rebuild
that is to equal the release byte for byte keeps FLOW_THREADS.

| Release | Commit | Layout | Rebuild command | Rebuild shown by |
|---|---|---|---|---|
| 1.1 | f5827fc | Fifth layout | `make signoff FLOW_THREADS=7 SIGNOFF_THREADS=12` | a fresh clone of f5827fc: SIGNOFF PASS, project checks pass, 5 h 16 min (record *Fifth layout*); a fresh clone of 809e7f8 rebuilt its final database byte for byte (sha256 6cd0d6ef...) |
| 1.2 | 809e7f8 | Revision 2, an ECO on release 1.1's final database | `make signoff FLOW_THREADS=7 SIGNOFF_THREADS=12` | a fresh clone of 809e7f8: SIGNOFF PASS for both configurations, project checks pass, exit 0, 2 h 24 min (record *Revision 2 ECO*) |
| 1.3 | 2ca6109 | Sixth layout, revision 2 in the RTL, spare cells, SRAM input diodes | `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record` | one run of that command from a fresh clone of 2ca6109 with an empty build folder: SIGNOFF PASS, project checks pass, exit 0, 2 h 35 min (record *Sixth layout*, section *Fourth build*) |

Release 1.1's release bars (`signoff run --release`) ended SIGNOFF PASS with 30 checks passed,
release 1.2's with 31 and release 1.3's with 30, each with the record check and mutants at 93.3%
and 90% with the design's own bench alone. Release 1.2's ECO stage (`make r2-final`), its patches in eco/, its
sign-off configuration signoff/baghlan_r2.toml and its rows of runs/signoff.csv stand at commit
809e7f8 and were retired from the head with release 1.3, whose RTL holds revision 2; the record
*Revision 2 ECO* stays in runs/. The head's `make signoff` builds the seventh layout and signs it off at both grades; release 1.4 has no release commit yet.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. `make signoff`
also needs matplotlib to draw the supply maps; its first step, `make python-packages`, installs
NumPy and matplotlib from PyPI where python3 cannot import them, and `.ci/run` calls the same
step. Only a run that ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the model and the committed
cases (and their bad case), checks that design_125.json follows design.json, runs the lock,
design, bench and coverage checks of both speed grades and the mutants through `signoff`, takes
the chip through global placement with its constraint, macro and supply audit, runs `signoff run
--early` of both grades on the placed database, runs the floorplan check on it and on its bad
input, and the signal layer check on the detailed placement. `make signoff` rebuilds the chip to
GDS, runs the whole sign-off of both grades, the project's checks and the stricter antenna
reading on its results, and compares the pad list with the committed one; it takes hours and
runs outside CI. Stages are
redone when the content of a committed input changes, not its date, so a build folder kept from
an earlier checkout stays valid.

| Command | What it does |
|---|---|
| `make bench` | lock, design, bench and coverage checks of `signoff` for both grades (signoff/baghlan.toml at 8.51 ns, signoff/baghlan_125.toml at 8.0 ns) |
| `make design-files` | regenerates design_125.json from design.json (`make design-files-check` compares them) |
| `make mutants` | mutant check of `signoff` at the 117.5 MHz grade |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place` | synthesis to the placed database in build/flow, spare cells included |
| `make flow-timing` | slow-corner path report of the placed database, with the registers that drive the most loads |
| `make flow-gds` | scan, clock trees, SRAM input diodes, routing, ECO rounds on the flow's own extraction, fill, seal ring and GDS in build/flow |
| `make flow-eco` | the ECO stage alone, from the routed database |
| `make flow-calibrate` | fits the wire RC of flow/wire_rc.tcl to the routed database's extraction |
| `make signoff` | builds the chip to GDS, then runs the whole sign-off of each grade (build/signoff/full_125 and build/signoff/full) with the project checks that read its run, the checks on the databases, the supply maps at 125 MHz, the stricter antenna reading and the pad list check (with `SIGNOFF_FLAGS=--record` it also rewrites each grade's rows of runs/signoff.csv) |
| `make speed-grade` | times the final database in func mode at `SPEED_PERIOD` (8.0 ns by default) on the 125 MHz sign-off's slow extraction, and lists the endpoints below `SPEED_MARGIN` by unit |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make check-antenna-strict` | the kit's antenna deck in the stricter reading on the final GDS; `make check-antenna-strict-bad ANTENNA_BAD_GDS=...` shows it failing on release 1.1's GDS |
| `make views` | hand-off views in build/views: GDS, LEF, netlists with and without supply pins, SPEF and timing models at the slow, typical and fast corners, the SDC of each mode at each grade, each read back by a second tool |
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
| constraints/ | SDC for the func, shift and bist modes, with the grade's clk period and crossing bound (grade.sdc) |
| flow/ | synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes, pad list |
| runs/ | run records, the runs table and the layout picture |
