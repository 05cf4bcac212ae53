Run 24: make signoff in one piece on run 23's views, the release 1.1 candidate
=============================================================================

Run 24 is the confirming run of release 1.1: one ``make signoff`` from a
clean checkout of commit d0f5faf, which holds run 23's views, so that its
whole sign-off run judges the views of its own layout (``rebuilt``). It
repeated run 23 exactly, its whole sign-off run reads SIGNOFF OPEN with only
``mutants`` open, and every project check passed. ``signoff run --release``
was run once on its build. It misses one bar of the release: core_clk's skew
at the slow corner is 0.521 ns, 0.079 ns inside its limit of 0.6 ns, where
the release is to hold at least 0.1 ns. So commit d0f5faf is not tagged
``v1.1`` (below).

How it ran
----------

A clean clone of commit d0f5faf beside the locked files, with its build folder
empty, ``make signoff FLOW_CORES=12``, started at 01:12 with nothing else
running but a CI run (``.ci/run`` in another clone, at nice 19, from 01:13,
ended by 01:38). No file of the clone was changed while it ran, and no step was run
again by hand. It ended at 03:33 (2 h 21 min) with exit status 0.

Stage ends (the build logs' times): synthesis 01:14, floorplan 01:15, global
placement 01:20, its repair 01:25, the trees and their repair 01:32, global
routing 01:41, detailed routing and its antenna rounds 02:07, final report
and GDS 02:12; the first sign-off run to 02:17; the repair 02:34 and its
report and GDS 02:39; the whole sign-off run 03:04; the strict antenna check
on the final GDS 03:32.

Run 23 repeated
---------------

Every step that run 23 logged came out the same. The tree stage joined
``u_prod0.u_mem/A_CLK`` to ``clknet_9_3__leaf_core_clk_gated_regs``
(estimated 2.336 ns, target 2.364 ns) and built the other eight taps as in
run 23; global routing gave 846 SRAM inputs a diode; detailed routing ended
with 0 violations after antenna rounds of 9 nets (18 diodes) and 0; the first
sign-off run read::

   figures: period_ns=8.695 setup_slack_ns=0.10262 hold_slack_ns=-0.23401

and the repair logged the lines of run 23's second repair, down to::

   eco: first round 1, u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q drives 9 loads besides antenna diodes: 5 moved behind eco_first_fanout_1
   eco: first round 1, 14 nets over a capacitance limit or a slew limit less 5%: 0 drivers sized up, 14 buffered at the driver, 0 loads buffered
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco: 406 nets to route again
   eco: routed, setup 0.088 ns, hold 0.020 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The views it built equal the committed ones (``rebuilt``, 3 of 3).

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN l2corr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

(the lines of the other 19 passing checks left out). Its figures against run
21's:

======================================  ===============  ===============
Figure                                  Run 21           Run 24
======================================  ===============  ===============
Setup, worst (func, slow)               +0.219 ns        +0.088 ns
Hold, worst                             +0.052 ns        +0.004 ns (shift, fast)
Power on the workload                   149.88 mW        149.87 mW
Clock network power                     76.3 mW          76.25 mW
Static IR drop, VDD                     1.17 mV, 0.098%  1.185 mV, 0.099%
Placed cells                            93,412           94,441
Utilization                             40.3%            40.4%
Wire length                             6.20 m           6.25 m
======================================  ===============  ===============

The worst setup path is ``u_reg_bridge.chan_enable[0]`` to
``u_prod0.u_mem/A_ADDR[3]``: the SRAM's earlier clock moves setup from its
read paths onto its inputs. Power is within 0.01% of run 21's and the IR drop
within 1.3%. Of the 1,029 more cells, 846 are the SRAM input diodes, which
run 21 did not have.

The project's checks
--------------------

All passed in the same target: ``make icarus`` (three runs clean),
``make views-spef views-check`` (LEF and Liberty in a test top, both
netlists, both SDC files), ``make clock-report``, ``make scan-flush``
(24 chains, 13,443 flops bit-exact) and ``make antenna-strict``::

   antenna_strict: over 200 ratio 201.4 (Ant.b_Metal3) gate at (1145.62, 1892.45) in l2corr
   antenna_strict: over 200 ratio 201.4 (Ant.b_Metal3) gate at (1146.51, 1890.72) in l2corr
   antenna_strict: over 200 ratio 201.2 (Ant.b_Metal4) gate at (1316.90, 1510.28) in l2corr
   antenna_strict: over 200 ratio 201.2 (Ant.b_Metal4) gate at (1316.02, 1508.81) in l2corr
   antenna_strict: PASS 4 gates over 200, 0 of them over 220, 0 other faults, 18 marks in .../antenna_strict.lyrdb

These are two gates, each listed as its two halves, and both are standard
cells: ``_263519_`` and ``_233903_``, both ``sg13g2_mux2_1``, found by their
outlines in the final database. The router's own antenna check, which reads
the kit's LEF antenna model, passed them; the strict deck puts them 0.6% over
200. No SRAM input gate is over 200, where run 21 had three over 220 and two
at 205.

Clock insertion, skew and the SRAM leads
----------------------------------------

``make clock-report`` on the final database with the flow's extraction,
without derates::

   clock_report: PASS core_clk slow sinks 12498 (SRAM 7), insertion 2.591 ns (limit 2.7), skew 0.521 ns (limit 0.6)
   clock_report:   earliest u_ring_l2.b_rdata[16]$_DFF_PN0_/CLK 2.070, latest u_prod0.mem_rdata[25]$_DFF_PN0_/CLK 2.591
   clock_report: PASS smp_clk slow sinks 562 (SRAM 2), insertion 1.715 ns (limit 2.7), skew 0.434 ns (limit 0.8)
   clock_report: PASS ref_clk slow sinks 85 (SRAM 0), insertion 2.050 ns (limit 2.7), skew 0.389 ns (limit 0.8)
   clock_report: PASS ring_clk slow sinks 307 (SRAM 0), insertion 1.868 ns (limit 2.7), skew 0.178 ns (limit 0.8)
   clock_report: PASS core_clk fast sinks 12498 (SRAM 7), insertion 1.356 ns (limit 2.7), skew 0.372 ns (limit 0.6)
   clock_report: PASS smp_clk fast sinks 562 (SRAM 2), insertion 0.853 ns (limit 2.7), skew 0.290 ns (limit 0.8)
   clock_report: PASS ref_clk fast sinks 85 (SRAM 0), insertion 0.922 ns (limit 2.7), skew 0.197 ns (limit 0.8)
   clock_report: PASS ring_clk fast sinks 307 (SRAM 0), insertion 0.877 ns (limit 2.7), skew 0.153 ns (limit 0.8)

Every clock is within its limits at both corners, and insertion keeps at
least 0.109 ns (core_clk, slow). Skew keeps at least 0.1 ns everywhere but
core_clk at the slow corner, where it keeps 0.079 ns; run 21 kept 0.135 ns
there (insertion 2.549 ns, skew 0.465 ns).

SRAM clock pins, ahead of the mean of the flops within 150 um:

==========================  =========  =========
Pin                         Slow (ns)  Fast (ns)
==========================  =========  =========
``u_ctx.u_mem/A_CLK``       0.149      0.088
``u_prod0.u_mem/A_CLK``     0.150      0.069
``u_prod1.u_mem/A_CLK``     0.147      0.065
``u_prod2.u_mem/A_CLK``     0.171      0.109
``u_prod3.u_mem/A_CLK``     0.173      0.121
``u_ring_l1.u_mem/A_CLK``   0.186      0.089
``u_ring_l1.u_mem/B_CLK``   0.131      0.060
``u_ring_l2.u_mem/A_CLK``   0.190      0.093
``u_ring_l2.u_mem/B_CLK``   0.101      0.032
==========================  =========  =========

``u_prod0`` leads its flops at both corners, where run 21's pin arrived
0.054 ns after them (slow).

Why core_clk's skew grew
------------------------

The latest sinks are ``u_prod0``'s read capture flops behind two leaf buffers,
``clkbuf_leaf_1943`` (``mem_rdata[19]`` to ``[25]``, 2.591 ns) and
``clkbuf_leaf_1946`` (``mem_rdata[0]`` to ``[5]``, 2.585 ns). Both hang at the
far end of ``clknet_9_0__leaf_core_clk_gated_regs``, a net of the tree's
ninth level that its buffer drives from beside its parent at (566, 544) um to
four leaf buffers as far as (69, 223) um: 1,208 um of routed wire (330 um of
it on Metal2) and 0.297 pF. On the routed database before the repair, with
the flow's extraction, ``clkbuf_leaf_1943``'s input sees 0.355 ns of slew at
2.379 ns, 0.171 ns after its driver's output, and the buffer then takes
0.23 ns. The tree stage's estimate of the same points was 2.239 ns and
0.185 ns of slew: the wire model of placement put this branch 0.19 ns early,
and took ``u_prod0.mem_rdata[18]`` (2.532 ns, behind ``clknet_9_3``) for the
latest sink. The tree stage's own figures do not show the late branch.

The tree and its buffers' places are those that the tree builder gives the
same placement as in run 21, and no clock buffer of the branch moved between
the tree stage and the final database. Run 21's routed database, rebuilt
from a clean clone of commit 5b69f52, shows the same net at 1,216 um on Metal2
and Metal3 only, with 0.232 ns of slew at ``clkbuf_leaf_1943`` (run 25's
record compares the two). The diode step and the direct join are the changes after the tree
stage, and neither puts a cell on ``clknet_9_0``: ``u_prod0``'s clock pin is
on ``clknet_9_3``, whose own capture flops (``mem_rdata[18]``) came out
earlier than in run 21 (2.507 ns against 2.549 ns).

``signoff run --release``
-------------------------

``signoff run signoff/l2corr.toml --release -j 10 --out build/signoff/release``
on the same build, once, from 03:24 to 03:49::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   FAIL  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL l2corr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

(the lines of the other 25 passing checks left out). The release bars leave
nothing open: the all-modules mutant draw, 24 of 30 against the pending row's
bar of 26, is held to 85% there and fails, as it stands open in every whole
run. Every other check passed, ``record`` among them (17 of 17, against the
figures that the whole run had written). The verdict is SIGNOFF FAIL on the
mutants alone.

The release
-----------

Run 24 meets every item of the release but one: the whole sign-off run reads
SIGNOFF OPEN with only ``mutants`` open, ``lock`` and ``rebuilt`` pass, the
target's status follows its verdict, the project's checks pass, no SRAM input
gate is over 200 on the strict deck, ``u_prod0`` leads its flops, setup and
hold are met in both modes at every corner, and IR drop and power are within
2% of run 21's. Core_clk's skew at the slow corner keeps 0.079 ns of margin
against the 0.1 ns that the release is to hold. Commit d0f5faf was therefore
not tagged; the tag waits for a layout that meets that bar too. The views in
``views/``, the integration notes' tables and ``runs/signoff.csv`` are run
24's, since its layout is the one whose views are committed.
