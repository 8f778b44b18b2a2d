Release 1.7 (run 1.10)
======================

Release 1.7 is the layout of commit b40991b, whose RTL gives a spare that reads back wrong a second copy before it is retired, so that a column that starts failing during a remap retires no spare. The release clone was made at that commit with an empty build folder and the locked limits beside it, and ``make signoff SIGNOFF_RECORD=--record`` built the flow at 8 threads (run 1.10: synthesis to the final stage 03:58 to 04:28, views 04:29) and ran the sign-off command (``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``, 04:29 to 05:31) and the own checks. The layout was run anew from synthesis with release 1.6's flow. No ECO was made on release 1.6's layout, so no ECO scripts or patches for it exist. runs/signoff_excerpt.txt holds the command's printed lines.

The verdict is SIGNOFF OPEN. 23 checks passed (lock, size, placement, structure, design, grid, equiv, bench, coverage, crossings, rtl, gatesim, macros, power, parasitics, corners, mutants, ir, exceptions, clocks, constrained, sdc, goals), and routing, antenna, drc, lvs, slack and electrical are open on their rows. The record check wrote runs/signoff.csv.

Of the own checks in the target (05:31 to 05:41), route-check (223 router violations and setup -3.333 ns, both listed; hold +0.050 ns), power-sources-check, final-checks (chains, scan, scan-exit, x, tap, bist and the hold buffers passed; the macro clock lead, the utilization rule and the region density failed, all listed), equiv, handover-sims (7 of 7) and views-check passed. model-timing failed on the four scan_en arcs at both corners, and at the slow corner also on the hold arc of s_axi_awaddr[8] (model 1.097 ns, routed 1.055 ns). The port timing of rsp_ready and req_valid in the table below was read by report_checks from each port in a timing session on this run's sign-off layout, parasitics and func constraints.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6 (run 1.9, runs/release_1_6.rst)
     - release 1.7 (run 1.10)
   * - cells, synthesis and final
     - 138,292 and 171,665
     - 138,372 by the project's count (129,847 without buffers), 138,380 by the sign-off command (129,853 logic cells); 168,858 at the final stage
   * - setup, slow (ns)
     - -2.971 (2,095 of 37,680 endpoints), u_bank0.u_strip0.inject to u_bank0.u_syndrome.syndrome[4]; -2.309 by the final stage
     - -4.100 (1,294 of 37,684 endpoints in func, bist and tap; 1,250 in capture), u_bank1.u_strip6.inject to u_rsp_queue.entry_data[0][442]; -3.333 by the final stage's extraction
   * - setup, typical and fast (ns)
     - +0.396 and +1.444
     - +0.770 and +1.432
   * - output setup, slow (ns)
     - -0.748 on 456 of 570 outputs
     - -0.116 on 4 of 570 outputs, worst rsp_rdata[500]
   * - hold (ns)
     - -0.059 at fast (35 endpoints), -0.028 at typical; -0.018 by the final stage
     - -0.058 at fast (53 endpoints) and -0.003 at typical (1), worst req_wdata[51] into u_req_port.e0_wdata[51]; +0.117 at slow; +0.050 by the final stage's extraction
   * - hold in shift (ns)
     - output hold -0.213 at fast (irq)
     - met, +0.056 at fast
   * - port timing, rsp_ready and req_valid (ns), a timing session on the sign-off layout
     - rsp_ready +0.07 setup at slow, +0.24 hold at fast; req_valid +0.37 and +0.22
     - rsp_ready +0.21 setup at slow (to u_rsp_queue.rsp_rdata[455]), +0.11 hold at fast; req_valid -0.004 setup at slow (to u_req_port.e0_valid, +0.39 into req_ready), +0.17 hold at fast
   * - recovery and removal (ns)
     - met
     - recovery -0.478 at slow in shift and capture, on 32 of 3,079 endpoints from por_n to bank 0's table collar (u_remap0.u_table.u_collar); met in func, bist and tap; removal met
   * - clocks
     - 170 ps clock pin slew on 1 pin, open
     - every item passes: clock pin slew 141.9 ps, skew 0.492 ns, port skew 0.306 ns
   * - electrical, slow
     - 14 slew (worst 3.693 ns), 15 load (worst 452.1 fF)
     - 13 slew (worst wire26988's input, 5.153 ns), 17 load (worst load_slew12645's output, 433.7 fF); typical 5 and 3; fast 2 and 2
   * - routing (rule violations, shorts)
     - 5,246 and 2,200
     - 343 and 142
   * - DRC
     - 758 on 5 rules
     - 48 (M2.b 19, M3.b 12, M4.b 10, M5.b 7)
   * - LVS shorts
     - 224
     - 69, no open
   * - antenna nets
     - 113
     - 69
   * - power (mW), IR drop
     - 289.6, 1.033% VDD, 1.030% VSS
     - 289.2, 1.053% VDD, 1.109% VSS
   * - router violations, final stage
     - 3,236 (9,262 after the routing stage)
     - 223 (787 after the routing stage)
   * - overflow, routing stage
     - 78,668 tracks
     - 75,389 tracks in its last global route
   * - macro clock lead (own check)
     - 0.529 to 1.403 ns, mean 0.904 ns, fails
     - 0.216 to 0.552 ns, mean 0.405 ns, fails
   * - hold buffers (own check)
     - 2.32%, fails
     - 39,296 um2, 1.50%, passes
   * - region density (own check)
     - 170 after placement, 182 at the end
     - 164 after placement (worst 99.7%), 177 at the end
   * - utilization rule (own check)
     - 62.99%, fails
     - 62.99% against 62% +- 0.5%, fails
   * - scan chains
     - 2,138 to 2,139 flops, 17,107 in all
     - 2,138 to 2,139 flops, 17,109 in all, 16 lockup latches
   * - mutants
     - 30 of 30 and 19 of 20; survivor 97
     - 30 of 30 and 19 of 20, survivor 90 (below)

