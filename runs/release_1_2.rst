Release 1.2: run 1.4
====================

Release 1.2 is the layout of commit 7442b20, built and judged by one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of the repository, with no uncommitted changes, an empty build folder and the locked limits beside it. It keeps the synthesis, floorplan and placement of releases 1.0 and 1.1. The clock tree stage now rebuilds the reset trees and the trees behind tie cells and buffers the input ports that setup repair left bare, the macros' hold margin covers A_BIST_CLK, antenna diodes go in at global route and in the ECO stage, and the testbench runs on a project model of the SRAM macros (runs/trees.rst). ``--record`` renewed runs/signoff.csv from this run. Runs 1.2 and 1.3 were earlier release runs of this session, stopped in their sign-off runs for the faults that runs/trees.rst describes.



Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 137,036 cells (128,290 without buffers), 17,166 registers, as release 1.0
   * - placement
     - setup +0.086 ns, 161,591 cells, 67.6%, as release 1.0
   * - scan stitching
     - 8 chains of 2,117 and 2,118 flops, 2 lockup latches each, 1,141 hops buffered, as release 1.1
   * - clock tree and repair
     - core reset tree: 560 repeaters taken out, 584 buffers for 2,799 loads; configuration reset tree: 62 and 36 for 251; constant trees: 3,882 repeaters taken out, 2,112 tie cells for 14,496 loads; 7 input ports buffered again; setup +0.073 ns, hold +0.066 ns, 167,494 cells, 2.590 mm2 (70.0%)
   * - global route
     - 92,721 tracks of overflow in the final congestion report (release 1.1: 104,020), setup -5.003 ns on its estimates; 3 diodes
   * - detailed route
     - 179,002 violations after the first routing (release 1.1: 199,645), 4,361 after five iterations from its wires (11,948)
   * - ECO stage
     - 601 buffers and 462 resized cells for slew and load, 1,153 hold buffers and 211 resized cells, 344 diodes (79 nets left); 3,233 cells new or changed and 5,541 nets routed again; 3,728 violations (5,351)
   * - final stage, extracted
     - setup -4.326 ns (``u_scrub0.sweep`` to ``u_scrub0.candidates[4]``; recovery from por_n -3.831 ns), hold +0.050 ns at the slow and fast corners, 169,596 cells, 2.609 mm2 (70.6%); 3,728 violations and 79 antenna nets in the final checks

Sign-off
--------

