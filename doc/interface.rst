=================================
pavonite-mcfe ports and registers
=================================

``mcfe_top`` has the link port on its west edge, one controller port for each
of the four channels on its east edge, the register ring and the scan ports.
Each ``mcfe_chan`` partition has its controller port on its east edge and the
port to its crossing unit in the top on its west edge. The flit formats, the
address map, the bias states, the pick rule of the scheduler and the minimum
reset length are given in *pavonite-mcfe specification*, and field positions
are in the package ``mcfe_pkg``.

Handshakes
==========

Every port named ``_valid`` with a matching ``_ready`` transfers on a rising
edge of its clock at which both are high. A sender that has raised valid keeps
it high, with its payload unchanged, until the transfer, unless its domain
enters reset. A receiver may change ready in any cycle. The front end's ready
outputs come from flops and never wait for valid. The controller may make its
ready depend on valid.

The register ring and the partition's ``rb_free`` port have no ready, and
``cr_ready`` is a room flag rather than a handshake. Their receivers take every
word whose valid is high.

Top ports
=========

All ports of ``mcfe_top`` are listed below. *N* runs from 0 to 3, and the
clock column names the clock of each synchronous port.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_link``
     - in
     - 1
     -
     - Link clock, 1.0625 GHz
   * - ``clk_chN``
     - in
     - 1
     -
     - Channel N clock, 850 MHz, from the controller's PHY
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 100 MHz
   * - ``rst_link_n``
     - in
     - 1
     - async
     - Link reset, active low
   * - ``rst_chN_n``
     - in
     - 1
     - async
     - Channel N reset, active low, shared with controller N
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``lnk_rx_valid``
     - in
     - 1
     - link
     - Request flit beat valid
   * - ``lnk_rx_ready``
     - out
     - 1
     - link
     - Request flit beat ready
   * - ``lnk_rx_sof``
     - in
     - 1
     - link
     - High on the first beat of a flit
   * - ``lnk_rx_data``
     - in
     - 512
     - link
     - Beat of a request flit
   * - ``lnk_tx_valid``
     - out
     - 1
     - link
     - Response flit beat valid
   * - ``lnk_tx_ready``
     - in
     - 1
     - link
     - Response flit beat ready
   * - ``lnk_tx_sof``
     - out
     - 1
     - link
     - High on the first beat of a flit
   * - ``lnk_tx_data``
     - out
     - 512
     - link
     - Beat of a response flit
   * - ``chN_req_valid``
     - out
     - 1
     - chN
     - Descriptor valid
   * - ``chN_req_ready``
     - in
     - 1
     - chN
     - Descriptor ready
   * - ``chN_req_desc``
     - out
     - 41
     - chN
     - Request descriptor
   * - ``chN_wd_valid``
     - out
     - 1
     - chN
     - Write data valid
   * - ``chN_wd_ready``
     - in
     - 1
     - chN
     - Write data ready
   * - ``chN_wd_data``
     - out
     - 256
     - chN
     - Beat 0 is line bits [255:0], beat 1 is [511:256]
   * - ``chN_wd_last``
     - out
     - 1
     - chN
     - High on beat 1
   * - ``chN_rd_valid``
     - in
     - 1
     - chN
     - Read data valid
   * - ``chN_rd_ready``
     - out
     - 1
     - chN
     - Read data ready
   * - ``chN_rd_data``
     - in
     - 256
     - chN
     - Beat 0 is line bits [255:0], beat 1 is [511:256]
   * - ``chN_rd_tag``
     - in
     - 5
     - chN
     - Read slot from the read's descriptor
   * - ``chN_rd_last``
     - in
     - 1
     - chN
     - High on beat 1
   * - ``chN_rd_poison``
     - in
     - 1
     - chN
     - Poison of this beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring packet valid
   * - ``ring_in_data``
     - in
     - 49
     - ring
     - Ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring packet valid
   * - ``ring_out_data``
     - out
     - 49
     - ring
     - Ring packet
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, 0 in func and 1 in shift
   * - ``scan_in``
     - in
     - 20
     - per chain
     - Chain inputs, [3:0] the top's, [4N+7:4N+4] those of ``u_chanN``
   * - ``scan_out``
     - out
     - 20
     - per chain
     - Chain outputs, numbered as ``scan_in``

