# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout](runs/pictures/sru_routed.png)

## Status

The design is not signed off. The full design has been taken through scan stitching, the clock tree, repair at the slow and fast corners, routing and a merged GDS, and the sign-off command has run whole on it, but the layout does not route clean: the floorplan cannot carry the vertical traffic between the macro rows and the center band (runs/congestion.rst), so the router leaves about 592,000 violations and timing after routing misses. RTL freeze is declared (below). signoff/pending lists every open item.

The layout figures come from run T, the layout that the flow of commit 2156e47 builds from the RTL of commit 40f92d0; the RTL has not changed since. The bench, coverage and mutant figures come from commit b2c2d26. The whole sign-off ran on run T's layout and passed 20 checks, with ir passing and routing, antenna, drc, lvs, slack, clocks and electrical open on their pending rows (runs/signoff.rst, runs/signoff_excerpt.txt); its verdict was SIGNOFF FAIL only because the pending row of run Q's drop, which run T cleared, was still there, and that row is removed. The CI run of commit 30eb131 in a fresh clone with an empty HOME passed and gave the same final cells, area, slack and router violations as run T. Run names refer to runs/.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -2.346 ns in every mode on the routed layout (the flow's own extraction reads -1.588 ns); -0.127 ns after the clock tree and repair | sign-off on run T, runs/signoff.rst; open |
| hold at the slow and fast corners | slack >= 0 | -0.062 ns at slow and -0.052 ns at fast on the routed layout; +0.050 ns after repair on estimated wires | sign-off on run T; open |
| static IR drop at the BIST power | 1.6% per rail | 1.007% on VDD, 0.924% on VSS at 284.9 mW, worst at the center line; drop map in runs/signoff.rst | sign-off on run T |
| scan chain lengths | within 1% | 2,117 to 2,118 flops in 8 chains, 16 lockup latches; chain tracer and scan shift simulation through the TAP pass on the routed netlist | runs Q and T, final checks |
| hold buffers | under 2% of cell area | 22,586 um2, 0.89% | run T, final checks |
| clean read latency | 7 cycles | 6 | bench test=latency |
| corrected read latency | 22 cycles | 19 | bench test=latency |
| BIST length | under 6,000 cycles | 5,219 from the TAP, 5,133 from AXI4-Lite | bench test=bist |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | bench test=workload |
| corrected-read rates (DR-4, stated, not a target) | | 456 lines per 1,000 cycles with every read corrected, 636 with one stuck column | bench test=latency |
| outline | under 7 mm2, height 1.29 to 1.31 times the width | 2271.84 x 2952.18 um, 6.707 mm2, 1.299 | runs L to Q |
| utilization | 62% of the core outside the macros | 62.05% (scan-inserted netlist); 67.1% after placement, 68.3% after the clock tree and repair | run T |
| region density | no region above 70% | 199 of 401 regions above 70% after placement (worst 100%, at the south end of the spine) | run T; open |
| global route overflow on Metal2 and Metal4 (DR-10) | none | 253,348 tracks over Metal2 to Metal5 | run T; open |
| router violations | none | 591,906 | run T; open |
| macro clock lead | about 0.4 ns (0.3 to 0.5) | 0.073 to 0.517 ns, mean 0.267 ns | run T, final checks; open |
| cells | about 105,000 planned; CORRECTORS 1 to 3, nearest to it | 134,359 at CORRECTORS = 1 | runs/synthesis.rst |
| testbench | every run ends BENCH PASS | 12 of 12 runs pass | signoff --only bench |
| coverage | 90% of lines and branches | 1,589 of 1,589 lines and 744 of 744 branches, two unreachable default arms excluded with their reasons | signoff --only coverage, runs/coverage.rst |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff --only mutants |
| equivalence of the routed netlist with the RTL | proved | proved (scan held off), 26 s; the sign-off command's equiv and rtl checks pass too | run T, make equiv |
| clock slew at the typical corner | 150 ps | 331 ps on 280 of 17,190 clock pins | sign-off on run T; open |
| port timing on rsp_ready (DR-24) | slack >= 0 | +0.304 ns setup at slow, +0.152 ns hold at fast | sign-off on run T, runs/signoff.rst |

Three mutants survive. Two cannot be seen at the ports (a BIST read enable stuck high during BIST writes, and a log macro's BIST compare, since read injection reaches only the data macros), and one releases the core reset a cycle early at power-on, which the bench could not make visible.

RTL freeze: the RTL is frozen at commit 40f92d0. At CORRECTORS = 1 it synthesizes to 134,359 cells, with 2.297 mm2 of standard cells in the scan-inserted netlist, which gives an outline of 2271.84 x 2952.18 um (6.707 mm2) at 62% utilization. A later RTL change needs a reason from a report, a review or a failing test (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its twelve runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the flow from synthesis to a routed and merged GDS with scan stitching in placement order, the clock tree from the clock plan and repair at both corners, the scripted ECO stage (make eco), equivalence of the routed netlist with the RTL, the own checks of the final netlist (scan shift through the TAP and reset after test mode, unknown outputs, TAP, BIST with a faulty macro, chain lengths, hold-buffer area, clock arrivals, utilization and density), and the sign-off configuration for all five modes at three corners.

What is open: routing. The west strip and the spine are asked for about 1.5 times the vertical tracks they have (runs/congestion.rst), so the route is not clean, and the timing, antenna, DRC and LVS results of the routed layout are not yet meaningful. The fix is in the floorplan and the partition of the datapath: the units that read or write whole lines (the scrubbers' line buffers, the response places and the encoder) must sit by the strips they serve or reach them on fewer wires. Until then region density, DR-10's overflow check, the macro clock lead, setup and hold after routing and the sign-off failures stay open in signoff/pending. The clock tree's slew where rows are crowded, and 14 AXI4-Lite address ports that placement left without a buffer, are open too.

![violations left by the router](runs/pictures/sru_violations.png)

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

`.ci/run` installs what it uses and runs this. It runs the model's tests and vectors, the unit benches, the testbench regression at CORRECTORS = 2 and 3, the self-tests of the floorplan check, the chain tracer and the route check, and the sign-off command's lock, design, bench, coverage and mutant checks. It then runs the flow at full size through detailed routing and the GDS, and fails on router violations or negative slack that signoff/pending does not list (scripts/route_check.py). On the placed layout it runs the floorplan check and the sign-off command's placement, macro and supply checks and its early check. On the final netlist and layout it runs the supply sources check, the own checks and their planted faults (make final-checks, final-checks-selftest) and the equivalence check with its planted faults (make equiv, equiv-selftest). `make model` runs the Murphi models and `make signoff` the whole sign-off run, both outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the model's vectors |
| model/ | the Python reference model and the Murphi protocol models |
| tests/ | unit benches, netlist simulations, project tests and their inputs (tests/cases) |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | the Tcl flow library, the block's settings by stage and the GDS merge |
| scripts/ | the project's own checks and reports (floorplan, route, hold buffers, clock tree, supply sources, cut lines, areas) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
