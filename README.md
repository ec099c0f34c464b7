# pavonite-mcfe

pavonite-mcfe is the CXL.mem front end of a memory-expansion chiplet, in ASAP7. It takes 256-byte request
flits from the link layer on its west edge at a 1.0625 GHz link clock, looks up each request's 2 MB granule
in a bias table of four 256x64 SRAMs, hashes it to one of four DDR5-6800 channels, and queues it in that
channel's hardened partition, which reorders by bank and open row for the controller on the east edge. Read
data returns through per-channel two-clock buffers of 64x64 regfiles and leaves in response flits. The top
holds 36 SRAMs and four copies of the partition `mcfe_chan`, six clocks and two modes (func and shift).

<img src="doc/images/mcfe_top_routed.png" width="300" alt="mcfe_top after routing">

The picture is the top of the clean sign-off run of 701835e (`make picture`): the bias SRAMs on the
west edge, each channel's eight regfiles in its band with its crossing unit's fence west of them,
and the four partitions stacked on the east edge.

## Status

The design at this commit is signed off: one `make signoff` from a clean checkout of commit 701835e, with an empty
environment, HOME and build folder and alone on the machine, gave SIGNOFF PASS for `mcfe_chan` (27
passed) and `mcfe_top` (29 passed), and all seven of the project's own checks passed (*Sign-off with
the read-slot fix, 2026-12-26*). Later commits change only records, documents and the picture.
The release bars (`signoff run --release`) and `make handoff` were not run on these layouts, so
they are not a release yet.

Release 1.1 is the last release: one `make signoff` from a clean checkout of commit c96cd19 gave
SIGNOFF PASS for `mcfe_chan` and for the top as an ECO on release 1.0's routed layout, and
`signoff run --release` and `make handoff` followed (*Release 1.1, 2026-12-25*; records and README
of that release at commit 9db5177). Release 1.0 is built by commit 874c71b (*Release 1.0,
2026-12-25*). Each release builds from its own commit. Both releases carry the read-slot defect
that the first change below mends.

The changes from release 1.1:

- The partition drops and counts a read beat whose slot already holds both beats of its read, also
  in the clock right after the read's last beat. Before, such a beat was written over the read's
  first row and not counted, so the host got another line's first 32 bytes with poison clear, and
  after a read marked by a link flush it was not counted. The bench sends stray pairs 0 to 4 clocks
  after a read's last beat and right after a flushed read's, and fails on the RTL before the fix
  (*Stray read beat after a read's last beat, 2026-12-26*).
- Both floorplans keep the outlines of the frozen RTL's synthesis instead of deriving them from each
  synthesis, since the fix's synthesis rounded the partition to one more row, 8,512 um2 against its
  goal of 8,450. The starting utilization is measured against them: 52.40% in the partition and
  52.66% beside the partition stack in the top.
- The flat timing check repeats the partition's own exception for its reset pins, which take no hold
  check into their synchronizers.
- The channel and bank hash of release 1.1 is in `rtl/top/mcfe_route.sv` and the testbench, and the
  ECO level, its patches and its stage are gone. Both levels' synthesized netlists from these sources
  before the read-slot fix were proved equal to release 1.1's with `make equivalence-previous-LEVEL`
  (*Release 1.2 sources against release 1.1*). RTL comments were trimmed.
- The chiplet may skew its six clock ports by 50 ps against each other in shift (release 1.1 allowed
  22 ps). Both levels' shift constraints carry it as 58 ps of hold uncertainty between every two
  different clocks, and both layouts are repaired against it. A scan flop's functional D pin, which
  is not selected while `scan_en` is 1, takes no hold check from another clock in shift, because
  repairing those pins doubled the top's hold cells and took its setup to +0.6 ps. Release 1.1's
  layout fails the flat timing with the allowance (-27.7 ps at FF in shift, *Shift skew allowance on
  release 1.1, 2026-12-25*).
- Both levels hold groups of thirteen spare gates (no flop) for metal-only fixes, on a 30 um grid
  wherever registers are: 15 groups in the partition and 55 in the top, 0.34% and 0.44% of the
  standard-cell area. The placed check fails a level without spares or with a register beyond 25
  um, and the hold-buffer check counts a connected spare buffer or inverter (*Spare-cell checks and
  the shift hold report, 2026-12-25*).
- `clk_link`'s 116 clock gates are built as ICGx2 before its tree, since the gated branches set its
  insertion (*Clock insertion and hand-off setup traces, 2026-12-25*): 319.4 ps against release
  1.1's 330.4 ps.
- The clock-tree stage moves a scan input that setup repair put behind a buffer back onto its
  register's net, which kept 468 chain links from being ordered by leaf in the respin's first top.
- The hand-off's lower setup at FF is explained: its session counts an output budget from the
  reference register's early arrival and the sign-off from its late one (*pavonite-mcfe
  integration*, section Hand-off views).

