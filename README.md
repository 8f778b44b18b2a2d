# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.3](runs/pictures/sru_routed.png)

## Release 1.3

Release 1.3 is the layout of commit a56b586, built and judged by one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of the repository with no uncommitted changes, an empty build folder and the locked limits beside it (run 1.6, runs/release_1_3.rst). **The block is not signed off.** The sign-off command ended `SIGNOFF OPEN`: 22 checks passed (lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings, gatesim, macros, corners, mutants, rtl, power, ir, parasitics, sdc, constrained, exceptions, goals); routing, antenna, drc, lvs, slack, clocks and electrical stay open on their rows in signoff/pending; the record check wrote runs/signoff.csv. Every figure below comes from that run unless the row names another.

Release 1.3 keeps the synthesis, floorplan and placement of releases 1.0 to 1.2. The clock tree stage keeps the reset trees' buffers at their size and holds the trees through its repairs; the ECO stage holds them through its own repairs, repairs setup on the extracted routes with the cells held in place, and runs two rounds; the clock tree's drive-1 buffers take drive 2; and both clock pins of each data macro (A_CLK and A_BIST_CLK) get the early macro clock (runs/trees.rst, runs/eco_rounds.rst). Against release 1.2: recovery closed in the functional modes (one endpoint at -0.227 ns in shift and capture, was -4.887 ns on 352), setup at the slow corner -3.225 ns (was -6.370 ns), the A_BIST_ADDR hold misses are gone, clock pin slew 154 ps on 4 pins (was 181 ps on 24), electrical 33 slew and 4 load misses (was 70 and 18), DRC 458 (was 975), LVS shorts 103 (was 296), router violations 1,776 at the final check (was 3,728), antenna 71 nets (was 73). The macro clock lead got worse (0.247 to 0.717 ns, failing the own check).

Later commits: 9234b33 makes the flow's extraction take the technology LEF's via resistance (20 ohm), which the platform's RC settings had overwritten with 0.002 ohm; the flow's timing had therefore read better than sign-off's (setup -1.039 against -3.225 ns, hold +0.087 against -0.115 ns on the path checked). With it, the flow's final timing on release 1.3's routed database reads setup -3.212 ns, and its larger repair left 3,903 router violations (run X11); it is not signed off, and the continuous integration of the current commit runs this flow, whose routing check reads against the pending list. The rest change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 1,776 violations at the final stage (sign-off routing: 2,622 rule violations and 1,182 shorts), 1,265 of them in the gap between the macro columns and the slot through the table and log row (x 1,200 to 1,600 um, y 800 to 1,400 um); bank 0's channels hold about 180. The routing stage's final congestion report counts 87,076 tracks of overflow, and 177 of 384 regions of 100 um are above 80% placed density: the west strip holds 1.61 mm2 of cells in 1.81 mm2. DRC (458 on 5 rules), LVS (103 shorts) and 71 antenna nets follow from these wires.
- Setup after routing: -3.225 ns at the slow corner in func, capture, bist and tap (2,050 endpoints), worst from `u_scrub0.buffer_load` to `u_scrub0.buffer[40]`; the partial syndrome chains and the BIST collars' compare paths carry long wires between strips. The flow timed on too small a via resistance until commit 9234b33, so its repairs aimed at a better figure than sign-off reads.
- Recovery: -0.227 ns in shift and capture on one endpoint from por_n; met in func, bist and tap.
- Hold: -0.056 ns at the fast corner on 14 paths from `u_scrub0.buffer` into bank 0 strip 0's A_DIN, for the same extraction cause.
- Clocks: clock pin slew at the typical corner up to 154 ps on 4 of 17,190 pins against 150 ps; port skew passes; the data macros lead their capture registers by 0.247 to 0.717 ns (mean 0.492 ns) against 0.4 +- 0.1 ns since A_BIST_CLK is early too (run 1.5 without that change met it); the cause is not traced yet.
- Electrical: 33 pins over their slew limit (worst 3.641 ns) and 4 over their load limit (worst 526 fF) at the slow corner, and 6 BIST inputs of one macro at the fast corner; every port is buffered.
- Timing models: model-timing differs on the 4 scan_en arcs.

