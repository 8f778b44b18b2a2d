scan_en timed in shift
======================

The shift mode held scan_en at 1 by case analysis, like every other mode held it at 0. The input delay that the port constraints put on scan_en in shift therefore timed nothing: no mode had a setup or hold check on the paths from scan_en to the chain flops' scan enables or to the test enable of the clk_cfg gate, although the constrained check passed. Commit 55c1234 leaves scan_en free in shift, so that these paths are timed against the 40% input budget (20 ns of the 50 ns shift period, with a minimum delay of 0). The case analysis of test_mode, the request inputs, the AXI4-Lite inputs and the scan inputs outside shift is unchanged.

Run Y1 rebuilt release 1.4's layout from an empty build folder at commit e1d09c1 with 6 threads, and the sign-off command's slack check was then run on it with the constraints of commit 55c1234 (``signoff run --only slack,constrained``). Its setup figures equal release 1.4's to the picosecond (-2.4141 ns at the slow corner on 1,638 of 37,329 endpoints in func), so the layout is release 1.4's. The shift mode passes every item of the slack check:

.. list-table::
   :header-rows: 1

   * - paths from scan_en in shift
     - endpoints
     - setup at slow
     - hold at fast
   * - to the scan enables (SCE) of the chain flops and of the clk_cfg gate
     - 16,939
     - +23.726 ns (u_bank1.u_strip4.captured[62])
     - +0.364 ns (u_rsp_queue.entry_data[0][375])
   * - to scan_out, through the output gates
     - 8
     - +7.501 ns (scan_out[1])
     - +0.277 ns (scan_out[3])

The worst hold slack of the whole shift mode is +0.033 ns at the fast corner, on a path that does not start at scan_en. The test enable of the clk_cfg gate has +24.024 ns of setup at the slow corner. A partial run of the crossings check on the same layout (``--only crossings,constrained,exceptions,sdc``) passed all four: crossings with 19 of 19 items, against 17 of 17 in release 1.4, because the shift mode is now searched as well, constrained (40 of 40), exceptions (3 of 3) and sdc (48 of 48).

The next layout is judged with these constraints by its release run.
