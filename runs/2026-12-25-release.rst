Release 1.0, 2026-12-25
=======================

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of main, with an
empty environment, HOME and build folder, followed by ``make handoff`` in the same clone. The
sign-off ran from 08:57 to 12:51 and ended with ``make signoff: failed: none``. The clone
was made at a4f9b13 and moved forward to 874c71b while the partition's clock tree was built. The two
commits differ only in the hand-off's timing script and its table, which no stage reads, so every
stage ran on the files of 874c71b. The commits after 874c71b change only documents and records.

``--release`` applies the release bars: nothing may be open, and the run's figures are compared with
runs/signoff.csv, which the run of 0823b94 (*Sign-off from a clean checkout, 2026-12-25*) wrote. Since
0823b94 the bench gained the sweeps of the link reset alone and each channel reset alone over both
crossings, the four-state reset check also runs on the final netlists, and the hand-off gained its
SPEF with via resistances and its slack tables. No input of a layout stage changed, and both layouts
came out as on 0823b94.

Partition
---------

Its ECO found nothing below its margins (setup 114.2 ps at SS, hold 10.3 ps at FF) and copied the
database. ``signoff run signoff/mcfe_chan.toml -j 6 --release``::

    PASS  slack        30 of 30 items passed, 806 s
    PASS  coverage     3 of 3 items passed, 2057 s
    PASS  bench        15 of 15 items passed, 2645 s
    PASS  gatesim      22 of 22 items passed, 2950 s
    PASS  mutants      2 of 2 items passed, 3170 s
            note: survivor 13 (all): u_issue.stage_full[1] stuck at 1 in 'or', in the logic of u_issue.stage_full
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mcfe_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals its record: setup +116.0 ps at SS, hold +9.5 ps at FF, 4.34 mW, IR 0.26%,
27,671 cells, coverage 100% of 535 lines and 218 branches, mutants 29 of 30 and 20 of 20.

Top
---

Its ECO repaired hold at FF as on 0823b94 (560 cells added, 1,297 nets touched, 0 router violations,
setup 60.5 ps at SS and hold 6.3 ps at FF before the repair). ``signoff run signoff/mcfe_top.toml -j 6
--release``::

    PASS  crossings    12 of 12 items passed, 938 s
    PASS  bench        19 of 19 items passed, 1900 s
    PASS  gatesim      22 of 22 items passed, 4894 s
    PASS  drc          3 of 3 items passed, 6610 s
    PASS  mutants      2 of 2 items passed, 6952 s
    PASS  clocks       28 of 28 items passed, 7794 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mcfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals its record: setup +55.9 ps at SS (the bias SRAM's ``rd_out[47]`` into
``u_route.rg_rdata[1]``), hold +9.3 ps at FF, 306.0 mW, IR 1.40% on VDD and 1.32% on VSS, 53,399
cells counted by the size check, die 79,806 um2, coverage 99.93% of lines and 99.83% of branches,
mutants 26 of 30 and 19 of 20 with one more of each draw proved equivalent. The survivors are those
of *Mutant survivors and full-load windows, 2026-12-25* (1, 10, 12 and 23 over all modules, 96 in
control), so the bench's new reset sweeps caught none of them. A clean re-run of c75d234 later proved
mutant 10 equivalent and caught 27 of 30 (*Mutant survivors and full-load windows, 2026-12-25*,
section Re-run of release 1.0). The top's check ``levels`` passes
here, since the partition's whole run passed on this GDS and RTL; with ``--record`` it had nothing to
judge. The top's sign-off took 2 h 17 min.

Project's checks
----------------

``signoff checks: 7 run, failed: none`` and ``make signoff: failed: none``. Scan shift ran through
the 4 chains of the partition (7,194 flops) and the 20 of the top (51,227 flops, 16 chains through
the partitions) with no bit wrong. The four-state reset simulation found no unknown control output on
the RTL or on the final netlists (35,098 and 130,725 samples at each). Hold buffers take 3.41% and
3.23% of the standard-cell area, no cell is SLVT, and the channels are 11.88 um. The clock check
repeats the table of *Sign-off from a clean checkout, 2026-12-25* (``clk_link`` 330.4 ps of insertion
and 46.4 ps of skew at SS, 51.4 ps across the hierarchy). Flat timing: setup +60.5 ps at SS, hold
+10.3 ps at FF inside ``u_chan1``, in both modes.

Hand-off
--------

``make handoff`` in the same clone took 2 min 27 s and built every view of both levels in
``build/handoff``: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF,
the SDC of func and shift, and the hold-buffer report with its slack tables.

==============================  ============================  ============================
Worst slack, own sessions       ``mcfe_chan`` setup / hold    ``mcfe_top`` setup / hold
==============================  ============================  ============================
func, SS                        114.4 / 19.9 ps               60.5 / 35.2 ps
func, FF                        326.0 / 10.3 ps               276.9 / 10.5 ps
shift, SS                       4,712.5 / 19.9 ps             4,306.9 / 35.2 ps
shift, FF                       4,826.0 / 10.3 ps             4,635.8 / 10.5 ps
==============================  ============================  ============================

Hold is met in both modes at both corners. These sessions read the hand-off's netlist and SPEF with
one corner loaded. At the partition they agree with the sign-off within 1.6 ps (setup 116.0 ps,
hold 9.5 ps there). At the top they read 4.6 ps more setup at SS and 1.2 ps more hold at FF than
the sign-off (55.9 and 9.3 ps), whose figures are the ones signed off. The cause of that difference
was not traced.

In shift the least slack between two clocks of the top is 21.4 ps of hold, from ``clk_ring`` to
``clk_ch0`` at FF, and the least setup slack 4,306.9 ps. Paths between two channel clocks pass only
through lockup latches and hold about 5 ns. In the partition the paths between ``clk_ch`` and
``clk_ring`` hold 124.2 and 38.7 ps. The hold-buffer areas are those of the project's check (3.41%
and 3.23%).

Power and IR at full load
-------------------------

``make power-loads`` then ran in the same clone (``THREADS=3``, four runs at once, 28 min) and
repeated the figures of 0823b94:

=========  ============================  =========  ==========  ==========
Level      Run and window                Power      IR, VDD     IR, VSS
=========  ============================  =========  ==========  ==========
mcfe_chan  all-read, channel 0 alone     7.20 mW    0.26%       0.26%
mcfe_chan  all-write, channel 0 alone    6.81 mW    0.25%       0.26%
mcfe_top   all-read, link at full rate   303.0 mW   1.41%       1.32%
mcfe_top   all-write, link at full rate  311.4 mW   1.41%       1.33%
=========  ============================  =========  ==========  ==========

Not run for the release: timing with real memory views, a capture mode with test patterns, and
dynamic IR.

CI
--

A clean clone of a4f9b13, whose CI steps equal those of 874c71b, ran ``.ci/run`` with an empty
environment and HOME on cores beside the release run's layout: ``7 passed, 0 failed, 1132 s``.
