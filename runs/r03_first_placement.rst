Run 03: first placement of the full RTL
=======================================

The netlist of run 02 was taken through global placement, detailed placement and
timing repair in the 3248 by 2320 um box (``make place``, 8 threads). Every stage
completed, and the placed checks passed in each mode. Timing is with ideal clocks,
placement parasitics, 5% derates and the 0.26 ns uncertainty, at the slow corner.

.. image:: r03_placement.png
   :width: 600

=====================================  ==============  ==============
Figure                                 Before repair   After repair
=====================================  ==============  ==============
core_clk setup WNS (ns)                -2.890          -2.207
core_clk setup TNS (ns)                -1556.1         -440.8
smp_clk, ref_clk, ring_clk WNS (ns)    13.89, 17.63,   13.89, 17.61,
                                       17.09           17.08
SRAM read paths, worst slack (ns)      +0.618          +0.615
Hold WNS, slow and fast (ns)           not reported    +0.009, +0.002
Placed cells                                           106,630
Utilization over the L                                 55.4%
=====================================  ==============  ==============

Repair inserted 247 setup buffers and 139 hold buffers. The hold misses were at SRAM
inputs (``u_ring_l2.u_mem/A_DIN[4]`` at -0.605 ns). The repair ran 20 minutes with
``TNS_END_PERCENT = 5`` and reached -1.414 ns before hold repair and legalization
gave back 0.8 ns.

Timing
------

The worst path starts at the one-bit register ``u_corr_core.u_engine0.s2_first``,
whose fanout costs 3.3 ns in a chain of eight buffers, and passes 26 levels of logic
into ``u_corr_core.u_engine0.wb_st[97]``::

    0.42    0.42 ^ u_corr_core.u_engine0.s2_first$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
    0.28    3.75 ^ place51368/X (sg13g2_buf_1)
    0.17   10.98 ^ _336870_/X (sg13g2_mux2_1)
           -2.89   slack (VIOLATED)

Of the 1,619 failing endpoints before repair, 1,566 were in the two engines and the
rest in ``u_reg_bridge`` (load counters), ``u_scheduler`` and ``u_wr_count_sync``.
These are RTL fixes (a copy of the bank select for each group of loads, a stage in
the writeback multiplexer, retimed load counters and Gray conversion).

Congestion
----------

The routability passes of global placement reported overflow on almost a third of
the routing tiles, and the cells packed into the north-west of the L at the target
density of 0.62 while the south of the west arm and the east of the north arm stayed
nearly empty::

    [INFO GPL-0042] Number of overflowed tiles: 58464 (30.85%)
    [INFO GPL-1004] Minimum Feasible Density        0.4600 (cell_area / free_area)

This was not acted on in this run, because the box was about to shrink with the RTL.

Checks on the placed design
---------------------------

``check_placed`` passed 7 of 7 items in func and in shift. ``check_floorplan``
passed 11 of 14 and failed on three::

    check_floorplan: FAIL notch_pins 6 pins in the notch smp_clk {smp_data[0]} ...
    check_floorplan: FAIL notch_grid 64 grid shapes in the notch or its halo
    check_floorplan: FAIL scan_chains 16 chains hold 14179 of 14179 flops, longest 1018 (at most 700), broken 0

The sample pins were centred on the notch edge, so half of each lay in the notch.
``pins.tcl`` now sets every pin 1 um inside its edge. The TopMetal1 straps of the
north arm ran down to 1.64 um from the notch, because pdngen stops a strap at the
nearest obstruction, so ``floorplan.tcl`` now blocks the 10 um halo on Metal5,
TopMetal1 and TopMetal2 as well. Both fixes were tried on a copy of this run's
floorplan with the pins and grid rebuilt, where those items passed. The chain
length could not pass with 14,179 flops on 16 chains, which led to 24 chains.

Each check was also run once on a damaged copy and failed: an SDC with a misspelt
port, an SDC without the ring output delays, an SRAM moved into the notch, one
flop's VDD pin cut, and ``irq`` moved to the south edge.

Early sign-off
--------------

``signoff run --early`` on the repaired database first failed ``sdc``, because the
SDCs gave the scan ports delays in func and the functional ports delays in shift,
which the specification's limits do not state::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

With those delays removed it failed ``constrained`` instead (16 inputs and 16
outputs without a delay in func, 20 and 13 in shift). Each SDC now keeps every
delay and cuts the other mode's ports with a false path whose reason is written
beside it. The third early run passed::

    PASS  constrained  19 of 19 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  sdc          23 of 23 items passed, 163 s
    SIGNOFF PARTIAL l2corr (not signed off): 4 passed; not applicable: placement

The placed check now writes the endpoints that a mode leaves untimed (16 chain heads
in func, 20 input registers in shift), and ``scripts/check_endpoints.py`` fails
only on an endpoint that no mode times. It passed on this database.

Not run: clock tree, routing and every sign-off check beyond the early ones.
