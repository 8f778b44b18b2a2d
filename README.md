# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![placed layout](runs/pictures/sru_placement.png)

## Status

The design is not signed off. The trial netlist is complete: the RTL of every unit at full size, the reference model, the Murphi protocol models, the testbench, the constraints of the five modes and the flow through placement and global route. A first scan stitching stage runs on the placed layout. The clock tree, routing, the GDS and the whole sign-off run are the next work.

The layout figures come from run K, which laid out the RTL of commit a536781; the RTL has not changed since. The bench and mutant figures come from commit 7453272. Run names refer to runs/.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -0.006 ns after placement with ideal clocks (5% derates, 0.24 ns uncertainty), on one macro read path that the early macro clock of the clock plan covers; -1.67 ns at global route | run K, runs/placement.rst |
| hold at the slow and fast corners | slack >= 0 | not measured: no clock tree yet | open |
| static IR drop at the BIST power | 1.6% per rail | not measured: no routed layout | open |
| scan chain lengths | within 1% | 2,081 to 2,082 flops in 8 chains, with 16 lockup latches; chain tracer and scan shift simulation pass | stitching stage on run K's layout, runs/scan.rst; not yet in the CI flow |
| hold buffers | under 2% of cell area | not measured | open |
| clean read latency | 7 cycles | 6 | bench test=latency |
| corrected read latency | 22 cycles | 19 | bench test=latency |
| BIST length | under 6,000 cycles | 5,219 from the TAP, 5,133 from AXI4-Lite | bench test=bist |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | bench test=workload |
| corrected-read rates (DR-4, stated, not a target) | | 456 lines per 1,000 cycles with every read corrected, 636 with one stuck column | bench test=latency |
| outline | under 7 mm2, height 1.29 to 1.31 times the width | 2268.00 x 2948.40 um, 6.687 mm2, 1.300 | run K |
| utilization | 62% of the core outside the macros | 62.00% (scan-inserted netlist), 66.6% after placement | run K, floorplan check |
| region density | no region above 70% | 311 of 403 regions above 70%, worst 86.5% | run K; open, signoff/pending |
| global route overflow on Metal2 and Metal4 (DR-10) | none | 95,449 and 87,582 tracks | run K; open |
| cells | about 105,000 planned; CORRECTORS 1 to 3, nearest to it | 135,366 at CORRECTORS = 1 (about 161,000 at 2 and 189,000 at 3) | run K, runs/synthesis.rst |
| testbench | every run ends BENCH PASS | 12 of 12 runs pass in 10 s | signoff --only bench |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | signoff --only mutants |

Five mutants survive. Two cannot be seen at the ports (a BIST read enable stuck high during BIST writes, and a log macro's BIST compare, since read injection reaches only the data macros); one is held by the initialization (a log grant to the scrubber while it is held); one releases the core reset a cycle early at power-on, which the bench could not make visible; and one shortens the table window's wait before its port closure, which the interface now bounds but the bench does not yet check.

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its twelve runs, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, and the flow through placement within the trial target (setup slack no worse than -0.40 ns after placement).

What is open: region density and global-route overflow (DR-10), the clock tree and hold, scan stitching inside the full flow, routing, GDS, the whole sign-off run in every mode, IR drop, coverage and equivalence. signoff/pending lists the open items that the project's own checks report.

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

`.ci/run` installs what it uses and runs this. It runs the model's tests and vectors, the unit benches, the testbench regression at CORRECTORS = 2 and 3, the self-tests of the floorplan check and the chain tracer, the sign-off command's lock, design, bench and mutant checks, the flow at full size through global route, the floorplan check on the placed layout, the sign-off command's placement, macro and supply checks and its early check on it, and the netlist simulations of reset, TAP and BIST. `make model` runs the Murphi models outside CI.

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
