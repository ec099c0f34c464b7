# pavonite-mcfe

pavonite-mcfe is the CXL.mem front end of a memory-expansion chiplet, in ASAP7. It takes 256-byte request
flits from the link layer on its west edge at a 1.0625 GHz link clock, looks up each request's 2 MB granule
in a bias table of four 256x64 SRAMs, hashes it to one of four DDR5-6800 channels, and queues it in that
channel's hardened partition, which reorders by bank and open row for the controller on the east edge. Read
data returns through per-channel two-clock buffers of 64x64 regfiles and leaves in response flits. The top
holds 36 SRAMs and four copies of the partition `mcfe_chan`, six clocks and two modes (func and shift).

<img src="doc/images/mcfe_top_routed.png" width="300" alt="mcfe_top after routing">

The picture is the routed top (`make picture`, from the final stage's image): the bias SRAMs on the west
edge, each channel's eight regfiles in its band, and the four partitions stacked on the east edge.

## Status

The design is **not signed off** as a whole. The RTL is frozen at commit 3876654. Both levels are built
to GDS and judged by `make signoff` from a clean checkout (flow of commit 7b2d978,
runs/2026-12-24-clean-signoff.rst). The partition `mcfe_chan` gives **SIGNOFF PASS** (whole run on the
bench of 4684380). The top's last whole run, made before the bench's new checks, is FAIL on one item,
the locked port entry `ch?_*`, which matches no port because the sign-off command takes only `*` as a
wildcard (the project's own entry gives `ch0_*` to `ch3_*` the same budget), and was open on its
mutants, which pass since (`--only bench,coverage,mutants` on 4684380), and on the partition's level,
which passes since. Of the project's own checks all but one pass: the top's `clk_ch0` reaches its own
registers at 352.3 ps, over the 350 ps within a level, because they are balanced to the partition's
insertion. Every open item is listed in `signoff/pending` with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| Sustained throughput (bench `workload`) | ≥ 51.0 GB/s | 59.20 GB/s | sign-off bench, 7b2d978 |
| Request latency, west to east | ≤ 15.995 ns (7 link + 8 channel clocks) | 14.289 ns | bench `latency`, 7b2d978 |
| Read return, east to west | ≤ 12.467 ns (5 channel + 7 link clocks) | 9.877 ns | bench `latency`, 7b2d978 |
| All-write stream (review finding 6) | about the full link | 54.02 GB/s | bench `allwrite`, 7b2d978 |
| Testbench runs | all pass | 19 of 19 items at the top, 15 of 15 at the partition, RTL and both netlists | sign-off, 4684380 |
| Coverage | 90% lines and branches | top 99.93% / 99.83%, partition 100% / 100% | sign-off coverage, 7b2d978 and 4684380 |
| Mutants caught | 85% of 30, 70% in control | partition 28 of 30 (93.3%) / 20 of 20; top 27 of 30 (90%) / 17 of 20 (85%) | sign-off mutants, 4684380 |
| Partition size | 27,000 cells planned | 27,676 cells at QUEUE_DEPTH 48 | sign-off size, 7b2d978 |
| Top size (own logic) | 36,000 planned, 54,000 allowed | 53,307 cells | sign-off size, 7b2d978 |
| Partition setup, clk_ch 1.176 ns at SS | ≥ 0 | +54.7 ps | partition sign-off, 7b2d978 |
| Partition hold, SS and FF, func and shift | ≥ 0 | +9.7 ps (FF) | same run |
| Top setup, clk_link 0.941 ns at SS | ≥ 0 | +24.1 ps (timed with the partition's views) | top sign-off, 7b2d978 |
| Top hold, SS and FF, func and shift | ≥ 0 | +1.8 ps (FF, link input ports) | same run |
| Flat timing across the hierarchy, both modes | ≥ 0 | setup +8.0 ps, hold +2.5 ps | own check, 7b2d978 |
| Clock skew within a level | 80 ps | partition 29.3 ps, top 47.8 ps (clk_link), at SS | own check, 7b2d978 |
| Clock skew across the hierarchy | 100 ps | 69.0 ps (clk_ch2) | own check, 7b2d978 |
| Insertion delay within a level | 350 ps | partition 257.1 ps; top 311.2 ps on clk_link, 352.3 ps on clk_ch0 (open) | own check, 7b2d978 |
| Insertion delay across the hierarchy | 600 ps | 373.0 ps (clk_ch0) | own check, 7b2d978 |
| Hold-buffer area | 8% partition, 10% top | 3.22%, 3.31% | own check, 7b2d978 |
| SLVT share | ≤ 32% | 0% at both levels | own check, 7b2d978 |
| Start utilization | 52% partition, 53% top | 52.0%; 52.7% beside the partition stack | floorplan, 7b2d978 |
| Channels between partitions | ≤ 12 um | 11.88 um | own check, 7b2d978 |
| Static IR drop | 1% partition, 2% top | 0.19%, 1.40% | sign-off ir, 7b2d978 |
| Scan shift, reset X | every chain shifts; no unknown control output | 20 chains at the top (16 through the partitions) and 4 in the partition, 0 errors; 0 unknown | own checks, 7b2d978 |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | sign-off, 7b2d978 |
| Die outline | about 1.3:1 | 247.968 x 321.840 um (1.30:1); partition 128.250 x 65.880 um | floorplan, 7b2d978 |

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
15 to 18 minutes (7 passed, 0 failed on commits 8bb2bb9 and 4684380).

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
