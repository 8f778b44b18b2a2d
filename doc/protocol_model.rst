Narooma-SRU protocol model
==========================

The rules by which host requests, scrub write-backs, remap copies and a BIST start meet in one bank are checked by two Murphi models before the RTL is final. The message model treats the request port, the data-macro slot arbiter, the scrubber, the remap engine, the corrector and the BIST controller as agents that exchange messages, and finds the orders in which their messages can cross. The pipeline model follows one bank clock edge by clock edge, with the pipeline registers of the plan, section Pipeline, the translation table and the fault log, and finds the cycles in which a request and a scrub or remap access can collide. Both are checked with the rumur model checker under ``make model``, which runs outside CI.

Message model
-------------

Every agent holds a state and one single-place channel from each other agent. A message that its receiver does not expect in its current state is an error, and so is a message sent into a full channel. The model contains the following agents:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - agent
     - behaviour
   * - request port
     - accepts a write or a read of a line while no closer holds the port, reads the table entry at E1 and reaches the data macros later, in order. It closes on a close message from the remap engine or the BIST controller and reports drained to each closer when its condition holds.
   * - slot arbiter
     - carries out scrub reads, write-backs, copy reads, copy writes and read-backs in free slots. It arms the write-back of a row at a scrub read that finds errors, and any later write to that row disarms it.
   * - corrector
     - returns the pattern of a host line at once. A scrub or copy line gets its pattern, or is dropped when a host read of the other bank takes the corrector in the same cycle.
   * - scrubber
     - visits rows, reads and corrects them, hands the write-back to the arbiter and starts a remap when the row's count is at the threshold. It forwards a BIST abandon to a remap it is waiting for.
   * - remap engine
     - checks the table entry, closes the port, waits for drained, copies the row (reading again after a drop), writes the spare and reads it back, copies the row into the same spare once more when that read-back finds errors, retires the spare only when the second read-back finds errors too, rewrites the table entry, updates both log entries and reopens the port.
   * - BIST controller
     - closes the port, abandons scrub work, waits until every accepted request is in a response place and the scrubber has given up its work, then runs BIST and the initialization and reopens the port.

The model has 2 logical lines, 3 physical rows (2 data rows and 1 spare), 3 data values, 1 host request in flight and 1 corrector that the other bank also uses. Data values are a Murphi scalarset, so that states that differ only by a renaming of values are checked once.

Three abstractions keep the model small without removing behaviour. A read may find correctable errors at any access, which stands for an upset at any time and keeps error flags out of the state. The scrubber may visit any row in any order, and for a row owned by a line it may find the count at the threshold, which covers every scrub interval, walk position and threshold setting. Only the remap engine and the initialization write the table, so a table-entry write-back that spans no remap table write rewrites the value already there. The model therefore starts a table-entry scrub only while a remap is before its table write.

Pipeline model
--------------

One rule is one clk_core edge. Its parameters are the request offered at the port, rsp_ready, the outcome of the data-macro read in that cycle, the scrub row read and the remap start. Every register of the plan, section Pipeline, is a state variable.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - action in the model
   * - E0
     - the request is accepted when req_ready is high before the edge. req_ready is high when no closer holds the port and the requests in flight plus the held responses are fewer than the response places.
   * - E1
     - the table entry of the line is read. The remap engine writes the table only in a cycle without an E1 read.
   * - E2
     - the row is held in the E2 register
   * - E3
     - the host request owns the data macros. A write stores its line and disarms a pending write-back of the row, and a read takes the row's contents. In a cycle without a host E3, a pending write-back or remap access takes the slot, and the scrubber may read a row.
   * - E4
     - the line is captured
   * - E5
     - a clean host line goes on, a host line with errors enters the corrector, and a scrub or copy line enters the corrector or is dropped
   * - E6
     - the clean response enters the response places. A corrected response enters them when it leaves the corrector, three stages later.

The copy read waits until the E0 and E1 registers hold no request of the bank. A request in the E2 register owns the slot in that cycle, so the copy read cannot take it. The table entry is rewritten in the first cycle without an E1 read, the two log entries in the next two cycles, and the port reopens with the second. Write-backs and remap accesses take the first free slot, and when both wait, either may go first. A BIST start closes the port, abandons the scrubber with its write-back, abandons a remap that has not reached its table write and flushes their lines from the pipeline and the corrector. BIST and the initialization then run in one edge, once the remap engine is idle and every accepted request is in a response place.

