mcfe_chan early sign-off, 2026-12-23
====================================

The early sign-off was run on the placed DEF of the partition (``make early-mcfe_chan``)::

    signoff run signoff/mcfe_chan.toml --early build/mcfe_chan/detail_place.def

The partition's limits give no port budgets, since these are the project's own, and so the
configuration has to name them. Without them the SDC check failed in both modes, for every port,
although the SDC sets a delay, driver and load on each::

    FAIL  sdc          13 of 21 items passed, 66 s
            fail input_delay/func: cr_ready, dq_desc[0], dq_desc[10] and 323 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.588] ns as written at SS); ...
            fail driver/func: clk_ch, clk_ring, cr_ready and 643 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The configuration was given the budgets that the SDC derives, one entry for each interface and
mode. The regfile pins come first, because their minimum output delay of -70 ps is the regfiles'
hold and must not be read as a budget of 0. The run then read::

    PASS  exceptions   3 of 3 items passed, 54 s
    PASS  constrained  19 of 19 items passed, 54 s
            note: timed by set_max_delay alone, with no port budget: rst_ch_n, rst_ring_n
    PASS  sdc          21 of 21 items passed, 55 s
    SIGNOFF PARTIAL mcfe_chan (not signed off): 5 passed; ...

=================  ==============  ============
Check              Without ports   With ports
=================  ==============  ============
lock               pass            pass
placement (taps)   pass            pass
constrained        19 of 19        19 of 19
exceptions         3 of 3          3 of 3
sdc                13 of 21        21 of 21
=================  ==============  ============

The entries, in the configuration's own syntax:

.. code-block:: toml

    [[timing.port]]
    name = ["wb_ren", "wb_raddr*", "rb_we", "rb_waddr*", "rb_wdata*"]
    modes = ["func"]
    output_ns = [-0.07, 0.588]
    load_ff = 5.0

    [[timing.port]]
    name = ["dq_*", "wb_*", "rb_*", "cr_*"]
    modes = ["func"]
    input_ns = [0.0, 0.588]
    output_ns = [0.0, 0.588]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = "mc_*"
    modes = ["func"]
    input_ns = [0.0, 0.53]
    output_ns = [0.0, 0.53]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = "ring_*"
    modes = ["func"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = "scan_*"
    modes = ["func"]
    input_ns = [0.0, 0.588]
    output_ns = [0.0, 0.588]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = ["clk_*", "rst_*"]
    driver = "BUFx4_ASAP7_75t_R"

    [[timing.port]]
    name = ["wb_ren", "wb_raddr*", "rb_we", "rb_waddr*", "rb_wdata*"]
    modes = ["shift"]
    output_ns = [-0.07, 4.0]
    load_ff = 5.0

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

The first run used the project's configuration. It does not hold these entries yet, so the second
run used an uncommitted copy of it with the entries added. Both ran on the same placed DEF. The
early run judges constraints and taps only, with ideal clocks, and leaves the rest of the sign-off
out.