Link port
---------

``lnk_rx_sof`` is high on the first transferred beat of each request flit and
low on the other three. The host may leave cycles without valid between the
beats of a flit. The front end holds ``lnk_rx_ready`` low in reset, until the
bias table has been cleared after a link reset, and while its input register
and its skid register both hold a beat. The host must keep to its credits and
to the header limit.

``lnk_tx_valid`` is raised only for a flit that carries responses or credits.
Once the first beat of a response flit has been transferred, the following
three beats of that flit are presented with valid high in every cycle until
each is transferred, and the host may stall any of them with ``lnk_tx_ready``.
A read-data header is followed by its line's four data slots, as the flit
format describes. The layout that the packer uses within that format is given
in *pavonite-mcfe specification*, section Response flits. A read is committed
to a flit only once its whole line has left the read buffer.

Controller ports
----------------

A request leaves on the controller port of its channel. The channel and the
bank of line address A[35:6] are::

    channel = A[7:6] ^ A[13:12] ^ A[19:18] ^ A[25:24] ^ A[31:30] ^ A[33:32] ^ A[35:34]
    bank    = A[19:15] ^ A[24:20] ^ {1'b0, A[35:32]}

The column is A[14:8] and the row A[35:20]. Release 1.0 used the same folds
without the terms in A[35:32], so its channel was
A[7:6] ^ A[13:12] ^ A[19:18] ^ A[25:24] ^ A[31:30] and its bank
A[19:15] ^ A[24:20].

.. list-table:: Request descriptor (``chN_req_desc``, ``mc_req_desc``)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - Write (0 read, 1 write)
   * - [5:1]
     - Slot. For a read, the read-buffer slot, which returns as
       ``chN_rd_tag``. For a write, the write-buffer slot.
   * - [12:6]
     - Column, A[14:8]
   * - [17:13]
     - Bank, folded as above
   * - [33:18]
     - Row, A[35:20]
   * - [35:34]
     - Bias state of the request's granule
   * - [36]
     - Poison from the request header
   * - [40:37]
     - Metadata from the request header

A write's two data beats follow on ``chN_wd`` in the order of the write
descriptors, and a write's beat 0 is never transferred before its descriptor.
The partition presents beat 0 one channel clock after the descriptor's
transfer at the earliest, but a controller must also accept it in the same
cycle. Read descriptors and further write descriptors may be transferred
before earlier writes' data has been taken, and ``chN_wd_valid`` may be low
between any two beats.

The controller keeps same-line requests in the order received and may return
reads to different lines in any order. It returns a read's two beats as two
consecutive transfers on ``chN_rd``, beat 0 first, each with the read's slot on
``chN_rd_tag``. The response is poisoned if ``chN_rd_poison`` is high on either
beat. ``chN_rd_ready`` may be low outside reset. The partition lowers it when
its completion path is full, and the controller then holds the beat, as on
any handshake. Every read has its buffer slot before its descriptor is sent,
so no read waits for a slot.

Partition ports
===============

``mcfe_chan`` has the parameter ``QUEUE_DEPTH`` (48), which the top does not
override. Its east port is the controller port above with the prefix ``mc_``
in place of ``chN_``. All its other ports are listed below. Every input goes
to a flop or a macro, and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_ch``
     - in
     - 1
     -
     - Channel clock
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock
   * - ``rst_ch_n``
     - in
     - 1
     - async
     - Channel reset, synchronized inside
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, synchronized inside
   * - ``dq_valid``
     - in
     - 1
     - ch
     - Descriptor FIFO read register holds a descriptor
   * - ``dq_ready``
     - out
     - 1
     - ch
     - The partition takes the descriptor. Low in reset, while ``dq_flush``
       is high, and once the queue, the input register and a descriptor in
       transfer together reach ``QUEUE_DEPTH``
   * - ``dq_desc``
     - in
     - 57
     - ch
     - Descriptor from the FIFO
   * - ``dq_flush``
     - in
     - 1
     - ch
     - Level, high from a link reset until the crossing unit has received the
       partition's flush marker
   * - ``wb_ren``
     - out
     - 1
     - ch
     - Write-buffer read enable
   * - ``wb_raddr``
     - out
     - 6
     - ch
     - Write-buffer row {slot, beat}
   * - ``wb_rdata``
     - in
     - 256
     - ch
     - Write-buffer row, one clock after ``wb_ren``
   * - ``rb_we``
     - out
     - 1
     - ch
     - Read-buffer write enable
   * - ``rb_waddr``
     - out
     - 6
     - ch
     - Read-buffer row {slot, beat}
   * - ``rb_wdata``
     - out
     - 256
     - ch
     - Read-buffer row data
   * - ``rb_side_we``
     - out
     - 1
     - ch
     - Side array write at the pick of a read
   * - ``rb_side_slot``
     - out
     - 5
     - ch
     - Read slot of that read
   * - ``rb_side_tag``
     - out
     - 16
     - ch
     - Host tag of that read
   * - ``rb_free_valid``
     - in
     - 1
     - ch
     - One read slot freed by the link side, taken in every cycle
   * - ``rb_free_slot``
     - in
     - 5
     - ch
     - The freed slot
   * - ``cr_valid``
     - out
     - 1
     - ch
     - Completion word valid
   * - ``cr_word``
     - out
     - 30
     - ch
     - Completion word
   * - ``cr_ready``
     - in
     - 1
     - ch
     - The completion FIFO has room for at least four more words
   * - ``cr_flush_done``
     - out
     - 1
     - ch
     - Level, ``dq_flush`` seen with the input register, the queue, the east
       output register and its skid stage, the write jobs and the write-data
       stage empty
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 49
     - ring
     - Ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 49
     - ring
     - Ring packet to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - per chain
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - per chain
     - Chain outputs, 0 in the RTL

.. list-table:: Partition descriptor (``dq_desc``)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - Write
   * - [5:1]
     - Write-buffer slot of a write, don't care for a read
   * - [40:6]
     - As in the request descriptor
   * - [56:41]
     - Host tag

.. list-table:: Completion word (``cr_word``)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - Credit, one queue entry released
   * - [1]
     - Write done, both beats of a write have been transferred on ``mc_wd``
   * - [6:2]
     - Write-buffer slot of that write, which the top frees
   * - [22:7]
     - Host tag of that write
   * - [23]
     - Read ready, both beats of a read are in the read buffer
   * - [28:24]
     - Read-buffer slot of that read
   * - [29]
     - Poison of that read

One word carries at most one credit, one write completion and one read-ready
flag, and may carry all three at once. The partition sends a word only while
it sees ``cr_ready`` high, and the margin of four words covers those already
in the flops between the two sides. From the third rising edge after
``dq_flush`` rises until it falls, the partition sends no word. The side array
is written at the pick of a read, before the read's descriptor leaves, and the
read-ready word follows its data into the buffer.

The partition allocates read slots at the pick and starts with all 32 free
after its reset. The top allocates write-buffer slots, and a write's slot
returns to the top with its write-done word.

Register ring
=============

The ring carries one 49-bit packet per ring clock, qualified by its valid.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:0]
     - Data
   * - [43:32]
     - Byte address
   * - [46:44]
     - Hop
   * - [47]
     - Write
   * - [48]
     - Response

