Mutant survivors and full-load windows, 2026-12-25
==================================================

The sign-off of 2026-12-24 left nine survivors in its default draw of mutants, four in the top's draw
over all modules, three in its control draw and two in the partition's. Each was applied by hand to a
copy of the RTL, with a plusarg that switches it on in its own instance, and the bench was built
there with Verilator and run on it. Where the specification defines an outcome that the mutant
breaks, the bench got a case that reaches it and a check of that outcome. Where it does not, the
reason is given below. The same was done for a second draw (``--seed 2``) at both
levels. The RTL was not changed.

Two checks that the bench already made needed new stimulus rather than new checks. The pick rule is
checked on a queue that the bench knows entry by entry, but the age matrix, the tail bits and the
wait bits are kept per entry, and the earlier layouts left entries above 16 or pairs of entries far
apart untested. Three layouts now place requests at chosen entries (row misses 11 to 17 entries apart
between row hits, eight write pairs held from entry 16, 24, 32 or 40 on, and 24 reads that wait for a
slot with a write to each of their lines), and refills of 24, 16 and 8 at limit 0 replace entries
after the entries below them. The third check is new: a register access is followed by responses of
other nodes in every ring clock, and the node's answer must hold its data until they have passed,
since the specification lets a node answer only in an idle cycle.