The model has 2 lines, 3 rows, 2 data values, 2 response places and 3 corrector stages. Three corrector stages are enough for a clean response accepted one cycle after a corrected read to overtake it, and for one accepted two cycles after to enter the response places in the same cycle. Two values suffice because the model never branches on data. In any trace that shows a stale value, the last write can be given value 1 and every earlier value 0, and the trace still shows it.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - property
     - model
     - statement
   * - table names the owned row
     - both
     - the log entry of the row that the table gives for line L names L, except between the table rewrite and the last log update of a remap of L
   * - one owned row per line
     - both
     - no two rows name the same line in their log entries
   * - unused spares unowned
     - both
     - every spare after the next one to be used has owner none
   * - live row holds the last write
     - both
     - when no write to line L is between acceptance and E3, the row that the table gives for L holds the last write to L accepted
   * - pending write-back holds the row data
     - both
     - an armed write-back holds the current contents of its row, so it can only remove errors
   * - pending table write-back is current
     - message
     - a pending table-entry write-back holds the current entry
   * - read returns the last write before it
     - pipeline
     - at E3, a read finds the last write to its line accepted before it
   * - clean responses complete in acceptance order
     - pipeline
     - a write acknowledgment or clean read enters the response places only after every request accepted before it, except reads with errors
   * - a response place is free at acceptance
     - pipeline
     - no accepted request finds its response place taken, whatever rsp_ready does
   * - unexpected message, channel overflow
     - message
     - every agent receives only messages that its state expects, into an empty channel
   * - port reopens and block settles
     - message
     - from every state, the port can reopen with every agent idle and every channel empty
   * - port reopens
     - pipeline
     - from every state, the remap engine and the BIST controller can release the port
   * - deadlock
     - message
     - every state has a successor

The pipeline and the corrector move on every edge, so in the pipeline model only a closure can hang, and every state has a successor. Covers mark the cases that the properties depend on, such as a host write that meets a pending write-back, a copy read held back by a request before its E3, a table rewrite that meets a pending table-entry write-back, a clean response that overtakes a corrected read, two responses that enter the response places in one edge, a BIST run with a response held and an abandon that crosses the remap engine's last reply. A cover that is never reached fails the run, so that no property holds only because its case never arises.

Results
-------

Each run used two threads. rumur 2025.02.02, from the Debian package, generated the checkers, and they were compiled with ``cc -O2 -mcx16``. The figures are from the last run of ``make model``, on a machine that ran other jobs beside it.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 2,845,569
     - 12,996,758
     - 111 s
     - no error, every cover reached
   * - pipeline
     - 999,936
     - 3,877,633
     - 66 s
     - no error, every cover reached

In trial runs of an earlier version with two host requests in flight, the message model passed 13 million states in five minutes without finishing. Without BIST it explored 8 million states, but its liveness proof did not end within the five minutes. The message model therefore keeps one request in flight, and requests that overlap each other are checked in the pipeline model. The whole of ``make model``, with the planted-fault runs below, took 11 minutes.

Planted faults
--------------

Each property was seen to fail on a fault planted in a copy of the model (the constant ``FAULT``), and ``make model`` repeats these runs. The traces are given in short form, with edges counted from the first one shown. Each becomes a case of the bench run named.

.. list-table::
   :header-rows: 1
   :widths: 6 20 18 38 18

   * - model
     - fault
     - caught by
     - trace
     - bench run
   * - message
     - remap reports drained at once
     - live row holds the last write
     - A write of line 0 reads table entry 0 (row 0). The remap of row 0 closes the port and is told drained at once, and reads row 0. The write then stores row 0, and the copy, read-back and table rewrite point line 0 at the spare, which holds the old line.
     - test=remap
   * - message
     - host writes leave the write-back armed
     - pending write-back holds the row data
     - A scrub read of row 0 finds errors and arms the write-back with the old line. A write of line 0 then stores row 0.
     - test=scrub
   * - message
     - copy writes leave the write-back armed
     - pending write-back holds the row data
     - A scrub read of spare row 2 finds errors, and its write-back is pending. The remap of row 0 then copies line 0 into row 2.
     - test=scrub
   * - message
     - a scrub line that loses the corrector is neither answered nor dropped
     - deadlock, and with deadlock detection off, port reopens and block settles
     - A scrub read of row 0 finds errors, and a host read of the other bank takes the corrector. A BIST start closes the port and waits for the scrubber, which waits for the corrector.
     - test=collisions
   * - message
     - the remap's table rewrite leaves a table-entry write-back pending
     - pending table write-back is current
     - The remap of row 0 reaches its read-back. The table scrub reads entry 0 (row 0) with a correctable error. The remap rewrites entry 0 to row 2, and the pending write-back would point line 0 back at the retired row 0.
     - test=remap
   * - message and pipeline
     - the old row keeps its owner
     - one owned row per line
     - After the remap of line 0, rows 0 and 2 both name line 0.
     - test=remap
   * - message and pipeline
     - the spare's owner is not written
     - table names the owned row
     - After the remap of line 0, table entry 0 gives row 2, whose log entry names no line.
     - test=remap
   * - message and pipeline
     - a retired spare stays the next spare
     - unused spares unowned
     - The read-back of spare row 2 finds errors after the first copy and again after the second. Row 2 is retired but is still the next spare.
     - test=remap
   * - message
     - the idle remap engine does not expect an abandon
     - unexpected message (remap engine when idle)
     - The remap engine copies row 0 to spare row 2, rewrites the table and log entries, reopens the port and replies to the scrubber. A BIST start reaches the scrubber before that reply, and the abandon that the scrubber forwards reaches an idle engine.
     - test=bist
   * - message
     - a BIST start is taken before the port has seen the last reopen
     - channel overflow
     - A BIST run ends and sends its reopen. A second BIST start is taken before the port has received it, and its close message finds the channel full.
     - test=bist
   * - pipeline
     - no drain condition
     - live row holds the last write
     - Edge 0 accepts a write of line 0, and the remap of row 0 starts. Edge 1 copy-reads row 0 with the write at E1. Edge 3 stores the write in row 0. Edges 4 to 8 copy the old line to row 2 and point line 0 at it.
     - test=remap
   * - pipeline
     - the drain looks at the E0 register only
     - live row holds the last write
     - Edge 0 accepts a write of line 0, and edge 1 starts the remap of row 0. Edge 2 copy-reads row 0 with the write in the E1 register. Edge 3 stores the write in row 0, and the copy of the old line follows.
     - test=remap
   * - pipeline
     - host writes leave the write-back armed
     - pending write-back holds the row data
     - Edge 0 accepts a write of line 0. Edge 2 scrub-reads row 0 with a correctable error. Edge 3 stores the write in row 0 while the scrub line is at E4.
     - test=scrub
   * - pipeline
     - admission counts only requests in flight
     - a response place is free at acceptance
     - With rsp_ready low, a read accepted at edge 0 holds its place from edge 6. Reads accepted at edges 6 and 7 then find no place for the second.
     - test=backpressure
   * - pipeline
     - a read takes the data macros' output one edge early
     - read returns the last write before it
     - Edge 0 accepts a write of line 0 and edge 1 a read of line 0. At edge 3 the write stores row 0 while the read takes the old contents.
     - test=ordering
   * - pipeline
     - write acknowledgments pass through the corrector
     - clean responses complete in acceptance order
     - Edge 0 accepts a write and edge 1 a clean read. The read's response enters at edge 7, before the acknowledgment leaves the corrector at edge 8.
     - test=ordering
   * - pipeline
     - BIST flushes a copy line but leaves the remap engine's state
     - port reopens
     - A BIST start finds the copy line of a remap in the pipeline. The line is flushed, the engine waits for it forever, and BIST waits for the engine with the port closed.
     - test=bist