The ring runs from ``ring_in`` through the top node (hop 0), then ``u_chan0``
(hop 1), ``u_chan1``, ``u_chan2`` and ``u_chan3`` (hop 4), to ``ring_out``.
Each node registers the packet, which costs one ring clock per node. A request
with hop 0 is taken by the node that receives it, another request goes on with
its hop reduced by one, and a response goes on unchanged. A request that no
node takes leaves on ``ring_out`` as a request with its hop reduced by five.

The node that takes a request later sends the response into the ring in place
of an idle cycle. The response has the response bit set, keeps the request's
address and write bit, has hop 0 and carries the read data, or for a write
the 32 data bits of the request as they were sent. The ring master keeps one
request outstanding at a time. A node drops a request for itself that arrives
while it still has an access in progress, which the master's rule avoids.

A node reaches its registers in the target domain through a four-phase level
handshake. While the target domain is in reset, the node answers an access
with data 0, and a write has no effect. The node sees that reset through a
two-stage synchronizer in ``clk_ring``. An access in progress when the reset
begins is answered with data 0 or completes as usual, and the reset then
clears what a write set. For up to three ring clocks after the target has
left reset, an access can still be answered with data 0 and have no effect.
No bound is set on the response time, because an access to the bias table
waits for the route pipeline and for a table clear in progress.

