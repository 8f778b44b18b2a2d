Narooma-SRU design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown on a concrete failing case. The table gives the case, its severity, the fix now in the plan and the interface document, and the test or run that covers it. Bench runs are named by their plusargs (``test=remap`` is the run ``+test=remap`` of the top-level testbench) and print a ``CHECK DR-n`` line for each case as it passes. A second reading of the plan against the requirements added the cases R2-1 to R2-6 at the end.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A write to line L accepted two cycles before a remap's copy read writes the old row after the copy has read it, so the spare receives stale data and the acknowledged write is lost.
     - serious
     - A remap closes the whole port, issues the copy read only when no accepted request of that bank is before its data-macro access, and reopens after the table rewrite.
     - bench test=remap (writes swept from 4 cycles before to 2 after the copy read); Murphi pipeline model, planted-bug run without the drain condition
   * - DR-2
     - A cleared log gives every row owner 0, so the first remap points line 0 at another line's data; a retired row keeps its owner and is copied again every pass.
     - serious
     - Owners are initialized to the row's line (511 for spares); a remap marks the old row retired (owner 510) and gives the spare its line with count 0; rows without a line owner are skipped; the table entry of L must map to the row or the remap is refused and reported.
     - bench test=remap (three more passes, line 0 untouched, one spare per move, refused remap on a planted owner); both Murphi models, planted faults on the owner rules
   * - DR-3
     - A stuck bit makes half the rows reach the remap threshold every pass, and the 16 spares go to rows on the same bad column.
     - serious
     - Reported column positions are left out of the row counts; each is reported once; a new report zeroes the bank's row counts before the next pass, and remap decisions use only counts of completed passes.
     - bench test=column
   * - DR-4
     - With every read corrected, a place is held for about 22 cycles, so 10 places admit about 10 lines in 22 cycles.
     - serious
     - Not fully fixed, for area: 10 places keep one line per cycle up to 13% corrected reads spread evenly (one in eight). Corrected reads drawn at random fill the places in bursts, and 13.6% of them admit 944 lines per 1,000 cycles. The rates with every read corrected and with one stuck column are stated in the plan and measured; the corrector's one-per-cycle rate is shown by a burst of 10.
     - bench test=latency (figures all_corrected_lines_per_kcycle, stuck_column_lines_per_kcycle, burst of 10), test=backpressure (one in eight corrected, and corrected at random); stays open
   * - DR-5
     - With one corrector, a host read and a scrub read that both need correction reach E5 together; the loser waits forever and the port deadlocks after nine such events.
     - serious
     - Host reads win; a scrub line that finds no corrector is dropped and its row read again; the rule holds for every value of CORRECTORS.
     - bench test=collisions; the project regression at CORRECTORS = 2 and 3 (the bench itself runs at 1); Murphi message model, planted fault of a dropped line never answered
   * - DR-6
     - A BIST start in mid-traffic switches the macros to their BIST ports while writes are in flight, breaks the data sheet's quiet cycles around A_BIST_EN and lets a half-done remap overwrite the fresh initialization.
     - serious
     - A BIST start is a mode change: the port closes, accepted requests complete, scrub work and any remap before its table write are abandoned, MEN and BIST_MEN are low around every A_BIST_EN change, the initialization runs after BIST, a start during BIST or initialization is ignored.
     - bench test=bist (started from AXI4-Lite and from the TAP in mid-traffic with scrub at its minimum interval and a remap in flight), test=resets (runs ended by rst_core_n and por_n); assertion in both SRAM wrappers on the data sheet's rule; Murphi models, planted faults on BIST abandoning a remap
   * - DR-7
     - test_mode taken through a scanned synchronizer picks up a neighbour's scan bit on the first shift clock and drops scan_en, the clk_cfg gate override and the reset bypass.
     - serious
     - test_mode is a static test control from a TAP register, used without a synchronizer, kept off the chains and held by case analysis at the register output.
     - constraints (case analysis in every mode); the scan shift simulation of the routed netlist through all 8 chains, entering test mode through the TAP (make final-checks)
   * - DR-8
     - The cell area was under-counted, leaving the 7 mm2 outline no margin.
     - serious
     - sru_corrector, sru_encoder and sru_syndrome are synthesized alone first and the area budgeted per unit; utilization is defined on the scan-inserted netlist; an outline over 7 mm2 is fixed in the RTL.
     - per-unit synthesis record in runs/; floorplan check script; sign-off figure die_area_um2
   * - DR-9
     - One data macro plus the table and log macros did not fit beside the west strip in the fifth macro row.
     - serious
     - The table and log macros take a macro row of their own in the middle of the slice rows (see DR-26); keep-outs are 10 um on pin edges and 5 um on the others.
     - floorplan check script (inside the core, no overlap, keep-outs by edge, the table and log row); the flow's illegal-macro check
   * - DR-10
     - All north-south bank traffic had to turn inside a 650 um west strip at 84 to 99% density.
     - serious
     - The spine and center band of the first floorplan did not route (runs/congestion.rst). The slice-row floorplan puts strip k of both banks in one macro row, so that a line's bits never travel vertically, and the placement holds each slice's registers in its rows. Placement is accepted only with zero global-route overflow on every layer and no 100 um region above 80% density (70% cannot be met under the 62% rule, because keep-outs and the clock tree raise the average density to about 68%).
     - floorplan check script (slice rows, region density from the placed DEF); global-route overflow; open: run W13 overflows by 87,809 tracks against 253,348 in run T (runs/slice_rows.rst)

