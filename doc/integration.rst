=========================
pavonite-mcfe integration
=========================

``mcfe_top`` is placed in the chiplet as one hard macro of 247.968 x 321.840
um. Its west edge faces the CXL link layer and its east edge the four DDR5
channel controllers. The four copies of the partition ``mcfe_chan`` stand
along the east edge, ``u_chan0`` at the north, and each owns the east edge
over its own height. The ports, formats and registers are given in
*pavonite-mcfe ports and registers*, and the behaviour, clocking and margins
in *pavonite-mcfe specification*. This manual gives what the chiplet needs to
place and connect the block. Every figure is taken from the hand-off views or
the sign-off runs named in section Figures and their runs.

Outline and pins
================

The die is 247.968 um wide and 321.840 um tall (1.30:1), with a core margin of
1.08 um on each side. Pins stand on the die edge, at least two tracks apart
and at least 2 um from the corners. Heights below count from the south edge,
and positions on the north and south edges from the west edge.

.. list-table:: Top signal pins
   :header-rows: 1
   :widths: 9 8 47 12 24

   * - Edge
     - Layer
     - Ports
     - Count
     - Span, um
   * - West
     - M4
     - ``lnk_rx_`` (515), ``clk_link``, ``rst_link_n``
     - 517
     - 161.0 to 212.8
   * - West
     - M4
     - ``lnk_tx_`` (515)
     - 515
     - 109.1 to 158.4
   * - East
     - M4
     - For each channel N: ``chN_rd_`` (265), ``rst_chN_n``, ``chN_req_``
       (43), ``clk_chN``, ``chN_wd_`` (259), from south to north within the
       height of ``u_chanN``
     - 569 each, 2,276
     - channel 0: 245.1 to 308.9; 1: 167.3 to 231.2; 2: 89.6 to 153.4;
       3: 11.8 to 75.7
   * - North
     - M5
     - ``ring_in_`` (50), ``clk_ring``, ``rst_ring_n``, ``scan_en``,
       ``scan_in[19:0]``
     - 73
     - 2.0 to 124.0
   * - South
     - M5
     - ``ring_out_`` (50), ``scan_out[19:0]``
     - 70
     - 17.2 to 124.0

The top routes signals on M2 to M7 and clocks on M4 to M7. Its LEF abstract
blocks every layer that it uses over the whole outline, except at the pins,
so the chiplet routes over the block on M8 and M9 only. The supply pins are
given under Power.

The partition is hardened once and placed four times, unmirrored, in the top.
The chiplet does not place it, but its abstract is part of the hand-off.

.. list-table:: Partition signal pins (128.250 x 65.880 um, M1 to M5)
   :header-rows: 1
   :widths: 9 8 55 12 16

   * - Edge
     - Layer
     - Ports, south to north or west to east
     - Count
     - Span, um
   * - West
     - M4
     - ``rb_`` (291), ``cr_`` (33), ``dq_`` (60), ``wb_`` (263)
     - 647
     - 1.5 to 64.5
   * - East
     - M4
     - ``mc_rd_`` (265), ``clk_ch``, ``rst_ch_n``, ``mc_req_`` (43),
       ``mc_wd_`` (259)
     - 569
     - 1.5 to 64.6
   * - North
     - M5
     - ``ring_in_`` (50), ``clk_ring``, ``rst_ring_n``, ``scan_en``,
       ``scan_in[3:0]``
     - 57
     - 12.8 to 38.5
   * - South
     - M5
     - ``ring_out_`` (50), ``scan_out[3:0]``
     - 54
     - 12.8 to 18.5

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 11 16 12 15 30

   * - Clock port
     - Edge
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
       link pins of the 36 macros
   * - ``clk_ch0`` to ``clk_ch3``
     - East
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

The six clocks are asynchronous to each other in func. Every crossing between
them lies inside the block behind its synchronizers, so the chiplet needs no
phase or frequency relation between them, only that each runs at its stated
period, neither faster nor slower. The uncertainty is all that the constraints
allow for the jitter of a delivered clock. Each clock port is assumed to be
driven as strongly as a ``BUFx4_ASAP7_75t_R``.

