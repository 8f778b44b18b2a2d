# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![placed layout](runs/pictures/sru_placement.png)

## Status

The design is not signed off. The trial netlist is complete: the RTL at full size, the reference model, the testbench, the constraints of the five modes and the flow through placement and global route. Routing, the clock tree, scan stitching, the GDS and the whole sign-off run are the next work.

Figures come from commit FIGURE_COMMIT unless a row names another; the run names refer to runs/.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | +0.181 ns after placement (ideal clocks, 5% derates, 0.24 ns uncertainty); -2.08 ns at global route | run J (d4e1a1e), runs/placement.rst |
| hold at the slow and fast corners | slack >= 0 | not measured: no clock tree yet | open |
| static IR drop at the BIST power | 1.6% per rail | not measured: no routed layout | open |
| scan chain lengths | within 1% | chains not stitched | open |
| hold buffers | under 2% of cell area | not measured | open |
| clean read latency | 7 cycles | BENCH_CLEAN | bench test=latency |
| corrected read latency | 22 cycles | BENCH_CORR | bench test=latency |
| BIST length | under 6,000 cycles | BENCH_BIST | bench test=bist |
| throughput | 1,000 lines per 1,000 cycles | BENCH_LINES | bench test=workload |
| outline | under 7 mm2, height 1.29 to 1.31 times the width | 2260.80 x 2937.06 um, 6.640 mm2, 1.299 | run J |
| utilization | 62% of the core outside the macros | 62.06% (scan-inserted netlist), 67.4% after placement | run J, floorplan check |
| region density | no region above 70% | 201 of 397 regions above 70% | run J; open (signoff/pending) |
| global route overflow on Metal2 and Metal4 | none (DR-10) | 98,686 and 85,902 tracks | run J; open |
| cells | about 105,000 planned; CORRECTORS within 1 to 3 nearest to it | 134,089 at CORRECTORS = 1 (161,000 at 2, 189,000 at 3) | runs/synthesis.rst |
| testbench | every run ends BENCH PASS | BENCH_RESULT | signoff --only bench |
| mutants | 26 of 30 and 14 of 20 caught | MUTANT_RESULT | signoff --only mutants |

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its twelve runs and the regression at CORRECTORS = 2 and 3, the constraints of the five modes, and the flow through placement with the trial target met (setup slack no worse than -0.40 ns after placement).

What is open: region density and global-route overflow (DR-10), the clock tree, hold, scan stitching, routing, GDS, the whole sign-off run in every mode, IR drop, coverage and equivalence. signoff/pending lists the open items that the project's own checks report.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: units, clocking, resets, modes, pipeline, memories, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | what is seen at every port and register |
| [doc/design_review.rst](doc/design_review.rst) | the review table with the test that covers each finding |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models of the scrub write-back and remap copy |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, budgets, test and supplies for the chip integrator |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs |

## Required tools

The sign-off command `signoff` (1.6 or later) judges the design; only its SIGNOFF PASS counts as signed off. The flow also needs make, Python 3.11 with pytest, Verilator 5, Yosys, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, place-and-route, simulation and equivalence tools are named, with their versions, only in [tools/](tools/README.rst). `make model` also needs the Debian package rumur, which it installs.

## Test command

    make ci

`.ci/run` installs what it uses and runs this. It runs the model's tests, the unit benches, the sign-off command's lock, design and bench checks, the flow at full size through placement, the floorplan check on the placed layout and the sign-off command's early check on it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the model's vectors |
| model/ | the Python reference model and the Murphi protocol models |
| tests/ | unit benches, netlist simulations, project tests and their inputs (tests/cases) |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | the Tcl flow library and the block's floorplan, clock and ECO files |
| scripts/ | the project's own checks (floorplan, chain lengths, areas) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
