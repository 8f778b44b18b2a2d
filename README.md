# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.2](runs/pictures/sru_routed.png)

## Release 1.2

Release 1.2 is the layout of commit 7442b20, built and judged by one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of the repository with no uncommitted changes, an empty build folder and the locked limits beside it (run 1.4, runs/release_1_2.rst). **The block is not signed off.** The sign-off command printed no verdict: about 74 minutes in, with partial runs of this session beside it, the machine ran out of memory and killed it, after lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings, gatesim, macros, corners, mutants and rtl had passed and antenna, drc, lvs, slack and electrical had stayed open on their pending rows. Every figure below comes from that run unless the row names another.

Release 1.2 keeps the synthesis, floorplan and placement of releases 1.0 and 1.1. Its clock tree stage takes down the trees of buffers and inverter pairs that setup repair had strung along the reset nets (the core reset 44 levels deep) and behind one tie cell (3,799 repeaters driving 14,108 constant reset pins, 5.5% of all signal wire), builds a clustered buffer tree for each reset and gives constants one tie cell for each cluster of loads; it buffers again the input ports whose buffers repair took out (tdi among them). The macros' hold margin now covers their A_BIST_CLK pins, antenna diodes go in at global route and in the ECO stage, and the testbench runs on a project model of the SRAM macros that catches the two mutants that survived before (runs/trees.rst). Against release 1.1, the routing stage's overflow fell from 104,020 to 92,721 tracks, router violations after the ECO stage from 5,351 to 3,728, antenna nets from 208 to 73, DRC from 1,189 to 975 and LVS shorts from 310 to 296. Setup at the slow corner is worse (-6.370 against -3.915 ns) and recovery still misses (-4.887 ns); the reset tree's upper buffers were sized down to drive 1 in the clock tree stage, which commit 6a0a7a1 corrects.

Run 1.4's power, ir and parasitics checks could not read five restored port buffers, whose instance names held text after a bracket (`port_buffer_req_addr[9]11603`), and stopped. Commits 3f9ecb6 and 501304c rename such instances in the final stage and write the hand-off views from its database; the layout is unchanged. Partial sign-off runs on run 1.4's layout at commit 501304c judged those checks again: parasitics (no net without parasitics), power (288.5 mW) and ir pass, and slack and electrical read the same figures as run 1.4; clocks stays open. A third partial run, of routing, sdc, constrained, exceptions and goals, had not ended when this release was recorded, so those checks were not judged on release 1.2.

