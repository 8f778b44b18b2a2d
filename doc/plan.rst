Narooma-SRU plan
================

Narooma-SRU is the packet buffer of the payload processor. It holds 992 lines of 512 bits in two banks of SRAM, protects every line with a Reed-Solomon RS(72,64) code over GF(2^8), scrubs both banks in idle cycles and moves rows that keep failing to spare rows. It is implemented flat in IHP SG13G2 at 125 MHz as one level, with 22 SRAM macros and about 105,000 standard cells. This plan is the specification of the block's construction. What is seen at the ports and registers is specified in the Narooma-SRU interface document, and the findings of the plan review, with the tests that cover them, are in the design review table.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``sru``
   * - sign-off configuration
     - ``signoff/sru.toml``, which includes the locked ``signoff/sru.limits.toml``
   * - clocks
     - ``clk_core`` (port, 8.0 ns), ``clk_cfg`` (generated inside, 16.0 ns), ``tck`` (port, 50 ns)
   * - modes
     - ``func``, ``shift``, ``capture``, ``bist``, ``tap``
   * - sizing parameter
     - ``CORRECTORS``, 1 to 3, set to 1
   * - module prefix
     - ``sru_``

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - sru_req_port
     - request registers beside the west edge, admission by response places, bank and address decode
   * - sru_encoder
     - systematic RS(72,64) encoder in two stages, with the write-injection mask
   * - sru_remap (one per bank)
     - table read on every access, SEC-DED correction, logical to physical row, arbitration of the table macro
   * - sru_bank (one per bank)
     - one data-macro slot per cycle shared by host requests, scrub reads, write-backs, remap copies and initialization
   * - sru_strip (nine per bank)
     - macro wrapper, read capture register at the macro pins, read-injection mask on its output, partial syndrome, BIST collar
   * - sru_syndrome (one per bank)
     - syndromes S0 to S7 from the nine partial syndromes
   * - sru_corrector (CORRECTORS)
     - inversionless Berlekamp-Massey key-equation solver, Chien search over the 72 positions and Forney evaluation, giving up to four (position, value) pairs or an uncorrectable flag
   * - sru_rsp_queue
     - response places, error-pattern apply and the response register
   * - sru_scrub (one per bank)
     - scrub sequencer for data rows, table words and log words, scrub line buffer and write-back, per-position counters, column-fault report, fault-log update, remap decision, copy and read-back
   * - sru_init
     - identity table, zero codewords and an initialized log after a core reset, a BIST run or the end of test mode
   * - sru_regs
     - AXI4-Lite slave, configuration registers, interrupt, error-injection registers, table and log window
   * - sru_counters
     - event counters and sticky interrupt status in clk_core
   * - sru_bist, sru_bist_collar
     - March C- sequencer for all 22 macros, and one collar at each macro
   * - sru_tap
     - IEEE 1149.1 controller, instruction register, BYPASS, IDCODE, BIST and scan-setup registers
   * - sru_clocks
     - clk_cfg divider, cfg_phase, reset synchronizers and the test-mode reset bypass
   * - wrappers
     - sru_clock_gate (sg13g2_slgcp_1), sru_sync (two-stage synchronizer), sru_reset_sync and the two SRAM wrappers

The corrector carries the syndromes and an identifier, never the line. A host line waits in its response place and a scrub line in the scrub line buffer, and the error pattern is applied there on the way out.

Clocking
--------

clk_core enters on the west edge. clk_cfg is clk_core gated on every second cycle by sru_clock_gate, enabled by a toggle register that only por_n resets, so clk_cfg keeps running through a core reset. The SDC defines it as a generated clock on the gate output with edges {1 2 5} of clk_core. cfg_phase is the toggle register, high in the clk_core cycle that ends on a clk_cfg rising edge, so that the integrator can clock the AXI4-Lite master on the same edges. In shift mode the gate is held open by its test enable and clk_core runs at 20 MHz from the tester.

