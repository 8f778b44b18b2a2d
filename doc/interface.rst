Narooma-SRU interface
=====================

Narooma-SRU stores 992 lines of 512 bits for the payload processor. A line is written whole through the request port and read back through the response port, with its Reed-Solomon check bytes added, checked and stripped inside the block. Configuration, counters, the remap tables and the fault logs are reached through a 32-bit AXI4-Lite slave, and production test through an IEEE 1149.1 TAP and eight scan chains. This document specifies what is seen at every port and register. Every number that verification needs is given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - clk_core
     - in
     -
     - core clock, 125 MHz
   * - por_n
     - in
     - async
     - power-on reset of every domain, active low
   * - rst_core_n
     - in
     - clk_core
     - core reset, active low, sampled by a synchronizer
   * - req_valid, req_ready
     - in, out
     - clk_core
     - request handshake; a request is accepted at an edge where both are high
   * - req_write
     - in
     - clk_core
     - 1 for a full-line write, 0 for a read
   * - req_addr[9:0]
     - in
     - clk_core
     - bank (bit 0) and logical line (bits 9:1)
   * - req_tag[7:0]
     - in
     - clk_core
     - returned unchanged with the response
   * - req_wdata[511:0]
     - in
     - clk_core
     - write data; symbol s is bits 8s+7 down to 8s
   * - rsp_valid, rsp_ready
     - out, in
     - clk_core
     - response handshake; a response leaves at an edge where both are high
   * - rsp_write
     - out
     - clk_core
     - 1 for the acknowledgment of a write
   * - rsp_tag[7:0]
     - out
     - clk_core
     - the request's tag
   * - rsp_rdata[511:0]
     - out
     - clk_core
     - read data; zero for writes and address errors
   * - rsp_corrected
     - out
     - clk_core
     - the read found one to four symbol errors and returns the corrected line
   * - rsp_uncorrectable
     - out
     - clk_core
     - the line or its table entry could not be corrected
   * - rsp_addr_err
     - out
     - clk_core
     - the address lies in 992 to 1023; no memory was touched
   * - rst_cfg_n
     - in
     - clk_cfg
     - configuration reset, active low, sampled by a synchronizer
   * - s_axi_*
     - both
     - clk_cfg
     - AXI4-Lite slave, 12-bit byte address, 32-bit data
   * - irq
     - out
     - clk_cfg
     - interrupt, active high level
   * - sts_ready
     - out
     - clk_core
     - the request port is in service (initialized, no BIST)
   * - sts_bist_done, sts_bist_fail
     - out
     - clk_core
     - result of the last BIST run
   * - cfg_phase
     - out
     - clk_core
     - high in the clk_core cycle that ends on a rising edge of clk_cfg
   * - tck, tms, tdi, trst_n
     - in
     - tck
     - test access port; trst_n is asynchronous, active low
   * - tdo, tdo_en
     - out
     - tck
     - test data out and its output enable, both changed on the falling edge of tck
   * - scan_en
     - in
     - clk_core
     - scan shift enable, acting only in test mode
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - clk_core
     - scan chain ends; scan_out is low outside test mode

clk_cfg is clk_core divided by two inside the block. Its rising edges coincide with the clk_core rising edges at which cfg_phase is sampled high, so an AXI4-Lite master clocked from clk_core must launch and sample only on those edges. Output ports change only after rising edges of their clock, with the exception of tdo and tdo_en.

Lines and codewords
-------------------

The bank is req_addr[0] and the logical line is req_addr[9:1], so sequential addresses alternate between banks. Each bank holds logical lines 0 to 495. A request for a line from 496 to 511 (req_addr 992 to 1023) is answered with rsp_addr_err and touches no memory.

A line is a codeword of 72 symbols of 8 bits in GF(2^8), defined by the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) with alpha = 0x02. Data symbol s (0 to 63) is the coefficient of x^(s+8) and check symbol 64 + k (k = 0 to 7) is the coefficient of x^k. The check symbols are the remainder of d(x) x^8 divided by the generator g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^7), so that every codeword c(x) has c(alpha^j) = 0 for j = 0 to 7. The syndromes are S_j = r(alpha^j) of the stored word r(x). Up to four symbol errors are corrected. A word with nonzero syndromes that the decoder cannot correct within four errors, or whose error locations fall outside the 72 positions, is reported uncorrectable and returned as stored. The all-zero line is a codeword.

