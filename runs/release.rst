Release 1.0: run 1.0
====================

Release 1.0 is the layout that ``make signoff`` built and judged in the project's working copy at commit 7da5f97, with no uncommitted changes and an empty build folder. The run started at 09:00 and rebuilt every result from committed files: synthesis, the floorplan, placement, scan stitching, the clock tree, routing, the final views and the GDS, the hand-off views, the whole sign-off run (``signoff run signoff/sru.toml -j 8``, which compared the locked limits beside the working copy) and the own checks. The layout is that of run F1 (runs/slice_rows.rst), laid out here at 8 threads with the same figures at every stage.

Two earlier starts were stopped in routing and their results thrown away. The first, at commit 2216150, routed in one call with five iterations, and the violations rose from 249,256 after the first routing to 271,285 after the first iteration. The second, at commit 068e67d, routed in two calls as run R1 had, and was stopped when run F1 showed the slot through the table and log row.

The run took from 09:00 to 12:09: the flow and views about 37 minutes, the sign-off command 2 hours 9 minutes (7,742 s, most of it in the routing check), and the own checks about 22 minutes. The sign-off command ended ``SIGNOFF FAIL sru (not signed off): 21 passed; failed: crossings, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``. Crossings and record were not on the pending list when the run started; both are listed now with their causes. ``make signoff`` therefore failed, as it must while any check fails. The block is not signed off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 137,036 cells (128,290 without buffers), 17,166 registers, 2.312 mm2 of scan-inserted cells
   * - floorplan
     - 2271.84 x 2952.18 um, utilization 62.47% of the free core by the netlist's cells
   * - placement
     - setup +0.086 ns, 161,591 cells, 2.500 mm2 (67.6%); 166 of 384 regions of 100 um above 80%, worst 99.6%
   * - scan stitching
     - 8 chains of 2,117 and 2,118 flops, 2 lockup latches each, 1,141 hops buffered
   * - clock tree and repair
     - setup +0.130 ns, hold +0.050 ns, 169,139 cells, 2.573 mm2 (69.6%)
   * - global route
     - 79,655 tracks of overflow, setup -3.474 ns on its estimates
   * - detailed route
     - 196,634 violations after the first routing, 5,922 after five iterations from its wires
   * - final stage, extracted
     - setup -3.644 ns, hold -0.135 ns at the slow and fast corners

The router's last lines::

   Violations left: 1368 Short on Metal5, 1017 Short on Metal3, 979 Short on Metal2, 637 Short on Metal4, 500 Metal Spacing on Metal2, 438 Metal Spacing on Metal3, 416 Short on Metal1, 300 Metal Spacing on Metal4.
   [WARNING DRT-9910] 5922 violations are left after 5 rounds; this call does not close the route.

Hand-off views
--------------

