Release 1.1 hash ECO, 2026-12-25
================================

Release 1.1 folds A[35:32] into the channel and the bank (*pavonite-mcfe specification*, section
Release 1.1). The change was made as an ECO on release 1.0's routed top, in the level
``mcfe_top_eco``, first in the working build of main, whose release 1.0 databases are those of the
release run. This record covers the testbench phase, the ECO stage and the runs on that build.

Bench phase on release 1.0's RTL
--------------------------------

The patched bench was run once on release 1.0's RTL. Its allread phase, sixteen buffers 4 GB apart
read at 24 offsets, failed as it must, since the old fold sends every line of the set to one
channel::

    [284.251 ns] allread: buffers 4 GB apart at the same offsets
    [298.603 ns] ERROR ch0 descriptor 0e0639aec02 (R line 0639a0c0 bias 0 poison 0 meta 7) matches no request in order
    BENCH FAIL (15 errors)

With the error limit lifted the phase's own checks printed::

    FIGURE alias_read_gbps 27.24
    ERROR alias_read_gbps 27.24 GB/s, below 51.00
    ERROR offset line 239a2c1: channel 0 took 1 lines in 1 banks, 4 in 4 needed

27.24 GB/s is one channel's rate. The allwrite phase failed the same way. The error text for a
request that matched no descriptor was reworded after that run, which was not repeated.

Places in the bench that compute a channel or a bank from an address
--------------------------------------------------------------------

The patch changes the three functions of the reference model that fold an address:

