Stray read beat after a read's last beat, 2026-12-26
====================================================

*pavonite-mcfe ports and registers*, section Collisions, says that read data
whose tag names a slot that is not waiting for data is dropped and counted in
``DROPPED_READS``. Once both beats of a read are in, its slot waits for nothing.
In the partition's issue unit the lookup was
``slot_busy[mc_rd_tag] && !slot_returned[mc_rd_tag]``, and ``slot_returned`` is
set from ``return_valid``, which registers the last beat one clock later. In
the clock after a last beat the slot still looked as if it waited, so a beat
with its tag was written into the read buffer and not counted. After the last
beat of a read marked by a link flush, such a beat was neither written nor
counted.

Fix
---

The lookup now reads a vector of waiting slots, ``slot_busy & ~slot_returned``
with the slot in ``return_slot`` cleared while ``return_valid`` is high. The
vector comes from flops alone, so ``mc_rd_tag`` still meets a single lookup, as
the register of the last beat intended.

Test
----

The controller model can send a stray pair (beat 0, then beat 1 with
``mc_rd_last``, random data) with the tag of the next read it completes, a set
number of idle clocks after that read's last beat. The ``bias`` run does it on
every channel at 0, 1, 2, 3 and 4 clocks, checks each read's line at the link
port as every run does, and reads ``DROPPED_READS`` of each partition after
each spacing, which must rise by 2. It adds 2.7 us of simulated time to the run.

The bench was built with the simulator's command of *mcfe_tb top-level bench*,
section Running, in a scratch folder, once on the RTL before the fix and once
after. Before the fix, ``+test=bias +seed=11`` failed at spacing 0 on every
channel (the first of its lines)::

    [3848.751 ns] ERROR read data for #0 R tag=0000 line=273a9b5a ch0 ...
    [4003.843 ns] ERROR ch0 DROPPED_READS after a stray pair 0 clocks after a read's last beat (hop 1 address 004) reads 00000003, expected 00000004

The four reads came back with the stray's data in bytes 0 to 31 and their own
in bytes 32 to 63, and each counter rose by one. At spacings 1 and above both
beats were counted. Seeds 1, 2 and 3 failed the same way.

The flush case has its own test in the ``reset_link`` run. After 24 reads are
held at the controllers over a link reset and later requests are answered, each
controller sends a stray pair right after the last beat of the first flushed
read that it releases. The flushed reads' beats are not counted, and the pair
must be. Before the fix ``DROPPED_READS`` rose by one on each channel::

    [5358.814 ns] ERROR ch0 DROPPED_READS after flushed reads and a stray pair (hop 1 address 004) reads 00000001, expected 00000002

=================================  ==================  =================
Run                                before the fix      after the fix
=================================  ==================  =================
``bias``, seed 11                  FAIL, 16 errors     PASS
``bias``, seeds 1 to 3             FAIL                PASS
``bias``, seeds 4 to 8             not run             PASS
``reset_link``, seeds 6, 1, 2, 3   FAIL, 4 errors      PASS
other nine runs, own seeds         not run             PASS
=================================  ==================  =================

The other runs' figures did not move (workload 59.20 GB/s, request latency
14.289 ns, read return 9.877 ns, 4 GB phase 59.46 GB/s). These runs were made
in the scratch folder. The sign-off's own bench, coverage and mutant runs on
the RTL and both netlists are in the run table.
