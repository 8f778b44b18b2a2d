# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.5](runs/pictures/sru_routed.png)

## Release 1.5

Release 1.5 is the layout of commit 2657fbc, which carries the mends of the RTL and constraints for the port rate, the spare rows, the table write-back, the BIST resets and result capture, the test-mode exit and scan_en timing in shift. It was built by `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty build folder and the locked limits beside it (run 1.8, runs/release_1_5.rst). That target stopped at the hand-off views on the new TAP capture, which commit 2449790 mends, and the sign-off command and the own checks then ran on the same layout in the same clone at commit 33c9960, whose flow inputs are unchanged. **The block is not signed off.** The sign-off command's verdict is FAIL: 22 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals), routing, antenna, drc, lvs, slack and electrical are open on their rows in signoff/pending, and clocks failed on a clock slew that no row listed at the run; the records commit adds its row. The record check wrote runs/signoff.csv. Every figure below comes from that run unless the row names another.

Against release 1.4, setup at the slow corner improved to -1.902 ns, electrical has no slew miss, and antenna fell to 72 nets, but the mended netlist routes worse: 3,015 router violations at the final stage (was 238), 4,733 rule violations and 2,095 shorts at sign-off (was 368 and 167), DRC 773, LVS 297 shorts, and a clock pin slew of 276 ps on 16 pins. Run X21, with more routing iterations, ended at 1,530 violations but with a hold miss, and is not in the release.

Later commits change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 3,015 violations at the final stage (sign-off routing: 4,733 rule violations and 2,095 shorts), most in the second channel at x 800 to 1,000 um and y 2,000 to 2,200 um, in the gap between the columns beside bank 1's table and in the column gap at y 1,900 um. The routing stage's final congestion report counts 95,614 tracks of overflow, and 181 of 384 regions of 100 um are above 80% placed density at the end. DRC (773 on 6 rules), LVS (297 shorts) and the antenna nets follow from these wires in part.
- Setup after routing: -1.902 ns at the slow corner in func, capture, bist and tap (1,517 endpoints), worst from bank 1's column fault register to the scrubber's read-back compare (u_scrub1.back_differs), then the corrector, the syndromes and bank 0's A_ADDR; met at typical and fast. req_valid misses its port budget into the req_ready register by 0.165 ns, and sts_bist_done its output budget by 0.053 ns. Hold is met with +0.005 ns at fast.
- Clocks: the clock pin slew at the typical corner is 276 ps on 16 pins of bank 1's strip 6 against 150 ps (cause not traced). The data macros lead their capture registers by 0.332 to 0.731 ns (mean 0.494 ns) against 0.4 +- 0.1 ns. Port skew passes.
- Electrical: 14 pins over their load limit at the slow corner (worst 329.4 fF); slew and fanout pass and every port is buffered.
- Antenna: 72 nets over the ratio (2 input ports among them).
- Utilization: the mended RTL's scan-inserted netlist fills 62.57% of the frozen core outside the macros against 62% +- 0.5%.
- Timing models: model-timing differs on the 4 scan_en arcs at both corners and on the hold arcs of s_axi_awaddr[4] and [5] at the slow corner (40 ps).
- Mutation: run 1.8's draw left survivor 100, the spare-row test of the held flag stuck at 1 in bank 1's scrubber. Since the release the remap run checks an ordinary row beside a held spare in both banks, and with that mutant planted in bank 1's scrubber alone it fails on the spare count. A partial run of the sign-off command at commit 49ca283 (lock, design, bench, coverage, mutants) caught 30 of 30 and 20 of 20.
- Port rate: with the corrected reads spread evenly (one in eight) the port carries 1,000 lines per 1,000 cycles, but with 13.6% of the reads corrected at random it carries 944 (backpressure run), because bursts of corrected reads fill the 10 response places.

signoff/pending lists each open sign-off item with its figure and cause, and runs/ holds the records of the attempts made.


| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -1.902 ns in func, capture, bist and tap (1,517 of 37,679 endpoints, u_scrub1.column_fault[57] to u_scrub1.back_differs); met in shift; +0.892 ns at typical, +1.445 ns at fast; -1.368 ns by the flow's own extraction; output setup -0.053 ns on sts_bist_done (1 endpoint) | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | +0.005 ns at fast, +0.055 ns at typical, +0.069 ns at slow; +0.046 ns by the flow's own extraction | sign-off slack |
| recovery and removal | slack >= 0 | met in every mode and corner: recovery +1.887 ns in func and +2.107 ns in shift at the slow corner; removal +0.725 ns at fast in func | sign-off slack |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.143 ns setup at slow (to u_rsp_queue.rsp_shown[2]) and +0.306 ns hold at fast (to u_rsp_queue.head_valid), read from run 1.8's slack tables in func, where rsp_ready starts the worst path of 150 endpoints at slow and 12 at fast; paths from rsp_ready to endpoints whose worst path starts elsewhere are not read; req_valid misses by 0.165 ns into the req_ready register | sign-off slack tables of run 1.8 |
| static IR drop at the BIST power | 1.6% per rail | 1.018% on VDD, 1.087% on VSS at 288.5 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,138 to 2,139 flops in 8 chains (0.05%), 17,107 in all, 16 lockup latches; the test exit history and the reset synchronizers off the chains; the final checks' chain item, scan shift through the TAP and the scan exit run pass on release 1.5's final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 38,106 um2, 1.46% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; the hand-over simulations from the TAP and AXI4-Lite pass on the final netlist of release 1.5 | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.57% by the netlist's cells, over the rule's 62% +- 0.5% with the outline frozen; 2.611 mm2 of cells at the end of release 1.5 | floorplan check, final checks, sign-off record; open |
| region density | no 100 um region above 80% | 163 of 384 above after placement (worst 99.3%), 181 at the end (worst 100%, at (10, 2911) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 95,614 tracks in the routing stage's final congestion report (release 1.4: 78,730) | routing stage; open |
| router violations | none | 3,015 at the final check after the ECO stage's two rounds (release 1.4: 238) | routing and ECO stages; open |
| routing | every net routed with no open or short | 4,733 rule violations and 2,095 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 773 on 6 rules (M2.b 248, M3.b 205, M4.b 191, M5.b 122, M1.b 5, M2.a 2) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 297 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 72 nets (such as s_axi_wstrb[1], ratio 241.22 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.332 to 0.731 ns, mean 0.494 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 276 ps on 16 of 17,372 pins (bank 1's strip 6); port skew within its limits | sign-off clocks (47 of 52 items); open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 14 load misses at the slow corner (worst 329.4 fF); slew and fanout met at every corner; every port buffered (41 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 135,115 at CORRECTORS = 1 by the sign-off command (126,690 without buffers and ties), 135,107 by the project's own count; 168,371 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed, 100% of lines and branches, two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20 in run 1.8; survivor 100 (bank 1's held-spare flag) has a test since the release (see Status) | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks (17,356 registers) and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 19 of 19 crossing items, the shift mode searched since scan_en is timed there | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 6 of 4,764 arcs at the slow corner and 4 at the fast one differ by more than 30 ps: the scan_en arcs, where the model is the larger (by up to 0.77 ns of hold and 1.18 ns of setup at slow), and the hold arcs of s_axi_awaddr[4] and [5] at slow (40 ps); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 476 lines per 1,000 cycles, and 666 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads and for one read in eight corrected, and falls to 944 with 13.6% corrected at random.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. The two mutants that survived release 1.1's mutation check (a BIST read enable stuck high during BIST writes, a log macro's BIST compare stuck at equal) are planted faults that the bench catches, and run 1.4's mutation check passed both of its items; its counts were lost with its report, and a partial run on the same testbench caught 30 of 30 and 20 of 20. The early release of the core reset after por_n, the third survivor before release 1.0, is caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. The mends of release 1.5 change the RTL after the freeze for faults found at its ports, as the issue that reported them asks, and add 182 registers. At CORRECTORS = 1 the RTL now synthesizes to 135,107 cells, with 2.316 mm2 of standard cells in the scan-inserted netlist by the project's count (62.7% of the frozen outline of 2271.84 x 2952.18 um outside the macros); the floorplan check reads 2.313 mm2 in the floorplan's netlist, 62.57% (run 1.8).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, recovery, removal and hold in every mode and corner, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes. Since release 1.5 the faults found by simulation of the RTL at its ports are mended, each with a test in the testbench or the netlist runs that fails before the mend: the port admits a request at the edge after a response frees its place and passes a clean line ahead of corrector results into an empty completion order, an uncorrectable line takes one spare, a column failing in every row retires no spare, a window write of a table entry is not undone by the table scrub, a reset during BIST keeps the data sheet's quiet cycles around A_BIST_EN, the TAP captures BIST_STATUS as all zero or the whole last result, leaving test mode always resets for 8 cycles, and scan_en is timed in shift (runs/shift_scan_en.rst). The documents state the minimum reset pulse and the outcomes that the interface had left open.

![violations left by the router in release 1.5](runs/pictures/sru_violations.png)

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
