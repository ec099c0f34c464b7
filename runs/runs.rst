Runs
====

Slack is setup at SS with the derates and uncertainty of the SDC, in ``func``. Up to detailed
placement the clocks are ideal and the wires placement estimates. From the clock tree on, hold is the
worst of SS and FF in both modes, on placement estimates, global routes or extracted wires as the
stage has them. Before the tree, hold misses are those of the input ports at a minimum delay of 0,
which the flow repairs only after the tree. Area is the standard-cell area without taps and fill.
Overflow counts global-route edges over their real capacity, and DRC the markers of the router's
own check.

===================================  ============  ======================  ========  ========  =========  ========  ===  ==========
Run                                  Level         Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===================================  ============  ======================  ========  ========  =========  ========  ===  ==========
2026-12-23 hard keep-out strips      mcfe_chan     repair                  +62.6     0         -6.2       --        --   4,922.5
2026-12-23 first placement           mcfe_chan     detailed placement      +83.1     0         -6.3       --        --   4,928.6
2026-12-23 early sign-off            mcfe_chan     early sign-off          --        --        --         --        --   --
2026-12-23 hold in func only         mcfe_chan     tree repair             +32.5     0         -90.1      --        --   5,268.3
2026-12-23 RVT fillers only          mcfe_chan     detailed route          +61.6     0         +8.5       0         0    --
2026-12-23 first route               mcfe_chan     GDS                     +75.1     0         +8.1       0         0    5,361.8
2026-12-23 port buffers              mcfe_chan     GDS                     +57.8     0         +8.0       0         0    5,367.6
2026-12-23 equivalence               mcfe_chan     detailed placement      --        --        --         --        --   --
2026-12-23 sign-off                  mcfe_chan     sign-off                +61.6     0         +7.6       0         0    5,367.6
2026-12-23 ring scan output          mcfe_chan     sign-off, timing only   +65.3     0         +8.2       0         0    5,358.7
2026-12-24 scan enable at 941 ps     mcfe_top      detailed placement      -374.9    -59,200   +20.4      --        --   13,810.9
2026-12-24 first placement           mcfe_top      detailed placement      +45.2     0         +21.8      --        --   14,202.7
2026-12-24 clock tree trial          mcfe_top      tree repair             +0.3      0         +1.0       --        --   15,023.6
2026-12-24 regfile pins off track    mcfe_top      global route            +8.7      0         +5.1       0         --   15,618.9
2026-12-24 abutting bias SRAMs       mcfe_top      GDS                     +20.9     0         +3.5       0         2    15,483.3
2026-12-24 clean route               mcfe_top      GDS                     +35.4     0         +4.8       0         0    15,643.5
2026-12-24 top timing sign-off       mcfe_top      sign-off, timing only   +35.0     0         +5.6       0         0    15,643.5
2026-12-24 partition rebuild         mcfe_chan     GDS                     +59.1     0         +7.1       0         0    5,377.7
2026-12-24 partition sign-off        mcfe_chan     sign-off                +60.1     0         +7.4       0         0    5,377.7
2026-12-24 receiver change           mcfe_top      GDS                     +38.6     0         +6.0       0         0    16,375.2
2026-12-24 placement reach           mcfe_top      GDS                     +33.5     0         +5.9       0         0    16,330.3
2026-12-24 clean, placed views       mcfe_top      clock tree (stopped)    --        --        --         --        --   --
2026-12-24 clean, scan by place      mcfe_top      GDS, hold cap missed    +47.1     0         +7.1       0         0    16,449.0
2026-12-24 clean, leaf order         mcfe_chan     sign-off                +54.7     0         +9.7       0         0    5,285.7
2026-12-24 clean, leaf order         mcfe_top      sign-off                +21.3     0         +2.3       0         0    15,382.5
2026-12-24 clean, hold margin 15     mcfe_top      sign-off                +24.1     0         +1.8       0         0    15,376.6
2026-12-24 pick-order bench          mcfe_chan     sign-off PASS           +54.7     0         +9.7       0         0    5,285.7
2026-12-24 crossing fences           mcfe_top      GDS, own clock check    +27.9     0         +3.7       0         0    15,746.5
2026-12-24 fenced, clean             mcfe_chan     sign-off PASS           +54.7     0         +9.7       0         0    5,285.7
2026-12-24 fenced, clean             mcfe_top      sign-off OPEN (sdc)     +29.3     0         +3.7       0         0    15,746.5
2026-12-24 corrected limits          mcfe_top      sign-off PASS           +29.3     0         +3.7       0         0    15,746.5
2026-12-24 constraints re-read       mcfe_chan     global route (stopped)  -94.3     --        --         --        --   --
2026-12-24 wires first, no ECO       mcfe_chan     GDS                     +114.2    0         +10.3      0         0    5,369.9
2026-12-24 wires first, no ECO       mcfe_top      GDS                     +60.5     0         +6.3       0         0    16,125.4
2026-12-24 ECO at 10 ps, clean       mcfe_chan     sign-off PASS           +116.0    0         +9.5       0         0    5,369.9
2026-12-24 ECO at 10 ps, clean       mcfe_top      sign-off FAIL (cross.)  --        --        --         0         0    16,169.8
2026-12-24 scan entry first          mcfe_top      sign-off PASS           +55.9     0         +9.3       0         0    16,169.8
2026-12-25 CI, one bench process     both          CI pass, 2,419 s        --        --        --         --        --   --
2026-12-25 CI, tasks out of line     both          CI FAIL (bench)         --        --        --         --        --   --
2026-12-25 CI, a process per run     both          CI pass, 1,412 s        --        --        --         --        --   --
2026-12-25 CI, top at six jobs       both          CI pass, 1,101 s        --        --        --         --        --   --
2026-12-25 CI alone, 15 cores        both          CI pass, 735 s          --        --        --         --        --   --
2026-12-25 one make signoff          mcfe_chan     sign-off PASS           +116.0    0         +9.5       0         0    5,369.9
2026-12-25 one make signoff          mcfe_top      sign-off PASS           +55.9     0         +9.3       0         0    16,169.8
2026-12-25 release run               mcfe_chan     sign-off PASS, release  +116.0    0         +9.5       0         0    5,369.9
2026-12-25 release run               mcfe_top      sign-off PASS, release  +55.9     0         +9.3       0         0    16,169.8
2026-12-25 CI beside release         both          CI pass, 1,132 s        --        --        --         --        --   --
2026-12-25 hash ECO, fill windows    mcfe_top_eco  ECO (stopped, DPL)      -230.4    --        +10.2      --        --   --
2026-12-25 hash ECO, fill runs       mcfe_top_eco  GDS, own checks pass    +60.3     0         +10.3      0         0    16,171.5
2026-12-25 ECO sign-off, working     mcfe_top_eco  sign-off PASS           +55.2     0         +10.5      0         0    16,171.5
2026-12-25 CI trial, 3 cores         both          CI pass, 3,147 s        --        --        --         --        --   --
2026-12-25 release 1.1 make signoff  mcfe_chan     sign-off PASS           +116.0    0         +9.5       0         0    5,369.9
2026-12-25 release 1.1 make signoff  mcfe_top      equivalence, 1.0 RTL    --        --        --         --        --   --
2026-12-25 release 1.1 make signoff  mcfe_top_eco  sign-off PASS           +55.2     0         +10.5      0         0    16,171.5
2026-12-25 release bars, working     mcfe_chan     sign-off PASS, release  +116.0    0         +9.5       0         0    5,369.9
2026-12-25 release bars, working     mcfe_top_eco  sign-off PASS, release  +55.2     0         +10.5      0         0    16,171.5
2026-12-25 CI trial, 9 cores         both          CI pass, 949 s          --        --        --         --        --   --
2026-12-25 release 1.2 sources       both          synthesis, equivalence  --        --        --         --        --   --
2026-12-25 CI, release 1.2 sources   both          CI pass, 1,878 s        --        --        --         --        --   --
2026-12-25 allowance on release 1.1  mcfe_top_eco  flat timing FAIL        --        --        -27.7      --        --   --
2026-12-25 1.2 partition             mcfe_chan     GDS, own checks pass    +41.0     0         +13.4      0         0    5,376.5
2026-12-25 1.2 top A, allowance      mcfe_top      GDS                     +10.3     0         +11.5      0         0    15,908.4
2026-12-25 1.2 top B, D pins         mcfe_top      ECO (stopped)           +15.4     0         +12.1      --        0    --
2026-12-25 1.2 top C, ICGx2 gates    mcfe_top      global route, stopped   +14.2     0         +3.9       --        --   --
2026-12-25 1.2 top D, scan links     mcfe_top      GDS, own checks pass    +49.8     0         +14.2      0         0    16,249.3
2026-12-25 1.2 sign-off, working     mcfe_chan     sign-off, record fails  +54.2     0         +13.1      0         0    5,376.5
2026-12-25 1.2 sign-off, working     mcfe_top      sign-off, 2 items fail  +54.8     0         +14.0      0         0    16,249.3
2026-12-25 CI trial, 1.2, 3 cores    both          CI pass, 2,433 s        --        --        --         --        --   --
2026-12-25 CI trial, 1.2, alone       both          CI pass, 859 s          --        --        --         --        --   --
2026-12-26 c482dcd, first start      mcfe_chan     sign-off (stopped)      --        --        --         --        --   --
2026-12-26 1ae5497, derived outline  mcfe_chan     sign-off FAIL (goals)   +60.2     0         +12.2      0         0    5,416.8
2026-12-26 8fb1712, outlines kept    mcfe_chan     sign-off PASS           +52.8     0         +10.0      0         0    5,395.2
2026-12-26 8fb1712, outlines kept    mcfe_top      PASS, flat check FAIL   +47.1     0         +13.6      0         0    15,940.4
2026-12-26 701835e, make signoff     mcfe_chan     sign-off PASS           +52.8     0         +10.0      0         0    5,395.2
2026-12-26 701835e, make signoff     mcfe_top      PASS, own checks pass   +47.1     0         +13.6      0         0    15,940.4
2026-12-26 CI trial, 701835e         both          CI pass, 511 s          --        --        --         --        --   --
2026-12-26 CI trial, 409b1a8, alone  both          CI pass, 511 s          --        --        --         --        --   --
2026-12-26 CI trial, 50c3b66, alone  both          CI pass, 509 s          --        --        --         --        --   --
===================================  ============  ======================  ========  ========  =========  ========  ===  ==========

