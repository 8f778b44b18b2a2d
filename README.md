# Narooma-SRU

Narooma-SRU is the symbol-ECC scrub and spare-row remap unit of the payload processor's packet buffer. It stores 992 lines of 512 bits in two banks of nine 512x64 SRAM macros, protects each line with a Reed-Solomon RS(72,64) code over GF(2^8) that corrects four symbol errors, scrubs both banks in idle cycles, counts corrected symbols per row and per symbol position, reports column faults and moves rows that keep failing to spare rows through SEC-DED-protected translation tables. It has a valid/ready request and response port, an AXI4-Lite slave, an IEEE 1149.1 TAP, March C- BIST of all 22 macros and full scan. It is implemented flat in IHP SG13G2 at 125 MHz.

![routed layout of release 1.1](runs/pictures/sru_routed.png)

## Release 1.1

Release 1.1 is the layout of commit 6bd37b0, built and judged by one `make signoff` in a fresh clone of the repository with no uncommitted changes, an empty build folder and the locked limits beside it (run 1.1, runs/release_1_1.rst). **The block is not signed off.** The sign-off command ended SIGNOFF FAIL: 20 checks passed; design and crossings failed, for the reasons below; routing, antenna, drc, lvs, slack, clocks, electrical and record stayed open on their pending rows; frozen, rebuilt, levels and faults had nothing to judge. Every figure below comes from that run unless the row names another.

Release 1.1 keeps release 1.0's synthesis, floorplan and placement (commit 7da5f97, runs/release.rst). After placement the scan ports are buffered beside their pins, the loads of tck get buffers in front of them, the stitcher keeps synchronizers' first stages off the ends of clock-domain sections, and a new ECO stage repairs slew, load and hold on the routed design and routes the repaired nets again (runs/burn_down.rst). Against release 1.0, router violations fell from 5,922 to 5,351, sign-off setup from -4.704 to -3.915 ns, hold from -0.163 to -0.051 ns, slew misses from 291 to 62 and load misses from 92 to 16, DRC from 1,540 to 1,189 and LVS shorts from 489 to 310, and every crossing item passes. Recovery, which release 1.0 met, now misses by up to 2.720 ns, because the ECO stage routed the reset tree's repaired nets round the same crowded places.

Commit 6bd37b0 also held a testbench that bound checkers to the kit's SRAM models, and the sign-off design check fails a bench that reaches inside the design; that was the run's one design failure. Commit 5a73835 takes the testbench back to that of release 1.0. The layout does not depend on the testbench, and a partial sign-off run on 5a73835 passed design, bench, coverage and mutants. Later commits change records and documents only.

## Status

The slice-row floorplan (strip k of both banks in one macro row, with the line logic in the west strip and the channels) replaced the first floorplan, whose layout did not route. What is still open, with its cause:

- Routing: the router leaves 5,351 violations after the ECO stage (the sign-off routing check counts 8,314 rule violations and 3,656 shorts), 2,961 of them around the gap between the macro columns and the slot through the table and log row, where bank 1's wires of rows 4 to 7 jog under the table and log row through its 20 um seam. A wider seam, with or without cells in it, and a wider gap made the routing worse (runs G1 to G3, runs/burn_down.rst). The routing stage's final congestion report counts 101,082 tracks of overflow, and 166 of 384 regions of 100 um are above 80% placed density: the west strip holds 1.61 mm2 of cells in 1.81 mm2. DRC (1,189 on 6 rules), LVS (310 shorts) and 208 antenna nets follow from these wires.
- Setup after routing: -3.915 ns at the slow corner in func, capture, bist and tap (1,687 endpoints), worst on the broadcast of the read-injection settings from u_regs to strip 7 of bank 1, on nets that routing took round crowded places; +0.160 ns after the clock tree.
- Recovery: -2.514 ns in func, bist and tap and -2.720 ns in shift and capture at the slow corner, on the core reset tree, whose repaired nets the ECO stage routed again.
- Hold: -0.051 ns at the fast corner on 13 BIST collar paths into the SRAMs' BIST address pins.
- Clocks: clock pin slew of 159 ps at the typical corner on 19 of 17,190 pins, against 150 ps; the data macros lead their capture registers by 0.241 to 0.486 ns (mean 0.336 ns) against 0.4 +- 0.1 ns.
- Electrical: 62 pins over their slew limit and 16 over their load limit at the slow corner, on nets that routing took round crowded places; tdi meets the TAP's logic with no buffer, as it did in release 1.0, where the cause was not read.
- Record: runs/signoff.csv still holds run T's figures.
- Mutants: two survive (below).