Moderate findings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-11
     - A copy or initialization write to a row with a pending scrub write-back was overwritten by the stale write-back.
     - moderate
     - Every writer cancels pending write-backs of its row.
     - bench test=scrub (write-back cancelled by a host write and by a copy); Murphi planted-bug run without cancellation
   * - DR-12
     - Counters and the interrupt in clk_cfg missed clk_core events, and clk_cfg strobes acted twice in clk_core.
     - moderate
     - Counters and sticky status bits are kept in clk_core; strobes are taken only where cfg_phase is high.
     - bench test=errors (corrected responses on consecutive cycles and a counter read)
   * - DR-13
     - The table and log were never scrubbed, and a double error in a table entry could send a write to another line's row.
     - moderate
     - Table and log words are scrubbed in free slots and corrected entries written back; an uncorrectable entry blocks the access at E3 and flags the response.
     - bench test=errors (one and two errors planted through the table window)
   * - DR-14
     - A stream to one bank starved that bank's scrubber.
     - moderate
     - When a bank's scrubber has had a row due for 1,024 cycles without completing it, the port closes for one cycle.
     - bench test=scrub (all traffic to bank 0, pass counters checked)
   * - DR-15
     - Column faults and exhausted spares raised the interrupt on every pass.
     - moderate
     - Each is reported once.
     - bench test=column, test=remap
   * - DR-16
     - tdo_en followed the state register on the rising edge, so TDO went high-impedance at the edge where its last bit is sampled.
     - moderate
     - TDO and tdo_en both change on the falling edge.
     - bench test=tap
   * - DR-17
     - Five TCK cycles with TMS high left test_mode set, and a synchronized TAP reset release swallowed the first TCK edges.
     - moderate
     - test_mode clears in Test-Logic-Reset; the TAP reset releases asynchronously.
     - bench test=tap (reset by TMS alone, state walk right after trst_n rises)
   * - DR-18
     - BIST results crossing into tck through per-bit synchronizers could show done with fail still 0.
     - moderate
     - done rises at least one core cycle after every result is final and falls a core cycle before they clear; the TAP loads the results at the tck edge at which its synchronizer samples done, and Capture-DR keeps them only if that sample is high.
     - bench test=bist (a failing macro made by read injection, read through the TAP), test=tap (captures across a start or a core reset, tck stopped and running); the BIST simulation of the routed netlist with a faulty macro model, its failing address read through the TAP (make final-checks)
   * - DR-19
     - After scan the block kept whatever was shifted in.
     - moderate
     - Leaving test mode holds the core and cfg domains in reset for 8 cycles and the initialization runs.
     - bench test=tap (leaving test mode, lines read zero); the scan simulation of the routed netlist, after which the block must reset and initialize (make final-checks)
   * - DR-20
     - The remap threshold could be set where the 6-bit count never reaches it, and two updates of one log word could interleave.
     - moderate
     - The threshold is held within 1 to 63; log writes change one entry through the bit masks and updates of one row are serialized.
     - bench test=errors (register range), test=scrub (rows 2k and 2k+1 scrubbed back to back)
   * - DR-21
     - An AXI4-Lite access to a core resource during a core reset could hang the bus.
     - moderate
     - The request is held as a level and completes after the initialization.
     - bench test=resets (table read issued during rst_core_n)
   * - DR-22
     - The SRAM input hold was understated, and per-pin BIST drivers would have taken the whole hold-buffer budget.
     - moderate
     - A_BIST_BM is tied high, A_BIST_DIN comes from one net per collar, and the macro clock arrives early.
     - hold in func and bist modes at both corners; the hold-buffer area script (make final-checks: 0.74% of the cell area in run Q)
   * - DR-23
     - The IR reasoning placed the macros nearest the taps, but the fifth rows and the center band sit at the worst point, the center line.
     - moderate
     - The grid's TopMetal1 and TopMetal2 straps run over the whole core, macro columns included, and the drop is taken on the BIST window with the twelve tap points as the only sources.
     - sign-off ir on the BIST window with the drop map committed (runs/signoff.rst)
   * - DR-24
     - rsp_ready driving every queue entry would take about 2 ns of the 2.26 ns left.
     - moderate
     - rsp_ready drives only the response register's load enable, the queue's read pointer and the req_ready register, where it makes the last selection.
     - sign-off port timing on rsp_ready (runs/signoff.rst)
   * - DR-25
     - One scrub line buffer per bank cannot hold a 4-cycle interval while a column fault makes every other row need correction.
     - moderate
     - The interval is a minimum; the pass length under a column fault is stated and measured.
     - bench test=column (figure column_pass_cycles)