Open and weak points:

- The release bars, `make handoff` and the hand-off's timing sessions, with the least hold paths
  between clocks in shift, were not run on these layouts. The shift allowance's margin in the table
  is the sign-off's worst shift hold, which includes it.
- The top's mutants pass with 27 of 30, two more proved equivalent. Survivors 1, 12 and 23 are those
  of release 1.1 and still rest on a reading of the RTL, with no test.
- The equivalence of the new partition netlist with release 1.1's was not run, since the fix makes
  them differ; the sign-off's equivalence of each netlist with its RTL passed.
- `clk_link`'s insertion fell by 11 ps, less than the trace's 19.5 ps for the low-threshold gate,
  which was not used because the project's simulation checks carry only the regular-threshold
  cell models.
- Every path through a macro rests on a typical-only model and is an estimate, and so is the macro
  share of the power.
- The testbench's phase of buffers 4 GB apart gives a port rate. The controller model charges
  nothing for a row change, so the bank spread is checked per request and not measured as
  throughput.

| target | limit | measured, clean run of 701835e | run |
|---|---|---|---|
| Sustained throughput (bench `workload`) | ≥ 51.0 GB/s | 59.20 GB/s | top sign-off bench and goals |
| Buffers 4 GB apart, reads at the ports (bench `allread`, first phase) | ≥ 51.0 GB/s (goal) | 59.46 GB/s, each channel exactly a quarter, every bank as the fold gives; 27.24 GB/s on release 1.0's RTL | top sign-off bench and goals |
| Request latency, west to east | ≤ 15.995 ns (7 link + 8 channel clocks) | 14.289 ns | bench `latency` |
| Read return, east to west | ≤ 12.467 ns (5 channel + 7 link clocks) | 9.877 ns | bench `latency` |
| All-write stream (review finding 6) | about the full link | 53.93 GB/s | bench `allwrite` |
| Testbench runs | all pass | 19 of 19 items at the top, 15 of 15 at the partition, RTL and both netlists | sign-off bench and gatesim |
| Coverage | 90% lines and branches | top 99.93% / 99.83%, partition 100% / 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% in control | top 27 of 30 (90.0%, two more proved equivalent) / 20 of 20; partition 29 of 30 / 20 of 20 | sign-off mutants |
| Partition size | 27,000 cells planned, 81,000 allowed | 27,976 synthesized at QUEUE_DEPTH 48, 27,971 counted by the size check | sign-off size |
| Top size (own logic) | 54,000 planned, 81,000 allowed | 53,333 synthesized, 53,292 counted by the size check | sign-off size |
| Whole block | about 126,000 placed cells | 233,691 placed (93,011 in the top and 35,170 in each partition), spares included | own targets check |
| Partition setup, clk_ch 1.176 ns at SS | ≥ 0 | +52.8 ps (`free_slot` to `offer_slot` in the issue unit) | partition sign-off |
| Partition hold, SS and FF, func and shift | ≥ 0 | +10.0 ps (FF) | partition sign-off |
| Top setup, clk_link 0.941 ns at SS | ≥ 0 | +47.1 ps (`lnk_rx_sof` into `u_flit_rx`) | top sign-off |
| Top hold, SS and FF, func and shift | ≥ 0 | +13.6 ps (FF), in shift with the 50 ps allowance | top sign-off |
| Flat timing across the hierarchy, both modes | ≥ 0 | setup +36.9 ps (`ch0_req_ready` into `u_chan0`), hold +10.3 ps (FF), with the shift allowance | own check |
| Clock-port skew allowed in shift | ≥ 50 ps | 50 ps timed, with at least 13.6 ps (FF) of hold beyond it at the top and 10.0 ps in the partition | sign-off slack, shift |
| Clock skew within a level | 80 ps | partition 26.9 ps, top 50.7 ps (clk_link), at SS | own check |
| Clock skew across the hierarchy | 100 ps | 65.9 ps (clk_ch3) | own check |
| Insertion delay within a level | 350 ps | partition 265.2 ps; top 319.4 ps on clk_link (330.4 ps in release 1.1), 288.9 to 323.4 ps on the channel clocks | own check |
| Insertion delay across the hierarchy | 600 ps | 364.5 ps (clk_ch3) | own check |
| Hold-buffer area | 8% partition, 10% top | 3.23%, 3.35% (release 1.1: 3.41%, 3.23%) | own check |
| Spare gates | a group within about 25 um of every register | 15 groups in the partition, 55 in the top (195 and 715 cells, 0.34% and 0.44% of the area); farthest register 19.3 and 20.9 um | placed check |
| SLVT share | ≤ 32% | 0% at both levels | own check |
| Start utilization | 52% partition, 53% top | 52.40%; 52.66% beside the partition stack | floorplan check |
| Channels between partitions | ≤ 12 um | 11.88 um | own check |
| Die area (goal) | 8,450 um2 partition, 79,807 um2 top | 8,449.1 um2; 79,806 um2 | sign-off goals |
| Power, sustained workload at TT | -- | partition 4.43 mW; top 306.3 mW with each partition at 4.43 mW | sign-off power |
| Power at full load (all-read, all-write) | -- | partition 7.40 mW all-read, 6.89 mW all-write (channel 0 alone); top 303.2 mW all-read, 311.9 mW all-write | `make power-loads` |
| Static IR drop, sustained workload | 1% partition, 2% top | 0.13%, 1.40%; full load 0.19% and 1.41% | sign-off ir |
| Scan shift, reset X | every chain shifts; no unknown control output | 20 chains at the top (51,227 flops, 16 chains through the partitions) and 4 in the partition, 0 errors; RTL and final netlists, 0 unknown | own checks |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | sign-off |
| Die outline | about 1.3:1 | 247.968 x 321.840 um (1.30:1); partition 128.250 x 65.880 um | floorplan |