The sign-off command ran as ``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``. About 74 minutes in, after the rtl check had printed, the machine ran out of memory and killed it (``Out of memory: Killed process 14718 (python3) ... anon-rss:14016272kB``), while two partial runs of this session (below) ran beside it. So the run printed no verdict and wrote neither report.json nor runs/signoff.csv; routing, clocks, sdc, constrained, exceptions, goals, levels, faults and record did not finish. ``make signoff`` went on to the own checks. The lines that the run printed are these:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings, gatesim, macros, corners, mutants, rtl
     - pass
     - design 14 of 14, with the bench reaching nowhere inside the design; bench 16 of 16; gatesim 24 of 24 with the project's SRAM model; mutants 2 of 2 items; crossings 17 of 17
   * - antenna
     - open
     - 73 nets, such as s_axi_wstrb[1] on Metal3 at its input buffer (ratio 318.95 against 200); release 1.1: 208
   * - drc
     - open
     - 975 on 5 rules: M2.b 331, M3.b 270, M4.b 223, M5.b 149, M1.b 2 (release 1.1: 1,189)
   * - lvs
     - open
     - 296 shorts (release 1.1: 310); every other item passes
   * - slack
     - open
     - setup -6.370 ns at slow in func, capture, bist and tap (1,350 of 37,328 endpoints, ``u_scrub0.sweep`` to ``u_scrub0.candidates[4]``), met in shift, -1.176 ns at typical (2 endpoints); recovery -3.797 ns in func, bist and tap from ``u_clocks.u_core_reset.stage2`` (238 of 3,068 endpoints) and -4.887 ns in shift and capture from por_n (352), -0.086 ns at typical in shift and capture; hold -0.044 ns at fast (7 endpoints, ``u_bank0.u_strip2.u_collar.stage_address[5]`` to the macro's ``A_BIST_ADDR[5]``)
   * - electrical
     - open
     - slew over its limit on 70 pins at slow (worst 4.695 ns at ``_148535_/B1``), load over its limit on 18 (worst 943 fF at ``rebuffer115806/X``); at fast, ``A_BIST_ADDR[8]`` of ``u_bank0.u_strip1``'s macro at 1.281 ns against 0.38 ns
   * - power, ir
     - error
     - ``the parasitics do not fit the layout (net port_buffer_req_addr\[9\]11603 not found)``: the five port buffers restored behind the clock tree had text after a bracket in their instance names
   * - parasitics
     - fail
     - 10 of 171,136 loaded nets without parasitics, req_addr[5] to req_addr[9] and the nets behind their buffers, for the same reason

Partial runs on the same layout
-------------------------------

Commits 3f9ecb6 and 501304c rename instances whose names hold text after a bracket in the final stage, and write the hand-off views from the final stage's database. A clone at commit 501304c took run 1.4's build up to the ECO stage, ran ``make final views`` (the layout is run 1.4's; five instances renamed, every view check passes) and then three partial runs of the sign-off command, each with its own output folder, at the same time:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only parasitics,power,ir -j 4``
     - SIGNOFF PARTIAL, 3 passed: parasitics 3 of 3 (0 of 171,136 loaded nets without parasitics); power 288.5 mW over the BIST window; ir 1.096% on VDD (13.2 mV at ``clkbuf_9_354__f_clk_core``) and 1.082% on VSS against 1.6%
   * - ``--only slack,electrical,clocks -j 4``
     - SIGNOFF PARTIAL, open: slack and electrical with run 1.4's figures; fanout and the port buffers pass; clocks 47 of 52, clock pin slew at the typical corner 181.38 ps on 24 of 17,190 pins against 150 ps in every mode (worst ``u_bank1.u_strip8.captured[10]``), port skew passes
   * - ``--only routing,sdc,constrained,exceptions,goals -j 3``
     - had not ended when the release was recorded (5 of its routing tiles done); not judged

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route check
     - open on its pending rows: 3,728 router violations at the final stage, setup -4.326 ns; hold +0.050 ns passes
   * - supply sources
     - pass: the twelve taps of the sign-off configuration match the floorplan's and lie on their nets
   * - final checks
     - chains, scan shift through the TAP with the reset after test mode, no unknown control output, TAP and BIST pass on the routed netlist with the project's SRAM model; hold buffers 48,795 um2 (1.87%, limit 2%); the macro clock lead (0.291 to 0.521 ns, mean 0.381 ns, 2 of 18 macros outside 0.4 +- 0.1 ns) and region density (177 of 384 regions above 80%) fail on their pending rows
   * - equivalence
     - the routed netlist proved equal to the RTL with scan held off (49 s)
   * - hand-over simulations
     - chains (8 chains of 2,117 and 2,118 flops), scan, TAP and BIST with sound macros, with a stuck bit in data macro 14 and with a stuck bit in log macro 21 all pass; BIST takes 5,131 cycles from the TAP and 5,133 from AXI4-Lite
   * - views check
     - pass: 17 files, every view agrees with the netlist
   * - timing models against the routed block
     - fail: 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 0.953 ns of setup and 0.347 ns of hold at the slow corner); every other arc is within 6 ps at the slow corner and 3 ps at the fast one (46 arcs under timing exceptions not compared)

The run took from 23:47 to 01:51: the flow and views about 35 minutes, the sign-off command about 74 minutes until it was killed, and the own checks about 15 minutes. ``make signoff`` failed, as it must while any check fails. The block is not signed off.

What failed or went unchecked
-----------------------------

- The sign-off run was killed for lack of memory and printed no verdict; routing, sdc, constrained, exceptions, goals, levels, faults and record were not judged on release 1.2, and runs/signoff.csv was not renewed.
- Power, ir, parasitics and clocks were judged by partial runs at commit 501304c, whose final stage renames five instances of run 1.4's layout, not at the release commit.
- The layout does not route clean, so the routed figures (slack, electrical, clocks, antenna, DRC, LVS) describe wires that still break rules.
- The drop map in runs/pictures was drawn on release 1.0's layout and was not drawn again.
- The change of commit 6a0a7a1 was laid out (run X7) but not judged by the sign-off command.
- rsp_ready's port timing (DR-28) was not read on the views of release 1.2 outside the sign-off command's own port budgets.
