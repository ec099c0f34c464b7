mcfe_chan equivalence of the placed netlist, 2026-12-23
=======================================================

``make equivalence-mcfe_chan`` compares the netlist of ``detail_place``, the last stage that CI runs,
with the RTL. That netlist holds the scan flops, the stitched chains with their lockup latch and the
cells of repair, and is written from the database without taps. The reference is written from the
RTL without ``scan_out``, which the RTL ties to 0, and the compared copy of the netlist keeps the
scan outputs' nets as plain wires. Both clocks are listed, ``scan_en`` is held at 0, and the
reference's findings name one x (a constant in ``mcfe_chan``), so an x of the reference may take any
value.

The check proved the netlist equal to the RTL in about 8 seconds, on the layout before the port
buffers and again on the layout with them. The checker's verdict is in the tools' log excerpts.

To see the check fail, one cell of a copy of the compared netlist was changed from an AND2 to an OR2
(instance ``_27579_``, which feeds an inverter into the completion logic), with every other input
the same. The check then ended with exit 1 after 19 seconds and named the first output that
differs:

=====================  ==================  ===============================
Netlist                Exit                Result
=====================  ==================  ===============================
As placed              0                   equivalent
One AND2 as OR2        1                   differs at ``cr_valid``
=====================  ==================  ===============================

Not covered: glitches on clocks and resets, since the pulse guards are off with two clocks, and the
shift mode, in which ``scan_en`` is 1. The routed netlist is compared by sign-off's own checks.
