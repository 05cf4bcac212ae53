Run 08: placed timing met at 12 channels
=========================================

The RTL of commit 72a878f was taken through synthesis, floorplan, placement and
timing repair with the flow scripts of commit bb1af67 (``make place-only`` and
``make place-report``, 6 threads, in a work folder of its own). It differs from the RTL
of the runs before it in one module: the write count is converted from Gray in two
registered halves.

Cause and fix
-------------

The run before it reached core_clk WNS -0.765 ns, and its four worst endpoints were
the bits of the converted write count. Synthesis had mapped the one-cycle prefix XOR
for area into one chain of about 40 levels::

    u_wr_count_sync.u_sync.q[31]$_DFF_PN0_/Q   0.35
    ...   (a21oi, nor4, and4 and buffers, 33 stages)
    u_wr_count_sync.count[0]$_DFF_PN0_/D       8.85
    -0.77   slack (VIOLATED)

The upper half is now converted and registered with its parity, and the lower half
is converted under that parity one cycle later. The count reaches the scheduler one
cycle later, inside its dispatch allowance of four words. The bench passed all ten
runs on this RTL.

Results
-------

Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, placement
parasitics, 5% derates, the specification's uncertainties, scan flops and the four
root clock gates.

=================================  =========================  =========
Figure                             Target                     Run 08
=================================  =========================  =========
core_clk setup WNS (ns)            no worse than -0.43        +0.179
core_clk setup TNS (ns)                                       0.000
SRAM read paths, worst slack (ns)  met                        +1.179
smp_clk, ref_clk, ring_clk (ns)    met                        +13.84, +17.61, +15.42
Hold WNS, slow and fast (ns)       met                        +0.015, +0.015
Synthesized logic cells            about 31,000 placed        75,508 (13,832 flops)
Placed cells                                                  87,838
Starting utilization over the L    53%                        53.0%
Utilization after placement                                   55.0%
Die box                            1.4 : 1, notch 30%         3136 x 2240 um, 30.0%
Scan chains                        at most about 700 flops    24, longest 614
=================================  =========================  =========

The worst core_clk endpoint is now in the replay's arctangent
(``u_replay.u_atan.y[20]``, +0.18 ns). ``check_floorplan`` passed all 15 items, ``check_placed`` passed 7 of 7 in func
and in shift, ``check_endpoints.py`` found every endpoint timed in some mode, and
``signoff run --early`` on the placed database passed lock, sdc (23 items),
constrained (19) and exceptions (3), with placement not applicable. The global route of the placed database in
``make place-report`` finished with congestion (GRT-0115), mostly around the product
SRAM read buses at x = 700 to 780 um; the overflow was not summed in this run, and
routability stays open for the routing stage.

What was not run
----------------

No clock tree, routing, parasitic extraction or whole sign-off was run, so hold,
recovery, removal, clock gating and skew are not yet judged against the tree, and
the cell count stays far above the estimate (see *Run 01: first synthesis and the
choice of SAMPLES_PER_CYCLE*).
