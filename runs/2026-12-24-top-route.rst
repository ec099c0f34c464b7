mcfe_top clock tree and routing, 2026-12-24
===========================================

These runs take the top from its placement through the clock tree, hold repair in both modes at SS
and FF, global and detailed routing, fill and the merged GDS (``make route-mcfe_top``). The RTL is
that of commit 55ebc8a with the two-stage reset synchronizer, before the receiver change. Synthesis
gave 48,997 cells, 21,624 of them registers. The partitions enter as the abstract, the three timing
views and the GDS of the partition routed the same day, and the floorplan set a die of 245.81 x
319.68 um.

Memory clocks
-------------

In the tree trial the builder put the SRAMs, the regfiles and the partitions' clock pins on one macro
tree per clock, apart from the register tree. The clock tree stage now gives each row of memories on
one clock a buffer of its own, 20 in all, which the builder balances into the register tree as it
does a clock gate. At the first tree the memory pins lay within 14 ps of the mean arrival at the
registers of their clock, and on the routed layout within 20 ps. The write path from the band queue
into the write buffers' ``wdata_in``, which had +0.3 ps after the tree trial, has +110.4 ps on the
placement-reach layout below, and the worst hold into a write buffer is +17.4 ps at FF.

Partition insertion
-------------------

The builder counts a partition's insertion from its timing view, but it left the partitions early.
At the first tree ``u_chan1/clk_ch`` was reached at about 50 ps, and the view adds 200 to 238 ps,
while the top's ``clk_ch1`` registers lay between 278 and 309 ps. On the first complete route this
showed at global route as a miss on the controller input ports, whose budgets count from the top's
mean arrival::

    Startpoint: ch3_rd_tag[2] (input port clocked by clk_ch3)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk_ch3)
                                 -11.5   slack (VIOLATED)

After the tree the stage now puts buffers in front of each partition clock pin until the
partition's mean insertion, read from the view's clock tree tables at the pin's slew, meets the mean
arrival at the top's registers within 10 ps at SS. On the clean route each ``clk_ch`` pin took one
``BUFx4f`` and no ``clk_ring`` pin needed one, and the worst path through a controller port had
+44.7 ps.

Regfile pins off the tracks
---------------------------

The first detailed route of the top stopped at pin access::

    [ERROR DRT-0073] No access point for g_band\[3\].u_xing.u_read_buffer.g_macro\[0\].u_rf.u_rf/wdata_in[1]
    (fakeregfile_64x64). 6656 pins have none (fakeregfile_64x64/raddr_in[0] FS: 32, ...

The regfiles are mirrored about the x axis, and their 28 um height put every M4 pin 8 nm off the M4
track grid. The floorplan now places the memories with the macro placer, which moves each one onto
the tracks, so the tracks are made before the memories are placed.

Abutting bias SRAMs
-------------------

The next route left two M4 spacing markers, both at the pin column of the SRAMs (x = 18.0 um) where
the two SRAMs of a pair abutted (y = 65.76 and 255.84 um). The SRAMs of a pair now stand one macro
halo (2.16 um) apart, and the route is clean.

Power grid vias
---------------

The partitions' M5 supply pins end 1.06 um inside their outline, and one M6 ``VSS`` strap covered
the end of the ``u_chan1`` pins by 7 nm, so 23 vias were left out along y = 165.2 um. The power grid
script now moves the M6 straps up from their set offset until every partition pin end lies at least
0.1 um clear of them, which took the offset from 2.0 to 2.432 um. No via is left out now.

GDS merge
---------

The partition's GDS carries its own copies of the standard cells. Read into the top's layout, they
were added to the library's cells, so each cell was drawn twice (450 shapes in
``DFFHQNx1_ASAP7_75t_R`` against 225). The merge now skips a cell that already has a layout. The
partition cell keeps its 411,507 shapes, and every cell that the top and the partition share is
equal in both files.

Clock figures
-------------

The stage report measured skew over every clock pin, macros and partition pins included, with the
derates applied. It now measures insertion and skew over the top's own registers without the derates,
the memories against the registers' mean, and the hierarchy from the partition pin's arrival plus the
view's earliest and latest insertion. Late figures are at SS.

Figures
-------

Setup is at SS in ``func``, hold the worst of SS and FF in both modes. The first column is the tree
trial of *mcfe_top placement, 2026-12-24*, on placement estimates, with the old way of measuring the
clocks. The others are on extracted wires.