clk_core and clk_cfg are synchronous and timed together. Events cross from clk_core to clk_cfg as counts and sticky status bits kept in clk_core. Strobes from clk_cfg to clk_core are high for one clk_cfg cycle and are taken in clk_core only where cfg_phase is high, so each acts once. tck is asynchronous to both, and every crossing with it passes through sru_sync, apart from the static test controls.

The clock tree reaches the data macros' clock pins, A_CLK and the BIST clock A_BIST_CLK alike, about 0.4 ns before the capture registers at their outputs, within 0.1 ns either way. This early clock buys the macro read path the time that its 6.42 ns access needs and eases the macros' input hold, in BIST as in functional use.

Resets
------

Each domain is reset on its own. por_n is the only reset that acts asynchronously in functional mode. It is released on clk_core and on clk_cfg through sru_reset_sync. rst_core_n and rst_cfg_n each pass through a two-flop synchronizer for both assertion and release and act as synchronous resets, so that a reset of one domain never changes a register of the other inside its setup or hold window. In test mode the asynchronous resets come straight from por_n, and rst_core_n and rst_cfg_n act as outside it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - por_n
     - every domain; the initialization then runs
   * - rst_core_n
     - datapath, response places, counters, interrupt status, scrubber, remap state and BIST; the initialization then runs and the memory contents are lost; req_ready and sts_ready stay low until it ends; configuration registers keep their values; an AXI4-Lite access to the table or log window is held and completes after the initialization
   * - rst_cfg_n
     - AXI4-Lite slave, configuration registers and interrupt status; the datapath goes on with the reset values
   * - trst_n
     - the TAP only; test_mode clears

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - func
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0
   * - shift
     - clk_core 50 ns, tck 50 ns
     - test_mode 1 (scan_en is left free, so that its paths are timed)
   * - capture
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 1, scan_en 0
   * - bist
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0, every A_BIST_EN 1
   * - tap
     - clk_core 8 ns, clk_cfg 16 ns, tck 50 ns
     - test_mode 0, scan_en 0

Pipeline
--------

Edges are counted on clk_core from the edge that accepts the request (E0).

.. list-table::
   :header-rows: 1

   * - edge
     - read
     - write
   * - E0
     - request registered beside the west edge
     - same
   * - E1
     - table macro samples the logical line
     - encoder stage 1, table samples
   * - E2
     - table output captured at the table pins
     - codeword registered, table output captured
   * - E3
     - SEC-DED and entry select drive the nine row addresses, data macros read
     - data macros write the codeword
   * - E4
     - macro outputs captured at the macro pins
     -
   * - E5
     - syndromes registered; the line goes from the capture registers into its response place or the scrub line buffer
     - the acknowledgment travels with its slot
   * - E6
     - a clean line enters the response register
     - the acknowledgment enters the response register

A clean read takes 6 cycles against the bound of 7. The nonzero flag is formed from the registered syndromes in the cycle after E5. A line with a nonzero syndrome goes to the lowest-numbered corrector not taken in that cycle, and host reads take precedence over scrub reads. A scrub line that finds no corrector is dropped and its row read again without advancing the pointer. The corrector accepts a new syndrome every cycle and has 12 register stages, so a corrected response reaches the response register at E19 against the bound of 22. Any corrector of up to 14 stages keeps the bound.

Response places
---------------

The response queue and the response register form 10 response places. A request is admitted only while the requests in flight plus the occupied places are fewer than 10, so no response is ever dropped whatever rsp_ready does. rsp_ready drives only the response register's load enable, the queue's read pointer and the req_ready register. At req_ready it makes the last selection, between the values formed for a response leaving and for one staying.

A place is held for about 7 cycles by a clean request and about 22 by a corrected read. By Little's law N places sustain one line per cycle while 7 + 15p is at most N - 1 for a fraction p of corrected reads, which for 10 places is p up to 13%. The law gives the mean occupancy, so the bound holds for corrected reads spread evenly. Corrected reads drawn at random come in bursts that fill the places, and the testbench admits 944 lines per 1,000 cycles with 13.6% of the reads corrected at random. A stream in which every read needs correction would need about 23 places, 0.5 mm2 more than the outline can hold, and is admitted at about 10 lines in 21 cycles. With one stuck column in one bank and reads alternating between banks, p is 0.5 and the rate is about 10 lines in 14.5 cycles. These shortfalls are accepted for area and measured by the testbench.

