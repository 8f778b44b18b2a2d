Placement and global route
==========================

The placement stage reads the floorplan's DEF, places with timing weights, repairs slew, capacitance and fanout, legalizes, repairs setup on placement wires and legalizes again. Timing is the slow corner with the flow SDC (5% derates, 0.24 ns setup uncertainty on clk_core and 0.48 ns on clk_cfg), ideal clocks and placement parasitics. Hold waits for the clock tree.

Result
------

Run H placed the netlist at CORRECTORS = 2 with 160,871 cells in the outline of the floorplan record.

.. list-table::
   :header-rows: 1

   * - figure
     - after design repair
     - after setup repair
     - at global route
   * - setup WNS (ns)
     - -3.674
     - -0.853
     - -2.636
   * - setup TNS (ns)
     - -345.2
     - -2.5
     - -297.0
   * - hold WNS, ideal clocks (ns)
     - -0.609
     - -0.570
     - -0.561
   * - cells
     -
     - 189,091
     - 189,091
   * - cell area over the core outside the macros
     -
     - 0.664
     - 0.664

After setup repair only six endpoints fail, all of them AXI4-Lite ready outputs, and every path captured by clk_core meets 8.0 ns with 0.31 ns to spare. The placement target of -0.40 ns is missed by 0.45 ns on those outputs alone. Global route ends with overflow on every signal layer, and the router reports that 31% of the die asks for more tracks than detailed routing can fill, at worst 691% near (964.8, 1656.0) um, in the center band beside the tables.

.. list-table::
   :header-rows: 1

   * - layer
     - capacity (tracks)
     - demand
     - usage
     - overflow
   * - Metal2
     - 562,275
     - 423,388
     - 75.3%
     - 80,535
   * - Metal3
     - 912,456
     - 634,408
     - 69.5%
     - 46,347
   * - Metal4
     - 1,053,806
     - 778,691
     - 73.9%
     - 67,068
   * - Metal5
     - 1,803,709
     - 855,724
     - 47.4%
     - 31,760

The capacities include the flow's layer adjustments (Metal2 0.5, Metal3 0.3, Metal4 0.2, Metal5 0.15). The floorplan check finds 248 of 466 regions of 100 um over 70% density, the worst at 97.5%.

At CORRECTORS = 1 (run I, the same RTL as run H) the 62% rule gives a die of 2259.36 x 2937.06 um (6.636 mm2), and the floorplan check then fails only on region density (295 of 392 regions over 70%, the worst at 92.9%). Placement ends at -1.075 ns and -2.9 ns of TNS, again on the three AXI ready outputs alone, and global route leaves 237,836 tracks of overflow (Metal2 93,636, Metal3 34,132, Metal4 82,348, Metal5 27,720) with 34% of the die over what detailed routing can fill. The smaller core is more crowded than run H's (82% of the placer's free area after repair, against 80%), because the halos and bands around the macros keep their size.

Worst paths after placement
---------------------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - cells
     - unit
   * - -0.85
     - ``u_clocks.test_history[7]``
     - ``s_axi_wready``, ``s_axi_awready``, ``s_axi_arready``
     - 5
     - sru_clocks to sru_regs
   * - -0.16
     - ``u_tap.test_mode``
     - ``s_axi_wready``, ``s_axi_awready``, ``s_axi_arready``
     - 4
     - sru_tap to sru_regs
   * - 0.31
     - ``u_regs.inj_read_value[4]``
     - ``u_bank1.u_syndrome.syndrome[41]``
     - 28
     - sru_regs to sru_syndrome
   * - 0.36
     - ``u_bank0.u_strip8.u_sram.u_macro`` (A_DOUT[60])
     - ``u_bank0.u_strip8.captured[60]``
     - 2
     - sru_strip

The AXI ready outputs are combinational from a clk_core register (the test-exit history of ``sru_clocks``) and from the static test_mode. A clk_core register launches 8 ns before the clk_cfg edge that the output budget counts from, so such a path has 0.8 ns against the 7.2 ns output delay, and test_mode has the same 0.8 ns under its delay bound. The ready outputs must come from clk_cfg registers, which is a change to the RTL. The macro read path, which failed by up to 1.92 ns in the earlier runs, now meets, because the RTL has moved the read-injection XOR behind the capture register.

Cause of the congestion
-----------------------

The layout is short of area and of tracks, not of placement settings. The 62% rule counts the core outside the macros, but the 10 um halos, the cut rows and the strip bands leave the placer 3.43 mm2, so the scan-inserted netlist fills 77% of it before any repair and 80% after. The 70% region limit cannot be met at this size.

