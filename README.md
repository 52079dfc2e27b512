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

<img src="runs/layout.png" width="420" alt="Fourth layout: pad ring, two SRAM columns, logic in the spine, clear corner at the northeast">

The pad list is [doc/pad_list.rst](doc/pad_list.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets

The table below gives each target of the specification against the measured result and the
run that measured it. The layout figures come from the fourth layout (record Fourth layout in
runs/), built from an empty build folder with the RTL of commit 8c9ce41, the RTL freeze, and
the flow of commit b23b3e1. The whole sign-off ran as one `make signoff` on that layout
(build/signoff/flow10) and ended **SIGNOFF OPEN**: every check passed but two, which stand in
signoff/pending at that run with their figure and cause, so the design is **not signed off**. The project's
checks ran in the same target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs pass on the RTL, every depth word checked; gate simulation of the synthesised and final netlists passes (20 of 20) | Fourth layout, sign-off |
| Throughput | cycles per pixel x LANES at most 32.08 | 15.993 x 2 = 31.99 | bench run workload |
| Size | about 30,000 placed cells (an estimate) | 46,854 cells at synthesis, 38,425 logic cells, 8,546 flops, 50,667 placed; LANES = 2 | Fourth layout, sign-off |
| Setup, 8.51 ns at slow, 1.08 V, 125 C with OCV | met in every mode | +0.104 ns (func and bist), +18.52 ns (shift) | Fourth layout, sign-off |
| Hold, 50 ps uncertainty | met at every corner | +0.184 ns slow, +0.077 typical, +0.032 fast | Fourth layout, sign-off |
| Utilisation | 52%, square core | 50.82% routed, core 2,332.32 x 2,332.26 um, die 3,059 um (9.357 mm2, goal at most 9.36 mm2) | Fourth layout, sign-off |
| Clear corner | 300 um at the northeast, no cells, wires or grid | met | `make flow-check-global` |
| Signal layers | Metal1 to Metal5 | met, no signal or clock wire above Metal5, the 44 port pins on their bond pads | `make check-layers` on the final database |
| Static IR drop | 2% at 1.25 x peak power (locked 1.6% at the workload power) | 0.758% VDD, 0.686% VSS at 211.6 mW | Fourth layout, sign-off |
| Current density | 70% of the technology LEF's DC limit | 55.8% worst (VSS TopVia1), none over 70% | `make check-current-density` on the run |
| Clock budgets | clk skew 0.35 ns, insertion 3.6 ns (specification section 11.7), SRAM lead 0.7 ns | clk skew 0.586 ns, insertion up to 3.212 ns (mean 2.820); pclk 0.185, dclk_div 0.307 ns; SRAM lead 0.700 ns | `make check-clocks` on the run's extraction |
| Clock pin slew | 150 ps at typical | 114 ps worst, none over | Fourth layout, sign-off |
| Port skew | port registers within 3% of the period of their clock's mean arrival (1.5 ns in shift mode) | 1.635 ns in shift mode at slow, on the divider's register alone (1.029 typical, 0.697 fast) | Fourth layout, sign-off |
| Slew and capacitance | Liberty's limits | 2 slew pins at slow (one weak driver of a long net and the ECO buffer at its load, 3.33 ns against 2.507); no capacitance pin over | Fourth layout, sign-off |
| Antenna | no violation | none | Fourth layout, sign-off |
| LVS | no error | 26 of 26 items pass | Fourth layout, sign-off |
| DRC with seal ring and fill | no marker | every rule clean, density included (898 Pad.fR markers of the kit's pads, not counted by sign-off); extra rules left out, as at a release | Fourth layout, sign-off |
| Scan shift, BIST, four-state | pass | pass: scan shift through all 16 chains of the final netlist, BIST on the synthesised and final netlists and on the final netlist with slow and fast delays, four-state on the RTL and the synthesised netlist | `make checks` in `make signoff` |
| Equivalence, RTL comparison, crossings | pass | pass | Fourth layout, sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 19 of 20 with the observed bench; 93.3% and 90% with the main bench alone, as at a release | Fourth layout, sign-off |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | Fourth layout, sign-off |

## What is closed and what is open

Closed: the specification, interface, review, pad list and integration documents; the reference
model and the bench's cases; the full RTL at LANES = 2 (LANES = 4 remains legal), frozen at
commit 8c9ce41; the self-checking bench with its observed bench and the answers to the surviving
mutant; one SDC per mode; the flow from synthesis through floorplan, pad ring, SRAM columns,
clear corner, power grid, scan, clock trees with gate copies, hold repair, routing, three ECO
rounds on the flow's own extraction, fill, seal ring and GDS; setup, hold, clock pin slew,
capacitance, antenna, DRC and LVS on the fourth layout; current density and IR drop; hand-off
views at three corners with read-back; the project's own checks (floorplan, four-state, BIST on
the netlist with and without delays, scan shift, current density, clocks, signal layers, slack
correlation, pad list), each with its failing bad input; CI.

Open on the fourth layout (its run ended SIGNOFF OPEN with these rows in signoff/pending):

* Port skew in shift mode (1.635 ns against 1.5 ns). The divider's register
  u_clock_divider.dclk_high is clocked from the clock trunk at 1.02 ns so that the dclk_div
  registers land on the clk mean, and in shift mode it is a scan register on a port path.
* Slew on one net (3.33 ns against 2.507 ns at slow). The ECO mended a slew miss at a load pin
  with a buffer beside that pin, which does not help when the weak driver of a long net is itself
  slow.
* The project's clock report: clk skew 0.586 ns against 0.35 ns on the final database. The
  clock tree stage balances its branch roots on the placement estimate, which is later than the
  extraction by 0.48 to 0.74 ns depending on the branch, and the ECO rounds' clock leaf buffers
  added 0.22 ns at the latest registers.

The flow of commit 4fedbf3 answers each at its cause, and the fifth layout is being built from
it; signoff/pending is empty for that run, and none of the fixes has a sign-off result yet. The
ECO rounds two to four start with a balance step on the routed extraction (flow/balance.tcl),
which delays the early clk branches to a common target and the divider's tap until its clock
pin lies within 1.3 ns of the clk mean; on the fourth layout's ECO database it predicted a clk
skew of 0.405 ns (from 0.586) and put the divider 1.154 ns before the clk mean (an estimate on
the flow's extraction, not a sign-off figure). A slew miss whose driver is itself slow is now
mended at the driver, and the ECO's clock leaf step sizes the leaf driver up instead of adding a
stage. Inserted clock cells and their nets now take distinct names, so the ECO rounds read
every node of their own extraction, and clock buffers left without a load are removed at the
end of the clock tree stage (13 on the fourth layout's stitched database).

Runs and their records are in [runs/](runs/README.rst).

## Release

Release 1.0 is the fourth layout, from the RTL of commit 8c9ce41 and the flow of commit b23b3e1,
with the repository as of the commit that adds this section, and it is **not signed off**. Its
figures are those of the table above, and its open rows were those of signoff/pending at that run: port skew
of the divider's register in shift mode (1.635 ns), slew on one net (3.33 ns) and the clock
report's clk skew (0.586 ns against 0.35 ns). DRC and LVS pass. The release bars (`signoff run --release`) were not run, since they allow
nothing open. The hand-off views of this layout were written and read back at commit 13a34fb.
A `make signoff` from a fresh clone has not been made.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a run that
ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the model and the committed
cases (and their bad case), runs the bench, coverage and the mutants through `signoff`, takes
the chip through global placement with its constraint, macro and supply audit, runs `signoff run
--early` on the placed database, runs the floorplan check on it and on its bad input, and the
signal layer check on the detailed placement. A clean clone of commit 37bb419 passed it here in
12 minutes. `make signoff` rebuilds the
chip to GDS, runs the whole sign-off and then the project's checks on its results; it takes
hours and runs outside CI. Stages are redone when the content of a committed input changes,
not its date, so a build folder kept from an earlier checkout stays valid.

| Command | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | mutant check of `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place` | synthesis to the placed database in build/flow |
| `make flow-timing` | slow-corner path report of the placed database |
| `make flow-gds` | scan, clock trees, routing, ECO rounds on the flow's own extraction, fill, seal ring and GDS in build/flow |
| `make flow-eco` | the ECO stage alone, from the routed database |
| `make flow-calibrate` | fits the wire RC of flow/wire_rc.tcl to the routed database's extraction |
| `make signoff` | rebuilds to GDS, runs the whole sign-off (with `SIGNOFF_FLAGS=--record` it also rewrites runs/signoff.csv), then the project checks and supply maps |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make views` | hand-off views in build/views: GDS, LEF, netlists with and without supply pins, SPEF and timing models at the slow, typical and fast corners, the SDC of each mode, each read back by a second tool |
| `make pad-list` | regenerates doc/pad_list.rst from the final database, failing if the pads differ from the specification's pinout; `make pad-list-bad` shows it failing |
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
