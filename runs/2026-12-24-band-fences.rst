Crossing units fenced into their bands
======================================

The project's clock-tree check of the clean sign-off of 7b2d978 failed on one figure::

    func slow clk_ch0    level        1024     323.3     352.3    29.0  over 80 ps skew or 350 ps insertion

Cause
-----

The tree builder's log of the same flow, rebuilt on this machine from 412b011, gave the channel clocks
a latest arrival of 298 to 369 ps at the clock tree, against 303 ps for ``clk_link``, which has 18
times their sinks. Tracing the latest ``clk_ch0`` sink back to its port showed a chain of nine
buffers from the east edge at (245.8, 271.1) um to a completion FIFO word at (23.4, 38.1) um, in the
south-west corner. Grouping the top's channel-clock registers by unit and place showed why::

    g_band[0].u_xing.u_completion_fifo    x  18.7-29.4   y  17.6-54.3   (band 0 spans y 240-320)
    g_band[0].u_xing.u_side               centroid (10.0, 10.1)
    g_band[0].u_xing.u_chan               y  58.0-313.7
    u_flit_tx                             centroid (28.8, 108.8)

The completion FIFO words, side arrays and slot control of every crossing unit, which are written
in the channel's clock and read by ``mcfe_flit_tx``, had been drawn to the packer, up to 250 um from
their band, so each channel clock spread over the whole die. *pavonite-mcfe specification*, section
Floorplan, puts each crossing unit in its band.

Fix
---

A first try with inclusive regions over whole bands failed at global placement (GPL-0301), because
the placer closes every region that holds cells to all other cells. A second try fenced the units
in the floorplan stage, but the scan swap replaces the flops and drops them from the group, so the
flops were still spread and the clock wire grew fourfold.

The fences are now made in the global placement stage, after the scan swap
(``flow/mcfe_top/global_place.tcl``): each band's channel-side units, 1,251 cells and 431.7 um2, go
into a box of 30.67 x 23.76 um (60% density) west of the band's regfile columns, level with the
partition. The link-side band queue and the descriptor FIFO stay free.

Result
------

A build of 6376c41 with six threads, judged by the project's clock-tree check at SS on extracted
wires:

==============================  ==============  ==============
Figure                          7b2d978         6376c41
==============================  ==============  ==============
clk_ch0 at the clock tree       117-369 ps      44-285 ps
clk_ch0 insertion, level        352.3 ps        289.0 ps
clk_ch0 insertion, hierarchy    373.0 ps        320.1 ps
clk_ch2 skew, hierarchy         69.0 ps         64.8 ps
clk_link insertion, level       311.2 ps        320.2 ps
Setup at global route           -3.7 ps         +7.8 ps
Setup, final (flow's report)    --              +27.9 ps
Hold at FF, final               --              +3.7 ps
==============================  ==============  ==============

Every level and hierarchy figure of the check then passed in both modes at SS and FF. The 7b2d978
setup at global route is from the rebuild of 412b011 on this machine, whose flow is that of 7b2d978.
The whole sign-off of this layout is recorded in *Whole sign-off with fenced crossing units,
2026-12-24*.
