Sign-off from a clean checkout, 2026-12-25
==========================================

A fresh clone of main at 0823b94, with an empty environment, HOME and build folder, ran one ``make
signoff SIGNOFF_FLAGS=--record``. That builds both levels to GDS with the ECO stage, runs the
``signoff`` command on the partition and then on the top, and then the project's own checks. The
commits after 0823b94 change only CI's job counts, the records and the README.

Two earlier starts of the same run were stopped by hand. The first, at b291761, was stopped to take
in the bench's compile change. The second, at 4ba398a, carried the out-of-line bench that the
partition's bench check then failed in CI (runs/2026-12-25-ci-time.rst), and was stopped during the
partition's sign-off.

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

Power and IR at full load
-------------------------

The four configurations of ``make power-loads`` ran by hand in the same clone on these layouts
(``signoff run signoff/LEVEL_LOAD.toml --only power,ir``), beside the top's sign-off:

=========  ===========================  ========  ============  ============
Level      Run and window               Power     IR, VDD       IR, VSS
=========  ===========================  ========  ============  ============
mcfe_chan  workload (sign-off)          4.34 mW   0.25%         0.26%
mcfe_chan  all-read, channel 0 alone    7.20 mW   0.26%         0.26%
mcfe_chan  all-write, channel 0 alone   6.81 mW   0.25%         0.26%
mcfe_top   all-read, link at full rate  303.0 mW  1.41%         1.32%
mcfe_top   all-write, link at full rate 311.4 mW  1.41%         1.33%
=========  ===========================  ========  ============  ============

The top's worst drop in every run sits on a regfile of the column farthest from the partitions (at
x = 66.4 um), a read buffer's in band 3 or a write buffer's in band 1 or 2. The macros are counted at the requirements' 2.0 and 3.0 mW. Activity comes from the
bench without cell delays, so glitch power is left out.
