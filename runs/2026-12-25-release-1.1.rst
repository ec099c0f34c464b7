Release 1.1, 2026-12-25
=======================

The release run is one ``make signoff`` from a fresh clone of main at c96cd19, with an empty
environment, HOME and build folder, pinned to six cores, beside the ECO level's sign-off on the
working build and a CI trial. It ran from 16:36 to 20:05 (3 h 29 min) and ended with ``make signoff:
failed: none``. ``make signoff`` now builds the partition and release 1.0's top from the unpatched
sources, proves release 1.0's placed top equal to its RTL, makes the ECO on release 1.0's routed
top, and signs off the partition and the ECO's top with the project's checks on their layouts.

Partition
---------

Its layout came out as in release 1.0, and ``signoff run signoff/mcfe_chan.toml -j 6 --record``
gave::

    PASS  slack        30 of 30 items passed, 517 s
    PASS  bench        15 of 15 items passed, 1787 s
    PASS  mutants      2 of 2 items passed, 3328 s
    SIGNOFF PASS mcfe_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals release 1.0's (setup +116.0 ps at SS, hold +9.5 ps at FF, 4.34 mW, IR 0.26%).

Release 1.0's top
-----------------

The top was built to its final stage from the unpatched RTL, as in release 1.0, and its netlist at
detailed placement was proved equal to release 1.0's RTL (``make equivalence-mcfe_top``)::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 40

Its own sign-off was not run again; release 1.0's stays on record.

ECO and the released top
------------------------

The ECO stage repeated the working build's run exactly: the same ten gates at the same places, 66
fill cells taken out, 22 nets touched, 0 router violations, nothing to repair, and setup 60.3 ps at
SS and hold 10.3 ps at FF in its own sessions (*Release 1.1 hash ECO, 2026-12-25*). The patched
copy's synthesis reported 53,422 cells. ``signoff run signoff/mcfe_top_eco.toml -j 6 --record``::

    PASS  frozen       6 of 6 items passed, 729 s
    PASS  equiv        6 of 6 items passed, 1014 s
    PASS  bench        19 of 19 items passed, 1986 s
    PASS  slack        36 of 36 items passed, 2078 s
    PASS  rtl          6 of 6 items passed, 2121 s
    PASS  coverage     3 of 3 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 5502 s
    PASS  mutants      2 of 2 items passed, 5696 s
    PASS  clocks       28 of 28 items passed, 6439 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS mcfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found ports, pins, pin order, outline, clock tree and placement unchanged since
release 1.0's routed top. The ECO's figures and goals:

==============================  =========  =====================
Figure                          value      goal
==============================  =========  =====================
cells_added                     10         at most 12
cells_removed                   0          at most 0
cells_resized                   0          --
cells_moved                     0          at most 0
nets_rerouted                   34         at most 36
bench_alias_read_gbps           59.46      at least 51.0
==============================  =========  =====================

Setup +55.2 ps at SS, hold +10.5 ps at FF, 306.1 mW, IR 1.40%, coverage 99.93% of lines and 99.83%
of branches of the patched copy, mutants 26 of 30 and 19 of 20 with release 1.0's survivors. The
rows it wrote to runs/signoff.csv equal, row for row, those of the working build's run, and the
partition's rows equal release 1.0's.

Project's checks
----------------

``signoff checks: 7 run, failed: none``, on the partition's layout and the ECO's. Scan shift through
the 4 chains of the partition (7,194 flops) and the 20 of the top (51,227 flops) with no bit wrong.
The four-state reset simulation found no unknown control output on the RTL (the patched copy for the
top) or on the final netlists (35,098 and 130,725 samples). Hold buffers 3.41% and 3.23%, no SLVT
cell, channels 11.88 um. Clocks: ``clk_link`` 330.4 ps of insertion and 46.4 ps of skew at SS,
51.4 ps across the hierarchy (``clk_ch1``), as in release 1.0. Flat timing: setup +60.3 ps at SS, hold
+10.1 ps at FF (``lnk_rx_data[110]`` into ``u_flit_rx.skid_data[110]``), in both modes.

Release bars
------------

``signoff run --release`` needs the level's rows in runs/signoff.csv, which the clean run wrote
while it ran, so it ran on the working build, whose partition and release 1.0 top are release 1.0's
run's databases and whose ECO level equals the clean run's. ``signoff run signoff/mcfe_chan.toml
--release -j 3``::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mcfe_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/mcfe_top_eco.toml --release -j 6`` (18:51 to 20:42)::

    PASS  frozen       6 of 6 items passed, 826 s
    PASS  slack        36 of 36 items passed, 2199 s
    PASS  mutants      2 of 2 items passed, 5979 s
    PASS  clocks       28 of 28 items passed, 6687 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mcfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure lies within the record, and the mutants are again 26 of 30 and 19 of 20.

Hand-off
--------

After the run the clone was moved to a553c4f, whose hand-off takes its SPEF from OpenROAD's
extractor, as the sign-off does, and ``make handoff`` then took 6 min 45 s. It built in
``build/handoff/mcfe_chan`` and ``build/handoff/mcfe_top_eco`` the GDS, LEF abstract, Liberty at
the slow, typical and fast corners, netlist, SPEF, the SDC of func and shift, and the hold-buffer
report with its slack tables, the top's from the ECO's database.

==============================  ============================  ============================
Worst slack, own sessions       ``mcfe_chan`` setup / hold    ``mcfe_top`` setup / hold
==============================  ============================  ============================
func, SS                        115.8 / 20.1 ps               55.2 / 35.1 ps
func, FF                        326.8 / 9.5 ps                265.7 / 10.8 ps
shift, SS                       4,710.8 / 20.1 ps             4,312.3 / 34.0 ps
shift, FF                       4,824.6 / 9.5 ps              4,636.9 / 10.8 ps
==============================  ============================  ============================

With the new SPEF the sessions agree with the sign-off in setup at SS (116.0 and 55.2 ps there) and
within 0.3 ps in hold at FF (9.5 and 10.5 ps there), where the register of the clock's mean arrival
is picked by each session on its own (*pavonite-mcfe integration*, section Hand-off views). Release
1.0's hand-off had read the top 4.6 ps better in setup. FF setup reads 265.7 ps against the
sign-off's 280.1 ps. On release 1.0's layout the two timers were seen to take the reference
register of an output budget differently (an early capture clock with pessimism removed in the
hand-off's timer, the late arrival in the sign-off's: 264.2 against 289.3 ps on ``lnk_tx_data[42]``
at FF), which may be the cause here too. The hand-off's worst FF setup path was not read. In shift the least slack between two clocks of the top is 22.9 ps of hold, from
``clk_ch0`` to ``clk_link`` and from ``clk_ring`` to ``clk_ch0`` at FF (21.4 ps on release 1.0's
SPEF).

CI
--

A clean clone of c96cd19 ran ``.ci/run`` with an empty environment and HOME on three cores shared
with the two sign-off runs: ``8 passed, 0 failed, 3147 s``. A clean clone of a553c4f, whose CI steps
are the same, ran it again on nine cores beside the release bars' run on the working build: ``8
passed, 0 failed, 949 s``, of which the sources' sign-off of the ECO's top took 947 s in the
background. CI was not timed alone on the machine.
