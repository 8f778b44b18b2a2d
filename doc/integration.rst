Narooma-SRU integration notes
=============================

Narooma-SRU is delivered as one flat hard block, ``sru``, in IHP SG13G2. This document tells the chip integrator how to connect, clock, reset and test it. The ports and registers are specified in the interface document and the construction in the plan.

Pins
----

The block is 2271.84 x 2952.18 um. Its signal pins are on Metal3 (west edge) and Metal4 (north and south edges). The request and response data pins follow the macro rows, so that each 64-bit slice of a line enters and leaves beside the strip that stores it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, north to south or west to east
   * - west
     - req_wdata and rsp_rdata bits 0 to 255 in bit order, req_wdata[b] above rsp_rdata[b], 128 pins beside each of the rows of slices 0 to 3; the control pins of both ports, por_n, rst_core_n and clk_core at mid-height, between y = 1232 um and 1741 um; bits 256 to 511 beside the rows of slices 4 to 7
   * - north
     - AXI4-Lite, rst_cfg_n, irq, sts_ready, sts_bist_done, sts_bist_fail and cfg_phase, over the west 622 um
   * - south
     - tck, tms, tdi, trst_n, tdo, tdo_en, scan_en, scan_in and scan_out, over the west 622 um

The east edge has no pins.

Clocks
------

clk_core must be a 125 MHz clock with its source on the west edge of the block. clk_cfg is made inside the block by gating clk_core on every second cycle, so the AXI4-Lite master has no clock of its own from the block: it must run on clk_core and launch and sample only on the edges at which cfg_phase is high. cfg_phase is a register output in clk_core and is valid from the first clk_core edge after por_n is released. tck is asynchronous to clk_core and may stop when the TAP is not in use.

Resets
------

por_n must be held low until clk_core runs and the supplies are stable. rst_core_n and rst_cfg_n may be asserted and released at any time, with clk_core running, and take effect two cycles of their domain later. trst_n resets the TAP at once. After por_n or rst_core_n the block initializes its memories in about 520 cycles and raises sts_ready and req_ready when it is done. Requests must not be counted on before sts_ready.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - driver and load assumed
   * - request and response
     - 5.2 ns of 8 ns (65%), inputs and outputs
     - sg13g2_buf_2, 20 fF
   * - AXI4-Lite
     - 7.2 ns of 16 ns, against clk_cfg
     - sg13g2_buf_2, 10 fF
   * - irq, sts_*, cfg_phase
     - 45% of the clock of each output
     - 10 fF
   * - TAP and scan pins
     - 40% of 50 ns
     - sg13g2_buf_2, 10 fF

Budgets count from the mean clock arrival at the block's port registers. Request inputs go straight into registers beside the west edge and response outputs come straight from registers, so the block's share of each boundary path is one wire and one register.

Test
----

Production test enters scan through the TAP: the SCAN_SETUP instruction (1010) with its bit set raises test_mode, which enables scan_en inside the block, holds the clk_cfg gate open while scan_en is high and takes the core and cfg resets from por_n. scan_en must be low and the block idle whenever test_mode changes. Shift runs at up to 20 MHz on clk_core with scan_in and scan_out on the south edge. Leaving test mode re-initializes the block.

BIST starts from the TAP (BIST_CTRL, 1000) or from AXI4-Lite (BIST_CTRL register) and ends within 6,000 clk_core cycles. The result is read from the TAP (BIST_STATUS, 1001) or from the BIST registers, and on sts_bist_done and sts_bist_fail. BIST loses the memory contents.

Supplies
--------

The block's grid is fed at twelve points, three for each rail on the north edge and three on the south edge, at a sixth, a half and five sixths of the width, where the chip's TopMetal2 straps cross the block. The block's static drop is at most 1.6% of the supply at its BIST power, so that the drop stays within 2% at 1.25 times that power; the chip's own drop to the taps comes on top.
