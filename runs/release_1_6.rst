Release 1.6 (run 1.9)
=====================

Release 1.6 is the layout of commit 74611d1, which mends the spare rows' read-back: a copy that read uncorrectable is no longer judged by its read-back, so a column that fails in every row and is not yet reported retires no spare under an uncorrectable line. The release clone was made at that commit with an empty build folder and the locked limits beside it, and ``make signoff SIGNOFF_RECORD=--record`` built the flow at 8 threads (run 1.9: synthesis to the final stage 17:44 to 18:23, views 18:25) and ran the sign-off command (``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``, 18:25 to 19:24) and the own checks. The layout was run anew; release 1.5's database was not kept, so no ECO was made on it. The flow is release 1.5's. runs/signoff_excerpt.txt holds the command's printed lines.

The verdict is SIGNOFF OPEN: 22 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals), and routing, antenna, drc, lvs, slack, clocks and electrical are open on their rows. The record check wrote runs/signoff.csv.

Of the own checks in the target, power-sources-check, equiv, handover-sims (7 of 7) and views-check passed. route-check failed on the final stage's hold of -0.018 ns, which no row listed at the run; final-checks passed chains, scan, scan-exit, x, tap and bist and failed on the hold-buffer share (2.32%, no row at the run), the macro clock lead, the utilization rule and the region density; model-timing failed on the four scan_en arcs at both corners. The records commit after the run adds the rows route_hold and final_hold_buffers. With them, a run of ``make ci`` in a clone of the records commit, on the same flow stages, is recorded in the README.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5 (run 1.8, runs/release_1_5.rst)
     - release 1.6 (run 1.9)
   * - cells, synthesis and final
     - 135,107 and 168,371
     - 138,292 by the project's count (129,450 without buffers), 138,300 by the sign-off command (129,456 logic cells); 171,665 at the final stage
   * - setup, slow (ns)
     - -1.902 (1,517 of 37,679 endpoints, u_scrub1.column_fault[57] to u_scrub1.back_differs); -1.368 by the final stage
     - -2.971 (2,095 of 37,680 endpoints in func, bist and tap; 2,080 in capture), u_bank0.u_strip0.inject to u_bank0.u_syndrome.syndrome[4]; -2.309 by the final stage's extraction
   * - setup, typical and fast (ns)
     - +0.892 and +1.445
     - +0.396 and +1.444
   * - output setup, slow (ns)
     - -0.053 on sts_bist_done
     - -0.748 on 456 of 570 outputs, worst rsp_rdata[28]
   * - hold (ns)
     - +0.005 at fast; +0.046 by the final stage
     - -0.059 at fast (35 endpoints) and -0.028 at typical (29), worst req_wdata[57] into u_req_port.e0_wdata[57]; +0.040 at slow; -0.018 by the final stage's extraction
   * - output hold in shift (ns)
     - met
     - -0.213 at fast (25 outputs) and -0.118 at typical (4), worst irq
   * - recovery and removal (ns)
     - met
     - met: recovery +1.661 at slow, removal +0.241 at fast (func)
   * - clock pin slew, typical
     - 276 ps on 16 of 17,372 pins
     - 170 ps on 1 of 17,372 pins (u_log0.u_log.u_collar.stage_address[3]); port skew passes
   * - electrical, slow
     - 14 load (worst 329.4 fF), no slew miss
     - 14 slew (worst 3.693 ns), 15 load (worst 452.1 fF); typical 9 and 2; fast 1 load
   * - routing (rule violations, shorts)
     - 4,733 and 2,095
     - 5,246 and 2,200
   * - DRC
     - 773 on 6 rules
     - 758 (M2.b 290, M4.b 199, M3.b 176, M5.b 88, M1.b 5)
   * - LVS shorts
     - 297
     - 224, no open
   * - antenna nets
     - 72
     - 113
   * - power (mW), IR drop
     - 288.5, 1.018% VDD, 1.087% VSS
     - 289.6, 1.033% VDD, 1.030% VSS
   * - router violations, final stage
     - 3,015 (6,001 after the routing stage)
     - 3,236 (9,262 after the routing stage)
   * - overflow, routing stage's final report
     - 95,614 tracks
     - 78,668 tracks
   * - macro clock lead (own check)
     - 0.332 to 0.731 ns, mean 0.494 ns, fails
     - 0.529 to 1.403 ns, mean 0.904 ns, fails
   * - hold buffers (own check)
     - 1.46%
     - 61,485 um2, 2.32%, fails
   * - region density (own check)
     - 163 after placement, 181 at the end
     - 170 after placement, 182 at the end
   * - utilization rule (own check)
     - 62.57%, fails
     - 62.99% against 62% +- 0.5%, fails
   * - scan chains
     - 2,138 to 2,139 flops, 17,107 in all
     - 2,138 to 2,139 flops, 17,107 in all, 16 lockup latches
   * - mutants
     - 30 of 30 and 19 of 20; survivor 100
     - 30 of 30 and 19 of 20; survivor 97

What release 1.6 found
----------------------

- Synthesis: the one gate that the mend adds to the scrubber's state logic changes the flat synthesis result far beyond it. By the project's count, the RTL of commit 70cbb45 synthesizes here to 135,107 cells, as in run 1.8, and that of 74611d1 to 138,292, with about 2,800 more inverters and 1,600 more AND-OR-invert cells spread over the whole netlist. The scan-inserted cells now fill 62.99% of the frozen outline.
- Routing: the new netlist places and routes differently. The routing stage's five iterations left 9,262 violations and the ECO stage ended at 3,236. 2,384 of them lie in the gap between the columns at x 1,350 to 1,500 um, 1,855 of those beside bank 1's table at y 950 to 1,450 um, and 290 in the second channel at x 800 to 1,100 um, y 1,900 to 2,200 um; the violation picture shows them.
- ECO stage: its first round started from -5.134 ns of setup and -0.662 ns of hold on the routed wires, inserted 2,092 hold buffers and ended with hold buffers at 2.32% of the cell area. The two response outputs read (rsp_rdata[28] and [300]) each pass two or three delay cells, about 1.9 ns at the slow corner, which sign-off reads as output setup misses on 456 of 570 outputs; the sign-off command reads output hold on these outputs as met (+0.183 ns at fast). Why the ECO stage's hold repair saw misses there is not traced.
- Clock tree: the data macros lead their capture registers by 0.529 to 1.403 ns (mean 0.904 ns).
- Slack: the worst setup path runs from bank 0's read-injection flag of strip 0 to the syndrome register; the slack of the scrubber's read-back compare, worst in release 1.5, was not read in this run's reports, which list five paths a group. Hold misses at fast on 35 request inputs into the request port's first stage, and in shift on irq and other outputs.
- Mutants: survivor 97 holds '!init_write' at 1 in u_log1.scrub_grant of the fault log. By reasoning, not by a proof, no test at the ports can reach it: the scrubber's log request and an initialization write never meet, since an initialization starts only from a reset, which resets the scrubbers at the same edge, or at the end of BIST, which starts only with both scrubbers idle and stopped, and the initialization holds the scrubbers in restart while it runs. The sign-off command did not prove it equivalent.

Pictures (the files now hold release 1.7's, drawn the same way): runs/pictures/sru_routed.png and sru_violations.png were drawn by ``make pictures-routed`` from this run's final layout (3,236 violations drawn), and sru_ir_drop.png by scripts/ir_map.py from this run's voltage tables (VDD left, VSS right, blue no drop, red the worst 12.4 mV).

Not run in this release: the kit's extra DRC rules (left out above 10,000 cells, as in every release).