Insertion delay
---------------

The timing views give each clock port a clock-tree path from the port to the
block's registers. The table gives its earliest and latest arrival for an
input slew of 20 ps, read from the views' tables. A slower edge adds about
27 ps at SS at the tables' last point of about 317 ps.

.. list-table:: Insertion delay in the top's views, earliest and latest, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock port
     - SS
     - TT
     - FF
   * - ``clk_link``
     - 236.5 to 294.4
     - 177.1 to 220.2
     - 140.7 to 179.9
   * - ``clk_ch0``
     - 238.8 to 296.7
     - 180.7 to 218.0
     - 146.1 to 176.4
   * - ``clk_ch1``
     - 232.8 to 292.1
     - 177.3 to 214.5
     - 143.2 to 173.4
   * - ``clk_ch2``
     - 232.8 to 285.0
     - 177.3 to 211.1
     - 143.6 to 172.2
   * - ``clk_ch3``
     - 237.4 to 295.9
     - 182.0 to 217.4
     - 147.0 to 175.8
   * - ``clk_ring``
     - 192.7 to 225.2
     - 151.1 to 175.6
     - 127.2 to 146.6

The table above was read from release 1.1's views. The project's clock check
reads the same trees on the flat layout, with the 5% late derate and the
port's driving cell. On release 1.2's layouts in the working build it gives at
SS an insertion of 322.8 ps and a skew of 42.2 ps for ``clk_link`` (330.4 and
46.4 ps in release 1.1), 278.7 to 292.1 ps within the top for the channel
clocks and up to 318.0 ps through the partitions, with at most 60.4 ps of skew
across the hierarchy (51.4 ps in release 1.1). The specification's limits are 350
ps within a level, 600 ps for clocks that cross into the partitions, 80 ps of
skew within a level and 100 ps across the hierarchy.

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock port. A chiplet timer that reads the Liberty
views gets the insertion with the arcs. One that takes the budgets below must
add the latest insertion of the port's clock to each path to or from the port.

Skew between clock ports
------------------------

In func the clocks are asynchronous, and skew between their ports changes no
timed path. In shift all six ports carry the one tester clock, and every path
between two clocks is timed as one waveform: the scan chains' lockup latches,
the synchronizer stages, the partitions' scan inputs and outputs and the reset
inputs. Skew that the chiplet adds between two clock ports comes off the slack
of these paths: off the hold slack when the capturing clock's port is late,
and off the setup slack when it is early.

The chiplet must hold its six clock ports within 50 ps of each other in shift.
The block is timed and repaired with that allowance as hold uncertainty
between every two different clocks (58 ps with the 8 ps of the hold target),
so the slack below is what remains beyond it. A scan flop's functional D pin
takes no hold check from another clock in shift, since ``scan_en`` selects its
scan input there. The hold-buffer report of each level lists the slack for
every pair of clocks and the three least paths of each pair at SS and FF.

.. list-table:: Least hold slack between two clocks in shift, beyond the 50 ps
   :header-rows: 1
   :widths: 14 12 12 62

   * - Level
     - SS
     - FF
     - Path at FF
   * - Top
     - 52.5 ps
     - 13.2 ps
     - ``rst_ch1_n`` (budget from ``clk_ch1``) into the first stage of
       ``g_band[1].u_xing.u_chan_reset_at_link`` (``clk_link``)
   * - Partition
     - over 5.0 ns
     - 5.0 ns
     - a lockup latch of chain 3 into the ring node (``clk_ch`` to
       ``clk_ring``); no other path joins the two clocks

The next least pairs at FF are ``clk_ch0`` to ``clk_link`` (14.1 ps, the same
reset input of band 0) and ``clk_ch3`` to ``clk_ring`` (22.7 ps, side array
registers into ``scan_out[0]``). Paths between two channel clocks go only
through lockup latches and hold about 5 ns. The least setup slack between two
clocks in shift is 4.3 ns. In release 1.1 the least hold slack between two
clocks was 22.9 ps with no allowance, so the ports could be skewed by 22 ps
only. The figures come from the hand-off's sessions on the working build of
release 1.2 (*Release 1.2 layouts, 2026-12-25*).

