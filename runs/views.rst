Hand-off views
==============

The ``views`` target of ``flow/views.mk`` builds the block's hand-off to chip integration in ``build/views`` from the final routed database (``build/flow/route/sru.odb`` while FINAL_SOURCE is ``route``) and the final stage's outputs. It was run once on run T's final layout, the netlist of commit 40f92d0 laid out by the flow of commit 2156e47, without running the flow again (``make -f Makefile -f flow/views.mk -o build/flow/stamps/final views LAYOUT_THREADS=4``). It took 2 minutes 17 seconds on 4 threads.

Release run 1.0
---------------

``make signoff`` built the views of release 1.0 (commit 7da5f97) from its final routed database, and ran the views check and the comparison of the timing models with the routed block as own checks (runs/release.rst). The views check passed on all 17 files, with 1,197 LEF pins and 16,938 scan flops on 8 chains. The model comparison failed at both corners on 4 of 4,764 arcs, all on scan_en::

   port to register   hold     1210                   0.9944  scan_en clk_core hold_rising fall: model 1.0548, routed 0.0604
   port to register   setup    1210                   0.5760  scan_en clk_core setup_rising fall: model 1.6437, routed 1.0678
   register to port   max      1156                   0.0056  sts_bist_done clk_core rising_edge rise: model 5.0793, routed 5.0737
   FAIL 4 of 4764 arcs differ by more than 0.030 ns, 0 could not be compared

These are the slow corner's lines; at the fast corner the largest differences were 0.6679 ns (scan_en hold) and 0.1548 ns (scan_en setup). Apart from scan_en, no arc differed by more than 14 ps at the slow corner or 10 ps at the fast one (the figures files of the comparison). Run T's views had 12 arcs beyond the limit. The sections below describe the views and their checks as first built on run T.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views
     - made by
   * - layout
     - ``sru.gds``
     - copy of the final stage's GDS, merged with the kit's cell and SRAM layouts
   * - abstract
     - ``sru.lef``
     - layout session: signal pins, obstructions over each layer in use, VDD and VSS pins
   * - netlist
     - ``sru.v``
     - copy of the final stage's netlist
   * - netlist with supplies, for the chip's LVS
     - ``sru_pwr.v``
     - layout session
   * - timing models
     - ``lib/sru_slow.lib``, ``lib/sru_typical.lib``, ``lib/sru_fast.lib``
     - one layout session for each corner
   * - parasitics
     - ``spef/sru_slow.spef`` and the same for typical and fast
     - extraction in the session of the corner
   * - constraints
     - ``sdc/``
     - the five mode SDCs and the files they source
   * - scan chains
     - ``scan_chains.json``
     - the stitching stage
   * - TAP
     - ``tap.json``
     - ``scripts/tap_definition.py`` from ``rtl/sru_tap.sv`` and the instance in ``rtl/sru.sv``

Each timing model is written in a session that has read only its own corner's libraries, because a session with several corners gives every model the slow corner's clock-to-output delays. The typical corner takes the platform's ``sg13g2_stdcell_typ_1p20V_25C`` and the kit's typical SRAM views, since the flow itself times only the slow and fast corners. The models are written from the flow SDC (every port constrained, scan_en and test_mode free), read from a copy in ``model_sdc/`` without its set_driving_cell lines, so that no arc carries the delay of the slow library's driver. Each model is written after its SPEF has been read back, so that the two views agree. The layout tool notes that a model leaves out exceptions with -to or -through, which is why the reset inputs and the test_mode paths to scan_out carry plain setup and clock-to-output arcs in the models.

VDD and VSS come out on TopMetal2 alone, the grid's pin layer, as 26 and 25 straps of 10 um across the block. TopMetal1 and TopMetal2 are obstructed over the whole block outside these pins, so the chip joins its straps to the pins and routes no other TopMetal2 across the block. The platform's extraction rules hold one process model, so the three SPEF files carry the same parasitics and differ only in the last digit of a few values. Run T's routing still has shorts, and the extraction reports them as warnings, as the final stage does, so these parasitics describe a layout that is not clean.

The mode SDCs source the sign-off command's port budget procedures at ``/opt/signoff/sdc.tcl`` by its absolute path. It is not copied into the views, so the chip's timing needs the sign-off command installed.

Scan chain definition
---------------------

The stitching stage ends by tracing each chain back from scan_out[i] through the scan data pins, the hop buffers and the lockup latches to scan_in[i], and writes what it found to ``build/flow/stitch/scan_chains.json``. The file holds the design name and a list of chains with these fields.

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - ``chain``
     - index i of the chain
   * - ``scan_in``, ``scan_out``
     - the ports scan_in[i] and scan_out[i]
   * - ``length``
     - the scan flops on the chain, which is the count of shift cycles
   * - ``lockup_latches``
     - each latch with the flops after and before it
   * - ``cells``
     - the scan flops in shift order, the first one next to scan_in, named as in the netlist without escapes

scan_out[i] is the chain's last flop gated by the internal scan enable, so it follows the chain only with test_mode set and scan_en high. The lockup latches are transparent while their clock is low and add no shift cycle.

Run T's stitching ran before the writer existed. Its definition was written by running the writer's code alone on run T's stitched DEF, and it agrees with ``tests/netlist/scan_chains.py`` on run T's final netlist in the order of the flops and the lockup latches of all 8 chains: 2,118 flops on chains 0 and 1 and 2,117 on the others, 16,938 in all, with 2 lockup latches each.

TAP definition
--------------

