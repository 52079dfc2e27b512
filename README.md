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
[doc/integration.rst](doc/integration.rst). Release 1.1 is the fifth layout, and release 1.2
added a confidence threshold register (CONF_MIN) to it as an ECO. The head builds release 1.3,
the sixth layout, with CONF_MIN in the RTL, spare cells and SRAM input diodes; it is not signed
off yet (section Release 1.3 below).

## Targets

The table below gives each target of the specification against the measured result and the
run that measured it, for release 1.1, the last signed-off base-layer layout. Release 1.2 kept
every figure within its record check (section Releases), and release 1.3's figures so far are
in its own section. The layout figures come from the fifth layout (record Fifth layout in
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

## Release 1.3, the sixth layout

Release 1.3 is a full re-spin on release 1.1's floorplan, pad ring, pinout, SRAM columns, clear
corner and power grid. Revision 2 (the register CONF_MIN at 0x08, ID 0xB522) is part of the RTL,
the right windows' step select is held in 16 copies with their own enables so that no register
drives the whole matcher, 40 groups of spare cells (360 gates and flops, 80 tie cells) stand
ready for a metal-only ECO, and every SRAM input that a cell drives has an antenna diode for the
kit's antenna deck read with a diffusion protecting only the layers that join it, which
`make signoff` now runs on the final GDS and fails on any marker. The record is *Sixth layout*
in runs/.

<img src="runs/sixth_layout.png" width="420" alt="Sixth layout, second build: sealed GDS without fill">

Release 1.3 is **not signed off**. Two builds from an empty build folder were made. The first
(commit 03cacaf) placed the SRAM input diodes beside the pins, among the SRAM read registers, and
its ECO rounds diverged (the flow's extraction at -0.538, -0.418, -0.838 and -0.968 ns), so it was
stopped. The second (commit 74c6528, `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=11
SIGNOFF_FLAGS=--record` in a fresh clone) places them five rows out. It reached its final
database and GDS in 1 h 43 min, and `make signoff` exited 2 after 2 h 20 min. Its sign-off
ended SIGNOFF FAIL with 27 checks passed (equivalence, the RTL comparison, structure,
crossings, placement, grid, antenna, routing, DRC, LVS, electrical, clocks, power, IR,
gate-level simulation, bench, coverage, mutants and the rest) and two failed: slack, which
misses setup by 0.065 ns on 2 of 19,194 endpoints in func and bist mode at the slow corner (the
accumulator read into the lanes, with the capture clock 0.40 ns before the launch clock), and
goals, on the die area (9.3758 mm2 against at most 9.36), because the floorplan sized the core
from the merged netlist's cells and grew it by one row. The floorplan now keeps release 1.1's
outline, which no build has used yet. Of the project checks, four-state, BIST on the netlist
with and without delays, scan shift through all 16 chains, signal layers, floorplan and slack
correlation passed; current density (77.5% against 70%), the clock report (clk skew 0.369 ns
against 0.35) and the pad list comparison (the die grew) failed. Its stricter antenna reading
could not save its report (a relative path, now fixed); run again on its GDS it found one net
into the SRAM u_line2 at 209.11 against 200, whose diode an ECO slew buffer had cut off from the
pin. The open items stand in
signoff/pending with their figures and causes.

| Figure | Fifth layout (release 1.1) | Sixth layout (release 1.3) |
|---|---|---|
| Setup, slow, func, at sign-off | +0.003 ns | -0.065 ns, 2 endpoints (second build) |
| Setup on the flow's extraction, ECO rounds 1 to 4 | -0.182, +0.012, +0.009, +0.009 ns | second build -0.116, -0.244, -0.214, -1.432 ns; first build down to -0.968 ns |
| Endpoints within 0.3 ns at sign-off | right windows 3, lanes 4, pixel input 1 | lanes 8, line memory 7 |
| At an 8.0 ns clk period (`make speed-grade`) | 17 failing, WNS -0.507 ns | 45 failing, WNS -0.575 ns |
| clk skew | 0.225 ns | 0.380 and 0.369 ns on the second build's third and fourth extractions (budget 0.35) |
| Global route estimate | -0.060 ns | -0.273 ns (diodes five rows out), -0.492 (diodes beside the pins), -0.161 (no diodes) |
| Flops, scan chains | 8,546, 16 chains of 534 or 535 | 8,718 with 128 select copies and 40 spare flops, 16 chains of 544 or 545 |
| Spare cells, SRAM input diodes | none | 40 groups (360 cells and 80 tie cells), 1,788 diodes |
| Bench, coverage, mutants | 10 runs, 99.7% and 98.5%, 30 of 30 and 19 of 20 | 12 runs, 99.7% and 98.5%, 30 of 30 and 19 of 20 (commit 7a0dca6) |

The worst paths moved from the step select to the accumulator read into the lanes and to the
line memory's address select, and both are made worse by the clk skew: the capture registers of
the failing paths are clocked 0.38 ns before their launch registers. These causes, with the
ECO rounds' repair on nets without wire (weaknesses below), are the work of the next build
(record *Sixth layout*).

## What is closed and what is open

Closed: the specification, interface, review, pad list and integration documents; the reference
model and the bench's cases, revision 2's threshold case among them; the full RTL at LANES = 2
(LANES = 4 remains legal) with revision 2 in it; the self-checking bench, twelve runs with its
observed bench (coverage 99.7% of lines and 98.5% of branches, mutants 30 of 30 and 19 of 20,
one survivor that changes no output); one SDC per mode; the spare cell and SRAM input diode
steps of the flow, through global placement and global routing; the project's own checks
(floorplan, four-state, BIST on the netlist with and without delays, scan shift, current
density, clocks, signal layers, slack correlation, pad list, stricter antenna reading), each
seen to fail on its bad input; CI. Releases 1.1 and 1.2 are closed (section Releases), with the
flow from synthesis to GDS and the whole sign-off of the fifth layout.

Open: release 1.3 is not signed off, and signoff/pending lists its setup miss (`baghlan:slack`),
its die area (`baghlan:goals:die_area_um2`), the clk skew of the clock report (`clock_report`),
the current density (`current_density`), the pad list (`pad_list`) and the stricter antenna
reading (`antenna_strict`) with their figures and causes. Two of three attempts have been made.
Not yet run on a sixth layout database: the hand-off views and the release bars. CI (`make ci`) on
clean clones of commits 7a0dca6, 9d7d159 and ac3f253 with an empty HOME passed here in 8 min 35
s, 9 min 6 s and 7 min 54 s.

Weaknesses found and listed:

- Release 1.1's setup margin is 3 ps at the slow corner in func and bist mode, on
  step_select[3] to u_right_leave.selected[14], whose single register drove the right windows'
  select logic; release 1.3 replaces it by 16 copies.
- The ECO rounds judge every net that their repair makes or changes on wire load models, with no
  wire (`[WARNING EST-0027]` in every repair session), so a buffer on a long net looks fast until
  it is routed. Reading the extraction over a placement estimate stops the repair
  (`[ERROR EST-0104] inconsistent parasitics state`). In the first build of the sixth layout the
  rounds diverged to -0.968 ns on three line memory address registers (record *Sixth layout*).
- The line memory's read schedule starts at match_control's issue_delay[2], because synthesis
  merges the line memory's own delay of slot_issue into it, and its select logic reaches the line
  SRAMs' address registers through long nets. The first build's clk registers spread over
  0.396 ns on its last extractions, over the 0.35 ns budget of the clock report.
- Release 1.1's GDS has two nets into the SRAM u_line0 at an antenna ratio of 203.7 and 203.4
  against 200 in the stricter reading (record *Fifth layout*, and `make check-antenna-strict-bad`
  on it); sign-off's antenna check passes. Release 1.3 adds a diode beside every driven SRAM
  input for this.
- Each spare group's tie cells drive exactly the fanout limit of 8, and a spare flop's Q feeds
  the next scan input (*Baghlan-STM integration notes*, section 7.1).
- The clk tree carries balance cells in front of its branch roots (clk mean about 3.0 to 3.2 ns),
  and the dclk_div tree is judged by the clock report on its registers' mean only.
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
folder, by `make signoff FLOW_THREADS=7 SIGNOFF_THREADS=12` (the flow's routes follow the
thread count, so a rebuild that is to equal the release byte for byte keeps it).

| Release | Commit | Layout | Rebuild shown by |
|---|---|---|---|
| 1.1 | f5827fc | Fifth layout | a fresh clone of f5827fc: SIGNOFF PASS, project checks pass, 5 h 16 min (record *Fifth layout*); a fresh clone of 809e7f8 rebuilt its final database byte for byte (sha256 6cd0d6ef...) |
| 1.2 | 809e7f8 | Revision 2, an ECO on release 1.1's final database | a fresh clone of 809e7f8: SIGNOFF PASS for both configurations, project checks pass, exit 0, 2 h 24 min (record *Revision 2 ECO*) |
| 1.3 | not released | Sixth layout | not signed off (section Release 1.3) |

Release 1.1's release bars (`signoff run --release`) ended SIGNOFF PASS with 30 checks passed,
and release 1.2's with 31, each with the record check and mutants at 93.3% and 90% with the
design's own bench alone. Release 1.2's ECO stage (`make r2-final`), its patches in eco/, its
sign-off configuration signoff/baghlan_r2.toml and its rows of runs/signoff.csv stand at commit
809e7f8 and were retired from the head with release 1.3, whose RTL holds revision 2; the record
*Revision 2 ECO* stays in runs/. The head's `make signoff` builds release 1.3 only.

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
