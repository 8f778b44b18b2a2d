Floorplan
=========

The floorplan follows the plan's data flow. Both banks sit on the east side, bank 0 in the north and bank 1 in the south, each in two columns of data macros with a spine between them. The tables and logs sit at the west end of the center band, and the port logic, encoder, response places and control take the west strip. The figures below are those of run H, the netlist at CORRECTORS = 2 with 160,871 cells.

Outline
-------

The scan-inserted netlist holds 2,621,004 um2 of cells (every resettable flop outside the TAP domain counted as its scan twin), and the macros take 2,899,797 um2. At 62% utilization on the core outside the macros the core needs 7,127,200 um2. With the core inside the die by 10.08 um on the east and west edges and 11.34 um on the north and south edges, so that rows and tracks stay on their grids, and the die 1.30 times taller than wide, the outline comes to the following.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2360.16 x 3069.36 um, 7.244 mm2
   * - die height over width
     - 1.3005
   * - core
     - 2340.00 x 3046.68 um
   * - utilization of the scan-inserted netlist
     - 0.6197
   * - limit of the die area
     - 7.000 mm2, missed by 0.244 mm2

The outline is over the limit because the netlist is. The flow keeps the 62% rule and reports the miss, and the floorplan check fails on it.

Macros
------

Every macro keeps its upright orientation. The LEF puts all signal pins of both SRAMs on the bottom edge, so bank 0 and the north tables are placed R0 and bank 1 and the south tables MX, and every pin edge faces the center line across its own channel.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - placement
   * - data strips 0, 2, 4 and 6 of each bank
     - 611.04
     - west column, rows counted from the die's edge
   * - data strips 1, 3, 5 and 7 of each bank
     - 1545.60
     - east column, 20 um from the core's east edge
   * - data strip 8 of each bank (check symbols)
     - 1545.60
     - fifth row, east column, nearest the center line
   * - tables (``u_remap0``, ``u_remap1``)
     - 611.04
     - 40 um north and south of the center line
   * - logs (``u_log0``, ``u_log1``)
     - 1047.84
     - beside the tables, 20 um apart

Rows of data macros repeat every 241.34 um (191.34 um of macro and a 50 um channel). The spine between the columns is 150 um wide, and the west strip is 591 um wide. Every macro has a 10 um keep-out, made by cutting the rows around it. The capture registers and the BIST collar of each macro belong to a group whose region is a band of five rows (18.9 um) along the pin edge, beginning at the keep-out.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - west, Metal3
     - clk_core (at the middle), por_n, rst_core_n, req_*, rsp_*
     - 1200 um about the middle
   * - north, Metal4
     - s_axi_*, rst_cfg_n, irq, sts_*, cfg_phase
     - over the west strip
   * - south, Metal4
     - tck, tms, tdi, trst_n, tdo, tdo_en, scan_*
     - under the west strip

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - 0.44 um rails on the cell rows
   * - Metal5
     - 2 um straps across each macro at a 40 um pitch, joined to its Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
   * - TopMetal1
     - a VDD and a VSS trunk under each pair of taps, 20 um each over the west strip and 40 um each over the macro columns, and 4 um straps at a 100 um pitch between them
   * - TopMetal2
     - 20 um straps along the north and south edges and 10 um straps at a 120 um pitch between them, all of them pins of the block

Metal1 joins TopMetal1 through stacked vias of at most four cuts a row, to keep Metal2 to Metal5 open. Each rail has six taps on the TopMetal2 edge straps, on the trunks at a sixth, a half and five sixths of the die's width. These twelve points are the grid's sources for the drop analysis.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y, south (um)
     - y, north (um)
   * - VDD
     - 381.10, 1157.82, 1944.06
     - 21.34
     - 3023.02
   * - VSS
     - 406.10, 1202.82, 1989.06
     - 46.34
     - 3048.02

The floorplan stage writes them to ``build/flow/floorplan/power_sources.txt`` for each new outline.
