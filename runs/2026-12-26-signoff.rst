Sign-off with the read-slot fix, 2026-12-26
===========================================

The read-slot fix (*Stray read beat after a read's last beat, 2026-12-26*)
changes the partition's RTL, so both levels were laid out again. Each run
below is one ``make signoff`` from a fresh clone with an empty environment,
HOME and build folder, pinned to six cores as the Makefile sets, with nothing
else running on the machine. The machine was new this session, so no build
folder of an earlier session was left.

Runs
----

#. c482dcd: stopped by hand during the partition's sign-off, when the bench
   gained the test of a stray pair after a flushed read.
#. 1ae5497: the partition failed its goal on the outline, and the run was
   stopped during the top's layout::

       FAIL  goals        0 of 1 items passed, 0 s
               fail die_area_um2: 8512.3 (at most 8450)

   The fix moved the partition's synthesis from 27,676 cells and 4,177.5 um2
   to 27,976 cells and 4,209.9 um2. The floorplan derived the core from that
   area at 52%, which now rounded to 237 rows instead of 236, and the die
   grew to 128.682 x 66.150 um. The top took the taller partition with
   channels of 11.61 um. A second form of the fix (comparing ``return_slot``
   with the tag after the lookup) synthesized to 27,204 cells and 4,150.1
   um2, which would have rounded to 235 rows and channels of 9.99 um. Both
   floorplans now keep the outlines of the frozen RTL's synthesis (2,335 sites
   by 236 rows in the partition, a core of 245.808 x 319.680 um in the top),
   and print the utilization of the synthesis against them: 52.4% in the
   partition, 52.6% beside the stack in the top (the floorplan check reads
   52.40% and 52.66%).
#. 8fb1712: SIGNOFF PASS for both levels, and the project's flat timing check
   failed at FF in both modes::

       func fast hold: worst -8.6 ps, total -8.6 ps
       Startpoint: rst_ch3_n (input port clocked by clk_ch3)
       Endpoint: u_chan3/u_rst_ch/first_stage$_DFF_P_

   The partition's constraints take no hold check on its reset pins, which
   are asynchronous and reach only its reset synchronizers, and its timing
   views carry none, but the flat constraints did not repeat that exception.
   The path was also the flat check's worst hold at SS (+3.1 ps). The flat
   constraints now take no hold check from the reset ports to those first
   stages, with the reason. On the same layout the check then read hold
   +10.3 ps at FF and +28.4 ps at SS.
#. 701835e: ``make signoff: failed: none`` in 111 minutes. Its figures are
   those of runs/signoff.csv at commit 12c8485 and of the table below.

After it, in the same checkout: ``make power-loads`` (29 minutes) gave the
partition 7.40 mW all-read and 6.89 mW all-write (IR 0.19% and 0.13%) and the
top 303.2 mW and 311.9 mW (IR 1.41% in both); ``make place-mcfe_chan
place-mcfe_top`` ran the placed checks, with every register within 19.3 um
(partition) and 20.9 um (top) of a spare; ``make picture`` drew the README's
picture. A clean clone of 701835e ran CI (``.ci/run``, empty environment and
HOME) beside the power runs: 7 passed, 0 failed, 511 s. A clean clone of
409b1a8, which adds only records, documents and the picture, ran it again
alone on the machine: 7 passed, 0 failed, 511 s.

Runs 3 and 4 built the same layouts. Every figure of both sign-offs was
equal except the simulation's time.

Results
-------

The earlier column is the working build of release 1.2's sources (*Release
1.2 layouts, 2026-12-25*), whose sign-offs ran without ``--record`` and beside
other work. It had the read-slot lookup before the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Working build, inputs of b5e1601
     - Clean run of 701835e
   * - Partition synthesis
     - 27,676 cells, 4,177.5 um2
     - 27,976 cells, 4,209.9 um2
   * - Partition setup, SS
     - +54.2 ps
     - +52.8 ps (``free_slot`` to ``offer_slot`` in the issue unit)
   * - Partition hold, FF
     - +13.1 ps
     - +10.0 ps (queue entry to entry, scan input)
   * - Partition mutants, coverage
     - 29 of 30, 20 of 20; 100% / 100%
     - 29 of 30, 20 of 20; 100% / 100%
   * - Partition power, IR
     - 4.32 mW, 0.21%
     - 4.43 mW, 0.13%
   * - Top synthesis
     - 53,515 cells
     - 53,333 cells
   * - Top setup, SS
     - +54.8 ps
     - +47.1 ps (``lnk_rx_sof`` into ``u_flit_rx``)
   * - Top hold, FF
     - +14.0 ps
     - +13.6 ps (scan input in ``u_flit_rx``)
   * - Top mutants
     - 26 of 30, 19 of 20
     - 27 of 30 (mutants 8 and 10 proved equivalent), 20 of 20
   * - Top power, IR
     - 289.4 mW without the partitions' own power, 1.40%
     - 306.3 mW, 1.40%
   * - Flat timing
     - setup +34.5 ps, hold +13.4 ps
     - setup +36.9 ps (``ch0_req_ready`` into ``u_chan0``), hold +10.3 ps
   * - Hold-buffer share
     - 3.83%, 3.03%
     - 3.23%, 3.35%
   * - Skew within a level, SS
     - partition 33.5 ps, top 42.2 ps
     - partition 26.9 ps, top 50.7 ps (``clk_link``)
   * - Skew across the hierarchy, SS
     - 60.4 ps
     - 65.9 ps (``clk_ch3``)
   * - Insertion, SS
     - partition 254.2 ps, ``clk_link`` 322.8 ps
     - partition 265.2 ps, ``clk_link`` 319.4 ps, ``clk_ch3`` across the
       hierarchy 364.5 ps
   * - Placed cells
     - 93,463 in the top, 35,006 in each partition
     - 93,011 in the top, 35,170 in each partition
   * - Spares
     - 15 groups (195 cells), 57 groups (741 cells)
     - 15 groups (195 cells, 0.34%), 55 groups (715 cells, 0.44%)

The top's survivors are mutants 1 (a bit of the free-slot FIFO's write
pointer under the peer's reset), 12 (a bit of the intake's committed count
in its compare with the queue depth) and 23 (the packer's early read of its
second flight slot). They are those of release 1.1 and have no test yet.

Not run
-------

``signoff run --release``, ``make handoff`` and the hand-off's timing sessions
(with the least hold paths between clocks in shift) were not run on these
layouts, and neither was the equivalence of the new synthesized netlists with
release 1.1's, which the fix makes differ in the partition.
