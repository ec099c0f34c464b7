# pavonite-mcfe

pavonite-mcfe is the CXL.mem front end of a memory-expansion chiplet, in ASAP7. It takes 256-byte request
flits from the link layer on its west edge at a 1.0625 GHz link clock, looks up each request's 2 MB granule
in a bias table of four 256x64 SRAMs, hashes it to one of four DDR5-6800 channels, and queues it in that
channel's hardened partition, which reorders by bank and open row for the controller on the east edge. Read
data returns through per-channel two-clock buffers of 64x64 regfiles and leaves in response flits. The top
holds 36 SRAMs and four copies of the partition `mcfe_chan`, six clocks and two modes (func and shift).

<img src="doc/images/mcfe_top_routed.png" width="300" alt="mcfe_top after routing">

The picture is the routed top (`make picture`, from the final stage's image): the bias SRAMs on the west
edge, each channel's eight regfiles in its band with its crossing unit's fence west of them, and the
four partitions stacked on the east edge.

## Status

The design is **not signed off** as a whole. The RTL is frozen at commit 3876654. Both levels are built
to GDS and judged by `make signoff` from a clean checkout (flow of 6376c41, sign-off configuration of
67e2b9a, runs/2026-12-24-fenced-signoff.rst). The partition `mcfe_chan` gives **SIGNOFF PASS**
(26 passed). The top gives SIGNOFF OPEN (28 passed), open only on the locked port entry `ch?_*`, which
matches no port because the sign-off command takes only `*` as a wildcard. The project's own entry
gives `ch0_*` to `ch3_*` the same 530 ps budget, and those ports meet it. All seven of the project's
own checks pass. Every open item is listed in `signoff/pending` with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| Sustained throughput (bench `workload`) | ≥ 51.0 GB/s | 59.20 GB/s | sign-off bench, 67e2b9a |
| Request latency, west to east | ≤ 15.995 ns (7 link + 8 channel clocks) | 14.289 ns | bench `latency`, 67e2b9a |
| Read return, east to west | ≤ 12.467 ns (5 channel + 7 link clocks) | 9.877 ns | bench `latency`, 67e2b9a |
| All-write stream (review finding 6) | about the full link | 54.02 GB/s | bench `allwrite`, 67e2b9a |
| Testbench runs | all pass | 19 of 19 items at the top, 15 of 15 at the partition, RTL and both netlists | sign-off, 6376c41 and 67e2b9a |
| Coverage | 90% lines and branches | top 99.93% / 99.83%, partition 100% / 100% | sign-off coverage, 67e2b9a and 6376c41 |
| Mutants caught | 85% of 30, 70% in control | partition 28 of 30 (93.3%) / 20 of 20; top 26 of 30 (86.7%) / 17 of 20 (85%) | sign-off mutants, 6376c41 and 67e2b9a |
| Partition size | 27,000 cells planned | 27,676 cells at QUEUE_DEPTH 48 | sign-off size, 6376c41 |
| Top size (own logic) | 36,000 planned, 54,000 allowed | 53,307 cells | sign-off size, 67e2b9a |
| Partition setup, clk_ch 1.176 ns at SS | ≥ 0 | +54.7 ps | partition sign-off, 6376c41 |
| Partition hold, SS and FF, func and shift | ≥ 0 | +9.7 ps (FF) | same run |
| Top setup, clk_link 0.941 ns at SS | ≥ 0 | +29.3 ps (timed with the partition's views) | top sign-off, 67e2b9a |
| Top hold, SS and FF, func and shift | ≥ 0 | +3.7 ps (FF, link input ports) | same run |
| Flat timing across the hierarchy, both modes | ≥ 0 | setup +12.6 ps, hold +1.9 ps | own check, 6376c41 |
| Clock skew within a level | 80 ps | partition 29.3 ps, top 45.7 ps (clk_ch3), at SS | own check, 6376c41 |
| Clock skew across the hierarchy | 100 ps | 64.8 ps (clk_ch2) | own check, 6376c41 |
| Insertion delay within a level | 350 ps | partition 257.1 ps; top 320.2 ps on clk_link, 289.0 to 303.1 ps on the channel clocks | own check, 6376c41 |
| Insertion delay across the hierarchy | 600 ps | 336.8 ps (clk_ch2) | own check, 6376c41 |
| Hold-buffer area | 8% partition, 10% top | 3.22%, 3.76% | own check, 6376c41 |
| SLVT share | ≤ 32% | 0% at both levels | own check, 6376c41 |
| Start utilization | 52% partition, 53% top | 52.0%; 52.7% beside the partition stack | floorplan, 6376c41 |
| Channels between partitions | ≤ 12 um | 11.88 um | own check, 6376c41 |
| Static IR drop | 1% partition, 2% top | 0.19%, 1.40% | sign-off ir, 6376c41 and 67e2b9a |
| Scan shift, reset X | every chain shifts; no unknown control output | 20 chains at the top (16 through the partitions) and 4 in the partition, 0 errors; 0 unknown | own checks, 6376c41 |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | sign-off, 6376c41 and 67e2b9a |
| Die outline | about 1.3:1 | 247.968 x 321.840 um (1.30:1); partition 128.250 x 65.880 um | floorplan, 6376c41 |

Paths through the regfiles and SRAMs rest on their typical-only models with a 10% derate, and the
top is timed with the partition's views, so the top's timing figures are estimates.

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

It runs the sources' sign-off checks of both levels (lock, design description, the testbench, coverage
and mutants) beside the partition's flow through placement with its floorplan and placement checks,
then the equivalence of the placed partition with its RTL, the top's synthesis and the early sign-off
of both levels, and ends with a line that counts passed and failed steps. On a 15-core machine it took
15 to 18 minutes on a quiet machine (7 passed, 0 failed on commits 8bb2bb9 and 4684380), and 24 to 25 minutes on
6376c41 and 67e2b9a, each beside a sign-off run, and on 0dea508 alone (7 passed, 0 failed each).
The reason for the later runs' longer time was not looked into.

`make signoff` builds both levels from the committed files to GDS, runs the `signoff` command on each
(partition first, with `--record`) and then the project's own checks, and names every target that
failed. `make handoff` gathers GDS, LEF, Liberty for three corners, netlist, SPEF, the constraints of
both modes and the hold-buffer report of each level in `build/handoff`. `make route-LEVEL`,
`views-LEVEL` and `place-LEVEL` build single steps, and `make model` runs the protocol models, which are
not part of CI. Stages are redone when the content of their inputs changes, and results go to `build/`.

The project needs the installed `signoff` command, which judges every level, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The kit is the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur` package, and
`make picture` needs ImageMagick's `convert`.
