Narooma-SRU integration notes
=============================

Narooma-SRU is delivered as one flat hard block, ``sru``, in IHP SG13G2 at 125 MHz. It is 2271.84 x 2952.18 um and holds 22 SRAM macros in ten slice rows. The chip reaches it through a request and response port for 512-bit lines, a 32-bit AXI4-Lite slave, an IEEE 1149.1 TAP and eight scan chains. Ports and registers are specified in the Narooma-SRU interface document and the construction in the Narooma-SRU plan. The block is not yet signed off, as the section Not checked describes.

Pins
----

Signal pins are on Metal3 on the west edge and on Metal4 on the north and south edges. The east edge has no pins. The supply pins are described under Supplies.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - place
   * - west
     - clk_core, por_n, rst_core_n, req_* and rsp_*
     - 1,062
     - the whole height, by slice as below
   * - north
     - s_axi_*, rst_cfg_n, irq, sts_ready, sts_bist_done, sts_bist_fail and cfg_phase
     - 112
     - over the west strip, x = 10 um to 632 um
   * - south
     - tck, tms, tdi, trst_n, tdo, tdo_en, scan_en, scan_in[7:0] and scan_out[7:0]
     - 23
     - over the west strip, x = 10 um to 632 um

On the north and south edges the order of the pins within their stretch is left to the pin placer.

The request and response data pins follow the macro rows. Each 64-bit slice of a line enters and leaves beside the strip that stores it. Slice k (bits 64k to 64k+63 of req_wdata and rsp_rdata) takes 128 pins over the height of strip k's macro row and the half of its channel on the side of the macro pins. Within a slice the bits run in order from north to south, and req_wdata[b] is placed above rsp_rdata[b].

.. list-table::
   :header-rows: 1

   * - macro row, north to south
     - macros
     - west-edge pins beside it
   * - 1
     - strip 0 of both banks
     - slice 0, bits 0 to 63
   * - 2
     - strip 1
     - slice 1, bits 64 to 127
   * - 3
     - strip 2
     - slice 2, bits 128 to 191
   * - 4
     - strip 3
     - slice 3, bits 192 to 255
   * - 5
     - strip 8 (check symbols)
     - control pins, por_n and rst_core_n
   * - 6
     - tables and fault logs
     - control pins, por_n and rst_core_n
   * - 7
     - strip 4
     - slice 4, bits 256 to 319
   * - 8
     - strip 5
     - slice 5, bits 320 to 383
   * - 9
     - strip 6
     - slice 6, bits 384 to 447
   * - 10
     - strip 7
     - slice 7, bits 448 to 511

The control pins of both ports (req_valid, req_ready, req_write, req_addr, req_tag, rsp_valid, rsp_ready, rsp_write, rsp_tag, rsp_corrected, rsp_uncorrectable and rsp_addr_err), por_n and rst_core_n are placed at mid-height, between the bottom of the table and log row and the top of the check strip's row. For the frozen outline the floorplan stage computes this stretch as y = 1232.28 um to 1741.14 um from the south edge. clk_core is placed alone in the middle of the channel between these two rows, at about y = 1450 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - hold uncertainty
   * - clk_core
     - port on the west edge
     - 8.0 ns, 50 ns in shift
     - 0.24 ns, 1.5 ns in shift
     - 0.05 ns
   * - clk_cfg
     - generated inside from clk_core
     - 16.0 ns
     - 0.48 ns
     - 0.05 ns
   * - tck
     - port on the south edge
     - 50 ns
     - 1.5 ns
     - 0.05 ns

The setup uncertainty is 3% of the period in each mode. The constraints also apply 5% early and late derates to cells and nets, and take sg13g2_buf_8 as the driver of clk_core and tck.