Symbol s lies in data macro s/8 of its bank, at bits 8(s mod 8)+7 down to 8(s mod 8). Macro 8 holds the check symbols. Physical row r of a bank is address r of all nine macros.

Table entries
-------------

Each bank's translation table maps its 512 logical lines (496 to 511 unused) to physical rows. Word w of the table macro holds the entry of line 2w in bits 15:0 and that of line 2w+1 in bits 31:16.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - physical row
   * - 9
     - valid
   * - 10
     - moved (the line has been copied to a spare row)
   * - 15:11
     - check bits c4 to c0

The eleven data bits d10 to d0 (entry bits 10:0) take the Hamming positions 3, 5, 6, 7, 9, 10, 11, 12, 13, 14 and 15 in that order, from d0 to d10. Check bit ck (k = 0 to 3, entry bit 11+k) is the exclusive OR of the data bits whose position has bit k set. c4 (entry bit 15) makes the exclusive OR of all sixteen bits zero. On a read, a nonzero overall parity with a syndrome that names a data or check position is a single error and is corrected. A zero overall parity with a nonzero syndrome is a double error and is uncorrectable. An entry whose valid bit is 0 is treated as uncorrectable.

Fault-log entries
-----------------

Each bank's fault log has one entry for each physical row, two per word in the same way as the table (row 2w in bits 15:0).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - owner: the logical line stored in the row, 510 for a retired row, 511 for none
   * - 14:9
     - corrected-symbol count, saturating at 63
   * - 15
     - parity, making the exclusive OR of all sixteen bits zero

After initialization, table entry L maps line L to row L with valid set, the log entry of row r (0 to 495) has owner r and count 0, and the spare rows 496 to 511 have owner 511. Every data row holds the zero codeword.

Requests and responses
----------------------

req_ready never depends on req_valid or on the request's fields. It is low while a reset, the initialization, a BIST run, a remap or a one-cycle port closure is in progress (a scrubber that has had a row due for 1,024 cycles without completing it, or a table or log window access that has waited 1,024 cycles for a free cycle of its macro, closes the port for one cycle), and while the requests in flight plus the responses held in the block reach the number of response places (10). A response taken at an edge frees its place for a request at the next edge. A request accepted while req_ready is high always gets exactly one response, whatever rsp_ready does.

Every request gets one response carrying its tag. Writes, address errors and reads whose line is clean complete in the order of acceptance. A read that needs correction completes later, so responses leave in completion order, which can differ from request order. rsp_valid stays high, with every response field stable, until the edge where rsp_ready is high.

.. list-table:: Response fields
   :header-rows: 1

   * - request
     - rsp_write
     - rsp_rdata
     - rsp_corrected
     - rsp_uncorrectable
     - rsp_addr_err
   * - read, clean line
     - 0
     - line
     - 0
     - 0
     - 0
   * - read, one to four symbol errors
     - 0
     - corrected line
     - 1
     - 0
     - 0
   * - read, uncorrectable line
     - 0
     - line as stored (data symbols)
     - 0
     - 1
     - 0
   * - read or write, uncorrectable table entry
     - as requested
     - zero
     - 0
     - 1
     - 0
   * - write
     - 1
     - zero
     - 0
     - 0
     - 0
   * - read or write, address 992 to 1023
     - as requested
     - zero
     - 0
     - 0
     - 1

A write whose table entry is uncorrectable is not performed. An error in the check symbols alone counts as a correction.

Latency is counted in clk_core cycles, with rsp_ready high and no other traffic. A request accepted at edge E0 has latency N when rsp_valid first rises after edge E0 + N, so that the response is taken at edge E0 + N + 1. A clean read, a write and an address error take 6 cycles. A read with one to four symbol errors takes at most 21 cycles. The bounds are 7 and 22 cycles.

Throughput is one request per cycle through the port while at most 13% of the reads need correction and these are spread evenly (one read in eight). Corrected reads at random come in bursts that fill the response places, and with 13.6% of the reads corrected at random the port admits 944 requests per 1,000 cycles. With every read corrected, each response place is held for about 20 cycles, and the port admits about 10 requests in 21 cycles. These rates are measured by the testbench and stated in the plan.

Ordering
--------

