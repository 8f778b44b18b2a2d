# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.8](runs/pictures/sru_routed.png)

## Release 1.8

Release 1.8 is the layout of commit 4b1a258, whose flow puts a diode, or the tie cell that holds the pin, beside every SRAM input before global routing, repairs antennas on the routed wires with bridges as well as diodes, ends the ECO stage with the router's mending of its markers, and whose sign-off configuration runs the kit's extra DRC rules, the minimum metal areas among them (runs/antenna.rst). It was laid out by `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder and the locked limits beside it (run 1.11, runs/release_1_8.rst); the layout was run anew from synthesis. That target's sign-off run was killed by the machine's memory guard with the strict antenna deck running beside it, and the sign-off command was run again alone on the same layout in the same clone, with `--record`. **The block is not signed off.** The sign-off command's verdict is SIGNOFF OPEN: 23 checks passed (lock, size, placement, structure, design, grid, equiv, bench, coverage, crossings, rtl, gatesim, macros, power, parasitics, corners, mutants, ir, exceptions, clocks, constrained, sdc, goals), and routing, antenna, drc, lvs, slack and electrical are open on their rows in signoff/pending. The record check wrote runs/signoff.csv, and runs/signoff_excerpt.txt holds the command's printed lines. Of the own checks, route-check, power-sources-check, final-checks, equiv, handover-sims (7 of 7) and views-check passed, each with its listed misses; model-timing failed on the scan_en arcs and one hold arc of s_axi_awaddr[8]; antenna-strict is open on one cell. Every figure below comes from run 1.11 unless the row names another. Later commits change records, documents, checks and one procedure of the flow whose placement was compared cell by cell.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 164 violations at the final stage (sign-off routing: 268 rule violations and 126 shorts), 89 of them where the west strip meets the channel at x 600 to 800 um, y 1,500 to 1,600 um, 24 at x 600 to 700 um, y 2,500 to 2,600 um and 15 in the gap between the columns. The routing stage's last global route reports 58,651 tracks of overflow, and 179 of 384 regions of 100 um are above 80% placed density at the end. DRC (24 on 4 spacing rules of the main deck; the extra rules find nothing) and LVS (42 shorts) follow from these wires.
- Setup after routing: -1.531 ns at the slow corner in func, capture, bist and tap (1,359 endpoints), worst from u_scrub0.column_fault[54] to u_scrub0.back_differs; met at typical and fast and in shift. 12 of the 570 outputs miss their budget at the slow corner by up to 0.083 ns (rsp_rdata[484]).
- Hold: -0.039 ns at fast on 175 paths from req_wdata into the request port's first stage; met at typical (+0.017 ns) and slow. The final stage's own extraction reads +0.052 ns, and hold buffers take 1.67% of the cell area.
- Recovery: -0.405 ns at the slow corner in shift and capture on 54 endpoints, from por_n to u_counters.counters[451]; met in the other modes, and removal is met everywhere.
- Clocks: the data macros lead their capture registers by 0.112 to 0.512 ns (mean 0.370 ns) against 0.4 +- 0.1 ns. The sign-off command's clock items all pass.
- Electrical: at the slow corner 1 pin over its slew limit and 11 over their load limit (worst 357.3 fF), at typical 1 load; fanout passes and every port is buffered.
- Antenna: 2 nets over the ratio, net23489 at hold21981/A (271.03) and net2592 at _132911_/A1 (206.10), which the antenna rounds could not mend. The strict antenna check on the merged GDS reads the same two cells and nothing inside the SRAMs; hold21981's 274.9 is over the 220 that may stand. The sign-off command's antenna check does not see the SRAMs' own wires and gates, so the strict check stands in for it (row antenna_gds).
- Utilization: the scan-inserted netlist fills 62.99% of the frozen core outside the macros against 62% +- 0.5%.
- Timing models: model-timing differs on the 4 scan_en arcs at both corners and, at the slow corner, on the hold arc of s_axi_awaddr[8] by 41 ps.
- Mutation: the draw left control survivor 90, wait_count's value under srst or restart set to 4 in u_scrub0. No test was added for survivor 90: by reasoning, not by proof, wait_count is read only through wait_next, which is 0 while row_open is 0, and the edge that loads the 4 also clears row_open, so the value is overwritten before anything reads it. The sign-off command did not prove it equivalent.
- Port rate: with the corrected reads spread evenly (one in eight) the port carries 1,000 lines per 1,000 cycles, but with 13.6% of the reads corrected at random it carries 944 (backpressure run), because bursts of corrected reads fill the 10 response places.
- Port timing of rsp_ready and req_valid on this layout was not read in a timing session; sign-off slack's figures above cover their paths.

signoff/pending lists each open sign-off item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -1.531 ns in func, bist and tap (1,359 of 37,684 endpoints) and capture (1,324), u_scrub0.column_fault[54] to u_scrub0.back_differs; met in shift; +0.924 ns at typical, +1.432 ns at fast; -0.971 ns by the flow's own extraction; output setup -0.083 ns on 12 of 570 outputs | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.039 ns at fast (175 endpoints), req_wdata[92] to u_req_port.e0_wdata[92]; +0.017 ns at typical, +0.130 ns at slow; met in shift (+0.060 ns at fast); +0.052 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | recovery -0.405 ns at slow in shift and capture (54 of 3,079 endpoints, por_n to u_counters.counters[451]), met in func, bist and tap; removal met in every mode and corner | sign-off slack; open |
| port timing on rsp_ready and req_valid (DR-24, DR-28) | slack >= 0 | not read on release 1.8 in a timing session; their paths lie under sign-off slack, whose setup at typical and fast ends at rsp_ready (+0.924 and +1.432 ns). Release 1.7 (run 1.10): rsp_ready +0.21 ns setup and +0.11 ns hold, req_valid -0.004 ns setup and +0.17 ns hold | sign-off slack; open |
| static IR drop at the BIST power | 1.6% per rail | 1.056% on VDD, 1.080% on VSS at 289.6 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,138 to 2,139 flops in 8 chains (0.05%), 17,109 in all, 16 lockup latches; the test exit history and the reset synchronizers off the chains; the final checks' chain item, scan shift through the TAP and the scan exit run pass on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 43,673 um2, 1.67% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite in the hand-over simulations on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.99% by the netlist's cells, over the rule's 62% +- 0.5% with the outline frozen; 2.615 mm2 of cells at the end | floorplan check, final checks, sign-off record; open |
| region density | no 100 um region above 80% | 164 of 384 above after placement (worst 99.7%, at (110, 1311) um), 179 at the end (worst 100%, at (510, 2811) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 58,651 tracks in the routing stage's last global route | routing stage; open |
| router violations | none | 164 at the final check after the ECO stage's two repair rounds, three antenna rounds and the router's mending (380 after the routing stage), none of minimum area | routing and ECO stages; open |
| routing | every net routed with no open or short | 268 rule violations and 126 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 24 on 4 rules of the main deck (M2.b 8, M3.b 8, M4.b 6, M5.b 2); the extra rules, the minimum metal areas among them, find nothing | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 42 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 2 nets, net23489 at hold21981/A (271.03) and net2592 at _132911_/A1 (206.10); on the merged GDS the strict antenna deck reads the same two cells (274.9 and 209.6) and nothing inside the SRAMs | sign-off antenna; make antenna-strict; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.112 to 0.512 ns, mean 0.370 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 143.9 ps; skew 0.678 ns, port skew 0.416 ns within their limits | sign-off clocks (52 of 52 items) |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | at the slow corner 1 slew miss (2.875 ns) and 11 load misses (worst 357.3 fF), at typical 1 load miss; fanout met at every corner; every port buffered (31 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 138,380 at CORRECTORS = 1 by the sign-off command (129,853 without buffers and ties), 138,372 by the project's own count; 172,420 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed, 100% of lines and branches (1,621 and 772), two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20; survivor 90 (see Status) | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks (17,358 registers; the rtl check proves 16,732 registers' next states and 5,688 of 5,728 macro inputs, and rests the rest on 64 random runs of 20,000 cycles) and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 19 of 19 crossing items, the shift mode searched since scan_en is timed there | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 5 of 4,764 arcs at the slow corner and 4 at the fast one differ by more than 30 ps: the scan_en arcs, where the model is the larger (by up to 0.97 ns of hold and 0.43 ns of setup at slow), and at slow the hold arc of s_axi_awaddr[8] (41 ps); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 476 lines per 1,000 cycles, and 666 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads and for one read in eight corrected, and falls to 944 with 13.6% corrected at random.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. Four planted faults in tb/faults (bist_write_through, bist_read_stuck_high, log_compare_stuck_low and core_reset_early) each fail their run with their own message (make bench-faults).

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. Later changes mend faults found at the ports, as the issues that reported them ask. At CORRECTORS = 1 the RTL synthesizes to 138,372 cells, with 2.332 mm2 of standard cells in the scan-inserted netlist by the project's count (63.1% of the frozen outline of 2271.84 x 2952.18 um outside the macros); the floorplan check reads 2.328 mm2 in the floorplan's netlist, 62.99% (run 1.10).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, a diode or its own tie cell beside every SRAM input and antenna rounds with bridges on the routed wires (runs/antenna.rst), the kit's extra DRC rules, among them the minimum metal areas, in every sign-off run, the strict antenna check on the merged GDS (`make antenna-strict`), clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, removal in every mode and corner, the clock items of the sign-off command, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes. The faults found by simulation of the RTL at its ports are mended, each with a test in the testbench or the netlist runs that fails before the mend: the port admits a request at the edge after a response frees its place and passes a clean line ahead of corrector results into an empty completion order, an uncorrectable line takes one spare, a column failing in every row retires no spare, whether the copy read of the row being moved is correctable or not and whether the column fails before the copy read or starts during the remap (the column run's last six cases, the last three sweeping the column's start over every clk_cfg edge of a remap, also at CORRECTORS = 3), a window write of a table entry is not undone by the table scrub, a reset during BIST keeps the data sheet's quiet cycles around A_BIST_EN, the TAP captures BIST_STATUS as all zero or the whole last result, leaving test mode always resets for 8 cycles, and scan_en is timed in shift (runs/shift_scan_en.rst). The documents state the minimum reset pulse and the outcomes that the interface had left open.

CI: `.ci/run` of commit 1a254d5 (release 1.7), in a fresh clone with an empty build folder and HOME, passed every stage in 71 minutes. `.ci/run` was not run by hand on the commits of release 1.8; its flow stage lays out the same flow as run 1.11, whose final stage gave 172,420 cells, 164 router violations, setup -0.971 ns and hold +0.052 ns.

![violations left by the router in release 1.8](runs/pictures/sru_violations.png)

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

`.ci/run` installs what it uses and runs this. It runs the model's tests and vectors, the unit benches, the testbench regression at CORRECTORS = 2 and 3, the bench's planted faults, and the self-tests of the floorplan check, the chain tracer, the route check, the strict antenna check, the views check and the timing-model comparison. It runs the sign-off command's lock, design, bench, coverage and mutant checks. It then runs the flow at full size through detailed routing, the ECO stage and the GDS, and fails on router violations or negative slack that signoff/pending does not list (scripts/route_check.py). On the placed layout it runs the floorplan check and the sign-off command's placement, macro and supply checks and its early check. On the final netlist and layout it runs the supply sources check, the own checks and their planted faults (make final-checks, final-checks-selftest) and the equivalence check with its planted faults (make equiv, equiv-selftest).

Outside CI, `make signoff` builds the flow and the hand-off views (`make views`), runs the whole sign-off, with the kit's extra DRC rules, and then the own checks: the route and supply checks, the final-netlist checks, equivalence, the hand-over simulations (`make handover-sims`), the views check, the timing models against the routed block and the strict antenna check on the merged GDS (`make antenna-strict`, about 50 minutes, which CI leaves out for its length). `scripts/gds_window.py` cuts a window of the GDS for the kit's decks at one place. `make model` runs the Murphi models.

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