Port budgets
============

.. list-table:: Delay outside the block, at SS with 5% OCV
   :header-rows: 1
   :widths: 18 40 16 26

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 4 ns on ``clk_ring``, and at most 10 ns from or to any register
     - 4 ns
     - 6 ns
   * - ``rst_``
     - 0 on its own clock, at most 0.941 ns to every synchronizer
     - 4 ns
     - 0.941 ns

The budgets assume the following of the chiplet:

- Each input, clocks and resets included, is driven at least as strongly as a
  ``BUFx4_ASAP7_75t_R``.
- Each output drives at most 5 fF.
- The delay outside the block stays within the budget above, counted from the
  block's mean clock arrival, at SS with 5% OCV.
- Minimum input and output delays are 0 at every port. The block meets hold
  with 8 ps of uncertainty at 0 ps. Hold margin that a boundary path needs
  beyond that must be made on the chiplet's side. The least hold slack at a
  port is 10.5 ps, on ``lnk_rx_data`` at FF (9.3 ps in release 1.0).
- ``scan_en`` is 0 in func, and all six clock ports carry the one shift clock
  in shift.

Resets
======

Each reset pin is active low and may be asserted and released at any time,
because each level synchronizes it by two stages in every clock that it
reaches, and every flop has a synchronous reset or none. Every reset must stay
low for at least 40 ns, four ring clocks, whether it is asserted alone or with
others. The length lets the ring side of each register node see a link or
channel reset while the target's synchronized reset is still high, and it
gives every crossing unit's two halves at least 34 edges of their clocks in
reset together. The derivation is given in *pavonite-mcfe specification*,
section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 14 9 15 62

   * - Pin
     - Edge
     - Minimum length
     - Clears
   * - ``rst_link_n``
     - West
     - 40 ns
     - The link domain: receiver, route, packer, the link half of each
       crossing unit and the bias table, which is cleared over 256 link
       clocks after the reset ends. The partitions are flushed, not reset:
       unissued entries are discarded, a write burst in progress finishes and
       the data of issued reads is dropped when it returns.
   * - ``rst_chN_n``
     - East
     - 40 ns
     - Partition N and both halves of its crossing unit. Its queued requests
       and buffered data are discarded, their credits return once and no
       response is sent for them. The same signal must reset controller N,
       because a transfer cut on the east port is dropped at both ends.
   * - ``rst_ring_n``
     - North
     - 40 ns
     - The ring transport of every node. Configuration registers keep their
       values.

While a domain is in reset, every port that it drives holds valid and ready
low. When the ports go quiet and when they take their first transfer after a
reset is given in *pavonite-mcfe ports and registers*, section Resets at the
ports. The testbench runs that apply each reset alone, together, at its
minimum length and in each cycle of a transfer between clocks are listed in
*mcfe_tb top-level bench*, section Resets.

Scan
====

The block has 20 scan chains. Chains 0 to 3 belong to the top, and chains 4N+4
to 4N+7 to ``u_chanN``, whose four chains the top passes from its ports to the
partition's pins. In shift, ``scan_en`` is 1 and every clock port carries the
tester's 100 MHz clock, rising at 0 and falling at 5 ns, from one source with
matched delay (see Skew between clock ports). ``scan_en`` must be 0 in func,
which takes it as a constant. It reaches the scan flops through a buffer tree,
and the test enable of each clock gate.

