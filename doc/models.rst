===============
Protocol models
===============

Two Murphi models check the ordering, credit and reset rules of the front
end. ``model/messages.m`` follows the messages between
the host, the front end and two channels. ``model/scheduler.m`` follows one
partition's scheduler queue cycle by cycle with all its tables. Both are
checked by rumur at the smallest size at which requests collide. The rules
they check are those of *pavonite-mcfe specification*, sections Header limit,
Ordering, Scheduler, Link reset and Channel reset.

``make model`` runs ``model/run.sh``, which generates each verifier with
rumur, compiles it with ``-O2 -mcx16``, runs it with a limit of 300 s and
prints its state count and time. It fails on a missing rumur, a failed
generation or compilation, a time-out, a log without a state count and any
property failure, including a cover that was not hit. ``model/run.sh
variants`` runs the broken variants described below. Neither is run in CI.
Verifiers and logs are written to ``build/model``.

Message model
=============

Each of the two channels serves one line, so a collision on a line is a
collision inside one channel, and requests to different lines meet only at
the link and in the credits. The host holds the request credits and
three tags, so that it can run out of credits with a tag free. Every request
is a read or a write of one line. A write stores the complement of the value
that the host expects of its line, so that each write changes the line.

.. list-table:: Agents and messages
   :header-rows: 1
   :widths: 22 78

   * - Agent
     - Messages and state
   * - Host
     - Sends request headers and write data in link order, takes credits,
       write completions and read data. Keeps each tag's request, the value
       that a read must return, and the header order of its requests.
   * - Receiver and route
     - Holds headers in header order until each write's data has arrived,
       then writes the oldest request into its channel's descriptor FIFO. A
       write takes its write-buffer slot at that write.
   * - Partition
     - Descriptor FIFO and queue in arrival order, pick with the same-line
       rule, read-slot allocation at the pick, write bursts from the write
       buffer, completion words (credit release, write done, read ready).
   * - Controller
     - Executes descriptors in order, takes write data after its descriptor
       and returns read data into the read-buffer slot named by the
       descriptor.
   * - Link side
     - Takes completion words in order, returns credits, sends write
       completions and read data, and frees read and write slots. Counts the
       credits that each channel holds.

A message that its receiver does not expect stops the run with an error. The
receiver checks that write data has a write header waiting, that read data
finds its slot waiting for the controller, that a read-ready word finds data
in its slot, that a credit release finds a credit outstanding, and that every
response matches an outstanding request of its kind.

Each run starts with all credits at the host and either no reset or one
reset (constant ``RESETS``), a link reset or a channel reset of either
channel, at any point. Both resets act in one step. A link reset clears the host, the link and the link
side, and flushes both partitions. A channel reset clears its partition, its
controller and both halves of its crossing, returns the channel's outstanding
credits and drops the host's requests that had reached the descriptor FIFO.
The reset budget is fixed at the start of a run, so a deadlock reached before
a reset is also reached in a run with one reset fewer, and a reset never hides
it.

.. list-table:: Size
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Specification
   * - Request credits
     - 2
     - 48
   * - Host tags
     - 3
     - 65,536
   * - Lines and channels
     - 2
     - 4 channels
   * - Headers held by the receiver, and the header limit
     - 1 and 0
     - 8 and 7
   * - Link messages in flight
     - 2
     -
   * - Descriptor FIFO and queue, per channel
     - 2
     - 8 and ``QUEUE_DEPTH``
   * - Write-buffer and read-buffer slots, per channel
     - 1 and 1
     - 32 and 32
   * - Descriptors held by the controller, per channel
     - 2
     -
   * - Completion FIFO, per channel
     - 4
     - 8
   * - Resets in a run
     - 0 or 1
     -

The header limit is scaled with the receiver's hold so that it binds at two
credits. With one header held and a limit of 0, the host sends no header while
write data is owed.