Correctors and completion order
-------------------------------

A host read that needs correction takes corrector 0 in the cycle after E5, and scrub lines take the correctors that are left, the two banks alternating after each meeting. A corrector carries an identifier: the response place for a host read, the bank for a scrub line. A result arriving for a place that a core reset has freed is ignored. Completion order is kept by a 16-deep queue of place numbers. A line arriving from a bank is ordered after the corrector results of the same cycle, unless the queue is empty, in which case it goes ahead of them and straight to the response register. The response register loads whenever it is free, and the error pattern is merged into one XOR mask over the 64 data symbols on the way in, which is possible because the corrector's positions are distinct.

Size and CORRECTORS
-------------------

The first full synthesis, with registers kept as written, gave 154,548 cells at CORRECTORS = 1, 183,706 at 2 and 213,415 at 3. The value 1 comes nearest the planned 105,000 cells and is set. The planned figure under-counted the encoder, the partial syndromes and the response places, so the estimate is corrected here to about 133,000 cells. At CORRECTORS = 1 the cell area was then 2.55 mm2 with scan flops, which needed an outline just over 7 mm2 at 62%. The RTL was made smaller without losing function: the banks' E5 line registers were removed, the scrubber's position counters share one incrementer, and the error patterns are applied one symbol a cycle in the scrubber and as one merged mask in the response queue. The whole design then synthesizes to 132,785 cells and 16,531 registers, 2.26 mm2 with scan flops, for an outline of about 6.5 mm2. The per-unit areas are recorded in the synthesis run record. At RTL freeze (commit 40f92d0) the design synthesizes to 134,359 cells, 123,224 without buffers, and 17,166 registers, with 2.297 mm2 of cells in the scan-inserted netlist, which gives an outline of 2271.84 x 2952.18 um (6.707 mm2) at 62%. The one change under the freeze, which builds the encoder and the syndromes by slice for the slice-row floorplan, brings the netlist to 137,036 cells (128,290 without buffers) and 2.312 mm2 of scan-inserted cells, 62.5% of the frozen outline. The RTL mends since then add 182 registers, and the present RTL synthesizes to 138,292 cells (129,450 without buffers), 17,348 registers and 2.332 mm2 of scan-inserted cells by the project's count, 63.1% of the frozen outline (62.99% by the floorplan check), so the estimate stands corrected to about 138,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - data
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 x 9
     - 512 physical rows of 576 bits; rows 496 to 511 are spares after initialization
   * - translation table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 512 entries of 16 bits, two per word: physical row, valid, moved, SEC-DED check
   * - fault log
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 512 entries of 16 bits, two per word, one per physical row: owner, count, parity

Each macro sits behind a wrapper that ties A_DLY high as the data sheet asks and brings the macro's BIST port out to its collar. Functional data writes drive every bit mask high. Table and log writes change one 16-bit entry through the bit masks. The formats of lines, table entries and log entries are given in the interface document.

Scrub, classification and remap
-------------------------------

The scrubber of each bank reads one physical row at the programmed interval in a data-macro slot that no host request uses, and one table word for every two rows in a free slot of the table macro. A clean row advances the pointer. A row with errors takes the bank's scrub line buffer, and when its pattern returns the corrected codeword is written back in a free slot, unless a write to that row came first.

The fault-log entry of a row counts the symbols corrected in it outside the positions already reported as column faults. Each bank keeps 72 per-position counters of 10 bits, counting the rows of one pass with an error in that position. Column faults are reported at the end of a pass, and a pass that reports a new one zeroes the bank's row counts before the next pass, so that a column fault never consumes a spare. Remap decisions use the count as it stood before the row's visit, which holds only counts from completed passes.