.. list-table:: Chains of the routed layout
   :header-rows: 1
   :widths: 18 12 12 58

   * - Chain
     - Flops
     - Lockup latches
     - Clock domains in chain order
   * - 0
     - 5,613
     - 4
     - ``clk_link``, ``clk_ch0``, ``clk_ch1``, ``clk_ch2``, ``clk_ch3``
   * - 1
     - 5,613
     - 4
     - ``clk_link``, ``clk_ch0``, ``clk_ch1``, ``clk_ch2``, ``clk_ch3``
   * - 2
     - 5,612
     - 3
     - ``clk_link``, ``clk_ch0``, ``clk_ch2``, ``clk_ch3``
   * - 3
     - 5,613
     - 5
     - ``clk_link``, ``clk_ch0`` to ``clk_ch3``, ``clk_ring``
   * - 4N+4, 4N+5
     - 1,799
     - 0
     - ``clk_chN`` (inside ``u_chanN``)
   * - 4N+6
     - 1,797
     - 0
     - ``clk_chN``
   * - 4N+7
     - 1,799
     - 1
     - ``clk_chN``, then ``clk_ring``

A lockup latch stands wherever a chain changes clock, so every chain crossing
between domains has half a tester cycle of hold margin beyond the skew of the
two trees. ``scan_out[3]`` and ``scan_out[4N+7]`` are launched by
``clk_ring``, ``scan_out[0]`` to ``scan_out[2]`` by ``clk_ch3`` and the other
partition outputs by ``clk_chN``. Every chain inverts its data
except chain 2, which holds an even number of inverting scan flops. One load of
the longest chain takes 5,613 shift clocks, 56.1 us at 100 MHz.

Synchronizer stages are plain flops outside the chains. The chains are
stitched after the first placement, and the RTL ties ``scan_out`` to 0, so
only the netlists carry them. Only the two modes func and shift are
constrained. A capture mode and test patterns are not part of the hand-off.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its
supply pins are the top's M7 straps, which run from south to north over the
whole height (1.071 to 320.769 um).

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 10 14 20 44

   * - Net
     - Layer
     - Straps
     - Width, pitch
     - First and last strap, x of the left edge
   * - ``VDD``
     - M7
     - 23
     - 0.544 um, 10.8 um
     - 5.480 and 243.080 um
   * - ``VSS``
     - M7
     - 23
     - 0.544 um, 10.8 um
     - 4.808 and 242.408 um

The chiplet's grid must land on every strap. Below them, M6 straps over the
whole die, M5 straps in the top's cell areas and over its macros, and the
partitions' M5 supply pins carry the supply to the M1 and M2 rails. The layers'
widths and pitches are given in *pavonite-mcfe specification*, section Power
grid.

The specification's limit on static IR drop is 3% of the supply per rail. The
drops of the two levels add, so the limit is shared out as 2% to the top,
counted from its M7 pins, and 1% to the partition, counted from its M5 pins.
The sign-off feeds each level over the whole length of its supply pins. The
drop in the chiplet's grid down to the M7 straps, and along a strap between
the points where the chiplet feeds it, is outside this budget and is the
chiplet's own share.

.. list-table:: Static IR drop, worst rail, at 0.63 V
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Share
     - Sustained workload
     - All-read
     - All-write
   * - Top
     - 2%
     - 1.40%
     - 1.41%
     - 1.41%
   * - Partition
     - 1%
     - 0.26%
     - 0.26%
     - 0.26%
   * - Sum
     - 3%
     - 1.66%
     - 1.67%
     - 1.67%

Of the specification's 3%, the block uses at most 1.67% at full load, so
1.33% of the supply is left unused within the block's own budget.

.. list-table:: Power at TT, from the testbench's activity
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Sustained workload
     - All-read
     - All-write
   * - Top, with four partitions
     - 306.1 mW
     - 303.0 mW
     - 311.4 mW
   * - One partition
     - 4.34 mW
     - 7.20 mW
     - 6.81 mW

The top's figures count each of the 32 regfiles and 4 SRAMs at the power of
the platform's Liberty model under the run's activity (about 5.3 mW a regfile
and 3.0 mW an SRAM), to which the sign-off adds the specification's full-load
figures of 2.0 mW a regfile and 3.0 mW an SRAM. The macros come to about
257 mW of the top's figure in every column, and each partition is counted at
its sustained-workload figure of 4.34 mW in every column.
A partition's full load is channel 0's share of a stream that it takes alone.

Hand-off views
==============