clk_cfg is clk_core gated on every second cycle by a clock gate inside the block. The gate is enabled by the register that drives cfg_phase, which only por_n resets, so clk_cfg and cfg_phase keep running through core and configuration resets. The block gives the AXI4-Lite master no separate clock. The master must run on clk_core and launch and sample only at the clk_core rising edges at which cfg_phase is sampled high, because these are the rising edges of clk_cfg. irq also belongs to clk_cfg. In shift the gate is held open while scan_en is high, so the clk_cfg registers shift on each clk_core edge.

clk_core and clk_cfg are synchronous and timed together. tck is asynchronous to both. Signals that cross between tck and clk_core pass through two-flop synchronizers, except test_mode, which is static, and the BIST results. The TAP loads the results at the tck edge at which its synchronizer samples BIST done and keeps them only if that sample is high. Because done falls a clk_core cycle before the results clear, the results need no synchronizers of their own.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - domain
     - effect
   * - por_n
     - all
     - Asserted asynchronously. Released on clk_core and then on clk_cfg through reset synchronizers, two edges of each clock after por_n rises. Resets the TAP as well. The initialization follows.
   * - rst_core_n
     - clk_core
     - Sampled by a two-flop synchronizer and acts synchronously two clk_core cycles later. Resets the datapath, queues, counters, scrubber, BIST, IRQ_STATUS and the core registers. Responses held in the block and the memory contents are lost, and the initialization follows. Configuration registers keep their values.
   * - rst_cfg_n
     - clk_cfg
     - Sampled by a two-flop synchronizer and acts synchronously two clk_cfg cycles later. Resets the AXI4-Lite slave, the configuration registers and IRQ_STATUS. An access in progress is lost, and the datapath goes on with the reset values.
   * - trst_n
     - tck
     - Resets the TAP asynchronously and clears test_mode. It has no other effect on the block.

rst_core_n and rst_cfg_n can be asserted and released at any time while clk_core runs. rst_core_n must be low across at least two rising edges of clk_core, and rst_cfg_n across at least two rising edges of clk_cfg (32 ns). A shorter pulse may be ignored. The initialization writes all 512 rows, the tables and the fault logs in 512 cycles. Counting the first clk_core edge at which por_n is high as edge 0, sts_ready and req_ready are high after edge 516, and a request waiting with req_valid high is accepted at edge 517. Counted in the same way from the release of rst_core_n, the figures are 514 and 515, and 4 - n cycles more when a core reset low across n < 4 rising edges of clk_core ends a BIST run. An AXI4-Lite access to the table or log window that arrives during a core reset is held and completes after the initialization.

In test mode the asynchronous core and cfg resets come straight from por_n, as described under Production test, and rst_core_n and rst_cfg_n act as outside it.

Port budgets
------------

A budget is the part of the clock period that the constraints leave outside the block. It is counted from the mean arrival of the clock at the block's registers, and the minimum delay outside the block is taken as zero. Drivers and loads are those that the constraints assume at the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 14 12

   * - ports
     - clock
     - outside the block
     - driver
     - load
   * - req_* and rsp_* inputs
     - clk_core
     - 5.2 ns of 8 ns (65%)
     - sg13g2_buf_2
     -
   * - req_* and rsp_* outputs
     - clk_core
     - 5.2 ns of 8 ns (65%), 32.5 ns in shift
     -
     - 20 fF
   * - s_axi_* inputs
     - clk_cfg
     - 7.2 ns of 16 ns (45%)
     - sg13g2_buf_2
     -
   * - s_axi_* outputs
     - clk_cfg
     - 7.2 ns of 16 ns (45%), 22.5 ns of clk_core in shift
     -
     - 10 fF
   * - irq
     - clk_cfg
     - 7.2 ns of 16 ns (45%), 22.5 ns of clk_core in shift
     -
     - 10 fF
   * - sts_ready, sts_bist_done, sts_bist_fail, cfg_phase
     - clk_core
     - 3.6 ns of 8 ns (45%), 22.5 ns in shift
     -
     - 10 fF
   * - tms, tdi
     - tck
     - 20 ns of 50 ns (40%)
     - sg13g2_buf_2
     -
   * - tdo, tdo_en
     - tck
     - 20 ns of 50 ns (40%), sampled on the rising edge
     -
     - 10 fF
   * - scan_in, scan_en
     - clk_core
     - 20 ns of 50 ns (40%), in shift
     - sg13g2_buf_2
     -
   * - scan_out
     - clk_core
     - 20 ns of 50 ns (40%) in shift, 3.2 ns of 8 ns in capture
     -
     - 10 fF
   * - por_n, rst_core_n, rst_cfg_n, trst_n
     - none
     - no budget
     - sg13g2_buf_2
     -