Decisions
---------

The following rules had to be decided to write the models. The RTL and the bench must follow them.

1. Any write to a table entry (a remap's rewrite, a window write or the initialization) cancels a pending scrub write-back of that entry, as any write to a row cancels a row write-back. A scrubber that finishes its table-entry write-back before it starts a remap meets the rule.
2. The cancellation of a row write-back covers every cycle from the scrub read on, including the cycles in which the line is in the corrector. A write accepted two cycles before the scrub read reaches E3 one cycle after it.
3. The copy read waits until the E0 and E1 registers hold no request of the bank. Writes accepted one and two cycles before the copy read are the ones that it would otherwise lose.
4. A copy line that finds the corrector taken is dropped and read again with the port still closed. The drain condition still holds, because no request has been accepted since.
5. A scrub line that finds the corrector taken is dropped at once, frees the scrub line buffer and disarms its write-back, and its row is read again at a later visit.
6. The port is closed while any closer holds it (a remap, a BIST run, the initialization or the scrub closure), and it opens only when every closer has released it. A remap's release can arrive after a BIST run has started.
7. A BIST start abandons the scrubber's read, its line in the corrector and its write-back, and a remap before its table write with its copy or read-back line. Results of accesses already started are discarded when they return. A remap at or after its table write completes its log updates first.
8. An abandon that arrives at an idle remap engine is ignored, because it crossed the engine's last reply.
9. A new remap starts only after the port has taken the release of the previous one, and a BIST start is ignored until the port has taken the reopen of the previous run.
10. A remap may start while the scrubber's previous write-back is pending, and the copy write to the spare then cancels it. With write-backs in the first free slot, as in the pipeline model, the write-back always lands before the copy write.

While the table and the log agree, no remap is refused. A refusal needs an upset of a log owner or a write through the table and log window, and neither model contains these.

Scope
-----

The models leave out the following, which are left to the bench: uncorrectable lines and table entries, the SEC-DED and log parity codes, fault-log parity repair, counts, thresholds and column faults (a row over the threshold is a free choice), the second bank apart from its claim on the corrector, address errors, the scrub closure after 1,024 cycles without a free slot, AXI4-Lite window writes, a core reset, and the length of BIST and the initialization (one edge in the pipeline model). The message model keeps one host request in flight. The pipeline model has no table-entry scrub, which the message model checks, and a corrector of 3 stages instead of up to 14. In the pipeline model, write-backs and remap accesses wait only for host accesses. A trial version in which they could wait any number of free cycles explored 2.65 million states in 415 s, past the limit. Longer waits are covered by the message model, in which every agent may wait.

Running
-------

``make model`` installs rumur from the Debian package if it is missing, generates each checker, compiles it with ``cc -O2 -mcx16``, runs it with two threads and a limit of five minutes, and then repeats the planted-fault runs. A run fails on any error, deadlock, liveness failure, unreached cover, time-out or missing tool. A planted-fault run passes only when the property named in the table above reports it. Logs and short traces are kept in ``build/murphi``.
