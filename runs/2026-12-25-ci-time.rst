CI time and the bench's compile
===============================

CI took 2,360 s at the last landing, against the aim of 20 minutes, and 1,426 to 1,523 s on the
landings before. The cause is the bench's compile, not the flow. CI now prints each step's seconds.
A clean clone of 8fa5975 with that change, on nine cores beside the partition's sign-off, spent 12
minutes in its flow steps (placement 151 s, equivalence 24 s, the partition's early sign-off 172 s,
the top's synthesis 60 s and early sign-off 290 s) and 40 minutes in the sources' sign-off of the
top.

Each level's source checks build the whole top's bench three times (bench, coverage and the
mutants' bench), six builds in all, and each build spent most of its time on one object file. The
bench's main initial block chose its run with a case statement, and the simulator inlined every
test task into it, so that it became one C++ coroutine of 73,000 lines (5.9 MB of source), which
compiled alone for about nine minutes after the design's files were done:

.. code-block:: text

   03:31:51  mcfe_chan/mutants/bench0/obj/Vbench_vm_classes_Slow_3.o
   03:40:23  mcfe_chan/mutants/bench0/obj/Vbench_mcfe_tb__0.o   6332272

Fix
---

A first change kept the tasks out of line (a ``no_inline_task`` directive in each, with the
simulator's IMPURE warning switched off). It compiled in 73 s, and the eleven runs printed the same
lines as before, but the partition's bench check failed on it:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 273 s
           fail reset: rst_ch_n is low for 0 to 0% of a run; some run must apply it, for under half its time

A task out of line does not wake the processes that wait on the signals that it drives, so the
probe on ``rst_ch_n``, behind a continuous assignment, never saw an edge, and the design's
asynchronous resets acted only at the next clock edge. The runs' output had not changed, so that
comparison alone had not shown it. That change was taken back.

The bench now keeps its tasks inlined and gives each run a process of its own, so that the largest
compiled function is one run's. The eleven runs print the same lines as before (compared line by
line with a build of the previous bench), and an unknown run name still fails. The top's sign-off
now gets six jobs in CI and the partition's four, since the top's mutant runs are the longest step.

Figures
-------

Build of the top's bench, on a quiet machine, at four compile jobs:

==============================  =============  =============  ===========
Bench                           Translation    Compile        Largest .o
==============================  =============  =============  ===========
one process for all runs        77 s           8 min 36 s     6.3 MB
tasks out of line (withdrawn)   41 s           73 s           --
one process per run             47 s           3 min 14 s     --
==============================  =============  =============  ===========

CI, clean clones on cores 6 to 14 beside the partition's sign-off (the last beside the top's
layout), with four jobs at each level until c03e890, which gives the top six:

==========  =================  ====================  ==================  =======
Commit      Bench              sources mcfe_chan     sources mcfe_top    Total
==========  =================  ====================  ==================  =======
8fa5975     one process        2,221 s               2,419 s             2,419 s
4ba398a     tasks out of line  697 s, bench failed   1,070 s             1,070 s
0823b94     one process a run  975 s                 1,412 s             1,412 s
c03e890     same, top at six   1,076 s               1,101 s             1,101 s
==========  =================  ====================  ==================  =======

On 0823b94 the top's mutant check took 23 minutes: 6 minutes to synthesize the mutated design,
5 minutes to build its bench and 10.5 minutes for the mutant runs at four jobs. The mutants
caught are unchanged: the top's survivors are 1, 10, 12 and 23 of the draw over all modules and 96
in control, the partition's survivor is 13. A clean clone of ab55c64, whose code is that of
c03e890, ran CI alone on the whole machine (15 cores) in 735 s, 12 minutes, with 7 steps passed.