The block keeps 2.8 ns of each request and response path, from the pin to the first register or from the last register to the pin. The request inputs go into registers beside the west edge, and rsp_ready drives only the response register's load enable, the queue's read pointer and the req_ready register. tdo and tdo_en are launched on the falling edge of tck. The reset inputs are asynchronous to the block. Inside it, each is held to 8 ns from the pin to its first register, without hold or removal checks.

Supplies
--------

The grid has Metal1 rails, TopMetal1 straps of 10 um at a 100 um pitch and TopMetal2 straps of 10 um at a 120 um pitch, with VDD and VSS alternating. The TopMetal2 straps run east to west across the whole block and are its supply pins. In the abstract of release 1.0 VDD and VSS come out as 26 and 25 straps on TopMetal2. TopMetal1 and TopMetal2 are obstructed over the rest of the block. The chip must join its supply to these pins and route no other TopMetal2 across the block.

The drop analysis feeds the grid at twelve taps, which are its only sources. Each rail has three taps on its southmost and three on its northmost TopMetal2 strap, at a sixth, a half and five sixths of the width. The chip's supply must reach the block at these points, because the drop figures below hold for these sources alone. Coordinates are in um from the block's lower-left corner. They are listed in the sign-off configuration as the power sources, and the supply sources check compares them with the tap points that the floorplan stage writes.

.. list-table::
   :header-rows: 1

   * - rail
     - layer
     - x (um)
     - y (um)
   * - VDD
     - TopMetal2
     - 378.72
     - 21.34
   * - VDD
     - TopMetal2
     - 1135.68
     - 21.34
   * - VDD
     - TopMetal2
     - 1893.12
     - 21.34
   * - VDD
     - TopMetal2
     - 378.72
     - 2901.34
   * - VDD
     - TopMetal2
     - 1135.68
     - 2901.34
   * - VDD
     - TopMetal2
     - 1893.12
     - 2901.34
   * - VSS
     - TopMetal2
     - 378.72
     - 81.34
   * - VSS
     - TopMetal2
     - 1135.68
     - 81.34
   * - VSS
     - TopMetal2
     - 1893.12
     - 81.34
   * - VSS
     - TopMetal2
     - 378.72
     - 2841.34
   * - VSS
     - TopMetal2
     - 1135.68
     - 2841.34
   * - VSS
     - TopMetal2
     - 1893.12
     - 2841.34

At 1.25 times the block's BIST power, the static drop from the chip's supply to the cells of the block must not exceed 2% of the supply. The chip's drop to the taps and the block's drop from the taps share this 2%. The sign-off check holds the block alone to 1.6% at its BIST power.

The drop was measured by the sign-off run of release 1.0 at the BIST power, 284.5 mW over the BIST window of the workload run (55,621 ns to 96,741 ns), the power peak. Because static drop is proportional to current, the figures at 1.25 times that power (355.6 mW) are scaled from the measured ones.

.. list-table::
   :header-rows: 1

   * - rail
     - block drop at 284.5 mW, measured (release 1.0)
     - block drop at 355.6 mW, scaled
     - left for the chip's drop to the taps
   * - VDD
     - 1.041%
     - 1.301%
     - 0.699%
   * - VSS
     - 1.000%
     - 1.250%
     - 0.750%

The worst drop of release 1.0, 12.5 mV, lies at mid-height in the west strip, the place farthest from the taps.

