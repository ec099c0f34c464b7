Release 1.2 layouts, 2026-12-25
===============================

Release 1.2 lays both levels out again from sources that carry the channel and bank hash, with the
50 ps clock-port allowance in shift and the spare gate groups. The runs below were made in the
working build, each from synthesis, pinned to six cores beside other work.

Partition
---------

The partition's RTL is unchanged, and its netlist is the same file as release 1.1's. Its first
layout with spares and the allowance met timing at once. The spares stage put 15 groups (195 cells,
17.5 um2, 0.35% of the standard-cell area) on the 30 um grid and needed no group beyond it, and the
farthest register lies 19.4 um from a spare after legalization. Hold repair added 1,785 cells against
1,857 in release 1.1. With the exception on the scan flops' D pins (below) it added 1,726, and 1,715 in a rebuild after a
setting that changes no command was added to the level, so the partition's layout does not repeat
exactly between such runs.

Top
---

The top took four layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 10 10 18

   * - Layout
     - Hold cells at the tree
     - Setup, tree (ps)
     - Setup, global route
     - Setup, final
     - Hold, final
     - End
   * - Release 1.1's flow (release 1.0's top)
     - 3,475
     - +34.5
     - +27.0
     - +60.5
     - +10.3
     - GDS
   * - A: spares and the allowance
     - 6,695
     - +0.6
     - +0.5
     - +10.3
     - +11.5
     - GDS
   * - B: A, and no hold check from another clock into a scan flop's D pin in shift
     - 6,429
     - +22.1
     - --
     - +15.4 (ECO)
     - +12.1 (ECO)
     - stopped at the final stage
   * - C: B, ``clk_link``'s gates as ICGx2
     - 5,234
     - +30.6
     - +14.2
     - --
     - --
     - stopped in detailed routing
   * - D: C, scan links moved back onto their register's net
     - 3,913
     - +19.7
     - +27.9
     - +49.8
     - +14.2
     - GDS, signed off below

Setup is the flow's figure at SS in func and hold the worst of SS and FF in both modes.

In A, hold repair put three hold buffers (118 ps) in front of the D pins of the response unit's tag
registers, which the completion FIFO's words reach from ``clk_chN`` in shift. The same pins end
link-to-link paths in func, whose setup fell to +0.6 ps. A scan flop's D pin is not selected while
``scan_en`` is 1, so nothing it samples in shift is used. The shift constraints of both levels now
leave out hold from another clock into the D pins of the scan flops, found by their cell and by the
clock of their register (B). The scan inputs, the lockup latches and every plain register, the
synchronizer stages of the top among them, keep the allowance. The scan shift check, which flushes
every chain with the D pins driven by the shifted state, covers the exception.

B still added about twice release 1.1's hold cells. A count of the cells in front of each kind of
pin on the tree's database gave 3,642 in front of scan inputs against 1,327 in release 1.1, and
3,422 of them on links from ``clk_link`` to ``clk_link``. Release 1.1's and release 1.2's
constraints gave the same count of such links below the margin on the same database (3,129), so
the layout, not the allowance, was the cause. The tree stage orders each run of flops linked QN to
SI directly by leaf clock net, so that a link's two flops share a leaf. In the respin, setup repair
before the tree had put 468 scan inputs behind buffers of their register's output net, which cut
the chains into 266 runs where release 1.1 had 22, and only 17,708 of 21,964 links shared a leaf
against 20,543 of 22,428. The repair's option to add no buffers did not stop it (C, 2,831 buffers
added). The tree stage now moves such a scan input back onto its register's own output net before
it orders the runs (D: 4 inputs moved, 18 runs, 20,529 of 22,433 links on one leaf), and hold repair
added 3,913 cells.

``clk_link``'s gates were built as ``ICGx2_ASAP7_75t_R`` from C on, as the trace in *Clock insertion
and hand-off setup traces, 2026-12-25* proposed (116 gates). The channel clocks' gates keep the RTL's
size, because their top trees are balanced to the partitions' insertion.

Spares in D: 57 groups (741 cells, 66.5 um2, 0.44% of the standard-cell area), all on the grid; the
farthest register lies 21.0 um from a spare. A and B had 53 groups, since their placement differed.

Sign-off in the working build
-----------------------------

The sign-offs below ran without ``--record``, so the record item compares every figure with release
1.1's rows of runs/signoff.csv and fails where the respin moved one. The release's own ``make
signoff`` writes the new rows.

