Release 1.1: run 1.1
====================

Release 1.1 is the layout of commit 6bd37b0, built and judged by one ``make signoff`` in a fresh clone of the repository, with no uncommitted changes, an empty build folder and the locked limits beside it. It differs from release 1.0 in the flow after placement: the scan ports are buffered beside their pins, tck's loads get buffers in front of them where the clock tree builder left the port driving 16, the stitcher keeps synchronizers' first stages off the ends of clock-domain sections, and the final views come from the new ECO stage (runs/burn_down.rst). Synthesis, floorplan and placement are those of release 1.0. The layout equals that of run C1, which laid out the same flow at 5 threads; this run used 8.

The run took from 16:38 to 19:38: the flow and views about 50 minutes, the sign-off command 6,637 s (most of it in the routing and clock checks), and the own checks about 15 minutes. The sign-off command ended ``SIGNOFF FAIL sru (not signed off): 20 passed; failed: design, crossings; open: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults``. ``make signoff`` therefore failed, as it must while any check fails. The block is not signed off.

Commit 6bd37b0 also held a testbench change that bound checkers to the kit's SRAM models. The sign-off design check fails a bench that reaches inside the design, and that is the one item that design failed here (``fail bench/inside: 3 places where the bench reaches inside the design: tb/sru_tb.sv:3943 bind RM_IHPSG13_1P_512x64_c2_bm_bist ...``). Commit 5a73835 takes the testbench back to that of release 1.0, which the layout does not depend on. A partial run of the sign-off command on 5a73835 (``--only design,bench,coverage,mutants``) passed all four checks: design 14 of 14, bench 16 of 16, coverage 5 of 5, mutants 29 of 30 and 19 of 20, with the same two survivors as release 1.0.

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
     - 8 chains of 2,117 and 2,118 flops, 2 lockup latches each, 1,141 hops buffered, 16 scan ports buffered
   * - clock tree and repair
     - setup +0.160 ns, hold +0.060 ns, 169,442 cells, 2.586 mm2 (70.0%); tck's 16 loads behind 2 buffers
   * - global route
     - 104,020 tracks of overflow in the final congestion report, setup -6.050 ns on its estimates
   * - detailed route
     - 199,645 violations after the first routing, 11,948 after five iterations from its wires
   * - ECO stage
     - 793 buffers and 1,055 resized cells for slew and load, 491 hold buffers and 118 resized cells; 3,360 cells new or changed and 6,546 nets routed again; 5,351 violations
   * - final stage, extracted
     - setup -2.604 ns, hold +0.022 ns at the slow and fast corners, 170,726 cells, 2.601 mm2 (70.4%); 5,312 violations in the final check

Sign-off
--------

