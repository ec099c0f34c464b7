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