The runs allread and allwrite now print the full-load windows for power. Both give
``full_link_from_ns`` and ``full_link_to_ns`` around the stream over all channels and
``full_chan_from_ns`` and ``full_chan_to_ns`` around a stream that channel 0 takes alone, each from the
stream's 10% to its 90% answer. The one-channel section of allwrite moved from channel 2 to channel
0, and allread got a like section of reads. ``onechannel_write_beat_pct`` reads 32.6 on channel 0, as
it did on channel 2.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 40

   * - Draw
     - Place
     - Change
     - Check that catches it, or reason
   * - top, all
     - ``mcfe_async_fifo.sv:81``, free-slot FIFO of band 3
     - Write pointer bit 3 toggles while its own side is in reset and the other is not yet
     - Stays. With every reset at least 40 ns long, the other side's reset always arrives while the
       own side is still in reset and clears the pointer after the toggles (*pavonite-mcfe
       specification*, section Minimum reset length). Only a shorter pulse reaches it.
   * - top, all
     - ``mcfe_xing_side.sv:20``, band 3, row 2
     - Write enable stuck at 1
     - Stays. The partition holds ``rb_side_slot`` and ``rb_side_tag`` from one read pick to the next,
       so the extra writes store the tag that the row already holds.
   * - top, all
     - ``mcfe_chan_intake.sv:55``, ``u_chan0``
     - Bit 3 of the committed count inverted in the compare with 48
     - Stays, equivalent. Whether an 8-bit count is below 48 does not depend on its bit 3.
   * - top, all
     - ``mcfe_flit_tx.sv:192``, channel 1
     - Early start of a read stuck at 0
     - Stays. The read takes the regular path one link clock later. ``read_return_ns`` of the latency
       run goes from 9.877 to 10.777 ns, within the 12.467 ns bound and the specification's own
       stage count of 10.821 ns, and nothing else at the ports changes.
   * - top, control
     - ``mcfe_sched_pick.sv:58``, ``u_chan0``
     - Saturation of the starvation count removed
     - Stays, redundant. ``SCHED_CTRL`` is at most 31, so the count never passes 31 without the
       oldest entry being forced, and that pick clears it.
   * - top, control
     - ``mcfe_ring_node.sv:86``, ``u_chan2``
     - Answer data cleared in every clock after it is loaded
     - Caught by bias: the answer of ``u_chan2``, held behind passing responses, read 0.
   * - top, control
     - ``mcfe_sched_queue.sv:115``, ``u_chan2``, entry 47
     - Write tail not cleared by a younger write of the line
     - Caught by flow: with the older write in entry 47 and the younger in entries 16 to 23, the
       read's recorded index names no entry and the read is never issued.
   * - top, control
     - ``mcfe_sched_queue.sv:96``, ``u_chan0``, entry 11
     - Same-line compare stuck at 1
     - Survived the first sign-off run of the new bench, whose changed stimulus no longer reached it
       by chance. Caught by flow once every channel gets the layout with the waiting reads in the low
       entries: a write passed the read in entry 11.
   * - partition, all
     - ``mcfe_sched_pick.sv:40``, entry 22
     - Entry 9 left out of the entries older than entry 22
     - Caught by ordering: with row misses in entries 9, 22 and 35 on channel 0, pick 25 was not the
       one that the pick rule gives.
   * - partition, all
     - ``mcfe_chan_issue.sv``, ``stage_full``
     - Bit 1 set by the landing of row 0
     - Stays, equivalent. Row 1 of a staged line moves only after row 0 has moved, which is one clock
       after row 0 lands, and row 1 lands in that same clock.
   * - top, all, seed 2
     - ``mcfe_chan_intake.sv:49``, ``u_chan0``
     - Input register left out of the committed count
     - Stays. The host's 48 credits equal ``QUEUE_DEPTH`` and come back only at release, so the queue
       and the requests on their way to it never exceed 48 and the limit on ``dq_ready`` never acts.
   * - top, all, seed 2
     - ``mcfe_route.sv:187``
     - Bias SRAMs enabled by the clear during a link reset
     - Stays. They write zeros into word 0, which the clear after the reset writes anyway.
   * - top, all, seed 2
     - ``mcfe_xing_chan.sv:75``, band 0
     - Flush marker sent again in every free clock
     - Stays. The link side discards every marker, and the extra ones take FIFO room only until the
       flush level falls.
   * - top, all, seed 2
     - ``mcfe_chan_issue.sv:198``, ``u_chan0``, slot 2
     - Returned bit kept in a flush clock in which the slot is busy and returned
     - Stays. A flush lasts many channel clocks, and the next one clears the bit, since the slot is no
       longer busy. The link-reset case now holds returned data in known slots of every channel
       (slots 8c to 8c+7 of channel c).
   * - top, control, seed 2
     - ``mcfe_sched_queue.sv:191``, ``u_chan3``
     - Age bit of entries 11 and 41 not cleared when entry 41 is written
     - Caught by ordering: after refills of 24, 16 and 8 at limit 0, channel 3 issued a descriptor
       that no entry holds.
   * - top, control, seed 2
     - ``mcfe_flit_tx.sv:185``
     - Fetch start not blocked by the link reset
     - Stays, equivalent. Every register that the fetch start feeds is reset in the same clock.
   * - partition, all, seed 2
     - ``mcfe_chan_intake.sv:49``
     - Bit 0 of the level plus the input register stuck at 0
     - Stays, for the reason of the intake survivor above.
   * - partition, all, seed 2
     - ``mcfe_sched_queue.sv:112``, entry 18
     - Line tail of entry 18 cleared one clock after it is written
     - Caught by flow: a write passed the read in entry 18, which waits for a slot.
   * - partition, all, seed 2
     - ``mcfe_chan_issue.sv:478``
     - ``stage_full`` not reset
     - Stays, equivalent. Every prefetch clears it, and it is read only while a line is staged, which
       the reset clears.
   * - partition, control, seed 2
     - ``mcfe_sched_queue.sv:147``, entry 40
     - Wait bit of entry 40 never cleared
     - Caught by flow: the write in entry 40, behind a read of its line, was never issued. Ordering
       catches it too.
   * - partition, control, seed 2
     - ``mcfe_sched_queue.sv:112``, entry 38
     - Tail bits cleared in a clock without an insertion while the input register still holds a
       request of the line
     - Caught by flow: in the write-pair case on channel 0 a read left ahead of a write of its line.
   * - partition, control, seed 2
     - ``mcfe_chan_issue.sv:198``, slot 8
     - Returned bit cleared in every flush clock
     - Stays, equivalent. A slot that is not busy never has its returned bit set.
   * - partition, control, seed 2
     - ``mcfe_ring_node.sv:147``
     - Value of ``abandoned`` at a start stuck at 0
     - Stays, equivalent. That value is 0.

Counts
------

The sign-off's mutants check was run with ``--only bench,coverage,mutants -j 5`` from the repository
root, at the default draw and with ``--seed 2``, for ``signoff/mcfe_top.toml`` and
``signoff/mcfe_chan.toml``, on the RTL of 3876654. "Before" is the bench of 412b011 and "after" the
bench of 52db3bf. The runs before are the sign-off of the clean checkout of 2026-12-24 for the
default draw and two runs with ``--only mutants --seed 2`` (``so_top_seed2_pre``,
``so_chan_seed2_pre``) for the second. The runs after it are ``final_mcfe_top_seed1``,
``final_mcfe_chan_seed1``, ``final_mcfe_top_seed2`` and ``final_mcfe_chan_seed2``, all ``--out``
folders. Caught counts include mutants that hung a run.