The sign-off command ran as ``signoff run signoff/sru.toml -j 8``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - lock, size, placement, structure, grid, bench, equiv, coverage, gatesim, rtl, macros, power, parasitics, corners, mutants, ir, exceptions, constrained, sdc, goals
     - pass
     - 137,044 cells (size); bench 16 of 16; mutants 30 of 30 and 20 of 20 with the bench of 6bd37b0; 288.6 mW over the BIST window; drop 1.085% on VDD and 1.015% on VSS against 1.6%; every goal of the locked limits met
   * - design
     - fail
     - 13 of 14: the bench reaches inside the design (three binds on the SRAM models); see above
   * - crossings
     - fail
     - 17 of 18: every crossing item passes, and the check fails its pending row, which no longer names a failure (``nothing fails under the pending row sru:crossings: remove the row``)
   * - slack
     - open
     - setup -3.915 ns at slow in func, capture, bist and tap (1,687 of 37,328 endpoints, worst ``u_regs.inj_read_value[1]`` to ``u_bank1.u_strip7.inject_value_copy[1]``), met in shift, +0.655 ns at typical; recovery -2.514 ns in func, bist and tap (665 of 3,068 endpoints) and -2.720 ns in shift and capture (1,003), on the core reset tree; hold -0.051 ns at fast (13 endpoints, ``u_bank1.u_strip8.u_collar.stage_address[5]`` to the macro's ``A_BIST_ADDR[5]``)
   * - electrical
     - open
     - slew over its limit on 62 pins at slow (worst 5.335 ns at ``load_slew17355/A``), 9 at typical and 3 at fast; load over its limit on 16 pins at slow (worst 741 fF at ``rebuffer1316/X``); fanout met; one port, tdi, meets logic with no buffer (release 1.0: 291 slew and 92 load misses, tck at a fanout of 16, 12 ports)
   * - antenna
     - open
     - 208 nets, worst req_addr[1] at a ratio of 1,374 against 200 (release 1.0: 226)
   * - drc
     - open
     - 1,189 on 6 rules: M2.b 399, M3.b 328, M4.b 281, M5.b 176, M1.b 3, M2.a 2 (release 1.0: 1,540)
   * - lvs
     - open
     - 310 shorts (release 1.0: 489); every other item passes
   * - routing
     - open
     - 8,314 rule violations (Metal5 shorts 3,072, Metal3 1,407, Metal2 1,184, Metal4 800, Metal2 spacing 472, Metal3 spacing 443, Metal1 shorts 432, Metal4 spacing 296, Metal5 spacing 191 and 14 cut shorts and 3 Metal1 spacings) and 3,656 shorts (release 1.0: 8,920 and 3,983)
   * - clocks
     - open
     - clock pin slew at typical 159.01 ps on 19 of 17,190 pins against 150 ps (worst ``u_bank0.u_strip4.captured[31]``); port skew passes
   * - record
     - open
     - 29 of 32: setup slack -3.915 against -2.346 ns, wire length 1.830e7 against 1.932e7 um and cell area 2.601e6 against 2.524e6 um2 in runs/signoff.csv, which holds run T's figures

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route check
     - open on its pending rows: 5,312 router violations at the final stage, setup -2.604 ns; hold +0.022 ns passes
   * - supply sources
     - pass: the twelve taps of the sign-off configuration match the floorplan's and lie on their nets
   * - final checks
     - chains, scan shift through the TAP with the reset after test mode, no unknown control output, TAP and BIST pass; hold buffers 41,782 um2 (1.61%); the macro clock lead (0.241 to 0.486 ns, mean 0.336 ns) and region density (178 of 384 regions above 80%) fail on their pending rows
   * - equivalence
     - the routed netlist proved equal to the RTL with scan held off (58 s)
   * - hand-over simulations
     - chains, scan, TAP and BIST with sound macros, with a stuck bit in data macro 14 and with a stuck bit in log macro 21 all pass; BIST takes 5,131 cycles from the TAP and 5,133 from AXI4-Lite
   * - views check
     - pass: 17 files, every view agrees with the netlist
   * - timing models against the routed block
     - fail: 4 of 4,764 arcs at each corner differ by more than 30 ps, all on scan_en, where the model is the larger (up to 1.005 ns of setup and 0.159 ns of hold at the slow corner); every other arc is within 7 ps at the slow corner and 3 ps at the fast one (46 arcs under timing exceptions not compared)

What failed or went unchecked
-----------------------------

- The layout does not route clean, so the routed figures (slack, electrical, clocks, antenna, DRC, LVS) describe wires that still break rules.
- The design check failed on the testbench of commit 6bd37b0; the testbench of 5a73835 was judged by a partial run only, and the gate-level simulation of the sign-off command ran the bench of 6bd37b0.
- The crossings check failed only because its pending row was still listed; every crossing item passed, so the row is removed.
- runs/signoff.csv still holds run T's figures.
- Recovery, which release 1.0 met, fails on the core reset tree after the ECO stage routed its repaired nets again (runs/burn_down.rst).
- The timing models differ from the routed block on the four scan_en arcs, as in release 1.0, for a reason not yet found.
- tdi meets the TAP's logic with no buffer; why the flow's port buffering leaves it out was not read.
- rsp_ready's port timing (DR-28) was not read on the views of release 1.1 outside the sign-off command's own port budgets.
