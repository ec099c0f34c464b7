=========================
pavonite-mcfe integration
=========================

``mcfe_top`` is placed in the chiplet as one hard macro. Its west edge faces
the CXL link layer and its east edge the four DDR5 channel controllers. The
four ``mcfe_chan`` partitions stand along the east edge, ``u_chan0`` at the
north, and each owns the east edge over its own height. The partition is
hardened once and placed four times inside the top. The ports and registers
are given in *pavonite-mcfe ports and registers*, and the behaviour, clocking
and margins in *pavonite-mcfe specification*. These notes give what the
chiplet needs beyond them.

Outline and pins
================

The floorplan derives the outline from the synthesized area of the top and the
size of the routed partition, so the outline moves with each synthesis. The
first placement of the top, on 2026-12-24, set a die of 246.24 x 319.68 um
with a core margin of 1.08 um on each side. The long edges are west and east.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Ports
     - Layer
     - Count
   * - West
     - ``lnk_rx_``, ``clk_link`` and ``rst_link_n`` above the middle of the
       edge, ``lnk_tx_`` below it, on a span of about 104 um centred on the
       middle
     - M4
     - 1,032
   * - East
     - ``chN_``, ``clk_chN`` and ``rst_chN_n`` within the height of
       ``u_chanN``, 1 um in from its ends
     - M4
     - 569 for each channel
   * - North
     - ``ring_in_``, ``clk_ring``, ``rst_ring_n``, ``scan_en`` and
       ``scan_in``, from 2 um to the middle of the edge
     - M5
     - 73
   * - South
     - ``ring_out_`` and ``scan_out``, on the same span
     - M5
     - 70

Pins stand at least two tracks apart and at least 2 um from the corners. The
top routes signals on M2 to M7 and clocks on M4 to M7. The abstract that the
flow writes blocks each layer in use over the whole outline, except at the
pins, so the chiplet can route over the block on M8 and M9 only.

.. list-table:: Partition abstract
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Ports
     - Layer
     - Count
   * - West
     - ``wb_`` to the north, ``dq_`` and ``cr_`` in the middle, ``rb_`` to
       the south
     - M4
     - 647
   * - East
     - ``mc_wd_`` to the north, ``mc_req_``, ``clk_ch`` and ``rst_ch_n`` in
       the middle, ``mc_rd_`` to the south
     - M4
     - 569
   * - North
     - ``ring_in_``, ``clk_ring``, ``rst_ring_n``, ``scan_en``, ``scan_in``
     - M5
     - 57
   * - South
     - ``ring_out_``, ``scan_out``
     - M5
     - 54

The routed partition measures 128.25 x 65.88 um and uses M1 to M5, with its
supply pins on M5.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 10 16 28

   * - Clock
     - Enters
     - Source
     - Period in func
     - Uncertainty, setup and hold
     - Reaches
   * - ``clk_link``
     - West
     - Chiplet PLL
     - 0.941 ns
     - 28 ps, 8 ps
     - The west column, the link side of the four crossing units and the
       link pins of 36 macros
   * - ``clk_ch0`` to ``clk_ch3``
     - East, over its partition
     - PHY of controller N
     - 1.176 ns
     - 35 ps, 8 ps
     - Partition N, the channel side of its crossing unit and its eight
       regfiles
   * - ``clk_ring``
     - North
     - Chiplet
     - 10 ns
     - 35 ps, 8 ps
     - The ring nodes of the top and of the four partitions

The six clocks are asynchronous to each other in func. The crossings between
them all lie inside the block, behind its synchronizers, so the chiplet needs
no phase or frequency relation between the clocks, only that each keeps to its
period. The uncertainty in the table
is all that the constraints allow for the jitter of a delivered clock. Each
clock port is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, as every other
input is.

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock port. The chiplet must therefore add the block's
insertion delay when it times a path to or from a port. The specification
limits insertion to 350 ps for ``clk_link`` and to 600 ps for ``clk_chN`` and
``clk_ring``, which reach into the partitions, and skew to 80 ps per domain
within a level and 100 ps across the hierarchy. In the routed partition,
``clk_ch`` reaches its registers between 189.0 and 244.2 ps at SS, and
``clk_ring`` at 94.3 ps. The top's trees have been built only once, as a
trial on placement estimates, so the insertion seen from the top's ports is
not yet known.