Records:

- *mcfe_chan placement, 2026-12-23*: the first two rows.
- *mcfe_chan early sign-off, 2026-12-23*: the early sign-off on the placed partition.
- *mcfe_chan clock tree and routing, 2026-12-23*: the clock tree, hold in both modes, fill and the
  first routes.
- *mcfe_chan equivalence of the placed netlist, 2026-12-23*: the placed netlist against the RTL, and
  a netlist with one cell changed.
- *mcfe_chan sign-off, 2026-12-23*: sign-off of the routed partition.
- *mcfe_top placement, 2026-12-24*: the top's first placements and one run through the clock tree.
- *mcfe_top clock tree and routing, 2026-12-24*: the top's clock tree, routes and GDS, and the
  sign-off of its timing.
- *mcfe_chan rebuild and sign-off, 2026-12-24*: the partition built again with the two-stage reset
  synchronizers, and its whole sign-off run.
- *Bench and mutants, 2026-12-24*: the bench's faults and fixes, then the bench and mutants at both
  levels.
- *Whole sign-off from a clean checkout, 2026-12-24*: ``make signoff`` from a clean checkout, the
  fixes it called for, and the sign-off of both levels on the frozen RTL.
- *Crossing units fenced into their bands*: the channel clocks' insertion, traced to crossing units
  placed far from their bands, and the fences that keep them there.
