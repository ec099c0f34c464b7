Release 1.2 sources against release 1.1
=======================================

Release 1.2 carries the channel and bank hash of release 1.1 in ``rtl/`` and ``tb/`` instead of the
ECO's patches, and trims the RTL comments. Neither is meant to change the logic. To show that, each
level was synthesized from the sources of commit f7ecdb5 in the working build and proved equal to
the synthesized netlist of release 1.1's clean build (commit c96cd19) with ``make
equivalence-previous-LEVEL``. The runs were made on 2026-12-25 between 21:53 and 22:01, pinned to
four cores.

The top was compared with the synthesis of the ECO's patched copy, which is the RTL that release
1.1's top implements. Its synthesis read the partition's abstract and timing views of release 1.1's
routed partition, copied into the working build, so that the partition was not laid out again.
Registers were paired one to one by name. The 36 SRAMs and the four partitions of the top were
compared at their pins as boxes, 40 in all.

Results
-------

=========  ===============================================  ==========  ====  ===========================
Level      Previous netlist                                 Cells       Exit  Result
=========  ===============================================  ==========  ====  ===========================
mcfe_chan  release 1.1, ``mcfe_chan/synth.v``               27,676      0     equivalent, register by
                                                                                register
mcfe_top   release 1.1, synthesis of the patched copy        53,422      0     equivalent, register by
                                                                                register, 40 boxes
mcfe_top   release 1.0, ``mcfe_top/synth.v`` (bad input)    53,422      1     differs at 8 points
=========  ===============================================  ==========  ====  ===========================

Cells are those of the new synthesis. Both new netlists are also the same files as release 1.1's, byte
for byte (SHA-256 6e99a607... for the partition and 14450313... for the top), because synthesis ran
with the same settings on sources that differ from the patched copy only in comments.

Against release 1.0's top, whose folds leave out A[35:32], the check ended with exit 1 and named the
data inputs of ``u_route.stage_bank[3:0]`` and ``u_route.stage_channel[3:0]`` as the points that
differ. These are exactly the registers that take the new terms, since bank bit 4 gets a constant 0.
The target also fails when ``PREVIOUS_NETLIST`` is not set or names no file. The tool's lines are in
the tools' log excerpts.

Bench
-----

``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4`` on the same sources gave, for the
top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        19 of 19 items passed, 210 s
    figures: bench_sustained_gbps=59.2 bench_request_latency_ns=14.289 bench_read_return_ns=9.877 bench_alias_read_gbps=59.46 bench_allread_gbps=59.52 ... bench_allwrite_gbps=53.93 bench_onechannel_write_beat_pct=32.6

and for the partition, which is tested inside the top's bench, lock, design and bench passed with
15 of 15 bench items. In both runs the phase of buffers 4 GB apart put 96, 96, 96 and 96 of its 384
lines on channels 0 to 3 in allread and in allwrite. ``alias_read_gbps`` is 59.46 at the top's
period against its goal of 51.0, as with release 1.1's patched sources.

CI
--

``make ci`` on commit f7ecdb5, pinned to four cores, passed all seven steps in 1,878 s: the
partition's placement with its floorplan and scan checks, its placed netlist proved equal to its
RTL, the early sign-off of both levels, the top's synthesis, and lock, design, bench, coverage and
mutants at both levels. The top caught 26 of 30 mutants (86.7%) and 19 of 20 in control, with the
survivors of release 1.1 (1, 10, 12 and 23, and 96 in control). The partition caught 29 of 30 and
20 of 20 in control, with survivor 13.

Not run
-------

The layouts of release 1.2 were not built, so the sign-off's own equivalence and RTL checks, coverage,
mutants and every layout check remain for ``make signoff``. The comparison holds no input and has the
pulse guards off, because there are several clocks, so glitches on clocks and resets are not
looked for.
