Release 1.5 (run 1.8)
=====================

Release 1.5 is the layout of the mended RTL (commit 2657fbc), judged by the sign-off command at commit 33c9960. The release clone was made at commit 2657fbc with an empty build folder and the locked limits beside it, and ``make signoff SIGNOFF_RECORD=--record`` built the flow at 8 threads (run 1.8, 08:24 to 08:54). Its figures equal run X20's stage by stage: 168,371 cells, setup -1.368 ns and 3,015 router violations at the final stage. The target then stopped in ``make views``, because the TAP definition script could not read the new BIST_STATUS capture (``tap definition: no width for 1'b1``). Commit 2449790 mends the script. The clone was brought to commit 33c9960, whose flow inputs are the same, so that make kept every flow stage by its content hash; the sign-off command then ran as the target runs it (``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``, 09:09 to 10:01), ``make views`` built the views, and the own checks of the target ran one by one afterwards. The command's printed lines were not kept; runs/signoff_excerpt.txt is written from its report.json.

The verdict is FAIL. 22 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals). Routing, antenna, drc, lvs, slack and electrical are open on their rows. Clocks failed, since release 1.4 had passed it and no row listed it; the records commit after the run adds its row.

Release 1.5 lays out the mends of the RTL and constraints: admission of a freed response place at the next edge and the bypass of a clean line into an empty completion order, one spare per uncorrectable line, no spare retired for an unreported column, the table write-back held against window writes, the BIST end by a core reset or por_n clear of A_BIST_EN, the TAP's capture of BIST results across a start or reset, the reset after test mode off the chains, and scan_en timed in shift (runs/shift_scan_en.rst). The flow is release 1.4's.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4 (run 1.7)
     - release 1.5 (run 1.8)
   * - setup, slow (ns)
     - -2.414 (1,638 endpoints)
     - -1.902 (1,517 of 37,679 endpoints, u_scrub1.column_fault[57] to u_scrub1.back_differs)
   * - setup, typical and fast (ns)
     - +0.815 and +1.337
     - +0.892 and +1.445
   * - output setup, slow (ns)
     - -0.555 on sts_bist_fail
     - -0.053 on sts_bist_done
   * - hold, fast (ns)
     - +0.033
     - +0.005
   * - clock pin slew, typical
     - 138 ps, passed
     - 276 ps on 16 of 17,372 pins, fails
   * - electrical, slow
     - 9 slew, 14 load
     - 14 load (worst 329.4 fF), no slew miss
   * - routing (rule violations, shorts)
     - 368 and 167
     - 4,733 and 2,095
   * - DRC
     - 63
     - 773 (M2.b 248, M3.b 205, M4.b 191, M5.b 122, M1.b 5, M2.a 2)
   * - LVS shorts
     - 53
     - 297
   * - antenna nets
     - 85
     - 72
   * - power (mW), IR drop
     - 287.7, 1.010% VDD, 1.024% VSS
     - 288.5, 1.018% VDD, 1.087% VSS
   * - router violations, final stage
     - 238
     - 3,015
   * - overflow, routing stage's final report
     - 78,730
     - 95,614
   * - macro clock lead (own check)
     - 0.166 to 0.511 ns, fails
     - 0.332 to 0.731 ns, mean 0.494 ns, fails
   * - hold buffers (own check)
     - 1.93%
     - 1.46%
   * - region density (own check)
     - 167 after placement, 176 at the end
     - 163 after placement, 181 at the end
   * - utilization rule (own check)
     - 62.55%, passed
     - 62.57% against 62% +- 0.5%, fails
   * - scan chains
     - 2,117 to 2,118 flops
     - 2,138 to 2,139 flops, 17,107 in all
   * - cells, synthesis and final
     - 137,036 and 169,378
     - 135,107 and 168,371