A remap is a short mode change. The port closes, the copy read waits until no admitted request of that bank is before its E3, the line is read, corrected if it can be and written to the spare, and the spare is read back. After a correctable copy read, a spare that reads back with errors outside the reported positions and the positions corrected in the copy read gets a second copy: the row is read, corrected and written to the spare again, and the spare is read back with the positions of the second copy read left out. Only a spare that fails this second read-back as well is retired, and the next spare is tried in the same way. A column that fails in every row therefore retires no spare before it is reported, including a column that starts failing after the first copy read, which the second copy read corrects. The port stays closed for the second copy, so such a remap holds the port about 25 cycles longer (the column run of the testbench). A copy that read uncorrectable is not judged by its read-back: its written word cannot be told from a correct line, and a column not yet reported would otherwise retire every spare of the bank. It takes the spare, and the spare's own faults are found by the scrubber once the host rewrites the line. The table entry is then rewritten, the log entries of both rows are updated and the port reopens. An uncorrectable row is copied as stored, so that it still reads uncorrectable until the host rewrites it. The scrubber keeps a flag for each spare that holds such a copy, set by the table rewrite and cleared by a host write to the row or an initialization, and does not count the spare's uncorrectable reads while it is set.

Test
----

Full scan uses 8 chains stitched in placement order after global placement, with lengths within 1% of each other. Every clk_core and clk_cfg register is on a chain except 12 flops of the clock and reset unit: the 8-bit test exit history and the two stages of each sru_reset_sync. These fill with ones in test mode, so that no load can shorten or skip the reset after test mode. The TAP, its registers and the test controls that they drive are off the chains too, because they hold the test setup. A negative-level lockup latch (sg13g2_dllrq_1) is placed wherever a chain passes between the clk_core and clk_cfg trees. Scan flops replace plain flops after the floorplan. Inside the block scan_en is gated by test_mode, so scan_en alone never disturbs a working block. test_mode is a static test control, used without a synchronizer, because it changes only with the block idle and scan_en low. Leaving test mode after at least 8 clk_core cycles in it holds the core and cfg domains in reset for 8 clk_core cycles, and the initialization then runs.

BIST runs March C- {up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)} on all 22 macros at once through their BIST ports, one operation per clk_core cycle. A 512-word macro needs 10 x 512 = 5,120 operations, so a run ends under 6,000 cycles. Each collar compares a read one cycle after its capture and keeps its pass or fail and its first failing address. A core reset or por_n ends a run: the collars drop A_MEN and A_BIST_MEN at once and A_BIST_EN an edge later, from a register without reset, and the initialization's macro writes wait three edges after the BIST enable falls, so that no access lands beside a change of A_BIST_EN.

Floorplan
---------

The die is 2271.84 x 2952.18 um (6.707 mm2, 1.30 times taller than wide), the outline that the 62% rule gave for the netlist at RTL freeze. Later RTL changes move the cell area, and the outline stays.

The macros stand in slice rows, so that the bits of a line never travel vertically. Strip k of both banks (data bytes 8k to 8k+7, or the check bytes for strip 8) sits in one macro row, bank 0 in the west column and bank 1 in the east column against the core's east edge. Rows pair up, R0 over MX, so that the pin edges of two rows face one channel. The free height is shared equally by the five channels.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 10

   * - row
     - west column (bank 0)
     - east column (bank 1)
     - orientation
   * - 1
     - strip 0
     - strip 0
     - R0
   * - 2
     - strip 1
     - strip 1
     - MX
   * - 3
     - strip 2
     - strip 2
     - R0
   * - 4
     - strip 3
     - strip 3
     - MX
   * - 5
     - strip 8
     - strip 8
     - R0
   * - 6
     - table 0 and log 0
     - table 1 and log 1
     - MX
   * - 7
     - strip 4
     - strip 4
     - R0
   * - 8
     - strip 5
     - strip 5
     - MX
   * - 9
     - strip 6
     - strip 6
     - R0
   * - 10
     - strip 7
     - strip 7
     - MX