``make handoff`` builds the views of both levels in ``build/handoff/mcfe_chan``
and ``build/handoff/mcfe_top``, from their routed databases and nothing else.
``LEVEL`` stands for the level's name below. It builds what is missing first,
so from a clean checkout it routes both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Models
   * - GDS
     - ``LEVEL.gds``
     - The layout. The top's GDS takes in the partition's. The two memory
       macros are empty cells (see Memory models)
   * - LEF abstract
     - ``LEVEL.lef``
     - Outline, pins and supply pins. Every layer in use is blocked over the
       whole outline except at the pins
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Port-to-register and register-to-port arcs, setup and hold at the
       inputs and the clock-tree paths of the clock ports, in func. Each
       corner is written in a session that holds only that corner, from
       ``constraints/LEVEL_views.sdc``, which sets no driving cell, so no arc
       carries a driver's delay
   * - Netlist
     - ``LEVEL.v``
     - The routed netlist with the scan chains, without taps and fill. The
       top's instantiates ``mcfe_chan`` as a cell
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics of the routed layout, extracted from its DEF by OpenROAD's
       extractor with the kit's rules and its via resistances, as the
       sign-off extracts them. The kit has one set of rules, which the slow,
       typical and fast corners all read
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as written from ``constraints/LEVEL.sdc``
       on the routed database, with propagated clocks and the port budgets
       counted from the tree's mean arrival
   * - Hold-buffer report
     - ``LEVEL_hold_buffers.rst``
     - Area of the cells that hold repair added, by net class, against the
       level's cap; the worst setup and hold slack of each mode at SS and FF,
       each in a session of its own on the netlist and SPEF above; and, in
       shift, the slack of the paths between each pair of clocks

Release 1.0's hand-off took its SPEF from the router's own extractor, which
reads the same rules and via resistances. On the release layout that SPEF
carries about 7% more capacitance than the sign-off's but gives shorter wire
delays, so the hand-off's sessions read the top's worst setup at SS 4.6 ps
better than the sign-off (60.5 against 55.9 ps) and its worst hold at FF 1.2
ps better (10.5 against 9.3 ps). With the sign-off's SPEF, the hand-off's
session gives 55.9 ps at SS, and with the hand-off's SPEF a replay of the
sign-off's session gives 60.5 ps, so the timers agree and the extraction
makes the difference. At FF the register that each session takes for the
clock's mean arrival, from which the port budgets count, also moves with the
wires and accounts for up to 1.4 ps of the hold difference. Derates,
uncertainty, driving cells, loads, libraries and the partition's views were
the same in both. That SPEF also kept a literal '/' in 1,423 names of the
synchronizers' nets beside '/' as its divider, and an OpenSTA session left
664 drivers unannotated when it read it. From release 1.1 the hand-off
extracts with OpenROAD's extractor as the sign-off does. The block's margins
are the sign-off's figures.

At FF in func the hand-off's session reads the top's worst setup as 265.7 ps
and the sign-off as 280.1 ps, on wires that agree on the paths concerned. Both
count the link budgets from a register at the mean arrival of ``clk_link``,
``u_flit_rx.g_line[1].g_quarter[0].value[73]`` in the hand-off's session and
``u_flit_rx.head_data[161]`` in the sign-off, whose early and late arrivals
agree within 0.5 ps (156.7 and 181.7 ps against 156.3 and 182.1 ps). The
difference lies in the output budgets. The hand-off's session counts the
chiplet's capture at a link output from the early arrival of that register,
with the pessimism of the shared part of the tree removed, and the sign-off
counts it from the late arrival, as it does the launch of an input budget.
Every path to a link output therefore reads about 22 ps lower in the
hand-off's session, and its worst path at FF moves from an input to an output.
The paths are given in *Clock insertion and hand-off setup traces,
2026-12-25*.

