Spare-cell checks and the shift hold report, 2026-12-25
=======================================================

Release 1.2 adds groups of spare gates to both levels and an allowance of 50 ps for skew between
clock ports in shift. Three project scripts were extended for them and tried on release 1.1's
layouts, on the first release 1.2 layouts of both levels and on copies made to fail. Every run below used the command lines of the Makefile's
recipes, typed out or through a check's own target, in the working build folder. None of them was a
``make`` run of a place or hand-off target.

Spread of the spares
--------------------

The placed check of ``make place-LEVEL`` now reads the cells named ``spare_*``, counts their groups
and measures from the center of every register (a flop, latch or clock gate of the kit) to the
center of the nearest spare. The spares are binned on a 25 um grid, and each register searches
rings of bins outward until no nearer spare can remain. A level without spares fails, and so does
a register with no spare within 25 um, with the five farthest named.

On release 1.1's placed partition and top, which hold no spares, both levels failed::

    pass chains: 4 chains, 7194 scan flops
    FAIL spares: none in mcfe_chan
    floorplan check: 1 failures
    pass chains: 4 chains, 22451 scan flops
    FAIL spares: none in mcfe_top
    floorplan check: 1 failures

On the first placed partition of release 1.2 the rule passed, and on a copy of it with groups 0, 1
and 2 deleted by odb it failed::

    info spares: 15 groups, 195 cells, 7259 registers, farthest 19.4 um from a spare
    pass spares: every register within 19.4 um of a spare, reach 25 um

    info spares: 12 groups, 156 cells, 7259 registers, farthest 43.1 um from a spare
    FAIL spares: u_release.cr_word\[3\]$_SDFF_PP0_ is 43.1 um from the nearest spare
    FAIL spares: u_release.done_slot\[1\]\[1\]$_DFFE_PP_ is 42.7 um from the nearest spare
    ...
    FAIL spares: 1451 registers have no spare within 25 um, the farthest 43.1 um

A search of every register against every spare on the same copy gave 43.05 um and 1,451 registers,
as the binned search did. The first placed top of release 1.2 passed, and the whole check took 16 s
against 13 s on release 1.1's top without spares::

    info spares: 53 groups, 689 cells, 23002 registers, farthest 20.7 um from a spare
    pass spares: every register within 20.7 um of a spare, reach 25 um
    floorplan check: pass

Spares in the hold-buffer check
-------------------------------

``check-hold-buffers`` now leaves unused spares out of the standard-cell area that its cap is taken
of. A spare is connected once an input is on a net that no tie cell drives, or its output reaches a
port or a cell that is not a spare. A connected spare buffer or inverter counts as a hold buffer in
the class that its ends give. The check was run with its Makefile target, pointed by
``CHECK_DB_mcfe_chan`` at a copy of the partition's first routed database of release 1.2, and then at
a second copy in which odb put ``spare_3_buf2`` in front of the D pin of the nearest flop
(``u_queue.age[240]``, 0.97 um away). The old D net was moved to the spare's input, which left its tie
net. The wires were not rerouted, which the check does not read. The script of release 1.1 was run
on both copies for comparison.

=====================  ===========  ====================  ================  =======  =====
Script                 Database     Standard cells (um2)  Spares connected  Buffers  Share
=====================  ===========  ====================  ================  =======  =====
release 1.1            as built     5,381.7               not read          2,490    3.84%
release 1.1            spare in     5,381.7               not read          2,490    3.84%
release 1.2            as built     5,364.2               0 of 195          2,490    3.85%
release 1.2            spare in     5,364.2               1 of 195          2,491    3.86%
=====================  ===========  ====================  ================  =======  =====

::

    spares: 195 cells, 17.5 um2, 1 connected
    hold buffers other           678 cells      53.8 um2    1.00%
    hold buffers total          2491 cells     206.8 um2    3.86%
    pass hold buffers: mcfe_chan 3.86% of standard-cell area, cap 8%

The spare buffer was counted in the class other, since the flop's D net is launched and captured by
``clk_ch``. One buffer can't take the share over the cap, so this input counts but does not fail.
The check's failure on the cap stays that of its earlier trial.

Least hold paths in shift
-------------------------