==================================  ===================  ===================  ===================
Figure                              Tree trial           First route          Clean route
==================================  ===================  ===================  ===================
Setup WNS                           +0.3 ps              +20.9 ps             +35.4 ps
Setup WNS at global route           --                   -11.5 ps             +8.9 ps
Hold WNS, FF                        +1.0 ps              +3.5 ps              +4.8 ps
Hold WNS, SS                        --                   +6.1 ps              +17.8 ps
Hold buffers                        935.2 um2, 6.22%     1,283.8 um2, 8.29%   1,438.0 um2, 9.19%
Cell area                           15,023.6 um2         15,483.3 um2         15,643.5 um2
Utilization, core                   --                   77.24%               77.45%
``clk_link`` insertion, skew        --                   332.3, 44.0 ps       344.8, 44.9 ps
``clk_chN`` skew, top registers     245 to 281 ps (all   27 to 48 ps          21 to 32 ps
                                    pins)
``clk_chN`` skew, hierarchy         --                   38 to 61 ps          45 to 63 ps
``clk_chN`` insertion, hierarchy    --                   284 to 331 ps        300 to 344 ps
``clk_ring`` skew, hierarchy        --                   10.3 ps              11.8 ps
Memory pins from register mean      --                   -21 to +11 ps        -20 to +19 ps
Global-route overflow               --                   0                    0
Router violations                   --                   2                    0
==================================  ===================  ===================  ===================

The hold buffers of the clean route end at register data and scan inputs (1,351.7 um2), at logic
(69.8 um2), at memories (15.7 um2) and at partitions (0.9 um2). After the tree they came to 5.61%,
and the repair at global route added 3.6 points, where the estimated clock wires spread
``clk_link`` to 52 ps before extraction brought it back to 45 ps. The cap is 10%. The insertion of
``clk_link`` read 368 ps on placement estimates and 382 ps on global routes, and 345 ps once
extracted, against 350 ps. No cell is SLVT. Global routing left 17 edges above the capacity that the layer adjustments leave, all with free
tracks. A run from synthesis to GDS took about 10 minutes on 6 threads.

Sign-off of slack, electrical and clocks
----------------------------------------

The clean route was run through ``signoff run signoff/mcfe_top.toml --only slack,electrical,clocks``
(49 minutes, most of it in the clocks check), and read::

    PASS  electrical   13 of 13 items passed, 434 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  clocks       28 of 28 items passed, 2942 s
    SIGNOFF PARTIAL mcfe_top (not signed off): 3 passed; ...

========  ==============  ===============  ===============
Mode      Corner          Setup            Hold
========  ==============  ===============  ===============
func      SS              +35.0 ps         +18.8 ps
func      TT              +194.0 ps        +12.0 ps
func      FF              +278.7 ps        +5.6 ps
shift     SS              +4,386.4 ps      +18.8 ps
shift     TT              +4,563.5 ps      +12.0 ps
shift     FF              +4,663.2 ps      +5.6 ps
========  ==============  ===============  ===============

Sign-off gave a clock skew of 41.6 ps, a largest mean clock arrival of 320.7 ps (``clk_link`` at SS),
a port skew of 12.0 ps and a clock slew of 40.1 ps at TT against 60 ps. The top is timed by the
partition's views, not flat, and paths through the SRAMs and regfiles rest on their typical-only
models, so these figures are estimates.

Receiver change and placement reach
-----------------------------------

The top was then built again with the receiver change that later landed as 3876654 (the RTL of
81aa71d otherwise).
Synthesis gave 53,403 cells, 22,708 of them registers, and the floorplan a die of 247.97 x
321.84 um. The route met setup and hold, but the insertion of ``clk_link`` came to 355.2 ps at SS,
above the specification's 350 ps within a level.

The latest registers of the tree (379.5 ps before routing) were descriptor FIFO words at x = 244 um,
in the strip east of the partitions. The global placer had spread 4,035 of the 18,528 link
registers east of the partitions' west edge, most of them descriptor FIFO words (1,887) and band
queue entries (1,570), into the channels, the north and south strips and the east strip. The tree
then had to reach across the whole die and balance everything else to that depth. Other tree
settings did not shorten it. With BUFx16f as root and in the buffer list the tree's latency was 365
to 387 ps, with a slew aim of 50 ps 356 to 384 ps, and with 75 ps 335 to 377 ps, against 342 to 380
ps.

The floorplan now puts a soft placement blockage over everything east of 40 um past the partitions'
west edge. The global placer keeps the top's cells west of it, and the port buffers of the
controller ports are still legalized into the east strip. The tree's latency fell to 276 to 311 ps.