The four table and log macros are wider than the two columns, so bank 1's pair stands against the east edge and bank 0's pair west of it, 40 um apart, so that bank 0's table starts 118 um west of bank 0's column, in the west strip. The columns stand 50 um apart. The rows between them take only repair buffers and carry bank 1's vertical signals (row address, control, the partial syndromes, clock, reset and scan). The 40 um slot between the two pairs, just west of the rows between the columns, lets these signals pass the table and log row; without it they had no way through, and the router's violations gathered there (run R1). The slot and the seam under it, where the signals from the rows between the columns turn west into the slot, take only repair buffers too: filled with logic, the slot held most of the router's violations (run X12). The 19 um of rows under the last macro row, and any rows over the first, take no cells beside the columns, because wires could reach such cells only round the macros' ends. The west strip, 622 um wide, holds the response places and request registers of each slice at the height of its row, the encoder's registers, the corrector at mid-height beside the middle channel, and the configuration, counters, BIST and TAP logic.

The request and response data pins follow their slices down the west edge in bit order, 128 pins over the height of strip k's row and the half of its channel on the pin side for bits 64k to 64k+63. The control pins of both ports, the core resets and clk_core sit at mid-height, between the bottom of the table and log row and the top of the check strip's row. The AXI4-Lite, interrupt and status pins are on the north edge and the TAP and scan pins on the south edge, over the west strip.

Only narrow signals run vertically. Each strip adds its partial syndrome to the sum of the strips before it, 0 to 3 and 8 from the north and 7 to 4 from the south, and the encoder joins its slices' check terms the same way, so 64 bits per bank cross between slice rows. The registers that hold one slice of the line (response places, the response register, request data, both encoder stages and both scrub line buffers) are held in their slice's rows while the rest of the logic is placed, and the corrector is drawn into its box at mid-height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - keep-outs
     - 10 um on a macro's pin edge, for pin access from the channel, and 5 um on the other edges, because keep-out area is lost to the 62% rule
   * - channels
     - (2929.50 um core height - 9 x 191.34 um - 118.78 um - 3 x 10 um seams - 20 um seam under the table and log row - 2 x 5 um - 10 x 3.78 um of row snap) / 5 = 198.2 um between pin edges
   * - west strip
     - 2251.68 um core width - 2 x 784.48 um - 40 um between the columns - 4 x 5 um keep-outs = 622 um
   * - table and log row
     - 4 x 416.64 um + 3 x 10 um keep-outs + 40 um slot = 1736.6 um from 5 um inside the east edge (to the site grid), so bank 0's table starts at x = 519.36 um, 118 um west of bank 0's column
   * - placed density
     - under 80% in every 100 um region; 70% cannot be met under the 62% rule, because keep-outs, repair and the clock tree raise the average to about 68%
   * - placement acceptance
     - zero global-route overflow on every layer before detailed routing

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - data macro read, E3 to E4
     - 6.42 ns access at the slow corner, 6.74 ns with the 5% derate, plus 0.24 ns setup uncertainty, against 8.0 ns and the 0.4 ns early macro clock
   * - table macro read, E1 to E2
     - 5.13 ns access, 5.39 ns with the derate
   * - request and response ports
     - 65% of 8 ns is outside the block, so 2.8 ns is left from the pin to the first register or from the last register to the pin
   * - AXI4-Lite
     - 7.2 ns of 16 ns outside the block
   * - BIST length
     - 10 x 512 operations plus the drain, four quiet cycles and the result hand-off, under 6,000 cycles
   * - scrub pass
     - 512 rows x SCRUB_INTERVAL cycles without errors, plus the end-of-pass compare of eight positions a cycle, 2,059 cycles at the minimum interval of 4
   * - macro area
     - 18 x 0.150 mm2 + 4 x 0.049 mm2 = 2.90 mm2
   * - outline at 62% utilization
     - cell area of the scan-inserted netlist / 0.62 + macro area, under 7 mm2
