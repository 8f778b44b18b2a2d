Hand-over simulations of the routed netlist
===========================================

The hand-over includes simulations of the final routed netlist for BIST, the TAP and scan. ``make handover-sims`` runs them one after another on ``FINAL_NETLIST`` (by default ``build/flow/final/sru.v``) with the netlist bench, and ``tests/netlist/handover_summary.py`` writes ``build/handover/summary.txt`` with the result of each run and the lines that the bench and the chain tracer print for the record. The summary fails when a run failed, left no log or no pass line, or when a BIST run gave other than two cycle counts or one of 6,000 cycles or more.

The netlist is simulated with the PDK's cell models and the functional SRAM models, with specify blocks off and no SDF. Every cell therefore switches in zero time, so the runs show function and the clock edge at which each output moves, but no delay. None of these runs is annotated with timing; timing is left to the slack check of the sign-off run, which is still open.

Release run 1.0
---------------

The release run (runs/release.rst) ran the set as one of its own checks on the final netlist of commit 7da5f97, 31,165,773 bytes with SHA-256 ``5fe95a25f7ac7554cc1ac06c3db121c68fab9399b9e9602910cf4ad11c24aa83``. All six runs passed. The summary, without the eight per-chain lines of the tracer (each 2 clock crossings and 2 lockup latches)::

   netlist: build/flow/final/sru.v, 31165773 bytes, sha256 5fe95a25f7ac7554cc1ac06c3db121c68fab9399b9e9602910cf4ad11c24aa83
   timing: none annotated; every cell and SRAM model switches in zero time, so the runs show function and the clock edge on which each output moves, not delays

   PASS chains: scan chains traced in the netlist, 10 s
     scan enable: _003387_
     flops: 16938 of clk_core and clk_cfg, 16938 of them on chains; 236 TAP registers
     lengths 2117 to 2118, spread 0.05% (at most 1.00%)
     PASS every chain runs from scan_in to scan_out

   PASS scan: scan shift through all 8 chains in test mode set through the TAP, then the reset and initialization, 25 s
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [5584 ns, cycle 698] scan_en high outside test mode: lines, registers and scan_out unchanged
     [7355 ns, cycle 904] test mode, shifting at 50 ns
     [220804 ns, cycle 5172] chain lengths by simulation: 2118 2118 2117 2117 2117 2117 2117 2117
     [432604 ns, cycle 9408] pattern shifted through every chain
     [544386 ns, cycle 12165] sts_ready high 518 cycles after test mode ended
     [546954 ns, cycle 12486] lines, registers, counters and status outputs at their reset values after test mode
     NETLIST PASS scan

   PASS tap: every TAP instruction, IDCODE after reset, BYPASS, tdo and tdo_en on the falling edge of tck, trst_n and por_n, 13 s
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [59392 ns, cycle 7424] 16 codes: IDCODE 32 bits, BIST_STATUS 222, BIST_CTRL, SCAN_SETUP and BYPASS by the other 12 codes 1 bit, each with its capture
     [118301 ns, cycle 14788] initialization after BIST: sts_ready high after 514 cycles
     [129642 ns, cycle 16205] BIST_CTRL and BIST_STATUS
     [135381 ns, cycle 16923] initialization after test mode: sts_ready high after 168 cycles
     [135381 ns, cycle 16923] SCAN_SETUP
     [144392 ns, cycle 18049] Test-Logic-Reset by tms and by trst_n
     [149885 ns, cycle 18736] initialization after trst_n ended test mode: sts_ready high after 168 cycles
     [150392 ns, cycle 18799] test_mode cleared by trst_n
     [152492 ns, cycle 19062] IDCODE through Pause-DR and Exit2-DR
     [157997 ns, cycle 19750] initialization after por_n: sts_ready high after 182 cycles
     [157997 ns, cycle 19750] Test-Logic-Reset and test_mode cleared by por_n
     [157997 ns, cycle 19750] tdo moved 564 times and tdo_en 148 times, each on a falling edge of tck
     NETLIST PASS tap

   PASS bist-clean: BIST from AXI4-Lite and from the TAP with every macro sound, 13 s
     [1 ns, cycle 0] every macro model is sound
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [47042 ns, cycle 5880] 29 captures of BIST_STATUS before done
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [49413 ns, cycle 6177] initialization after BIST from AXI4-Lite: sts_ready high after 297 cycles
     [49413 ns, cycle 6177] BIST from AXI4-Lite: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x1, BIST_FAIL_MAP 0x000000
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 0, map 000000
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [110197 ns, cycle 13775] initialization after BIST from the TAP: sts_ready high after 514 cycles
     [110197 ns, cycle 13775] BIST from the TAP: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x1, BIST_FAIL_MAP 0x000000
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 0, map 000000
     NETLIST PASS bist

   PASS bist-data: BIST from AXI4-Lite and from the TAP with a stuck bit in data macro 14, 9 s
     stuck bit 37 at address 167, value 1, in netlist_tb.dut.u_bank1.u_strip5.u_sram.u_macro
     [1 ns, cycle 0] data macro 14 reads one stuck bit at address 167
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [47042 ns, cycle 5880] 29 captures of BIST_STATUS before done
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [49413 ns, cycle 6177] initialization after BIST from AXI4-Lite: sts_ready high after 297 cycles
     [49413 ns, cycle 6177] BIST from AXI4-Lite: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x004000, first failing address of macro 14 167
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 1, map 004000, first failing address of macro 14 167
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [110197 ns, cycle 13775] initialization after BIST from the TAP: sts_ready high after 514 cycles
     [110197 ns, cycle 13775] BIST from the TAP: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x004000, first failing address of macro 14 167
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 1, map 004000, first failing address of macro 14 167
     NETLIST PASS bist

   PASS bist-log: BIST from AXI4-Lite and from the TAP with a stuck bit in log macro 21, 10 s
     stuck bit 21 at address 203, value 0, in netlist_tb.dut.u_log1.u_log.u_sram.u_macro
     [1 ns, cycle 0] table or log macro 21 reads one stuck bit at address 203
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [47042 ns, cycle 5880] 29 captures of BIST_STATUS before done
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [49413 ns, cycle 6177] initialization after BIST from AXI4-Lite: sts_ready high after 297 cycles
     [49413 ns, cycle 6177] BIST from AXI4-Lite: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x200000, first failing address of macro 21 203
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 1, map 200000, first failing address of macro 21 203
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [110197 ns, cycle 13775] initialization after BIST from the TAP: sts_ready high after 514 cycles
     [110197 ns, cycle 13775] BIST from the TAP: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x200000, first failing address of macro 21 203
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 1, map 200000, first failing address of macro 21 203
     NETLIST PASS bist

   BIST cycles from the start to done (limit 6,000): bist-clean from AXI4-Lite 5133, bist-clean from the TAP 5131, bist-data from AXI4-Lite 5133, bist-data from the TAP 5131, bist-log from AXI4-Lite 5133, bist-log from the TAP 5131
   6 passed, 0 failed

