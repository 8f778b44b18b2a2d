Coverage of the RTL by the testbench
====================================

Line and branch coverage is measured by the sign-off command's coverage check, which builds the top-level testbench with Verilator's line coverage and runs all twelve runs. A branch is each arm of an if and of a ?: and each case item, and the instances of a module count as one. The check was run with `signoff run signoff/sru.toml --only coverage -j 3` on the RTL of commit 40f92d0b62e9f136a89db87191c3fa12cc39bf38, once with the bench of that commit and once with the extended bench. Each run took about 160 to 200 seconds on 3 cores. The report gives the totals, and the split by module below was counted from the coverage data of the same runs.

Before the change the bench reached 99.44% of the lines and 97.59% of the branches, above the bar of 90%, but 18 branches were never taken. After it, every line and branch is reached except the default arms of two state machines, which no input can reach.

.. list-table::
   :header-rows: 1

   * - module
     - lines before
     - lines after
     - branches before
     - branches after
   * - sru_bist
     - 95 of 97
     - 95 of 97
     - 43 of 44
     - 43 of 44
   * - sru_regs
     - 222 of 222
     - 222 of 222
     - 128 of 138
     - 138 of 138
   * - sru_scrub
     - 407 of 409
     - 409 of 409
     - 234 of 237
     - 237 of 237
   * - sru_tap
     - 71 of 71
     - 71 of 71
     - 76 of 78
     - 78 of 78
   * - sru_window
     - 50 of 55
     - 53 of 55
     - 27 of 29
     - 28 of 29
   * - all 27 modules
     - 1,584 of 1,593 (99.44%)
     - 1,589 of 1,593 (99.75%)
     - 728 of 746 (97.59%)
     - 744 of 746 (99.73%)

Every other module was fully covered before and after. The default arm of the TAP controller's case is not counted by the check, because its 4-bit state type has exactly sixteen codes, all named.

Added stimulus and checks
-------------------------

Each addition tests a behaviour as the Narooma-SRU interface specification states it, and the missed branch only pointed to that behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - run
     - missed before
     - added
   * - errors
     - byte strobes with s_axi_wstrb[0] low, and the partial merges of the injection masks
     - every read and write register is written with six strobe patterns (none, 1110, 0001, 0101, 1010, 0110) over a known value and read back; the bytes whose strobe is low must keep their value (Register map)
   * - scrub
     - SCRUB_INTERVAL written below 4
     - the idle-port row period is also measured at intervals 1 and 3 and must be 4 cycles a row (Register map)
   * - scrub
     - a fault-log count that passes 63
     - a row planted at count 62 with REMAP_THRESHOLD 63 is given two stored symbol errors; after the scrubber's visit its count must read 63, no spare may be used and the line must read clean (Fault-log entries)
   * - scrub
     - the row timer at its 16-bit limit
     - the scrubber is switched off for 65,836 cycles with SCRUB_INTERVAL 1024 and then on; both banks must read their next row within 120 cycles, since the interval since the last row has long passed
   * - tap
     - Exit2-DR and Exit2-IR back to Shift
     - an instruction scan paused after two bits and IDCODE and BYPASS scans paused after 13 and 7 bits, each resumed through Exit2; the captured instruction, the IDCODE value and both register lengths are checked (Test access port)
   * - resets
     - a window access whose request falls before its grant
     - a MEM_DATA write issued during rst_core_n waits over the initialization and is then lost to rst_cfg_n; it must never be answered, table words 0 and 12 must read their initialized values, and the release-to-sts_ready count must equal that of the other core resets (Resets)
   * - collisions
     - a remap copy read that finds no free corrector
     - three bank 1 rows with two stored symbol errors are planted at count 63 and copied while a stream of corrected bank 0 reads holds the correctors; each table entry, both log entries and a clean read of the line from its spare are checked (Scrub, classification and remap)
   * - scrub
     - (no missed branch)
     - the table window read under a stream to bank 0 with the scrubber off must take between 1,024 and 1,064 cycles, which catches a mutant that shortened the window's wait