Slice-row floorplan
-------------------

The floorplan was revised after the first full pass and read again against its budgets. These findings changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-26
     - The table and log row is wider than the two macro columns with their keep-outs, so it cannot put each bank's pair under its own column and it closes the gap between the columns, through which bank 1's row address, clock, reset, scan and partial syndromes of strips 4 to 7 would have to squeeze.
     - moderate
     - Bank 1's pair stands against the east edge and bank 0's pair west of it, with a 40 um slot between the pairs just west of the gap, so that bank 0's table starts 118 um west of its column (78 um before the slot), and the seam under the row is 20 um. The south chain of partial syndromes ends at strip 4, so rows 7 to 10 send only the sum north. Without the slot the router's violations gathered where the row closes the gap (run R1), and the slot was added in run F1.
     - floorplan check script (table and log row); the router's violations by place (runs/slice_rows.rst); open while the route is not clean
   * - DR-27
     - The west strip at mid-height holds fewer cells at the 80% cap than the corrector needs, and the strip's named contents leave no room for the encoder and scrubbers.
     - moderate
     - The corrector is drawn into a box that reaches into the heights of rows 4 and 7, the response places of slices 3 and 4 may sit up to one row pitch off their rows, and the scrub line buffers stand in the channels by slice.
     - floorplan check script (response places by slice, region density); open: the corrector's box reaches 99% density in run W13
   * - DR-28
     - With the response registers spread down the west edge by slice, rsp_ready drives load enables up to about 1.4 mm from its pin.
     - watched
     - None needed by estimate while DR-24 holds.
     - rsp_ready port slack read at every closure run (runs/slice_rows.rst) and in the sign-off port budgets

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R2-1
     - With every read corrected, 10 places admit under half the port rate, while a second corrector adds no host throughput because the port takes one request a cycle.
     - moderate
     - Kept as DR-4 states: 24 places do not fit the outline. CORRECTORS is set from the cell count. The 1,024-cycle port closure also serves a scrub line that keeps finding no corrector, because it counts cycles without a completed row.
     - bench test=latency, test=collisions; stays open with DR-4
   * - R2-2
     - A row with five stuck symbols reads uncorrectable every pass, its count stays 0 and it is never remapped.
     - serious
     - An uncorrectable scrub read sets the row's count to 63, so the row is remapped; its line is copied as stored and reads uncorrectable until rewritten, and the spare that holds such a copy is not counted until the host writes it, so the line takes one spare.
     - bench test=scrub (persistent five-symbol row), test=remap (uncorrectable line left unwritten)
   * - R2-3
     - A remap can copy a good line into a spare that has itself failed, and a failed spare cannot be marked retired in a full log entry.
     - serious
     - The spare is read back before the table write. After a correctable copy read, errors outside the reported positions and the positions that the copy read corrected send the row through a second copy into the same spare, and only errors outside the positions of that second copy read retire it (owner 510), after which the next spare is tried. A copy that read uncorrectable is not judged by its read-back. So a column not yet reported retires no spare, under an uncorrectable line, or when it starts failing during the remap.
     - model and bench test=remap (a spare failing alone is retired), test=column (a column failing in every row retires no spare, with a correctable copy, with three uncorrectable ones, and starting at every clk_cfg edge of three remaps)
   * - R2-4
     - An asynchronous assertion of rst_cfg_n or rst_core_n changes registers that feed the running domain inside its setup window.
     - serious
     - rst_core_n and rst_cfg_n pass through synchronizers for assertion and release and act as synchronous resets; only por_n acts asynchronously.
     - bench test=resets (each reset alone in mid-traffic); timing of the synchronous resets in every mode
   * - R2-5
     - With a remap threshold of 1, a column fault copies rows 0 to 15 into spares with the same bad column before it is reported.
     - serious
     - Remap decisions use counts of completed passes only, and a new column report zeroes the bank's counts before the next pass. The threshold stays 1 to 63.
     - bench test=column (threshold 1, no spare used)
   * - R2-6
     - A parity upset in a log owner field stops the row from ever being remapped.
     - moderate
     - A log entry with a parity error is rebuilt from a search of the bank's table (owner or none, count 0) and reported.
     - bench test=scrub (planted parity error repaired)