Three runs on earlier netlists measured how far the congestion goes. A wider spine (300 um against 150 um, on a netlist of 184,712 cells) moved overflow from Metal3 and Metal5 to Metal2 and Metal4 and left the total at 355,769 tracks against 355,595, so the spine stays at the plan's width. Without the layer adjustments, run E's placement routed globally with 44,246 tracks of overflow (Metal2 19,920, Metal3 412, Metal4 23,236, Metal5 678), so the raw track count nearly sufficed, but the router still found 49% of the die asking for more than detailed routing can fill. In run G, with the outline set at 50% utilization instead of 62% (an 8.728 mm2 die, which the limits do not allow), the adjusted overflow only fell from 338,252 to 243,209 tracks and 32% of the die stayed over. The wiring that the RTL asks for (full 576-bit lines between eighteen macros, ten response places and the west edge, and the encoder and syndrome trees) is more than Metal2 to Metal5 carry in this floorplan at any outline that the limits allow. The smaller netlist of run H lowered the overflow from 338,252 to 225,710 tracks, and the RTL must ask for less wiring still, not only for less area.

History
-------

The first placements decided the stage's settings. Runs A to D used earlier netlists (183,316 and 183,706 cells) and the kit's own views of the cells, runs E to G a netlist of 178,945 cells with the flow platform's views that sign-off reads, and runs H and I the RTL above.

.. list-table::
   :header-rows: 1

   * - run
     - routability mode
     - strip regions
     - repair
     - setup WNS (ns)
     - setup TNS (ns)
     - cells
   * - A
     - on
     - none
     - design
     - -10.006
     - -2039.6
     - 227,466
   * - B
     - off
     - 30 um bands
     - design
     - legalization failed
     -
     -
   * - C
     - off
     - sized bands
     - design
     - -6.356
     - -2483.4
     - 225,385
   * - D
     - off
     - sized bands
     - design (50% slew margin) and setup
     - -1.924
     - -379.7
     - 219,871
   * - E
     - off
     - sized bands
     - design (50% slew margin) and setup
     - -0.959
     - -190.6
     - 210,838
   * - F
     - off
     - sized bands, with the gates on each macro's read data
     - design (50% slew margin) and setup
     - -1.684
     - -120.8
     - 211,216
   * - H
     - off
     - sized bands
     - design (50% slew margin) and setup
     - -0.853
     - -2.5
     - 189,091
   * - I (CORRECTORS = 1)
     - off
     - sized bands
     - design (50% slew margin) and setup
     - -1.075
     - -2.9
     - 156,208

In run A the placer raised its target density to 0.99 in routability mode, and the corrector and response-queue logic spread into the channels between the macro rows. Single nets then crossed a macro row several times on one path, capture registers landed far from their macro pins (``A_DOUT`` loads of 0.18 pF), and the worst slack was -10.0 ns. Routability mode was dropped, and the registers of each strip, table and log went into a group whose region is a band of rows along the macro's pin edge. In run B the bands were 30 um deep, and legalization failed where the bands of the facing tables and logs overlapped, because the placer counts a region's area as taken. The table and log pairs now stand 80 um apart and each band is only as deep as its registers need at half density. Run C still left slews of up to 2.7 ns, just over the Liberty limit of 2.5 ns, on long single-drive wires. Since run D the flow repairs with half of the slew limit kept in hand and repairs setup after legalization, which took run D from -11.58 ns to -1.92 ns, run E from -4.57 ns to -0.96 ns and run H from -3.67 ns to -0.85 ns. Run F also put the first gates behind each macro's read data into its band, to pull the read-injection XOR to the pins. The macro read path got worse (-1.14 ns), the worst path moved to the syndrome (-1.68 ns) and global-route overflow rose from 338,252 to 374,599 tracks, so the flow keeps run E's grouping.

Early sign-off
--------------

The early sign-off run (``make early``) took 19 minutes on run E's placed DEF and 21 minutes on run H's, both with two cores. Both passed the exceptions (3 items) and the constrained check (40 items), and both failed the SDC check on 2 of 48 items. In shift mode the SDC gives output delays (22.5 ns and 32.5 ns) and loads to the configuration, status, request and response outputs, for which the limits hold no shift-mode port entry. That is a matter of the constraints and the limits, not of the layout. Taps are not judged, because the kit needs none. The lock passed in run E's check, and run H's check ran in a copy of the project beside which no lock stood.

Not run
-------

