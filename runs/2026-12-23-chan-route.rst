mcfe_chan clock tree and routing, 2026-12-23
============================================

These are the first runs of the partition past detailed placement (``make route-mcfe_chan``), on
the RTL of the working tree that day. Synthesis gave 27,571 cells, 7,206 of them registers, in
4,189.2 um2. The stages from the tree on load the SS and FF libraries as two corners, and repair
setup at SS and hold at both.

Clock tree
----------

The tree uses LVT buffers with a BUFx12f root, clock wires estimated on M5, a skew bound of 40 ps
and a slew aim of 60 ps at SS. Its builder reported these trees (the lines are in the tools' log
excerpts):

============  ==================  ========  ========================  ==========
Clock         Latency             Skew      Largest slew at register  Wire
============  ==================  ========  ========================  ==========
``clk_ch``    224.7 to 236.3 ps   11.6 ps   55.1 ps                   16,705 um
``clk_ring``  90.0 to 91.9 ps     1.8 ps    36.0 ps                   197 um
============  ==================  ========  ========================  ==========

On the final layout with port buffers, with extracted wires and the 5% derates, the clock pins of
``clk_ch`` (registers and the lockup latch) lie between 189.0 and 244.2 ps at SS, 55.2 ps apart, and
within 33.0 ps of each other at FF. ``clk_ring`` reaches 94.3 ps at SS with 17.8 ps between its
registers. Both stay inside the specification's 350 ps of insertion and 80 ps of skew within a
level. The scan enable leaves its port through a tree of three buffers.

Hold in shift
-------------

The first hold repair after the tree timed only ``func``, where the paths between ``clk_ring`` and
``clk_ch`` carry no hold check. The shift report of that run then read::

    Startpoint: u_ring_node.hold_write$_DFFE_PP_
    Endpoint: u_ring_node.tgt_write$_DFFE_PP_
    Path Group: clk_ch
    Corner: slow
            -90.1   slack (VIOLATED)

In shift every clock has the same waveform, so the held words of the ring node reach the channel
registers as timed hold paths, and ``clk_ring``'s tree is about 150 ps shorter than ``clk_ch``'s.
The repair stages now add ``shift`` as a second mode with a scene at each corner, so that one hold
repair covers both modes at both corners. Twenty such endpoints were mended with 161 more buffers.

Fill
----

The first final stage stopped because the rows beside LVT cells found no filler of their implant
(the line is in the tools' log excerpts). The fill list now holds the RVT and the LVT fillers.

Port buffers
------------

The first layout that reached sign-off failed its port check on 304 inputs that entered logic
directly (*mcfe_chan sign-off, 2026-12-23*). The repair stage now buffers every data port and keeps
the short nets between ports and buffers from later repairs.

Figures
-------

Setup is at SS in ``func``, hold the worst of SS and FF in both modes. The first column is the first
complete route, the second the route with port buffers.

=============================  ===============  ===============
Figure                         First route      Port buffers
=============================  ===============  ===============
Cells (no taps or fill)        34,760           34,481
Cell area                      5,361.8 um2      5,367.6 um2
Utilization                    66.92%           66.99%
Setup WNS, extracted           +75.1 ps         +57.8 ps
Hold WNS, FF, both modes       +8.1 ps          +8.0 ps
Hold WNS, SS, both modes       +21.0 ps         +26.8 ps
Hold buffers                   3,399, 278.1     2,630, 212.5
                               um2 (5.19%)      um2 (3.96%)
Global-route setup WNS         +61.6 ps         +24.0 ps
Router violations              0                0
=============================  ===============  ===============

The hold buffers stay under the partition's cap of 8% of its cell area. No cell is SLVT. Global
routing found every edge within its real capacity. About 1,900 edges exceed the capacity that the
layer adjustments leave, and all of these still have free tracks. Detailed routing took about
ten seconds and left no violation. The GDS merge found a layout for every cell.

Not checked here: IR drop, DRC and LVS of the GDS, and the views at the top. Those are left to
the whole sign-off run.
