Run 25: last clock buffers in the product SRAMs' capture strips
===============================================================

Run 24's core_clk skew at the slow corner, 0.521 ns, kept 0.079 ns of its
0.6 ns limit where release 1.1 is to keep 0.1 ns. Its latest sinks were
``u_prod0``'s read capture flops at the far end of
``clknet_9_0__leaf_core_clk_gated_regs``, driven from ``u_prod1``'s capture
strip across ``u_prod1`` (``runs/r24_release_candidate.rst``). Commit 49997e5
gives such nets a copy of their buffer in the strip of their loads
(``flow/clock_strips.tcl``). Run 25 is its first run. The flops' spread shrank
as intended, but the SRAM tap planner then hung ``u_prod2``'s clock pin on a
tap far ahead of its flops, which made that pin core_clk's earliest sink and
put the skew over its limit.

How it ran
----------

A clean clone of commit 49997e5, ``make signoff FLOW_CORES=12``, from 03:52,
beside a clean clone of commit 5b69f52 making run 21's routed database again
(``make final``, at nice 19, to 05:03). The whole sign-off run ended at about
05:58 and the strict antenna check at 06:35.

Run 21's branch, rebuilt
------------------------

The clean clone of commit 5b69f52 rebuilt run 21's routed database before its
repair, and the same probe (flow extraction, slow, no derates) compares the
branch in the three runs:

==============================================  ===============  ===============  ===============
Point                                           Run 21           Run 24           Run 25
==============================================  ===============  ===============  ===============
``clknet_9_0`` routed length                    1,216 um         1,208 um         split
``clknet_9_0`` layers                           Metal2, Metal3   Metal2 to 5      not compared
``clkbuf_leaf_1943`` input, arrival and slew    2.329, 0.232 ns  2.379, 0.355 ns  2.387, 0.056 ns
``u_prod0.mem_rdata[25]`` clock                 2.520 ns         2.608 ns         2.504 ns
Latest flop                                     2.543 ns         2.608 ns         2.504 ns
Earliest flop                                   2.085 ns         2.069 ns         2.055 ns
Spread of the flops                             0.459 ns         0.539 ns         0.449 ns
==============================================  ===============  ===============  ===============

(the routed databases before the post-route repair; SRAM pins left out). The
tree and its buffers' places are the same in runs 21 and 24. Run 24's router
took 439 um of the net over ``u_prod1`` on Metal5, where run 21's stayed on
Metal2 and Metal3, and the far end's slew grew from 0.232 ns to 0.355 ns. The
diodes of the SRAM inputs are the change between the two runs that touches the
routing there.

The strip buffers
-----------------

The tree stage's log::

   cts_post: clkbuf_9_3__f_core_clk_gated_regs moved from (673, 546) um to (439, 224) um, beside its 4 loads in the strip of u_prod0.u_mem
   cts_post: clkbuf_9_2__f_core_clk_gated_regs at (596, 546) um copied to clkbuf_9_2__f_core_clk_gated_regs_strip0 at (480, 221) um for its 1 loads in the strip of u_prod0.u_mem (clkbuf_leaf_1941_core_clk_gated_regs); 3 loads stay
   cts_post: clkbuf_9_1__f_core_clk_gated_regs at (649, 546) um copied to clkbuf_9_1__f_core_clk_gated_regs_strip0 at (141, 217) um for its 1 loads in the strip of u_prod0.u_mem (clkbuf_leaf_1945_core_clk_gated_regs); 3 loads stay
   cts_post: clkbuf_9_0__f_core_clk_gated_regs at (574, 546) um copied to clkbuf_9_0__f_core_clk_gated_regs_strip0 at (189, 221) um for its 2 loads in the strip of u_prod0.u_mem (clkbuf_leaf_1946_core_clk_gated_regs, clkbuf_leaf_1943_core_clk_gated_regs); 2 loads stay
   cts_post: clkbuf_9_8__f_core_clk_gated_regs at (727, 867) um copied to clkbuf_9_8__f_core_clk_gated_regs_strip1 at (593, 546) um for its 2 loads in the strip of u_prod1.u_mem (clkbuf_leaf_1936_core_clk_gated_regs, clkbuf_leaf_1935_core_clk_gated_regs); 2 loads stay
   cts_post: 1 clock buffers moved and 4 copied beside their loads across a product SRAM

