Sign-off run on run Q
=====================

The whole sign-off (``signoff run signoff/sru.toml -j 8 --record``) ran on run Q's final layout: the netlist of commit 40f92d0, laid out by the flow of commit b6ec093 through its first detailed routing. It took 87 minutes and ended ``SIGNOFF FAIL``: 20 checks passed, and routing, antenna, ir, drc, lvs, slack, clocks and electrical failed. Every failure is listed in signoff/pending under the check's name. ``runs/signoff.csv`` holds the run's figures as ``--record`` wrote them; a later whole run is held to them within 2%.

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

The drop map below is drawn by scripts/ir_map.py from the sign-off command's voltage tables (VDD left, VSS right, blue no drop, red the worst 23.7 mV); its worst figures equal the command's. The drop is worst along the center line beside the west strip, the point farthest from the twelve taps on the north and south edges, as DR-23 foresaw. North-south current flows only in the TopMetal1 straps, 4 um wide at a pitch of 100 um, since the TopMetal2 straps run east-west.

.. image:: pictures/sru_ir_drop.png

Most failures follow from the router's violations (runs/route.rst, runs/congestion.rst): the shorts, the deck's spacing rules, the extracted shorts, the antenna nets the router never cured, and the slew, load and slack misses on nets detoured round the overflow. Two are of the flow alone and are open for the next pass: the ports have no buffers (the flow calls no port buffering), and the clock tree leaves sharp edges only where the rows have room for its buffers.

Run S: the drop with 10 um TopMetal1 straps
-------------------------------------------

Run S is run Q's flow with the TopMetal1 straps widened from 4 um to 10 um at the same pitch, and nothing else changed. Only the power and ir checks were run on it (``--only power,ir``). At 297.4 mW on the same BIST window the drop is 1.087% on VDD (13.0 mV at (489.0, 1473.9) um) and 0.992% on VSS, within the 1.6% limit. Commit 2156e47 takes the wider straps into the flow.
