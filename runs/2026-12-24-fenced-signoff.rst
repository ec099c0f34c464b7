Whole sign-off with fenced crossing units, 2026-12-24
=====================================================

``make signoff`` was run in a fresh clone of main at 6376c41, with an empty environment and an empty
build folder, on the RTL of 3876654 and the bench of 412b011. The partition gave
``SIGNOFF PASS mcfe_chan: 26 passed`` (setup +54.7 ps at SS, hold +9.7 ps at FF), with the same
figures as its previous run, since its layout did not change.

The top's first run failed on one crossing::

    FAIL  crossings    11 of 12 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            g_band[3].u_xing.u_desc_fifo.rd_binary[1] (clk_ch3) to scan_out[2] (clk_ring)

The chains are stitched by place, and with the crossing units fenced chain 2 now ends on a
descriptor FIFO pointer. The entry for the scan outputs had named the flops that happened to end the
chains before. It now takes any flop into ``scan_out`` and the partitions' ``scan_in`` (67e2b9a),
since a chain can end on a flop of any clock and those ports carry data only in shift mode. That run
was stopped after its mutants, and ``make signoff-mcfe_top`` was run again in the same clone on the
same layout, beside ``make signoff-checks``. It read::

    PASS  crossings    12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       28 of 28 items passed
    OPEN  sdc          24 of 25 items passed
            fail unmatched: 1 tighter limits bind nothing ...: [[timing.port]] ch?_* matches no port
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN mcfe_top (not signed off): 28 passed; open: sdc

The project's checks read ``signoff checks: 7 run, failed: none``. The open item is the locked port
entry ``ch?_*``, which the sign-off command does not match to the controller ports (listed in
``signoff/pending``).

===============================  ===================  ==================  ==================
Figure                           mcfe_chan            mcfe_top, 7b2d978   mcfe_top, 6376c41
===============================  ===================  ==================  ==================
Verdict                          PASS                 FAIL (sdc)          OPEN (sdc)
Setup at SS                      +54.7 ps             +24.1 ps            +29.3 ps
Hold at FF                       +9.7 ps              +1.8 ps             +3.7 ps
Flat timing, setup and hold      --                   +8.0, +2.5 ps       +12.6, +1.9 ps
Hold buffers                     3.22%                3.31%               3.76%
Insertion, level, SS             257.1 ps             352.3 ps (clk_ch0)  320.2 ps (clk_link)
Channel clocks, level, SS        --                   up to 352.3 ps      289.0 to 303.1 ps
Insertion, hierarchy, SS         --                   373.0 ps            336.8 ps (clk_ch2)
Skew, level, SS                  29.3 ps              47.8 ps             45.7 ps (clk_ch3)
Skew, hierarchy, SS              --                   69.0 ps             64.8 ps (clk_ch2)
IR drop                          0.19%                1.40%               1.40%
Power, workload at TT            4.29 mW              303.0 mW            305.3 mW
Mutants, all and control         93.3%, 100%          90%, 85%            86.7%, 85%
===============================  ===================  ==================  ==================

The worst setup paths are the controller's read tags into the partitions' input registers
(``ch3_rd_tag[1]`` into ``u_chan3``, +29.3 ps against the 530 ps port budget), and the worst hold
paths at FF are the link inputs into the receiver's first registers (``lnk_rx_data[291]`` into
``u_flit_rx.head_data``, +3.7 ps). Flat timing at FF reads +1.9 ps of hold.

The top's mutants caught 26 of 30 (the earlier 27 of 30 was another netlist and draw). The survivors
are an inverted free-FIFO write pointer bit under a peer reset, a side-array write enable stuck at 1,
an intake credit compare bit, and a flit packer early-read term. In control, a starvation count
compare, a ring answer clear and a queue tail clear survive. They pass the limits and are left
for better bench checks.

The regfiles and SRAMs have a typical view only, and the top is timed with the partition's views,
so the top's timing figures that pass through them are estimates. ``make handoff`` then gathered
the views of both levels from this layout.