Run T
-----

The set was run on run T's final netlist (the netlist of commit 40f92d0 laid out by the flow of commit 2156e47), 27,209,291 bytes with SHA-256 ``664e738a137d27eca869fb86b8292ff98148ffef50a7053e7a5ba6a5f59b8e8d``. It was given as ``FINAL_NETLIST``, with ``HANDOVER_BUILD`` in a build folder of its own. The figures below are from the last of three runs made while the benches were changed, and the earlier runs gave the same chain lengths and cycle counts. The last run took 81 s for all six, each simulation on 2 threads, while another set of netlist runs shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - run
     - what is checked
     - result
     - figures
   * - chains
     - the chains traced from scan_out to scan_in in the netlist
     - pass
     - 8 chains of 2,117 to 2,118 flops (spread 0.05%), 2 lockup latches each, 16,938 flops on chains, 236 TAP registers off them
   * - scan
     - scan_en alone outside test mode; test mode set through SCAN_SETUP; each chain measured with a single one and a pattern shifted through all 8 at 20 MHz; test mode left through the TAP, then the reset and initialization and every register, counter and status output at its reset value
     - pass
     - lengths by simulation 2118 2118 2117 2117 2117 2117 2117 2117; sts_ready high 518 cycles after test mode ended
   * - tap
     - all 16 instruction codes by register length and capture, IDCODE after reset, BYPASS, BIST_CTRL and BIST_STATUS, SCAN_SETUP, Test-Logic-Reset by tms, trst_n and por_n, Pause-DR, tdo and tdo_en
     - pass
     - tdo moved 564 times and tdo_en 148 times, each on a falling edge of tck
   * - bist-clean
     - BIST from AXI4-Lite and from the TAP with every macro sound
     - pass
     - 5,133 and 5,131 cycles
   * - bist-data
     - the same with one stuck bit in data macro 14
     - pass
     - 5,133 and 5,131 cycles, macro 14 fails at 167
   * - bist-log
     - the same with one stuck bit in log macro 21
     - pass
     - 5,133 and 5,131 cycles, macro 21 fails at 203