Production test
---------------

Scan
~~~~

Full scan covers the clk_core and clk_cfg registers in eight chains. Chain i runs from scan_in[i] to scan_out[i]. The TAP, its registers and the test controls that they drive are left off the chains, because they hold the test setup. The 8-bit test exit history and the two stages of the core and cfg reset synchronizers are left off as well. They fill with ones in test mode, so that the reset after test mode does not depend on the load. The chains are stitched in placement order after global placement, with lengths within one flop of each other.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops (release 1.8)
     - lockup latches (release 1.8)
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 2,139
     - 2
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 2,139
     - 2
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 2,139
     - 2
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 2,139
     - 2
   * - 4
     - scan_in[4]
     - scan_out[4]
     - 2,139
     - 2
   * - 5
     - scan_in[5]
     - scan_out[5]
     - 2,138
     - 2
   * - 6
     - scan_in[6]
     - scan_out[6]
     - 2,138
     - 2
   * - 7
     - scan_in[7]
     - scan_out[7]
     - 2,138
     - 2

The netlist of release 1.8 holds 17,109 scan flops on the chains, with the 237 TAP registers and the 12 flops of the test exit reset off them. A load of the longest chain takes 2,139 clk_core cycles, which is 107.0 us at 20 MHz.

Each chain holds one section of clk_cfg flops between two stretches of clk_core flops. A negative-level lockup latch (sg13g2_dllrq_1, RESET_B tied high) is placed at each of the two points where the chain passes between the clk_core and clk_cfg trees. The latch is clocked by the launching flop's clock and is transparent while that clock is low, so it adds no shift cycle. scan_out[i] is the last flop of the chain gated by the internal scan enable (scan_en and test_mode). It follows the chain only in test mode with scan_en high and is low otherwise.

A scan test runs as follows.

#. With the block idle and scan_en low, load SCAN_SETUP (1010) into the instruction register and shift a 1 into its data register. Update-DR sets test_mode.
#. Raise scan_en and shift on clk_core at up to 20 MHz. The clk_cfg gate is held open while scan_en is high, so both domains shift together. The request and AXI4-Lite inputs must be held still during shift.
#. Lower scan_en for capture. Capture is timed at 125 MHz with clk_cfg at half that rate, and scan_in must be held still outside shift.
#. To leave test mode, lower scan_en with the block idle and load SCAN_SETUP with a 0, or reset the TAP. Test mode must have lasted at least 8 clk_core cycles, which every load does, because the test exit history fills with ones only on clk_core edges. The block then holds the core and cfg domains in reset for 8 clk_core cycles and runs the initialization. clk_core may be stopped while test mode is left, and the reset then starts at its first edge. In the scan simulation of release 1.0 sts_ready rose 518 cycles after test mode ended.

In test mode the asynchronous core and cfg resets come straight from por_n, and the tester must change por_n only with the clocks stopped. Test-Logic-Reset, trst_n and por_n clear test_mode. The TAP must therefore stay out of Test-Logic-Reset during a scan test. Inside the block scan_en acts only in test mode. Run T's scan simulation showed that scan_en high outside test mode changes no line, register or scan_out.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 for its state machine, instruction register and data registers. The instruction register is 4 bits long and captures 0101. IDCODE is selected after reset. Registers shift least significant bit first. tdo and tdo_en change on the falling edge of tck, and tdo_en is high in Shift-IR and Shift-DR to enable the chip's tdo driver. trst_n low or por_n low resets the TAP asynchronously, and five tck cycles with tms high reach Test-Logic-Reset from any state.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - code
     - instruction
     - length
     - data register
   * - 0010
     - IDCODE
     - 32
     - 0x15352001, captured
   * - 1000
     - BIST_CTRL
     - 1
     - Update-DR with a 1 starts a BIST run
   * - 1001
     - BIST_STATUS
     - 222
     - Captured. Bit 0 is done, bit 1 fail, bits 23 to 2 the fail bits of macros 0 to 21, and bits 221 to 24 the first failing addresses of macros 0 to 21, 9 bits each. All bits read zero until done.
   * - 1010
     - SCAN_SETUP
     - 1
     - test_mode, captured and loaded at Update-DR, cleared in Test-Logic-Reset
   * - 1111
     - BYPASS
     - 1
     - also selected by the eleven codes not listed

