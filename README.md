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

<img src="runs/placed.png" width="360" alt="Placed design: pad ring, two SRAM columns, logic in the spine, clear corner at the northeast">

## Targets

The table below gives each target of the specification against the measured result and the
run that measured it. Figures are from commit 6184922 unless the row says otherwise. The
design is **not signed off**: it has been taken to placement only, so every layout, grid, IR
and deck target is still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs pass, every depth word checked | `make bench` |
| Throughput | cycles per pixel x LANES at most 32.08 | 15.993 x 2 = 31.99 | bench run workload |
| Size | about 30,000 placed cells (an estimate) | 46,629 placed cells at LANES = 2, 38,144 cells at synthesis without buffers | Placed timing, First synthesis |
| Core clock | 8.51 ns met at slow, 1.08 V, 125 C, OCV, in every mode on the final grid | -0.232 ns worst setup slack at placement, ideal clocks (estimate; target at placement -0.43 ns) | Placed timing (7e3544d) |
| Utilisation | 52%, square core | 49.6% at placement, core 2328 um, die 3055 um | Placed timing (7e3544d) |
| Clear corner | 300 um square at the northeast, no cells, wires or grid | met at placement | `make flow-check-global` |
| Static IR drop | 2% at 1.25 x peak power (locked 1.6% at the workload power) | not measured yet | - |
| Current density | 70% of the technology LEF's DC limit | not measured yet | - |
| DRC, LVS, seal ring, fill | no violation | not run yet | - |
| Mutants | 85% of 30, 70% of 20 in control logic | 25 of 30 (83%), control passes | `make mutants` |
| Coverage | 90% lines and branches | passes | `signoff run ... --only coverage` |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
bench's cases; the full RTL at LANES = 2 (LANES = 4 remains legal); the self-checking bench
with ten runs; one SDC per mode; the flow through synthesis, floorplan with the pad ring,
SRAM columns, clear corner, power grid, scan flop replacement and placement; the floorplan
check and its failing bad input; CI.

Open: scan chain stitching, clock trees with the SRAMs' early tap, routing, GDS with seal ring
and fill, the whole sign-off run in every mode, the project's own scan, four-state, current
density, skew and insertion-delay scripts, and the IR and current-density maps. The mutant bar
is missed by one mutant (survivors in signoff/pending). Runs and their records are in
[runs/](runs/README.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a run that
ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the model and the committed
cases, runs the bench and the mutants through `signoff`, takes the chip through global placement
with its constraint, macro and supply audit, runs `signoff run --early` on the placed database,
and runs the floorplan check on it and on its bad input.

| Command | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | mutant check of `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place` | synthesis to the placed database in build/flow |
| `make flow-timing` | slow-corner path report of the placed database |
| `make flow-picture` | draws runs/placed.png |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `baghlan_chip` |
| tb/ | the top-level bench and its run table |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad input |
| constraints/ | SDC for the func, shift and bist modes |
| flow/ | synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run records, the runs table and the layout picture |
