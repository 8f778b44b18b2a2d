# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.7](runs/pictures/sru_routed.png)

## Release 1.7

Release 1.7 is the layout of commit b40991b, whose RTL copies the row being moved into the same spare once more before it retires a spare that read back wrong, so that a column failing in every row retires no spare, whether it failed before the copy read or started during the remap. It was built by `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder and the locked limits beside it (run 1.10, runs/release_1_7.rst); the layout was run anew from synthesis. **The block is not signed off.** The sign-off command's verdict is SIGNOFF OPEN: 23 checks passed (lock, size, placement, structure, design, grid, equiv, bench, coverage, crossings, rtl, gatesim, macros, power, parasitics, corners, mutants, ir, exceptions, clocks, constrained, sdc, goals), and routing, antenna, drc, lvs, slack and electrical are open on their rows in signoff/pending. The record check wrote runs/signoff.csv, and runs/signoff_excerpt.txt holds the command's printed lines. Of the own checks, route-check, power-sources-check, final-checks, equiv, handover-sims (7 of 7) and views-check passed, each with its listed misses; model-timing failed on the scan_en arcs and one hold arc of s_axi_awaddr[8]. Every figure below comes from run 1.10 unless the row names another. Later commits change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 223 violations at the final stage (sign-off routing: 343 rule violations and 142 shorts), about 100 in the gap between the columns at x 1,400 to 1,500 um, about 65 where the west strip meets the channel at x 500 to 700 um and y 1,500 to 1,600 um, and 30 at x 600 to 700 um and y 2,500 to 2,600 um. The routing stage's last global route reports 75,389 tracks of overflow, and 177 of 384 regions of 100 um are above 80% placed density at the end. DRC (48 on 4 rules), LVS (69 shorts) and the antenna nets follow from these wires in part.
- Setup after routing: -4.100 ns at the slow corner in func, capture, bist and tap (1,294 endpoints), worst from bank 1's read-injection flag of strip 6 to a response place register, through one a22oi_1 cell that takes 4.0 ns because it drives a long net over its load limit; met at typical and fast and in shift. 4 of the 570 outputs miss their budget at the slow corner by up to 0.116 ns (rsp_rdata[500]), and req_valid misses by 0.004 ns into the request port's first stage.
- Hold: -0.058 ns at fast and -0.003 ns at typical on paths from req_wdata into the request port's first stage (53 endpoints at fast). The final stage's own extraction reads +0.050 ns, and hold buffers take 1.50% of the cell area.
- Recovery: -0.478 ns at the slow corner in shift and capture on 32 endpoints, from por_n through a chain of about 30 repair buffers to bank 0's table collar; met in the other modes, and removal is met everywhere.
- Clocks: the data macros lead their capture registers by 0.216 to 0.552 ns (mean 0.405 ns) against 0.4 +- 0.1 ns. The sign-off command's clock items all pass.
- Electrical: at the slow corner 13 pins over their slew limit and 17 over their load limit (worst 433.7 fF), on long nets that repair left; fanout passes and every port is buffered.
- Antenna: 69 nets over the ratio (s_axi_wdata[16] to [18] among them).
- Utilization: the scan-inserted netlist fills 62.99% of the frozen core outside the macros against 62% +- 0.5%.
- Timing models: model-timing differs on the 4 scan_en arcs at both corners and, at the slow corner, on the hold arc of s_axi_awaddr[8] by 41 ps.
- Mutation: run 1.10's draw left control survivor 90, wait_count's value under srst or restart set to 4 in u_scrub0. No test was added for survivor 90: by reasoning, not by proof, wait_count is read only through wait_next, which is 0 while row_open is 0, and the edge that loads the 4 also clears row_open, so the value is overwritten before anything reads it. The sign-off command did not prove it equivalent.
- Port rate: with the corrected reads spread evenly (one in eight) the port carries 1,000 lines per 1,000 cycles, but with 13.6% of the reads corrected at random it carries 944 (backpressure run), because bursts of corrected reads fill the 10 response places.

signoff/pending lists each open sign-off item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -4.100 ns in func, bist and tap (1,294 of 37,684 endpoints) and capture (1,250), u_bank1.u_strip6.inject to u_rsp_queue.entry_data[0][442]; met in shift; +0.770 ns at typical, +1.432 ns at fast; -3.333 ns by the flow's own extraction; output setup -0.116 ns on 4 of 570 outputs | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.058 ns at fast (53 endpoints) and -0.003 ns at typical (1), req_wdata[51] to u_req_port.e0_wdata[51]; +0.117 ns at slow; met in shift (+0.056 ns at fast); +0.050 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | recovery -0.478 ns at slow in shift and capture (32 of 3,079 endpoints, por_n to u_remap0.u_table.u_collar), met in func, bist and tap; removal met in every mode and corner | sign-off slack; open |
| port timing on rsp_ready and req_valid (DR-24, DR-28) | slack >= 0 | rsp_ready +0.21 ns setup at slow (to u_rsp_queue.rsp_rdata[455]) and +0.11 ns hold at fast; req_valid -0.004 ns setup at slow (to u_req_port.e0_valid, +0.39 ns into req_ready) and +0.17 ns hold at fast; read by report_checks from each port in a timing session on run 1.10's sign-off layout, parasitics and func constraints | timing session on run 1.10; req_valid's setup open, under sign-off slack |
| static IR drop at the BIST power | 1.6% per rail | 1.053% on VDD, 1.109% on VSS at 289.2 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,138 to 2,139 flops in 8 chains (0.05%), 17,109 in all, 16 lockup latches; the test exit history and the reset synchronizers off the chains; the final checks' chain item, scan shift through the TAP and the scan exit run pass on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 39,296 um2, 1.50% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite in the hand-over simulations on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.99% by the netlist's cells, over the rule's 62% +- 0.5% with the outline frozen; 2.615 mm2 of cells at the end | floorplan check, final checks, sign-off record; open |
| region density | no 100 um region above 80% | 164 of 384 above after placement (worst 99.7%, at (110, 1311) um), 177 at the end (worst 100%, at (510, 2811) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 75,389 tracks in the routing stage's last global route | routing stage; open |
| router violations | none | 223 at the final check after the ECO stage's two rounds (787 after the routing stage) | routing and ECO stages; open |
| routing | every net routed with no open or short | 343 rule violations and 142 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 48 on 4 rules (M2.b 19, M3.b 12, M4.b 10, M5.b 7) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 69 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 69 nets (such as s_axi_wdata[16], ratio 214.41 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.216 to 0.552 ns, mean 0.405 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 141.9 ps; skew 0.492 ns, port skew 0.306 ns within their limits | sign-off clocks (52 of 52 items) |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | at the slow corner 13 slew misses (worst 5.153 ns) and 17 load misses (worst 433.7 fF); fanout met at every corner; every port buffered (16 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 138,380 at CORRECTORS = 1 by the sign-off command (129,853 without buffers and ties), 138,372 by the project's own count; 168,858 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed, 100% of lines and branches (1,621 and 772), two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20; survivor 90 (see Status) | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks (17,358 registers; the rtl check rests 669 of 58,376 compare points on 20,000 random cycles) and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 19 of 19 crossing items, the shift mode searched since scan_en is timed there | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 5 of 4,764 arcs at the slow corner and 4 at the fast one differ by more than 30 ps: the scan_en arcs, where the model is the larger (by up to 0.83 ns of hold and 0.29 ns of setup at slow), and at slow the hold arc of s_axi_awaddr[8] (41 ps); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 476 lines per 1,000 cycles, and 666 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads and for one read in eight corrected, and falls to 944 with 13.6% corrected at random.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. Four planted faults in tb/faults (bist_write_through, bist_read_stuck_high, log_compare_stuck_low and core_reset_early) each fail their run with their own message (make bench-faults).

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. Later changes mend faults found at the ports, as the issues that reported them ask. At CORRECTORS = 1 the RTL synthesizes to 138,372 cells, with 2.332 mm2 of standard cells in the scan-inserted netlist by the project's count (63.1% of the frozen outline of 2271.84 x 2952.18 um outside the macros); the floorplan check reads 2.328 mm2 in the floorplan's netlist, 62.99% (run 1.10).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, removal in every mode and corner, the clock items of the sign-off command, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes. The faults found by simulation of the RTL at its ports are mended, each with a test in the testbench or the netlist runs that fails before the mend: the port admits a request at the edge after a response frees its place and passes a clean line ahead of corrector results into an empty completion order, an uncorrectable line takes one spare, a column failing in every row retires no spare, whether the copy read of the row being moved is correctable or not and whether the column fails before the copy read or starts during the remap (the column run's last six cases, the last three sweeping the column's start over every clk_cfg edge of a remap, also at CORRECTORS = 3), a window write of a table entry is not undone by the table scrub, a reset during BIST keeps the data sheet's quiet cycles around A_BIST_EN, the TAP captures BIST_STATUS as all zero or the whole last result, leaving test mode always resets for 8 cycles, and scan_en is timed in shift (runs/shift_scan_en.rst). The documents state the minimum reset pulse and the outcomes that the interface had left open.

CI: `.ci/run` of commit 1a254d5, in a fresh clone with an empty build folder and HOME, passed every stage in 71 minutes, and its flow gave the same final-stage figures as run 1.10 (168,858 cells, 223 router violations, setup -3.333 ns, hold +0.050 ns, hold buffers 1.50%).

![violations left by the router in release 1.7](runs/pictures/sru_violations.png)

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
