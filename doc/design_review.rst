===========================
pavonite-mcfe design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding is a case
that they worked step by step through the plan, and the plan was then changed
as stated. Rows 1 to 11 are the first review's findings, and rows 12 to 15 the
cases of the second review, all of which held. Rows 16 to 20 are the review of
the release 1.1 change (*pavonite-mcfe specification*, section Release 1.1),
which was reviewed in the same way, with the released repository given too.
Rows 21 to 25 are the review of release 1.2 (the hash in the sources, the
clock-port skew allowance in shift and the spare cells).
The last column names testbench runs, listed in *pavonite-mcfe
specification*, section Verification, the models of *Protocol models*, and
flow runs by their names in the run table (*Runs*). A check that has no run
yet is marked so.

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
   * - 16
     - The testbench folds the channel in two places, the channel of a line
       and the line rebuilt from a port's channel, row, bank and column for
       the east-port matcher, the pick-rule check and the controller model.
       With only the first changed, a line with A[35:32] = 0001 leaves on
       port c ^ 1 and the matcher finds no request for it, in every run.
     - high
     - The testbench patch changes both functions, and the bank with them.
       The ECO's record names every place that computes a channel or a bank
       from an address.
     - every testbench run on the patched copy: all eleven pass in the ECO's
       sign-off, on the RTL and on both netlists (*Release 1.1, 2026-12-25*)
   * - 17
     - The flow's timing ECO stage legalizes the whole block after a repair
       (release 1.0's ECO touched 1,297 nets for 560 cells), which moves
       placed cells and clock-tree cells, so the frozen placement and clock
       tree fail. The released database is filled, so a new cell finds no
       free site.
     - high
     - The ECO holds every existing cell in place, removes fill only where a
       new cell goes, repairs with buffers and sizing only and fills again.
       The frozen placement item leaves fill out, so fill needs no exception.
     - placement and clock_tree items of the ECO's frozen check: 0 changes,
       10 cells added, none moved (*Release 1.1, 2026-12-25*)
   * - 18
     - Addresses that differ only in A[35:32] also share bank and column and
       differ in row. With the channel fixed alone, each channel takes four
       of them in one bank, and a DDR5 controller closes and opens a row for
       each. The testbench's controller model does not charge for a row
       change, so a throughput goal would not show it.
     - medium
     - A[35:32] is folded into the bank as well. The row carries A[35:20], so
       the map stays one to one and the partition is unchanged.
     - the new phase of allread and allwrite, which checks the bank of every
       request and gives its throughput as a port rate: 59.46 GB/s on the
       patched copy, and a failure with 27.24 GB/s on release 1.0's RTL
       (*Release 1.1 hash ECO, 2026-12-25*)
   * - 19
     - Synthesis of the patched copy into the top's build folder rewrites its
       netlist and stamp, so make rebuilds release 1.0's layout from the
       patched netlist, and an ECO database written there overwrites its own
       start. ``make signoff`` would still sign off release 1.0's top and run
       the project's checks on it.
     - high
     - The ECO is a level of its own, ``mcfe_top_eco``, with its own folder,
       copy, synthesis, databases, design description, sign-off
       configuration and rows in the run table. ``make signoff`` signs off
       the partition and the ECO's top.
     - a clean ``make signoff`` that builds release 1.0's top from the
       unpatched RTL, with that netlist's equivalence in the record
       (*Release 1.1, 2026-12-25*)
   * - 20
     - A twelfth testbench run for the new case does not fit. The sign-off
       allows twelve runs and about 40 s for all of them together, the
       eleven runs take 40.6 s, and gate-level simulation and mutants repeat
       every run.
     - low
     - The case is a phase of allread and allwrite, with its own figure
       line.
     - the testbench's total time in the ECO's record: 37.8 s for the eleven
       runs with the patch, 37.6 s without (*Release 1.1 hash ECO,
       2026-12-25*)
   * - 21
     - A spare flop with a tied clock would be an unclocked register to the
       timing checks and an unchained scan flop to the chain checks.
     - medium
     - A spare group holds no flop. A fix that needs a register is a
       base-layer ECO.
     - the placed check of CI's placement step (chains and spread) and the
       constraint check of the early sign-off on the first layouts with
       spares (*Spare-cell checks and the shift hold report, 2026-12-25*)
   * - 22
     - The library has no 2-input mux, and the flow's unused cells include
       the smallest NAND, NOR, XOR, AOI, OAI and inverter sizes, so a group
       named from the usual list cannot be built.
     - low
     - The group takes the x1 and larger sizes and an AO22 with an inverter
       as the mux. The spread sets the count: 15 groups of 13 cells in the
       partition (0.35% of its area) and 57 in the top (0.44%).
     - the spares stage's count and share in each level's placement log,
       and the spread rule of the placed check, which fails on release
       1.1's layouts (*Spare-cell checks and the shift hold report, 2026-12-25*)
   * - 23
     - The partition's locked cell figure is twice its own estimate, so the
       size check allows up to 81,000 cells against the planned 27,000.
     - low
     - No change, because synthesis settings alone move a count by half.
     - the README's table of planned and allowed cells for each level
   * - 24
     - A proof kept in the records does not change the sign-off's mutant
       count, and the new draw may add a survivor.
     - medium
     - Every survivor that is not equivalent gets a test that catches it in
       the sign-off's own run.
     - the top's mutant figure in a ``make signoff`` run alone on the
       machine, with each survivor's reason: 27 of 30 in the run of 701835e,
       mutants 8 and 10 proved equivalent there, survivors 1, 12 and 23
       still without a test (*Sign-off with the read-slot fix, 2026-12-26*)
   * - 25
     - Spare buffers that a later ECO uses for hold keep their names and
       would escape the hold-buffer count.
     - medium
     - The hold-buffer check counts a spare buffer or inverter whose input
       is no longer tied as a hold buffer, and leaves unused spares out of
       the area of its cap.
     - the check on a copy of the partition with one spare buffer put in
       front of a register (*Spare-cell checks and the shift hold report, 2026-12-25*)
