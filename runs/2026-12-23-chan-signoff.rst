mcfe_chan sign-off, 2026-12-23
==============================

The routed partition was signed off from ``signoff/mcfe_chan.toml`` with the final DEF and GDS of
``make route-mcfe_chan``. Three runs of the slack and electrical groups came first, then one whole
run, then a run of the timing groups on the layout with its SDC change.

Port buffers
------------

The first run of slack and electrical met setup and hold in both modes at every corner, but failed
the port check::

    FAIL  electrical   12 of 13 items passed, 111 s
            fail port_buffers: 304 ports meet logic with no buffer or pad between: cr_ready, dq_desc[0], dq_desc[10], dq_desc[11], dq_desc[12] and 299 more

These inputs feed the enable gates of their registers directly. The repair stage now buffers every
data port. A second run still found ``dq_desc[13]`` and ``dq_desc[16]`` without a buffer, because a
later setup repair had taken their buffers out again, so the nets between the ports and their
buffers are now kept from repair. The third run passed both groups.

Whole run
---------

The whole run took 17 minutes and read::

    SIGNOFF FAIL mcfe_chan (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, record

Placement, grid, routing, DRC, LVS, power, IR drop, parasitics, slack, clocks, electrical, SDC,
constraints, exceptions, equivalence and the RTL comparison passed. The failures are these:

- bench, coverage, mutants and gatesim: the top's testbench fails eight of its runs on the RTL and
  on both netlists alike, first with ``ERROR ch3: rd_ready low with the partition out of reset``.
  The layout does not cause them.
- structure: the lockup latch ``scan_lockup_3_0`` has no ``[[allow]]`` entry.
- crossings: the reset synchronisers, the ring node's handshake and its held words have no
  ``[[crossing]]`` entries. The run also found ``u_ring_node.hold_wdata`` reaching ``scan_out``,
  because chain 3 ends in the ring node while the SDC timed all scan outputs against ``clk_ch``.
  ``scan_out[3]`` is now timed against ``clk_ring``, and the later run no longer finds it.
- record: ``runs/signoff.csv`` has no row, which a run with ``--record`` writes.

======================  ==========================================
Figure                  Whole run
======================  ==========================================
Setup WNS               +61.6 ps (func, SS)
Hold WNS                +7.6 ps (func and shift, FF)
Clock slew at TT        38.0 ps, limit 60 ps
Port skew, clk_ch       5.4 ps at SS, limit 58.8 ps
IR drop                 0.23%, 1.59 mV, limit 1%
Power                   4.29 mW, of which clock 0.91 mW
DRC                     0 markers beyond the stock ones
Router violations       0
======================  ==========================================

After the SDC change the layout was built again, and slack, electrical, clocks and SDC passed on it,
with setup at +65.3 ps and hold at +8.2 ps. The crossings check then listed the same entries less the
scan output. The whole run has not been repeated on that layout.