Registers
=========

Registers are 32 bits. An address that is not listed reads 0 and ignores
writes, and unlisted bits of a listed register read 0. A write to a read-only
register has no effect. Configuration registers keep their values through a
ring reset.

.. list-table:: Top node (hop 0, link domain)
   :header-rows: 1
   :widths: 9 16 7 9 9 50

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``BIAS_GRANULE``
     - rw
     - [14:0]
     - 0
     - Granule that ``BIAS_STATE`` addresses
   * - 0x004
     - ``BIAS_STATE``
     - rw
     - [1:0]
     - 0
     - Bias state of the granule in ``BIAS_GRANULE``. A write changes that
       table field by a read and a write of its SRAM word, and a read returns
       it. The reset value is the table clear.
   * - 0x008
     - ``STATUS``
     - ro
     - [1:0]
     - 0
     - Bit 0 is high once the table has been cleared after the last link
       reset. Bit 1 is high once the link domain is ready for requests,
       which is the same moment, so both bits read alike.

.. list-table:: Partition nodes (hops 1 to 4, channel domain)
   :header-rows: 1
   :widths: 9 16 7 9 9 50

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``SCHED_CTRL``
     - rw
     - [4:0]
     - 16
     - Starvation limit, the number of consecutive picks that may pass over
       the oldest ready entry, 0 for strict age order
   * - 0x004
     - ``DROPPED_READS``
     - ro
     - [15:0]
     - 0
     - Read-data beats received for slots that were not waiting for data,
       saturating at 65,535. Through either reset the front end leaves no
       slot owed data that it no longer waits for, so a count above 0 shows
       a controller fault.
   * - 0x008
     - ``QUEUE_LEVEL``
     - ro
     - [6:0]
     - 0
     - Valid queue entries

The top node's registers are reset by the link reset and the partition's by
its channel reset. A write to ``SCHED_CTRL`` governs every pick from before its
response leaves the node.

Collisions
==========

Two requests are to the same line when they have the same channel, row, bank
and column, which is the case exactly when their line addresses are equal.
This holds because the row carries every address bit that is folded into the
bank, and A[35:8] carries every bit that is folded into the channel besides
A[7:6] (*pavonite-mcfe specification*, section Address map and channel hash).
It held for release 1.0's folds too, so the cases below are the same in every
release.
Order below means the order of transfers on the east port of that channel.
Response order at the west port is free in every case, and the tag identifies
each response. The front end does not check that tags are unique.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two reads to one line
     - Order free
   * - Read, then write to its line
     - The write's descriptor is transferred after the read's
   * - Write, then read to its line
     - The read's descriptor is transferred after the write's, so the read
       returns the data of the last write to its line before it in header
       order
   * - Two writes to one line
     - Descriptors in header order, and data beats in descriptor order
   * - Requests to different lines, in one bank or not
     - Order free, within the pick rule and the ``SCHED_CTRL`` limit of
       *pavonite-mcfe specification*, section Scheduler
   * - Two writes with the same write-buffer slot
     - The earlier write's second data beat is transferred before the later
       write's descriptor
   * - Two reads with the same read-buffer slot
     - Both data beats of the earlier read are transferred on ``chN_rd``
       before the later read's descriptor
   * - Slots across a reset of the channel
     - Both slot rules start afresh, since the controller is reset too
   * - Read data whose tag names a slot that is not waiting for data
     - Dropped, and ``DROPPED_READS`` counts each beat
   * - Read data of a read marked by a link flush
     - Dropped without counting
   * - Requests to one channel beyond its buffers or FIFO room
     - Wait in the band queue, and the link stalls, with nothing lost
   * - A ring write of ``BIAS_STATE`` during requests to that granule
     - See below
   * - Two ring accesses
     - Never overlap, because the master keeps one outstanding