Later commits: 6a0a7a1 changes the clock tree stage (the reset tree's buffers keep their size, and the tree is held through hold repair). Laid out from the same placement without sign-off (run X7), the flow's own timing read recovery -1.009 ns, setup -1.839 ns and 2,771 router violations against run 1.4's -3.831 ns, -4.326 ns and 3,728. The rest change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 3,728 violations after the ECO stage (the sign-off routing check did not end on release 1.2; on release 1.1 it counted 8,314 rule violations and 3,656 shorts), 2,345 of them around the gap between the macro columns and the slot through the table and log row (x 1,300 to 1,500 um, y 900 to 1,500 um) and 1,082 in bank 0's channels, where the partial syndrome logic of each strip meets bank 0's syndrome register. The routing stage's final congestion report counts 92,721 tracks of overflow, and 166 of 384 regions of 100 um are above 80% placed density: the west strip holds 1.61 mm2 of cells in 1.81 mm2. DRC (975 on 5 rules), LVS (296 shorts) and 73 antenna nets follow from these wires.
- Setup after routing: -6.370 ns at the slow corner in func, capture, bist and tap (1,350 endpoints), worst from `u_scrub0.sweep` to `u_scrub0.candidates[4]`, through an a221oi_1 that drives a long wire with a 2.9 ns slew after the ECO stage routed its net again; -1.176 ns at typical; +0.073 ns after the clock tree.
- Recovery: -3.797 ns in func, bist and tap from the core reset synchronizer and -4.887 ns in shift and capture from por_n, at the slow corner, through the rebuilt reset tree, whose upper buffers the clock tree stage's repair had sized down to drive 1 (corrected in commit 6a0a7a1, not yet signed off).
- Hold: -0.044 ns at the fast corner on 7 BIST collar paths into the SRAMs' A_BIST_ADDR pins, although the flow repairs them with the macros' hold margin; the flow's extraction has one RC corner, and the sign-off command takes 0.88 times its capacitance at the fast corner.
- Clocks: clock pin slew at the typical corner up to 181 ps on 24 of 17,190 pins against 150 ps (worst `u_bank1.u_strip8.captured[10]`; release 1.1: 159 ps on 19), in the crowded channels; port skew passes; the data macros lead their capture registers by 0.291 to 0.521 ns (mean 0.381 ns), 2 of 18 outside 0.4 +- 0.1 ns (release 1.1: 8).
- Electrical: 70 pins over their slew limit (worst 4.695 ns) and 18 over their load limit (worst 943 fF) at the slow corner, on nets that routing took round crowded places; every port is buffered.
- Record: runs/signoff.csv still holds run T's figures; the run that was to renew it (`--record`) was killed before it wrote the file.

signoff/pending lists each open item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -6.370 ns in func, capture, bist and tap (1,350 of 37,328 endpoints); met in shift; -1.176 ns at typical (2 endpoints); -4.326 ns by the flow's own extraction; +0.073 ns after the clock tree and repair | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.044 ns at fast (7 endpoints, BIST collar to the SRAMs' A_BIST_ADDR); +0.050 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | recovery -3.797 ns in func, bist and tap (238 of 3,068 endpoints), -4.887 ns in shift and capture (352), -0.086 ns at typical in shift and capture; removal met | sign-off slack; open |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.29 ns setup at slow, +0.36 ns hold at fast, on the views of release 1.0; not read on releases 1.1 and 1.2 | a timing session on the views (runs/release.rst) |
| static IR drop at the BIST power | 1.6% per rail | 1.096% on VDD, 1.082% on VSS at 288.5 mW over the BIST window | sign-off ir (partial run on run 1.4's layout) |
| scan chains | lengths within 1% | 2,117 to 2,118 flops in 8 chains (0.05%), 16 lockup latches; scan shift through the TAP passes on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 48,795 um2, 1.87% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.47% by the netlist's cells; 67.6% after placement, 70.0% after the clock tree and repair, 70.6% after the ECO stage | floorplan and later stages |
| region density | no 100 um region above 80% | 166 of 384 above after placement (worst 99.6%), 177 at the end (worst 100%) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 92,721 tracks in the routing stage's final congestion report (release 1.1: 104,020) | routing stage; open |
| router violations | none | 4,361 after routing, 3,728 after the ECO stage | routing and ECO stages; open |
| routing | every net routed with no open or short | not judged on release 1.2 (the partial run had not ended); release 1.1: 8,314 rule violations and 3,656 shorts | sign-off routing; open |
| DRC | none (IHP: no waiver) | 975 on 5 rules (M2.b 331, M3.b 270, M4.b 223, M5.b 149, M1.b 2) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 296 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 73 nets (such as s_axi_wstrb[1], ratio 318.95 against 200; release 1.1: 208) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.291 to 0.521 ns, mean 0.381 ns, 2 of 18 macros outside | final checks; open |
| clock slew at the typical corner | 150 ps | 181 ps on 24 of 17,190 pins (release 1.1: 159 ps on 19) | sign-off clocks (partial run on run 1.4's layout); open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 70 slew and 18 load misses at the slow corner (worst 4.695 ns and 943 fF); fanout met; every port buffered (16 of 46 items, the fanout and port items, passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 137,044 at CORRECTORS = 1 by the sign-off command, 137,036 by the project's own count | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items in run 1.4 | sign-off bench |
| coverage | 90% of lines and branches | 100% of 1,587 lines and 746 branches, two unreachable default arms excluded with their reasons (partial run on the same testbench); coverage passed in run 1.4 | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 20 of 20 in a partial run on the testbench of commit 4445dcb before it was committed; both items passed in run 1.4, whose counts were lost with its report | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 17 of 17 crossing items | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 0.953 ns of setup and 0.347 ns of hold at the slow corner); every other arc is within 6 ps at the slow corner and 3 ps at the fast one (46 arcs under timing exceptions not compared); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 456 lines per 1,000 cycles, and 636 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. The two mutants that survived release 1.1's mutation check (a BIST read enable stuck high during BIST writes, a log macro's BIST compare stuck at equal) are planted faults that the bench catches, and run 1.4's mutation check passed both of its items; its counts were lost with its report, and a partial run on the same testbench caught 30 of 30 and 20 of 20. The early release of the core reset after por_n, the third survivor before release 1.0, is caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. At CORRECTORS = 1 the RTL now synthesizes to 137,036 cells, with 2.312 mm2 of standard cells in the scan-inserted netlist, 62.5% of the frozen outline of 2271.84 x 2952.18 um (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes.

![violations left by the router in release 1.2](runs/pictures/sru_violations.png)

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