BIST cycles are counted on clk_core from the edge that takes the BIST_CTRL write, or from the Update-DR of the TAP's BIST_CTRL, to the rise of sts_bist_done. After each run the bench reads BIST_STATUS and BIST_FAIL_MAP through AXI4-Lite, then selects each of the 22 macros in BIST_FAIL_SELECT and reads BIST_FAIL_ADDR, and then reads all 222 bits of BIST_STATUS through the TAP. Every fail bit and first failing address must match the faulty model, and every other macro must read pass and address 0.

A monitor bound into both SRAM models counts the operations at each macro's BIST port. In every run each of the 18 data macros and the 4 table and log macros took exactly 5 writes and 5 reads at each of its addresses (512 or 256), with no unknown control. Every A_MEN and A_BIST_MEN was low at the clock edge before, at and after each change of A_BIST_EN, as the data sheet requires.

.. list-table:: Faulty macro models
   :header-rows: 1

   * - run
     - model
     - macro
     - instance
     - address
     - bit
     - stuck at
   * - bist-data
     - ``tests/netlist/stuck_sram_512x64.sv``
     - 14
     - ``u_bank1.u_strip5.u_sram.u_macro``
     - 167
     - 37
     - 1
   * - bist-log
     - ``tests/netlist/stuck_sram_256x32.sv``
     - 21
     - ``u_log1.u_log.u_sram.u_macro``
     - 203
     - 21
     - 0

Output lines
------------

The lines of the summary, without the eight per-chain lines of the tracer (each 2 clock crossings and 2 lockup latches):

