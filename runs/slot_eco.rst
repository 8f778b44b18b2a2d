After release 1.3: the slot kept for buffers and the ECO stage's slew margin
=============================================================================

Run X12 laid out the flow of commit 9234b33 (the current commit then, 372ff4e) from an empty build folder at 8 threads. Its figures equal run X11's, which had run only the ECO and final stages of that flow from release 1.3's routed database: the routing stage left 2,459 router violations, the ECO stage's two rounds raised them to 3,903 at the final check, and the final setup slack was -3.212 ns (hold +0.040 ns). Runs X13 to X16 were laid out from X12's synthesis at 6 threads; X14 read X13's routed database and ran the ECO and final stages only. Release 1.4 (run 1.7, runs/release_1_4.rst) laid out the flow of X14 from an empty build folder at 8 threads, with X14's figures. The whole flow, synthesis to GDS, took 33 minutes in X12.

The slot through the table and log row
--------------------------------------

X12's routing stage report (``route/drc.rpt``) put 1,499 of its 2,432 violations in x 1,200 to 1,600 um, y 800 to 1,400 um: 510 in the gap between the columns at the bottom of strip 4's row, 276 in the slot through the table and log row, and 251 and 250 in the seam under that row and the slot above it. The slot stands 50 um west of the gap, so a wire that runs up the gap turns west in the 20 um seam under the table and log row to reach the slot, and the global router's first overflow entry is that turn: capacity 25 tracks, usage 36, at (1,411, 1,224) um.

The soft blockage that keeps the rows between the columns for repair buffers did not cover the slot or the seam. In X12's placement the slot held 386 cells, 236 of them logic and 100 repair buffers, and the seam under it 37; the nets that the global router found over capacity there belonged mostly to the scrubbers, the tables and the logs (87 to u_scrub0, 87 to u_remap0, 76 to u_remap1, 57 to u_scrub1, 42 to u_log0), that is to local logic that had filled the passage, not to bank 1's vertical signals.

Run X13 gives the slot and the seam under it, from the west end of the slot to the east end of the gap, the same soft blockage (commit e4d292c). Global-route overflow at placement fell in the slot and the seam (1,818 to 1,548 tracks) and rose in the west strip (9,387 to 14,143), where the logic went; in the routing stage's final congestion report it fell from 87,076 to 78,730 tracks. The routing stage left 597 violations against 2,459. The largest groups left are where the first channel and the middle channel meet the west strip (187 at (600, 2,500) um and 154 at (600, 1,500) um); the gap and the slot hold about 100.

X13's ECO stage made it worse again: 6,601 cells changed in the first round and 1,883 in the second, 1,133 router violations at the final check, and setup went from -4.154 ns before the stage to -5.775 ns after it.

The ECO stage's slew margin
---------------------------

The ECO stage's repair_design used the placement's slew margin (half the limit held in hand), which the estimates before routing need. On the extracted routes of X12 it found 1,372 slews within that margin where 104 broke the limit itself, resized 1,017 cells and inserted 1,097 buffers, and every net of a changed cell was routed again; with hold repair, 5,755 cells changed in the first round. Run X14 keeps 10% of the limit in hand in the ECO stage alone (commit 28fc41e). From X13's routed database its first round changed 3,133 cells and its second 325; the final stage reads 238 router violations, setup -1.761 ns, hold +0.018 ns, 3 slew and no load misses.

Figures
-------

Figures of the flow's final stage at the slow corner on its extraction with the LEF's via resistance, and hold at the worse of slow and fast:

.. list-table::
   :header-rows: 1

   * - flow
     - X12
     - X13
     - X14
   * - router violations, routing stage
     - 2,459
     - 597
     - 597
   * - overflow, routing stage's final report
     - 87,076
     - 78,730
     - 78,730
   * - setup before the ECO stage (ns)
     - -2.799
     - -4.154
     - -4.154
   * - cells changed, ECO rounds 1 and 2
     - 5,755 and 1,532
     - 6,601 and 1,883
     - 3,133 and 325
   * - setup, final (ns)
     - -3.212
     - -5.775
     - -1.761
   * - hold, final (ns)
     - +0.040
     - +0.016
     - +0.018
   * - router violations, final check
     - 3,903
     - 1,133
     - 238
   * - antenna nets, final check
     - 78
     - 97
     - 88
   * - macro clock lead, own check (ns)
     - 0.184 to 0.753, 14 of 18 outside
     -
     - 0.166 to 0.511, 7 of 18 outside
   * - cells
     - 171,097
     - 171,176
     - 169,378