In shift, the tester's 100 MHz clock (rising at 0 and falling at 5 ns) must
reach all six clock ports, with ``scan_en`` held at 1. The six clocks are then
timed as one waveform, without clock groups, so that each chain crossing
between domains is a timed hold path. The constraints give the six ports no
skew against each other, so the chiplet must deliver them from one source with
matched delay. How much skew between the ports the chain crossings can take
has not been measured.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Pin
     - Enters
     - Clears
   * - ``rst_link_n``
     - West
     - The link domain and the link half of each crossing unit. The
       partitions are flushed, not reset.
   * - ``rst_chN_n``
     - East
     - Partition N and both halves of its crossing unit. The same signal
       must reset controller N.
   * - ``rst_ring_n``
     - North
     - The ring transport of all nodes. Configuration registers keep their
       values.

Each reset pin is active low and may be asserted and released at any time,
because each level synchronizes it by two stages in every clock that it
reaches. Every reset must stay low for at least the minimum length given in
*pavonite-mcfe specification*, section Minimum reset length, whether it is
asserted alone or with others. ``rst_chN_n`` must be shared with controller N,
because a channel reset drops a transfer cut on the east port at both ends.
When the ports go quiet and when they take their first transfer after a reset
is given in *pavonite-mcfe ports and registers*, section Resets at the ports.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its
supply pins are the top's M7 straps, which run north to south over the whole
outline, 0.544 um wide at a pitch of 21.6 um. The chiplet's grid must land on
these straps. Below them, M6 straps over the whole die, M5 straps in the top's
cell areas and over its macros, and the partitions' M5 supply pins carry the
supply down to the M1 and M2 rails. The widths and pitches of the layers are
given in *pavonite-mcfe specification*, section Power grid.

The specification's limit on static IR drop is 3% per rail. The drops of the
two levels add, so the limit is shared out between them. The top's share
counts from its M7 pins and the partition's from its M5 pins. The drop in the
chiplet's grid above the M7 pins is not part of this budget.

.. list-table:: IR drop
   :header-rows: 1
   :widths: 16 12 16 56

   * - Level
     - Share
     - At 0.63 V
     - Result
   * - Top
     - 2%
     - 12.6 mV
     - Not analysed. An estimate for an earlier grid gave 5.8 mV.
   * - Partition
     - 1%
     - 6.3 mV
     - 1.59 mV (0.23%), sign-off of the routed partition, 2026-12-23

.. list-table:: Supply load
   :header-rows: 1
   :widths: 36 16 48

   * - Part
     - Power
     - Source
   * - Each partition
     - 4.29 mW
     - Sign-off of the routed partition, 2026-12-23
   * - 32 regfiles and 4 SRAMs
     - 76 mW
     - The specification's full-load figures, 2.0 mW a regfile and 3.0 mW
       an SRAM
   * - Top standard cells
     - 30 mW
     - Assumed for the IR estimate, not measured

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Owner
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - Top
     - Four chains, 21,366 scan flops and 14 lockup latches in the first
       placement
   * - ``scan_in[4N+7:4N+4]``, ``scan_out[4N+7:4N+4]``
     - ``u_chanN``
     - Four chains, 7,194 scan flops in each partition, about 1,800 a chain

The top passes each partition chain from its ports to the partition's pins.
Each chain takes the flops of one clock domain after another, with a lockup
latch wherever it changes clock. Chain 3 of each level ends in
the ring node's flops, so ``scan_out[3]`` and ``scan_out[4N+7]`` are launched
by ``clk_ring``. Synchronizer stages are plain flops outside the chains, 258
in the top and 12 in each partition. At 100 MHz one load of the top's chains
takes about 53 us if their flops are shared evenly.