.. code-block:: text

   PASS chains: scan chains traced in the netlist, 8 s
     scan enable: _003449_
     flops: 16938 of clk_core and clk_cfg, 16938 of them on chains; 236 TAP registers
     lengths 2117 to 2118, spread 0.05% (at most 1.00%)
     PASS every chain runs from scan_in to scan_out

   PASS scan: scan shift through all 8 chains in test mode set through the TAP, then the reset and initialization, 23 s
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [5584 ns, cycle 698] scan_en high outside test mode: lines, registers and scan_out unchanged
     [7355 ns, cycle 904] test mode, shifting at 50 ns
     [220804 ns, cycle 5172] chain lengths by simulation: 2118 2118 2117 2117 2117 2117 2117 2117
     [432604 ns, cycle 9408] pattern shifted through every chain
     [544386 ns, cycle 12165] sts_ready high 518 cycles after test mode ended
     [546954 ns, cycle 12486] lines, registers, counters and status outputs at their reset values after test mode
     NETLIST PASS scan

   PASS tap: every TAP instruction, IDCODE after reset, BYPASS, tdo and tdo_en on the falling edge of tck, trst_n and por_n, 15 s
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [59392 ns, cycle 7424] 16 codes: IDCODE 32 bits, BIST_STATUS 222, BIST_CTRL, SCAN_SETUP and BYPASS by the other 12 codes 1 bit, each with its capture
     [118301 ns, cycle 14788] initialization after BIST: sts_ready high after 514 cycles
     [129642 ns, cycle 16205] BIST_CTRL and BIST_STATUS
     [135381 ns, cycle 16923] initialization after test mode: sts_ready high after 168 cycles
     [135381 ns, cycle 16923] SCAN_SETUP
     [144392 ns, cycle 18049] Test-Logic-Reset by tms and by trst_n
     [149885 ns, cycle 18736] initialization after trst_n ended test mode: sts_ready high after 168 cycles
     [150392 ns, cycle 18799] test_mode cleared by trst_n
     [152492 ns, cycle 19062] IDCODE through Pause-DR and Exit2-DR
     [157997 ns, cycle 19750] initialization after por_n: sts_ready high after 182 cycles
     [157997 ns, cycle 19750] Test-Logic-Reset and test_mode cleared by por_n
     [157997 ns, cycle 19750] tdo moved 564 times and tdo_en 148 times, each on a falling edge of tck
     NETLIST PASS tap

   PASS bist-clean: BIST from AXI4-Lite and from the TAP with every macro sound, 13 s
     [1 ns, cycle 0] every macro model is sound
     [29 ns, cycle 4] resets asserted, control outputs checked from here
     [4189 ns, cycle 524] initialization after power-on: sts_ready high after 506 cycles
     [47042 ns, cycle 5880] 29 captures of BIST_STATUS before done
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [49413 ns, cycle 6177] initialization after BIST from AXI4-Lite: sts_ready high after 297 cycles
     [49413 ns, cycle 6177] BIST from AXI4-Lite: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x1, BIST_FAIL_MAP 0x000000
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 0, map 000000
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [110197 ns, cycle 13775] initialization after BIST from the TAP: sts_ready high after 514 cycles
     [110197 ns, cycle 13775] BIST from the TAP: 18 data and 4 table and log macros, each address written 5 and read 5 times at the BIST port, every memory enable low around each change of A_BIST_EN
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x1, BIST_FAIL_MAP 0x000000
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 0, map 000000
     NETLIST PASS bist

   PASS bist-data: BIST from AXI4-Lite and from the TAP with a stuck bit in data macro 14, 9 s
     stuck bit 37 at address 167, value 1, in netlist_tb.dut.u_bank1.u_strip5.u_sram.u_macro
     [1 ns, cycle 0] data macro 14 reads one stuck bit at address 167
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x004000, first failing address of macro 14 167
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 1, map 004000, first failing address of macro 14 167
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x004000, first failing address of macro 14 167
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 1, map 004000, first failing address of macro 14 167
     NETLIST PASS bist

   PASS bist-log: BIST from AXI4-Lite and from the TAP with a stuck bit in log macro 21, 12 s
     stuck bit 21 at address 203, value 0, in netlist_tb.dut.u_log1.u_log.u_sram.u_macro
     [1 ns, cycle 0] table or log macro 21 reads one stuck bit at address 203
     [47042 ns, cycle 5880] BIST from AXI4-Lite: done after 5133 cycles
     [52349 ns, cycle 6544] BIST from AXI4-Lite: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x200000, first failing address of macro 21 203
     [64192 ns, cycle 8024] BIST from AXI4-Lite: the TAP reads done 1, fail 1, map 200000, first failing address of macro 21 203
     [106085 ns, cycle 13261] BIST from the TAP: done after 5131 cycles
     [113133 ns, cycle 14142] BIST from the TAP: AXI4-Lite reads BIST_STATUS 0x3, BIST_FAIL_MAP 0x200000, first failing address of macro 21 203
     [124992 ns, cycle 15624] BIST from the TAP: the TAP reads done 1, fail 1, map 200000, first failing address of macro 21 203
     NETLIST PASS bist

   BIST cycles from the start to done (limit 6,000): bist-clean from AXI4-Lite 5133, bist-clean from the TAP 5131, bist-data from AXI4-Lite 5133, bist-data from the TAP 5131, bist-log from AXI4-Lite 5133, bist-log from the TAP 5131
   6 passed, 0 failed

