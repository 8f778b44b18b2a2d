After release 1.1: reset and constant trees, port buffers, BIST hold and antennas
=================================================================================

Release 1.1 (runs/release_1_1.rst) missed recovery by 2.720 ns on the core reset tree, hold by 0.051 ns on 13 paths into the SRAMs' A_BIST_ADDR pins, had no buffer on tdi and left 208 nets over the antenna ratio. Each was traced to its cause in the flow. Runs X1, X3 and X4 laid out release 1.1's stitched placement again from the clock tree on, at 4 threads; run AT ran the ECO stage's first steps on release 1.1's routed database.

Reset and constant trees
------------------------

A trace of the buffers and inverters below each reset pin's driver on release 1.1's databases found the core reset (the test-mode multiplexer behind ``u_clocks.u_core_reset.stage2``) reaching its 2,799 reset pins through 631 repeaters and up to 29 levels after the clock tree, and 44 levels after the ECO stage. The worst recovery path at sign-off passes 44 of them. Placement's setup repair strings a repeater onto the net for each endpoint that it mends, so the tree grows into chains. The same trace found one tie cell driving 14,106 reset pins of flops without a reset through 3,799 repeaters, 45 levels deep. Synthesis leaves one tie cell for the whole design, repair_design splits it into 2,454 tie cells, and setup repair then merged most of them behind one tie and buffered it like a signal. These constant nets held 990,000 um of wire after routing, 5.5% of all signal wire.

The clock tree stage now takes both kinds of tree down before its setup repair. A reset tree of at least 32 flops is stripped to its driver, and a new tree of sg13g2_buf_4 cells is built by splitting the loads in halves across the wider side until each group holds at most eight, level by level; loads behind an odd number of inversions get their own tree behind one inverter. repair_design then sizes the tree and adds repeaters on its long wires. The tree's nets are held (dont_touch) through the stage's setup repair and released before hold repair and the later stages. A tie cell with repeaters behind it gives way to one tie cell for each cluster of up to eight loads.

::

  reset tree _003433_: 560 repeaters taken out, 584 buffers for 2799 loads
  reset tree _028837_: 62 repeaters taken out, 36 buffers for 251 loads
  constant tree rebuffer1172_112572: 87 repeaters taken out, 64 tie cells for 384 loads
  constant tree rebuffer1251_112573: 3799 repeaters taken out, 2048 tie cells for 14108 loads

A first version built no tree and left the buffering to repair_design and setup repair (run X1). They strung the core reset out again, 39 levels deep. With the clustered tree and the hold, run X4's core reset tree is 18 levels deep after the clock tree stage, and no repeater is left behind a tie cell.

