Scan chain stitching
====================

The stitch stage reads the placed DEF, joins every scan flop of clk_core and clk_cfg into 8 chains in placement order, legalizes the new cells and writes the stitched DEF and a Verilog netlist. It was run once on the placed layout of the latest placement run at CORRECTORS = 1 (158,960 cells), with `make -f Makefile -f flow/stitch.mk stitch` and the input given as STITCH_INPUT. The stage took about 5 seconds on 4 threads.

Ordering
--------

The clk_core flops are cut into 8 vertical strips of equal count. Each chain runs up the west half of its strip and down the east half, snaking along the rows, so that it starts and ends near the scan ports on the south edge. The chain's share of the 287 clk_cfg flops forms one section at the top of the strip, so each chain crosses between the two clock trees exactly twice and holds 2 lockup latches. No chain ends on the first stage of a synchronizer.

A hop longer than 50 um, or one that would take a flop output past the library's fanout limit of 8, is driven through a buffer placed beside the flop, so that the scan wire does not load a functional path. In 4 cases the flop already had 8 loads, and its nearest load was moved behind that buffer.

The placer's repair had built the scan_en_int fanout from inverters (3,481 cells). The stage removes that tree and builds a buffer tree of fanout 8 by geometric bisection, so every SCE pin sees scan_en_int through buffers alone. scan_out[i] is driven by an AND of the chain's end and test_mode, which replaces the tie of the RTL netlist.

Result
------

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - buffered hops
   * - 0
     - 2,082
     - 2
     - 6
   * - 1
     - 2,082
     - 2
     - 91
   * - 2
     - 2,081
     - 2
     - 66
   * - 3
     - 2,081
     - 2
     - 123
   * - 4
     - 2,081
     - 2
     - 333
   * - 5
     - 2,081
     - 2
     - 264
   * - 6
     - 2,081
     - 2
     - 296
   * - 7
     - 2,081
     - 2
     - 324

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - stitched
   * - setup WNS, ideal clocks (ns)
     - -0.006
     - 0.108
   * - hold WNS, ideal clocks (ns)
     - -0.636
     - -0.633
   * - cells
     - 158,960
     - 159,402
   * - cell area (um2)
     - 2,447,763
     - 2,452,416
   * - utilization
     - 0.6657
     - 0.6670
   * - slew, capacitance and fanout violators
     - 1,162
     - 1,152

The remaining capacitance violators are the SRAM outputs that the placement record already lists. Legalization moved cells by 0.3 um on average and 117 um at most, and check_placement passed.

An earlier pass without the hop buffers left the setup WNS at -0.141 ns, on a path from a clk_cfg register whose output also drove a long scan hop, and left 4 flop outputs at a fanout of 9 and 2 lockup latch outputs over their capacitance limit.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chain tracer (netlist-chains) on the stitched netlist
     - pass, lengths 2,081 to 2,082 (0.05%), 16,650 of 16,650 flops on chains, 236 TAP registers off, every crossing with a latch, one scan enable source
   * - chain tracer on the synthesized netlist
     - fails as it must, scan_out is tied
   * - scan shift simulation (netlist-scan), four-state, entering test mode through the TAP
     - pass, lengths by simulation 2,082 2,082 2,081 2,081 2,081 2,081 2,081 2,081, pattern shifted through every chain, sts_ready high 518 cycles after test mode ended
   * - functional smoke simulation (netlist-x) on the stitched netlist
     - pass

Not checked
-----------

Shift and capture timing, and hold on the scan paths, wait for the clock tree and hold repair. The sign-off checks (crossings, allowed cells for the lockup latches) were not run on the stitched layout. The chains have not been flushed against the routed netlist, and equivalence with the RTL in functional mode was not checked. The stage has not yet run inside the full make flow from a fresh placement, and global route does not yet read its DEF.