The lines that bist-data and bist-log print for resets, initializations, BIST_STATUS captures and the BIST port counts equal those of bist-clean and are left out above.

Changes to the benches
----------------------

Before this run the netlist benches had no faulty table or log macro, used 8 of the 16 instruction codes, and read only the faulty macro's address through AXI4-Lite.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - faulty macro models
     - data macro 14
     - data macro 14, and log macro 21 in a run of its own
   * - failing addresses through AXI4-Lite
     - the faulty macro's
     - all 22 macros
   * - BIST port operations
     - not counted
     - 5 writes and 5 reads at every address of all 22 macros, memory enables low around each A_BIST_EN change
   * - instruction codes
     - the four instructions, and BYPASS by 1111, 0000, 0111 and 1100
     - all 16, each by register length and capture
   * - tdo and tdo_en
     - a move away from a falling edge of tck fails
     - the same, and both must move in the run
   * - trst_n
     - IDCODE selected after it
     - also no effect on the block and no BIST start, and test_mode cleared with the reset and initialization that follow
   * - planted faults in ``final-checks-selftest``
     - 6 netlist faults
     - 14

Planted faults
--------------

``make final-checks-selftest`` plants each fault in a copy of the netlist, or gives the bench a wrong expectation, and requires the bench to fail with the message shown. All 14 were reported on run T's netlist, in 3 minutes 23 seconds together with the script self-tests.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - fault
     - message
   * - tap-codes
     - instruction register bit 0 held at 0, so 1001 decodes as BIST_CTRL
     - code 1001 selects a register of 1 bits
   * - tap-tdo-edge
     - the tdo register clocked by the rising-edge tck tree
     - tdo changed at ... away from a falling edge of tck
   * - tap-trst
     - the TAP reset gate without trst_n
     - after trst_n: IDCODE reads
   * - tap-por
     - the TAP reset gate without por_n
     - after por_n, without an instruction scan: IDCODE reads
   * - tap-trst-toggle
     - the BIST start toggle reset by trst_n as well as por_n
     - trst_n alone reached the block
   * - bist-log-collar
     - the fail flag of log macro 21's collar never sets, with the stuck log model
     - fail bit of macro 21 reads 0 through the TAP
   * - bist-macro-access
     - A_BIST_MEN of table macro 18 tied low
     - u_remap0.u_table.u_sram.u_macro ... saw 0 writes and 0 reads
   * - bist-enable-quiet
     - A_BIST_MEN of data macro 3 tied high
     - saw A_BIST_EN change 2 times with A_MEN or A_BIST_MEN high
   * - x-reset, tap-instruction, scan-chain-break, scan-test-mode, scan-test-exit, bist-macro
     - as before
     - as before

The summary script is tested in ``final-selftest-scripts`` on a made-up result with a run without pass line, a failed run with a BIST of 6,133 cycles, a run without result and a missing netlist. ``make handover-sims`` with a missing netlist was also seen to fail, with ``0 passed, 6 failed``.

Not checked
-----------

- Delays. With zero-delay models the tdo check shows that tdo and tdo_en are launched by the falling edge of tck, not when they settle against the tester's strobe. The scan shift shows the order of the chains and the lockup latches but not their hold margins.
- Scan capture. Only shifting is simulated, with no capture cycle and no test patterns.
- The faulty models read one bit stuck at one address. Coupling and address-decoder faults, which March C- also finds, are not modelled, and no table macro is made faulty. A table macro sits in the same entry strip as a log macro, with the same model and collar.
- BIST started in mid-traffic. The netlist bench starts BIST with the block idle. The RTL testbench starts it with traffic, scrub and a remap in flight.
- The TAP is run at one tck phase against clk_core (tck edges 17.3 ns off the clk_core grid), and the release of trst_n is not moved across tck edges.
- Only run T's netlist was simulated. The new layout's netlist has not been run.
