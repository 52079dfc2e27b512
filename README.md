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
run that measured it. The layout figures come from the first layout (record First layout in
runs/), made from the RTL of commit 6184922 and committed with commit f933a36; the bench and
mutant figures are from commit f57d685. The design is **not signed off**: the first whole
sign-off run still misses timing, electrical limits and some DRC rules, and its DRC extra rules
had not finished. Every miss stands in
signoff/pending with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs pass on the RTL, every depth word checked; gate simulation of the synthesised and final netlists passes | `make bench`; first whole sign-off run |
| Throughput | cycles per pixel x LANES at most 32.08 | 15.993 x 2 = 31.99 | bench run workload |
| Size | about 30,000 placed cells (an estimate) | 38,144 cells at synthesis without buffers, 46,629 at placement, LANES = 2 | First synthesis, Placed timing |
| Setup, 8.51 ns at slow, 1.08 V, 125 C with OCV | met in every mode | -2.46 ns, 30 endpoints (func and bist) | First layout, sign-off |
| Hold, 50 ps uncertainty | met at every corner | -0.86 ns slow, -0.15 ns fast, 63 endpoints at SRAM inputs | First layout, sign-off |
| Utilisation | 52%, square core | 51.3% routed, core 2328 um, die 3059 um | First layout |
| Clear corner | 300 um at the northeast, no cells, wires or grid | met | `make flow-check-global` |
| Static IR drop | 2% at 1.25 x peak power (locked 1.6% at the workload power) | passes (sign-off ir check) | First layout, sign-off |
| Current density | 70% of the technology LEF's DC limit | not measured yet: the check waits for the run's current files | `make check-current-density` |
| LVS | no error | passes, 26 of 26 items | First layout, sign-off |
| DRC with seal ring and fill | no marker | 211 markers: TopVia2 and TopMetal2 at VSS pad joints, metal density | First layout, sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 17 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | passes | `make bench` |
| Crossings, equivalence | every crossing listed, final netlist equal to the synthesised one | pass | `signoff run ... --only crossings,equiv` on the first layout |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
bench's cases; the full RTL at LANES = 2 (LANES = 4 remains legal); the self-checking bench
with ten runs and its answers to the surviving mutants; one SDC per mode; the flow from
synthesis through floorplan with the pad ring, SRAM columns, clear corner, power grid, scan,
clock trees, hold repair, routing, fill, seal ring and GDS; the project's own checks (floorplan,
four-state, BIST on the netlist, scan shift, current density, clocks), each with its failing bad
input; CI.

Open: setup and hold closure and the electrical limits on the routed design, the DRC markers at
the VSS pad joints and the metal density, the RTL comparison of the final netlist (crossings and
equivalence pass with the declarations added after the first whole run, in a run of those checks
alone), the verdict of the DRC extra rules, the current
density measurement and the IR and current-density maps, and RTL freeze. The locked routing
limit counts the chip's ports, which are the bond pads' TopMetal2 pins, as signals above
Metal5; that row stays pending. Runs and their records are in [runs/](runs/README.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a run that
ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the model and the committed
cases, runs the bench, coverage and the mutants through `signoff`, takes the chip through global
placement with its constraint, macro and supply audit, runs `signoff run --early` on the placed
database, and runs the floorplan check on it and on its bad input. `make signoff` rebuilds the
chip to GDS and runs the whole sign-off; it takes hours and runs outside CI.

| Command | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | mutant check of `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place` | synthesis to the placed database in build/flow |
| `make flow-timing` | slow-corner path report of the placed database |
| `make flow-gds` | scan, clock trees, routing, fill, seal ring and GDS in build/flow |
| `make signoff` | rebuilds to GDS and runs the whole sign-off |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make flow-views` | hand-off views in build/views |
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