signoff/pending lists each open item with its figure and cause, and runs/ holds the records of the attempts made.

| target | limit | measured | where |
|---|---|---|---|
| clk_core 125 MHz, setup at the slow corner | slack >= 0 in every mode after routing | -3.915 ns in func, capture, bist and tap (1,687 of 37,328 endpoints); met in shift; +0.655 ns at typical; -2.604 ns by the flow's own extraction; +0.160 ns after the clock tree and repair | sign-off slack; open |
| hold at slow, typical and fast | slack >= 0 | -0.051 ns at fast (13 endpoints, BIST collar to SRAM paths); +0.022 ns by the flow's own extraction | sign-off slack; open |
| recovery and removal | slack >= 0 | recovery -2.514 ns in func, bist and tap, -2.720 ns in shift and capture (665 and 1,003 of 3,068 endpoints); removal met | sign-off slack; open |
| port timing on rsp_ready (DR-24, DR-28) | slack >= 0 | +0.29 ns setup at slow, +0.36 ns hold at fast, on the views of release 1.0; not read on release 1.1 | a timing session on the views (runs/release.rst) |
| static IR drop at the BIST power | 1.6% per rail | 1.085% on VDD, 1.015% on VSS at 288.6 mW over the BIST window | sign-off ir |
| scan chains | lengths within 1% | 2,117 to 2,118 flops in 8 chains (0.05%), 16 lockup latches; scan shift through the TAP passes on the final netlist | final checks, hand-over simulations |
| hold buffers | under 2% of cell area | 41,782 um2, 1.61% | final checks |
| clean read latency | 7 cycles | 6 | sign-off bench |
| corrected read latency | 22 cycles | 19 | sign-off bench |
| BIST length | under 6,000 cycles | 5,219 from the TAP in the bench; 5,131 from the TAP and 5,133 from AXI4-Lite on the final netlist | sign-off bench, hand-over simulations |
| throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench |
| outline | under 7 mm2, height 1.29 to 1.31 times the width, 6.687 to 6.727 mm2 at freeze | 2271.84 x 2952.18 um, 6.707 mm2, 1.2995 | sign-off goals |
| utilization | 62% of the core outside the macros | 62.47% by the netlist's cells; 67.6% after placement, 70.0% after the clock tree and repair, 70.4% after the ECO stage | floorplan and later stages |
| region density | no 100 um region above 80% | 166 of 384 above after placement (worst 99.6%), 178 at the end (worst 100%) | floorplan check, final checks; open |
| global route overflow (DR-10) | none on every layer | 101,082 tracks in the routing stage's final congestion report | routing stage; open |
| router violations | none | 11,948 after routing, 5,351 after the ECO stage | routing and ECO stages; open |
| routing | every net routed with no open or short | 8,314 rule violations and 3,656 shorts (release 1.0: 8,920 and 3,983) | sign-off routing; open |
| DRC | none (IHP: no waiver) | 1,189 on 6 rules (M2.b 399, M3.b 328, M4.b 281, M5.b 176, M1.b 3, M2.a 2) | sign-off drc; open |
| LVS | no short, no fault at the SRAMs' edges | 310 shorts; no open, no fault at any macro's edge | sign-off lvs; open |
| antenna | no net over the ratio | 208 nets (worst req_addr[1], ratio 1,374 against 200) | sign-off antenna; open |
| macro clock lead | 0.4 +- 0.1 ns | 0.241 to 0.486 ns, mean 0.336 ns | final checks; open |
| clock slew at the typical corner | 150 ps | 159 ps on 19 of 17,190 pins | sign-off clocks; open |
| slew, load, fanout, port buffers | Liberty's and the SDC's limits; every port buffered | 62 slew and 16 load misses at the slow corner (worst 5.335 ns and 741 fF); fanout met; tdi meets logic with no buffer (the 12 scan ports of release 1.0 are buffered) | sign-off electrical; open |
| cells | about 105,000 planned, at most 1.5 times that | 137,044 at CORRECTORS = 1 by the sign-off command, 137,036 by the project's own count | sign-off size; the plan's estimate corrected in doc/plan.rst |
| testbench | every run ends BENCH PASS | 16 of 16 items, on commits 6bd37b0 and 5a73835 | sign-off bench |
| coverage | 90% of lines and branches | 100% of lines and of branches, two unreachable default arms excluded with their reasons | sign-off coverage |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 19 of 20 (95%) on 5a73835 (partial run); 30 of 30 and 20 of 20 on 6bd37b0, whose bench the design check fails | sign-off mutants |
| equivalence of the routed netlist | proved | proved by the sign-off command's equiv and rtl checks and by the project's own proof (scan held off) | sign-off, make equiv |
| clock-domain crossings | every crossing by a listed scheme | 17 of 17 crossing items; the check failed on its stale pending row, which is removed | sign-off crossings |
| hand-off views | built by make, each agreeing with the others | 17 files, every view check passes | make views, views-check |
| timing models against the routed block | within a few tens of picoseconds | 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 1.005 ns of setup and 0.159 ns of hold at the slow corner); every other arc is within 7 ps at the slow corner and 3 ps at the fast one (46 arcs under timing exceptions not compared); open | make model-timing |