- ``chan_of`` (the channel of a line) takes ``line[27:26] ^ line[29:28]``;
- ``bank_of`` (the bank of a line) takes ``{1'b0, line[29:26]}``;
- ``line_of`` (the line rebuilt from a port's channel, row, bank and column) takes both terms.

These follow them with no change of their own: ``new_request`` (the request's channel), the east-port
matcher ``on_east_desc`` and the controller model (through ``line_of``), ``row_hit`` of the controller
model (through ``bank_of``), the pick-rule check ``observe`` (through ``line_of``), ``describe``,
and ``request_at`` with its users (``open_banks``, ``full_mix``, ``stride_mix``, ``refill_mix``, the
insertion sweep and the starvation case). ``stream_line`` and ``read_to`` steer a line to a channel
by flipping ``line[1:0]``, which still enters only the channel fold. The Murphi models take a line's
channel, bank and row as free choices, so neither needed a change. In the RTL only ``mcfe_route``
folds an address.

The eleven runs took 37.56 s on release 1.0's RTL and bench and 37.83 s on the patched copy, one after
another on one core.

First ECO run: new cells far from their drivers
-----------------------------------------------

The first version of ``flow/stages/hash_eco.tcl`` put each new gate at the middle of every pin on
its nets, took the fill out of a window around it, and legalized it with every other cell locked.
The windows held only narrow gaps, and the legalizer moved ``eco_hash_channel1_0`` by 16.6 um. The
channel term gate had been drawn towards the many loads of the address nets::

    u_flit_rx.rx_req_hdr[46]$_DFFE_PP_/QN   fanout 5  28.8 fF  slew 450.5  275.3 ps
    eco_hash_channel_term0/Y (XOR2x1)                 30.3 fF  slew 395.8  321.2 ps
    ...
    u_route.stage_channel[1]$_DFFE_PP_/D                                 -230.4 ps (VIOLATED)

Setup at SS fell from 60.5 to -230.4 ps. Its repair then upsized header flops in place, which
overlapped their neighbours, and detailed placement stopped (DPL-0033). The script now places each
new gate in the run of fill cells, side by side in a row, nearest the middle of its driver and its
loads, and takes out only the fill under it. A repair sizes only within a footprint and places its
buffers in the same way.

ECO stage
---------

On the working build the stage took about 5 minutes:

====================================  =======================================
ECO                                   figure
====================================  =======================================
Gates added                           10 (4 for the channel, 6 for the bank)
Fill cells taken out                  66
Distance from the middle of the pins  0.3 to 2.4 um
Nets touched by the change            22
Router violations                     0
Repair                                nothing below the start and margins
====================================  =======================================

The bank folds of bits 1 and 2 read the address bit in both polarities, so each took two gates. The
slack in the stage's own sessions, on its extraction:

=========  =======================  =======================
Scene      before (release 1.0)     after
=========  =======================  =======================
func, SS   setup 60.5, hold 35.2    setup 60.3, hold 35.2
func, FF   setup 270.1, hold 10.3   setup 270.1, hold 10.3
shift, SS  setup 4306.9, hold 35.2  setup 4306.9, hold 35.2
shift, FF  setup 4635.8, hold 10.3  setup 4635.8, hold 10.3
=========  =======================  =======================

A run of the sign-off's frozen check alone then gave ports, pins, pin order, outline, clock tree and
placement unchanged, with 10 cells added, 0 removed, 0 resized, 0 moved and 34 nets rerouted. Its
fill exception matched no change, because the placement item leaves fill out, and was taken out of
the configuration.

Project's checks on the ECO's layout
------------------------------------

All seven passed on the working build. Scan shift through the 20 chains (51,227 flops), the four-state
reset simulation on the patched RTL and on the final netlists, hold buffers 3.23%, targets, the
clock check (``clk_link`` 330.4 ps of insertion and 46.4 ps of skew at SS, as in release 1.0) and
flat timing: setup +60.3 ps at SS (the bias SRAM into ``u_route.rt_desc[34]``), hold +10.1 ps at FF
(``lnk_rx_data[110]`` into ``u_flit_rx.skid_data[110]``), in both modes.

Release 1.0's top against its RTL
---------------------------------

``make equivalence-LEVEL`` had only served the partition. For the top the checker refused the job
(exit 4), because the reference's box for ``mcfe_chan`` and the partition's Liberty both defined the
module. The job now leaves the Liberty of macros and blocks out, and release 1.0's top at detailed
placement was proved equal to its RTL in about a minute, with 40 boxes compared at their pins.

Sign-off on the working build
-----------------------------

``make signoff-mcfe_top_eco`` (synthesis of the patched copy, 53,422 cells in the synthesis report,
then ``signoff run signoff/mcfe_top_eco.toml -j 6 --record``, beside a clean make signoff and a CI
trial) took 2 h 14 min and wrote the level's rows of runs/signoff.csv::

    PASS  frozen       6 of 6 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 977 s
    PASS  rtl          6 of 6 items passed, 2880 s
    PASS  slack        36 of 36 items passed, 3368 s
    PASS  mutants      2 of 2 items passed, 5776 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS mcfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst slack of each mode and corner, against release 1.0's sign-off on the same start:

==================  ========================  ========================
Scene               release 1.0 (ps)          release 1.1 ECO (ps)
==================  ========================  ========================
func, SS            setup 55.9, hold 35.1     setup 55.2, hold 35.1
func, FF            setup 278.9, hold 9.3     setup 280.1, hold 10.5
shift, SS           setup 4312.1, hold 34.7   setup 4312.1, hold 34.7
shift, FF           setup 4636.9, hold 9.3    setup 4636.9, hold 10.5
==================  ========================  ========================

The worst setup path is release 1.0's, the bias SRAM's ``rd_out[47]`` into ``u_route.rg_rdata[1]``,
and reads 0.7 ps less. The ECO's gates are not on it, and the cause, among the twelve neighbouring
nets that the router took up and the register of the clock's mean arrival, was not traced. The
worst hold path is ``lnk_rx_data[110]`` into ``u_flit_rx.skid_data[110]`` in both. Power 306.1 mW
(306.0 before), IR 1.40%, wire length 1,259,573 um (+544 um), cell area 16,171.5 um2 (+1.7 um2).
The mutants are release 1.0's: 26 of 30 with survivors 1, 10, 12 and 23, and 19 of 20 with
survivor 96, which reaches the bar as before.
