Shift skew allowance on release 1.1, 2026-12-25
================================================

Release 1.1 let the chiplet skew its six clock ports by only about 22 ps in shift, the least
hold slack between two different clocks in its hand-off report (22.9 ps from ``clk_ch0`` to
``clk_link`` and from ``clk_ring`` to ``clk_ch0`` at FF). The shift constraints of both levels now
carry an allowance of 50 ps as hold uncertainty between every two different clocks, 58 ps with
the 8 ps that every clock has (*pavonite-mcfe specification*, section Clocks).

The flat-timing check was run once with the new top constraints on release 1.1's routed layouts
(the clean build of c96cd19, top netlist and SPEF of the ECO's database, partition netlist and
SPEF of its final database), in the same four sessions as the sign-off's own checks. Only the
top's constraints differed from those of the release. Shift at FF fails, as it must::

    func slow setup: worst 60.3 ps, total 0.0 ps
    func slow hold: worst 19.9 ps, total 0.0 ps
    func fast hold: worst 10.1 ps, total 0.0 ps
    shift slow setup: worst 4306.9 ps, total 0.0 ps
    shift slow hold: worst 1.9 ps, total 0.0 ps
    shift fast hold: worst -27.7 ps, total -2904.8 ps
    FAIL shift fast hold: worst -27.7 ps, total -2904.8 ps

The worst paths run from the partitions' scan inputs, whose external delay counts from
``clk_ring``, to the first flop of a chain in ``clk_chN``, and from the crossing unit's FIFO words
and Gray pointers to the registers and synchronizer stages of the other clock::

    -27.7  scan_in[7] -> u_chan0/u_issue.g_stage[1].beat_data[68]$_DFF_P_/SI
    -27.3  scan_in[4] -> u_chan0/u_issue.wd_skid_data[72]$_DFF_P_/SI
    -24.3  g_band[0].u_xing.u_completion_fifo.wr_gray[0] -> ...u_sync_wr_pointer/first_stage[0]
    -23.4  g_band[0].u_xing.u_completion_fifo.g_word[1].value[16] -> ...u_response.xr_tag[9]

The first of them reads, at FF::

    clock clk_ring (rise edge)            127.2  (propagated)
    scan_in[7] (in) ... hold7627/Y        224.7
    clock clk_ch0 (rise edge)             184.8  (propagated)
    inter-clock uncertainty                58.0
    library hold time                       9.8
    slack (VIOLATED)                      -27.7

A reading of the top alone on its hand-off netlist and SPEF, in shift at FF with the same
constraints, found 341 endpoints below zero: 156 in ``clk_link``, 74 in ``clk_ch0`` (four of them the scan
inputs of ``u_chan0``), 27 in ``clk_ch1``, 24 in ``clk_ch2`` and 60 in ``clk_ch3``. These are few and short, so hold repair against the allowance was chosen over any
exception in shift. The layouts of release 1.2 are repaired against it at both levels.