The chains are stitched after a first placement, and the RTL ties
``scan_out`` to 0, so only the netlists carry them. ``scan_en`` reaches the
scan flops through a buffer tree, and the test enable of each clock gate. It
must be held at 0 in functional operation, because func takes it as a
constant. Only the two modes func and shift are constrained.

Constraints
===========

Each level has one constraint file for both modes, ``constraints/mcfe_top.sdc``
and ``constraints/mcfe_chan.sdc``. The mode is taken from ``SIGNOFF_MODE`` in
the environment, and is func when it is not set. Times are in ps and
capacitance in fF. The file sources the sign-off command's SDC procedures for
``at_mean_arrival``, which sets each port delay against the mean clock arrival
once the tree is built. A timing session that reads the file must have the
sign-off command installed.

.. list-table:: Top port budgets, delay outside the block
   :header-rows: 1
   :widths: 18 42 16 24

   * - Ports
     - func
     - shift
     - Left inside in func
   * - ``lnk_``
     - 380 ps on ``clk_link``
     - 4 ns
     - 561 ps
   * - ``chN_``
     - 530 ps on ``clk_chN``
     - 4 ns
     - 646 ps
   * - ``ring_``
     - 4 ns on ``clk_ring``
     - 4 ns
     - 6 ns
   * - ``scan_``
     - 4 ns on ``clk_ring``
     - 4 ns
     - 6 ns
   * - ``rst_``
     - 0 on its clock, asynchronous
     - 4 ns
     - 941 ps to the synchronizers

The chiplet must keep the following:

- Each input, clocks and resets included, is driven at least as strongly as
  a ``BUFx4_ASAP7_75t_R``.
- Each output drives at most 5 fF. The flow limits the slew at the output
  ports to 100 ps.
- Delays outside the block stay within the budgets above, counted from the
  block's mean clock arrival, at SS with 5% OCV.
- Minimum input and output delays are 0 at all ports. Hold margin that a
  boundary path needs beyond that must be made on the chiplet's side.
- ``scan_en`` is 0 in func, and all six clock ports carry the one shift
  clock in shift.

Besides the case analysis on ``scan_en``, two exceptions reach the ports in
func. Each reset pin is bounded by one link period to its synchronizers, and
the scan ports by 10 ns, because scan data and the enable change only with the
tester clock. The other exceptions lie inside the block, on the crossings
between clocks and on the lockup latches, and each carries its reason in the
constraint file.

Flow control
============

The block relies on the host and the controllers for the rules below. The
handshakes and formats are given in *pavonite-mcfe ports and registers*,
sections Handshakes, Link port, Controller ports and Register ring.

The host on the link port:

- sends a request header only with one of its 48 request credits, which all
  channels share, and holds no credit after a link reset until the first
  response flit returns all 48,
- sends at most 7 further request headers between a write header and the last
  data slot of that write's line (the header limit of the flit format),
- keeps valid and the beat unchanged until the transfer, with ``lnk_rx_sof``
  on the first beat of each flit,
- takes all four beats of a response flit, stalling any of them with
  ``lnk_tx_ready`` if it must, and discards a response flit cut by a link
  reset.

Each controller:

- is reset by ``rst_chN_n``,
- keeps requests to one line in the order received, on which the data of a
  read after a write depends,
- accepts a write's first data beat in the same cycle as its descriptor, and
  takes write data in descriptor order,
- returns the two beats of a read as consecutive transfers, beat 0 first,
  with the descriptor's slot on ``chN_rd_tag``, and holds a beat while
  ``chN_rd_ready`` is low,
- returns data only for slots that it was given. Any other beat is dropped
  and counted in ``DROPPED_READS`` as a controller fault.

