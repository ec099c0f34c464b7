mcfe_top placement, 2026-12-24
==============================

These are the first runs of the top from synthesis to detailed placement, on the committed RTL
with a two-stage reset synchronizer from the working tree. The partitions enter as the abstract and
slow view of the routed partition of 2026-12-23. Synthesis gave 48,827 cells, 21,624 of them
registers, with 9,401 um2 of standard cells and 10,300 um2 of SRAMs and regfiles. The floorplan
derivation set a die of 246.24 x 319.68 um (core 244.08 x 317.52 um), with the partitions at x =
111.024 um and channels of 11.88 um between them. The top's cells and macros fill 52.7% of the core
beside the partition stack, and 45.2% of the core less the partitions. The scan swap replaced
21,366 flops and kept 258 synchronizer stages plain, and the stitch built 4 chains with 14 lockup
latches.

Scan enable in the flow's timing
--------------------------------

A flow session times ``func`` with ``scan_en`` free of case analysis, so that the scan enable gets
its buffer tree. The constraints gave ``scan_en`` an input delay of 4 ns on ``clk_ring``, but the
10 ns tester bound covered only ``scan_in``. The paths from ``scan_en`` to link and channel
registers therefore fell under the 941 ps bounds of the ring crossings and missed by up to 4.8 ns.
The setup repair works from the worst endpoint. It saw about 22,600 failing endpoints, led by
``scan_en``, and left the real paths as synthesis had built them. The ``func`` report of that
placement, where ``scan_en`` is held at 0, read::

    metric setup_wns -374.9
    metric setup_tns -59199.7

The 10 ns bound in ``func`` now covers ``scan_en`` as well as ``scan_in``, since both change only
with the tester clock. On the same netlist the repair then found 216 failing endpoints and mended
all of them. The report read::

    metric setup_wns 45.2
    metric setup_tns 0.0
    metric hold_wns 21.8

Slack per clock is given below for both placements, timed with the corrected constraints, so that
the left column shows the real paths and not those of ``scan_en``.

=============================  ===================  ===================
Figure                         Crossing bound       Tester bound
=============================  ===================  ===================
Setup WNS ``clk_link``         -374.9 ps            +45.2 ps
Setup WNS ``clk_ch0``          +58.8 ps             +83.1 ps
Setup WNS ``clk_ch1``          +58.9 ps             +83.3 ps
Setup WNS ``clk_ch2``          -1.2 ps              +82.6 ps
Setup WNS ``clk_ch3``          +58.9 ps             +55.8 ps
Setup WNS ``clk_ring``         +458.4 ps            +229.8 ps
Setup TNS, func                -59,199.7 ps         0
Hold WNS, SS                   +20.4 ps             +21.8 ps
Cells (no taps)                74,946               80,646
Cell area                      13,810.9 um2         14,202.7 um2
=============================  ===================  ===================

The worst paths of the left column ran from the band queue's ``empty``, ``second_row`` and
``head`` registers through the 256-bit write-data multiplexer into the write-buffer regfiles
(-374.9, -324.7 and -210.3 ps), from ``link_half_rst`` into the band's ``dq_room`` (-217.9 ps) and
from ``u_route.bias_granule`` into ``rg_rdata`` (-124.5 ps). With the tester bound the slowest
paths are:

=======================================  ==========================================  ========
Start                                    End                                         Slack
=======================================  ==========================================  ========
``u_band.second_row``                    ``u_slots.free[*]``                         +45.2 ps
``u_chan3/dq_ready`` (partition pin)     ``g_band[3].u_xing.u_chan.dq_desc[*]``      +55.8 ps
``u_band.head[*]``                       write-buffer regfile ``wdata_in``           +59.2 ps
bias SRAM ``rd_out``                     ``u_route.rt_desc[*]``                      +67.4 ps
``u_flit_tx.fetch3_valid``               ``lnk_tx_data[*]``                          +71.7 ps
bias SRAM ``rd_out``                     ``u_route.rg_rdata[*]``                     +76.4 ps
=======================================  ==========================================  ========

Every clock meets its period at SS, against the target of no worse than about 5% of it, so the
RTL was left as it is. Paths into and out of regfiles and SRAMs rest on their typical-only models
with the 10% derate, and paths into a partition on its slow view, so these slacks are estimates.

Clock tree trial
----------------

The same placement was taken through the clock tree and its repair once, after the top's settings
gained ``shift`` as a hold mode and the LVT fillers. On placement estimates the stage report gave
+0.3 ps of setup at SS, from ``u_band.head[0]`` into write-buffer ``wdata_in[63]``, and +1.0 ps of
hold at FF in both modes. The layout then held 11,719 hold cells of 935.2 um2, 6.22% of the cell
area against the cap of 10%. As the stage report measures them, over every clock pin with the
macros and partitions included, the channel clocks spread over 245 to 281 ps at SS and
``clk_link`` over 93 ps, above the specification's 80 ps within a level.

Flow checks
-----------

``make place-mcfe_top`` stops at the report of the floorplan stage, because the stage report's
macro overlap test calls a method that the database's box object does not have. The reports were
run with a copy that compares the boxes' rectangles instead. With that copy the placement reports
pass in both modes, and the floorplan check gave::

    FAIL utilization 45.18% at the floorplan, target 53%
    info utilization 56.19% at placed
    pass pins: right 2276 left 1032 top 73 bottom 70
    pass chains: 4 chains, 21366 scan flops

The check divides the top's cells and macros by the core less the partitions, while the outline is
derived at 53% of the core beside the partition stack, whose channels and east strip are not the
top's share. The check on the placed layout passed. The early sign-off of the placed DEF and of
the netlist ended in SIGNOFF PARTIAL, with the unmatched locked port entry ``ch?_*`` as the only
open item.

The power grid left 23 ``VSS`` vias between M5 and M6 out, along y = 165.2 um over the partitions.
Not checked: routing, extraction, IR drop, the top's own views and timing across the hierarchy.