Requests and other users of a memory meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - read after write to the same line
     - the read returns the written data, whatever the spacing of the two requests
   * - write after read to the same line
     - the read returns the data before the write
   * - scrub write-back against a host write to the row
     - any write to a row after its scrub read (host write, remap copy, initialization) cancels the pending write-back, so the host's data stays
   * - scrub write-back of a table entry against a table write
     - the scrubber holds the table macro from its read of the word to the write-back, so a window write or remap rewrite of the entry takes effect after the write-back, and an initialization cancels the pending write-back
   * - remap copy against host traffic
     - the remap closes the request port, waits until no accepted request of that bank has yet to reach its data-macro access, copies the line and rewrites the table entry, then reopens the port; every request accepted before the closure is served from the old row, every later one from the spare
   * - AXI4-Lite table or log access against traffic
     - the access takes a free cycle of the table or log macro; its order with requests in flight is free. A table write that changes a mapping while requests to that line are in flight is the software's responsibility
   * - scrub update of a fault-log entry against a window write of that entry
     - the scrubber writes the whole entry, formed from the entry as read at the row's visit (in the count clear after a column report, as read just before) or set outright by a remap or a repair, so it can overwrite a window write made since
   * - BIST start against traffic
     - the port closes, accepted requests complete into their response places, scrub work and any remap not yet at its table write are abandoned, BIST runs, then the initialization; every line then reads as zero
   * - two responses ready in one cycle
     - the order between them is free; each leaves exactly once
   * - core reset against traffic
     - requests in flight and responses held are lost and rsp_valid falls; the initialization then runs and every line reads as zero

Register map
------------

Registers are 32 bits wide at word-aligned byte offsets. Reads of unmapped offsets return zero, writes to them and to read-only fields are ignored, and every response is OKAY. The write-only registers (BIST_CTRL, COUNTER_CLEAR) read as zero. A write takes effect only on the bytes that s_axi_wstrb enables, except where a register says otherwise. Registers marked cfg are reset by por_n and rst_cfg_n and keep their values through a core reset. Registers marked core are reset by por_n and rst_core_n.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53520100
     - block identifier and version
   * - 0x004
     - CONFIG
     - RO
     -
     - [1:0] CORRECTORS, [7:4] response places (10), [12:8] spare rows per bank (16)
   * - 0x008
     - CTRL
     - RW cfg
     - 0x1
     - [0] scrub enable
   * - 0x00C
     - SCRUB_INTERVAL
     - RW cfg
     - 256
     - [15:0] the least number of cycles between scrub row reads of a bank; a row that is corrected can take longer. A write below 4 is stored as 4.
   * - 0x010
     - REMAP_THRESHOLD
     - RW cfg
     - 8
     - [5:0] count at or above which a row is remapped, 1 to 63; a write of 0 is stored as 1
   * - 0x014
     - COLUMN_THRESHOLD
     - RW cfg
     - 64
     - [9:0] rows with an error in one position in one pass at or above which the position is reported; a write of 0 is stored as 1
   * - 0x018
     - STATUS
     - RO
     -
     - [0] port in service, [1] initialization running, [2] BIST running, [3] remap running, [4] injection armed for the next write
   * - 0x01C
     - IRQ_STATUS
     - W1C core
     - 0
     - sticky events, listed below; also cleared by rst_cfg_n
   * - 0x020
     - IRQ_ENABLE
     - RW cfg
     - 0
     - one enable per IRQ_STATUS bit; irq = OR of enabled status bits
   * - 0x024
     - BIST_CTRL
     - WO
     -
     - write [0] = 1 to start a BIST run
   * - 0x028
     - BIST_STATUS
     - RO core
     - 0
     - [0] done, [1] fail, [2] running
   * - 0x02C
     - BIST_FAIL_MAP
     - RO core
     - 0
     - [21:0] one fail bit per macro
   * - 0x030
     - BIST_FAIL_SELECT
     - RW cfg
     - 0
     - [4:0] macro whose first failing address BIST_FAIL_ADDR shows; values above 21 make BIST_FAIL_ADDR read 0
   * - 0x034
     - BIST_FAIL_ADDR
     - RO core
     - 0
     - [8:0] first failing address of the selected macro
   * - 0x040
     - SPARES
     - RO core
     - 0
     - [4:0] spares used or retired in bank 0, [20:16] in bank 1
   * - 0x044
     - COLUMN_FAULT_0_LO
     - RO core
     - 0
     - reported positions 31 to 0 of bank 0
   * - 0x048
     - COLUMN_FAULT_0_MID
     - RO core
     - 0
     - positions 63 to 32 of bank 0
   * - 0x04C
     - COLUMN_FAULT_0_HI
     - RO core
     - 0
     - [7:0] positions 71 to 64 of bank 0
   * - 0x050 to 0x058
     - COLUMN_FAULT_1_*
     - RO core
     - 0
     - the same for bank 1
   * - 0x060
     - SCRUB_POINTER
     - RO core
     - 0
     - [8:0] next row of bank 0, [24:16] of bank 1
   * - 0x080
     - COUNTER_CLEAR
     - WO
     -
     - any write clears every counter, whatever its value and byte strobes
   * - 0x084 to 0x0BC
     - counters
     - RO core
     - 0
     - listed below
   * - 0x100
     - INJ_CTRL
     - RW cfg
     - 0
     - [0] arm write injection (write 1; reads as armed; a write of 0 leaves a pending arm in place), [1] read injection on, [2] read injection on every row of the bank, [3] read injection bank, [20:12] read injection row
   * - 0x104
     - INJ_WRITE_VALUE
     - RW cfg
     - 0
     - [7:0] value XORed into each chosen symbol of the next write
   * - 0x108 to 0x110
     - INJ_WRITE_MASK_LO, _MID, _HI
     - RW cfg
     - 0
     - symbols 31 to 0, 63 to 32, 71 to 64 corrupted by write injection
   * - 0x114
     - INJ_READ_VALUE
     - RW cfg
     - 0
     - [7:0] value XORed into each chosen symbol of every matching read
   * - 0x118 to 0x120
     - INJ_READ_MASK_LO, _MID, _HI
     - RW cfg
     - 0
     - symbols corrupted by read injection
   * - 0x200
     - MEM_SELECT
     - RW cfg
     - 0
     - [7:0] word, [8] 0 table, 1 fault log, [9] bank
   * - 0x204
     - MEM_DATA
     - RW
     -
     - the selected word, read or written raw, check bits included

