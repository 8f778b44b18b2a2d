Clock tree and routing: runs M, P and Q
=======================================

Runs M, P and Q took the netlist of commit 40f92d0 through the clock tree, repair and detailed routing, the first runs to do so. The tree is built with a fanout of 8 at its leaves and the data macros' clock pins 0.4 ns ahead of the registers (set_clock_latency -0.4 on their A_CLK pins, built as skew by the tree and then taken out of the constraints). The constraints are read again once the tree stands, so that the port budgets count from the mean clock arrival, and setup and hold are repaired at the slow and fast corners together, with 0.05 ns of hold margin and another 0.1 ns at the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run M
     - run P
     - run Q
   * - clk_core latency (ns)
     - 1.59 to 2.28
     - 1.50 to 2.10
     - 1.46 to 2.28
   * - largest clock slew at a register (ns)
     - 0.496
     - 0.360
     - 0.395
   * - setup WNS after repair (ns)
     - +0.416
     - +0.065
     - -0.337
   * - hold WNS after repair (ns)
     - +0.050
     - +0.055
     - +0.050
   * - hold buffers
     - 1,585
     - 1,562
     - 1,347
   * - setup WNS at global route (ns)
     - -2.098
     - -2.029
     - -2.134
   * - global-route overflow (tracks)
     - 257,643
     - 260,851
     - 255,407
   * - router violations
     - 844,192 in the first pass
     - 676,642, then 2,165,225
     - 584,573

Run M aimed the tree at a slew of 0.5 ns at the registers, which at the typical corner would break the sign-off limit of 150 ps; from run P on the aim is 0.2 ns. The tree still leaves slews up to 0.36 to 0.40 ns where the rows have no room for its buffers.

Detailed routing cannot close on this floorplan (see congestion.rst). In run M the first routing took 13 minutes and the first pass raised the violations from 713,915 to 844,192; the run was stopped there. Run P allowed three passes: the first routing left 676,642 violations, the first pass 2,165,225, and the run was stopped in the second. Run Q keeps the first routing alone, which takes under 5 minutes and leaves the fewest violations, so that the flow reaches its final views and the sign-off can run on a routed layout; 15,883 of the first 20,000 violations in the report are shorts. Run Q also has the new power grid and the scan fixes of commit b6ec093.

Run T is the flow of commit 2156e47: every port gets a buffer in placement, and the TopMetal1 straps are 10 um wide (run S measured the wider straps alone, see signoff.rst). After the clock tree and repair it reaches -0.127 ns of setup and +0.050 ns of hold, with 918 hold buffers (0.89% of the cell area). The clk_core tree has 1.59 to 2.31 ns of latency and slews up to 0.39 ns at its registers. Global route overflows by 253,348 tracks, and the first routing leaves 591,909 violations. On extracted wires setup is -1.588 ns and hold -0.223 ns.
