# pavonite-mcfe

pavonite-mcfe is the CXL.mem front end of a memory-expansion chiplet, in ASAP7. It takes 256-byte request
flits from the link layer on its west edge at a 1.0625 GHz link clock, looks up each request's 2 MB granule
in a bias table of four 256x64 SRAMs, hashes it to one of four DDR5-6800 channels, and queues it in that
channel's hardened partition, which reorders by bank and open row for the controller on the east edge. Read
data returns through per-channel two-clock buffers of 64x64 regfiles and leaves in response flits. The top
holds 36 SRAMs and four copies of the partition `mcfe_chan`, six clocks and two modes (func and shift).

<img src="doc/images/mcfe_top_routed.png" width="300" alt="mcfe_top after routing">

The picture is the routed top of 0823b94 (`make picture`, from the final stage's image): the bias SRAMs on the west
edge, each channel's eight regfiles in its band with its crossing unit's fence west of them, and the
four partitions stacked on the east edge.

## Status

Both levels are signed off. One `make signoff` from a clean checkout of 0823b94, with an empty
environment, built both levels to GDS with the ECO stage and gave **SIGNOFF PASS** for the partition
`mcfe_chan` (27 passed) and for the top `mcfe_top` (29 passed), and all seven of the project's own
checks passed (runs/2026-12-25-signoff.rst). `signoff/pending` is empty, and runs/signoff.csv is the
record that run wrote. The RTL is frozen at commit 3876654. The commits after 0823b94 change only CI's
job counts, the records, the picture and this README. Each figure below names its run.

Open and weak points, each with its record: the top's mutants are at their bar (26 of 30, four
survivors reasoned as unreachable by a short test or equivalent, by reading the RTL and not by proof;
runs/2026-12-25-mutants.rst); clk_link's insertion is 330.4 ps against 350 ps; the bench has not been
run in the four-state simulator since its last changes; the protocol models were not rerun, since
`rumur` is not installed on this machine.