IRQ_STATUS bits: [0] host read of an uncorrectable line, [1] uncorrectable table entry, [2] column fault reported, [3] spares exhausted (the bank's last spare used or retired), [4] remap refused, [5] remap done, [6] fault-log parity error repaired, [7] BIST done. Each is set in the clk_core cycle of its event and stays set until a write of 1 to it, a configuration reset or a core reset. An event in the cycle in which the write of 1 acts leaves the bit set.

Counters are 32 bits, wrap at 2^32, count events in clk_core and are cleared by a core reset or COUNTER_CLEAR.

.. list-table::
   :header-rows: 1

   * - offset
     - counter
   * - 0x084
     - host reads with corrected symbols
   * - 0x088
     - host reads of uncorrectable lines; a host access refused for its table entry counts under 0x0AC and IRQ_STATUS[1] alone
   * - 0x08C
     - symbols corrected in host reads
   * - 0x090
     - scrub rows written back, spare and retired rows included; a write-back cancelled by another write is not counted
   * - 0x094
     - scrub rows uncorrectable
   * - 0x098
     - scrub passes completed, bank 0
   * - 0x09C
     - scrub passes completed, bank 1
   * - 0x0A0
     - remaps done
   * - 0x0A4
     - remaps refused
   * - 0x0A8
     - table entries corrected (host access or scrub); a host access corrects the entry it reads without writing it back, and counts here at every such access
   * - 0x0AC
     - table entries uncorrectable (host access or scrub)
   * - 0x0B0
     - fault-log parity errors
   * - 0x0B4
     - address errors
   * - 0x0B8
     - column faults reported
   * - 0x0BC
     - scrub lines dropped for want of a corrector

Error injection
---------------

Write injection corrupts the next accepted host write. A write of 1 to INJ_CTRL[0] arms it. The next write request that is accepted afterwards, other than an address error, stores its codeword with INJ_WRITE_VALUE XORed into each symbol chosen by INJ_WRITE_MASK, and the arm then clears. INJ_WRITE_VALUE and INJ_WRITE_MASK are taken as they stand just after the edge that accepts the write, not at the arm. The arm is held in clk_core, so a core reset clears it and a configuration reset does not. A write whose table entry is uncorrectable also uses it up. The stored errors are seen by later reads and by the scrubber like any upset, and are corrected by a scrub write-back or overwritten by the next host write.

Read injection corrupts every read of the data macros of bank INJ_CTRL[3], at the row INJ_CTRL[20:12] or, with INJ_CTRL[2] set, at every row, as long as INJ_CTRL[1] is set. INJ_READ_VALUE is XORed into each symbol chosen by INJ_READ_MASK as the data leaves the macros, before the syndromes are formed, so host reads, scrub reads, remap copies and BIST reads all see it, and a write-back cannot remove it. It emulates a weak row or a stuck column. BIST compares after the injection, so a read injection makes the corrupted macros fail BIST.

Table and fault-log window
--------------------------

MEM_SELECT chooses a word of a table or log macro. A read of MEM_DATA returns the word as stored. A write of MEM_DATA stores the enabled bytes of the word; s_axi_wstrb[1:0] write the entry in bits 15:0 and s_axi_wstrb[3:2] the entry in bits 31:16, and each entry is written whole when either of its strobes is set. Neither direction adds or checks the SEC-DED or parity bits, so software can plant errors.

The access is carried out in a free cycle of the macro. The AXI4-Lite response waits for it: while a core reset, the initialization or a BIST run is in progress, the request is held and completes after the initialization.

Scrub, classification and remap
-------------------------------

Each bank's scrubber reads one physical row at a time, at least SCRUB_INTERVAL cycles after its previous row read, in a cycle in which no request uses the bank's data macros, walking rows 0 to 511 in turn. A clean row advances the pointer. A row with one to four symbol errors is corrected and written back in a later free cycle, unless a write to that row comes first. A scrub line that finds every corrector taken by host reads is dropped and its row read again. When a bank's scrubber has had a row due for 1,024 cycles without completing it, the request port closes for one cycle so that it can. The count runs only while scrub is enabled and a row is due, so a scrubber that has no row due, or that is turned off before its count is full, closes nothing. Alongside the rows, the scrubber reads one table word for every two rows and writes back a corrected entry.

The fault-log entry of a row counts the symbols corrected there outside the positions already reported as column faults. An uncorrectable scrub read sets the count to 63, except in a spare that received an uncorrectable line by a remap copy and has not been written by a request since, so that such a line takes one spare at most. Each bank counts, for each of the 72 positions, the rows of the current pass with an error in that position. At the end of a pass, each position whose count reaches COLUMN_THRESHOLD and that is not yet reported is reported once in COLUMN_FAULT, sets IRQ_STATUS[2] and is left out of the row counts from then on. When a pass reports a new position, the bank's row counts are all set to zero before the next pass starts.

When the scrubber reaches a row whose count, as it stood before this visit, is at or above REMAP_THRESHOLD and whose owner is a logical line L, it reads table entry L. If the entry is uncorrectable or does not map L to that row, the remap is refused and IRQ_STATUS[4] set; the row is then scrubbed as usual, and the refusal is reported again at every pass while the mismatch lasts. Otherwise the row is copied to the next unused spare of the bank: the port closes, the copy read waits until no accepted request of the bank has yet to reach its data-macro access, the line is read (read again, with the port still closed, if it finds no corrector), corrected if it can be (an uncorrectable line is copied as stored), written to the spare and read back. If the copy read was correctable and the word read back differs from the word written in any symbol outside the reported positions and the positions that the copy read corrected, the row is copied to the same spare once more (read, corrected and written) and read back again, with the positions that this second copy read corrected left out instead. Only if that read-back differs too does the spare's log entry become owner 510 (retired), and the next spare is then tried in the same way. So a column failing in every row, not yet reported, retires no spare, whether it failed before the copy read or started during the remap. A copy that read uncorrectable is not judged by its read-back, since its written word cannot be told from a correct line; it takes the spare, whose own faults the scrubber finds once the host rewrites the line. Otherwise table entry L is rewritten to the spare with moved set, the old row's log entry becomes owner 510 with count 0, the spare's log entry becomes owner L with count 0, IRQ_STATUS[5] is set and the port reopens. When no spare is left, IRQ_STATUS[3] is set once and no more remaps are tried in that bank until the next initialization. Every initialization restarts the scrub pointers, the per-position counters, COLUMN_FAULT and SPARES, because the memory contents and the spare rows start afresh. Rows with owner 510 or 511 are neither counted nor copied.

A fault-log entry with a parity error is repaired: the scrubber searches the table entries of lines 0 to 495 for the entry that maps to the row and rewrites the log entry with that line as owner, or 511 if none maps there, and count 0. IRQ_STATUS[6] is set.

BIST
----

A write of 1 to BIST_CTRL[0], or an Update-DR of the TAP's BIST_CTRL register with its bit set, starts a BIST run. A start while a run or the initialization is in progress is ignored. The run closes the port as described under Ordering, discards the results of scrub and copy reads already started (a remap at or past its table write completes its log updates first), then runs March C- on all 22 macros at once, one operation a cycle, compares every read one cycle later, and records for each macro whether it failed and its first failing address. done rises at least one cycle after every result is final and stays until the next start or core reset. Either clears done one cycle before the results. The initialization then runs and the port reopens. Macros are numbered 0 to 8 for bank 0's data macros, 9 to 17 for bank 1's, 18 and 19 for the tables of banks 0 and 1, and 20 and 21 for their logs. A run takes under 6,000 clk_core cycles from the start to done.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, instruction register and data registers. trst_n low or por_n low resets it asynchronously, and five tck cycles with tms high reach Test-Logic-Reset from any state. tdo and tdo_en change on the falling edge of tck; tdo_en is high in Shift-IR and Shift-DR. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0010
     - 32 bits, the parameter IDCODE (default 0x15352001), selected after reset
   * - BIST_CTRL
     - 1000
     - 1 bit, captures 0; Update-DR with 1 starts a BIST run
   * - BIST_STATUS
     - 1001
     - 222 bits, captured: [0] done, [1] fail, [23:2] fail bit of macros 0 to 21, then the first failing addresses of macros 0 to 21, 9 bits each from bit 24 on; all zero until done
   * - SCAN_SETUP
     - 1010
     - 1 bit, test_mode; cleared in Test-Logic-Reset
   * - BYPASS
     - 1111
     - 1 bit; every other code selects it too

BIST_STATUS takes the results at the rising tck edge into Select-DR, and Capture-DR keeps them only if sts_bist_done was high at that edge and at the rising edge two before it. Otherwise it captures all zero. A capture therefore shows either all zero or the whole result of the last run, whether tck runs or stops in between.

The instruction register captures 0101. The IDCODE default carries a manufacturer field of zero, to be replaced by the integrator through the parameter.

Test mode
---------

test_mode, set through SCAN_SETUP, enables scan_en inside the block, opens the clk_cfg gate while scan_en is high and takes the asynchronous core and cfg resets straight from por_n. rst_core_n and rst_cfg_n act in test mode as outside it. Test mode is entered and left only with the block idle and scan_en low. Leaving it holds the core and cfg domains in reset for 8 clk_core cycles, and the initialization then runs.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - por_n
     - every domain, asynchronously; the initialization then runs
   * - rst_core_n
     - after two clk_core cycles of synchronization, the datapath, queues, counters, scrubber, BIST, IRQ_STATUS and the core registers; responses held are lost; the initialization then runs and memory contents are lost; req_ready and sts_ready stay low until it ends; configuration registers keep their values; an AXI4-Lite access to the table or log window waits and completes after the initialization; rst_core_n must be low across at least two rising edges of clk_core, and a shorter pulse may be ignored
   * - rst_cfg_n
     - after two clk_cfg cycles of synchronization, the AXI4-Lite slave, the configuration registers and IRQ_STATUS; an access in progress is lost; the datapath goes on with the reset values; rst_cfg_n must be low across at least two rising edges of clk_cfg (32 ns), and a shorter pulse may be ignored
   * - trst_n
     - the TAP only, asynchronously; test_mode clears

The initialization writes the zero codeword to all 512 rows, the identity table and the initial fault log, one row a cycle, in 512 cycles. It runs after every reset of the core, after every BIST run and after test mode ends. Counting the first clk_core edge at which por_n is high as edge 0, sts_ready and req_ready are high after edge 516, and a request waiting with req_valid high is accepted at edge 517. After rst_core_n the figures are 514 and 515. A core reset that ends a BIST run and is low across n rising edges of clk_core, with n under 4, delays both by 4 - n cycles, because the initialization's macro writes wait until the fourth edge after the reset acts, clear of the change of A_BIST_EN.