What release 1.7 found
----------------------

- The mend's test: the testbench of this release, built with release 1.6's scrubber (rtl/sru_scrub.sv as it stood at commit d2b0a96) in place of the mended one, fails the column run at the first timing of its sweep that falls between the copy read and the last read-back (bank 0 row 12, the INJ_CTRL write launched 42 cycles after the scrubber's enable: SPARES reads 16 spares of bank 0 used), and passes the remap run. With the mended scrubber the column run passes at CORRECTORS = 1 (make bench) and 3 (make bench-correctors): every one of the 30, 30 and 23 timings of the three sweeps, with the INJ_CTRL response from 4 cycles before the closure to 54 (40 for the clean row) after it, ends in spare 496 with no spare retired, in closures of 28 to 53 cycles (14 to 38 for the clean row).
- Synthesis: with the second copy the scrubber gains one register and a few gates. The flat synthesis gives 138,372 cells by the project's count, 80 more than release 1.6, and the scan-inserted netlist fills 62.99% of the frozen outline, as before.
- Routing: this netlist routes far better than release 1.6's. The routing stage's five iterations left 787 violations and the ECO stage ended at 223: about 100 in the gap between the columns at x 1,400 to 1,500 um, about 65 where the west strip meets the channel at x 500 to 700 um, y 1,500 to 1,600 um, and 30 at x 600 to 700 um, y 2,500 to 2,600 um; the violation picture shows them. Sign-off routing, DRC, LVS and antenna fell in proportion.
- ECO stage: its first round started from -3.907 ns of setup and -0.212 ns of hold on the routed wires and inserted 1,250 hold buffers, the second 499; hold buffers take 1.50% of the cell area and the final stage's hold is +0.050 ns. No delay cells sit on the response outputs this time, and output setup misses by 0.116 ns on 4 outputs only.
- Slack: the worst setup path runs from bank 1's read-injection flag of strip 6 to the response place register entry_data[0][442], and one cell on it (_124828_, an a22oi_1) takes 4.0 ns, because it drives a long net that repair left over its load limit (397 fF against 300 fF, 5.1 ns of slew); it is the second-worst load miss of the electrical check. The recovery miss from por_n in shift and capture runs through a chain of about 30 repair buffers to bank 0's table collar, a reset tree strung out by repair; neither cause has been mended.
- Clocks: every clock item passes, and the data macros lead their capture registers by 0.216 to 0.552 ns (mean 0.405 ns), inside the target on average but outside it at both ends.
- Mutants: mutant 9 holds u_scrub0.recopied at 0, so that a spare of bank 0 that fails its read-back is copied again forever; the remap run's bank 0 spare that fails its read-back (spare 506) catches it. Survivor 90 of the control draw inverts bit 2 of wait_count's value under srst or restart in u_scrub0 (4 instead of 0). By reasoning, not by a proof: wait_count is read only through wait_next, which is 0 while row_open is 0, and the same edge clears row_open, so the value 4 is overwritten at the first edge after the reset ends, before anything reads it; no test at the ports can tell the mutant apart. It is listed, and no test was added. Survivor 97 of release 1.6 was set aside by the command's own rule and redrawn.

The bench check ran 16 of 16 items in 14.8 s of RTL simulation; the column run is the longest at 249,974 cycles. Coverage reads 100% of 1,621 lines and 772 branches, and gatesim passed 24 of 24 items.

Pictures: runs/pictures/sru_routed.png and sru_violations.png are drawn by ``make pictures-routed`` from this run's final layout (223 violations drawn), and sru_ir_drop.png by scripts/ir_map.py from this run's voltage tables (VDD left, VSS right, blue no drop, red the worst 13.3 mV).

Not run in this release: the kit's extra DRC rules (left out above 10,000 cells, as in every release).
