Antennas on the merged GDS and the minimum metal areas: runs B0, A1 to A3, D1 and D2
=====================================================================================

The kit's antenna deck, made strict so that a diode or a driver counts only from the metal layer that joins it, and the kit's extra rules, among them the minimum metal areas, found faults in release 1.7's layout that the sign-off run had not shown. These runs found their causes and tried the mends that the flow now holds (flow/lib/macro_diodes.tcl, the antenna rounds and the router's mending in flow/lib/eco.tcl).

Run B0: release 1.7's layout again
----------------------------------

Run B0 rebuilt commit ed75bc1 (release 1.7's flow) from an empty build folder at 8 threads, by ``make ci-final``. Its final stage equals run 1.10's: 223 router violations, setup -3.333 ns, hold +0.050 ns, and check_antennas finds 74 nets over the ratio.

- The strict antenna deck (``make antenna-strict``'s deck, run by hand on B0's GDS at 4 threads in 47 minutes and 9.6 GB) wrote 698 markers on 77 cells: 55 over a ratio of 220 and 22 between 200 and 220. Most are nets that check_antennas reports too. Among them are the three cells that issue 29 names: rebuffer117823 at 303.1 on Metal4, which check_antennas does not report, and the gates inside u_bank1.u_strip7's SRAM (240.1) and u_bank1.u_strip6's (231.5), whose inputs A_ADDR[5] and A_ADDR[1] check_antennas reads at 240.13 and 231.46 through the macro LEF's own metal area of each pin. The own check's script failed on this report with all 55 listed.
- The sign-off command's drc check with the kit's extra rules, on B0's GDS at 4 cores (``--only drc``, 74 minutes), read 49 markers: release 1.7's 48 (M2.b 19, M3.b 12, M4.b 10, M5.b 7) and one M4.d, minimum Metal4 area, at (669.46, 1549.38) um. The router's own check reports it there too, as a minimum-area violation on net120499 beside u_bank0.u_strip8's A_DOUT[2] pin, among the violations that the router left in the crowded corner at x 600 to 700 um, y 1,500 to 1,600 um. The extra rules run as six scripts, which took 11 to 65 minutes each (the longest 3,875 s, on one core).
- scripts/gds_window.py cut a window of 60 um round (669.46, 1549.38) um out of B0's GDS, and the kit's two decks ran on it (``ihp-sg13g2.drc`` in 10 s, ``sg13g2_maximal.drc`` in 45 s): inside the window the extra rules find the M4.d marker and the main rules one M3.b marker. The markers within 1 um of the window's edge (207 and 407) come from the cut itself.

Run A1: diodes legalized among the placed cells
-----------------------------------------------

Run A1 put a diode beside each of the 5,684 SRAM inputs and each of the 1,280 gates that an SRAM output drives on B0's clock tree database, and legalized them with the placed cells. The legalizer moved 146,314 cells, half of them by 7.1 um or more and up to 680 um, and left the diodes a median 84 um from their pins: the keep-out along the pin edges and the strips' bands, whose sites the legalizer keeps for each band's own cells, pushed them away. The flow therefore puts each diode on the free sites nearest its pin and enters it in the band's group where it lands inside one; then no placed cell moves, and the diodes lie a median 16.4 um from their pins (10 um of it the keep-out).

Run A2: the router's mending
----------------------------

Run A2 read B0's ECO database and called the router's mending of its markers (``finish_routing``, in tools/layout_hooks.tcl). The router's check went from 223 violations to 204 in 14 s, and four more calls left 203. The minimum-area marker stayed.

Run A3: antenna repair with bridges
-----------------------------------

Run A3 read A2's database and repaired antennas with bridges to a higher layer as well as diodes, then routed once (5 iterations, 325 s). check_antennas went from 74 nets to 4 (two SRAM address inputs and two cell inputs), and the router's check from 204 violations to 140. The ECO stage's own repair, with diodes alone, reported 63 nets that it could not mend in run D1.

Run D1: diodes at the inputs and at the outputs' gates
------------------------------------------------------

Run D1 laid out the flow with all 6,964 diodes of run A1 placed on free sites, from B0's clock tree database at 7 threads. The routing stage left 1,857 violations against B0's 787, with new crowding in the channels at x 800 to 1,000 um, y 2,600 to 2,700 um, and the ECO stage's repair rounds ended at 1,300. Its antenna round with diodes alone added 6 cells and left 63 nets it could not mend. The run was stopped in its ECO stage.

Of the 5,684 SRAM inputs, 2,454 (A_BM, A_BIST_BM and A_DLY) are each held by a tie cell of their own, which placement had put, most of them, 70 to 90 um from the pin edge. The flow now moves each such tie cell onto the free sites nearest its pin, where its output diffusion serves as the pin's diode, and puts diodes on the other 3,230 inputs. The gates that SRAM outputs drive get none, since the macro's LEF gives each A_DOUT pin the diffusion of its driver on Metal2, the pin's own layer.

Run D2: the flow of this issue
------------------------------

Run D2 laid out commit 5ba3e96's flow from synthesis at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - D2
     - B0 (release 1.7)
   * - routing stage: diodes and tie cells
     - 3,230 diodes, 2,454 tie cells moved, median 17.3 um from the pin, 90% within 24.0 um
     - none
   * - routing stage: last global route's overflow
     - 58,651 tracks
     - 75,389 tracks
   * - routing stage: router violations
     - 380
     - 787
   * - ECO repair rounds: setup before each round
     - -3.517 ns, -2.173 ns
     - -3.907 ns, -4.819 ns
   * - ECO antenna rounds: nets over the ratio before each round
     - 68, 3, 2
     - no antenna rounds
   * - router violations after the router's mending
     - 188 by the router's count, 164 by the final stage's check (138 shorts, 26 spacing), no minimum area
     - 223 (1 minimum area)
   * - nets over the antenna ratio (check_antennas)
     - 2: net2592 at _132911_/A1 (209.57 on Metal4), net23489 at hold21981/A (274.90 on Metal4)
     - 74
   * - final stage: setup, hold
     - -0.971 ns (TNS -214.1 ns), +0.052 ns
     - -3.333 ns, +0.050 ns
   * - final stage: cells, cell area
     - 172,420, 2.637 mm2
     - 168,858, 2.615 mm2

On the same 60 um window round (669.46, 1549.38) um, cut from D2's GDS, the extra rules find no marker inside and the main rules the same one M3.b marker as in B0; the window of run 1.11's GDS gives the same.

The release run of commit 4b1a258 (run 1.11, runs/release_1_8.rst) laid out the same flow from an empty build folder at 8 threads, and its final DEF equals D2's byte for byte.