``make views`` built every view from the final routed database into build/views, and ``make views-check`` found them present and consistent::

   PASS views present: 17 files
   PASS netlist: 1197 ports, 386817 instances
   PASS supply netlist: ports with VDD and VSS, same instances
   PASS LEF pins: 1197 pins, as the netlist's ports
   PASS LEF supply pins: VDD and VSS on TopMetal2
   PASS gds: top cell sru, 2271.84 x 2952.18 um as the LEF
   PASS liberty slow: 1197 pins, 1172 clock-to-output tables, 1.08 V, 125.0 C
   PASS liberty typical: 1197 pins, 1172 clock-to-output tables, 1.20 V, 25.0 C
   PASS liberty fast: 1197 pins, 1172 clock-to-output tables, 1.32 V, -40.0 C
   PASS liberty corners: every clock-to-output delay falls from slow to typical to fast
   PASS spef slow: 1197 ports
   PASS spef typical: 1197 ports
   PASS spef fast: 1197 ports
   PASS constraints: 11 files, every sourced file and port pattern found
   PASS scan chains: 8 chains, 16938 scan flops in the netlist's order
   PASS tap: 5 instructions, IDCODE 0x15352001, registers as in the netlist
   PASS views: every view is present and agrees with the netlist

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - lock, size, design, structure, placement, grid, bench, coverage, equiv, gatesim, rtl, power, macros, parasitics, corners, ir, mutants, sdc, constrained, exceptions, goals
     - pass
     - 137,044 cells (size); bench 16 of 16, 100% of lines and branches, mutants 29 of 30 and 19 of 20; 284.5 mW on the BIST window (55,621 to 96,741 ns); drop 1.041% on VDD and 1.000% on VSS against 1.6%; every goal of the locked limits met
   * - routing
     - open
     - 8,920 rule violations and 3,983 shorts (Metal5 shorts 2,546, Metal3 1,520, Metal2 1,471, Metal4 987)
   * - drc
     - open
     - 1,540 on 6 rules: M2.b 580, M3.b 458, M4.b 313, M5.b 180, M1.b 7, M2.a 2
   * - lvs
     - open
     - 489 shorts; no open, no fault at a macro's edge, every port and device as the netlist
   * - antenna
     - open
     - 226 nets, worst req_addr[2] at a ratio of 1,007 against 200
   * - slack
     - open
     - setup -4.704 ns at slow in func, capture, bist and tap (1,162 endpoints), +1.093 ns in shift; hold -0.136 ns at slow, -0.163 ns at typical and fast; output setup -0.079 ns (sts_bist_fail); output hold -0.098 ns (irq, shift, fast); recovery, removal and pulse width met
   * - clocks
     - open
     - clock pin slew 158.9 ps at typical on 10 of 17,190 pins; clock skew 0.956 ns; port skew passes
   * - electrical
     - open
     - 291 slew and 92 load misses at slow (worst 7.0 ns and 663 fF), tck fanout 16 against 8, 12 scan ports without a buffer
   * - crossings
     - fail
     - 16 of 17: ``stage 1 of 2 (u_clocks.u_cfg_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_1, u_clocks.u_cfg_reset.stage2``
   * - record
     - fail
     - 30 of 32: ``setup_slack_ns: -4.7044, recorded as -2.3464``, ``wire_length_um: 1.8268e+07, recorded as 1.9317e+07``
   * - frozen, rebuilt, levels, faults
     - N/A
     - nothing to judge

The drop map of the release layout, drawn by scripts/ir_map.py from the command's voltage tables (VDD left, VSS right, blue no drop, red the worst 12.5 mV), shows the drop worst at mid-height in the west strip, the place farthest from the twelve taps on the north and south edges (the picture file below now holds the map of release 1.7, drawn the same way, red at 13.3 mV):

.. image:: pictures/sru_ir_drop.png

Port timing on rsp_ready (DR-28) was read in a timing session on the views (the final DEF, each corner's SPEF and the func SDC): +0.29 ns of setup at the slow corner to ``u_rsp_queue.rsp_shown[2]`` and +0.36 ns of hold at the fast corner. That session could not attach the SPEF's parasitics to the nets inside the kept parity modules, whose names the SPEF writes with a hierarchy separator; rsp_ready's paths do not pass through them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route check
     - open on its pending rows: 5,857 router violations at the final stage, setup -3.644 ns, hold -0.135 ns
   * - supply sources
     - pass: the twelve taps of the sign-off configuration match the floorplan's and lie on their nets
   * - final checks
     - chains, scan shift through the TAP with the reset after test mode, no unknown control output, TAP and BIST pass; hold buffers 32,721 um2 (1.27%); the macro clock lead (0.275 to 0.733 ns, mean 0.519 ns) and region density (176 of 384 regions above 80%) fail on their pending rows
   * - equivalence
     - the routed netlist proved equal to the RTL with scan held off
   * - hand-over simulations
     - chains, scan, TAP and BIST with sound macros, with a stuck bit in data macro 14 and with a stuck bit in log macro 21 all pass; BIST takes 5,131 cycles from the TAP and 5,133 from AXI4-Lite (runs/handover_sims.rst)
   * - views check
     - pass: 17 files, every view agrees with the netlist
   * - timing models against the routed block
     - fail: 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 0.994 ns of hold and 0.576 ns of setup at the slow corner); every other arc is within 14 ps at the slow corner and 10 ps at the fast one (46 arcs under timing exceptions not compared)

Attempts after the release layout
---------------------------------

Four runs started from the release layout or its flow, to find the next step on its open classes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - F1 with the ECO
     - the ECO stage (repair on the routed design, one round) on the routed database
     - the router went on to 3,326 violations before the repair (3,245 at the final stage); the round's repair left 49,008 more violations where its cells went, so the tool undid it (``RCX-0912``), and setup stayed at -3.650 ns
   * - F2
     - the scrubbers' table write registers drawn into boxes beside their tables
     - setup +0.183 ns at placement, but 98,915 tracks of overflow after the tree and 44,315 violations in the third iteration against 19,975; stopped
   * - F3
     - repair of setup and hold on the global route's estimates, then a second global route
     - repair reached -1.783 ns on the first global route, but the 5,438 added cells raised the overflow to 102,695 tracks, and the second global route read -4.202 ns and -1.198 ns of hold; stopped
   * - F4
     - the stitcher's fix for the crossings failure (below)
     - the crossings check passes on its stitched layout; the full flow gives 6,076 violations, setup -3.607 ns and hold -0.391 ns (BIST collar paths into the SRAMs) at the final stage

The crossings failure of the release came from the scan stitcher: chain 6's clk_cfg section ended on ``u_clocks.u_cfg_reset.stage1``, a synchronizer's first stage, which then fed the lockup latch before the chain's clk_core flops. The stitcher kept such stages off the end of a chain, but not off the end of a clock domain's section. It now keeps them off both. The sign-off command's crossings check passes on run F4's stitched layout (17 of 17 items) and fails on the release's stitched layout with the same item as the release run, so the check was seen to fail on the bad input. The fix is in the flow after the release commit.

What failed or went unchecked
-----------------------------

- The layout does not route clean, so the routed figures (slack, electrical, clocks, antenna, DRC, LVS) describe wires that still break rules. The timing models and the SPEF of the views carry the same caveat.
- The release layout's crossings failure is fixed in the stitcher after the release, and run F4 shows the check passing on the stitched layout, but no whole run has been made on that flow.
- runs/signoff.csv still holds run T's figures; it is to be renewed with ``--record`` once the layout closes.
- The rsp_ready timing was read outside the sign-off command, in a session that left the kept parity modules' nets without parasitics.
- None of the netlist simulations was annotated with timing.
- The ECO stage was run only on run F1's routed database, not as part of the release flow, whose final views come from the routed database.