=========================  ========================  ========================
Draw and level             Before                    After
=========================  ========================  ========================
Default, top, all          26 of 30, 1 equivalent    26 of 30, 1 equivalent
Default, top, control      17 of 20, 1 equivalent    19 of 20, 1 equivalent
Default, partition, all    28 of 30                  29 of 30
Default, partition, ctrl   20 of 20                  20 of 20
Seed 2, top, all           26 of 30                  26 of 30
Seed 2, top, control       18 of 20, 1 equivalent    19 of 20, 1 equivalent
Seed 2, partition, all     27 of 30                  28 of 30
Seed 2, partition, ctrl    16 of 20, 1 equivalent    18 of 20, 1 equivalent
=========================  ========================  ========================

The last run at each level read::

    PASS  bench        19 of 19 items passed, 1018 s
    PASS  coverage     3 of 3 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1993 s
    SIGNOFF PARTIAL mcfe_top (not signed off): 3 passed; ...

    PASS  coverage     3 of 3 items passed, 817 s
    PASS  bench        15 of 15 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1495 s
    SIGNOFF PARTIAL mcfe_chan (not signed off): 3 passed; ...

The top's draw over all modules stays at 26 of 30, exactly at the bar of 85%, since none of its
survivors is reached by a short test. Coverage stayed at 1,428 of 1,429 lines and 580 of 581 branches
for the top (99.93% and 99.83%), and at 535 of 535 lines and 218 of 218 branches for the partition. The
bench check measured between 25.9 and 32.8 s of simulation for the eleven runs at the top's period and
between 21.6 and 28.8 s at the partition's, on a machine shared with other sign-off runs. Run one after
the other on one core each, the old bench took 53.1 s and the new one 62.8 s there. The throughput
figures did not change, and the windows are those of allread:

==========================  ===============  ===============
Figure                      mcfe_top runs    mcfe_chan runs
==========================  ===============  ===============
sustained_gbps              59.2             47.3
allread_gbps                59.52            47.62
allwrite_gbps               54.02            43.16
onechannel_write_beat_pct   32.6             41.1
full_link_from_ns           578.8            710.3
full_link_to_ns             2642.4           3289.2
full_chan_from_ns           3031.0           3749.1
full_chan_to_ns             3781.0           4498.2
==========================  ===============  ===============

The sign-off keeps the figures of the first run that prints a name, so the windows of allwrite
(597.8 to 2871.3 ns and 3351.2 to 5056.3 ns at the top's period) appear only in its log. Its power
configurations name the run, so each gets its own.

What was not run
----------------

Only the three checks named above were run, on the RTL and not on a netlist, so gate-level
simulation of the new bench is open, and so is the four-state simulator. The bench was also run by
hand with seeds 30 to 37 and from all-ones and random starts, and every run passed. Every survivor that
stays was applied by hand and passed all eleven runs, except the partition's seed-2 survivors in the
intake count, the staging register's reset, the slot flush and the ring node, which were judged from
the RTL alone. The mutants that the bench now catches were run by hand only on the runs that could
reach them. The survivors given as equivalent rest on reading the RTL, not on a proof.

Re-run of release 1.0
---------------------

A clean re-run of release 1.0 at c75d234, ``make signoff`` alone on the machine, ended at 15:56 on
2026-12-25. It repeated every other sign-off figure of the release run, but the top's draw over all
modules came out one mutant better than in the release run (*Release 1.0, 2026-12-25*), which had CI
running beside it.

===================================  ===========================  ===========================
Top, draw over all modules           Release run, 874c71b         Re-run, c75d234
===================================  ===========================  ===========================
Caught                               26 of 30 (86.7%)             27 of 30 (90%)
Proved equivalent and replaced       1                            2
Mutant 10                            survivor                     proved equivalent
===================================  ===========================  ===========================

Mutant 10 is ``g_band[3].u_xing.u_side.write`` stuck at 1 in the fill of row 2, the side-array
survivor in the table above. The release run reported it as::

    survivor 10 (all): rtl/top/mcfe_xing_side.sv:20: g_band[3].u_xing.u_side.write stuck at 1 in
    'write && write_slot == SLOT_INDEX_BITS'(i)', in the logic of g_band[3].u_xing.u_side.g_row[2].fill

The re-run's proof confirms the reason given in the table. The sign-off counts a mutant whose proof is
still open after about a minute as a survivor, so whether this proof finishes depends on the load of
the run. Each figure stays with its own run, and the README keeps the release run's 26 of 30. The
mutant counts are not among the figures that the record check compares, so they did not affect its
verdict in either run. Nothing was changed after the re-run, and its list of survivors was not read
for this record.
