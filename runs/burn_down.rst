After release 1.0: the ECO stage, port buffers and the seam
===========================================================

Release 1.0 (runs/release.rst) left 5,922 router violations, setup -4.704 ns and hold -0.163 ns at sign-off, 291 slew and 92 load misses, tck driving 16 pins against the fanout limit of 8, and 12 scan ports without a buffer. Half of the router violations lay in the gap between the macro columns and in the slot through the table and log row. These runs attacked the routed misses with a new ECO stage, the port and clock misses at their cause in the flow, and the gap with three floorplan changes. Every run read the release's synthesis; runs G1 to G3 laid out the floorplan again, run C1 reused the release's floorplan and placement.

The ECO stage
-------------

The earlier ECO stage called the layout tool's own routed repair, which undid its one round on the release layout (``RCX-0912``) after its setup repair had put 49,008 more violations where its cells went. The stage now uses OpenROAD's incremental commands alone. On extracted wires it repairs slew and load (``repair_design``) and hold, places the new and resized cells among the old ones, which stay locked, destroys the wires of every net whose pins were added or moved, and routes them again from an incremental global route with five iterations of the detailed router. It repairs no setup, since setup repair on routed wires was what raised the violations before. Run ECO2 added a setup repair that only resizes cells (no buffers, clones, pin swaps or buffer removal) after the repair of slew and load; it resized 2 cells and left setup at -3.053 ns on the wires before rerouting, so it was stopped and the stage keeps no setup repair.

Run ECO1 applied the stage to the release's routed database at 4 threads:

::

  eco round 1 before: setup -3.644 ns, hold -0.135 ns, 78 slew and 60 load violations
  [INFO RSZ-0038] Inserted 788 buffers in 767 nets.
  [INFO RSZ-0032] Inserted 466 hold buffers.
  eco round 1: 2700 cells new or changed, 5015 nets routed again
  [WARNING DRT-9910] 3941 violations are left after 4 rounds; the router was stopped.
  eco after: setup -2.464 ns, hold 0.046 ns, 2 slew and 8 load violations

The router's time limit of 1,200 s ended it after four of its five iterations, so the limit is now 2,400 s. The sign-off command's slack check (``--only slack,electrical,clocks``) on run ECO1's layout read setup -2.830 ns in func and bist and -2.994 ns in capture and shift at the slow corner, against -4.704 ns on the release, and hold -0.011 ns at the fast corner in func and capture and -0.088 ns in shift, against -0.163 ns. The worst setup path is now a recovery check: the core reset from ``u_clocks.u_core_reset.stage2`` to the reset pins of ``u_scrub0.position_count``, through buffers of 1 and 2 drive strength on long wires (``load_slew110998``, a sg13g2_buf_2, drives 265 fF with a 0.84 ns slew). The release met recovery with 1.1 ns to spare on the same path, so the stage's rerouting of the reset tree cost it about 4 ns. This is open.

Port buffers and the tck root
-----------------------------

The sign-off electrical check found 12 scan ports that met logic with no buffer between. The stitcher connected each scan_in port straight to its chain's first flop and drove each scan_out port from the scan-enable gate. It now puts a buffer beside each scan port's pin, behind the gate for scan_out. The clock tree builder left tck driving 16 first-level buffers; the report written right after the tree already shows it (``tck  8  16  -8 (VIOLATED)``). After the tree's repair, a clock port with more loads than the fanout limit now gets buffers in front of them, a group of up to eight each.

Run C1 is the flow with these changes and the new ECO stage, laid out from the release's placement at 5 threads. Its stitcher reported the same chains as the release (2,117 and 2,118 flops, 2 lockup latches each), and its clock tree stage ``clock port tck: 16 loads behind 2 buffers``. The own checks of its final netlist passed for chains, scan shift through the TAP, unknown outputs after reset, TAP and BIST, with hold buffers at 1.61% of the cell area, and the equivalence check proved its routed netlist equal to the RTL and found both planted faults (``make ci-final`` ended with exit 0). The macro clock lead was 0.241 to 0.486 ns (mean 0.336 ns) and still failed its target of 0.4 +- 0.1 ns.

The router is not repeatable across such changes. With 18 more cells than the release, run C1's detailed route ended at 11,948 violations where the release ended at 5,922, and its setup before the ECO stage was -4.638 ns. The ECO stage took it to 5,351 violations, setup -2.604 ns and hold +0.022 ns.

The seam and the slot
---------------------

The release's violations in the gap and slot (3,155 of 5,857 at the final stage between x 1,200 and 1,600 um) gathered where bank 1's vertical wires of rows 4 to 7 leave the gap, jog west under the table and log row to the slot, and enter the middle channel. A trace of the 294 nets with wire in the seam between the gap and the slot found strip 4's and strip 8's partial syndromes on their way to bank 1's syndrome register, the scrubber of bank 1 driving its line buffers in the lower rows, and the table macros' read data. The seam is 20 um high with about 10 um of rows, which gives the jog about 48 tracks on each horizontal layer.

.. list-table::
   :header-rows: 1

   * - run
     - change against the release flow
     - result
   * - G1
     - seam under the table and log row 50 um (channels 192.2 um), no cells placed in the slot by the placer
     - 104,110 tracks in the routing stage's final congestion report (release 101,082 in the same report); 230,416 violations after the first routing and 186,455 after two iterations (release 196,634 and 44,946), most of the increase in the band of the table and log row, where the placer had filled the wider seam with cells that only the seam itself could reach; stopped
   * - G2
     - G1 with 60 um between the columns (west strip 607 um)
     - 135,857 tracks in the same report, 278,185 violations after the first routing; stopped
   * - G3
     - G1 with a placement blockage over the whole seam
     - 125,938 tracks in the same report; 41,475 violations after routing, 22,000 of them in the west strip at the height of the table and log row and 7,836 in the gap beside strip 1; stopped in its ECO stage
   * - ECO1
     - the ECO stage on the release's routed database
     - 3,941 violations, setup -2.464 ns, hold +0.046 ns (above)
   * - ECO2
     - ECO1 with a setup repair by resizing alone
     - 2 cells resized; stopped before its routing
   * - C1
     - port buffers, the tck root and the ECO stage
     - 5,351 violations, setup -2.604 ns, hold +0.022 ns (above)

None of the floorplan changes was kept, so the flow keeps the release floorplan with its 20 um seam.

What failed or went unchecked
-----------------------------

- The ECO stage's rerouting of the reset tree breaks recovery on run ECO1's layout (-2.83 ns at sign-off), where the release met it; the stage does not yet guard against it.
- Runs G1 to G3 were judged on their routing alone and stopped; their timing after routing was not read.
- The sign-off command was not run on run C1's layout itself; the release run 1.1 (runs/release_1_1.rst) laid out the same flow from an empty build folder and judged it.
- The router's outcome varied by a factor of two between runs C1 and the release, whose inputs differ by 18 cells, so a single run does not rank floorplan changes of smaller effect.