The copy read of a remap that finds no corrector is not visible at the ports. Coverage shows that each of the three copies in the collisions run was read again at CORRECTORS = 1, and the bench checks only the outcome, which must be the corrected line on the spare. The collisions run also passes at CORRECTORS = 2 and 3, where no copy is dropped.

The bist run now prints `FIGURE bist_start_ns` at the Update-DR that starts the March C- run from the TAP and `FIGURE bist_end_ns` at the rise of sts_bist_done, for the power check's window (128,592 and 169,684 ns). The workload run keeps its lines for the sustained traffic window (`traffic_start_ns`, `traffic_end_ns`) and for its BIST from AXI4-Lite.

Every new check was seen to fail once. A copy of sru_regs, sru_scrub, sru_tap and sru_window, kept outside the repository, was altered one fault at a time under a plusarg, and the run that holds the check failed on it.

.. list-table::
   :header-rows: 1

   * - altered behaviour
     - run
     - failing check
   * - IRQ_ENABLE written with s_axi_wstrb[0] low
     - errors
     - register 0x020 reads 0xb8, expected 0x47
   * - intervals below 4 act as 8
     - scrub
     - bank 0 read 100 rows in 800 cycles at SCRUB_INTERVAL 1
   * - count not saturated at 63
     - scrub
     - log entry 205 of bank 1 reads 0x80cd, expected 0xfecd
   * - row timer wraps at 16 bits
     - scrub
     - first rows read 402 cycles after CTRL[0] rose
   * - Exit2-IR shifts one more bit
     - tap
     - instruction register captured 0001 in a scan paused after two bits
   * - Exit2-DR shifts one more bit
     - tap
     - IDCODE read in a scan paused after 13 bits: 0x0a9a8001
   * - Exit2-DR or Exit2-IR returns to Pause
     - tap
     - tdo_en is 0 in Shift-DR (Shift-IR), an existing check that the paused scans now reach
   * - window request kept through rst_cfg_n
     - resets
     - a window write lost to rst_cfg_n was answered
   * - dropped copy read not repeated
     - collisions
     - IRQ_STATUS[5] not set within 12,000 cycles
   * - window closes the port after 896 cycles
     - scrub
     - table window read took 908 cycles

Exclusions
----------

Two points are left out with `[[coverage.exclude]]` entries in the sign-off configuration. With them, the check reports 1,589 of 1,589 lines and 744 of 744 branches, and each entry matches exactly one point.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - line
     - reason
   * - sru_bist
     - default: begin (case of phase)
     - phase takes five of the eight codes of its three-bit type; it is reset to IDLE and assigned only named phases, so no input reaches the default arm, which only recovers from an upset
   * - sru_window
     - default: begin (case of state)
     - state takes five of the eight codes of its three-bit type; it is reset to IDLE and assigned only named states, so no input reaches the default arm, which only recovers from an upset

Run time and open points
------------------------

The twelve runs take 16.9 seconds together in Verilator, of which the scrub run takes about 3. The mutation check (`signoff run signoff/sru.toml --only bench,mutants -j 3`, 15 minutes) passes with the extended bench and catches 28 of 30 mutants over all modules and 19 of 20 in control logic. The window mutant that survived before is now caught. The survivors are a BIST read enable, a log macro's BIST compare and the first stage of the core reset synchronizer, all three already named in the README. `make bench-correctors` passes at CORRECTORS = 2 and 3.

The specification states that intervals below 4 act as 4 but not what SCRUB_INTERVAL reads back after such a write. The RTL returns 4 and the bench does not check it. A copy of the RTL without the clamp still read one row every 4 cycles at interval 1, so a fault in that clamp alone is not caught. Toggle coverage and the netlist runs were not measured here.
