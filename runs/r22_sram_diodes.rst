Run 22: SRAM input diodes and the u_prod0 clock tap, to detailed routing
=======================================================================

Run 22 is a partial run, stopped after detailed routing. It does not replace
run 21 as the layout of record, and no sign-off run judged it.

How it ran
----------

``make place``, ``make cts`` and ``make route`` with ``FLOW_CORES=14`` in the
repository's own build folder. Placement ran at commit 5b69f52, since the
changes below touch no stage before the trees. The tree stage ran twice: once
with run 21's scripts, and once with the tap guard of commit 9fc82d6; both
wrote the same database (``4_1_cts.odb``, SHA-1 prefix b5455ab884a7a23915cf).
Global routing ran with the diode step of commit 9570296. Stage times on 14
threads: trees 4 min, global routing 7 min 38 s, detailed routing 27 min 57 s.
The final report, the GDS, the post-route repair and sign-off were not run.

The u_prod0 clock lead
----------------------

The tree stage's log (``4_1_cts.log``), both times::

   cts_post: SRAM u_prod0.u_mem/A_CLK at 2.456 ns, 0.008 ns ahead of the mean of 67 flops behind u_clock_reset.u_core_gate.u_icg
   cts_post: SRAM u_prod0.u_mem/A_CLK found no tap within 0.03 ns after its target, takes the nearest later one
   cts_post: u_prod0.u_mem/A_CLK clocked from clknet_9_3__leaf_core_clk_gated_regs through u_prod0_u_mem_A_CLK_lead

The other eight SRAM clock pins found taps on second-level trunk nets (two
loads, arriving at 2.08 to 2.14 ns on core_clk), estimated within 0.027 ns of
their targets. For ``u_prod0``, in the south-west corner at the far end of
the core_clk tree, the best tap is a leaf net of four flops at 2.317 ns,
estimated at 2.416 ns against a target of 2.364 ns (0.052 ns late, a lead of
0.048 ns on the estimate), and no tree net that arrives early enough has a load
within the 600 um reach: at the tap estimate of 0.08 ns and 0.4 ps a micron, a
trunk net at 2.13 ns must lie within about 390 um of the pin to meet the
target. So the cause is the tap's reach, not its choice, and the guard of
commit 9fc82d6 changes nothing in this design. The pin's lead was not measured
on routed wires in this run. A fix needs a tap that reaches farther than one
buffer can, such as a chain from a trunk net, and is open.

Antenna diodes at the SRAM inputs
---------------------------------

``grt_pre.tcl`` gave every SRAM input on a net of more than 40 um an
``sg13g2_antennanp`` beside its pin before global routing::

   grt_pre: 846 SRAM inputs given an antenna diode, 1196 on nets within 40 um left without

The legalization that followed placed all 93,431 cells (0 failures), with a
mean displacement of 0.4 um and a largest of 209.8 um. The router's own
antenna repair then found 292 violations after global routing and ended at 0
after four rounds (173, 24, 10, 1 and 2 jumpers; 399, 29, 13 and 2 diodes).
Detailed routing ended with 0 violations, and its antenna check read::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The strict deck was not run on this layout: no GDS was written.

The strict antenna check
------------------------

``scripts/antenna_strict.py`` derives the closing notes' strict deck from the
kit's at run time, runs it, and lists each marked gate once at its highest
cumulative ratio. ``make antenna-strict-test`` runs it on an inverter with a
Metal1 plate of about 790 um2 on its input, which it fails, and on the bare
inverter, which it passes::

   antenna_strict: OVER 220 ratio 3146.7 (Ant.b_Metal1) gate at (0.65, 0.59) in antenna_bad
   antenna_strict: OVER 220 ratio 3146.7 (Ant.b_Metal1) gate at (0.65, 2.08) in antenna_bad
   antenna_strict: FAIL 2 gates over 200, 2 of them over 220, 0 other faults, 14 marks in .../bad/antenna_strict.lyrdb
   antenna_strict: PASS 0 gates over 200, 0 of them over 220, 0 other faults, 0 marks in .../good/antenna_strict.lyrdb

Its first version was also seen to stop with exit 2 on a report item whose
ratio it could not read, and on a relative report path from which KLayout
wrote no report. It has not yet been run on run 21's GDS.