Clock tree synthesis, hold repair and detailed routing were not run. Scan chains are not stitched. Each scan flop loops its own output to its scan input, and its scan enable is the internal ``scan_en`` of ``sru_clocks``. The platform's Liberty of the 512x64 macro limits ``A_DOUT`` to a load of 6.4e-14 pF, which no wire meets, so repair reports all 1,152 read data pins over their limit (the kit's own Liberty gives 0.064 pF). The pictures in ``runs/pictures`` show run H. ``sru_placement.png`` colours the registers of the strips (green), correctors (red), response places (yellow) and scrubbers (magenta) over the macros, and ``sru_congestion.png`` marks the 20,000 most congested gcells of the global route.

Run J: CORRECTORS = 1 after the RTL fixes
-----------------------------------------

Run J placed the netlist of commit d4e1a1e, the first with CORRECTORS = 1 as default, the capture registers taking A_DOUT alone, the nonzero flag after the syndrome register, the AXI4-Lite ready outputs gated by clk_cfg registers alone and the smaller scrubber and response queue. Synthesis gave 134,089 cells (124,047 without buffers), 16,532 registers and 2.016 mm2 of cells, 2.256 mm2 with scan flops. The outline from the 62% rule is 2260.80 x 2937.06 um (6.640 mm2, height over width 1.299), and the floorplan check passes every item but region density.

.. list-table::
   :header-rows: 1

   * - figure
     - after setup repair
     - at global route
   * - setup WNS (ns)
     - +0.181
     - -2.076
   * - setup TNS (ns)
     - 0.0
     - -167.8
   * - hold WNS, ideal clocks (ns)
     - -0.657
     - -0.660
   * - cells
     - 159,295
     - 159,295
   * - placed cell area over the core outside the macros
     - 0.674
     - 0.674

Setup after placement meets 8.0 ns at the slow corner with 0.18 ns to spare, so the trial netlist's target (no worse than -0.40 ns) is reached. The worst paths now run from the data macros of bank 0, strip 6, to their capture registers (+0.18 ns), then from the read-injection registers in sru_regs to the syndrome registers (+0.29 ns).

Global route is far from closing: 267,688 tracks of overflow (Metal2 98,686, Metal3 49,299, Metal4 85,902, Metal5 33,801), and the router finds half the die asking for more tracks than detailed routing can fill, at worst 443% near (864, 1310) um, in the center band west of the spine beside the table and log macros. The congestion picture shows the crowding there and along the spine and the east edge; the placement picture shows why: the placer packs the west strip, the north-west and south-west corners and a blob of corrector logic east of the spine, and leaves the middle of the center band nearly empty. The floorplan check counts 201 of 397 regions of 100 um above 70% density, the worst at 99.7%. With the global-route wires the setup slack falls to -2.08 ns, on the corrector's Forney stage (lane_position to numerator) and on the read-injection registers' fan-out to every strip of both banks (-1.84 ns), whose wires run from the north-west corner across the die. Both are known for the next pass: the injection settings want a registered copy in each bank, and the placement wants the center band used and the channels between the macros held free for the bank buses. DR-10's covering check (no overflow on Metal2 and Metal4) fails and stays open.

Run K: the pipelined scrubber and response paths
------------------------------------------------

Run K placed the netlist of commit a536781 (135,366 cells, 124,727 without buffers, 16,878 registers, 2.037 mm2 of cells and 2.282 mm2 with scan flops). The outline from the 62% rule is 2268.00 x 2948.40 um (6.687 mm2, height over width 1.300).

.. list-table::
   :header-rows: 1

   * - figure
     - after setup repair
     - at global route
   * - setup WNS (ns)
     - -0.006
     - -1.670
   * - setup TNS (ns)
     - -0.006
     - -112.7
   * - hold WNS, ideal clocks (ns)
     - -0.636
     - -0.627
   * - cells
     - 158,960
     - 158,960
   * - placed cell area over the core outside the macros
     - 0.666
     - 0.666

One endpoint misses after placement, the capture register of bit 60 of bank 0, strip 3, by 6 ps on the path from the macro's clock to A_DOUT with ideal clocks. The clock plan gives the macros their clock about 0.4 ns before the capture registers, which covers it, so the placement stays well within the trial target of -0.40 ns. The next paths run from the read-injection settings in sru_regs to the syndrome registers (+0.22 ns).

Global route leaves 249,614 tracks of overflow (Metal2 95,449, Metal3 37,628, Metal4 87,582, Metal5 28,955), and the router finds 36% of the die asking for more than detailed routing can fill, at worst near (994, 1310) um beside the table and log macros. With the global-route wires the read-injection settings reach the syndrome registers 1.67 ns late: their 144 wires fan out from the north-west corner to all 18 strips. The floorplan check finds 311 of 403 regions of 100 um above 70% density, the worst at 86.5%.