.. list-table:: Checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds when
   * - Credits never above the limit
     - The host never holds more than 2 credits.
   * - Credits never lost or made
     - The credits at the host, in headers on the link or in the receiver,
       and outstanding in the channels add up to 2 in every state.
   * - Write-buffer slot has one owner
     - At most one request refers to a slot, and a slot that a request refers
       to is marked busy by the link side (or its partition is flushing).
   * - Header order into each FIFO
     - No request enters a channel's descriptor FIFO while an older request to
       that channel is still before it, reads included.
   * - Same-line order
     - No descriptor is issued while an older request to its line is not yet
       issued, unless both are reads.
   * - Data
     - Every read returns the value of the last write to its line before it
       in header order. After a reset that may have dropped a write, the
       line's value is open until the host writes it again.
   * - Deadlock
     - The verifier's own check finds no state without a way out, and the
       liveness property holds: from every state a state is reachable in
       which every request is answered and every credit is at the host.
   * - Unexpected messages
     - None of the receiver checks listed above fires.

Nine covers confirm that the run reached the cases that the checks are about:
the header limit holding a header back, the host out of credits with a tag
free, a write waiting for a write-buffer slot, a read waiting behind a write
to its line, a read waiting for a read slot, a read that expects a written
value, a reset with credit releases in flight, a write burst finishing during
a flush, and a dropped read still at the controller after its flush ended.

The model leaves out poison, metadata, bias states and the bias table clear
after a link reset. A line's four data slots travel as one message, and flit
packing, beats and slot types are not modeled. Credits reach the host as soon
as the link side takes their release. The band queue, the route pipeline's
timing and the clock crossings are left out, and so are the cycle-level
sweeps of a reset over a transfer. Each reset acts in one step, so the window
in which new requests to a resetting channel wait is not modeled. Two resets
in one run are left out of ``make model`` to keep it within the time limit
(see Results), and resets that overlap are not modeled. The controller
executes in order, which is all that one line per channel needs, and returns
each read's data in one step. The ring is not modeled.

Scheduler model
===============

The model holds one partition's queue of 3 entries and its tables:

.. list-table:: Tables
   :header-rows: 1
   :widths: 25 75

   * - Table
     - Contents
   * - Entries
     - Valid, write, line, bank and row of each entry
   * - Age
     - For each pair of entries, whether the first is older
   * - Wait
     - A wait bit and the index of the youngest older conflicting entry,
       cleared only by the release strobe of that index
   * - Row hit
     - One bit per entry, true when its row is open in its bank
   * - Bank table
     - Open row of each bank, closed after reset
   * - Starvation counter
     - Consecutive picks that passed over the oldest ready entry
   * - East port
     - Occupancy of the output register and its skid stage

Two lines are mapped at the start of each run to any of 2 banks and 2 rows,
so the runs cover two lines in one bank and one row, in one bank and two rows,
and in two banks. Each rule is one channel clock. Its inputs are the new
descriptor, if any, the entry that it is written to (any entry that was free
at the start of the cycle) and ``mc_req_ready``.

In every cycle the model does the following, in this order:

#. If the output register and the skid stage hold fewer than two descriptors,
   it picks the oldest ready row hit, else the oldest ready entry. When the
   starvation counter is at its limit it picks the oldest ready entry.
#. The output register transfers when ``mc_req_ready`` is high.
#. The new entry's dependency search looks for its youngest older conflicting
   entry, ignoring the entry picked in this cycle. Its row-hit bit is taken
   against the row that this cycle's pick opens in its bank, else against
   the bank table.
#. On the edge, the picked entry is released, its strobe clears the wait bits
   that name it, the bank table takes its row and the row-hit bits of the
   other entries in its bank are updated.
#. The new entry is written, younger than every valid entry.

The specification's starvation limit is 16 after reset. The model uses 2,
which is reached within 3 entries.

.. list-table:: Checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds when
   * - Same-line order
     - No entry is picked while an older entry to its line is valid, unless
       both are reads.
   * - No lost wait
     - Every entry with an older conflicting valid entry has its wait bit set.
   * - Bypasses bounded
     - No ready entry is passed by more than 6 picks of younger entries (the
       entries times the starvation limit).
   * - Deadlock
     - The verifier's own check finds no state without a way out, and the
       liveness property holds: from every state the queue can empty.

Three covers confirm that the run reached the starvation limit, a full east
port with entries waiting, and a write waiting on a read.