A ring write of ``BIAS_STATE`` takes effect at one point in header order. A
request whose descriptor is transferred on the east port before the ring
write's request packet enters ``ring_in`` carries the old state. A request
whose header is transferred on the west port after the write's response has
left ``ring_out`` carries the new state. Between the two, either state may be
seen, but no request carries the old state after an earlier request to the
granule that carries the new one. A ring read of ``BIAS_STATE`` in that window
returns either state.

Resets at the ports
===================

Each reset pin is synchronized by two stages in every clock that it reaches.
Counting the rising edges of a domain's clock after its pin falls, the domain
still runs at the first two, so a transfer at those edges takes place as
usual. Its registers are in reset from the third edge, and every valid and
ready that the domain drives is low from that edge until the domain has left
reset. The domain leaves reset at the third rising edge after the pin rises.
An edge that comes within the setup and hold window of the pin's change may
sample either value, and then each point comes one edge later.

No port accepts a transfer while the logic behind it is in reset. A handshake
port accepts its first transfer after a reset when its ready rises, at the
first edge at which ready is high. The minimum length of every reset is given
in *pavonite-mcfe specification*, section Minimum reset length.

Link reset
----------

During a link reset ``lnk_rx_ready`` and ``lnk_tx_valid`` are low, and ring
accesses to the top node are answered with data 0. A request flit cut by the
reset is discarded, and so is the rest of a response flit cut by it, which the
host must discard too. No request accepted before the reset receives a
response after it.

The partitions are not reset. A descriptor already presented on ``chN_req``
is transferred, and every write whose descriptor is transferred, before or
after the reset, is followed by its two data beats. Entries that a partition
has not issued when the flush reaches it are discarded. ``chN_rd_ready`` is
high during the flush, and the data of reads issued before the flush is taken
and dropped without counting.

A write accepted before the reset may therefore be performed or lost, and its
line holds either the old or the new data until the host writes it again. A
write that is performed reaches its controller ahead of every request to its
line that is accepted after the reset.

After the reset, ``lnk_rx_ready`` rises once the bias table clear has
finished (``STATUS`` bit 1). The host holds no credits from the reset until
the front end returns all 48 in its first response flit, which may come
before or after ``lnk_rx_ready`` rises. A request for a channel whose
partition has not yet finished its flush waits, and later requests wait behind
it.

Channel reset
-------------

During a reset of channel N, ``chN_req_valid``, ``chN_wd_valid`` and
``chN_rd_ready`` are low, and ring accesses to ``u_chanN`` are answered with
data 0. The controller is reset by the same pin, so a transfer cut on the east
port is dropped at both ends.

Of the channel's requests that had passed the descriptor FIFO write, only
reads that ``mcfe_flit_tx`` had committed to a flit and writes whose
completion it had already taken are answered. The others receive no response.
Between link resets every accepted request returns its credit exactly once,
whether it is answered or not. A request of channel N that had not reached its
FIFO is kept and is issued after the reset. Requests to other channels go on,
except those behind a kept request of channel N in header order, which wait
for it. When the partition leaves reset, ``chN_rd_ready`` rises and the
partition's registers hold their reset values.

A write completion means that the write has left the front end on the east
port, not that it has reached memory. A channel reset can lose a write whose
completion the host already has, so after a channel reset the lines of that
channel hold either their old or their new data until the host writes them
again.

Ring reset
----------

During a ring reset ``ring_out_valid`` is low and packets on ``ring_in`` are
ignored. An access in flight is performed once or not at all, its response
never leaves the ring, and a later access to the same node waits until it has
been performed. Register values are kept. The ring has no ready, and
``ring_in`` is taken from the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises, the edge at which the ring leaves reset. A packet sent
earlier is lost, so the ring master must wait that long.

Resets together
---------------

Resets asserted together, or overlapping, each have the outcome given above
for their own domain. Once the front end has returned its credits after a link
reset, the host holds exactly the full count, whatever channel resets
overlapped the link reset.
