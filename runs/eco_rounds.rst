After release 1.2: reset chains, held trees, the BIST clock lead and setup repair in the ECO stage
===================================================================================================

Run X7 (commit 6a0a7a1, runs/trees.rst) was the starting point: its flow met recovery by 2.233 ns after the clock tree but missed it by 1.009 ns in its final timing, missed setup by 1.839 ns, and left 2,771 router violations. Release 1.2's sign-off run had also found hold misses of up to 0.044 ns at the fast corner on the data macros' A_BIST_ADDR pins, and clock pin slew up to 181 ps at the typical corner behind leaf buffers of drive 1. Runs X8 to X10 laid out release 1.1's stitched placement again from the clock tree on (X8 and X9 at 6 threads, X10 at 4 from X9's routed database), as X7 did.

Recovery
--------

X7's worst recovery path in its final timing (``flow/final/setup_paths.txt``) runs from por_n through its input buffer and 11 repeaters to the test-mode multiplexer ``_094349_`` at (503, 994) um, through 20 more to the top level of the core reset tree at (1,145, 2,627) um, and down the tree to ``u_scrub0.position_count[32][3]`` at (661, 2,638) um: 8.805 ns against 7.796 ns. The same path took 5.576 ns after the clock tree; the repeaters added on the way (``load_slew13420`` and the like, among them drive-1 cells) came from the ECO stage's repair_design on the routed wires, which found the tree's nets among the "nets ahead of set or reset pins" that it buffers for sharper edges.

Run X8 first tried the other way round: every load of a tree net farther than 400 um from its driver got a chain of sg13g2_buf_8 cells of its own, spaced evenly along the path, and the nets into the multiplexer (the synchronizer's output, por_n's buffer and test_mode) were rebuilt the same way. After the clock tree its recovery was worse, +0.730 ns against X7's +2.233 ns: repair_design still put its own repeaters between the chain's cells (``repeat_reset_95``, ``load_slew1099``, ``load_slew1100``, ``repeat_reset_96``), and the chains ran along x first across the macro columns, so the stretch from the multiplexer to the tree's top level took 4.0 ns against 2.3 ns. The chains were taken out again, and run X8 was stopped in routing.

Run X9 keeps X7's tree and holds its nets and cells (dont_touch) through the ECO stage's repair_design, setup repair and hold repair, and releases them before the antenna repair, whose diodes must reach every net. Recovery after the clock tree was +2.473 ns and in the final timing +1.414 ns.

Setup in the ECO stage
----------------------

The ECO stage of X7 repaired slew, capacitance and hold on the extracted routes, but not setup, and the worst setup paths at the end had weak drivers on long wires that the router had taken round crowded places (``rebuffer3750``, a sg13g2_buf_2 driving 0.351 pF with a 1.114 ns slew, on the partial syndrome chain into ``u_bank0.u_syndrome.syndrome[27]``). Run X9 adds a setup repair to each ECO round, with the cells held where they stand (no cell moves, no placement again, no rebuilt logic), and runs two rounds. Its first round took the worst setup slack of clk_core from -1.857 ns to -0.924 ns with 29 resized cells and 4 pin swaps, and then stopped: the repair reported that further steps gained less than the area they cost. In the second round the repair timed its result in full, found it worse than its start, and took it back. After the second round's routing the flow's final setup slack was -1.039 ns, on the BIST collar's compare path into ``u_bank0.u_strip1.u_collar.fail_address[7]`` (a sg13g2_buf_2 driving 0.381 pF and a sg13g2_nor2_1 at 0.942 ns of slew).

Run X10 repeated X9's ECO stage from X9's routed database with the repair's price of area raised (1% of the period worth 20% of area, and high effort), as the repair's message proposed. Its first round ended at -0.923 ns with 30 resized cells, the same as X9, and the run was stopped; the setting is not kept.

Clock pins
----------

A_BIST_CLK was a plain sink of the clock tree, so the BIST collar's registers and the macro's BIST clock arrived together, and release 1.2's sign-off run missed hold by 0.044 ns on A_BIST_ADDR (the macro's hold time is 0.368 ns at the fast corner). Both clock pins of each data macro now get the plan's early macro clock of 0.4 ns, which gives the BIST inputs the hold margin that the functional inputs have. The clock tree builder placed 36 buffers of drive 1; they take drive 2 after the tree is built, since the clock pins over 150 ps in release 1.2 sat behind such buffers. The clock pin slew at the typical corner is read only by the sign-off command.

Figures
-------

Figures of the flow's final stage at the slow corner, and hold at the worse of slow and fast, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - flow's final timing
     - X7
     - X9
   * - recovery (ns)
     - -1.009
     - +1.414
   * - recovery after the clock tree (ns)
     - +2.233
     - +2.473
   * - setup, clk_core (ns)
     - -1.839
     - -1.039
   * - setup, clk_cfg (ns)
     - -0.906
     - -0.558
   * - hold (ns)
     - +0.024
     - +0.061
   * - slew and load misses after the ECO stage
     - 26 and 6
     - 6 and 3
   * - router violations, final check
     - 2,771
     - 1,776
   * - antenna nets, final check
     - 80
     - 72
   * - overflow, routing stage
     - 89,725
     - 87,076
   * - cells
     - 169,310
     - 170,076

Of X9's 1,776 router violations, 1,265 lie in the gap between the macro columns and the slot through the table and log row (x 1,200 to 1,600 um, y 800 to 1,400 um); bank 0's channels, which held 1,082 in release 1.2, hold about 180. Shorts on Metal5 (499), Metal3 (284) and Metal2 (262) lead.

Open
----

- Runs X8 to X10 were judged by the flow's own extraction alone.
- Setup stays open on the partial syndrome chains and the BIST collar's compare, where the repair on routed wires stops early; the cause is the length of wire between strips, not the repair.
- Routing stays open in the gap and the slot.