| target | limit | measured | run, commit |
|---|---|---|---|
| Sustained throughput (bench `workload`) | ≥ 51.0 GB/s | 59.20 GB/s | top sign-off bench, 0823b94 |
| Request latency, west to east | ≤ 15.995 ns (7 link + 8 channel clocks) | 14.289 ns | bench `latency`, 0823b94 |
| Read return, east to west | ≤ 12.467 ns (5 channel + 7 link clocks) | 9.877 ns | bench `latency`, 0823b94 |
| All-write stream (review finding 6) | about the full link | 54.02 GB/s | bench `allwrite`, 0823b94 |
| Testbench runs | all pass | 19 of 19 items at the top, 15 of 15 at the partition, RTL and both netlists | sign-off, 0823b94 |
| Coverage | 90% lines and branches | top 99.93% / 99.83%, partition 100% / 100% | sign-off coverage, 0823b94 |
| Mutants caught | 85% of 30, 70% in control | sign-off draw: top 26 of 30 (86.7%) / 19 of 20 (95%), partition 29 of 30 / 20 of 20; seed 2 (bench of 52db3bf): top 26 of 30 / 19 of 20, partition 28 of 30 / 18 of 20 | sign-off mutants, 0823b94; runs/2026-12-25-mutants.rst |
| Partition size | 27,000 cells planned | 27,676 synthesized at QUEUE_DEPTH 48, 27,671 counted by the size check | sign-off size, 0823b94 |
| Top size (own logic) | 54,000 planned, 81,000 allowed | 53,449 synthesized, 53,399 counted by the size check | sign-off size, 0823b94 |
| Whole block | about 126,000 placed cells | 164,051 synthesized, 232,047 placed (specification, RTL freeze) | layouts of 8a0913c |
| Partition setup, clk_ch 1.176 ns at SS | ≥ 0 | +116.0 ps | partition sign-off, 0823b94 |
| Partition hold, SS and FF, func and shift | ≥ 0 | +9.5 ps (FF) | same run |
| Top setup, clk_link 0.941 ns at SS | ≥ 0 | +55.9 ps (bias SRAM into `u_route`, timed with the partition's views) | top sign-off, 0823b94 |
| Top hold, SS and FF, func and shift | ≥ 0 | +9.3 ps (FF, link input ports) | same run |
| Flat timing across the hierarchy, both modes | ≥ 0 | setup +60.5 ps, hold +10.3 ps (inside `u_chan1`), +10.5 ps in the top | own check, 0823b94 |
| Clock skew within a level | 80 ps | partition 26.7 ps, top 46.4 ps (clk_link), at SS | own check, 0823b94 |
| Clock skew across the hierarchy | 100 ps | 51.4 ps (clk_ch1) | own check, 0823b94 |
| Insertion delay within a level | 350 ps | partition 255.0 ps; top 330.4 ps on clk_link, 290.0 to 311.9 ps on the channel clocks | own check, 0823b94 |
| Insertion delay across the hierarchy | 600 ps | 322.6 ps (clk_ch0) | own check, 0823b94 |
| Hold-buffer area | 8% partition, 10% top | 3.41%, 3.23% | own check, 0823b94 |
| SLVT share | ≤ 32% | 0% at both levels | own check, 0823b94 |
| Start utilization | 52% partition, 53% top | 52.0%; 52.7% beside the partition stack | floorplan, 0823b94 |
| Channels between partitions | ≤ 12 um | 11.88 um | own check, 0823b94 |
| Die area (goal) | 8,450 um2 partition, 79,807 um2 top | 8,449.1 um2; 79,806 um2 | sign-off goals, 0823b94 |
| Power, sustained workload at TT | -- | partition 4.34 mW, top 306.0 mW (macros at 2.0 and 3.0 mW) | sign-off power, 0823b94 |
| Power at full load (all-read, all-write) | -- | partition 7.20 mW all-read, 6.81 mW all-write (channel 0 alone); top 303.0 mW all-read, 311.4 mW all-write (link at its full rate) | `make power-loads`'s configurations on the layouts of 0823b94 |
| Static IR drop, sustained workload | 1% partition, 2% top | 0.26%, 1.40% | sign-off ir, 0823b94 |
| Static IR drop, full load | 1% partition, 2% top | partition 0.26% in both runs (VSS; VDD 0.26% and 0.25%); top 1.41% all-read, 1.41% all-write (VDD; VSS 1.32% and 1.33%) | same runs |
| Scan shift, reset X | every chain shifts; no unknown control output | 20 chains at the top (16 through the partitions) and 4 in the partition, 0 errors; 0 unknown | own checks, 0823b94 |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | sign-off, 0823b94 |
| Die outline | about 1.3:1 | 247.968 x 321.840 um (1.30:1); partition 128.250 x 65.880 um | floorplan, 0823b94 |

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
of both levels, and ends with a line that counts passed and failed steps, with each step's time. Its
longest step is the top's mutant check. A clean clone of ab55c64 passed it in 735 s (12 minutes) alone
on the machine's 15 cores. On nine cores beside a layout run it took 1,101 s, against 2,419 s before
the bench's runs were given a process each (runs/2026-12-25-ci-time.rst).

`make signoff` builds both levels from the committed files to GDS, with an ECO stage on each routed
database that repairs what is left below its margins in the sign-off's own conditions, runs the
`signoff` command on each (partition first, with `--record`) and then the project's own checks, and
names every target that failed. `make power-loads` runs the sign-off's power and IR checks on each
level's full load, taken from the all-read and all-write runs. `make handoff` gathers GDS, LEF, Liberty for three corners, netlist, SPEF, the constraints of
both modes and the hold-buffer report of each level in `build/handoff`. `make route-LEVEL`,
`views-LEVEL` and `place-LEVEL` build single steps, and `make model` runs the protocol models, which are
not part of CI. Stages are redone when the content of their inputs changes, and results go to `build/`.

The project needs the installed `signoff` command, which judges every level, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The kit is the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur` package, and
`make picture` needs ImageMagick's `convert`.
