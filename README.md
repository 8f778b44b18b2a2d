# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.4](runs/pictures/sru_routed.png)

## Release 1.4

Release 1.4 is the layout of commit 28fc41e, built and judged by one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of the repository with no uncommitted changes, an empty build folder and the locked limits beside it (run 1.7, runs/release_1_4.rst). **The block is not signed off.** The sign-off command ended `SIGNOFF FAIL`: 22 checks passed (lock, size, placement, structure, design, grid, bench, equiv, coverage, macros, gatesim, crossings, parasitics, corners, mutants, power, rtl, ir, exceptions, constrained, sdc, goals); routing, antenna, drc, lvs, slack and electrical stay open on their rows in signoff/pending; clocks failed on its pending row alone, since all 52 of its measured items passed and nothing was left under the row, which the records commit after the run removes; a partial run (`signoff run --only clocks`) at that commit on the same layout passed clocks with 52 of 52 items. The record check wrote runs/signoff.csv. Every figure below comes from that run unless the row names another.

Release 1.4 keeps the synthesis of releases 1.0 to 1.3. Against release 1.3 it keeps the slot through the table and log row and the seam under it for repair buffers, as the rows between the columns were, and its ECO stage repairs slew and load on the extracted routes with 10% of the limit in hand instead of half (runs/slot_eco.rst); the flow's extraction takes the technology LEF's via resistance since commit 9234b33. Against release 1.3: router violations at the final stage 238 (was 1,776), sign-off's routing 368 rule violations and 167 shorts (was 2,622 and 1,182), DRC 63 (was 458), LVS shorts 53 (was 103), setup at the slow corner -2.414 ns (was -3.225 ns), recovery and hold met in every mode and corner, clock pin slew 138 ps and the clocks check passes, electrical 9 slew and 14 load misses (was 33 and 4); antenna got worse (85 nets, was 71), and an output budget misses on sts_bist_fail (-0.555 ns).