- *Whole sign-off with fenced crossing units, 2026-12-24*: ``make signoff`` from a clean checkout
  with the fences, the scan-output crossing entry, and the figures of both levels.
- *Top sign-off under the corrected limits, 2026-12-24*: the top's layout of the fenced run signed
  off under the corrected limits.
- *Link input hold and the ECO stage, 2026-12-24*: the link inputs' hold, the order in which sessions
  read wires and constraints, and the ECO stage.
- *Sign-off with the ECO stage, 2026-12-24*: ``make signoff`` from a clean checkout with the ECO
  stage.
- *Mutant survivors and full-load windows, 2026-12-25*: the survivors of both draws at both levels,
  the checks that now catch them or the reason they stay, and the full-load windows of the bench.
- *CI time and the bench's compile*: CI's time, traced to the bench's compile, the change to the
  bench that failed and the one that stands, and CI's steps before and after.
- *Sign-off from a clean checkout, 2026-12-25*: one ``make signoff`` from a clean checkout of
  0823b94, both levels signed off with the project's checks, and power and IR at full load.
- *Release 1.0, 2026-12-25*: the release run, one ``make signoff`` with ``--release`` from a clean
  checkout of 874c71b, both levels signed off under the release bars with the project's checks, the
  ``make handoff`` that followed, and CI beside it.
- *Release 1.1 hash ECO, 2026-12-25*: the testbench phase of buffers 4 GB apart and its failure on
  release 1.0's RTL, every place in the bench that folds an address, the ECO stage's first run with
  its new cells far from their drivers and the one that stands, and the ECO level's sign-off on the
  working build.
- *Release 1.1, 2026-12-25*: one ``make signoff`` from a clean checkout that signs off the partition
  and the ECO's top, the release bars on the ECO's top, the hand-off of the ECO's database, and CI.
- *Release 1.2 sources against release 1.1*: the synthesized netlists of both levels from release
  1.2's sources proved equal to release 1.1's, the same check failing against release 1.0's top,
  and the bench on the new sources.
- *Shift skew allowance on release 1.1, 2026-12-25*: release 1.1's layout timed flat with the 50 ps
  allowance between clock ports in shift, which fails at FF.
- *Spare-cell checks and the shift hold report, 2026-12-25*: the placed check's spread rule, the
  hold-buffer check's spare rules and the hand-off's least hold paths between clocks, each failing
  on a bad input.
- *Clock insertion and hand-off setup traces, 2026-12-25*: ``clk_link``'s insertion traced to its
  clock gates, trials of the tree, and the hand-off's lower setup at FF traced to the output budgets.
- *Release 1.2 layouts, 2026-12-25*: the partition's layout and the top's four, the hold cells that
  the D pins and the cut scan runs cost, and the sign-off of the layouts in the working build.
- *Stray read beat after a read's last beat, 2026-12-26*: the partition's read-slot lookup in the
  clock after a last beat, its fix, and the bench's stray pairs that fail on the RTL before it.
- *Sign-off with the read-slot fix, 2026-12-26*: four ``make signoff`` runs from clean checkouts
  after the fix, the partition's outline that the new synthesis moved, the flat check's reset-pin
  exception, and the figures of the run that passed.