The partition's first sign-off started at 22:48 on the layout of 22:39 while the top's build of
22:53 rebuilt the partition from the clock tree on, after the tree stage's change, so its items read
two layouts. It was set aside and run again on the rebuilt layout (23:53 to 00:43)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       16 of 25 items passed
            fail setup_slack_ns: 0.05417, recorded as 0.11597 (within 0.0235)
            fail bench_full_link_from_ns: 1515.8, recorded as 710.3 (within 14.2)
    SIGNOFF FAIL mcfe_chan (not signed off): 27 passed; failed: record

Every item but the record passed: setup +54.2 ps, hold +13.1 ps, coverage 100% of lines and
branches, mutants 29 of 30 and 20 of 20, power 4.32 mW, IR drop 0.21%. The record's other misses are
the full-load windows, which the 4 GB phase at the start of allread moved by about 800 ns, the
exception count (12 for 11, the D-pin exception), and the wire length. The worst setup path is now
the west input ``cr_ready`` into ``u_issue.mc_rd_ready`` through a hold buffer of 47.8 ps that the
input's minimum delay of 0 needs; release 1.1 read +116.0 ps on another path.

The top's sign-off ran from 23:21 to 02:00 on layout D::

    PASS  slack        36 of 36 items passed
    PASS  clocks       28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail mcfe_chan: no run of its own has judged this GDS
    FAIL  record       17 of 25 items passed
            fail power_mw: 289.36, recorded as 306.05 (within 6.12)
    SIGNOFF FAIL mcfe_top (not signed off): 28 passed; failed: levels, record

Setup is +54.8 ps at SS (``ch0_req_ready`` into ``u_chan0``; release 1.1 +55.2 ps) and hold +14.0
ps at FF (a synchronizer stage; release 1.1 +10.5 ps), in both modes. Coverage is 99.93% and 99.83%,
mutants 26 of 30 and 19 of 20 with release 1.1's survivors (1, 10, 12 and 23; 96 in control), IR
drop 1.40%. The levels item needs a passing run of the partition, and its power item ran while the
partition's second run was still going, so the partitions counted by their Liberty alone, 17.4 mW
less than with their own runs. Both follow from running the levels side by side without
``--record``; the release's ``make signoff`` runs the partition first and records it.

The project's seven checks passed on layouts D and the rebuilt partition (23:36 to 23:43):

=======================================  ==================  ==================
Figure                                   Release 1.1         Release 1.2
=======================================  ==================  ==================
Top setup, SS (sign-off)                 +55.2 ps            +54.8 ps
Top hold, FF (sign-off)                  +10.5 ps            +14.0 ps
Partition setup, SS (sign-off)           +116.0 ps           +54.2 ps
Partition hold, FF (sign-off)            +9.5 ps             +13.1 ps
Flat setup, SS                           +60.3 ps            +34.5 ps
Flat hold, FF, both modes                +10.1 ps            +13.4 ps, with the allowance
Least hold between clocks in shift, FF   22.9 ps, no allow.  13.2 ps beyond 50 ps
Hold-buffer share, partition / top       3.41% / 3.23%       3.83% / 3.03%
clk_link insertion / skew, SS            330.4 / 46.4 ps     322.8 / 42.2 ps
Partition clk_ch insertion / skew        255.0 / 26.7 ps     254.2 / 33.5 ps
Skew across the hierarchy                51.4 ps             60.4 ps
Top placed cells / partition cells       92,309 / 34,937     93,463 / 35,006
Spares, partition / top                  none                195 / 741 cells, 0.35% / 0.44%
Power, workload, partition / top         4.35 / 306.1 mW     4.32 / 289.4 mW (partitions left out)
Power, all-read / all-write, top         303.0 / 311.4 mW    303.5 / 312.1 mW
IR drop, partition / top                 0.26% / 1.40%       0.21% / 1.40%
=======================================  ==================  ==================

Release 1.1's full-load power is that of release 1.0's layouts. ``make power-loads`` ran on the
working build's layouts (THREADS=3, 23:55 to 01:34): partition 7.14 mW all-read and 6.75 mW
all-write, IR 0.22%; top 303.5 and 312.1 mW, IR 1.41%.

CI ran on a clean clone of 15a3993 with an empty environment and HOME on three cores beside the
sign-offs: 7 passed, 0 failed, 2,433 s.
A second clean clone, of 664268a, ran it alone on the machine after the sign-offs: 7 passed, 0
failed, 859 s.

Not run: release 1.2's ``make signoff`` from a clean checkout alone on the machine, ``signoff run
--release``, ``make handoff`` from that checkout (the working build's hand-off ran at 23:44 and
gave the shift pair figures above), tests for the top's surviving mutants, and the protocol models
(unchanged).
