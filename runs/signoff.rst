Sign-off runs
=============

Release run 1.8
---------------

The whole sign-off of release 1.8 ran at commit 4b1a258 on run 1.11's layout, in a fresh clone with the locked limits beside it. The run inside ``make signoff SIGNOFF_RECORD=--record`` was killed by the machine's memory guard about 42 minutes in, with the strict antenna deck running beside it, and printed no verdict; the command was then run again alone in the same clone (``signoff run signoff/sru.toml -j 8 --out build/signoff_full --record``) and ended ``SIGNOFF OPEN``: 23 checks passed, and routing, antenna, drc, lvs, slack and electrical stayed open on their pending rows; record wrote runs/signoff.csv. The kit's extra DRC rules ran for the first time in a release. runs/release_1_8.rst gives every check's figures, and runs/signoff_excerpt.txt holds the command's printed lines.

Release run 1.7
---------------

The whole sign-off of release 1.7 ran inside ``make signoff SIGNOFF_RECORD=--record`` at commit b40991b on run 1.10's layout, in a fresh clone with the locked limits beside it, and ended ``SIGNOFF OPEN``: 23 checks passed, and routing, antenna, drc, lvs, slack and electrical stayed open on their pending rows; record wrote runs/signoff.csv. runs/release_1_7.rst gives every check's figures, and runs/signoff_excerpt.txt holds the command's printed lines.

Release run 1.6
---------------

The whole sign-off of release 1.6 ran inside ``make signoff SIGNOFF_RECORD=--record`` at commit 74611d1 on run 1.9's layout, in a fresh clone with the locked limits beside it, and ended ``SIGNOFF OPEN``: 22 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical stayed open on their pending rows; record wrote runs/signoff.csv. runs/release_1_6.rst gives every check's figures, and runs/signoff_excerpt.txt holds the command's printed lines.

Release run 1.5
---------------

The whole sign-off of release 1.5 ran on run 1.8's layout of commit 2657fbc, in the release clone at commit 33c9960 after the target ``make signoff SIGNOFF_RECORD=--record`` had built the flow and stopped at the views. It ended with the verdict FAIL: 22 checks passed; routing, antenna, drc, lvs, slack and electrical stayed open on their pending rows; clocks failed on a clock pin slew of 276 ps that no row listed, and the records commit adds its row; record wrote runs/signoff.csv. runs/release_1_5.rst gives every check's figures, and runs/signoff_excerpt.txt holds lines written from the run's report. Release 1.4's run is in runs/release_1_4.rst.

Release run 1.4
---------------

The whole sign-off of release 1.4 ran inside ``make signoff SIGNOFF_RECORD=--record`` at commit 28fc41e on run 1.7's layout, in a fresh clone with the locked limits beside it, and ended ``SIGNOFF FAIL``: 22 checks passed; routing, antenna, drc, lvs, slack and electrical stayed open on their pending rows; clocks failed on its pending row alone, under which nothing failed any more (all 52 measured items passed), and the row was removed after the run, after which a partial run at commit e00e248 on the same layout passed clocks with 52 of 52 items; record wrote runs/signoff.csv. runs/release_1_4.rst gives every check's figures, and runs/signoff_excerpt.txt holds the run's lines.

Release run 1.3
---------------

The whole sign-off of release 1.3 ran inside ``make signoff SIGNOFF_RECORD=--record`` at commit a56b586 on run 1.6's layout, in a fresh clone with the locked limits beside it, and ended ``SIGNOFF OPEN``: 22 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical stayed open on their pending rows; record wrote runs/signoff.csv, which later whole runs are held to within 2%. runs/release_1_3.rst gives every check's figures, and runs/signoff_excerpt.txt holds the run's lines. Run 1.5 (commit 0496982) ended the same way earlier in the session; its figures are in the same record.

Release run 1.2
---------------