The IDCODE 0x15352001 carries version 1, part number 0x5352 and a manufacturer field of zero. It is a parameter of the TAP inside the hard block. Another value, such as the chip's manufacturer code, needs the parameter set at the TAP instance and the block built again.

BIST
~~~~

BIST runs March C- on all 22 macros at once through their BIST ports, one operation per clk_core cycle. It is started by Update-DR of BIST_CTRL with a 1 or by a write of 1 to the BIST_CTRL register (offset 0x024). A start during a run or during the initialization is ignored. The run closes the request port, completes the requests already accepted, runs the test and then the initialization. The memory contents are lost. A run ends in under 6,000 clk_core cycles. In the simulations of the netlist of release 1.0 it took 5,133 cycles from AXI4-Lite and 5,131 from the TAP, counted from the edge that takes the start to the rise of sts_bist_done.

The result is shown on sts_bist_done and sts_bist_fail, in the TAP's BIST_STATUS register and in the BIST_STATUS, BIST_FAIL_MAP, BIST_FAIL_SELECT and BIST_FAIL_ADDR registers. Macros 0 to 8 are the data macros of bank 0 and 9 to 17 those of bank 1, 18 and 19 are the tables of banks 0 and 1, and 20 and 21 their fault logs.

Simulations of the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handover-sims`` simulates the final netlist for scan, the TAP and BIST. It uses the cell models and functional SRAM models with zero delay and no annotated timing. The runs show function and the clock edge at which each output moves, but no delay. The runs on the netlist of release 1.0 gave these results.

.. list-table::
   :header-rows: 1
   :widths: 14 52 8 26

   * - run
     - checked
     - result
     - figures (release 1.0)
   * - chains
     - chains traced from scan_out to scan_in in the netlist
     - pass
     - 8 chains of 2,117 to 2,118 flops, 2 lockup latches each
   * - scan
     - test mode set through SCAN_SETUP, each chain measured and a pattern shifted through all 8 at 20 MHz, test mode left through the TAP, then reset values checked
     - pass
     - sts_ready high 518 cycles after test mode ended
   * - tap
     - all 16 instruction codes by length and capture, IDCODE after reset, Test-Logic-Reset by tms, trst_n and por_n, tdo and tdo_en
     - pass
     - tdo moved 564 times and tdo_en 148 times, each on a falling edge of tck
   * - bist-clean
     - BIST from AXI4-Lite and from the TAP with sound macros
     - pass
     - 5,133 and 5,131 cycles
   * - bist-data
     - the same with one stuck bit in data macro 14
     - pass
     - macro 14 fails at address 167
   * - bist-log
     - the same with one stuck bit in log macro 21
     - pass
     - macro 21 fails at address 203

Hand-off views
--------------

``make views`` builds the hand-off views in ``build/views`` from the final routed database and the outputs of the final stage.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - file in build/views
     - contents and use
     - corner or mode
   * - ``sru.gds``
     - layout merged with the kit's cell and SRAM layouts, for the chip's GDS
     - all
   * - ``sru.lef``
     - abstract with the signal pins, the VDD and VSS pins on TopMetal2 and obstructions over each layer in use, for the chip floorplan and routing
     - all
   * - ``sru.v``
     - final netlist, for chip timing with the SPEF files and for netlist simulation
     - all
   * - ``sru_pwr.v``
     - final netlist with VDD and VSS connections, for the chip's LVS
     - all
   * - ``lib/sru_slow.lib``, ``lib/sru_typical.lib``, ``lib/sru_fast.lib``
     - timing models of the block
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C, SRAMs at -55 C), written with the flow constraints
   * - ``spef/sru_slow.spef``, ``spef/sru_typical.spef``, ``spef/sru_fast.spef``
     - parasitics of the routed block, for chip timing with ``sru.v``
     - one file per corner
   * - ``sdc/``
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``, ``tap.sdc`` and the files they source
     - the five modes
   * - ``model_sdc/``
     - the constraint files, the flow constraints included, without their driving cells, which the models were written with
     - flow constraints
   * - ``scan_chains.json``
     - scan chain definition
     - none
   * - ``tap.json``
     - TAP definition
     - none