.. list-table:: Worst link paths at FF in func, release 1.1
   :header-rows: 1
   :widths: 34 14 30 11 11

   * - Path
     - Session
     - Budget counted from
     - Data arrival
     - Slack
   * - ``u_flit_tx.lnk_tx_data[42]`` to the port ``lnk_tx_data[42]``
     - Hand-off
     - 156.7 ps (early), plus 3.0 ps of shared tree
     - 427.0 ps
     - 265.7 ps
   * - Same
     - Sign-off
     - 182.1 ps (late)
     - 427.0 ps
     - 288.2 ps
   * - ``lnk_tx_ready`` to ``u_flit_tx.line_channel[2][0]``
     - Hand-off
     - 181.8 ps (late)
     - 785.4 ps
     - 277.5 ps
   * - Same
     - Sign-off
     - 182.1 ps (late)
     - 782.9 ps
     - 280.1 ps

The hand-off's reading is the lower of the two by the spread between the
early and the late arrival of the reference register, and both meet the
budgets by more than 265 ps. The input path's own delay, from the port to
the register, is 2.9 ps longer in the hand-off's session, which was not
traced.

The partition's abstracts, as the top reads them, are its LEF, its three
Liberty views and its GDS. The top's Liberty views model the whole block,
partitions included, and are what the chiplet's timer reads.

A simulation of a top netlist also needs the partition's netlist, the
project's memory models in ``rtl/macros`` and the kit's cell models, with its
models of ``ICGx1_ASAP7_75t_R`` and ``ICGx2_ASAP7_75t_R`` for the clock gates
(the top's ``clk_link`` gates are built as ``ICGx2``).

Memory models
=============

The bias table uses the kit's ``fakeram_256x64`` and the write and read
buffers the kit's ``fakeregfile_64x64``. Both have only a typical timing
view, with no layout, and the kit's regfile model has other ports than its
LEF, so the project writes the behavioural models in ``rtl/macros``. Every
timing figure of a path into or out of a macro rests on the typical view with
a 10% derate at every corner, and is an estimate. This holds for the top's
worst setup path (the bias SRAM into ``u_route``), for its hold at the macro
inputs, for the top's Liberty views and for the power and IR figures, whose
macro power is that of the platform's Liberty plus the specification's 2.0 and
3.0 mW a macro. The two macros are empty
cells in the top's GDS and must be filled with the layouts of the real
memories, whose views must then replace the kit's before timing is signed
off again.

Figures and their runs
======================

The block is release 1.1: release 1.0's partition and top with the channel
and bank hash change made as an ECO on the routed top (*pavonite-mcfe
specification*, section Release 1.1). The ECO added ten gates near the route
stage and changed no pin, port, clock tree or placed cell, so the outline,
pins, clocks, scan chains and power grid above are release 1.0's. The clock-tree
paths of the ECO's timing views agree with release 1.0's within 0.01 ps. Timing,
power and IR figures of the top come from the ECO's sign-off and the hand-off
of its database (*Release 1.1, 2026-12-25*). The full-load power figures and
the partition's figures come from release 1.0's run, one ``make signoff`` from
a clean checkout of commit 874c71b followed in the same checkout by ``make
handoff`` and ``make power-loads``, recorded in *Release 1.0, 2026-12-25*.
Full-load power was not run again on the ECO's layout.

The sources after release 1.1 (the hash in the RTL, the shift skew allowance,
spare gates and the partition's read-slot fix) were laid out again and signed
off by one ``make signoff`` from a clean checkout of commit 701835e (*Sign-off
with the read-slot fix, 2026-12-26*), and ``make power-loads`` ran on those
layouts. Their hand-off views were not built, so the figures of release 1.1
above stand for what has been handed off, and the sections on the skew
allowance and spare gates give figures of release 1.2's working build.

What was not run
================

- Timing with the real memories' views. Every path through a macro is an
  estimate, as given under Memory models.
- A capture mode and test patterns, and any analysis of stuck-at or transition
  coverage. Only shift is constrained and simulated.
- Dynamic IR drop, electromigration and crosstalk. IR drop is static, at the
  testbench's activity.
- The drop in the chiplet's grid and its bumps, which the chiplet owns.
- Skew between clock ports beyond the static timing in the hold-buffer report.
  No simulation with skewed tester clocks was made.
- LVS of the top against the real memories' layouts. The sign-off's LVS
  passes with the macros as empty cells.
