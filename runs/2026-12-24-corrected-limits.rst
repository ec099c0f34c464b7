Top sign-off under the corrected limits, 2026-12-24
===================================================

The corrected limits name the controller ports ``ch0_*`` to ``ch3_*``, set the top's planned size to
54,000 cells and add a goal on ``die_area_um2`` at each level (8aefbe8). The project's own entry for
those ports was removed. ``make signoff-mcfe_top`` then ran the whole sign-off on the top's layout of
the 6376c41 flow, unchanged, without ``--record``, with the partition's run of the same clone::

    PASS  sdc          25 of 25 items passed
            (unmatched: 0 tighter limits bind nothing)
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS mcfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing failed, so no class needed a fix on this layout. Its figures are those of the earlier run
(*Whole sign-off with fenced crossing units, 2026-12-24*): setup +29.3 ps at SS on ``ch3_rd_tag``
into ``u_chan3``, hold +3.7 ps at FF on ``lnk_rx_data`` into ``u_flit_rx``, IR drop 1.40%, 305.3 mW
on the workload at TT, die 79,806 um2 against the goal of 79,807 um2, mutants 26 of 30 and 17 of 20
in control. The run took 2 hours 14 minutes beside a layout build and the bench work, against about
110 minutes alone.

The thin hold at the link inputs was taken up next (*Link input hold and the ECO stage,
2026-12-24*).