Setup before the ECO stage moves with the detours that the router takes round crowded places. X13's worst path ran through ``u_bank0.u_strip1.u_partial/_1372_``, a sg13g2_xnor2_1 at (1,036, 2,589) um whose single load stood 260 um away, on 2,408 um of routed wire (0.390 pF, 5.0 ns of slew) in the first channel. X14's worst setup paths end at bank 0's A_ADDR pins, from the remap table's capture registers through the translation logic and a buffer tree that spans bank 0's column, with buffers on long wires (0.549 pF behind a sg13g2_buf_2).

The macro clock lead
--------------------

On the clock tree stage's estimates of X12 the own check passes (0.325 to 0.452 ns, mean 0.400 ns). On the final stage's extraction the capture registers arrive 0.22 ns later on average, and the macros' clock pins by 0.04 to 0.38 ns; in X14 the registers arrive within 2.26 to 2.41 ns while bank 0's macros of strips 0 to 4 arrive at 2.06 to 2.18 ns and the others at 1.80 to 1.94 ns, so the lead ranges from 0.166 ns (bank 0, strip 4) to 0.511 ns. The branches to bank 0's northern macros run long wires behind drive-2 buffers of the tree. On X14's routed database before the ECO stage, extracted the same way, the lead already reads 0.168 to 0.518 ns (7 of 18 outside), so the routing of the tree's branches, not the ECO stage, moves it. The tree is balanced on estimates that do not foresee these routes; this is not repaired yet. A trim of the macro branches' buffers on the routed database, sized to each macro's measured lead, is the next step planned.

Three attempts that were not kept
---------------------------------

Run X15 kept the mouth of each channel in the west strip for repair buffers as well (20 um beside bank 0's column, over the channel's height and 30 um beyond it), where X14's violations gathered (149 of 238). The placement moved enough logic that the gap and the slot filled again: the routing stage's final report counted 97,996 tracks of overflow against 78,730, and the routing stage left 11,328 violations against 597, 1,393 of them at (1,400, 1,000) um and 1,162 at (1,400, 1,200) um. It was stopped after routing, and the blockage is not kept.

Run X17 kept the same mouths free of cells only after global placement, with hard blockages set just before legalization, so that the placement moved only the cells that stood there. The routing stage improved on X14: 352 violations against 597 (in its report, 48 and 38 at the two mouths against 187 and 154, and 162 in the gap and the slot), with 79,281 tracks of overflow. The ECO stage then fell apart: its first round's routing ended at 1,064 violations, the second round started from setup -12.842 ns and changed 4,944 cells, and the final check read 3,520 violations, setup -9.315 ns, hold -0.009 ns and 109 slew misses, and the macro clock lead -0.136 to 0.429 ns. Why the ECO stage diverged on this routing was not traced; the blockage is not kept, and the ECO stage's routing of the nets that it changes, the clock nets of resized registers among them, is the next place to look.

Run X16 routed the clock nets on Metal4 and Metal5 alone, above the crowded lower layers, to give the tree's branches shorter and more even routes. It made the lead worse: 0.211 to 1.012 ns (mean 0.709 ns), all 18 data macros outside, with 426 router violations at the final check and setup -1.904 ns. The cause was not traced: on these layers every leaf reaches its registers' clock pins through via stacks from Metal4 down, at 20 ohm a cut on the LEF's values, which may account for it. The setting is not kept.

.. list-table::
   :header-rows: 1

   * - flow
     - X14
     - X15
     - X16
     - X17
   * - router violations, routing stage
     - 597
     - 11,328
     - 645
     - 352
   * - overflow, routing stage's final report
     - 78,730
     - 97,996
     - 82,549
     - 79,281
   * - setup, final (ns)
     - -1.761
     -
     - -1.904
     - -9.315
   * - router violations, final check
     - 238
     -
     - 426
     - 3,520
   * - antenna nets, final check
     - 88
     -
     - 100
     - 115
   * - macro clock lead, own check (ns)
     - 0.166 to 0.511, 7 of 18 outside
     -
     - 0.211 to 1.012, 18 of 18 outside
     - -0.136 to 0.429
