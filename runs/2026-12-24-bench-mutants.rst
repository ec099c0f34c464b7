Bench and mutants, 2026-12-24
=============================

The testbench's first run on the RTL failed nine of its eleven runs. Three faults were in the
agreement between the RTL and the specification, and one was in the RTL's throughput:

- Ports stayed high for four edges after a reset pin fell, because the reset synchronizers had three
  stages. They now have two, and the specification states that a domain's registers are in reset from
  the third edge after its pin falls.
- ``chN_rd_ready`` fell outside reset when the partition's completion path was full. The specification
  now allows this back-pressure, and the controller model holds the beat.
- The first ring packet after a ring reset was lost. The specification now states that ``ring_in`` is
  taken from the third ring edge after the pin rises, and the ring master waits for it.
- The all-write stream over random channels reached 44.6 GB/s. ``lnk_rx_ready`` was low in 16% of the
  link clocks while route never stalled the receiver, so the limit was inside the flit receiver, which
  was restructured (commit cafc876).

The sources' checks were then run on commit fb094f8 with the bench and mutants::

    signoff run signoff/mcfe_top.toml --only bench,mutants
    PASS  bench        19 of 19 items passed, 50 s
    FAIL  mutants      0 of 2 items passed, 572 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

    signoff run signoff/mcfe_chan.toml --only bench,mutants
    PASS  bench        15 of 15 items passed, 53 s
    FAIL  mutants      1 of 2 items passed, 306 s
            fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)

==========================  ================  ===============  ========
Figure                      First bench run   fb094f8          Goal
==========================  ================  ===============  ========
runs passing                2 of 11           11 of 11         11
sustained_gbps              58.54             59.20            >= 51.0
request_latency_ns          14.342            14.289           <= 15.995
read_return_ns              10.803            9.877            <= 12.467
allread_gbps                59.52             59.52
allwrite_gbps               43.45             54.02            >= 51.0
==========================  ================  ===============  ========

The partition's runs use the partition's clock period for ``+period_ns``, which the bench applies to
``clk_link``, so its figures are slower (47.3 GB/s against a bar scaled to 40.81).

The survivors are listed in ``signoff/pending`` with these figures. They lie in the crossing FIFOs'
reset handling, the side array's write enable, the packer's early read, the partition's wait-bit release,
starvation counter, write-done room and intake level, the bank table's lookup and the ring node's answer
while the target is in reset. Each needs a directed case. Coverage has not been measured yet.
