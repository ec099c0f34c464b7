Clock insertion and hand-off setup traces, 2026-12-25
=====================================================

Two figures of release 1.1's top were traced on the clean build of c96cd19: the insertion of
``clk_link`` (330.4 ps against the specification's 350 ps within a level) and the gap between the
hand-off's and the sign-off's worst setup at FF in func (265.7 against 280.1 ps). Both traces read
the routed database of ``mcfe_top_eco`` in the layout tool. Trials of the tree were run on release
1.0's placed top, from which the released tree was built. No layout was committed.

Latest branch of clk_link
-------------------------

The database was read at SS in func with its extracted SPEF, the constraints' 5% late derate and
the port's driving cell. Its 18,565 sinks (register clock pins and the link pins of 36 macros) give
the project clock check's figures again: latest 330.4 ps at
``u_flit_rx.g_queue[7].value[25]$_DFF_P_/CLK``, earliest 284.0 ps at the clock pin of bias SRAM 0
(``u_route.g_bias[0].u_bias.u_ram``). Six sinks reach 330 ps, all in ``u_flit_rx.g_queue[7]``, 239
reach 325 ps and the mean is 312 ps. The latest branch, with its arrival at each output:

.. list-table:: Latest branch of ``clk_link`` at SS
   :header-rows: 1
   :widths: 30 14 14 10 10 10 12

   * - Driver
     - Cell
     - Place (um)
     - Arrival
     - Cell delay
     - Fanout
     - Wire after
   * - Port ``clk_link``
     - driving cell
     - 0.0, 161.1
     - 20.1 ps at the root
     -
     - 1
     - 43.8 um
   * - ``clkbuf_0_clk_link``
     - BUFx12f
     - 43.8, 160.5
     - 53.1 ps
     - 33.0 ps
     - 6
     - 225.4 um
   * - ``clkbuf_3_4__f_clk_link``
     - BUFx8
     - 64.6, 190.8
     - 110.4 ps
     - 40.7 ps
     - 1
     - 5.0 um
   * - ``clkbuf_leaf_2_clk_link``
     - BUFx12f
     - 61.0, 190.5
     - 132.8 ps
     - 21.8 ps
     - 2
     - 26.2 um
   * - ``clkbuf_5_2__f_clk_link``
     - BUFx12f
     - 59.3, 177.8
     - 157.0 ps
     - 22.6 ps
     - 2
     - 50.5 um
   * - ``clkbuf_leaf_15_clk_link``
     - BUFx12f
     - 54.6, 185.1
     - 184.9 ps
     - 26.4 ps
     - 11
     - 81.2 um
   * - ``u_flit_rx.g_queue[7].u_gate.u_icg``
     - ICGx1
     - 22.6, 219.4
     - 244.6 ps
     - 44.3 ps
     - 1
     - 2.1 um
   * - ``clkbuf_0__026313_``
     - BUFx12f
     - 22.4, 218.0
     - 277.0 ps
     - 32.1 ps
     - 3
     - 118.0 um
   * - ``clkbuf_leaf_0__026313_``
     - BUFx6f
     - 20.9, 167.3
     - 324.5 ps
     - 42.3 ps
     - 21
     - 82.3 um

The sink is at (9.6, 168.6) um and is clocked at 330.4 ps. The branch has the root, four trunk
buffers, the gate and two buffers behind it. The earliest branch has the root, six buffers and the
row's memory clock buffer, and no gate.

Three things set the figure:

- The root is placed well. The buffer stands 43.8 um east of the ``clk_link`` pin at (43.8, 160.5)
  um, within 1.1 um of the sinks' median (44.8, 161.6 um). The sinks span 1.3 to 153.3 um east and
  1.2 to 320.6 um north. The farthest, 268 um from the root (in ``u_flit_tx`` and ``u_ring_node``),
  are clocked at 313.9 ps and earlier, while the latest sink lies 36 um from it. Over all sinks the arrival
  does not grow with the distance from the root (correlation -0.15), so moving the root gains
  nothing.
- The gates set the depth. 16,546 sinks sit behind one of the 116 ``ICGx1_ASAP7_75t_R`` gates of
  ``clk_link``, each of which takes 33 to 52 ps (40.3 ps on average). An ICGx1 drives the BUFx12f
  behind it with a slow edge (43.8 ps here), so that buffer takes 32.1 ps. The twelve gates of the
  band entries (``g_band[N].u_xing.u_band.g_entry[M].u_gate``, 564 registers each) have 143 to 161 ps
  of tree behind them and are reached at 126 to 139 ps, two trunk buffers after the root. The tree
  builder balances every other branch up to them, as with the three buffers of fanout 1 and 2 on the
  latest branch (89 ps over 82 um of wire).
- The root net is 225.4 um long with six loads and reaches the first level with a 69.6 ps edge,
  above the tree's 60 ps aim, so the first-level BUFx8 takes 40.7 ps.

Trials
------

On the routed database, without rebuilding the tree, the cells were swapped in place and the sinks
timed again on the same wires. In a second set the clock tree stage was run again from release 1.0's
placed top with one change at a time, and the sinks were timed on wires estimated from the placement.
The unchanged stage gave the released tree again, 328.3 ps on the estimates.

.. list-table:: ``clk_link`` at SS, latest and earliest sink
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Latest
     - Earliest
     - Tree buffers of ``clk_link``
   * - Routed, as released
     - 330.4 ps
     - 284.0 ps
     - 1,244
   * - Routed, gates swapped to ICGx2_ASAP7_75t_R
     - 322.2 ps
     - 282.7 ps
     - 1,244
   * - Routed, gates swapped to ICGx2_ASAP7_75t_L
     - 321.8 ps
     - 274.8 ps
     - 1,244
   * - Routed, root BUFx16f
     - 330.1 ps
     - 284.1 ps
     - 1,244
   * - Routed, root BUFx24
     - 333.0 ps
     - 287.2 ps
     - 1,244
   * - Tree rebuilt, unchanged
     - 328.3 ps
     - 286.3 ps
     - 1,244
   * - Tree rebuilt on ICGx2_ASAP7_75t_R
     - 315.1 ps
     - 281.0 ps
     - 1,474
   * - Tree rebuilt on ICGx3_ASAP7_75t_R
     - 314.8 ps
     - 278.3 ps
     - 1,412
   * - Tree rebuilt on ICGx1_ASAP7_75t_L
     - 317.0 ps
     - 274.1 ps
     - 1,224
   * - Tree rebuilt on ICGx2_ASAP7_75t_L
     - 312.8 ps
     - 271.4 ps
     - 1,245
   * - Tree rebuilt on ICGx3_ASAP7_75t_L
     - 310.6 ps
     - 266.1 ps
     - 1,358
   * - Tree rebuilt on ICGx2_ASAP7_75t_R, root BUFx16f
     - 325.6 ps
     - 288.3 ps
     - 1,447
   * - Tree rebuilt with leaf clusters of 24 sinks and 40 um
     - 330.8 ps
     - 295.2 ps
     - 1,959
   * - Tree rebuilt with copies of the gates allowed
     - 328.3 ps
     - 286.3 ps
     - 1,244

A larger root buffer loads the port's driving cell more than it gains on the root net. Smaller leaf
clusters add buffers and a level. The builder made no copy of a gate. The gates, which the RTL
instantiates as ICGx1 and which the repair may not resize, are the one lever found. Rebuilt on
``ICGx2_ASAP7_75t_L``, the tree is 15.5 ps earlier at its latest sink for one more buffer, with its
depth 7 to 9 instead of 7 to 10. ICGx3 in LVT gains 2.2 ps more for 113 more buffers.

The unchanged tree and the tree on ``ICGx2_ASAP7_75t_L`` were then taken through the tree repair,
global and detailed routing with the flow's own stages, and timed at SS on the router's extracted
SPEF. The unchanged run gave the released figures again.

.. list-table:: Routed and extracted, after detailed routing, at SS
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Unchanged
     - Gates ICGx2_ASAP7_75t_L
   * - ``clk_link`` latest, earliest sink
     - 330.4 ps, 284.0 ps
     - 310.9 ps, 264.6 ps
   * - ``clk_link`` skew
     - 46.4 ps
     - 46.3 ps
   * - Latest sink of ``clk_ch0`` to ``clk_ch3`` in the top
     - 301.6, 290.0, 311.9, 298.1 ps
     - 272.6, 265.1, 270.5, 296.6 ps
   * - Cells added by hold repair
     - 3,475
     - 3,084
   * - Worst setup
     - 60.5 ps, bias SRAM 3 into ``u_route.rt_desc[34]``
     - 50.4 ps, ``lnk_rx_valid`` into ``u_flit_rx.flit_types[4]``
   * - Router violations
     - 0
     - 0

The new worst setup path runs through five hold buffers that the tree repair added after
``lnk_rx_valid``. The channel clocks' top trees come earlier by up to 41 ps, while the partitions'
own insertion stays, so their skew across the hierarchy (at most 51.4 ps in release 1.1, against
100 ps) will grow. It was not measured on the new tree.

Proposed change
---------------

Before the tree is built, ``flow/stages/clock_tree.tcl`` swaps every ``ICGx1_ASAP7_75t_R`` for the
gate named by ``clock_gate_cell`` in ``flow/mcfe_top/settings.tcl`` (``ICGx2_ASAP7_75t_L``), and
legalizes. The partition names no gate and keeps its own. The expected insertion of ``clk_link`` on
the next layout is about 311 ps at SS, 19.5 ps below release 1.1, with the same skew. The change was
not applied to the repository.

Hand-off setup at FF
--------------------

The sign-off's report of func at FF gives an input path as the worst, with the budget counted from
the late arrival of ``u_flit_rx.head_data[161]``::

    Startpoint: lnk_tx_ready (input port clocked by clk_link)
    Endpoint: u_flit_tx.line_channel[2][0]$_DFFE_PP_
                        0.0261    0.0027    0.1821 ^ u_flit_rx.head_data[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.3800    0.5621 v input external delay
                                            0.7829   data arrival time
                        0.0200    0.0008    1.1010 ^ u_flit_tx.line_channel[2][0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                                            0.2801   slack (MET)

A session loaded as ``make handoff`` loads ``flow/stages/handoff_timing.tcl``, on the ECO's database
with the hand-off SPEF, gives the hand-off's 265.7 ps on an output path, with the budget counted from
the early arrival of ``u_flit_rx.g_line[1].g_quarter[0].value[73]`` (times in ps)::

    Startpoint: u_flit_tx.lnk_tx_data[42]$_DFF_P_
    Endpoint: lnk_tx_data[42] (output port clocked by clk_link)
                       18.7108    1.9845  190.6538 ^ u_flit_tx.lnk_tx_data[42]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                          427.0333   data arrival time
                       19.9700    1.7025 1097.7401 ^ u_flit_rx.g_line[1].g_quarter[0].value[73]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                3.0304 1072.7705   clock reconvergence pessimism
                             -380.0000  692.7705   output external delay
                                          265.7374   slack (MET)

The sign-off's own table of endpoints gives that output 288.2 ps. The same path timed again in
OpenROAD on the sign-off's database, SPEF and written constraints shows why::

                        0.0261    0.0027    1.1231 ^ u_flit_rx.head_data[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    1.0951   clock reconvergence pessimism
                                 -0.3800    0.7151   output external delay
                                            0.4270   data arrival time
                                            0.2882   slack (MET)

Both sessions count the link budgets from a register at the mean arrival, and the two registers'
arrivals agree within 0.5 ps (early and late 156.3 and 182.1 ps, against 156.7 and 181.7 ps). The
hand-off's session counts an output budget from the early arrival of its register and removes 3.0 ps
of shared tree, while the sign-off counts it from the late arrival, as it does an input budget. Every
path to a link output therefore reads about 22 ps lower in the hand-off's session, so its worst path
at FF is the output ``lnk_tx_data[42]`` at 265.7 ps, where the sign-off's is the input ``lnk_tx_ready``
at 280.1 ps. The input path reads 277.5 ps in the hand-off's session. Its own delay from the port is
2.9 ps longer there, most of it in one AO332x1 stage (26.9 against 24.3 ps, at equal load), which was
not traced further. *pavonite-mcfe integration*, section Hand-off views, gives the result.

Not run
-------

The proposed tree was taken as far as detailed routing. The ECO stage, the final stage, the
sign-off's extraction, the project's clock check with its slew at every tree pin, the hold at FF
and the equivalence proof were not run on it. The swapped cells of the first set of trials were not
legalized. The hold side of the two budget readings was not traced.