Paths through the regfiles and SRAMs rest on their typical-only models with a 10% derate, and the
top is timed with the partition's views, so the top's timing figures are estimates.


The top's power in release 1.0's sign-off (run `test=workload,seed=1`, func, TT) splits as follows. The ECO's sign-off gives the same split within 0.1 mW (306.1 mW in all).

| share | power | of the top |
|---|---|---|
| macros (32 regfiles, 4 SRAMs, 4 partitions) | 274.6 mW | 89.7% |
| clock network | 5.7 mW | 1.9% |
| registers | 9.1 mW | 3.0% |
| logic | 16.6 mW | 5.4% |
| total | 306.0 mW | 100% |

The macro share is the sum of three terms. The platform's Liberty gives the 32 regfiles 169.2 mW (about
5.3 mW each) and the four SRAMs 12.0 mW (about 3.0 mW each) at the workload's activity. The sign-off
adds the specification's full-load figures of 2.0 mW a regfile and 3.0 mW an SRAM to each instance,
76.0 mW in all, and counts each partition at the 4.345 mW of its own run, 17.4 mW. A regfile is
therefore counted at about 7.3 mW and an SRAM at about 6.0 mW. Neither term is a memory's measured
power, so the macro share, and with it nine tenths of the top's power, is an estimate. The full-load
runs of `make power-loads` count the macros in the same way, and each partition at the same 4.345 mW
rather than its own full-load figure.

