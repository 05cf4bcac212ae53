Run 09: channels kept for routing
=================================

This run reuses the netlist of runs 06 and 07 (commit beebd77) and changes one
thing: ``macro_place.tcl`` blocks each channel between two product SRAMs for
placement, except a 25 um strip above the pins that holds the capture flops. It ran
from the floorplan through timing repair in 18 minutes, and every placed check
passed.

.. image:: r09_placement.png
   :width: 600

Congestion
----------

The channels now hold only the capture flops, and the global route of the repaired
database overflows on 453 routing cells instead of 2,806::

    Metal3         1172932        467129           39.83%             0 /  0 /  0
    Metal4         1213726         31016            2.56%             0 /  1 / 360
    Total          4765850        902966           18.95%             0 /  2 / 453

=================================  ===============  ===============
Figure                             Run 07           Run 09
=================================  ===============  ===============
Global route overflow, total       2,806            453
Horizontal overflow                430              0
Most overflow in one cell          9                2
core_clk WNS (ns)                  -0.248           -0.633
core_clk TNS (ns)                  -0.6             -3.6
SRAM read paths, worst slack (ns)  +1.112           +0.806
Hold WNS, slow and fast (ns)       +0.001, +0.010   +0.016, +0.018
Placed cells                       87,971           88,235
=================================  ===============  ===============

The 453 left are vertical, on Metal2 and Metal4, in the product SRAM stack. The
blockage is kept in the flow.

Timing
------

Timing is worse than in run 07, and the worst endpoint is again the Gray
conversion::

    u_wr_count_sync.count[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.11    8.74   -0.63 (VIOLATED)

Repair reached -0.516 ns on it, against -0.150 ns in run 07 on the same netlist,
so the gap is the repair's spread on this path rather than the blockage. Run 08
placed the RTL of commit 72a878f, which converts the count in two registered
halves, at +0.179 ns with the flow of run 07. The blockage has not yet been run
together with that RTL.

Not run: the path and SRAM read analysis beyond the report figures, the early
sign-off, clock tree and routing.
