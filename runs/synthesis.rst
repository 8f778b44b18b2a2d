Synthesis and the area budget
=============================

The corrector, the encoder and the syndrome unit were synthesized alone before the floorplan, as the plan asks, and the other large units were synthesized the same way to show where the area goes. Each unit was built at 8.0 ns with 3% setup uncertainty and 5% derates, its ports timed against the clock edge (``flow/sru/unit.sdc``), on the slow Liberty (1.08 V, 125 C) with the technology LEF for wire loads. Registers are kept as written. The scan column replaces every resettable flop by its scan twin, which is how the floorplan counts it. Worst slack is the synthesis tool's own timing with ideal clocks and wires by fan-out, before any layout. All figures here are those of run H, one state of the RTL (see ``runs.rst``).

Units alone
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - without buffers
     - registers
     - area (um2)
     - with scan flops (um2)
     - worst slack (ns)
   * - sru_corrector
     - 26,676
     - 25,355
     - 1,429
     - 331,460
     - 352,202
     - -0.67
   * - sru_encoder
     - 11,542
     - 10,848
     - 1,152
     - 183,102
     - 199,824
     - 2.29
   * - sru_syndrome
     - 598
     - 598
     - 64
     - 10,807
     - 11,736
     - 6.47
   * - sru_corrector_pool (2 correctors)
     - 54,110
     - 51,381
     - 2,870
     - 670,223
     - 711,882
     - -0.52
   * - sru_rsp_queue
     - 32,461
     - 29,631
     - 6,486
     - 545,122
     - 639,268
     - 0.57
   * - sru_scrub (one bank)
     - 10,187
     - 9,449
     - 1,609
     - 160,948
     - 184,303
     - 1.49
   * - sru_bank (nine strips and the syndrome)
     - 14,229
     - 12,995
     - 1,054
     - 205,054
     - 220,353
     - 0.79
   * - sru_strip
     - 1,487
     - 1,358
     - 109
     - 22,045
     - 23,627
     - 0.80
   * - sru_req_port
     - 1,371
     - 1,280
     - 573
     - 34,114
     - 42,432
     - 5.16
   * - sru_remap
     - 370
     - 349
     - 76
     - 6,572
     - 7,675
     - 2.16
   * - sru_fault_log
     - 295
     - 274
     - 76
     - 5,597
     - 6,701
     - 2.16

The corrector misses 8.0 ns by 0.67 ns already in synthesis, on its Chien search group count, so it needs another register stage or a shorter cone before layout.

Whole block
-----------

``sru`` was synthesized flat from every ``rtl/*.sv`` with the project's flow SDC, the SRAM macros' slow Liberty read last, at each allowed value of CORRECTORS. Buffers are the ``sg13g2_buf_*`` cells. The scan area is the floorplan's count, with every flop outside the TAP domain on a chain.

.. list-table::
   :header-rows: 1

   * - CORRECTORS
     - cells
     - without buffers
     - registers
     - cell area (mm2)
     - without buffers (mm2)
     - with scan flops (mm2)
     - die at 62% (mm2)
   * - 1
     - 132,057
     - 121,121
     - 16,515
     - 2.012
     - 1.910
     - 2.252
     - 6.64
   * - 2
     - 160,871
     - 147,462
     - 17,955
     - 2.363
     - 2.234
     - 2.624
     - 7.24
   * - 3
     - 189,676
     - 174,389
     - 19,390
     - 2.715
     - 2.567
     - 2.997
     - 7.85

The die column is the outline that the 62% rule gives with 2.900 mm2 of macros and the core margins of the flow (10.08 um east and west, 11.34 um north and south). Every value of CORRECTORS is over the plan's 105,000 cells. The nearest is CORRECTORS = 1, at 132,057 cells and a 6.64 mm2 die, the only value under 7 mm2.

A die of exactly 7 mm2 at a height of 1.3 times the width has a core of 6.887 mm2, which at 62% leaves 2.472 mm2 for the scan-inserted cells. At CORRECTORS = 2 the netlist must therefore lose 0.152 mm2 (5.8%), and at CORRECTORS = 1 it has 0.220 mm2 to spare. The largest shares at CORRECTORS = 2 are the corrector pool (0.712 mm2), the response places (0.639 mm2), the two banks (0.441 mm2, of which 0.425 mm2 are the eighteen strips), the two scrubbers (0.369 mm2) and the encoder (0.200 mm2). The response places hold 6,486 registers against the plan's 5,900.

``make synth-units`` and ``make synth CORRECTORS=N`` give these figures again for the current RTL, and ``build/flow/synth-cN/count.txt`` holds the counts.

RTL freeze
----------

The RTL is frozen at commit 40f92d0, the last RTL change, which gave each strip a registered copy of the read-injection settings after run K's global route (-1.67 ns on their fan-out to all 18 strips). At CORRECTORS = 1 it synthesizes to 134,359 cells (123,224 without buffers) and 17,166 registers. The standard cells of the scan-inserted netlist take 2.297 mm2, which at 62% utilization with the 2.900 mm2 of macros gives an outline of 2271.84 x 2952.18 um (6.707 mm2, height 1.299 times the width). These figures come from ``build/flow/synth-c1/count.txt`` and the floorplan stage of runs L to Q. A later RTL change needs a reason from a report, a review or a failing test, recorded here.

One RTL change was made under the freeze. Commit d05dc81 builds the encoder's check terms and the strips' partial syndromes by slice, chained toward the middle row, so that only 64 bits per bank cross between the slice rows. Its reason is run T's congestion report (runs/congestion.rst), which showed every line crossing the free width vertically, and the change goes with the slice-row floorplan (runs/slice_rows.rst). The sums are unchanged. The netlist grew to 137,036 cells (128,290 without buffers) and 2.312 mm2 of scan-inserted cells, 62.5% of the frozen outline, which stays.
