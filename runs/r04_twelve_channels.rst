Run 04: placement at 12 channels
================================

This run takes the RTL of commit 9c5c354 (``SAMPLES_PER_CYCLE`` = 3, 12 channels, 24
scan chains) through synthesis, floorplan, global placement, detailed placement and
timing repair (``make place``, 8 threads). The pin and halo fixes of run 03 are in.
Every stage completed in 28 minutes, and the placed checks passed in each mode.

.. image:: r04_placement.png
   :width: 600

Box
---

Synthesis gave 80,876 logic cells and 13,948 flops, 8% fewer cells than run 02::

    utilization: cells 1.392 mm2, scan adds 0.202 mm2, SRAMs 0.995 mm2
    utilization: 53% needs a box of about 3163 x 2259 um

The box was set to 3164 by 2260 um, which gives 53.0% over the L. After repair the
placed cells fill 55.3% of it.

Timing
------

Timing is with ideal clocks, placement parasitics, 5% derates and the 0.26 ns
uncertainty, at the slow corner.

=====================================  ==============  ==============
Figure                                 Run 03          Run 04
=====================================  ==============  ==============
core_clk setup WNS before repair (ns)  -2.890          -2.704
core_clk failing endpoints, before     1,619           64
core_clk setup WNS after repair (ns)   -2.207          -2.110
core_clk setup TNS after repair (ns)   -440.8          -16.8
Endpoints below -0.43 ns               1,222 (before)  13
SRAM read paths, worst slack (ns)      +0.615          +0.780
Hold WNS, slow and fast (ns)           +0.009, +0.002  +0.009, +0.019
Placed cells                           106,630         95,280
=====================================  ==============  ==============

The RTL changes removed the stall and writeback paths of run 03. All 33 failing
endpoints left are phase registers of the two engines' NCOs, the window and
snapshot stages behind them, three bits of ``u_wr_count_sync.count`` (-0.48 ns) and
one replay product bit. The worst path is the L1 carrier phase of engine 0, 46
cells from ``nco_l1_rate[4]`` to ``nco_l1_phase[27]``::

    0.00    0.00 ^ u_corr_core.u_engine0.nco_l1_rate[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    1.15    4.81 ^ _268815_/Y (sg13g2_a221oi_1)
    0.18   10.17 ^ u_corr_core.u_engine0.nco_l1_phase[27]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
           -2.11   slack (VIOLATED)

That path holds one 1.15 ns stage, an ``a221oi_1`` that drives a long wire, and
engine 1 misses the same path by only 0.54 ns. Part of the miss is therefore
placement, and the rest is the adder itself.

Congestion
----------

Global placement again reported overflow on almost a third of the tiles, and the
cells again packed into the north-west::

    [INFO GPL-0042] Number of overflowed tiles: 57494 (31.99%)
    [INFO GPL-1004] Minimum Feasible Density        0.4600 (cell_area / free_area)

A full global route of the placed database gives a different picture. It uses
17.6% of the tracks on Metal2 to Metal5 (Metal4 2.7%, Metal5 6.0%) and leaves a
total overflow of 1,145::

    Metal3         1202248        435008           36.18%             5 /  0 / 425
    Total          4875272        859374           17.63%             8 /  3 / 1145

Of the 994 overflowed cells of that route, 955 lie in the stack of product SRAMs,
where each pair of SRAMs faces one 60 um channel. The channel takes both SRAMs'
pins and must carry their nets east on Metal3 and Metal5, because the SRAMs block
Metal2 to Metal4. After repair the same route puts all of its overflow (1,283) in
that stack. Meanwhile the cells sit at 0.6 local density in the north-west and leave
the south of the west arm and the east of the north arm almost empty.

Fixes for the next run:

* Every product SRAM is mirrored to face north into an 80 um channel of its own.
* ``PLACE_DENSITY`` falls from 0.62 to 0.56, so that the cells spread over the L.
* The halo around the notch is a placement blockage too (see below).

Checks
------

``check_placed`` passed 7 of 7 items in func and in shift, and
``check_endpoints.py`` passed. ``check_floorplan`` now passes the notch pins and
the notch grid, which failed in run 03, and the 24 chains::

    check_floorplan: PASS notch_pins 0 pins in the notch
    check_floorplan: PASS notch_grid 0 grid shapes in the notch or its halo
    check_floorplan: PASS scan_chains 24 chains (24 in the RTL) hold 13948 of 13948 flops, longest 619 (at most 700), broken 0

It fails ``macro_pins_facing`` against the new rule that every product SRAM faces
north, which this floorplan predates.

The same checks on the global placement database, where CI will run them, failed
on two items::

    check_placed: FAIL supply_pins 24872 supply pins on no net place35074/VDD place35074/VSS ...
    check_floorplan: FAIL notch_cells 18 instances in the notch or its halo _167149_ place31792 ...

The buffers that global placement adds are connected to the supplies only after
detailed placement, and global placement ignores the rows, so it put 18 cells into
the halo, among them the sample input buffers. The step after global placement now
runs ``global_connect``, and ``floorplan.tcl`` blocks the halo for placement.

Not run: clock tree, routing, early sign-off on this database and every later
sign-off check.