signoff/pending lists each open item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -3.225 ns in func, capture, bist and tap (2,050 of 37,328 endpoints, u_scrub0.buffer_load to u_scrub0.buffer[40]); met in shift; +0.432 ns at typical; -1.039 ns by the flow's own extraction, which took the platform's via resistance (-3.212 ns with the LEF's, run X11) | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.056 ns at fast (14 endpoints, u_scrub0.buffer into bank 0 strip 0's A_DIN); +0.061 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | met in func, bist and tap; -0.227 ns in shift and capture (1 of 3,068 endpoints, por_n to u_bank1.u_strip4.u_collar.fail_address[4]); removal met | sign-off slack; open |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.29 ns setup at slow, +0.36 ns hold at fast, on the views of release 1.0; not read on releases 1.1 to 1.3 | a timing session on the views (runs/release.rst) |
| static IR drop at the BIST power | 1.6% per rail | 1.020% on VDD, 0.976% on VSS at 284.7 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,117 to 2,118 flops in 8 chains (0.05%), 16 lockup latches, from the scan insertion of the same netlist as release 1.2; the final checks' chain item and scan shift through the TAP pass on release 1.3's final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 43,887 um2, 1.69% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; the hand-over simulations from the TAP and AXI4-Lite pass on the final netlist (release 1.2 counted 5,131 and 5,133) | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.47% by the netlist's cells; 67.6% after placement, 70.0% after the clock tree and repair (release 1.2's figures; the placement is the same); 2.604 mm2 of cells at the end of release 1.3 | floorplan and later stages, sign-off record |
| region density | no 100 um region above 80% | 166 of 384 above after placement (worst 99.6%), 177 at the end (worst 100%, at (110, 1711) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 87,076 tracks in the routing stage's final congestion report (release 1.2: 92,721) | routing stage; open |
| router violations | none | 1,776 at the final check after the ECO stage's two rounds (release 1.2: 3,728) | routing and ECO stages; open |
| routing | every net routed with no open or short | 2,622 rule violations and 1,182 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 458 on 5 rules (M2.b 166, M3.b 130, M4.b 95, M5.b 65, M1.b 2) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 103 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 71 nets (such as s_axi_awaddr[7], ratio 324.37 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.247 to 0.717 ns, mean 0.492 ns (run 1.5 without the early A_BIST_CLK met it) | final checks; open |
| clock slew at the typical corner | 150 ps | 154 ps on 4 of 17,190 pins (release 1.2: 181 ps on 24) | sign-off clocks; open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 33 slew and 4 load misses at the slow corner (worst 3.641 ns and 526 fF), 6 BIST inputs of one macro over 0.38 ns at fast; fanout met; every port buffered (16 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 137,044 at CORRECTORS = 1 by the sign-off command, 137,036 by the project's own count; 170,076 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed; 100% of 1,587 lines and 746 branches in an earlier partial run on the same testbench, two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | both items passed in run 1.6; 30 of 30 and 20 of 20 in a partial run on the testbench of commit 4445dcb | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 17 of 17 crossing items | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 0.953 ns of setup and 0.347 ns of hold at the slow corner); every other arc is within 6 ps at the slow corner and 3 ps at the fast one (46 arcs under timing exceptions not compared); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 456 lines per 1,000 cycles, and 636 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. The two mutants that survived release 1.1's mutation check (a BIST read enable stuck high during BIST writes, a log macro's BIST compare stuck at equal) are planted faults that the bench catches, and run 1.4's mutation check passed both of its items; its counts were lost with its report, and a partial run on the same testbench caught 30 of 30 and 20 of 20. The early release of the core reset after por_n, the third survivor before release 1.0, is caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. At CORRECTORS = 1 the RTL now synthesizes to 137,036 cells, with 2.312 mm2 of standard cells in the scan-inserted netlist, 62.5% of the frozen outline of 2271.84 x 2952.18 um (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes.

![violations left by the router in release 1.3](runs/pictures/sru_violations.png)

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
