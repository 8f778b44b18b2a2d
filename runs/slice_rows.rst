Slice rows: runs U to X2
========================

Run T, the first full pass, did not route: every 576-bit line travelled vertically from its strips to the center band and the west strip, and global route overflowed by 253,348 tracks (runs/congestion.rst). These runs replace the floorplan with slice rows (the plan's Floorplan section), then restructure the parity logic and guide the placement until the vertical traffic is narrow. Each run was judged at global route. Run T's global route was drawn again from its placed DEF (run T2) so that the same script reads both.

Floorplan alone
---------------

Runs U1 to U3 placed the netlist of run T in the slice-row floorplan with the flow of run T. U1 stopped in detailed placement (DPL-0036, 119 sites short): the strip bands, filled to 75%, had no room for the repair buffers, so the bands stay at 50%. U2 had no bands. Overflow stayed where it was (338,000 and 229,000 tracks). The placement picture of U3 showed why: the response places sat in four blocks of the west strip, and the cut counts showed the request data and the encoder crossing every line.

::

  cut at y = 2240 um (run U3): 2853 nets
      897  u_req_port
      374  unknown
      356  u_encoder + u_req_port
      224  u_rsp_queue

Run V1 held the registers of each slice (response places, response register, request data, encoder stages, scrub line buffers) in their slice's rows through global placement. The places then stood in their rows, and overflow rose to 320,159 tracks: the encoder's parity network, which synthesis had built with terms shared across all slices, gathered at mid-height and pulled all 512 data bits there.

Parity by slice
---------------

Synthesis shares parity terms freely, so the check symbols and the syndromes were each one network over the whole line. The encoder now computes each slice's check terms in a module of its own and joins them from slice to slice toward the middle, and each strip adds its partial syndrome to the sum of the strips before it. Synthesis keeps these modules whole. The sums are the same, so the bench and the unit ECC vectors pass unchanged, and 64 bits per bank cross between slice rows. The netlist grew from 134,359 to 137,036 cells (2.297 to 2.312 mm2 of scan-inserted cells, 62.5% of the frozen outline), because the networks are no longer shared.

Run W1, with this RTL and the anchors of V1, fell to 112,445 tracks, and Metal2 use fell from 82% to 56%.

Guided placement
----------------

The later runs changed one cause at a time.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before it
     - overflow (tracks)
     - gcell edges short
     - Metal2 / 3 / 4 / 5 use
     - setup at placement (ns)
   * - T2
     - run T's placement, first floorplan
     - 261,093
     - 56,244
     - 82 / 75 / 79 / 49%
     - -1.206
   * - U3
     - slice rows, bands at 50%
     - 228,973
     - 76,652
     - 81 / 83 / 72 / 54%
     - +0.397
   * - V1
     - slice registers held in their rows
     - 320,159
     - 83,197
     - 81 / 73 / 73 / 53%
     - +0.269
   * - W1
     - parity by slice
     - 112,445
     - 61,454
     - 56 / 66 / 59 / 44%
     - -1.123
   * - W2
     - scrub counters held in the channels by symbol
     - 213,357
     - 88,304
     - 69 / 67 / 71 / 51%
     - -0.463
   * - W3
     - W1 and the syndromes held in the middle channel
     - 94,025
     - 45,549
     - 52 / 66 / 57 / 44%
     - -0.858
   * - W4
     - W3, syndromes along their columns, 40 um of rows between the columns
     - 89,743
     - 40,595
     - 55 / 65 / 58 / 42%
     - -0.444
   * - W6
     - W4 and the corrector drawn into its box
     - 94,815
     - 43,109
     - 55 / 66 / 57 / 45%
     - +0.175
   * - W8
     - W6 without strip bands
     - 98,937
     - 51,627
     - 51 / 64 / 54 / 45%
     - +0.180
   * - W10
     - W6 with 80 um between the columns
     - 102,329
     - 30,204
     - 58 / 76 / 61 / 51%
     - -0.018
   * - W11
     - W6, registers, counters, TAP and BIST drawn to their pins
     - 111,819
     - 32,344
     - 63 / 80 / 66 / 53%
     - -0.375
   * - W12
     - W6 and a soft blockage between the columns
     - 100,425
     - 31,386
     - 62 / 80 / 66 / 52%
     - -0.831
   * - W13
     - W12 and the partial syndrome chains at the west ends of their bands
     - 87,809
     - 19,655
     - 63 / 78 / 67 / 51%
     - -0.006
   * - W14
     - W13, registers, TAP and BIST at mid-height, encoder slices in their bands
     - 111,976
     - 24,106
     - 63 / 80 / 65 / 52%
     - -0.012
   * - W15
     - W13, scrub counters in the channels, scrub control in the middle channel
     - 225,339
     - 83,054
     - 78 / 76 / 79 / 54%
     - +0.116
   * - W16
     - W13 and encoder slices in their bands
     - 108,568
     - 26,530
     - 63 / 79 / 65 / 50%
     - -0.102
   * - W18
     - W13 with a corrector box of 0.52 mm2 instead of 0.32
     - 93,178
     - 21,876
     - 62 / 79 / 66 / 53%
     - +0.165

W13 is the flow as committed. W9 turned on the placer's routability mode over W6 and gave the same placement; the setting stays off. W7 filled the strip bands to 35% and its placement failed timing by 7.6 ns, and W17 combined two changes, so neither is listed.

Cut lines
---------

scripts/guide_cuts.py counts the global-route wires that cross a horizontal line, on Metal2 and Metal4. On run T's lines, y = 2100 um and y = 1000 um, the slice-row floorplan has channels, so its counts there are dominated by the strips' own short vertical wires ("strip"). The lines through macro rows, where only the west strip and the rows between the columns can carry vertical wires, show the traffic between rows.

.. list-table::
   :header-rows: 1

   * - line
     - run T2 nets
     - run W13 nets
     - largest groups in W13
   * - y = 2100 um
     - 2,597 (u_rsp_queue 877, strip 502, u_scrub0 249)
     - 3,838
     - strip 1,943, u_encoder 392, u_scrub1 280, u_rsp_queue 270
   * - y = 1000 um
     - 4,319 (u_req_port 778, strip 754, u_scrub1 676)
     - 4,043
     - strip 1,780, u_corrector_pool 736, u_rsp_queue 272
   * - y = 2240 um
     - 2,918
     - 1,561
     - in the west strip 1,366 (comb logic 325, encoder slices 109), between the columns 162
   * - y = 700 um
     - 3,682
     - 1,831
     -

The lines at y = 2240 um and y = 700 um cross macro rows in both floorplans. The nets that cross them fall by about half, but the west strip carries as many as in run T (1,366 against 1,357 at y = 2240 um), so the remaining cut is there and between the columns.

Where overflow remains
----------------------

In run W13 the overflow lies in three places. The channels overflow horizontally at the west end of bank 0's column (46,220 tracks over all channels), where the strips' partial syndrome networks, which span the macro width, meet the lines of bank 1 on their way west. The rows between the columns overflow vertically (13,457), and the west strip overflows vertically at mid-height and in the south (12,756), where the corrector, the scrub results (about 150 nets) and the results of all 22 BIST collars (220 nets, read by both the registers and the TAP) run. The corrector's box reaches 99.4% density, the worst region (157 of 385 regions of 100 um are above 80%).

The full flow on W13 (run X2, below) confirms that this is too much for the router.

Run X2: the full flow on W13
----------------------------

Run X2 took W13 through stitching, the clock tree, routing and the final views, with the flow as committed. Run Y, the CI run of commit 2b35772 in a fresh clone, laid out the same flow from synthesis on at 8 threads and gave the same figures at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - utilization
   * - placement (W13)
     - -0.006
     - 
     - 
     - 0.678
   * - clock tree and repair
     - +0.080
     - +0.050
     - 169,931
     - 0.700
   * - global route
     - -3.975
     - -0.468
     - 169,931
     - 0.700
   * - final, extracted
     - -2.988
     - -0.110
     - 169,931
     - 0.700

Global route after the tree overflowed by 98,225 tracks. The router's first routing left 215,652 violations, against 591,906 in run T. Timing is met after the tree at both corners, so the misses after routing come from wires detoured round the overflow; most are on the syndrome paths from the strips to the syndrome registers. Hold buffers take 1.20% of the cell area.

Where the router fails
----------------------

Run Y's report of the router (build/flow/route/drc.rpt, rebuilt from an empty build folder at commit ce718bd, with the same 215,652 violations) was counted by the lower-left corner of each marker. 102,549 violations lie in the west strip (x below 640 um) and 113,103 east of it. Across the west strip they are nearly even, 7,000 to 8,500 for every 50 um of width, with a peak of 24,007 between 550 and 650 um, where the channels open into the strip; down the strip they rise at mid-height (8,645 between 1,500 and 1,600 um). In the western 400 um there are 56,591, mostly Metal2 shorts (32,185), Metal2 spacing (8,631) and Metal4 shorts (7,531). East of the strip they follow the channels, highest at the west end of bank 0's column (9,990 to 12,444 for every 100 um between 800 and 1,100 um) and in the rows between the columns (11,244 between 1,400 and 1,500 um).

An earlier version of this record put 174,091 violations in the western 400 um and gave the same count for three variants. The recount above does not support it, and those figures are withdrawn; the variants' databases were not kept, so only their totals stand.

The placed cells explain the west strip: in run Y it holds 1.60 mm2 of cells (scratch count by 50 um columns of the placed DEF), 85 to 95% of every 50 um column, while the channels and the rows between the columns hold 0.91 mm2 in about 1.55 mm2 of free area (about 59%). Of the west strip's cells, 0.75 mm2 are 11,751 scan flops (the response places, the port registers, the encoder, the corrector and the counters), and 0.14 mm2 are buffers that timing repair added on long nets.

.. list-table::
   :header-rows: 1

   * - run
     - change against W13
     - overflow at placement
     - setup at placement (ns)
     - cells in the west strip (mm2)
     - router violations
   * - Y (W13)
     - 
     - 87,809
     - -0.006
     - 1.60
     - 215,652
   * - W20
     - strip bands filled to 65% instead of 50%
     - 84,268
     - not kept
     - not kept
     - 193,415
   * - W21
     - W20, encoder stages in the channels along both columns
     - 120,971
     - not kept
     - not kept
     - 249,371
   * - W23
     - W20, response places in columns by bit
     - 122,029
     - not kept
     - not kept
     - 259,507
   * - Z1
     - the placer stops at 5% overflow instead of 10%
     - 97,446
     - -0.495
     - 1.60
     - not routed
   * - Z2
     - Z1, bands at 65%, 20 um between the columns
     - 101,198
     - -0.830
     - 1.49
     - not routed

Z1 tested whether the placer's overflow tolerance packs the west strip. It does not: the strip's cells stay at 1.60 mm2, and the spreading elsewhere costs overflow and setup. Z2 moves 0.11 mm2 out of the strip, but overflow and setup get worse. The denser bands of W20 help a little; moving the encoder or rearranging the places does not. The placer keeps the line logic in the west strip because its registers are held there and the rest is wired to them; the channels have room but carry the line's horizontal traffic. Neither change is taken into the flow.

Router passes (run R1)
----------------------

The routing stage had kept the router's first routing, because on the old floorplan one more pass had tripled the violations (run P). Run R1 tested that on the slice rows: it read run Y's routed database (215,652 violations) and called the router again with five iterations, at 6 threads. The router converged. The log gives the count after each iteration.

.. list-table::
   :header-rows: 1

   * - step of run R1
     - violations
   * - run Y, first routing
     - 215,652
   * - R1, iteration 0 on the loaded wires
     - 183,781
   * - iteration 1
     - 63,870
   * - iteration 2
     - 50,288
   * - iteration 3
     - 44,087
   * - iteration 4
     - 38,282
   * - iteration 5 and the passes within it while they gained
     - 23,164

The call took 1,715 s of wall time (3,660 s of CPU). The router's last lines::

   Violations left: 5824 Short on Metal2, 4013 Short on Metal5, 3911 Short on Metal3, 2581 Short on Metal4, 1622 Metal Spacing on Metal3, 1526 Metal Spacing on Metal2, 1374 Short on Metal1, 1075 Metal Spacing on Metal5.
   [WARNING DRT-9910] 23164 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the iterations of -droute_end_iter are spent. Cure: allow more iterations. A further call goes on from these wires and may close the route.

A further call with 20 iterations reached 19,038 after its first iteration and was then stopped to free the cores for the release run.

The 23,164 violations that are left gather in a few places, counted by 100 um squares of the router's report:

.. list-table::
   :header-rows: 1

   * - place
     - violations
     - nets most often named
   * - rows between the columns, where bank 1's table closes them (x 1,400 to 1,500 um, y 1,200 to 1,400 um)
     - 5,536
     - repair buffers' nets, the scrubbers' table write data (fix_data)
   * - east edge of the west strip at the middle channel (x 500 to 700 um, y 1,300 to 1,600 um)
     - 5,018
     - the syndromes, the check strip's captures, the scrub buffers, the encoder's check bits
   * - east end of the bottom row of bank 1 (x 2,200 um and more, y below 300 um)
     - 1,692
     - bank 1 strip 7's captures and scrub buffer bits, placed in the rows under the last macro row
   * - the rest, spread over the channels
     - 10,918
     - 

Each of the first three has a cause in the floorplan. The table and log row closes the rows between the columns, so the vertical wires of bank 1's southern strips have no way through it. The middle channel is where both banks' syndromes, the check bits and the corrector meet. The 19 um of rows left under the last macro row take cells that the wires can reach only round the macros' ends. Run F1 (below) tests a slot through the table and log row and a blockage on those rows.

Run F1: a slot through the table and log row
--------------------------------------------

Run F1 changed the floorplan at two of the places that run R1 showed, and routed in two calls, the first routing and then five iterations from its wires, which is the routing stage as committed since. Bank 0's table and log stand 40 um further west, so that a 40 um slot opens between the two banks' pairs just west of the rows between the columns, and a hard blockage keeps cells out of the 19 um of rows under the last macro row beside the columns. It ran at 6 threads from run Y's synthesis. The release run, laid out from an empty build folder at 8 threads, gave the same figures at every stage up to the router's count.

.. list-table::
   :header-rows: 1

   * - figure
     - run Y (with R1 for the passes)
     - run F1
   * - setup after placement
     - -0.006 ns
     - +0.086 ns
   * - cells after placement
     - 163,794
     - 161,591
   * - setup and hold after the clock tree
     - +0.080 and +0.050 ns
     - +0.130 and +0.050 ns
   * - global route overflow after the tree
     - 98,225 tracks
     - 79,655 tracks
   * - first routing
     - 215,652
     - 196,634
   * - after five more iterations
     - 23,164 (R1)
     - 5,922
   * - setup and hold on extracted wires, final stage
     - -2.988 and -0.110 ns (first routing)
     - -3.644 and -0.135 ns

The second call took 1,291 s at 6 threads. Its iterations gave 164,518, 44,946, 26,463, 19,975, 16,491 and 6,325 violations, and 5,922 after the last passes::

   Violations left: 1368 Short on Metal5, 1017 Short on Metal3, 979 Short on Metal2, 637 Short on Metal4, 500 Metal Spacing on Metal2, 438 Metal Spacing on Metal3, 416 Short on Metal1, 300 Metal Spacing on Metal4.

Of the 5,922, 2,939 still lie between x = 1,300 and 1,500 um and y = 1,000 and 1,400 um, where bank 1's vertical wires leave the rows between the columns for the slot, and the scrubbers' table write data (fix_data of bank 0's scrubber, whose registers the placer puts near the gap) is named in 446 of them. The slot moved the rest of that hotspot, and the east end of the bottom row is clean.

Setup on the extracted wires is worse than in run Y although the route is cleaner. The worst path runs from a strip's injection register through strip 1's partial syndrome to bank 0's syndrome register, where one xnor2_1 gate of strip 1's partial drives 0.368 pF with a 4.68 ns slew: the router took that net far round a crowded place, and nothing repaired it after routing, because the final stage takes the routed database as it is. The ECO stage (repair on the routed design) exists for this and was not yet run on this layout.

What failed or went unchecked
-----------------------------

No placement here meets DR-10's acceptance (zero overflow on every layer). Detailed routing was run to measure, with the first routing kept up to run Y and with five iterations in run R1. The whole sign-off run was not repeated on these layouts. W13's placed density is above 80% in 157 regions.
