Whole sign-off from a clean checkout, 2026-12-24
================================================

``make signoff`` was run in a fresh clone of main, with an empty environment and an empty build
folder, on the RTL of 3876654. It builds the partition to GDS and its views, runs the sign-off
command on it with ``--record``, then builds and judges the top, and last runs the project's own
checks. Four invocations were needed in the same clone, each after a fix to the flow or the Makefile
had been committed and pulled. Each later invocation rebuilt only what the fix touched, since the
stages are redone by the content of their sources, so the final state is what a single run of
7b2d978 builds. ``make handoff`` then gathered the views of both levels.

First invocation (c57e2e9)
--------------------------

The partition routed clean and its sign-off ended OPEN, with every check passed but the mutants.
The top stopped in its clock tree stage::

    Error: clock_tree.tcl, 119 block insertion: no template scalar in the view of mcfe_chan

The view rules chose their database when make read the Makefile, when the partition had no routed
database yet, so its timing views came from the placement and held no clock insertion. The views now
come from the stage that ``VIEW_STAGE`` names (the routed one unless CI asks for the placed one), and
the stamp holds that stage.

Second invocation (2e6293a)
---------------------------

The top routed clean with +47.1 ps of setup and +7.1 ps of hold, but its hold buffers took 10.22%
of its standard-cell area against the cap of 10%, 1,349 um2 of them on scan inputs::

    hold buffers scan          16906 cells    1349.0 um2    8.20%
    FAIL hold buffers: mcfe_top 10.22% of standard-cell area, cap 10%

The chains are stitched by place before the tree, so only 4,774 of the top's 22,230 direct scan
links joined flops on one leaf buffer. Every other link was a shift-mode hold path across leaves
that lie up to 48 ps apart. The clock tree stage now keeps the two ends of each run of directly linked
flops and orders the rest by leaf net. The route report's bound also kept the sign-off command from
running, so ``signoff-LEVEL`` now needs only the layout and the stage reports' bounds are judged
among the project's checks.

Third invocation (9c97283)
--------------------------

With the ordering 19,591 of 22,232 top links share a leaf, and the partition 6,391 of 7,134. The top's
hold buffers fell to 3.35% and the partition's from 4.39% to 3.22%. The partition was built again
from its clock tree and its sign-off ended OPEN on the mutants alone. The top's sign-off ended in
FAIL on the locked port entry ``ch?_*`` only, with the mutants and the partition's OPEN level open.
Two of the project's checks failed. The scan shift check stopped in the partition::

    FAIL scan shift: mcfe_chan: chain from scan_in[0] stops at net _02789_ after 447 flops

Timing repair had moved the scan input behind a pair of inverters, one of them a CKINVDCx16, which
the tracer did not take for an inverter. With CKINV cells traced, every chain shifts without an error.
Flat timing and the top's stage report read hold at the link input ports as a miss, while sign-off
passed it:

=========================  ===========
Hold at FF, skid_data      Slack
=========================  ===========
Sign-off                   +2.3 ps
Stage report               -0.2 ps
Flat timing                -0.6 ps
=========================  ===========

These paths had lost 10 ps from the global routes to extraction, so the top repairs hold with a
margin of 15 ps in place of 10.

Fourth invocation (7b2d978)
---------------------------

The top was built again from its floorplan and signed off, and the project's checks and the
hand-off were run. The sign-off command read::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      0 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    FAIL  sdc          24 of 25 items passed
            fail unmatched: 1 tighter limits bind nothing ...: [[timing.port]] ch?_* matches no port
    OPEN  levels       0 of 1 items passed
            fail mcfe_chan: build/signoff/mcfe_chan/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL mcfe_top (not signed off): 26 passed; failed: sdc; open: mutants, levels

Of the project's checks, six passed and one failed::

    func slow clk_ch0    level        1024     323.3     352.3    29.0  over 80 ps skew or 350 ps insertion
    func slow clk_ch0    hierarchy    8093     323.3     373.0    49.7  pass
    signoff checks: 7 run, failed: check-clock-tree

The top's ``clk_ch0`` registers sit in the crossing unit west of ``u_chan0`` and are balanced to the
partition's registers behind its pin, so their insertion follows the partition's. The third
invocation read 349.1 ps for the same tree. The 350 ps limit within a level is missed by 2.3 ps,
while the clock's insertion across the hierarchy, 373.0 ps, meets the 600 ps limit for a clock that
crosses the hierarchy. Both the miss and the locked ``ch?_*`` entry are listed in
``signoff/pending``.

Bench checks and the partition's sign-off (4684380)
---------------------------------------------------

The bench then gained checks of the pick order, of link resets over reads, held descriptors and write
bursts, and of bias-table addressing. On the same layouts ``signoff run --only bench,coverage,mutants``
read::

    mcfe_chan  PASS  mutants      2 of 2 items passed   (28 of 30 caught, control 20 of 20)
    mcfe_top   PASS  mutants      2 of 2 items passed   (27 of 30 caught, 2 equivalent, control 17 of 20)

The bench figures were unchanged. The partition's whole sign-off, run again with ``make
signoff-mcfe_chan`` in the same clone, read ``SIGNOFF PASS mcfe_chan: 26 passed``, and ``signoff run
signoff/mcfe_top.toml --only levels`` then passed. The top's whole run was not repeated, so its
last verdict stays the FAIL above, with its mutants and levels items since passed in runs of their
own.

Figures
-------

Sign-off figures are at SS for setup and FF for hold, the worst of both modes.

===============================  ===================  ===================
Figure                           mcfe_chan            mcfe_top
===============================  ===================  ===================
Verdict                          PASS (4684380)       FAIL (sdc), open
Synthesized cells                27,676               53,307
Die                              128.250 x 65.880 um  247.968 x 321.840 um
Setup slack                      +54.7 ps             +24.1 ps
Hold slack                       +9.7 ps              +1.8 ps
Flat timing, setup and hold      --                   +8.0 ps, +2.5 ps
Hold buffers                     170.0 um2, 3.22%     509.3 um2, 3.31%
Clock insertion, level, SS       257.1 ps (clk_ch)    352.3 ps (clk_ch0)
Clock skew, level, SS            29.3 ps              47.8 ps (clk_link)
Hierarchy skew, SS               --                   69.0 ps (clk_ch2)
Clock slew at TT                 48.7 ps              41.9 ps
IR drop                          0.19% (limit 1%)     1.40% (limit 2%)
Power, workload at TT            4.29 mW              303.0 mW
DRC beyond the stock markers     0                    0
Router violations                0                    0
Mutants caught                   93.3%, control 100%  90%, control 85%
Coverage, lines and branches     100%, 100%           99.93%, 99.83%
===============================  ===================  ===================

The regfiles and SRAMs have a typical view only, and the top is timed with the partition's views,
so the top's timing figures that pass through them are estimates.

Not run
-------

The partition's whole sign-off was not repeated in the fourth invocation, since its layout had not
changed, and the top's ``levels`` check read the third invocation's report of it. Antennas are not
judged, since the kit has no antenna rules.
