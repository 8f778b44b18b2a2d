# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.6](runs/pictures/sru_routed.png)

## Release 1.6

Release 1.6 is the layout of commit 74611d1, whose RTL mends the spare rows' read-back: a copy that read uncorrectable is not judged by its read-back, so that a column failing in every row, not yet reported, retires no spare under an uncorrectable line. It was built by `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder and the locked limits beside it (run 1.9, runs/release_1_6.rst); the layout was run anew from synthesis. **The block is not signed off.** The sign-off command's verdict is SIGNOFF OPEN: 22 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals), and routing, antenna, drc, lvs, slack, clocks and electrical are open on their rows in signoff/pending. The record check wrote runs/signoff.csv, and runs/signoff_excerpt.txt holds the command's printed lines. Of the own checks, power-sources-check, equiv, handover-sims (7 of 7) and views-check passed; route-check and final-checks failed on a hold miss of 18 ps and a hold-buffer share of 2.32% that no row listed at the run, besides their listed rows, and the records commit adds both rows; model-timing failed on the scan_en arcs. Every figure below comes from run 1.9 unless the row names another.

The one gate that the mend adds changes the flat synthesis result across the whole netlist (138,292 cells against 135,107 for the RTL before it), and the new layout is worse than release 1.5's in setup, routing, the clock tree and hold buffers; runs/release_1_6.rst gives both releases' figures. Later commits change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 3,236 violations at the final stage (sign-off routing: 5,246 rule violations and 2,200 shorts), 2,384 of them in the gap between the columns at x 1,350 to 1,500 um, most beside bank 1's table, and 290 in the second channel at x 800 to 1,100 um and y 1,900 to 2,200 um. The routing stage's final congestion report counts 78,668 tracks of overflow, and 182 of 384 regions of 100 um are above 80% placed density at the end. DRC (758 on 5 rules), LVS (224 shorts) and the antenna nets follow from these wires in part.
- Setup after routing: -2.971 ns at the slow corner in func, capture, bist and tap (2,095 endpoints), worst from bank 0's read-injection flag of strip 0 to the syndrome register; met at typical and fast and in shift. 456 of the 570 outputs miss their budget at the slow corner by up to 0.748 ns (rsp_rdata[28]); the response outputs read pass two or three hold delay cells that the ECO stage inserted.
- Hold: -0.059 ns at fast and -0.028 ns at typical on paths from req_wdata into the request port's first stage (35 endpoints at fast); in shift, output hold misses by up to 0.213 ns at fast on 25 outputs (worst irq). The final stage's own extraction reads -0.018 ns on three read-injection mask copies. Hold buffers take 2.32% of the cell area against under 2%; why the ECO stage's hold repair delayed the response outputs is not traced.
- Clocks: the clock pin slew at the typical corner is 170 ps on 1 pin (u_log0's stage_address[3]) against 150 ps (cause not traced). The data macros lead their capture registers by 0.529 to 1.403 ns (mean 0.904 ns) against 0.4 +- 0.1 ns. Port skew passes.
- Electrical: at the slow corner 14 pins over their slew limit and 15 over their load limit (worst 452.1 fF), repair buffers on long nets; fanout passes and every port is buffered.
- Antenna: 113 nets over the ratio (tdi, s_axi_awaddr[7] and s_axi_wstrb[0] among them).
- Utilization: the scan-inserted netlist fills 62.99% of the frozen core outside the macros against 62% +- 0.5%.
- Timing models: model-timing differs on the 4 scan_en arcs at both corners.
- Mutation: run 1.9's draw left survivor 97, the fault log's scrub grant with '!init_write' stuck at 1 in u_log1. No test was added for it: by reasoning, not by proof, no input at the ports reaches it, because an initialization starts only at a reset, which resets the scrubbers at the same edge, or at the end of BIST, which starts only with both scrubbers idle and stopped, and it holds the scrubbers in restart while it runs. The sign-off command did not prove it equivalent.
- Port rate: with the corrected reads spread evenly (one in eight) the port carries 1,000 lines per 1,000 cycles, but with 13.6% of the reads corrected at random it carries 944 (backpressure run), because bursts of corrected reads fill the 10 response places.

signoff/pending lists each open sign-off item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -2.971 ns in func, bist and tap (2,095 of 37,680 endpoints) and capture (2,080), u_bank0.u_strip0.inject to u_bank0.u_syndrome.syndrome[4]; met in shift; +0.396 ns at typical, +1.444 ns at fast; -2.309 ns by the flow's own extraction; output setup -0.748 ns on 456 of 570 outputs | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.059 ns at fast (35 endpoints) and -0.028 ns at typical (29), req_wdata[57] to u_req_port.e0_wdata[57]; +0.040 ns at slow; output hold in shift -0.213 ns at fast (irq); -0.018 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | met in every mode and corner: recovery +1.661 ns in func at the slow corner; removal +0.241 ns at fast in func | sign-off slack |
| port timing on rsp_ready and req_valid (DR-24, DR-28) | slack >= 0 | rsp_ready +0.07 ns setup at slow (to u_rsp_queue.rsp_rdata[444]) and +0.24 ns hold at fast; req_valid +0.37 ns setup at slow (to u_req_port.inject_armed, +0.43 ns into req_ready) and +0.22 ns hold at fast; read by report_checks from each port in a timing session on run 1.9's sign-off layout, parasitics and func constraints | timing session on run 1.9 |
| static IR drop at the BIST power | 1.6% per rail | 1.033% on VDD, 1.030% on VSS at 289.6 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,138 to 2,139 flops in 8 chains (0.05%), 17,107 in all, 16 lockup latches; the test exit history and the reset synchronizers off the chains; the final checks' chain item, scan shift through the TAP and the scan exit run pass on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 61,485 um2, 2.32% | final checks; open |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite in the hand-over simulations on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.99% by the netlist's cells, over the rule's 62% +- 0.5% with the outline frozen; 2.648 mm2 of cells at the end | floorplan check, final checks, sign-off record; open |
| region density | no 100 um region above 80% | 170 of 384 above after placement (worst 99.2%), 182 at the end (worst 100%, at (110, 1611) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 78,668 tracks in the routing stage's final congestion report | routing stage; open |
| router violations | none | 3,236 at the final check after the ECO stage's two rounds (9,262 after the routing stage) | routing and ECO stages; open |
| routing | every net routed with no open or short | 5,246 rule violations and 2,200 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 758 on 5 rules (M2.b 290, M4.b 199, M3.b 176, M5.b 88, M1.b 5) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 224 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 113 nets (such as tdi, ratio 565.65 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.529 to 1.403 ns, mean 0.904 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 170 ps on 1 of 17,372 pins; port skew within its limits | sign-off clocks (47 of 52 items); open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | at the slow corner 14 slew misses (worst 3.693 ns) and 15 load misses (worst 452.1 fF); fanout met at every corner; every port buffered (21 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 138,300 at CORRECTORS = 1 by the sign-off command (129,456 without buffers and ties), 138,292 by the project's own count; 171,665 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed, 100% of lines and branches (1,614 and 767), two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20; survivor 97 (see Status) | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks (17,356 registers) and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 19 of 19 crossing items, the shift mode searched since scan_en is timed there | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at each of the slow and fast corners differ by more than 30 ps: the scan_en arcs, where the model is the larger (by up to 1.34 ns of hold and 0.81 ns of setup at slow); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 476 lines per 1,000 cycles, and 666 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads and for one read in eight corrected, and falls to 944 with 13.6% corrected at random.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. Four planted faults in tb/faults (bist_write_through, bist_read_stuck_high, log_compare_stuck_low and core_reset_early) each fail their run with their own message (make bench-faults).

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. Later changes mend faults found at the ports, as the issues that reported them ask. At CORRECTORS = 1 the RTL synthesizes to 138,292 cells, with 2.332 mm2 of standard cells in the scan-inserted netlist by the project's count (63.1% of the frozen outline of 2271.84 x 2952.18 um outside the macros); the floorplan check reads 2.328 mm2 in the floorplan's netlist, 62.99% (run 1.9).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, recovery and removal in every mode and corner, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes. The faults found by simulation of the RTL at its ports are mended, each with a test in the testbench or the netlist runs that fails before the mend: the port admits a request at the edge after a response frees its place and passes a clean line ahead of corrector results into an empty completion order, an uncorrectable line takes one spare, a column failing in every row retires no spare, whether the copy read of the row being moved is correctable or not (the column run's last three cases, also at CORRECTORS = 3), a window write of a table entry is not undone by the table scrub, a reset during BIST keeps the data sheet's quiet cycles around A_BIST_EN, the TAP captures BIST_STATUS as all zero or the whole last result, leaving test mode always resets for 8 cycles, and scan_en is timed in shift (runs/shift_scan_en.rst). The documents state the minimum reset pulse and the outcomes that the interface had left open.

CI: `.ci/run` of commit 74611d1, in a fresh clone with an empty HOME and at 6 layout threads, built the flow and stopped at the route check on the hold miss that no row listed yet. In the same clone, `make ci` then ran at commit ed08125 (stopped at the final checks on the hold-buffer share) and at commit 21e3355, where every stage passed; make kept the flow stages, whose inputs are the same in the three commits.

![violations left by the router in release 1.6](runs/pictures/sru_violations.png)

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

`.ci/run` installs what it uses and runs this. It runs the model's tests and vectors, the unit benches, the testbench regression at CORRECTORS = 2 and 3, the bench's planted faults, and the self-tests of the floorplan check, the chain tracer, the route check, the views check and the timing-model comparison. It runs the sign-off command's lock, design, bench, coverage and mutant checks. It then runs the flow at full size through detailed routing, the ECO stage and the GDS, and fails on router violations or negative slack that signoff/pending does not list (scripts/route_check.py). On the placed layout it runs the floorplan check and the sign-off command's placement, macro and supply checks and its early check. On the final netlist and layout it runs the supply sources check, the own checks and their planted faults (make final-checks, final-checks-selftest) and the equivalence check with its planted faults (make equiv, equiv-selftest).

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
