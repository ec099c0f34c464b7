Link input hold and the ECO stage, 2026-12-24
=============================================

The top's sign-off of 67e2b9a read hold at FF of +3.7 ps on the link inputs, although the global
route stage repairs hold with a 15 ps margin. The worst path was::

    Startpoint: lnk_rx_data[291] (input port clocked by clk_link)
    Endpoint: u_flit_rx.head_data[291]$_DFF_P_
      0.1501 ^ g_band[2].u_xing.u_band.g_entry[1].value[410]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1501 v input external delay
      0.1996   data arrival time
      0.1801 ^ u_flit_rx.head_data[291]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1959   data required time
      0.0037   slack (MET)

A port budget counts from the register whose clock arrives nearest the tree's mean arrival, and that
register is picked when the constraints are read. The flow's own report of the final stage read the
same +3.7 ps, so the sign-off and the flow agreed on the routed layout. They differed earlier: every
flow session read its constraints before it loaded its parasitics, so the register was picked on
bare nets. On the global-route database, reading the constraints first picked
``u_flit_tx.g_line[2].row1[0]`` (175.8 ps at FF), and reading them after the estimate picked a band
register at 167.6 ps. The stage repaired against the first (+15.1 ps in its own table), and its report
read +4.9 ps. Routing then took about 1 ps more. The path's data arrival, through the port's driver
and its buffer, differed by under 1 ps between a flow session and the sign-off, so neither the input
driver nor the port buffer's placement was the cause. The partition views' clock-to-output was not
looked at, since the path does not touch a partition.

Fix, in 5ace99a: once the tree is built, a session loads its placement estimate, global routes or
extracted SPEF before it reads the constraints, and the scenes that the shift mode adds get the same
wires. A trial that also read the constraints again after the global routes' estimate gave -75.7 ps
of setup in its first timing and stopped the partition at the stage's setup check (-94.3 ps), and was
taken back. The global-route stage reads them once, on the placement estimate.

The eco stage then times the routed database at both corners in both modes with the sign-off's
constants on the extracted wires, and acts below 0 ps of setup or 10 ps of hold, or on a broken slew,
capacitance or fanout limit. It repairs, routes the nets whose pins or cells changed, and extracts
again. Otherwise it copies the database unchanged.

==========================================  ===============  ===============  ===============
Top, hold at FF and setup at SS             67e2b9a layout   5ace99a, before  5ace99a, after
                                                             the ECO          the ECO
==========================================  ===============  ===============  ===============
Tree repair report, hold                    +11.8 ps         +14.9 ps         --
Global-route report, setup / hold           +7.8 / +4.9 ps   +27.0 / +11.0    --
Routed, flow's report, setup / hold         +27.9 / +3.7     +60.5 / +6.3     --
Sign-off-like session, setup / hold         +29.3 / +3.7     --               +60.5 / +10.5
ECO: cells added, nets routed again         --               --               560, 1,297
==========================================  ===============  ===============  ===============

The sign-off-like session reads the SPEF before the constraints at one corner alone, as the sign-off
does. The partition read +10.3 ps of hold at FF after routing with the new order, so its ECO left
its database unchanged. The whole sign-off of both levels with the ECO is recorded in *Sign-off with
the ECO stage, 2026-12-24*.
