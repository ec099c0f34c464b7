# pavonite-mcfe

pavonite-mcfe is the CXL.mem front end of a memory-expansion chiplet, in ASAP7. It takes 256-byte request
flits from the link layer on its west edge at a 1.0625 GHz link clock, looks up each request's 2 MB granule
in a bias table of four 256x64 SRAMs, hashes it to one of four DDR5-6800 channels, and queues it in that
channel's hardened partition, which reorders by bank and open row for the controller on the east edge. Read
data returns through per-channel two-clock buffers of 64x64 regfiles and leaves in response flits. The top
holds 36 SRAMs and four copies of the partition `mcfe_chan`, six clocks and two modes (func and shift).

<img src="doc/images/mcfe_top_placed.png" width="300" alt="mcfe_top after detailed placement">

The picture is the top after detailed placement: the bias SRAMs on the west edge, each channel's eight
regfiles in its band, and the four partitions stacked on the east edge.

## Status

The design is **not signed off**. The partition is routed to GDS and its views are written; the top is
placed within its timing target, and its clock tree and routing are being brought up. The RTL is not
frozen. Every miss that the landing checks see is listed in `signoff/pending`.

Each figure names the run and commit that gave it. The partition's layout figures come from its routing on
commit 014d63e; the reset synchronizers have changed since (two stages), so the partition must be routed
and signed off again. Its whole sign-off run on that layout failed only on the bench of that time, missing
crossing and latch entries (added since) and the absent record file. Open, in order: the top's clock tree
and routing with its insertion delay, the survivors of the mutants, the sign-off coverage check, flat timing across the
hierarchy (it needs the partition's inner crossing exceptions in the flat run), the whole sign-off of both
levels and RTL freeze.

| target | limit | measured | run, commit |
|---|---|---|---|
| Sustained throughput (bench `workload`) | ≥ 51.0 GB/s | 59.20 GB/s | bench, fb094f8 |
| Request latency, west to east | ≤ 15.995 ns (7 link + 8 channel clocks) | 14.289 ns | bench `latency`, fb094f8 |
| Read return, east to west | ≤ 12.467 ns (5 channel + 7 link clocks) | 9.877 ns | bench `latency`, fb094f8 |
| All-write stream (review finding 6) | about the full link | 54.02 GB/s | bench `allwrite`, fb094f8 |
| Testbench runs | all pass | 11 of 11 at the top, 15 of 15 items at the partition | CI sources step, fb094f8 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 60% / pass; top 66.7% / 65% (open) | runs/2026-12-24-bench-mutants.rst |
| Coverage | 90% lines and branches | 368 of 369 lines, 462 of 462 branches by Verilator's own points; the sign-off coverage check not run yet (open) | tb/README.rst |
| Partition size | 27,000 cells planned | 27,571 cells at QUEUE_DEPTH 48 | trial synthesis, 014d63e |
| Top size (own logic) | 36,000 planned, 54,000 allowed | 53,424 synthesized cells; size check passes | synthesis of fb094f8 |
| Partition setup, clk_ch 1.176 ns at SS | ≥ 0 | +65.3 ps routed (sign-off timing groups) | runs/2026-12-23-chan-signoff.rst, 014d63e |
| Partition hold, SS and FF, func and shift | ≥ 0 | +8.2 ps (FF) | same run |
| Top setup at placement, clk_link 0.941 ns | within 5% of the period | +45.7 ps (placement estimate, ideal clocks) | make place-mcfe_top on fb094f8 |
| Top hold, clock tree, routing | ≥ 0 | not routed yet (open) | none |
| Clock skew within a level | 80 ps | partition clk_ch 29.7 ps at SS; top open | own check, 8ea2ae7 |
| Insertion delay within a level | 350 ps | partition clk_ch 258.1 ps at SS; top trial tree 390 ps on clk_link (open) | own check, 8ea2ae7 |
| Hold-buffer area | 8% partition, 10% top | partition 4.39%; top open | own check, 8ea2ae7 |
| SLVT share | ≤ 32% | 0% at both levels | own check, 8ea2ae7 |
| Start utilization | 52% partition, 53% top | 51.99%; 52.68% beside the partition stack | floorplan checks, 014d63e and fb094f8 |
| Channels between partitions | ≤ 12 um | 11.88 um | floorplan of fb094f8 |
| Static IR drop | 1% partition (2% top) | partition 0.23%; top open | partition sign-off, 014d63e |
| Partition DRC, LVS, routing | clean | pass (router violations 0) | partition sign-off, 014d63e |
| Die outline | about 1.3:1 | 247.968 x 321.840 um; partition abstract 128.25 x 65.88 um | floorplan of fb094f8 |

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets and derivations
- `doc/interface.rst`: ports, registers, formats and the outcome where requests meet
- `doc/integration.rst`: notes for the chiplet top
- `doc/design_review.rst`: the review's findings, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models
- `runs/runs.rst`: the table of layout and sign-off runs, with a record of each run that decided something
- `tb/README.rst`: the testbench's runs

## Building and testing

The test command is

    make ci

It runs the sources' sign-off checks of both levels (lock, design description, the testbench and mutants), the
partition's flow through placement with its floorplan and placement checks, the equivalence of the placed
partition with its RTL, the top's synthesis and the early sign-off of both levels, and ends with a line
that counts passed and failed steps. With mutants it took about 17 minutes on a 15-core machine.

`make route-mcfe_chan`, `make views-mcfe_chan` and `make place-mcfe_top` build the partition to GDS, its
views and the placed top. `make signoff` runs the whole sign-off of each level, and `make signoff-checks`
the project's own checks. `make model` runs the protocol models, which are not part of CI. Stages are
redone when the content of their inputs changes, and results go to `build/`.

The project needs the installed `signoff` command, which judges every level, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The kit is the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur` package.