The hand-off's timing session in shift now writes, for each ordered pair of different clocks, the
three hold paths of least slack to three different end points, with start point, end point, slack
and the hold uncertainty between the two clocks. The path end gives no uncertainty of its own, so
it is taken as the required time less the capture clock's arrival and the check's margin, with the
pessimism removal added back. On the least path from ``clk_ch0`` to ``clk_link`` this gave 58.0 ps,
and ``report_checks`` on the same path printed ``58.00 inter-clock uncertainty``. The hold report
lists the paths in a table for each corner and says that the slack is after the allowance. It is
refused where a listed path carries less than 58 ps.

The four timing sessions of the hand-off were run by hand on release 1.1's top, with its hand-off
netlist and SPEF, and the table script after them. The shift constraints of the trial were the
top's own with ``set_clock_uncertainty -hold 58`` between every ordered pair of different clocks,
in a copy kept in the build folder, since the constraints of the respin were not yet written. With
the top's constraints as they are, the table was refused::

    hold table: hold uncertainty of 8.0 ps from clk_ch0 to clk_ch1 at slow (scan_lockup_0_1/Q to
    g_band[1].u_xing.u_completion_fifo.g_word[5].value[5]$_DFF_P_/SI), less than the 58 ps of the
    target and the skew allowance

With the allowance every listed path read 58.0 ps of uncertainty, and each pair lost exactly 50 ps:

==========  ==========  ==================  =================
Launch      Capture     Hold at FF, 8 ps    Hold at FF, 58 ps
==========  ==========  ==================  =================
clk_ch0     clk_link    22.9                -27.1
clk_ring    clk_ch0     22.9                -27.1
clk_ring    clk_link    26.3                -23.7
clk_link    clk_ch0     32.3                -17.7
clk_ch3     clk_ring    68.3                18.3
==========  ==========  ==================  =================

Ten pairs miss hold at FF with the allowance, the worst shift hold goes from 10.8 to -27.1 ps at FF
and from 34.0 to -16.0 ps at SS, and the figures at 8 ps equal those of release 1.1's hand-off. The
least paths include the chain entries from the top's ``scan_in`` ports into ``u_chan0``, the reset
synchronizer of each channel at the link side, and functional D pins of the descriptor FIFO's
readers::

    clk_ring  clk_ch0  -27.1  ``scan_in[7]``  ``u_chan0/scan_in[3]``
    clk_ch0   clk_link -27.1  ``rst_ch0_n``   ``g_band[0].u_xing.u_chan_reset_at_link/first_stage$_DFF_P_/D``
    clk_link  clk_ch0  -17.7  ``g_band[0].u_xing.u_desc_fifo.g_word[5].value[27]$_DFF_P_/QN``  ``g_band[0].u_xing.u_chan.dq_desc[27]$_DFFE_PP_/D``

These misses are release 1.1's layout timed against the release 1.2 allowance. The respin repairs
hold against it, which is not part of these runs.

The same sessions ran on the first routed partition of release 1.2, on the SPEF that its final
stage extracted, with ``clk_ch`` and ``clk_ring`` given 58 ps in a copy of the partition's
constraints. Both pairs lost 50 ps and kept hold:

==========  ==========  ==================  =================
Launch      Capture     Hold at FF, 8 ps    Hold at FF, 58 ps
==========  ==========  ==================  =================
clk_ch      clk_ring    131.2               81.2
clk_ring    clk_ch      100.8               50.8
==========  ==========  ==================  =================

The least path from ``clk_ring`` to ``clk_ch`` runs from ``u_ring_node.hold_addr[8]`` to
``u_ring_node.tgt_addr[8]``.

Not run
-------

``make place-LEVEL``, ``make check-hold-buffers`` at the top and ``make handoff`` were not run as
whole targets. The hold-buffer check was not run on a top with spares, which was not yet routed.
The partition's report rests on the final stage's SPEF and not on a hand-off extraction.
The register set of the spread rule is taken from the kit's cell names (``DFF``, ``SDF``, ``DHL``,
``DLL``, ``ICG``, ``ASYNC_DFF``). A spare input left on no net counts as connected, and no check
fails on it.
