Release 1.8 (run 1.11)
======================

Release 1.8 is the layout of commit 4b1a258, whose flow puts a diode, or the tie cell that holds the pin, beside every SRAM input before global routing, repairs antennas on the routed wires with bridges as well as diodes, and ends the ECO stage with the router's mending of its markers, and whose sign-off configuration runs the kit's extra DRC rules (runs/antenna.rst). The release clone was made at that commit with an empty build folder and the locked limits beside it, and ``make signoff SIGNOFF_RECORD=--record`` built the flow at 8 threads (run 1.11: synthesis to the final stage 07:37 to 08:09, views to 08:10; the final DEF equals run D2's byte for byte) and started the sign-off command. The own checks of the target ran without ``antenna-strict`` (``SIGNOFF_OWN`` named the others), which ran beside it in the same clone.

That first sign-off run was killed by the machine's memory guard about 42 minutes in, with the strict antenna deck running beside it (up to 9.6 GB), so it printed no verdict and wrote no report; the target's own checks then ran on the same layout. The sign-off command was run again alone in the same clone, at the same commit, with a swap file on the machine (``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``, 09:30 to 11:05, 16.5 GB at most), and that run is the release's sign-off. runs/signoff_excerpt.txt holds its printed lines.

The verdict is SIGNOFF OPEN. 23 checks passed (lock, size, placement, structure, design, grid, equiv, bench, coverage, crossings, rtl, gatesim, macros, power, parasitics, corners, mutants, ir, exceptions, clocks, constrained, sdc, goals), and routing, antenna, drc, lvs, slack and electrical are open on their rows. The record check wrote runs/signoff.csv. The drc check ran the kit's extra rules for the first time in a release and was the last check to end, 95 minutes into the run.

Own checks
----------

Of the target's own checks (about 08:54 to 09:30, on this layout), route-check (164 router violations and setup -0.971 ns, both listed; hold +0.052 ns), power-sources-check, final-checks (chains, scan, scan-exit, x, tap, bist and the hold buffers passed; the macro clock lead, the utilization rule and the region density failed, all listed), equiv, handover-sims (7 of 7) and views-check passed. model-timing failed on the four scan_en arcs at both corners, and at the slow corner also on the hold arc of s_axi_awaddr[8] (model 1.140 ns, routed 1.098 ns).

``make antenna-strict`` ran in the same clone from 09:04 to 10:03 with the recipe of commit ec98081, which gives the deck absolute paths (its first run, with commit 4b1a258's recipe, had lost its report after 48 minutes because the deck took the relative report path from the GDS's folder, and failed on the missing report). It read 16 markers on 2 cells, the same two nets that check_antennas reports: hold21981's input (net23489) at 274.9 on Metal4, over the 220 that may stand, and _132911_'s A1 (net2592) at 209.6, within it. No gate inside an SRAM and no cell that check_antennas passes is over the limit. The check is open on its row antenna_strict, and antenna_gds states why the sign-off command's antenna check cannot stand for it.

On the 60 um window of this run's GDS round (669.46, 1549.38) um, where release 1.7 broke M4.d, the kit's extra rules find no marker and its main rules one M3.b marker (scripts/gds_window.py, runs/antenna.rst).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.7 (run 1.10, runs/release_1_7.rst)
     - release 1.8 (run 1.11)
   * - cells, synthesis and final
     - 138,372 by the project's count, 138,380 by the sign-off command; 168,858 at the final stage
     - the same synthesis; 172,420 at the final stage, with 3,230 SRAM diodes
   * - setup, slow (ns)
     - -4.100 (1,294 of 37,684 endpoints), u_bank1.u_strip6.inject to u_rsp_queue.entry_data[0][442]; -3.333 by the final stage
     - -1.531 (1,359 of 37,684 endpoints in func, bist and tap; 1,324 in capture), u_scrub0.column_fault[54] to u_scrub0.back_differs; -0.971 by the final stage's extraction
   * - setup, typical and fast (ns)
     - +0.770 and +1.432
     - +0.924 and +1.432
   * - output setup, slow (ns)
     - -0.116 on 4 of 570 outputs
     - -0.083 on 12 of 570 outputs, worst rsp_rdata[484]
   * - hold (ns)
     - -0.058 at fast (53 endpoints), -0.003 at typical
     - -0.039 at fast (175 endpoints), worst req_wdata[92] into u_req_port.e0_wdata[92]; +0.017 at typical, +0.130 at slow; +0.052 by the final stage's extraction
   * - recovery and removal (ns)
     - recovery -0.478 at slow in shift and capture (32 endpoints)
     - recovery -0.405 at slow in shift and capture, on 54 of 3,079 endpoints from por_n, worst u_counters.counters[451]; met in func, bist and tap; removal met
   * - clocks
     - every item passes: clock pin slew 141.9 ps
     - every item passes: clock pin slew 143.9 ps, skew 0.678 ns, port skew 0.416 ns
   * - electrical, slow
     - 13 slew, 17 load
     - 1 slew (rebuffer111829's input, 2.875 ns), 11 load (worst max_cap27657's output, 357.3 fF); typical 1 load; fast none
   * - routing (rule violations, shorts)
     - 343 and 142
     - 268 and 126
   * - DRC
     - 48 on 4 rules, extra rules not run
     - 24 on 4 rules (M2.b 8, M3.b 8, M4.b 6, M5.b 2); the extra rules find nothing
   * - LVS shorts
     - 69
     - 42, no open
   * - antenna nets
     - 69
     - 2 (net23489 271.03, net2592 206.10)
   * - strict antenna deck on the GDS (own check)
     - 77 cells over 200, 55 over 220 (run B0)
     - 2 cells over 200, 1 over 220 (hold21981, 274.9)
   * - power (mW), IR drop
     - 289.2, 1.053% VDD, 1.109% VSS
     - 289.6, 1.056% VDD, 1.080% VSS
   * - router violations, final stage
     - 223 (787 after the routing stage)
     - 164 (380 after the routing stage)
   * - overflow, routing stage
     - 75,389 tracks in its last global route
     - 58,651 tracks in its last global route
   * - macro clock lead (own check)
     - 0.216 to 0.552 ns, mean 0.405 ns, fails
     - 0.112 to 0.512 ns, mean 0.370 ns, fails
   * - hold buffers (own check)
     - 39,296 um2, 1.50%, passes
     - 43,673 um2, 1.67%, passes
   * - region density (own check)
     - 164 after placement, 177 at the end
     - 164 after placement (the same placement), 179 at the end
   * - utilization rule (own check)
     - 62.99%, fails
     - 62.99%, fails
   * - scan chains
     - 2,138 to 2,139 flops, 17,109 in all
     - 2,138 to 2,139 flops, 17,109 in all, 16 lockup latches
   * - mutants
     - 30 of 30 and 19 of 20, survivor 90
     - 30 of 30 and 19 of 20, survivor 90 again (runs/release_1_7.rst gives the reasoning), 97 set aside

What release 1.8 found
----------------------

- SRAM inputs: 3,230 diodes were placed on free sites beside their pins and 2,454 tie cells moved beside the pins they hold, a median 17.3 um from the pin (90% within 24.0 um, the 10 um keep-out along the pin edges included); no placed cell moved. Moving the tie cells from 70 to 90 um away shortened their wires, and the routing stage's last global route overflowed by 58,651 tracks against 75,389, with 380 router violations after its five iterations against 787.
- ECO stage: its first round started from -3.517 ns of setup and -0.245 ns of hold on the routed wires and its second from -2.173 ns; hold repair inserted 1,946 buffers in all (1.67% of the cell area). The three antenna rounds found 68, 3 and 2 nets over the ratio; the first bridged 372 nets, and the last two nets (net2592 and net23489) could not be mended. The router's mending then left 188 markers by its count, 164 by the final stage's check: 138 shorts and 26 spacing, no minimum area, 89 of them where the west strip meets the channel at x 600 to 800 um, y 1,500 to 1,600 um.
- Slack at the final stage: setup -0.971 ns (TNS -214.1 ns) against release 1.7's -3.333 ns, on the same netlist and placement; the cause of the gain was not traced path by path.

- Slack: the worst setup path now runs inside u_scrub0, from column_fault[54] to back_differs, and the recovery miss from por_n in shift and capture ends at u_counters.counters[451]; neither path was traced cell by cell. Port timing of rsp_ready and req_valid was not read in a timing session on this layout.
- Antennas: check_antennas and the strict deck agree on this layout. Neither finds a gate inside an SRAM over the limit, and no cell that check_antennas passes is over it on the GDS. The two nets left lie in the west strip near the bottom of the die (hold21981 at (144, 392) um, _132911_ at (195, 156) um); the repair reported it could not mend them in each antenna round, and the cause was not found.
- The minimum-area fault of release 1.7 at (669.46, 1549.38) um is gone, and the router's check has no minimum-area marker anywhere; the corner where the west strip meets the channel under u_bank0.u_strip8 still holds most of the router's violations.
- The bench check ran 16 of 16 items; coverage reads 100% of lines and branches, gatesim passed 24 of 24 items, and the rtl check proved 16,732 of 17,358 registers' next states, the rest resting on 64 random runs of 20,000 cycles with no difference.

Pictures: runs/pictures/sru_routed.png and sru_violations.png are drawn by ``make pictures-routed`` from this run's final layout (164 violations drawn), and sru_ir_drop.png by scripts/ir_map.py from this run's voltage tables (VDD left, VSS right, red the worst 13.0 mV).
