Sign-off from a clean checkout, 2026-12-25
==========================================

A fresh clone of main at 0823b94, with an empty environment, HOME and build folder, ran one ``make
signoff SIGNOFF_FLAGS=--record`` from 04:48 to 08:07 and ended with ``make signoff: failed: none``. That builds both levels to GDS with the ECO stage, runs the
``signoff`` command on the partition and then on the top, and then the project's own checks. The
commits after 0823b94 change only CI's job counts, the records and the README.

Two earlier starts of the same run were stopped by hand. The first, at b291761, was stopped to take
in the bench's compile change. The second, at 4ba398a, carried the out-of-line bench that the
partition's bench check then failed in CI (*CI time and the bench's compile*), and was stopped
during the partition's sign-off.

Partition
---------

The partition's layout came out as on 8a0913c: its ECO found nothing below its margins and copied
the database. ``signoff run signoff/mcfe_chan.toml -j 6 --record``::

    PASS  slack        30 of 30 items passed, 563 s
    PASS  bench        15 of 15 items passed, 2009 s
    PASS  gatesim      22 of 22 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 2856 s
            note: survivor 13 (all): u_issue.stage_full[1] stuck at 1 in 'or', in the logic of u_issue.stage_full
    SIGNOFF PASS mcfe_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +116.0 ps at SS (``cr_ready`` into ``u_release.credits[6]``), hold +9.5 ps at FF
(``u_queue.g_payload[12].entry_desc[51]`` into the scan input of ``u_issue.wd_skid_data[116]``),
4.34 mW on the workload, IR 0.25% on VDD and 0.26% on VSS, 27,671 cells counted by the size check,
coverage 100% of 535 lines and 218 branches, mutants 29 of 30 and 20 of 20 with the bench of this
commit.

Top
---

The top's layout came out as on 8a0913c. Its ECO repaired hold at FF as then::

    eco: fast setup 270.1 ps, hold 6.3 ps
    eco: to repair: hold {fast shift_fast}
    eco: 560 cells added, 1297 nets touched, 0 wires taken up
    eco: 0 router violations

``signoff run signoff/mcfe_top.toml -j 6 --record``::

    PASS  crossings    12 of 12 items passed, 707 s
    PASS  bench        19 of 19 items passed, 2408 s
    PASS  gatesim      22 of 22 items passed, 3657 s
    PASS  drc          3 of 3 items passed, 5221 s
    PASS  mutants      2 of 2 items passed, 5466 s
    PASS  clocks       28 of 28 items passed, 6693 s
    PASS  sdc          25 of 25 items passed, 6698 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +55.9 ps at SS (the bias SRAM's ``rd_out[47]`` into ``u_route.rg_rdata[1]``), hold +9.3 ps
at FF in both modes (``lnk_rx_data[110]`` into ``u_flit_rx.skid_data[110]``), 306.0 mW on the
workload, IR 1.40% on VDD and 1.32% on VSS, 53,399 cells counted by the size check (53,449
synthesized), die 79,806 um2, coverage 99.93% of lines and 99.83% of branches (the one line missed
is ``mcfe_flit_rx.sv:73``), mutants 26 of 30 and 19 of 20 with one more of each draw proved
equivalent. The survivors are those of *Mutant survivors and full-load windows, 2026-12-25* (1, 10,
12 and 23 over all modules, 96 in control).

Own checks
----------

``signoff checks: 7 run, failed: none``. Scan shift ran through 4 chains (7,194 flops) in the
partition and 20 (51,227 flops) in the top. No control output was unknown after reset (35,098 and
130,725 samples). Hold buffers take 3.41% and 3.23% of the standard-cell area, no cell is SLVT,
and the channels are 11.88 um. Clock tree at SS:

==========  =========  ===============  ==========
Clock       Scope      Insertion (ps)   Skew (ps)
==========  =========  ===============  ==========
clk_ch      partition  255.0            26.7
clk_link    top        330.4            46.4
clk_ch0-3   top        290.0 to 311.9   24.8 to 33.3
clk_ch0-3   hierarchy  314.3 to 322.6   40.7 to 51.4
==========  =========  ===============  ==========

Flat timing with the four partition copies: setup +60.5 ps at SS, hold +10.3 ps at FF inside
``u_chan1`` and ``u_chan3`` (``u_queue.g_payload[12].entry_desc[51]`` into the scan input of
``u_issue.wd_skid_data[116]``, as in the partition alone) and +10.5 ps in the top
(``lnk_rx_data[110]`` into ``u_flit_rx.skid_data[110]``).

Every figure equals that of the layouts of 8a0913c, since no input of a layout stage changed. The
bench's change shows only in the sign-off's control mutants (19 of 20 against 17 of 20 with the
bench of 8a0913c).

Power and IR at full load
-------------------------

The four configurations of ``make power-loads`` ran by hand in the same clone on these layouts
(``signoff run signoff/LEVEL_LOAD.toml --only power,ir``), beside the top's sign-off:

=========  ============================  ========  ============  ============
Level      Run and window                Power     IR, VDD       IR, VSS
=========  ============================  ========  ============  ============
mcfe_chan  workload (sign-off)           4.34 mW   0.25%         0.26%
mcfe_chan  all-read, channel 0 alone     7.20 mW   0.26%         0.26%
mcfe_chan  all-write, channel 0 alone    6.81 mW   0.25%         0.26%
mcfe_top   all-read, link at full rate   303.0 mW  1.41%         1.32%
mcfe_top   all-write, link at full rate  311.4 mW  1.41%         1.33%
=========  ============================  ========  ============  ============

The top's worst drop in every run sits on a regfile of the column farthest from the partitions (at
x = 66.4 um), a read buffer's in band 3 or a write buffer's in band 1 or 2. The macros are counted
at the specification's 2.0 and 3.0 mW. Activity comes from the bench without cell delays, so glitch
power is left out.