The whole sign-off of release 1.2 ran inside ``make signoff SIGNOFF_RECORD=--record`` at commit 7442b20 on run 1.4's layout. About 74 minutes in, with two partial runs of the same session beside it, the machine ran out of memory and killed it, so it printed no verdict and wrote neither report.json nor runs/signoff.csv. Until then lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings, gatesim, macros, corners, mutants and rtl passed; antenna, drc, lvs, slack and electrical stayed open on their pending rows; power and ir stopped, and parasitics failed, on five port buffers whose instance names held text after a bracket. Partial runs on the same layout at commit 501304c, which renames those instances in the final stage, judged parasitics, power and ir, slack, electrical and clocks, and routing, sdc, constrained, exceptions and goals (runs/release_1_2.rst). The record check did not run, and runs/signoff.csv still holds run T's figures. runs/signoff_excerpt.txt holds the lines of these runs.

Release run 1.1
---------------

The whole sign-off of release 1.1 ran inside ``make signoff`` at commit 6bd37b0 on run 1.1's layout, and ended ``SIGNOFF FAIL``: 20 checks passed; routing, antenna, drc, lvs, slack, clocks, electrical and record stayed open on their pending rows; design failed on the testbench's binds into the SRAM models, and crossings on its pending row, under which nothing failed any more. runs/release_1_1.rst gives every check's figures, and runs/signoff_excerpt.txt holds the run's lines. A partial run (``--only design,bench,coverage,mutants``) on commit 5a73835, whose testbench is that of release 1.0 again, passed all four checks.

Release run 1.0
---------------

The whole sign-off of release 1.0 ran inside ``make signoff`` at commit 7da5f97 on run 1.0's layout, and ended ``SIGNOFF FAIL``: 21 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical stayed open on their pending rows; crossings and record failed. runs/release.rst gives every check's figures; runs/signoff_excerpt.txt now holds the lines of release run 1.1. runs/signoff.csv still holds run T's figures, which the record check compared.

Run T
-----

The whole sign-off (``signoff run signoff/sru.toml -j 8 --record``) ran on run T's final layout: the netlist of commit 40f92d0, laid out by the flow of commit 2156e47 (port buffers, 10 um TopMetal1 straps) through its first detailed routing. It took 90 minutes, beside a CI run, and ended ``SIGNOFF FAIL``: 20 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical stayed open on their pending rows; ir passed, and failed only on run Q's pending row, which no longer had a failure under it and has been removed since. Every failure is listed in signoff/pending under the check's name, and ``runs/signoff.csv`` holds the run's figures as ``--record`` wrote them; a later whole run is held to them within 2%.

.. list-table::
   :header-rows: 1

   * - check
     - run T
     - run Q
   * - design, size, structure, equiv, rtl, crossings, bench, gatesim, coverage, mutants, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, power, goals
     - pass
     - pass
   * - power on the BIST window (55,621 to 96,741 ns)
     - 284.9 mW
     - 288.6 mW
   * - ir
     - pass: 1.007% on VDD, 0.924% on VSS
     - 1.972% and 1.855%
   * - slack, worst of all modes
     - setup -2.346 ns (816 endpoints), hold -0.062 ns at slow and -0.052 ns at fast, recovery -0.619 ns
     - setup -2.868 ns, hold -0.345 ns and -0.114 ns, recovery -0.448 ns
   * - clocks
     - clock slew 331 ps at the typical corner on 280 of 17,190 pins, against 150 ps
     - 460 ps on 153 pins
   * - electrical
     - 80 slew and 108 load misses at the slow corner; 14 AXI4-Lite address ports still without a buffer
     - 86 slew and 122 load misses, 584 ports without a buffer
   * - antenna
     - 532 nets (worst ratio 243 against 200)
     - 681 nets
   * - routing, drc, lvs
     - 454,654 shorts; 14 deck rules; 5,279 extracted shorts
     - 445,646 shorts; 16 deck rules; 5,336 extracted shorts

The widened TopMetal1 straps bring the drop within its limit, and the port buffers leave 14 unbuffered ports of 584. Port timing on rsp_ready (DR-24) meets in the func mode: setup +0.304 ns at the slow corner (to ``u_rsp_queue.rsp_shown[0]``) and hold +0.152 ns at the fast corner, over 155 endpoints behind the port buffer. The remaining failures follow from the router's violations, as in run Q.

