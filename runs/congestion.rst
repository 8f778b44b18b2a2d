Congestion: runs L, N1 and N2
=============================

Runs L, M, N1 and N2 laid out the netlist of commit 40f92d0, in which each strip keeps a registered copy of the read-injection settings (134,359 cells, 123,224 without buffers, 17,166 registers, 2.048 mm2 of cells and 2.297 mm2 with scan flops). The outline from the 62% rule is 2271.84 x 2952.18 um (6.707 mm2, height over width 1.299).

Run L placed it with the flow of run K. Setup after placement fell to -1.10 ns on the macro read path: every A_DOUT pin had got a buffer, some of them placed on the far side of their macro. The flow platform's Liberty of the 512x64 macro gives A_DOUT a load limit of 6.4e-14 pF, so repair buffers each read data pin. The kit's Liberty of the same macro gives 0.064 pF and is otherwise identical, so the flow now reads the kit's views of both SRAMs. Run M, the first with them, placed at -0.008 ns.

Global route left about the same overflow in every run: 249,614 tracks in run K, 255,504 in run L and 257,643 in run M. Run N1 widened the spine from 150 um to 300 um and put the east macro column against the core edge, to give the bank buses more vertical tracks, and overflow rose to 266,497. Run N2 put the registers of the response queue, the scrubbers and the corrector into regions of their own, which the plan's floorplan gives them, and stopped in placement: the placer closes every region that holds cells to all other cells (GPL-9040), so the regions took 0.29 mm2 of rows from the rest of the logic (GPL-0301, 128.9% in the top-level region).

.. list-table::
   :header-rows: 1

   * - layer
     - run L usage
     - run N1 usage
     - run M usage
   * - Metal2 (vertical)
     - 80.7%
     - 83.5%
     - 85.2%
   * - Metal3 (horizontal)
     - 71.5%
     - 72.3%
     - 76.6%
   * - Metal4 (vertical)
     - 76.9%
     - 77.0%
     - 78.9%
   * - Metal5 (horizontal)
     - 49.7%
     - 48.6%
     - 53.6%

The vertical layers are full and Metal5 is half empty. Metal1 to Metal4 are blocked over the macros, so between the banks and the center band a vertical wire can pass only in the west strip, the spine and the east margin, about 650 um of the 2252 um core width. scripts/guide_cuts.py counts the global-route wires that cross a horizontal line. In run L a line at y = 2100 um, between the second and third macro rows of bank 0, is crossed by 2,298 nets, and one at y = 1000 um by 3,999. In the west strip and the spine the guides put 113 to 169 wires on each vertical layer in every 50 um, where a layer has 104 tracks. The nets that cross the first line join strips to the bank logic (736), or belong to the response queue alone (618) or to a scrubber (223). Those that cross the second line join strips (683), or belong to the scrubber of bank 1 (533), the request port (362) or the encoder (250), or join these. The placer spreads each of these large units over several hundred microns of height, since the die is filled to 66% everywhere, and their inner nets then run vertically too.

No placement setting of this floorplan can bring that demand under the vertical tracks. Routing stays open, with DR-10's check (no overflow on Metal2 and Metal4) failing, until the units that read or write whole lines sit closer to the strips they serve or their lines reach the center band on fewer wires.

Run R placed the netlist again with routability-driven global placement, which swells cells where the global router finds congestion. Overflow at global route fell from 255,407 to 245,879 tracks (4%) and region density did not change (208 regions above 70%, worst 97.5%), so the flow keeps timing-driven placement alone.
