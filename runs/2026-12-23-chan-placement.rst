mcfe_chan placement, 2026-12-23
===============================

These are the first runs of the partition from synthesis to detailed placement, on the RTL in the
working tree that day, before its first commit. Synthesis gave 27,415 cells, 7,206 of them
registers, in 4,139.7 um2. At 52% that sets a core of 2,324 sites by 235 rows (125.50 x 63.45 um)
and a die of 127.66 x 65.61 um with its 1.08 um margin, close to the planned 127 x 64 um. The
scan swap replaced 7,194 flops and kept the 12 synchroniser stages plain.

Hard keep-out strips
--------------------

The edge strips were first placement blockages that allow no cells. Detailed placement then
stopped, because 118 row-end taps are fixed inside the strips and the legalizer counts each of them
as a fault (the lines are in the tools' log excerpts). The run reached repair, where the report
read::

    metric utilization_pct 62.21
    metric setup_wns 62.6
    metric setup_tns 0.0

The strips were made soft. Placement keeps logic out of them, and the taps may stay, so the
floorplan check now also measures how much logic was left inside a strip and fails above 20%.

First placement
---------------

With soft strips every stage ran, and the checks read::

    placement reports: pass
    pass utilization 51.99% at the floorplan
    pass keep-out: west strip 2.00 um, 4.5% of cells
    pass keep-out: east strip 2.00 um, 5.5% of cells
    pass pins: right 569 top 57 left 647 bottom 54
    pass chains: 4 chains, 7194 scan flops

Chains 0 to 2 hold channel flops only. Chain 3 ends with the 130 ring-node flops after one lockup
latch. A first version of the chain check stopped on that latch, because repair had resized it to
the next drive, and the check now takes any size of the lockup cell.

=====================  ===========  ===================
Figure                 Hard strips  Soft strips
=====================  ===========  ===================
Stage reached          repair       detailed placement
Setup WNS, func        +62.6 ps     +83.1 ps
Setup TNS, func        0            0
Setup WNS, shift       +4,804.3 ps  +4,804.5 ps
Hold WNS, func         -6.2 ps      -6.3 ps
Utilization            62.21%       62.29%
Cell area              4,922.5 um2  4,928.6 um2
=====================  ===========  ===================

The placed slack at SS is 83 ps above the period, against the target of no worse than about -60 ps.
The slowest paths, with their slack:

=======================================  ======================================  ========
Start                                    End                                     Slack
=======================================  ======================================  ========
``u_issue.write_pick_enable``            ``u_queue.waiting[41]``                 83.1 ps
``cr_ready`` (port)                      ``u_release.credits[6]``                84.7 ps
``u_queue.row_hit[8]``                   ``u_queue.waiting[31]``                 85.7 ps
``mc_rd_tag[2]`` (port)                  ``u_issue.return_valid``                88.2 ps
``u_queue.row_hit[26]``                  ``u_issue.mc_req_desc[20]``             89.5 ps
=======================================  ======================================  ========

The first and third are the insertion's dependency search, which must ignore the entry that the
same cycle's pick releases, so the pick's result runs on through 23 cells into every entry's wait
bit. The fifth is the pick itself into the east register. Both ports drive logic before their
registers (11 cells from ``cr_ready`` to the credit counter and 10 from ``mc_rd_tag`` to the read
return), although every partition input is meant to go to a flop, and they spend the 588 ps and
530 ps port budgets on it.

Not checked: the clock tree, hold repair, the fast corner, routing and parasitics, so these
slacks rest on ideal clocks and placement estimates. No SRAM or regfile is inside the partition, so
none of these figures rests on a typical-only macro model.