Of the own checks, route-check (3,015 router violations and setup -1.368 ns, both listed; hold +0.046 ns), power-sources-check, equiv, handover-sims (7 of 7, scan_exit among them) and views-check passed. final-checks passed chains, scan, scan-exit, x, tap, bist and hold buffers and failed on the macro clock lead, the region density and the utilization rule; with the rows of the records commit, all three are listed. model-timing failed on 6 of 4,764 arcs at the slow corner (the four scan_en arcs, and the hold arcs of s_axi_awaddr[4] and [5], 40 ps apart) and on the four scan_en arcs at the fast corner.

The mutation check passed with 30 of 30 and 19 of 20. Its survivor is mutant 100, which holds the spare-row test of the held flag at 1 in bank 1's scrubber. The remap run of commit 2657fbc killed the same mutant in bank 0 only. Since the release it checks an ordinary row beside a held spare in bank 1 too, before the bank's spares are used up, and with the mutant planted in bank 1's scrubber alone the run fails on the spare count (``register 0x040 reads 0x0001000a, expected 0x0002000a``). A partial run of the sign-off command at commit 49ca283 (``--only lock,design,bench,coverage,mutants``) then caught 30 of 30 and 20 of 20.

What release 1.5 found
----------------------

- Routing: the mended netlist places differently, and the router now leaves 3,015 violations where release 1.4 left 238. The largest groups lie in the second channel at x 800 to 1,000 um and y 2,000 to 2,200 um, in the gap between the columns beside bank 1's table at x 1,400 to 1,500 um and y 1,000 to 1,300 um, and in the column gap at y 1,900 um. The routing stage's five iterations left 6,001, and the final congestion report counts 95,614 tracks of overflow against 78,730. A net of the new read-back compare (u_scrub1.copy_errors[32]) is among those on the most congested edges beside bank 1's table.
- Slack: the worst setup path now runs from bank 1's column fault register to the scrubber's read-back compare (u_scrub1.back_differs), which the mended scrubber masks with the reported positions and the copy read's, and the next ones lie as before at the corrector, the syndromes and bank 0's A_ADDR. req_valid misses its port budget into the req_ready register by 0.165 ns, and sts_bist_done misses its output budget by 0.053 ns. rsp_ready starts the worst path of 150 endpoints at the slow corner, with +0.143 ns of setup at u_rsp_queue.rsp_shown[2], and of 12 at the fast corner, with +0.306 ns of hold at u_rsp_queue.head_valid; paths from rsp_ready to endpoints whose worst path starts elsewhere are not in these tables and were not read.
- Clocks: 16 clock pins in bank 1's strip 6 exceed the slew limit at the typical corner (276 ps). The cause is not yet traced.
- Scan: with the test exit history and the reset synchronizers off the chains, the chains hold 17,107 flops, and the netlist run scan_exit passes on the final netlist. In shift, scan_en reaches 17,108 scan enables with +23.484 ns of setup at the slow corner and +0.357 ns of hold at the fast corner.

Tried: run X21, more routing iterations
---------------------------------------

The routing stage of run X20 ended after its five iterations while the count was still falling, and the router advised more iterations. Run X21 read X20's clock tree stage and allowed up to 10. The router stopped after 7, because the count fell too slowly, at 2,257 violations against 6,001. The ECO stage's first round reached 1,721, and its second round, which routed 633 nets again, ended at 1,530 against X20's 3,015. Setup was -1.336 ns, but hold ended at -0.099 ns, on the removal check of u_bank1.e3_scrub from the core reset synchronizer at the fast corner, after the second round had read +0.016 ns before its repair. The change is not in release 1.5, because the release run had started, and the hold miss is not traced.

.. list-table::
   :header-rows: 1

   * - run
     - routing stage
     - final stage
     - setup (ns)
     - hold (ns)
   * - X20 (5 iterations)
     - 6,001
     - 3,015
     - -1.368
     - +0.046
   * - X21 (up to 10)
     - 2,257
     - 1,530
     - -1.336
     - -0.099

Not run in this release: the kit's extra DRC rules (left out above 10,000 cells, as in every release), a local run of continuous integration (its floorplan check and final checks were run in the release clone with the rows of the records commit and pass with their misses listed).
