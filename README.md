# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.0](runs/pictures/sru_routed.png)

## Release 1.0

Release 1.0 is commit 7da5f97: its layout was built and judged by one `make signoff` in the project's working copy with no uncommitted changes and an empty build folder (run 1.0, runs/release.rst). **The block is not signed off.** The sign-off command ended SIGNOFF FAIL: 21 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical stayed open on their pending rows; crossings and record failed, and are listed in signoff/pending since; frozen, rebuilt, levels and faults had nothing to judge. The hand-off views were built and agree with each other, the routed netlist was proved equal to the RTL, and the netlist BIST, TAP and scan simulations of the final netlist pass. Every figure below comes from that run unless the row names another.

Commits after 7da5f97 change records and documents, and the stitching script: the scan stitcher no longer leaves a synchronizer's first stage before a lockup latch, which is the crossings failure of the release. That fix was checked with the sign-off command's crossings check on a stitched layout (run F4) but has not been taken through a whole run.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. With a slot through the table and log row and the router's passes started from its first routing, the router now leaves 5,922 violations, against 591,906 on the first floorplan. What is still open, with its cause:

- Routing: the router leaves 5,922 violations (the sign-off routing check counts 8,920 rule violations and 3,983 shorts), gathered at the slot through the table and log row, where bank 1's vertical wires leave the rows between the columns, at the west ends of bank 0's channels and where the channels meet the west strip. Global route overflows by 79,655 tracks after the clock tree, and 166 of 384 regions of 100 um are above 80% placed density: the west strip holds 1.61 mm2 of cells in 1.81 mm2. DRC (1,540 on 6 rules), LVS (489 shorts) and 226 antenna nets follow from these wires.
- Setup after routing: -4.704 ns at the slow corner in every mode but shift (1,162 endpoints), from nets that routing took round crowded places (one gate of strip 1's partial syndrome drives 0.368 pF); +0.130 ns after the clock tree. Repair on the global route's estimates (run F3) and the ECO stage (run F1 with the ECO) both failed to recover it (runs/release.rst).
- Hold after routing: -0.136 ns at slow and -0.163 ns at typical and fast, on 27 to 42 scan hops between the encoder's registers; output hold at irq in shift and output setup at sts_bist_fail are short by under 0.1 ns.
- Clocks: clock pin slew of 159 ps at the typical corner on 10 of 17,190 pins, against 150 ps; the data macros lead their capture registers by 0.275 to 0.733 ns against 0.4 +- 0.1 ns.
- Electrical: 291 pins over their slew limit (worst 7.0 ns at the TAP's register resets), 92 over their load limit, tck at a fanout of 16 against 8, and 12 scan ports without a buffer.
- Crossings: a scan chain passed from a synchronizer's first stage into a lockup latch; fixed in the stitcher after the release (run F4), not yet taken through a whole run.
- Record: runs/signoff.csv still holds run T's figures, and setup slack and wire length moved by more than 2%.

signoff/pending lists each open item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -4.704 ns in func, capture, bist and tap (1,162 of 37,328 endpoints); +1.093 ns in shift; +0.489 ns at typical; -3.644 ns by the flow's own extraction; +0.130 ns after the clock tree and repair | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.136 ns at slow, -0.163 ns at typical and fast (27 to 42 endpoints); +0.050 ns after repair on estimated wires | sign-off slack; open |
| recovery and removal | slack >= 0 | met in every mode at every corner | sign-off slack |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.29 ns setup at slow, +0.36 ns hold at fast, on the func SDC of the views with their SPEF | a timing session on the views (runs/release.rst) |
| static IR drop at the BIST power | 1.6% per rail | 1.041% on VDD, 1.000% on VSS at 284.5 mW, worst at mid-height in the west strip; drop map in runs/release.rst | sign-off ir |
| scan chains | lengths within 1% | 2,117 to 2,118 flops in 8 chains (0.05%), 16 lockup latches; scan shift through the TAP passes on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 32,721 um2, 1.27% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.47% by the netlist's cells; 67.6% after placement, 69.6% after the clock tree and repair | floorplan and later stages |
| region density | no 100 um region above 80% | 166 of 384 above after placement (worst 99.6%), 176 after the tree (worst 100%) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 79,655 tracks after the clock tree | routing stage; open |
| router violations | none | 5,922 | routing stage; open |
| routing | every net routed with no open or short | 8,920 rule violations and 3,983 shorts | sign-off routing; open |
| DRC | none (IHP: no waiver) | 1,540 on 6 rules (Metal2 to Metal5 spacing, Metal1 spacing, Metal2 width) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 489 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 226 nets | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.275 to 0.733 ns, mean 0.519 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 159 ps on 10 of 17,190 pins | sign-off clocks; open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 291 slew and 92 load misses at the slow corner, tck fanout 16, 12 scan ports unbuffered | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 137,044 at CORRECTORS = 1 by the sign-off command, 137,036 by the project's own count | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 100% of lines and of branches, two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 19 of 20 (95%) | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 16 of 17; chain 6 fed a lockup latch from a synchronizer's first stage | sign-off crossings; fixed after the release |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 0.994 ns of hold and 0.576 ns of setup at the slow corner); every other arc is within 14 ps at the slow corner and 10 ps at the fast one; open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 456 lines per 1,000 cycles, and 636 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads.

Two mutants survive the sign-off command's mutation check, and both are listed as weaknesses of the bench rather than of the design. A BIST read enable stuck high during BIST writes (mutant 5) is caught by an assertion in the SRAM wrappers and by the bench's planted fault (make bench-faults), but the sign-off command's mutation run does not count the assertion, and the ports show nothing. A log macro's BIST compare stuck at equal (mutant 96) is caught by the hand-over simulation with a faulty log macro, read back through the TAP and AXI4-Lite (bist-log), which runs on the netlist and not in the sign-off command's bench. The early release of the core reset after por_n, the third survivor before, is now caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. At CORRECTORS = 1 the RTL now synthesizes to 137,036 cells, with 2.312 mm2 of standard cells in the scan-inserted netlist, 62.5% of the frozen outline of 2271.84 x 2952.18 um (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS, the scripted ECO stage, equivalence of the routed netlist with the RTL, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes.

![violations left by the router in release 1.0](runs/pictures/sru_violations.png)

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: units, clocking, resets, modes, pipeline, memories, floorplan, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | what is seen at every port and register |
| [doc/design_review.rst](doc/design_review.rst) | the review table with the test that covers each finding |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models of the scrub write-back and remap copy |
| [doc/integration.rst](doc/integration.rst) | pins, clocks, resets, budgets, supplies, production test and the hand-off views, for the chip integrator |
| [runs/](runs/) | the run table and the records of the runs that decided something, with the release run in runs/release.rst |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs |

## Required tools

The sign-off command `signoff` (1.6 or later) judges the design; only its SIGNOFF PASS counts as signed off. The flow also needs make, Python 3.11 with pytest, Verilator 5, Yosys, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, place-and-route, simulation and equivalence tools are named, with their versions, only in [tools/](tools/README.rst). `make model` also needs the Debian package rumur, which it installs.

## Test command

    make ci

`.ci/run` installs what it uses and runs this. It runs the model's tests and vectors, the unit benches, the testbench regression at CORRECTORS = 2 and 3, the bench's planted faults, and the self-tests of the floorplan check, the chain tracer, the route check, the views check and the timing-model comparison. It runs the sign-off command's lock, design, bench, coverage and mutant checks. It then runs the flow at full size through detailed routing and the GDS, and fails on router violations or negative slack that signoff/pending does not list (scripts/route_check.py). On the placed layout it runs the floorplan check and the sign-off command's placement, macro and supply checks and its early check. On the final netlist and layout it runs the supply sources check, the own checks and their planted faults (make final-checks, final-checks-selftest) and the equivalence check with its planted faults (make equiv, equiv-selftest).

Outside CI, `make signoff` builds the flow and the hand-off views (`make views`), runs the whole sign-off, and then the own checks: the route and supply checks, the final-netlist checks, equivalence, the hand-over simulations (`make handover-sims`), the views check and the timing models against the routed block. `make model` runs the Murphi models.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the model's vectors |
| model/ | the Python reference model and the Murphi protocol models |
| tests/ | unit benches, netlist simulations, project tests and their inputs (tests/cases) |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | the Tcl flow library, the block's settings by stage, the views and the GDS merge |
| scripts/ | the project's own checks and reports (floorplan, route, hold buffers, clock tree, supply sources, views, timing models, cut lines, areas) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