Each model is written in a session that reads only the libraries of its corner, after its SPEF has been read back, to keep the model and the SPEF in agreement. The models come from the flow constraints, in which each port is constrained and scan_en and test_mode are free, and the driving cells are left out so that no arc carries the delay of an assumed driver. A model leaves out exceptions with -to or -through, so the reset inputs and the test_mode paths to scan_out carry plain setup and clock-to-output arcs in the models. The mode constraints source the port budget procedures of the sign-off command, which are not among the views. Reading them needs the sign-off command installed.

Building the views
~~~~~~~~~~~~~~~~~~

``make views`` runs the flow through the final stage where needed. It copies the GDS, the netlist and the chain definition, copies the mode constraints, writes the models' constraints, runs one layout session for the abstract and the supply netlist and one session per corner for the SPEF and the model, writes ``tap.json`` from the TAP's RTL and its instance in the top module, and ends with the consistency check. With FINAL_SOURCE=eco the views come from the ECO stage's database instead of the routed one. On run T the views took 2 minutes 17 seconds on 4 threads, without the flow; in the release run they were built after the final stage.

``make views-check`` runs the consistency check again on ``build/views``. It requires each view to be present and to agree with the netlist. The LEF pins and the ports of each model and SPEF must be the netlist's ports with the same directions, and the supply netlist must add VDD and VSS to the same instances. The supply pins must lie on TopMetal1 or TopMetal2, and the GDS must have the top cell ``sru`` at the LEF's size. Clock-to-output delays must fall from the slow to the typical to the fast model. Each file that a mode constraint sources must be present, and each port pattern must match a port. The chains must hold each scan flop once in the netlist's order, and the TAP registers must have as many flops in the netlist as the definition gives. On the views of release 1.0 the check passed with 1,197 LEF pins and 16,938 scan flops on 8 chains. ``make views-check-selftest`` runs the check on a set of views with 15 planted faults and requires each to be reported.

``make model-timing`` compares the slow and fast models with the routed block and its parasitics, arc by arc, and writes its reports to ``build/views/timing``. ``make signoff`` builds the views and runs both checks after the sign-off command.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

The stitching stage traces each chain back from scan_out[i] through the scan data pins, hop buffers and lockup latches to scan_in[i], and writes ``scan_chains.json``. It holds the design name and a list of chains with these fields.

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - ``chain``
     - index i of the chain
   * - ``scan_in``, ``scan_out``
     - the ports scan_in[i] and scan_out[i]
   * - ``length``
     - number of scan flops on the chain, which is the number of shift cycles
   * - ``lockup_latches``
     - each latch (``cell``) with the flops after and before it (``after``, ``before``)
   * - ``cells``
     - the scan flops in shift order, the first one next to scan_in, named as in the netlist without escapes

TAP definition
~~~~~~~~~~~~~~

``tap.json`` is written from the TAP's RTL and the top module. It holds the fields below, and the script stops when one of them cannot be found in the RTL.

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - ``design``, ``instance``
     - ``sru`` and the TAP instance ``u_tap``
   * - ``ports``
     - tck, tms, tdi, tdo and trst_n
   * - ``instruction_length``, ``instruction_capture``
     - 4 and 0101
   * - ``reset_instruction``
     - IDCODE
   * - ``idcode``
     - 0x15352001, or the top's parameter value where the instance sets one
   * - ``shift_register``, ``instruction_register``
     - name and length of each register in the netlist (222 and 4 bits)
   * - ``instructions``
     - for each instruction its name, code and data register length, with the fields that Capture-DR loads (``capture``) and those that Update-DR takes (``update``)
   * - ``other_codes``
     - BYPASS, which the codes not listed select