DR-4 stays open as stated: with every read corrected, the 10 response places admit 456 lines per 1,000 cycles, and 636 with one stuck column; the port rate of 1,000 lines per 1,000 cycles holds for clean reads.

Two mutants survive the sign-off command's mutation check (29 of 30 and 19 of 20, above its bars of 85% and 70%), and both are listed as weaknesses of the bench. A BIST read enable stuck high during BIST writes (mutant 5) changes only what one macro sees at its pins: an assertion in the SRAM wrappers and the bench's planted fault catch it, but the mutation run reads the RTL without assertions. A log macro's BIST compare stuck at equal (mutant 96) shows only with a faulty log macro, which the hand-over simulation of the netlist has (bist-log) and the sign-off bench has not. Checkers bound to the kit's SRAM models caught both (commit 6bd37b0, 30 of 30 and 20 of 20), but a bench may not reach inside the design, so they were taken out again. A project model of the macros, built round the kit's behavioral core with the checks inside and named in the sign-off configuration, also caught both in a trial outside the repository. It was not adopted, because its faulty word was switched from the bench through a package that the model reads, which is the same reach inside the design by another way. The early release of the core reset after por_n, the third survivor before release 1.0, is caught by the bench's check of the first accepting edge.

RTL freeze: the RTL was frozen at commit 40f92d0. One change was made under the freeze, with run T's congestion report as its reason: commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row. At CORRECTORS = 1 the RTL now synthesizes to 137,036 cells, with 2.312 mm2 of standard cells in the scan-inserted netlist, 62.5% of the frozen outline of 2271.84 x 2952.18 um (runs/synthesis.rst).

What is closed: the specification (doc/), the reference model and its known vectors, the Murphi models, the RTL of every unit at full size, the testbench with its runs and full line and branch coverage, the regression at CORRECTORS = 2 and 3, the mutation check, the constraints of the five modes, the slice-row floorplan and its check, the flow from synthesis to a routed and merged GDS with the scripted ECO stage, clock-domain crossings, buffered ports, equivalence of the routed netlist with the RTL, the own checks of the final netlist, the hand-off views with their consistency check, and the integration notes.

![violations left by the router in release 1.1](runs/pictures/sru_violations.png)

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
