Release 1.3 (run 1.6)
=====================

Release 1.3 is the layout of commit a56b586, built and judged by one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with no uncommitted changes, an empty build folder and the locked limits beside it, at 8 threads (run 1.6, 05:38 to 09:03). Its flow equals run X9's (runs/eco_rounds.rst): the same 170,076 cells, setup -1.039 ns and 1,776 router violations at the final stage. The sign-off command ended ``SIGNOFF OPEN sru (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``, and wrote runs/signoff.csv (record: 30 figures written, not compared). runs/signoff_excerpt.txt holds the run's lines.

Run 1.5, the release run of commit 0496982 (the flow of commit 6a0a7a1, equal to run X7), ran before it in the same way, 04:20 to 07:17, and ended ``SIGNOFF OPEN`` with the same seven checks open; its runs/signoff.csv was not kept, since run 1.6 followed.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (run 1.4 and partial runs)
     - run 1.5
     - release 1.3 (run 1.6)
   * - setup, slow, func (ns)
     - -6.370
     - -2.985 (2,209 endpoints)
     - -3.225 (2,050 endpoints)
   * - setup, typical (ns)
     - -1.176
     - 
     - +0.432
   * - recovery, slow (ns)
     - -3.797 func, -4.887 shift and capture
     - -0.675 func, -1.984 shift and capture
     - met in func, bist and tap; -0.227 in shift and capture (1 endpoint)
   * - hold, fast (ns)
     - -0.044 (7, A_BIST_ADDR)
     - -0.115 (56, scan lockup latches)
     - -0.056 (14, u_scrub0.buffer to A_DIN of bank 0 strip 0)
   * - clock pin slew, typical
     - 181 ps on 24 pins
     - 157 ps on 19 pins
     - 154 ps on 4 pins
   * - electrical, slow
     - 70 slew, 18 load
     - 61 slew, 11 load
     - 33 slew, 4 load
   * - routing (rule violations, shorts)
     - not judged
     - 8,313 and 1,873
     - 2,622 and 1,182
   * - DRC
     - 975
     - 720
     - 458
   * - LVS shorts
     - 296
     - 235
     - 103
   * - antenna nets
     - 73
     - 72
     - 71
   * - power (mW), IR drop VDD
     - 288.5, 1.096%
     - 288.6, 1.104%
     - 284.7, 1.020% (VSS 0.976%)
   * - macro clock lead (own check)
     - 0.291 to 0.521 ns, 2 of 18 outside
     - within its target
     - 0.247 to 0.717 ns, mean 0.492 ns, fails
   * - hold buffers (own check)
     - 1.87%
     - 1.73%
     - 1.69%
   * - region density (own check)
     - 177 of 384 over 80%
     - 178
     - 177

Passed in run 1.6: lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings, gatesim, macros, corners, mutants, rtl, power, ir, parasitics, sdc, constrained, exceptions, goals. Of the own checks, route-check, power-sources-check, equiv, handover-sims (BIST from AXI4-Lite and the TAP, scan through the TAP) and views-check passed; final-checks failed on the macro clock lead and the region density, and model-timing on the 4 scan_en arcs, all listed.

What release 1.3 changed and what it found
------------------------------------------

- Recovery: holding the reset trees through the ECO stage's repairs closed recovery in the functional modes and left one endpoint at -0.227 ns in shift and capture, where por_n reaches the tree through the test-mode multiplexer.
- Hold: the early A_BIST_CLK removed the A_BIST_ADDR misses. Run 1.5's misses on the scan lockup latches, and release 1.3's on A_DIN, come from the flow's extraction: the platform's RC settings overwrite the LEF's via resistance (20 ohm) with 0.002 ohm in the database, and the extraction takes it from there. Reading the sign-off command's parasitics of run 1.5 into the flow's timer gave exactly sign-off's -0.1149 ns on ``scan_lockup_7_0`` where the flow's own extraction read +0.0869 ns. Commit 9234b33, after the release, extracts with the LEF's values; from release 1.3's routed database (run X11) the flow then reads setup -3.212 ns against sign-off's -3.225 ns.
- Macro clock lead: with both clock pins of each data macro early, the own check reads 0.247 to 0.717 ns against 0.4 +- 0.1 ns, where run 1.5 without that change met it. The cause is not traced yet.
- Routing: the two ECO rounds and the held trees took DRC from 975 to 458 and LVS shorts from 296 to 103; the violations left lie in the gap between the macro columns and the slot through the table and log row.

Not done: the hand-off IR picture runs/pictures/sru_ir_drop.png is still the one of release 1.2's partial run; the routed and violation pictures are release 1.3's.