and then, for ``u_prod2``::

   cts_post: SRAM u_prod2.u_mem/A_CLK at 2.384 ns, -0.005 ns ahead of the mean of 363 flops behind u_clock_reset.u_core_gate.u_icg
   cts_post:   tap clknet_3_2_0_core_clk_gated_regs (4 loads) at 1.748 ns beside clkbuf_5_9_0_core_clk_gated_regs, buffered, estimated 2.042 ns, target 2.278 ns

Run 24's tap for this pin, on ``clknet_8_4_0``, now also drives the copy of
``clkbuf_9_8__f`` across ``u_prod2``, so it came out more than 0.03 ns after
the target and was refused. The planner then took the nearest tap that was not
late, 0.236 ns before the target, since it set no bound on the early side.

Results
-------

Global routing gave 846 SRAM inputs a diode, and detailed routing ended with
0 violations. The whole sign-off run (``build/signoff/full``)::

   FAIL  rebuilt      1 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL l2corr (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, levels, faults, record

``rebuilt`` compared run 24's committed views, as expected of a first run, and
the Liberty models differ in their clock arcs. ``make clock-report``::

   clock_report: FAIL core_clk slow sinks 12498 (SRAM 7), insertion 2.485 ns (limit 2.7), skew 0.616 ns (limit 0.6)
   clock_report:   earliest u_prod2.u_mem/A_CLK 1.869, latest u_prod0.mem_rdata[25]$_DFF_PN0_/CLK 2.485
   clock_report:   SRAM u_prod0.u_mem/A_CLK 2.357 ns, 0.061 ns ahead of the mean of 67 flops within 150 um
   clock_report:   SRAM u_prod2.u_mem/A_CLK 1.869 ns, 0.421 ns ahead of the mean of 363 flops within 150 um
   clock_report: PASS core_clk fast sinks 12498 (SRAM 7), insertion 1.275 ns (limit 2.7), skew 0.341 ns (limit 0.6)

======================================  ===========  ===========
Figure                                  Run 24       Run 25
======================================  ===========  ===========
Setup, worst                            +0.088 ns    +0.244 ns
Hold, worst                             +0.004 ns    +0.037 ns
core_clk insertion, slow                2.591 ns     2.485 ns
core_clk skew, slow                     0.521 ns     0.616 ns
``u_prod0`` lead, slow and fast         0.150, 0.069 0.061, 0.005
``u_prod2`` lead, slow                  0.171 ns     0.421 ns
Power on the workload                   149.87 mW    149.94 mW
Static IR drop, VDD                     0.099%       0.098%
Placed cells                            94,441       94,275
======================================  ===========  ===========

The other project checks passed (``make icarus``, ``make views-check``,
``make scan-flush``), and the strict antenna deck on the final GDS::

   antenna_strict: over 200 ratio 201.9 (Ant.b_Metal4) gate at (1124.10, 1136.56) in l2corr
   antenna_strict: over 200 ratio 200.9 (Ant.b_Metal4) gate at (1316.90, 1510.28) in l2corr
   antenna_strict: over 200 ratio 200.5 (Ant.b_Metal2) gate at (67.26, 1792.32) in l2corr
   antenna_strict: PASS 6 gates over 200, 0 of them over 220, 0 other faults, 28 marks in .../antenna_strict.lyrdb

(one line of each gate's two halves shown): three standard cells,
``_226073_`` (``sg13g2_a22oi_1``), ``_233903_`` (``sg13g2_mux2_1``, also at
201.2 in run 24) and ``place31288`` (``sg13g2_buf_1``), and no SRAM input.
The target ended with make's error status, as its failed ``rebuilt`` and
clock report require.

Without the ``u_prod2`` pin, core_clk's sinks at the slow corner span 0.43 ns
(2.055 to 2.485 ns). Setup, hold, insertion, power and IR drop are all better
than or equal to run 24's. The views of this run are not committed.

The tap planner's early bound
-----------------------------

The plan clocks each SRAM pin up to 0.3 ns ahead of its flops. Commit
22bb354 makes the tap planner refuse a tap, buffered or joined directly,
estimated more than 0.20 ns ahead of the mean of the pin's flops, since run 24's
routed leads came 0.00 to 0.11 ns above their estimates. Run by hand on run
25's tree with the placement estimate (one corner, the platform's wire
values, so not the flow's own figures), the planner then joins
``u_prod2.u_mem/A_CLK`` directly to ``clknet_9_10__leaf_core_clk_gated_regs``,
estimated at 2.275 ns against a target of 2.279 ns. No run has laid this out
yet. ``u_prod0``'s lead at the fast corner, 0.005 ns, is thin: its buffered tap
on ``clknet_8_0_0`` came 0.02 ns after its target, within the allowance.
