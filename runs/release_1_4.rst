Release 1.4 (run 1.7)
=====================

Release 1.4 is the layout of commit 28fc41e, built and judged by one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with no uncommitted changes, an empty build folder and the locked limits beside it, at 8 threads (run 1.7, 19:17 to about 20:50). The flow took 26 minutes from synthesis to the GDS and equals run X14's (runs/slot_eco.rst): the same 169,378 cells, setup -1.761 ns and 238 router violations at the final stage. The sign-off command ended ``SIGNOFF FAIL sru (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical``, and wrote runs/signoff.csv (record: 30 figures written, not compared). runs/signoff_excerpt.txt holds the run's lines.

The clocks check failed on its pending row alone: all 52 of its measured items passed (clock pin slew at the typical corner 138 ps on the worst of 17,190 pins against 150 ps; port skew within its limits), so the row of release 1.3 had nothing left under it, and the command asks for its removal. The row is removed in the records commit after the run (e00e248), and a partial run at that commit on the same layout (``signoff run signoff/sru.toml --only clocks -j 8 --out build/signoff_clocks`` in the release clone, 21:16 to 21:54) ended ``PASS  clocks  52 of 52 items passed``. In the same clone, the floorplan check (23 passed, region density open and listed), the placed-layout check (placement, grid, macros) and the early check (lock, exceptions, constrained, sdc) of continuous integration passed.

Release 1.4 changes two things against release 1.3, both found on runs from the current flow: the slot through the table and log row and the seam under it take repair buffers only (commit e4d292c), and the ECO stage's repair of slew and load keeps 10% of the limit in hand instead of half (commit 28fc41e). Commit 9234b33 before them makes the flow's extraction take the LEF's via resistance, so the flow's final timing and sign-off's now differ by the sign-off command's own parasitics only (-1.761 against -2.414 ns).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (run 1.6)
     - release 1.4 (run 1.7)
   * - setup, slow (ns)
     - -3.225 (2,050 endpoints)
     - -2.414 (1,638 of 37,329 endpoints, u_remap0.u_table.captured[2] to bank 0 strip 0's A_ADDR[7])
   * - setup, typical and fast (ns)
     - +0.432 at typical
     - +0.815 and +1.337
   * - output setup, slow (ns)
     - met
     - -0.555 (2 endpoints, u_bist.fail to sts_bist_fail)
   * - recovery and removal
     - -0.227 ns in shift and capture (1 endpoint)
     - met in every mode and corner (recovery +1.830 ns in func, +1.254 ns in shift and capture)
   * - hold, fast (ns)
     - -0.056 (14 endpoints)
     - +0.033
   * - clock pin slew, typical
     - 154 ps on 4 pins
     - 138 ps, none over
   * - electrical, slow
     - 33 slew, 4 load
     - 9 slew (worst 4.094 ns), 14 load (worst 329.4 fF); 3 slew at typical and at fast
   * - routing (rule violations, shorts)
     - 2,622 and 1,182
     - 368 and 167
   * - DRC
     - 458
     - 63 (Metal2 25, Metal3 17, Metal4 11, Metal5 7, Metal1 3)
   * - LVS shorts
     - 103
     - 53
   * - antenna nets
     - 71
     - 85
   * - power (mW), IR drop
     - 284.7, 1.020% VDD, 0.976% VSS
     - 287.7, 1.010% VDD, 1.024% VSS
   * - router violations, final stage
     - 1,776
     - 238
   * - overflow, routing stage's final report
     - 87,076
     - 78,730
   * - macro clock lead (own check)
     - 0.247 to 0.717 ns, fails
     - 0.166 to 0.511 ns, mean 0.383 ns, 7 of 18 outside, fails
   * - hold buffers (own check)
     - 1.69%
     - 1.93%
   * - region density (own check)
     - 177 of 384 over 80%
     - 167 after placement, 176 at the end (worst 100%)
   * - cells, final
     - 170,076
     - 169,378

Passed in run 1.7: lock, size, placement, structure, design, grid, bench, equiv, coverage, macros, gatesim, crossings, parasitics, corners, mutants, power, rtl, ir, exceptions, constrained, sdc, goals. Of the own checks, route-check (238 router violations and setup -1.761 ns, both listed; hold +0.018 ns), power-sources-check, equiv (equivalent, scan held off), handover-sims (scan through the TAP, every TAP instruction, BIST from AXI4-Lite and the TAP with sound macros, a stuck data bit and a stuck log bit) and views-check passed; final-checks passed the chains, scan, x, tap, bist and hold-buffer items and failed on the macro clock lead and the region density, both listed. model-timing failed on the scan_en arcs, 4 of 4,764 beyond 30 ps at the slow corner and 3 at the fast one, as on releases 1.0 to 1.3.

What release 1.4 changed and what it found
------------------------------------------

- Routing: with the slot kept for buffers, the violations left by the router fell from 1,776 to 238, and sign-off's shorts from 1,182 to 167. The largest groups left lie where the first channel and the middle channel meet the west strip at bank 0's column (x about 630 um, y about 2,540 and 1,550 um), where bank 0's vertical signals turn round the column's west end and the west strip is full, and in the gap at the bottom of strip 4's row.
- Slack: setup at the slow corner improved from -3.225 to -2.414 ns; the worst paths now end at bank 0's A_ADDR pins, from the remap table's capture registers through the translation logic and a buffer tree over bank 0's column. Recovery and hold close in every mode. The BIST status output sts_bist_fail misses its output budget by 0.555 ns.
- Electrical: the slew misses are on the inject registers of bank 1's strips 4 and 5 and their neighbours, whose nets run long; the load misses are on collar and repair-buffer outputs.
- Antenna: 85 nets, more than release 1.3's 71; 3 of them are input-port nets (req_addr[1], s_axi_wstrb[0] and [1]) and 82 internal nets, a clock net and scan hops among them. The ECO stage's diode repair reported 74 and 73 nets in its two rounds that it could not mend.
- Port timing on rsp_ready (DR-28): the sign-off command's slack tables of this run (timing/func/slow and fast, one row per endpoint with the start of its worst path) name rsp_ready at 16 endpoints at the slow corner, worst setup +0.056 ns to u_rsp_queue.rsp_tag[7], and at 23 at the fast corner, worst hold +0.247 ns to u_rsp_queue.rsp_rdata[266]. Paths from rsp_ready to endpoints whose worst path starts elsewhere are not in these tables and were not read.
- Macro clock lead: closer to its target than release 1.3 but still outside for bank 0's strips 0 to 4, whose macro branches arrive late on the extracted routes (runs/slot_eco.rst).

Pictures (the files now hold release 1.7's, drawn the same way): runs/pictures/sru_routed.png and sru_violations.png were drawn by ``make pictures-routed`` from this run's final layout (238 violations drawn), and sru_ir_drop.png by scripts/ir_map.py from this run's voltage tables (VDD left, VSS right, blue no drop, red the worst 12.3 mV); the drop is worst at mid-height in the west strip and along the middle channel.
