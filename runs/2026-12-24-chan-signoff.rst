mcfe_chan rebuild and sign-off, 2026-12-24
==========================================

The partition was built again through routing and its views (``make route-mcfe_chan
views-mcfe_chan``) once the two-stage reset synchronizers had been committed (cafc876), with the
flow's new clock tree, report and GDS merge stages. Synthesis gave 27,676 cells, and the partition
keeps its outline of 128.25 x 65.88 um. A second build from the same sources gave the same final DEF,
abstract and timing views, byte for byte. Then one whole run of ``signoff run
signoff/mcfe_chan.toml --record`` was made on that layout. It took 20 minutes and read::

    FAIL  crossings    3 of 7 items passed, 140 s
            fail unlisted/func: 3 crossings with no [[crossing]] entry: rst_ch_n (asynchronous) to
            u_rst_ch.first_stage (clk_ch), rst_ring_n (asynchronous) to u_rst_ring.first_stage
            (clk_ring), u_rst_ch.rst (clk_ch) to u_ring_node.u_sync_to_ring.first_stage[0] (clk_ring).
            ...
            fail reset/rst_ch_n: rst_ch_n, u_rst_ch.stages: matches no crossing that an earlier entry
            has not taken; ...
    OPEN  mutants      1 of 2 items passed, 1186 s
    SIGNOFF FAIL mcfe_chan (not signed off): 24 passed; failed: crossings; open: mutants; ...

Cause
-----

The configuration's three reset ``[[crossing]]`` entries still name the stages of the three-stage
synchronizer (``u_rst_ch.stages``, ``u_rst_ring.stages`` and ``u_rst_ch.stages[2]``). The two-stage
synchronizer names them ``first_stage`` and ``rst``, so the same crossings stand unlisted and the
old entries match nothing. The entries need the new names, ``u_rst_ch.first_stage``,
``u_rst_ring.first_stage`` and ``u_rst_ch.rst``. The layout has no part in this failure. The
mutants are on the pending list. Every other check passed, the bench with all 15 items and the
gate-level simulations among them, and the run wrote its 19 figures to
``runs/signoff.csv``, which was not committed, since the run of ``make signoff`` from a clean checkout
records them again.

Figures
-------

The first column is the whole run of 2026-12-23, the second this one.

=============================  ===================  ===================
Figure                         2026-12-23           2026-12-24
=============================  ===================  ===================
Verdict                        FAIL, 20 passed      FAIL, 24 passed
Setup WNS, SS                  +61.6 ps             +60.1 ps
Hold WNS, FF                   +7.6 ps              +7.4 ps
Hold WNS, SS                   --                   +18.1 ps
Clock slew at TT               38.0 ps              42.8 ps
Clock skew                     --                   22.8 ps
Port skew, clk_ch              5.4 ps               10.9 ps
IR drop                        0.23%, 1.59 mV       0.22%, 1.56 mV
Power                          4.29 mW              4.30 mW
DRC                            0 markers beyond     0 markers beyond
                               the stock ones       the stock ones
Router violations              0                    0
=============================  ===================  ===================

Setup and hold are the same in ``func`` and ``shift`` but for the shift setup (+4,686.3 ps at SS).
The stage report of the final layout gave 236.3 um2 of hold buffers, 4.39% of the cell area against
the cap of 8%, of which 140.2 um2 end at register data inputs, 87.8 um2 at scan inputs and 8.3 um2 at
logic. ``clk_ch`` reaches its registers at up to 245.8 ps at SS with 28.3 ps of skew, and
``clk_ring`` at 90.7 ps with 2.0 ps, measured without the derates. Utilization is 67.32%.

The bench figures of this run (47.3 GB/s sustained, for example) come from runs with ``+period_ns``
set to the partition's 1.176 ns, and scale with it (59.2 GB/s times 0.941/1.176 is 47.4 GB/s), so
they are not the top's throughput and latency figures.