``tap.json`` gives the instruction register's length, the value it captures, the instruction selected after reset, the IDCODE (with the top's parameter value where the instance sets one), and each instruction's code, data register length and the fields that Capture-DR loads and Update-DR takes. The script finds each of these in the RTL and stops when one of them is missing. Run T's RTL gives:

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - length
     - fields
   * - IDCODE
     - 0010
     - 32
     - 0x15352001, selected after reset
   * - BIST_CTRL
     - 1000
     - 1
     - Update-DR with bit 0 set toggles the BIST start
   * - BIST_STATUS
     - 1001
     - 222
     - [0] done, [1] fail, [23:2] fail of each macro, [221:24] first failing addresses
   * - SCAN_SETUP
     - 1010
     - 1
     - [0] test_mode, captured and loaded
   * - BYPASS
     - 1111
     - 1
     - every code not listed selects it too

The instruction register is 4 bits long and captures 0101.

Consistency check
-----------------

``scripts/views_check.py`` checks that every view is there and holds against the netlist: the LEF pins and the ports of each Liberty and SPEF are the netlist's ports with the same directions, the supply netlist adds VDD and VSS to the same instances, the supply pins lie on TopMetal1 or TopMetal2, the GDS has the top cell ``sru`` at the LEF's size, every clock-to-output delay falls from the slow to the typical to the fast model, every file that a mode SDC sources is there and every port pattern matches a port, the chains hold every scan flop once in the netlist's order, and the TAP's registers have as many flops in the netlist as the definition says. ``make views-check`` on run T's views took 36 seconds::

   PASS views present: 17 files
   PASS LEF pins: 1197 pins, as the netlist's ports
   PASS gds: top cell sru, 2271.84 x 2952.18 um as the LEF
   PASS liberty corners: every clock-to-output delay falls from slow to typical to fast
   PASS constraints: 11 files, every sourced file and port pattern found
   PASS scan chains: 8 chains, 16938 scan flops in the netlist's order
   PASS tap: 5 instructions, IDCODE 0x15352001, registers as in the netlist
   PASS views: every view is present and agrees with the netlist

``make views-check-selftest`` runs the check on ``tests/cases/views_bad``, a small set of views with 15 planted faults, among them a fast model whose clock-to-output delay is longer than the typical one's, a missing mode SDC and a chain definition with a flop that is not in the netlist. Every fault was reported and the five sound views in the set passed.

Models against the routed block
-------------------------------

``make model-timing`` compares the slow and fast models with the routed block. For each arc of a model, a layout session with that corner's libraries, the models' SDC and the corner's SPEF reports the worst path of the arc at each edge of the port, for each clock whose root is the arc's clock port (clk_cfg counts under clk_core). A setup arc is compared with the path's data delay from the port less the capture clock's latency plus the library's setup time, and a hold arc with the latency plus the hold time less the data delay, both without the clock uncertainty, which the model leaves out. A clock-to-output arc is compared with the arrival at the port after the launching edge, and the model's table is read at zero transition and at the net's load in the routed block. The models' delay arcs come without the 5% derates of the constraints while their setup and hold figures include them, so the delay arcs are compared after the chip's own derate of 1.05 (late) or 0.95 (early). The two corners took about 15 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - arcs
     - count at each corner
     - largest difference, slow (ns)
     - largest difference, fast (ns)
   * - register to port, late
     - 1,156
     - 0.006
     - 0.001
   * - register to port, early
     - 1,156
     - 0.002
     - 0.001
   * - port to port (scan_en to scan_out), late and early
     - 32
     - 0.001
     - 0.001
   * - port to register, setup
     - 1,210
     - 1.361
     - 0.528
   * - port to register, hold
     - 1,210
     - 0.040
     - 0.092
   * - port to register, other than scan_en and the AXI4-Lite addresses
     - 2,336
     - 0.004
     - 0.003

The check fails at both corners on 12 arcs beyond its limit of 30 ps::

   FAIL s_axi_araddr[6] clk_core setup_rising rise max: model 4.3979 ns, routed 4.2811 ns
   FAIL scan_en clk_core setup_rising rise max: model 3.0857 ns, routed 1.7248 ns
   FAIL 12 of 4764 arcs differ by more than 0.030 ns, 0 could not be compared

The arcs beyond the limit are the setup and hold arcs of scan_en, the setup arcs of s_axi_araddr[5] to [9] and the hold arc of s_axi_awaddr[4]. Below the limit, only further AXI4-Lite address inputs (s_axi_araddr[3], [4] and [11], s_axi_awaddr[2], [10] and [11]) and, at the slow corner, the clock-to-output arcs of scan_out[7] differ by more than 5 ps. In each of these arcs the model gives the larger figure, so it is pessimistic there. The worst path of scan_en in the routed block ends at a clk_cfg register's scan enable, 1.36 ns short of the model at the slow corner, and at the fast corner the gating check of the clk_cfg clock gate gives about the same figure as that register. These causes were ruled out: the model's parasitics (a model written from the extraction in memory gave the same differences), the choice of path over clocks of different periods (each clock is now reported alone), and missing endpoints (the SRAM inputs are among the register data pins). The cause is not known.

46 arcs were not compared, because the constraints hold their paths by exceptions: the setup arcs of por_n, trst_n, rst_core_n and rst_cfg_n (bounded by set_max_delay) and the tck to scan_out arcs from test_mode (bounded, with hold dropped).

Not checked
-----------

The typical model was not compared with the routed block. No chip-level timing run has read the models, and the LEF has not been read by a chip floorplan. The supply netlist has not been through LVS, and the GDS was checked only for its top cell and size. The chain definition writer has run only on run T's stitched DEF, not inside a stitching stage of the flow. The views check and the comparison were run on run T's views alone, whose routing is not clean.