==================================  ===================  ===================
Figure                              Receiver change      Placement reach
==================================  ===================  ===================
Setup WNS                           +38.6 ps             +33.5 ps
Setup WNS at global route           +4.9 ps              +28.5 ps
Hold WNS, FF                        +6.0 ps              +5.9 ps
Hold WNS, SS                        +16.6 ps             +10.5 ps
Hold buffers                        1,422.1 um2, 8.68%   1,481.9 um2, 9.07%
Hold buffers at scan inputs         1,088.0 um2          1,174.1 um2
Cell area                           16,375.2 um2         16,330.3 um2
Utilization, core                   77.18%               77.13%
``clk_link`` insertion, skew        355.2, 43.4 ps       304.0, 36.8 ps
``clk_chN`` skew, top registers     14 to 32 ps          16 to 27 ps
``clk_chN`` skew, hierarchy         38 to 68 ps          48 to 54 ps
``clk_chN`` insertion, hierarchy    304 to 332 ps        327 to 370 ps
``clk_ring`` skew, hierarchy        18.9 ps              19.6 ps
Memory pins from register mean      -18 to +13 ps        -24 to +7 ps
Global-route overflow               0                    0
Router violations                   0                    0
==================================  ===================  ===================

Most of the hold buffers end at scan inputs, on the direct links from one chain register to the
next, which the repair pads to the scan input's hold plus its 10 ps margin and the 8 ps of hold
uncertainty. With the
placement reach, global routing left 77 edges above the adjusted capacity, all with free tracks.
The top's views (``make views-mcfe_top``) were written from this layout with
``constraints/mcfe_top_views.sdc``, which reads the top's constraints without the input drivers.

Whole sign-off and the power grid
---------------------------------

A whole run of ``signoff run signoff/mcfe_top.toml`` on the placement-reach layout took 85 minutes
and ended in SIGNOFF FAIL, with 23 checks passed. Besides configuration entries that the top does
not have yet (see below), the layout failed its IR drop::

    FAIL  ir           0 of 2 items passed, 2537 s
            fail drop/VDD: 6.6554 % (at most 2), 46.6 mV at g_band[2].u_xing.u_read_buffer.g_macro[2].u_rf.u_rf (78.916, 96.168)
            fail drop/VSS: 6.7763 % (at most 2), 47.4 mV at g_band[3].u_xing.u_read_buffer.g_macro[2].u_rf.u_rf (78.916, 18.408)

The run's power was 286.2 mW, 257.3 mW of it in the macros. Each regfile draws 7.3 mW, its Liberty
power from the workload plus the 2.0 mW of the configuration, and the 32 regfiles carry most of the
top's current. It reaches them from the M7 straps at a pitch of 21.6 um along M6 straps at 10.8 um
and the 0.12 um M5 straps over each macro. The standard cells dropped 14.1 mV (2.02%) as well. With
the run's instance powers the grid was rebuilt on the routed layout and solved again with each
pitch changed alone. Halving the M7 pitch took the regfiles to 21.7 mV, halving the M6 pitch to
19.9 mV, halving the core M5 pitch took the cells to 10.9 mV, and the macro M5 pitch of 1.08 um
gained little (43.0 mV). All three halved together gave 9.8 mV at the regfiles and 4.7 mV at the
cells.

The top's grid now has M5 straps at 5.4 um, M6 at 5.4 um and M7 at 10.8 um, so the chiplet finds
23 M7 straps of each supply to land on. The rebuilt layout routed clean. A second whole run of it
was stopped in its DRC check and wrote no report, but its ir check had finished and printed::

    PASS  ir           2 of 2 items passed, 2487 s

with a drop of 9.8 mV (1.40%) on ``VDD`` and 9.3 mV (1.32%) on ``VSS``.

==================================  ===================  ===================
Figure                              Placement reach      Denser grid
==================================  ===================  ===================
Setup WNS, stage report             +33.5 ps             +37.9 ps
Hold WNS, FF, stage report          +5.9 ps              +2.9 ps
Hold buffers                        1,481.9 um2, 9.07%   1,347.4 um2, 8.38%
Cell area                           16,330.3 um2         16,070.3 um2
``clk_link`` insertion, skew        304.0, 36.8 ps       295.9, 36.5 ps
``clk_chN`` skew, hierarchy         48 to 54 ps          38 to 45 ps
Global-route setup WNS              +28.5 ps             +14.2 ps
Global-route edges over adjusted    77, all with free    169, all with free
capacity                            tracks               tracks
Router violations                   0                    0
IR drop, VDD and VSS                6.66%, 6.78%         1.40%, 1.32%
==================================  ===================  ===================

Not checked
-----------

IR drop, power, DRC and LVS of the merged GDS, antennas, equivalence and flat timing across the
hierarchy were not run on the clean route of the old receiver.
