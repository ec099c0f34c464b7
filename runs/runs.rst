Runs
====

Slack is setup at SS with the derates and uncertainty of the SDC, in ``func``, with ideal clocks and
placement parasitics. Hold is before the clock tree, so its misses are those of the input ports at a
minimum delay of 0 and are not yet repaired. Area is the standard-cell area without taps. No run has
been routed, so overflow and DRC count are not measured.

=================================  =========  ======================  ========  ========  =========  ========  =====  ==========
Run                                Level      Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=================================  =========  ======================  ========  ========  =========  ========  =====  ==========
2026-12-23 hard keep-out strips    mcfe_chan  repair                  +62.6     0         -6.2       --        --     4,922.5
2026-12-23 first placement         mcfe_chan  detailed placement      +83.1     0         -6.3       --        --     4,928.6
2026-12-23 early sign-off          mcfe_chan  early sign-off          --        --        --         --        --     --
=================================  =========  ======================  ========  ========  =========  ========  =====  ==========

Records:

- ``2026-12-23-chan-placement.rst``: the first two rows.
- ``2026-12-23-chan-early.rst``: the early sign-off on the placed partition.
