Run 06: placement with the reworked engine
==========================================

This run takes commit beebd77, in which the engine lost its pipeline stall and
registers every writeback source, through synthesis, floorplan, global placement,
detailed placement and timing repair (``make place``, 8 threads). It is the first
run with the fixes of runs 04 and 05: product SRAMs in 80 um channels of their own,
``PLACE_DENSITY`` 0.56, the halo blocked for placement and the supplies of new
buffers connected after global placement. Synthesis took 7 minutes and the rest
20 minutes. Every placed check passed.

.. image:: r06_placement.png
   :width: 600

Box
---

The engine rework removed 5,700 logic cells, and the box of run 04 would have
started at 51.9%::

    utilization: cells 1.339 mm2, scan adds 0.200 mm2, SRAMs 0.995 mm2
    FIGURE start_utilization_pct 51.9
    utilization: 53% needs a box of about 3130 x 2236 um

The floorplan was restarted in a box of 3136 by 2240 um, which gives 52.9%. After
repair the placed cells fill 55.0% of the L.

Timing
------

=====================================  ==============  ==============
Figure                                 Run 04          Run 06
=====================================  ==============  ==============
core_clk WNS before repair (ns)        -2.704          -1.137
core_clk failing endpoints, before     64              12
core_clk WNS after repair (ns)         -2.110          -0.765
core_clk TNS after repair (ns)         -16.8           -2.3
Endpoints below -0.43 ns               13              3
SRAM read paths, worst slack (ns)      +0.780          +1.146
smp_clk, ref_clk, ring_clk WNS (ns)    11.80, 17.71,   13.72, 17.67,
                                       16.32           15.70
Hold WNS, slow and fast (ns)           +0.009, +0.019  +0.010, +0.016
Placed cells                           95,280          87,817
=====================================  ==============  ==============

No engine path fails any more. Four of the six failing endpoints are bits of
``u_wr_count_sync.count`` and two are bits of ``u_replay.u_rotate.product``
(-0.16 ns). The worst path is the conversion of the synchronized 32-bit Gray write
count to binary, 37 cells deep, from the synchronizer's last stage to the count
register::

    0.35    0.35 ^ u_wr_count_sync.u_sync.q[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.25    0.61 ^ _190390_/X (sg13g2_xor2_1)
    0.21    8.85 ^ _191054_/X (sg13g2_xor2_1)
    0.00    8.85 ^ u_wr_count_sync.count[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
           -0.77   slack (VIOLATED)

The delay lies in the logic rather than in wires, so the floorplan cannot recover
the 0.34 ns that the target needs. The repair ran with ``TNS_END_PERCENT = 5`` and
so worked on one endpoint of twelve, and it stopped at -0.752 ns.
The next run repairs every failing endpoint.

The hold misses before repair were again at SRAM data inputs (134 endpoints, worst
-0.614 ns at ``u_ring_l2.u_mem/A_DIN[10]``), fixed by 139 hold buffers.

Congestion
----------

The cells now spread further east in the north arm and further south in the west
arm. Global placement reported more overflowed tiles (35.50% against 31.99%), and
the global route of the repaired database overflowed more as well::

    Metal2         1211491        332105           27.41%             1 /  3 / 1184
    Metal3         1172683        470640           40.13%             5 /  1 / 899
    Total          4772059        912065           19.11%            12 /  6 / 3380

=================================  ==========  ==========
Global route overflow              Run 04      Run 06
=================================  ==========  ==========
Total                              1,283       3,380
In the product SRAM stack          1,283       3,380
Vertical, across SRAM bodies       624         2,065
Horizontal, in open cells          291         678
=================================  ==========  ==========

All of it is still in the product SRAM stack. With one SRAM's nets per channel but
only 80 um of height, the east end of the channel above ``u_prod2`` overflowed
(571), and the router then took nets straight across the bodies of ``u_prod2`` and
``u_prod3``, where Metal2 and Metal4 are blocked (963 and 761). The next run widens
each channel to 130 um, the most that four SRAMs leave below the north arm.

Checks
------

``check_placed`` passed 7 of 7 items in each mode, ``check_endpoints.py`` passed,
and ``check_floorplan`` passed all 15 items::

    check_floorplan: PASS notch_cells 0 instances in the notch or its halo
    check_floorplan: PASS macro_pins_facing north row faces south, 4 product SRAMs face north
    check_floorplan: PASS scan_chains 24 chains (24 in the RTL) hold 13800 of 13800 flops, longest 612 (at most 700), broken 0

``signoff run --early`` on the repaired database passed its four checks::

    PASS  constrained  19 of 19 items passed, 236 s
    PASS  sdc          23 of 23 items passed, 236 s
    SIGNOFF PARTIAL l2corr (not signed off): 4 passed; not applicable: placement

Not run: clock tree and routing, so neither skew, insertion delay nor DRC is known.