The model leaves out the read-slot condition of a read's readiness, which
holds back every read of the channel alike, and the write staging register,
the credits and the completions. Descriptor contents other than the line,
bank and row are not modeled.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - Result
     - States
     - Time
   * - messages
     - pass
     - 2,028,715
     - 121 s
   * - scheduler
     - pass
     - 2,392
     - 1 s

The table is the last ``make model``, run on 2 threads with rumur 2025.02.02
(Debian's package) on two cores that it shared with nothing else, while other
cores of the machine built the testbench. An earlier run of the same models
took 82 s for the message model. In the same session ``model/run.sh variants``
ran the 20 broken variants below, and each failed with the check named for
it, in 4 min 49 s together. The message model spends
about half of its time proving the liveness property after the search. A
single run of the message model with two resets in a run (``RESETS`` set to
2, so a link and a channel reset or two channel resets in either order) found
no error in 6,109,399 states but took 296 s, which is too close to the limit
for ``make model``.

Rules for the specification
===========================

The models had to decide the following points. Each is a rule that the
specification must state.

#. A write completion means that the write has left the front end on the east
   port, not that it has reached memory. A channel reset can still lose a
   write whose completion the host has, so after a channel reset the
   channel's lines hold either their old or their new data.
#. After a link reset, writes that the partition had issued still reach
   memory before any later request to their line. Only lines with writes not
   yet issued hold either value.
#. A channel reset returns the credits of its requests once, from the
   link half's count, which covers every request from its descriptor FIFO
   write until the link side takes its credit release. Credit releases still
   in the completion FIFO are counted there and not returned again.
#. A channel reset discards the read-ready words and write completions that
   the link side has not taken, together with their requests.
#. Requests enter each descriptor FIFO in header order, reads included.
#. The controller keeps same-line requests in the order received. The front
   end depends on it for the data of a read after a write.
#. A link flush frees every read slot that holds data not yet sent, and keeps
   every slot that waits for the controller until its data returns.
#. In the design, read data never returns for a slot that is not waiting for
   it, through either reset, so ``DROPPED_READS`` counts only controller
   faults. Data of a read marked by a link flush is dropped without counting.
#. The pick sees the east port only through the registered occupancy of the
   output register and its skid stage, and picks while fewer than two
   descriptors are held.
#. A new entry may take any entry that was free at the start of the cycle.
   An entry released on an edge can be written from the next cycle on.
#. After reset every bank is closed, and every entry is a row miss until a
   pick opens its bank. A bank stays open on the row of its last pick.
#. The starvation counter counts consecutive picks of an entry other than the
   oldest ready one, holds in cycles without a pick, clears when the oldest
   ready entry is picked, and forces that entry when it equals the limit.
#. All entries of one line have the same row-hit bit after every edge, so the
   reads of a line leave in age order. The wait on the youngest older
   conflicting entry is correct only because of this, since a write waiting
   on the younger of two reads is released by that read alone.
#. A ready entry is passed by at most ``QUEUE_DEPTH`` times the starvation
   limit picks of younger entries, one window for each older entry and one
   for itself.

Broken variants
===============

Each model has a constant ``FAULT``, 0 for the design, that selects a broken
variant. ``model/run.sh variants`` sets it in a copy of the model, drops the
covers, which would miss at reduced sizes, and passes only if each variant
fails with the check named below. Two variants are also run with the
verifier's own deadlock check off, so that the liveness property is the check
that fails. Every check of both models failed in at least one variant, and
every variant failed within one second.

.. list-table:: Message model
   :header-rows: 1
   :widths: 5 25 20 30 20

   * - Variant
     - Fault
     - Check that fails
     - Counterexample
     - Testbench case
   * - 1
     - Channel reset returns the credit releases in its completion FIFO on
       top of its count
     - Credits never above the limit
     - A read is picked, its release waits in the completion FIFO, and the
       channel is reset.
     - reset_chan: channel reset with credit releases in flight, then the
       host's credits counted
   * - 2
     - Channel reset drops those releases
     - Credits never lost or made
     - As for variant 1.
     - reset_chan, as for variant 1
   * - 3
     - Write-buffer slot taken when the line arrives
     - Write-buffer slot has one owner
     - A write's line arrives and takes a slot, and the channel is reset
       before the FIFO write, which frees the slot under the write.
     - reset_chan: reset while a complete write waits before its FIFO write
   * - 4
     - Link flush also frees read slots that wait for the controller
     - Unexpected message
     - A read is issued, the link is reset, and its data returns into the
       freed slot, where a new read could have taken it (row 2 of
       *pavonite-mcfe design review*).
     - reset_link: link reset with reads at the controller, then reads that
       reuse their slots
   * - 5
     - The scheduler lets a read pass an older write
     - Same-line order
     - A write and a read to one line, and the read is picked first.
     - ordering: read behind a write to its line
   * - 6
     - The host ignores the header limit
     - Deadlock
     - A write header, then a read header, then the write's data. The
       receiver is full with the write, and the read header blocks the data.
     - flow: headers at the limit ahead of write data, with no lasting stall
   * - 6, 2 tags, no reset
     - As above, deadlock check off
     - Liveness
     - As above.
     - flow, as above
   * - 7
     - The controller lets a read pass a write to its line
     - Data
     - A write and a read to one line, and the read returns the old value.
     - ordering: the testbench's controller model keeps same-line order
   * - 8
     - Link flush keeps read slots whose data was not sent
     - Deadlock
     - A read's data is in the buffer at a link reset, and two new reads to
       that channel find no slot.
     - reset_link: reset with read data waiting in the read buffer, then
       reads to that channel
   * - 9
     - Route takes any complete request (receiver holding 2)
     - Header order into each FIFO
     - Two reads to one channel, and the younger enters the FIFO first.
     - flow: reads behind a write whose data is late
   * - 10
     - Channel reset keeps the reads that the link side has not sent
     - Unexpected message
     - A read's data is ready, the channel is reset, and the data is sent for
       a request that the reset discarded.
     - reset_chan: reset in each cycle of a read's path to the west port
   * - 11
     - The link repeats a write data slot
     - Unexpected message
     - The second copy finds no write header waiting.
     - every run: the scoreboard accepts only expected responses
   * - 12
     - The completion FIFO repeats a write completion
     - Write-buffer slot has one owner
     - Two completions name the same slot.
     - every run, as for variant 11
   * - 13
     - The completion FIFO repeats a read-ready word
     - Unexpected message
     - The second word finds no data in its slot.
     - every run, as for variant 11
   * - 14
     - The completion FIFO repeats a credit release
     - Unexpected message
     - The second release finds no credit outstanding.
     - every run: the host's credits are counted after each run

.. list-table:: Scheduler model
   :header-rows: 1
   :widths: 5 25 20 30 20

   * - Variant
     - Fault
     - Check that fails
     - Counterexample
     - Testbench case
   * - 1
     - The dependency search also sees the entry released in the same cycle
       (first bypass removed)
     - Deadlock
     - Read R1 is picked while write W to its line is inserted and records
       R1's entry. Reads R2 and R3 to the line follow, R3 takes R1's old
       entry, and W waits on R3 while R2 and R3 wait on W. This is row 1 of
       *pavonite-mcfe design review*.
     - ordering: R, W, R and W, R, W to one line back to back, with a
       one-cycle ``mc_req_ready`` stall in every position
   * - 2
     - The new row-hit bit is taken from the bank table (second bypass
       removed)
     - No lost wait
     - Read Ra to line Y is inserted while the pick of another read to Y
       opens Y's bank, so Ra is marked a miss. Rb to Y is a hit, and W to Y
       waits on Rb. With the east port full for two cycles, Rb is then picked
       ahead of Ra and W stops waiting while Ra is queued. This is the
       second case of the same row.
     - ordering: reads to one bank whose row opens on the insertion edge,
       then a write to their line, with ``mc_req_ready`` low
   * - 3
     - The row-hit path picks by slot index without the ready mask
     - Same-line order
     - Reads and a write to one line, and the write is picked while an older
       read is still queued.
     - ordering: reads and a write to one line in one row
   * - 4
     - The pick takes row hits only, deadlock check off
     - Liveness
     - Two writes and a read to closed banks, and none is ever picked.
     - workload: every run issues row misses
   * - 5
     - The starvation counter never forces a pick
     - Bypasses bounded
     - A row miss waits while a stream of row hits to another bank passes
       it.
     - workload: a row miss under a stream of row hits leaves within the
       ``SCHED_CTRL`` limit