Not checked
-----------

The block is not signed off. Its layout does not yet route clean, and the sign-off pending list names the open items. The figures below are those of release 1.8 (the layout of commit 4b1a258, run 1.11) unless they name another release.

- Routing. The router leaves 164 violations after the ECO stage, none of them of minimum area. The routing stage's global route overflows by 58,651 tracks, and 179 of 384 regions of 100 um stay above 80% density at the end. The data macros lead their capture registers by 0.112 to 0.512 ns (mean 0.370 ns) against 0.4 ns plus or minus 0.1 ns. Hold buffers take 1.67% of the cell area.
- Sign-off. The sign-off run of release 1.8 ended OPEN (runs/release_1_8.rst): routing (268 rule violations and 126 shorts), antenna (2 nets), DRC (24 on 4 spacing rules of the kit's main deck; its extra rules, the minimum metal areas among them, find nothing), LVS (42 shorts), slack and electrical (1 slew and 11 load misses at the slow corner) are open, and every clock item passes. Setup misses by 1.531 ns at the slow corner in every mode but shift, and 12 of the 570 outputs miss their output budget at the slow corner by up to 0.083 ns (rsp_rdata). Hold misses by 0.039 ns at the fast corner on 175 paths from req_wdata into the request port. Recovery misses by 0.405 ns at the slow corner in shift and capture, from por_n, and is met in the other modes; removal is met everywhere. Every port is buffered.
- Antennas. Every SRAM input has a diode, or the tie cell that holds it, within about 24 um of its pin (90% of them; the farthest 58.8 um). The sign-off command's antenna check does not see the SRAMs' own wires and gates; the project's strict antenna check on the merged GDS (``make antenna-strict``) reads two cells over the limit, hold21981 (274.9) and _132911_ (209.6), the same two nets that the antenna check reports, and nothing inside the SRAMs.
- Views. The views of release 1.8 come from a routing that still has violations, so its SPEF files describe a layout that is not clean. The extraction rules hold one process model, and the three SPEF files carry the same parasitics.
- Models. ``make model-timing`` failed at both corners on the views of release 1.8, with 5 of 4,764 arcs beyond its 30 ps limit at the slow corner and 4 at the fast one: the setup and hold arcs of scan_en, where the model gives the larger figure (by up to 0.97 ns of hold at the slow corner), and at the slow corner the hold arc of s_axi_awaddr[8] (41 ps). The cause is not known. The typical model was not compared.
- Chip use of the views. No chip-level timing run has read the models, no chip floorplan has read the LEF, the supply netlist has not been through LVS, and the GDS was checked only for its top cell and size.
- Scan. The chain lengths given here are those of release 1.8, equal to release 1.7's. scan_en is timed in shift against its budget, with +23.5 ns of setup at the slow corner and +0.36 ns of hold at the fast corner at the worst of its 17,108 scan enables in run Y1, release 1.4's layout rebuilt (runs/shift_scan_en.rst); release 1.8's shift setup and hold are met and its recovery from por_n misses as above, and the scan_en figures of its run were not read. scan_en is held constant in the other modes. Capture was not simulated, and no test patterns have been run.
- Simulations. The hand-over simulations ran on the netlists of releases 1.0 to 1.8, with zero delay and no annotated timing. They show neither the hold margins of the chains and lockup latches nor the settling of tdo against the tester's strobe. The TAP ran at one tck phase against clk_core, BIST started only with the block idle, and the faulty macro models had one stuck bit at one address.
- Supply drop. The drop was measured on the layout of release 1.0 at the BIST power, and its figure at 1.25 times that power is scaled, not measured. The chip's drop to the taps is not known to the block.