The ring master keeps one request outstanding, and sends nothing after a ring
reset before the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises.
The ring has no bound on response time.

Hand-off views
==============

``make handoff`` gathers the views of both levels in ``build/handoff/LEVEL``,
where ``LEVEL`` is ``mcfe_chan`` or ``mcfe_top``. It builds what is missing
first, so from a clean checkout it routes both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - The top's GDS takes in the partition's
   * - LEF abstract
     - ``LEVEL.lef``
     - From the routed database
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One corner a session, in func, from ``constraints/LEVEL_views.sdc``
   * - Netlist
     - ``LEVEL.v``
     - The routed netlist without taps and fill
   * - SPEF
     - ``LEVEL.spef``
     - Extracted from the routed database. The sign-off run extracts each
       corner again (``build/signoff/LEVEL/parasitics``)
   * - SDC, func and shift
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Written from ``constraints/LEVEL.sdc`` on the routed database, with
       propagated clocks and the port budgets counted from the tree's mean
       arrival
   * - Hold-buffer report
     - ``LEVEL_hold_buffers.rst``
     - Area of the cells that hold repair added, by net class, against the
       level's cap

The partition abstracts are the partition's LEF, its three Liberty views and
its GDS. Its timing views are written without input drivers, because the
model would otherwise add the driver's delay to each arc and read hold at the
top as better than it is.

The top's netlists instantiate ``mcfe_chan`` as a cell, so a simulation of a
top netlist also needs the partition's netlist. Both
memory macros need the project's behavioural models in ``rtl/macros``,
because the kit's regfile model has other ports, and the clock gate needs the
kit's model of ``ICGx1_ASAP7_75t_R``. The kit has no layout for
``fakeram_256x64`` or ``fakeregfile_64x64``, so these two cells are empty in
the top's GDS, which the merge allows for them, and must be filled with the
layouts of the real memories. Paths through these macros rest on their
typical-only models with a 10% derate, and their figures are estimates.

The hold-buffer report counts the cells that hold repair adds, with their area
and their share of the level's standard-cell area, against a cap of 10% at the
top and 8% in the partition. Each cell is counted by the pin that its chain of
hold cells ends in: a macro input, a port path, a clock crossing, a scan input
or other logic.

State of the hand-off
=====================

Both levels are routed to GDS from the frozen RTL (commit 3876654), and
``make handoff`` writes every view in the table above. Neither level is
signed off as a whole: the partition gives SIGNOFF PASS, and the top's last
whole run was open on the locked port entry alone. The figures are those of the
sign-off runs in *Runs* (whole sign-off with fenced crossing units,
2026-12-24). ``make handoff`` ran on this layout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``mcfe_chan``
     - ``mcfe_top``
   * - Sign-off verdict
     - PASS
     - OPEN only on the locked port entry ``ch?_*``, which matches no port
   * - Synthesized cells
     - 27,676
     - 53,307, with four partitions 163,946 in all
   * - Die
     - 128.250 x 65.880 um
     - 247.968 x 321.840 um
   * - Setup at SS, hold at FF
     - +54.7 ps, +9.7 ps
     - +29.3 ps, +3.7 ps; flat across the hierarchy +12.6 ps and +1.9 ps
   * - Hold buffers
     - 3.22% of the cell area (cap 8%)
     - 3.76% of the cell area (cap 10%)
   * - IR drop
     - 0.19% (share 1%)
     - 1.40% (share 2%), with the top's M7 straps as the supply
   * - Power, workload at TT
     - 4.29 mW
     - 305.3 mW, 274.4 mW of it in macros

The top's channel clocks reach its own registers at 289.0 to 303.1 ps at SS
and the partitions' registers at up to 336.8 ps, with at most 64.8 ps of skew
across the hierarchy. The hold of the link input ports at FF is thin (+3.7 ps in
sign-off), so the chiplet's minimum input delay on ``lnk_rx_`` must not fall
below the 0 ps that the constraints assume.
