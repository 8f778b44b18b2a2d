Runs
====

Each row is one stage of one run at the slow corner (1.08 V, 125 C) with 5% derates and the flow SDC. Clocks are ideal up to the clock tree, so hold figures before it only show where hold repair will work; from the clock tree on, clocks are propagated, and hold is the worse of the slow and fast corners. Area is the standard-cell area, without macros. Overflow is the global router's total over Metal2 to Metal5, in tracks. DRC is the count of violations that the router reports. The records beside this table tell what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - H
     - synthesis, CORRECTORS = 2, 160,871 cells
     - -2.14
     - -163.3
     -
     -
     -
     - 2.363
     - synthesis.rst
   * - H
     - synthesis, CORRECTORS = 1, 132,057 cells
     - -2.33
     - -192.4
     -
     -
     -
     - 2.012
     - synthesis.rst
   * - H
     - synthesis, CORRECTORS = 3, 189,676 cells
     - -2.31
     - -197.4
     -
     -
     -
     - 2.715
     - synthesis.rst
   * - H
     - floorplan, 7.244 mm2 die
     -
     -
     -
     -
     -
     - 2.621 with scan flops
     - floorplan.rst
   * - H
     - placement, 189,091 cells
     - -0.853
     - -2.5
     - -0.570
     -
     -
     - 2.807
     - placement.rst
   * - H
     - global route
     - -2.636
     - -297.0
     - -0.561
     - 225,710
     -
     - 2.807
     - placement.rst
   * - I
     - floorplan at CORRECTORS = 1, 6.636 mm2 die
     -
     -
     -
     -
     -
     - 2.249 with scan flops
     - placement.rst
   * - I
     - placement, 156,208 cells
     - -1.075
     - -2.9
     - -0.643
     -
     -
     - 2.420
     - placement.rst
   * - I
     - global route
     - -1.766
     - -111.5
     - -0.641
     - 237,836
     -
     - 2.420
     - placement.rst
   * - G
     - placement at 50% utilization, 213,729 cells
     - -1.266
     - -72.2
     - -0.680
     -
     -
     - 3.106
     - placement.rst
   * - G
     - global route
     - -7.795
     - -548.5
     - -0.681
     - 243,209
     -
     - 3.106
     - placement.rst
   * - F
     - placement, 211,216 cells
     - -1.684
     - -120.8
     - -0.651
     -
     -
     - 3.077
     - placement.rst
   * - F
     - global route
     - -3.123
     - -530.4
     - -0.651
     - 374,599
     -
     - 3.077
     - placement.rst
   * - E
     - synthesis, CORRECTORS = 2, 178,945 cells
     - -1.83
     - -295.3
     -
     -
     -
     - 2.579
     - placement.rst
   * - E
     - floorplan, 7.613 mm2 die
     -
     -
     -
     -
     -
     - 2.852 with scan flops
     - placement.rst
   * - E
     - placement, 210,838 cells
     - -0.959
     - -190.6
     - -0.600
     -
     -
     - 3.087
     - placement.rst
   * - E
     - global route
     - -2.093
     - -820.1
     - -0.577
     - 338,252
     -
     - 3.087
     - placement.rst
   * - E
     - global route without layer adjustments
     - -3.704
     - -2199.7
     - -0.579
     - 44,246
     -
     - 3.087
     - placement.rst
   * - D
     - placement, 219,871 cells
     - -1.924
     - -379.7
     - -0.647
     -
     -
     - 3.215
     - placement.rst
   * - D
     - global route
     - -3.493
     - -2031.7
     - -0.644
     - 286,680
     -
     - 3.215
     - placement.rst
   * - C
     - placement, 225,385 cells
     - -6.356
     - -2483.4
     - -0.600
     -
     -
     - 3.227
     - placement.rst
   * - B
     - placement
     - legalization failed
     -
     -
     -
     -
     -
     - placement.rst
   * - A
     - placement, 227,466 cells
     - -10.006
     - -2039.6
     - -0.641
     -
     -
     - 3.246
     - placement.rst
   * - J
     - synthesis, CORRECTORS = 1, 134,089 cells (124,047 without buffers)
     -
     -
     -
     -
     -
     - 2.016
     - synthesis.rst
   * - J
     - placement, 159,295 cells, 6.640 mm2 die
     - +0.181
     - 0.0
     - -0.657
     -
     -
     - 2.446
     - placement.rst
   * - J
     - global route
     - -2.076
     - -167.8
     - -0.660
     - 267,688
     -
     - 2.446
     - placement.rst
   * - K
     - synthesis, CORRECTORS = 1, 135,366 cells (124,727 without buffers)
     -
     -
     -
     -
     -
     - 2.037
     - placement.rst
   * - K
     - placement, 158,960 cells, 6.687 mm2 die
     - -0.006
     - -0.006
     - -0.636
     -
     -
     - 2.448
     - placement.rst
   * - K
     - global route
     - -1.670
     - -112.7
     - -0.627
     - 249,614
     -
     - 2.448
     - placement.rst
   * - L
     - synthesis, CORRECTORS = 1, 134,359 cells (123,224 without buffers)
     -
     -
     -
     -
     -
     - 2.048
     - congestion.rst
   * - L
     - placement, 157,386 cells, 6.707 mm2 die
     - -1.102
     - -45.1
     - -0.613
     -
     -
     - 2.449
     - congestion.rst
   * - L
     - global route
     - -2.232
     - -276.8
     - -0.597
     - 255,504
     -
     - 2.449
     - congestion.rst
   * - M
     - placement with the kit's SRAM views, 159,688 cells
     - -0.008
     - -0.008
     - -0.615
     -
     -
     - 2.452
     - congestion.rst
   * - M
     - clock tree and repair at slow and fast, 164,311 cells
     - +0.416
     - 0.0
     - +0.050
     -
     -
     - 2.549
     - route.rst
   * - M
     - global route
     - -2.098
     - -227.0
     - -0.541
     - 257,643
     -
     - 2.549
     - route.rst
   * - M
     - detailed route, stopped in its first pass
     -
     -
     -
     -
     - 844,192
     - 2.549
     - route.rst
   * - N1
     - placement, spine 300 um, east column at the core edge
     - +0.409
     - 0.0
     - -0.635
     -
     -
     - 2.452
     - congestion.rst
   * - N1
     - global route
     - -2.721
     - -159.8
     - -0.628
     - 266,497
     -
     - 2.452
     - congestion.rst
   * - N2
     - placement with unit regions
     - placement refused the regions
     -
     -
     -
     -
     -
     - congestion.rst
   * - P
     - clock tree and repair at slow and fast, 164,354 cells
     - +0.065
     - 0.0
     - +0.055
     -
     -
     - 2.534
     - route.rst
   * - P
     - global route
     - -2.029
     - -163.3
     - -0.549
     - 260,851
     -
     - 2.534
     - route.rst
   * - P
     - detailed route, first routing
     -
     -
     -
     -
     - 676,642
     - 2.534
     - route.rst
   * - P
     - detailed route, one more pass
     -
     -
     -
     -
     - 2,165,225
     - 2.534
     - route.rst
   * - Q
     - clock tree and repair at slow and fast, 165,111 cells
     - -0.337
     - -2.7
     - +0.050
     -
     -
     - 2.533
     - route.rst
   * - Q
     - global route
     - -2.134
     - -360.1
     - -0.483
     - 255,407
     -
     - 2.533
     - route.rst
   * - Q
     - detailed route, first routing
     -
     -
     -
     -
     - 584,573
     - 2.533
     - route.rst
   * - Q
     - final, extracted
     - -1.939
     - -221.6
     - -0.283
     -
     - 584,586
     - 2.533
     - signoff.rst
   * - R
     - placement, routability-driven
     - -0.022
     - -0.022
     - -0.618
     -
     -
     -
     - congestion.rst
   * - R
     - global route
     - -2.082
     - -215.2
     - -0.617
     - 245,879
     -
     -
     - congestion.rst
   * - S
     - final, extracted, 10 um TopMetal1 straps
     - -1.687
     - -147.0
     - -0.359
     -
     - 581,543
     - 2.549
     - signoff.rst
   * - T
     - placement with port buffers, 161,294 cells
     - -1.206
     - -17.6
     - -0.634
     -
     -
     - 2.481
     - route.rst
   * - T
     - clock tree and repair at slow and fast, 164,435 cells
     - -0.127
     - -1.1
     - +0.050
     -
     -
     - 2.524
     - route.rst
   * - T
     - global route
     - -1.774
     - -1200.1
     - -0.168
     - 253,348
     -
     - 2.524
     - route.rst
   * - T
     - final, extracted
     - -1.588
     - -295.6
     - -0.223
     -
     - 591,906
     - 2.524
     - signoff.rst
   * - U3
     - placement, slice-row floorplan, RTL of run T
     - +0.397
     - 
     - 
     - 228,973
     - 
     - 
     - slice_rows.rst
   * - V1
     - placement, slice registers held in their rows
     - +0.269
     - 
     - 
     - 320,159
     - 
     - 
     - slice_rows.rst
   * - W1
     - synthesis, parity by slice, 137,036 cells
     - 
     - 
     - 
     - 
     - 
     - 2.312 with scan flops
     - slice_rows.rst
   * - W1
     - placement
     - -1.123
     - -123.4
     - -0.663
     - 112,445
     - 
     - 
     - slice_rows.rst
   * - W13, Y
     - placement, chains at the west ends, corrector in its box, 163,794 cells
     - -0.006
     - -0.006
     - -0.628
     - 87,809
     - 
     - 2.506
     - slice_rows.rst
   * - X2, Y
     - clock tree and repair at slow and fast, 169,931 cells
     - +0.080
     - 0
     - +0.050
     - 
     - 
     - 2.586
     - slice_rows.rst
   * - X2, Y
     - global route
     - -3.975
     - -251.3
     - -0.468
     - 98,225
     - 
     - 2.586
     - slice_rows.rst
   * - X2, Y
     - final, extracted
     - -2.988
     - -116.8
     - -0.110
     - 
     - 215,652
     - 2.586
     - slice_rows.rst
   * - Z1
     - placement, the placer stopping at 5% overflow, 165,277 cells
     - -0.495
     - -45.3
     - -0.628
     - 97,446
     - 
     - 2.520
     - slice_rows.rst
   * - Z2
     - placement as Z1, bands at 65%, 20 um between the columns, 160,573 cells
     - -0.830
     - -84.7
     - -0.676
     - 101,198
     - 
     - 2.488
     - slice_rows.rst
   * - R1
     - run Y's route, five more iterations of the router
     - 
     - 
     - 
     - 
     - 23,164
     - 2.586
     - slice_rows.rst
   * - F1, 1.0
     - placement, slot through the table and log row, bottom rows blocked, 161,591 cells
     - +0.086
     - 0
     - -0.609
     - 
     - 
     - 2.500
     - slice_rows.rst, release.rst
   * - F1, 1.0
     - clock tree and repair at slow and fast, 169,139 cells
     - +0.130
     - 0
     - +0.050
     - 
     - 
     - 2.573
     - slice_rows.rst, release.rst
   * - F1, 1.0
     - global route
     - -3.474
     - -285.4
     - -0.696
     - 79,655
     - 
     - 2.573
     - slice_rows.rst, release.rst
   * - F1, 1.0
     - final, extracted, after the first routing and five iterations from its wires
     - -3.644
     - -189.0
     - -0.135
     - 
     - 5,922
     - 2.573
     - slice_rows.rst, release.rst
   * - F1 with the ECO
     - final, extracted, after the ECO stage (its repair undone, its routing kept)
     - -3.650
     - -189.3
     - -0.135
     - 
     - 3,245
     - 2.573
     - release.rst
   * - F2
     - clock tree, F1 with the scrubbers' table registers drawn beside their tables, 167,999 cells
     - +0.035
     - 0
     - +0.050
     - 
     - 
     - 2.573
     - release.rst
   * - F2
     - global route
     - -2.076
     - -298.1
     - -1.353
     - 98,915
     - 
     - 2.573
     - release.rst
   * - F3
     - global route, F1 with repair on the global route and a second global route, 174,577 cells
     - -4.202
     - -685.6
     - -1.198
     - 102,695
     - 
     - 2.631
     - release.rst
   * - F4
     - final, extracted, the release flow with the stitcher's fix, 170,326 cells
     - -3.607
     - -204.7
     - -0.391
     - 
     - 6,076
     - 2.585
     - release.rst
   * - ECO1
     - final, extracted, the ECO stage on the release's routed database, 170,393 cells
     - -2.464
     - -219.0
     - +0.046
     - 
     - 3,941
     - 2.586
     - burn_down.rst
   * - C1
     - route, the release placement with port buffers and the tck root buffers
     - -4.638
     - 
     - -0.243
     - 
     - 11,948
     - 
     - burn_down.rst
   * - C1
     - final, extracted, after the ECO stage, 170,726 cells
     - -2.604
     - -235.3
     - +0.022
     - 
     - 5,351
     - 2.601
     - burn_down.rst
   * - 1.1
     - clock tree, the release 1.0 placement, port buffers and the tck root, 169,442 cells
     - +0.160
     - 0
     - +0.060
     - 
     - 
     - 2.586
     - release_1_1.rst
   * - 1.1
     - global route
     - -6.050
     - -420.6
     - -0.858
     - 104,020
     - 
     - 2.586
     - release_1_1.rst
   * - 1.1
     - final, extracted, after the ECO stage, 170,726 cells
     - -2.604
     - -235.3
     - +0.022
     - 
     - 5,351
     - 2.601
     - release_1_1.rst
   * - G1
     - global route, seam 50 um, no placed cells in the slot
     - 
     - 
     - 
     - 104,110
     - 
     - 
     - burn_down.rst
   * - G2
     - global route, G1 with 60 um between the columns
     - 
     - 
     - 
     - 135,857
     - 
     - 
     - burn_down.rst
   * - G3
     - route, G1 with no cells in the seam
     - 
     - 
     - 
     - 125,938
     - 41,475
     - 
     - burn_down.rst
   * - X1
     - route, release 1.1's placement, reset trees by repair alone, antenna diodes, global-route adjustments 0.65, 0.5 and 0.15
     - 
     - 
     - 
     - 186,697
     - 32,803 after its third pass
     - 
     - trees.rst
   * - X3
     - route, X1 with the flow's adjustments
     - 
     - 
     - 
     - 103,571
     - 26,663 after its third pass
     - 
     - trees.rst
   * - X5
     - clock tree, release 1.1's placement, clustered reset trees held through repair, constants regrouped, port buffers restored, 166,617 cells
     - -0.003
     - -0.0
     - +0.063
     - 
     - 
     - 2.576
     - trees.rst
   * - X5
     - route
     - -4.113
     - -421.5
     - -0.814
     - 86,028
     - 2,721
     - 2.576
     - trees.rst
   * - X5
     - final, extracted, after the ECO stage, 168,913 cells
     - -2.315
     - -248.9
     - +0.031
     - 
     - 3,090
     - 2.596
     - trees.rst
   * - X6
     - final, X5 with no drive-1 buffers in the clock tree, 169,172 cells
     - -4.040
     - -526.4
     - +0.052
     - 87,507
     - 2,631
     - 2.604
     - trees.rst
   * - 1.2
     - clock tree, reset trees unheld, 168,342 cells
     - +0.065
     - 0
     - +0.064
     - 
     - 
     - 2.585
     - trees.rst
   * - 1.2
     - final, extracted, after the ECO stage, 170,291 cells
     - -5.494
     - -324.8
     - +0.058
     - 88,245
     - 2,295
     - 2.605
     - trees.rst
   * - 1.4
     - clock tree, reset trees held through setup repair, ports kept, 167,494 cells
     - +0.073
     - 0
     - +0.066
     - 
     - 
     - 2.590
     - release_1_2.rst
   * - 1.4
     - global route
     - -5.003
     - 
     - -1.003
     - 92,721
     - 
     - 2.590
     - release_1_2.rst
   * - 1.4
     - final, extracted, after the ECO stage, 169,596 cells
     - -4.326
     - -483.3
     - +0.050
     - 
     - 3,728
     - 2.609
     - release_1_2.rst
   * - X7
     - final, 1.4 with the reset tree's buffers kept at their size, 169,310 cells
     - -1.839
     - -201.5
     - +0.024
     - 89,725
     - 2,771
     - 2.609
     - trees.rst
   * - X8
     - clock tree, X7 with chains of buffers on the reset trees' long nets, 168,582 cells
     - +0.088
     - 0
     - +0.050
     - 
     - 
     - 2.589
     - eco_rounds.rst
   * - X9
     - clock tree, X7 with the early BIST clock and drive-2 clock buffers, 168,480 cells
     - +0.071
     - 0
     - +0.050
     - 
     - 
     - 2.585
     - eco_rounds.rst
   * - X9
     - final, reset trees held and setup repaired in two ECO rounds, 170,076 cells
     - -1.039
     - -104.8
     - +0.061
     - 87,076
     - 1,776
     - 2.604
     - eco_rounds.rst
   * - 1.5
     - final, release run of commit 0496982 (the flow of X7), 169,310 cells
     - -1.839
     - -201.5
     - +0.024
     - 89,725
     - 2,771
     - 2.609
     - release_1_3.rst
   * - 1.6
     - final, release run of commit a56b586 (the flow of X9), 170,076 cells
     - -1.039
     - -104.8
     - +0.061
     - 87,076
     - 1,776
     - 2.604
     - release_1_3.rst
   * - X11
     - final, X9's routed database through ECO and final with the LEF's via resistance, 171,097 cells
     - -3.212
     - -399.6
     - +0.040
     - 
     - 3,903
     - 2.615
     - release_1_3.rst
   * - X12
     - final, the flow of commit 9234b33 from an empty build folder, 171,097 cells
     - -3.212
     - -399.6
     - +0.040
     - 87,076
     - 3,903
     - 2.615
     - slot_eco.rst
   * - X13
     - final, the slot and the seam under it kept for repair buffers, 171,176 cells
     - -5.775
     - -654.1
     - +0.016
     - 78,730
     - 1,133
     - 2.624
     - slot_eco.rst
   * - X14
     - final, X13's routed database through the ECO stage at 10% slew margin, 169,378 cells
     - -1.761
     - -264.1
     - +0.018
     - 78,730
     - 238
     - 2.607
     - slot_eco.rst
   * - X15
     - routing, the channels' mouths kept for repair buffers as well, stopped
     - 
     - 
     - 
     - 97,996
     - 11,328
     - 
     - slot_eco.rst
   * - X16
     - final, clock nets on Metal4 and Metal5, 166,959 cells
     - -1.904
     - -448.0
     - +0.005
     - 82,549
     - 426
     - 2.574
     - slot_eco.rst
   * - X17
     - final, the channels' mouths free of cells after global placement, 169,303 cells
     - -9.315
     - -558.1
     - -0.009
     - 79,281
     - 3,520
     - 2.614
     - slot_eco.rst
   * - 1.7
     - final, release run of commit 28fc41e (the flow of X14), 169,378 cells
     - -1.761
     - -264.1
     - +0.018
     - 78,730
     - 238
     - 2.607
     - release_1_4.rst
   * - Y1
     - final, release 1.4's flow rebuilt at commit e1d09c1, 169,378 cells
     - -1.761
     - -264.1
     - +0.018
     - 78,730
     - 238
     - 2.607
     - shift_scan_en.rst
   * - X20
     - synthesis of the mended RTL (commit 9e1be18), 135,107 cells
     - -2.40
     - -179.8
     -
     -
     -
     - 2.064
     - release_1_5.rst
   * - X20
     - routing stage
     -
     -
     -
     - 95,614
     - 6,001
     -
     - release_1_5.rst
   * - X20
     - final, 168,371 cells
     - -1.368
     - -272.9
     - +0.046
     - 95,614
     - 3,015
     - 2.611
     - release_1_5.rst
   * - X21
     - routing stage, up to 10 routing iterations
     -
     -
     -
     - 95,614
     - 2,257
     -
     - release_1_5.rst
   * - X21
     - final, 168,315 cells
     - -1.336
     - -299.0
     - -0.099
     - 95,614
     - 1,530
     - 2.611
     - release_1_5.rst
   * - 1.8
     - final, release run of commit 2657fbc (the flow of X20), 168,371 cells
     - -1.368
     - -272.9
     - +0.046
     - 95,614
     - 3,015
     - 2.611
     - release_1_5.rst
   * - 1.9
     - synthesis of commit 74611d1, 138,292 cells
     - -2.31
     - -133.9
     -
     -
     -
     - 2.080
     - release_1_6.rst
   * - 1.9
     - clock tree, 169,140 cells
     - -0.035
     - -0.149
     - +0.004
     -
     -
     - 2.614
     - release_1_6.rst
   * - 1.9
     - routing stage
     -
     -
     -
     - 78,668
     - 9,262
     -
     - release_1_6.rst
   * - 1.9
     - final, release run of commit 74611d1 (the flow of 1.8), 171,665 cells
     - -2.309
     - -660.6
     - -0.018
     - 78,668
     - 3,236
     - 2.648
     - release_1_6.rst
   * - 1.10
     - synthesis of commit b40991b, 138,372 cells
     - -2.38
     - -136.6
     -
     -
     -
     - 2.080
     - release_1_7.rst
   * - 1.10
     - clock tree, 166,480 cells
     - +0.147
     - 0.0
     - -0.016
     -
     -
     - 2.588
     - release_1_7.rst
   * - 1.10
     - routing stage
     -
     -
     -
     - 75,389
     - 787
     -
     - release_1_7.rst
   * - 1.10
     - final, release run of commit b40991b (the flow of 1.9), 168,858 cells
     - -3.333
     - -255.5
     - +0.050
     - 75,389
     - 223
     - 2.615
     - release_1_7.rst
   * - B0
     - final, commit ed75bc1 rebuilt (release 1.7's flow), 168,858 cells
     - -3.333
     - -255.5
     - +0.050
     - 75,389
     - 223
     - 2.615
     - antenna.rst
   * - D1
     - routing stage, 6,964 diodes at the SRAMs' inputs and at the gates of their outputs
     -
     -
     -
     -
     - 1,857
     -
     - antenna.rst
   * - D2
     - routing stage, 3,230 diodes and 2,454 tie cells at the SRAMs' inputs
     -
     -
     -
     - 58,651
     - 380
     -
     - antenna.rst
   * - D2
     - final, after three antenna rounds and the router's mending, 172,420 cells
     - -0.971
     - -214.1
     - +0.052
     - 58,651
     - 164
     - 2.637
     - antenna.rst
   * - 1.11
     - routing stage
     -
     -
     -
     - 58,651
     - 380
     -
     - release_1_8.rst
   * - 1.11
     - final, release run of commit 4b1a258 (the flow of D2), 172,420 cells
     - -0.971
     - -214.1
     - +0.052
     - 58,651
     - 164
     - 2.637
     - release_1_8.rst

Synthesis slack is the synthesis tool's timing with ideal clocks and wires by fan-out, and its worst path runs from ``u_clocks.test_history`` to ``s_axi_wready`` in runs E and H. Each run used the RTL as it stood when it started, and run H's synthesis, floorplan, placement, global route and pictures come from one state of it, which run I laid out at CORRECTORS = 1. Every global route stopped after 10 rounds of congestion repair with overflow left, which in run H was 80,535 tracks on Metal2, 46,347 on Metal3, 67,068 on Metal4 and 31,760 on Metal5. Run G is a measurement only, because its 8.728 mm2 outline breaks the limits.

Run Y is the CI run of commit 2b35772 in a fresh clone; its placement, clock tree, routing and final figures equal those of runs W13 and X2, which laid out the same flow at 4 and 8 threads.

Runs Z1 and Z2 were laid out from run Y's synthesis at 4 threads and taken to global route only; their overflow is that of the placement stage's global route. Run R1 read run Y's routed database and routed it again, so it has no timing of its own.

Run 1.0 is the release run of commit 7da5f97, laid out from an empty build folder at 8 threads; its figures equal those of run F1, which laid out the same flow at 6 threads. Runs F2 and F3 were stopped before the end of routing, F2 at 44,315 violations in its third iteration and F3 after its global route, because both were already worse than F1.

Runs G1 to G3 and C1 were laid out at 5 threads and run ECO1 at 4. The overflow of runs G1 to G3 is the total of the routing stage's final congestion report, which reads 101,082 tracks for the release. Runs G1 and G2 were stopped during detailed routing and G3 during its ECO stage; run C1's setup and hold at the route stage are those that its ECO stage read on extracted wires before its repair.

Run 1.1 is the release run of commit 6bd37b0, laid out from an empty build folder at 8 threads; its figures equal those of run C1, which laid out the same flow at 5 threads from the same placement. Its overflow is that of the routing stage's final congestion report.

Runs X1, X3, X5 and X6 were laid out from release 1.1's stitched placement, X1 and X3 at 4 threads and X5 and X6 at 6; X1 and X3 were stopped during detailed routing. Their overflow, and that of runs 1.2 to 1.4, is the total of the routing stage's final congestion report, and their DRC after the ECO stage is the final stage's check. Run 1.2 is the first release run of this flow (commit fce0a69), whose sign-off run was stopped (runs/trees.rst); run 1.3 (commit bee41d6) laid out the flow of run X5 with equal figures and was stopped in its sign-off run. Run 1.4 is the release run of commit 7442b20, laid out from an empty build folder at 8 threads, and run X7 laid out the flow of commit 6a0a7a1 from run 1.4's stitched placement at 6 threads.

Runs X8 and X9 were laid out from release 1.1's stitched placement at 6 threads; X8 was stopped in routing, since its recovery after the clock tree was already worse than X7's. Run X10 read X9's routed database and ran the ECO stage at 4 threads with a higher price of area in setup repair; it was stopped after its first round's repair, which equalled X9's (runs/eco_rounds.rst).


Runs 1.5 and 1.6 are release runs, laid out from an empty build folder at 8 threads; their flow figures equal those of runs X7 and X9. Run X11 read X9's routed database and ran the ECO and final stages of commit 9234b33 at 6 threads.

Runs X12 to X17 and 1.7 time the final stage on the extraction with the LEF's via resistance (commit 9234b33). X12 and run 1.7 were laid out from an empty build folder at 8 threads, X13, X15, X16 and X17 from X12's synthesis at 6 threads, and X14 read X13's routed database; their overflow is the total of the routing stage's final congestion report, and X15 was stopped after routing (runs/slot_eco.rst). Run 1.7 is the release run of commit 28fc41e, whose flow figures equal X14's.

Run Y1 rebuilt release 1.4's layout from an empty build folder at 6 threads, and its figures equal run 1.7's. Run X20 laid out the mended RTL of release 1.5 in a fresh clone at 8 threads, and run 1.8, the release run, equals it stage by stage. Run X21 read X20's clock tree stage and ran the routing, ECO and final stages at 6 threads with up to 10 routing iterations instead of 5 (runs/release_1_5.rst).

Run 1.9 is the release run of commit 74611d1, laid out from an empty build folder in a fresh clone at 8 threads with the flow of run 1.8 (runs/release_1_6.rst).

Run 1.10 is the release run of commit b40991b, laid out the same way with the flow of run 1.9 (runs/release_1_7.rst). Its overflow is that of the routing stage's last global route.

Run B0 rebuilt commit ed75bc1 from an empty build folder at 8 threads; its figures equal run 1.10's. Run D1 was laid out from B0's clock tree database at 7 threads and stopped in its ECO stage; run D2 laid out commit 5ba3e96's flow from synthesis at 8 threads (runs/antenna.rst). Run 1.11 is the release run of commit 4b1a258, laid out from an empty build folder in a fresh clone at 8 threads with the flow of run D2; its final DEF equals D2's. Their overflow is that of the routing stage's last global route.