Later commits change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 238 violations at the final stage (sign-off routing: 368 rule violations and 167 shorts), 149 of them where the first and the middle channel meet the west strip at bank 0's column, where bank 0's vertical signals turn round the column's west end into a full west strip, and 69 in the gap and the slot under the table and log row. The routing stage's final congestion report counts 78,730 tracks of overflow, and 176 of 384 regions of 100 um are above 80% placed density at the end. DRC (63 on 5 rules), LVS (53 shorts) and the antenna nets follow from these wires in part.
- Setup after routing: -2.414 ns at the slow corner in func, capture, bist and tap (1,638 endpoints), worst from the remap table's capture registers `u_remap0.u_table.captured[2]` to bank 0 strip 0's `A_ADDR[7]`, through the translation logic and a buffer tree with long wires over bank 0's column; met at typical and fast. The output budget of sts_bist_fail misses by 0.555 ns at the slow corner.
- Antenna: 85 nets over the ratio (3 input ports, 82 internal nets); the ECO stage's diode repair reported 73 nets in its last round that it could not mend.
- Clocks: the data macros lead their capture registers by 0.166 to 0.511 ns (mean 0.383 ns) against 0.4 +- 0.1 ns, 7 of 18 outside; the tree is balanced on estimates, and on the extracted routes bank 0's macros of strips 0 to 4 arrive late behind long branch wires. Clock pin slew and port skew pass.
- Electrical: 9 pins over their slew limit (worst 4.094 ns at the inject registers of bank 1's strips 4 and 5) and 14 over their load limit (worst 329.4 fF) at the slow corner; fanout passes and every port is buffered.
- Timing models: model-timing differs on the 4 scan_en arcs at the slow corner and 3 at the fast one.

signoff/pending lists each open item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -2.414 ns in func, capture, bist and tap (1,638 of 37,329 endpoints, u_remap0.u_table.captured[2] to bank 0 strip 0's A_ADDR[7]); met in shift; +0.815 ns at typical, +1.337 ns at fast; -1.761 ns by the flow's own extraction; output setup -0.555 ns on sts_bist_fail (2 endpoints) | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | +0.033 ns at fast, +0.075 ns at typical, +0.121 ns at slow; +0.018 ns by the flow's own extraction | sign-off slack |
| recovery and removal | slack >= 0 | met in every mode and corner: recovery +1.830 ns in func, bist and tap and +1.254 ns in shift and capture at the slow corner; removal +0.589 ns at fast | sign-off slack |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.056 ns setup at slow (to u_rsp_queue.rsp_tag[7]) and +0.247 ns hold at fast (to u_rsp_queue.rsp_rdata[266]), read from run 1.7's slack tables in func, where rsp_ready starts the worst path of 16 endpoints at slow and 23 at fast; paths from rsp_ready to endpoints whose worst path starts elsewhere are not read | sign-off slack tables of run 1.7 |
| static IR drop at the BIST power | 1.6% per rail | 1.010% on VDD, 1.024% on VSS at 287.7 mW over the BIST window | sign-off ir, power |
| scan chains | lengths within 1% | 2,117 to 2,118 flops in 8 chains (0.05%), 16 lockup latches, from the scan insertion of the same netlist as release 1.2; the final checks' chain item and scan shift through the TAP pass on release 1.4's final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 50,359 um2, 1.93% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; the hand-over simulations from the TAP and AXI4-Lite pass on the final netlist of release 1.4 | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.47% by the netlist's cells; 67.6% after placement and 70.0% after the clock tree and repair on release 1.2's placement; 2.607 mm2 of cells at the end of release 1.4 | floorplan and later stages, sign-off record |
| region density | no 100 um region above 80% | 167 of 384 above after placement (worst 99.6%), 176 at the end (worst 100%, at (10, 2611) um) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 78,730 tracks in the routing stage's final congestion report (release 1.3: 87,076) | routing stage; open |
| router violations | none | 238 at the final check after the ECO stage's two rounds (release 1.3: 1,776) | routing and ECO stages; open |
| routing | every net routed with no open or short | 368 rule violations and 167 shorts; no open | sign-off routing; open |
| DRC | none (IHP: no waiver) | 63 on 5 rules (M2.b 25, M3.b 17, M4.b 11, M5.b 7, M1.b 3) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 53 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 85 nets (such as s_axi_wstrb[1], ratio 315.83 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.166 to 0.511 ns, mean 0.383 ns, 7 of 18 outside | final checks; open |
| clock slew at the typical corner | 150 ps | 138 ps, none of 17,190 pins over; port skew within its limits | sign-off clocks (passed 52 of 52 in a partial run at commit e00e248) |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 9 slew and 14 load misses at the slow corner (worst 4.094 ns and 329.4 fF), 3 slew misses at typical and at fast; fanout met; every port buffered (26 of 46 items passed) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 137,044 at CORRECTORS = 1 by the sign-off command, 137,036 by the project's own count; 169,378 after the ECO stage | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items | sign-off bench |
| coverage | 90% of lines and branches | 5 of 5 items passed; 100% of 1,587 lines and 746 branches in an earlier partial run on the same testbench, two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | both items passed in run 1.7; 30 of 30 and 20 of 20 in a partial run on the testbench of commit 4445dcb | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 17 of 17 crossing items | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at the slow corner and 3 at the fast one differ by more than 30 ps, all on scan_en, where the model is the larger (up to 1.044 ns of hold and 0.423 ns of setup at the slow corner); every other arc is within 10 ps at the slow corner and 8 ps at the fast one (worst s_axi_awaddr[11] setup, 9.8 ps at slow; 46 arcs under timing exceptions not compared); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 456 lines per 1,000 cycles, and 636 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads.

The testbench runs on a project model of the two SRAM macro types (tb/models/sram_macros.sv, named in the sign-off configuration), built round the kit's behavioral core. The model reports a BIST access with both read and write enables, and under its own plusargs it reads a stuck bit on BIST reads from its second BIST session on; the bist run makes bank 0's log macro faulty that way and reads the fail map, status and addresses through AXI4-Lite and the TAP. The bench reaches nowhere inside the design, and the design check passes. The two mutants that survived release 1.1's mutation check (a BIST read enable stuck high during BIST writes, a log macro's BIST compare stuck at equal) are planted faults that the bench catches, and run 1.4's mutation check passed both of its items; its counts were lost with its report, and a partial run on the same testbench caught 30 of 30 and 20 of 20. The early release of the core reset after por_n, the third survivor before release 1.0, is caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. At CORRECTORS = 1 the RTL now synthesizes to 137,036 cells, with 2.312 mm2 of standard cells in the scan-inserted netlist, 62.5% of the frozen outline of 2271.84 x 2952.18 um (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, recovery, removal and hold in every mode and corner and the clocks check (clock pin slew and port skew) since release 1.4, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes.

![violations left by the router in release 1.4](runs/pictures/sru_violations.png)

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
