Run 07: wider product channels and full repair
==============================================

This run reuses the netlist of run 06 (commit beebd77) and changes two settings:
each product SRAM channel is 130 um tall instead of 80 um, and timing repair works
on every failing endpoint (``TNS_END_PERCENT = 100``). It ran from the floorplan
through timing repair in 18 minutes (``make place``, 8 threads), and every placed
check passed. It meets the placement timing target.

.. image:: r07_placement.png
   :width: 600

Timing
------

Repair now works on all nine failing endpoints and cuts the Gray conversion path
from -1.137 ns to -0.150 ns::

    [INFO RSZ-0099] Repairing 9 out of 9 (100.00%) violating endpoints...
        0* | ... |   -1.137 |       -7.7 |       -5.1 |      9 | u_wr_count_sync.count\[0\]$_DFF_PN0_/D
     final | ... |   -0.150 |       -0.3 |       -0.3 |      2 | u_wr_count_sync.count\[0\]$_DFF_PN0_/D

The report after repair estimates parasitics afresh and gives -0.248 ns on the
same endpoint.

=====================================  ==============  ==============
Figure                                 Run 06          Run 07
=====================================  ==============  ==============
core_clk setup WNS (ns)                -0.765          -0.248
core_clk setup TNS (ns)                -2.3            -0.6
Failing endpoints                      6               5
Endpoints below -0.43 ns               3               0
SRAM read paths, worst slack (ns)      +1.146          +1.112
smp_clk, ref_clk, ring_clk WNS (ns)    13.72, 17.67,   12.88, 17.62,
                                       15.70           15.80
Hold WNS, slow and fast (ns)           +0.010, +0.016  +0.001, +0.010
Placed cells                           87,817          87,971
Utilization over the L                 55.0%           55.0%
=====================================  ==============  ==============

The target at placement is met: core_clk WNS -0.248 ns against -0.43 ns at the slow
corner, with scan flops, root gates, 5% derates and the uncertainty in, and every
SRAM read path has at least 1.1 ns of slack. The five failing endpoints are three
bits of ``u_wr_count_sync.count`` and two bits of ``u_replay.u_rotate.product``
(-0.06 ns). Note that the clocks are still ideal, so the skew and insertion delay
of the tree are not in these figures.

Congestion
----------

=================================  ==========  ==========  ==========
Global route overflow              Run 04      Run 06      Run 07
=================================  ==========  ==========  ==========
Total                              1,283       3,380       2,806
In the product SRAM stack          1,283       3,380       2,806
Vertical, across SRAM bodies       624         2,065       2,373
Horizontal, in open cells          291         678         345
=================================  ==========  ==========  ==========

The wider channels halved the horizontal overflow at their east ends, but the
router now takes even more nets straight across the SRAMs::

    Metal4         1213726         41378            3.41%             1 /  2 / 1602
    Total          4765850        916433           19.23%             9 /  4 / 2806

Of the vertical overflow, 1,786 lies across ``u_prod3``. The nets there belong to
the replay unit (``u_replay.u_rotate.factor_data`` among them), whose cells global
placement has put into the channels as well as north of the stack, because a
130 um channel is room for logic too. Those nets then run 191 um across an SRAM
that blocks Metal2 to Metal4. The next step is to keep logic other than the capture
flops out of the channels (a partial placement blockage), or to give the stack a
free vertical routing lane on its east side. Run 09 tries the first.

Outside the product stack no routing cell overflows in the repaired databases of
runs 04, 06 and 07.

Checks
------

``check_placed`` passed 7 of 7 items in each mode, ``check_endpoints.py`` passed,
and ``check_floorplan`` passed 15 of 15::

    check_floorplan: PASS utilization 55.0% over the L (87971 cells, 1.640 mm2 cells, 0.995 mm2 SRAMs, 4.791 mm2 core), window 50 to 60%
    check_floorplan: PASS scan_chains 24 chains (24 in the RTL) hold 13800 of 13800 flops, longest 612 (at most 700), broken 0

Not run on this database: the early sign-off (it passed on run 06, whose netlist and
constraints are the same), clock tree, routing and DRC.