.. image:: pictures/sru_ir_drop.png

The drop map above (the picture file now holds the map of release 1.7) was run T's, drawn by scripts/ir_map.py from the command's voltage tables (VDD left, VSS right, blue no drop, red the worst 12.1 mV); its worst figures equal the command's. The drop is worst along the center line, the point farthest from the twelve taps on the north and south edges, as DR-23 foresaw.

Run Q
-----

The whole sign-off (``signoff run signoff/sru.toml -j 8 --record``) ran on run Q's final layout: the netlist of commit 40f92d0, laid out by the flow of commit b6ec093 through its first detailed routing. It took 87 minutes and ended ``SIGNOFF FAIL``: 20 checks passed, and routing, antenna, ir, drc, lvs, slack, clocks and electrical failed. Every failure is listed in signoff/pending under the check's name. Its figures were recorded in ``runs/signoff.csv`` and then replaced by run T's.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - design, size, structure, equiv, rtl, crossings
     - pass
     - 134,367 cells; 16 lockup latches, the constant AXI4-Lite responses and the unread low address bits as listed; 17 crossings; the routed netlist equals the synthesized one and the RTL
   * - bench, gatesim, coverage, mutants
     - pass
     - 12 runs on the RTL, 24 on the synthesized and the final netlist; every line and branch; 28 of 30 and 19 of 20 mutants
   * - placement, macros, grid
     - pass
     - legal placement, 22 macros on the grid, every supply pin connected
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 5 modes at the slow, typical and fast corners, extracted parasitics, 48 SDC items, 26 exceptions
   * - power
     - pass
     - 288.6 mW on the BIST window of the workload run (55,621 to 96,741 ns), of which 161.7 mW in the macros and 33.9 mW in the clock
   * - goals
     - pass
     - 7 of 7
   * - slack
     - fail
     - setup -2.868 ns (1,073 endpoints), hold -0.345 ns at slow and -0.114 ns at fast, recovery -0.448 ns
   * - clocks
     - fail
     - clock slew 460 ps at the typical corner against 150 ps on 153 pins; latency 2.27 ns, skew 0.87 ns, port skew 0.198 ns (passes)
   * - electrical
     - fail
     - 86 slew and 122 load misses at the slow corner, 584 ports without a buffer
   * - ir
     - fail
     - 1.972% on VDD, 1.855% on VSS, against 1.6%
   * - routing, drc, lvs, antenna
     - fail
     - 445,646 shorts; 16 deck rules broken; 5,336 shorts in the extracted layout; 681 antenna nets
   * - lock, frozen, rebuilt, levels, faults, record
     - not applicable
     - the run stood in a copy of the project without the lock beside it; the lock passes in CI

Port timing on rsp_ready (DR-24) meets in the func mode at the slow corner even on these wires: setup +0.330 ns to ``u_rsp_queue.rsp_rdata[106]`` and hold +0.275 ns, over 569 endpoints, the response register's load enable and the queue's read pointer.

In run Q the drop was worst along the center line beside the west strip (23.7 mV). North-south current flows only in the TopMetal1 straps, then 4 um wide at a pitch of 100 um, since the TopMetal2 straps run east-west.

Most failures follow from the router's violations (runs/route.rst, runs/congestion.rst): the shorts, the deck's spacing rules, the extracted shorts, the antenna nets the router never cured, and the slew, load and slack misses on nets detoured round the overflow. Two are of the flow alone and are open for the next pass: the ports have no buffers (the flow calls no port buffering), and the clock tree leaves sharp edges only where the rows have room for its buffers.

Run S
-----

Run S is run Q's flow with the TopMetal1 straps widened from 4 um to 10 um at the same pitch, and nothing else changed. Only the power and ir checks were run on it (``--only power,ir``). At 297.4 mW on the same BIST window the drop is 1.087% on VDD (13.0 mV at (489.0, 1473.9) um) and 0.992% on VSS, within the 1.6% limit. Commit 2156e47 takes the wider straps into the flow.