Run 1.2, the first release run (commit fce0a69), laid this out in full. Its tree met recovery by 1.015 ns after the clock tree, but the flow's final timing missed it by 5.494 ns (from por_n through the test-mode multiplexer), because the stage's setup repair had sized tree buffers down to sg13g2_buf_1 (``reset__003433__1_63`` drove six level-0 buffers with a 0.26 ns slew, and the next repeater took 0.87 ns). Its sign-off run also stopped reading the netlist, since each new buffer and its net had the same name (``Cannot add cell `\reset__003433__0_0'``), and the run was stopped. The tree's nets now take names of their own, its buffers are sg13g2_buf_8, and their cells are held with their nets through the stage's setup repair. Run X5 laid that out from the same placement: the worst recovery path of the flow's final timing, from ``u_tap.test_mode`` through the multiplexer, misses by 0.924 ns, and the tree is 38 levels deep after the ECO stage, most of them repeaters that repair_design put on its long wires.

Run 1.3 (commit bee41d6) was the second release run. Its sign-off structure check found that the constant outputs s_axi_bresp and s_axi_rresp were no longer constant (``[[allow]] names that match no finding: constant_output s_axi_bresp``): the constant-tree rebuild had taken their output buffers for repeaters behind a tie cell and destroyed the nets, and with them the four ports. The run was stopped. A port's buffer now stays as a load of the tree, a tie cell that drives a port is left alone, and the clock tree stage stops when a port is lost or left without a net or driver. That check fails on run 1.3's database (``4 of 1199 ports lost``) and passes on release 1.1's. Run 1.4 (commit 7442b20) is the release run (runs/release_1_2.rst).

Run 1.4's flow missed recovery by 3.831 ns in its final timing, again from por_n through the tree. Of the tree's 620 buffers, 74 were sg13g2_buf_1 and 8 sg13g2_buf_2 when the clock tree stage ended, among them the upper levels (``reset__003433__2_7``, ``reset__003433__1_57``): repair_design sizes for slew alone, and once it had put repeaters on the long wires of the upper levels it took their drivers down to drive 1. The stage now sets every buffer of the tree back to sg13g2_buf_8 after repair_design and holds the tree through hold repair as well as setup repair. Run X7 laid that out from the same placement:

.. list-table::
   :header-rows: 1

   * - flow's final timing
     - release 1.1
     - run 1.4
     - X5
     - X7
   * - recovery (ns)
     - 
     - -3.831
     - -0.924
     - -1.009
   * - setup, clk_core (ns)
     - -2.604
     - -4.326
     - -2.315
     - -1.839
   * - hold (ns)
     - +0.022
     - +0.050
     - +0.031
     - +0.024
   * - router violations, final check
     - 5,312
     - 3,728
     - 3,090
     - 2,771
   * - antenna nets, final check
     - 219
     - 79
     - 76
     - 80
   * - overflow, routing stage
     - 104,020
     - 92,721
     - 86,028
     - 89,725

Run 1.4's sign-off power and ir checks also stopped: the restored port buffers had instance names with text after a bracket (``port_buffer_req_addr[9]11603``), which the netlist and the extracted parasitics escape apart (``net port_buffer_req_addr\[9\]11603 not found``). The final stage now replaces such brackets with underscores before it writes the views (commit 3f9ecb6), and the port buffers are named without brackets.

Port buffers
------------

buffer_ports gives tdi a buffer (its verbose list names tdi among the buffered inputs), and placement's setup repair takes it out again, since tdi has a tight budget to the TAP's shift register. After its setup repair the clock tree stage now puts a buffer beside the pin of every input port, clocks aside, whose net meets anything but one buffer. Run X4 restored seven: req_addr[5] to req_addr[9], scan_en and tdi.

Hold on A_BIST_ADDR
-------------------

The 13 hold misses at sign-off end on A_BIST_ADDR, whose checks run against the macros' A_BIST_CLK pin. The flow put the macros' hold margin of 0.1 ns on A_CLK alone, so these inputs were repaired to the general margin of 0.05 ns, and sign-off read -0.051 ns. The margin is now on both clock pins in the clock tree, routing and ECO stages.

Antenna diodes
--------------

The routing stage repairs antennas on the global routes with sg13g2_antennanp and a ratio margin of 30%, which found 10 and 11 nets in runs X3 and X1. Most antenna misses arise in detailed routing, so the ECO stage also repairs on the detailed routes, with diodes alone, before its nets are routed again. Run AT found 987 nets over the ratio with the margin on release 1.1's routed database and placed 552 diodes, and 99 nets were left unrepaired, 3 of them into the macros.

Layer adjustments
-----------------

Run X1 also routed with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, against the flow's 0.5, 0.3, 0.2 and 0.15, to keep Metal2 free for pin access. Global routing then ran Metal3 at 102.6% of its tracks and reported 186,697 tracks of overflow, and the detailed router's violations ran above those of run X3 with the flow's adjustments at every pass:

.. list-table::
   :header-rows: 1

   * - after
     - release 1.1
     - X1
     - X3
   * - first routing
     - 199,645
     - 207,973
     - 194,702
   * - pass 3
     - 54,958
     - 50,852
     - 43,786
   * - pass 4
     - 32,436
     - 32,803
     - 26,663

The flow keeps its adjustments. Runs X1 and X3 were stopped in their detailed routing, so that the release run could have the cores.

Syndrome chain anchors
----------------------

With the constant trees gone, the hottest gcells at global route lie in bank 0's channels between x 800 and 1,200 um (4,423 units of congestion in the 200 um bin at (800, 800) um on release 1.1's placement), while the same channels of bank 1 read a tenth of that. A trace of the 2,133 nets of the congested gcells in that bin to the registers at their ends found 978 of them between strips 4 and 5's capture registers and bank 0's syndrome register, the partial syndrome logic, and few that pass through to bank 1. The placement holds the 64 gates that pass each strip's partial syndrome on in a block at the west end of its band. Run Y1 placed without that hold and was judged at the placement stage's global route against run Y0, the same step on the release placement: overflow rose from 90,550 to 93,597 tracks, the bank 0 hot spots stayed (3,512 in the same bin), and the placement grew by 5,817 cells. The hold stays.

Clock tree buffers
------------------

Release 1.1's clock pins over 150 ps at the typical corner sat behind leaf buffers of drive 1 (``clkbuf_leaf_18_clk_core``, a sg13g2_buf_1, on five sinks) in crowded channels. Run X6 built the tree from sg13g2_buf_2 to sg13g2_buf_16 alone (``-buf_list``) and otherwise followed run X5. It ended with 2,631 violations against X5's 3,090 and setup -4.040 ns against -2.315 ns on the flow's extraction. The clock slew at the typical corner is read only by the sign-off command, which did not run on it, so the change is not kept.

What failed or went unchecked
-----------------------------

- Run X4 was stopped by mistake after its clock tree stage, and its later stages did not run; run X5 and the release runs laid out the flow that followed it.
- Run AT stopped after the antenna repair; its routing was not run.
- Run X3 used the first version of the reset trees, and both X1 and X3 were stopped before their ECO stage, so their timing after routing was not read.
- Runs X5, X6 and X7 were judged by the flow's own extraction alone; the sign-off command did not run on their layouts, so the change of commit 6a0a7a1 (run X7) is not signed off.
- The router's outcome varies between runs whose inputs differ by a few cells (4,361 violations after routing in run 1.4 against 2,721 in run X5, with the same clock tree), so the single runs above do not rank changes of smaller effect.
- The reset tree is still 35 to 38 levels deep after the ECO stage in runs X5 and X7, most of them repeaters that repair_design put on its long wires for slew; recovery still misses in the flow's own timing.
- Hold on the SRAMs' A_BIST_ADDR pins still misses at sign-off (-0.044 ns in run 1.4) with the margin on A_BIST_CLK; the flow times its single RC corner, and the sign-off command takes 0.88 times the capacitance at the fast corner, which the flow does not model.