## Verification

The bench's `latency` run measures both bounds of the specification in ns of simulated time, over
isolated requests at random clock phases: 14.289 ns against 15.995 ns from the west port to the east
port, and 9.877 ns against 12.467 ns back. Its `workload` run sustains 59.20 GB/s against 51.0 GB/s. With the release 1.1 patch, the
`allread` run opens with sixteen buffers 4 GB apart read at 24 offsets, and checks that each request
leaves on the channel and with the bank that the new folds give, that each offset's sixteen lines
take four channels and four banks in each, and that each channel takes exactly a quarter. It reads
59.46 GB/s at the ports. `allwrite` writes the same kind of set with the same checks. On release
1.0's RTL the phase fails, at one channel's 27.24 GB/s (*Release 1.1 hash ECO, 2026-12-25*).
The reset tests are the runs `reset_link`, `reset_chan`, `reset_ring` and `reset_all`: each reset
alone in mid-traffic, an access in the first cycle after each reset ends, every reset at its minimum
length of 40 ns alone and together from a state left by random traffic, and the resets alone and
together in each cycle of a read's descriptor and data crossings. *mcfe_tb top-level bench*, section Resets, lists which run
and section makes each test. Every run passes on the RTL and, in the sign-off, on both netlists from
three random starts and from all ones, and in the project's four-state simulator. `make model` runs
both protocol models, which pass in 121 s and 1 s (*Protocol models*).

## Documents

- *pavonite-mcfe specification* (`doc/plan.rst`): the plan, with its floorplan, clocking, budgets and derivations
- *pavonite-mcfe ports and registers* (`doc/interface.rst`): ports, registers, formats and the outcome where requests meet
- *pavonite-mcfe integration* (`doc/integration.rst`): the reference for the chiplet top, with the hand-off views
- *pavonite-mcfe design review* (`doc/design_review.rst`): the review's findings, their fixes and the tests that cover them
- *Protocol models* (`doc/models.rst`): the two Murphi models and what each leaves out
- *Runs* (`runs/runs.rst`): the table of layout and sign-off runs, with a record of each run that decided something
- *mcfe_tb top-level bench* (`tb/README.rst`): the testbench's runs and checks

## Building and testing

The test command is

    make ci

It runs the sign-off checks of the sources (lock, design description, the testbench, coverage and
mutants) for the partition and for the top, beside the partition's flow through placement with its
floorplan, spare spread and placement checks, then the equivalence of the placed partition with its
RTL, the top's synthesis and the early sign-off of both levels, and ends with a line that counts
passed and failed steps, with each step's time. A clean clone of 701835e with an empty environment
and HOME passed it in 511 s beside `make power-loads` (*Sign-off with the read-slot fix,
2026-12-26*).

`make signoff` builds both levels from the committed files to GDS, with an ECO stage on each routed
database that repairs what is left below its margins in the sign-off's own conditions, runs the
`signoff` command on the partition and on the top (with `--record` unless `SIGNOFF_FLAGS` says
otherwise) and then the project's own checks, and names every target that failed. `make handoff`
builds, from both routed databases, the GDS, LEF, Liberty at three corners, netlist, SPEF, the
constraints of both modes and the hold-buffer report with the worst slack of each mode at SS and FF
and the least hold paths between clocks in shift, in `build/handoff/mcfe_chan` and
`build/handoff/mcfe_top`. `make power-loads` runs the sign-off's power and IR checks on each level at
full load. `make equivalence-previous-LEVEL PREVIOUS_NETLIST=...` proves a level's synthesized netlist
equal to another release's. `make route-LEVEL`, `views-LEVEL` and `place-LEVEL` build single steps,
and `make model` runs the protocol models, which are not part of CI. Stages are redone when the
content of their inputs changes, and results go to `build/`.

The project needs the installed `signoff` command, which judges every level, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The kit is the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur` package, and
`make picture` needs ImageMagick's `convert`.
