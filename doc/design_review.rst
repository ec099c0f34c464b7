===========================
pavonite-mcfe design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding is a case
that they worked step by step through the plan, and the plan was then changed
as stated. Rows 1 to 11 are the first review's findings, and rows 12 to 15 the
cases of the second review, all of which held. The last column names testbench
runs, listed in *pavonite-mcfe specification*, section Verification, the
models of *Protocol models*, and flow runs by their names in the run table
(*Runs*). A check that has no run yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Write W1 to line X in slot 5 is picked while read R to X is inserted
       and records slot 5. W2 to X then takes slot 5 and records R, so R and
       W2 wait on each other and two credits are lost. On the same edge a
       stale row-hit bit lets a younger read pass an older one.
     - high
     - Wait bit cleared only by the release strobe of the recorded index. The
       insertion search ignores the entry released in that cycle, and the
       row-hit bit is computed against the row opened in that cycle.
     - scheduler model, ordering
   * - 2
     - The partition was reset by the link reset too. A read outstanding at
       the controller in slot 0 returned its data into the next read of slot
       0 without poison, and a write burst cut after its descriptor left the
       controller waiting.
     - high
     - The partition is reset by its channel reset alone. A link reset
       reaches it as a synchronized flush that finishes write bursts and
       drops the data of issued reads.
     - reset_link
   * - 3
     - A channel reset between the two tx beats of a read's line cleared the
       crossing's link half, so the host got the tag with 32 wrong bytes and
       poison clear.
     - high
     - The packer commits a read only once both of its rows have left the
       read buffer, and a channel reset drops only uncommitted reads.
     - reset_chan
   * - 4
     - A ring reset after the link side sampled a bias write still wrote the
       granule. With a toggle handshake the reset's return to 0 read as a new
       request and wrote zeros into granule 0's word.
     - medium
     - Four-phase level handshake. A taken access completes and its
       acknowledgement is discarded after a ring reset.
     - reset_ring
   * - 5
     - A read took a header slot and four data slots, so three reads filled
       the 15 payload slots at exactly 51.0 GB/s, and every short flit or
       completion slot was capacity lost.
     - medium
     - Four response headers per header slot, and data slots that continue
       into the next flit. Three reads take 13 slots.
     - workload, allread
   * - 6
     - Two writes of one flit to channel 0 (0x000 and 0x100) completed their
       lines one clock apart and needed the write buffer's port in the same
       clock. A random-channel all-write stream reached about 47 GB/s.
     - high
     - Band queue of three lines ahead of the buffers, each handed on as soon
       as its band is free, in order per channel.
     - workload, allwrite
   * - 7
     - The queue depth was set by cell count alone. At 32 entries only about
       16 credits were left for the host loop and reordering, and at 64 the
       pick grew by a gate level in a loop with no spare cycle.
     - medium
     - Depth set nearest the partition's cell estimate between the
       credit-loop bound of 39 and the pick's slack at the slow corner, and
       reported against the estimate. Depth 48 gave 27,411 cells.
     - trial synthesis of 2026-12-23, run 2026-12-23 first placement,
       workload
   * - 8
     - The bias SRAM has no write mask, so a ring write is a read and a write.
       A stream inside one granule looks the SRAM up in every cycle, so a
       single reserved cycle collided.
     - medium
     - The route pipeline stalls for both cycles.
     - bias
   * - 9
     - With a write's line read only at the pick, its last beat left at
       channel clock 10, over the request bound.
     - high
     - Staging register loaded when the partition takes the write, so that
       its beats follow its descriptor at once. A write then takes at most
       14.348 ns.
     - latency
   * - 10
     - At 217 x 282 um the top's cells and macros filled 59% of the area west
       of the partitions, and four partitions with their channels needed 292
       um of height.
     - high
     - Die derived from the partitions, channels, edge strips and the top at
       53%, and derived again from the first synthesis.
     - floorplan check of ``make place-mcfe_top``; the top's floorplan of
       the frozen RTL puts 52.7% beside the partition stack in a die of
       247.968 x 321.840 um (run 2026-12-24 clean, hold margin 15)
   * - 11
     - The top's nets into macro inputs each need about 50 ps of hold, and
       delay cells on them would fill most of the top's hold-buffer cap.
     - medium
     - Each regfile shares leaf clock buffers with the registers that feed
       it, and the partition takes the hold of its ``wb_`` and ``rb_``
       outputs through minimum output delays.
     - hold-buffer report by net class (own check): top 3.31% of its cell
       area, 37.3 um2 of it at macro inputs; partition 3.22% (run 2026-12-24
       clean, hold margin 15)
   * - 12
     - Write headers sent ahead of their data could hang the link input for
       good, with a buffer slot allocated at header arrival and the data
       queued behind further headers.
     - high
     - Header limit of 7 in the flit format, 8 headers held in the receiver,
       and the buffer slot allocated at the descriptor FIFO write.
     - flow
   * - 13
     - A write burst that outlasted a link reset could send new data to the
       old address.
     - high
     - After a link reset no request for a channel is accepted until its
       partition reports that every issued write has sent its data. Those
       writes' completions and slot releases are discarded.
     - reset_link
   * - 14
     - A read could enter the queue before an older write to its line.
     - high
     - Requests enter each descriptor FIFO in header order, reads included. A
       write enters the route pipeline only with its line complete, and later
       requests wait behind it.
     - ordering
   * - 15
     - A channel reset left requests in the receive path neither discarded
       nor kept.
     - medium
     - The boundary is the descriptor FIFO write. Requests past it are
       discarded with their credits returned once, and earlier ones are kept.
     - reset_chan
