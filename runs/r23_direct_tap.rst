Run 23: SRAM input diodes and u_prod0's direct clock tap, the first run of release 1.1
=====================================================================================

Run 23 lays out the RTL on main with the SRAM input diodes of commit 9570296,
the direct SRAM clock tap of commit bc35c12 and the fanout report fix of
commit 7aa0383, to the GDS and the whole sign-off run. Its views are the ones
that a confirming ``make signoff`` from a clean checkout is to rebuild for
release 1.1; that run was not made in this session.

How it ran
----------

In the repository with an empty build folder, on 12 threads
(``FLOW_CORES=12``): ``make place`` at commit 28c7310 (19:26 to 20:03), then
``make signoff`` at commit bc35c12 (20:03). The tap change of bc35c12 touches
only procedures that the tree stage calls, so placement is that of bc35c12
too. A clean clone of commit 5b69f52 ran beside it at nice 19, to give run 21's
routed GDS for the strict antenna check (below), and slowed detailed routing.

Stage ends (the build logs' times): synthesis 19:33, floorplan 19:35, global
placement 19:49, its repair and detailed placement 19:58, the trees and their
repair 20:16, global routing 20:38, detailed routing 21:36 (51 min) and its
three antenna rounds 22:15, final report and GDS 22:25, the first sign-off run
22:25 to 22:34, the repair 22:58 to 23:28.

The repair of that ``make signoff`` left one driver one load over the fanout
limit, which the whole sign-off run then failed (below). The target was
stopped during that whole run, the report parsing was fixed (commit 7aa0383),
and the steps of the recipe after the first sign-off run were run again by
hand, in the recipe's order, on the same routed database and the same first
sign-off run: ``make eco``, ``make views``, the whole sign-off run
(``--record``), ``make views-spef views-check``, ``make clock-report``,
``make scan-flush`` and ``make antenna-strict``. So run 23 is not one piece;
the confirming run is to be.

The u_prod0 clock tap
---------------------

The tree stage's log::

   cts_post: SRAM u_prod0.u_mem/A_CLK at 2.456 ns, 0.008 ns ahead of the mean of 67 flops behind u_clock_reset.u_core_gate.u_icg
   cts_post: SRAM u_prod0.u_mem/A_CLK found no buffered tap within 0.03 ns after its target, joins a tree net within 100 um
   cts_post:   tap clknet_9_3__leaf_core_clk_gated_regs (4 loads) at 2.317 ns beside clkbuf_leaf_1942_core_clk_gated_regs, joined directly, estimated 2.336 ns, target 2.364 ns
   cts_post: u_prod0.u_mem/A_CLK joined to clknet_9_3__leaf_core_clk_gated_regs

The tree is run 22's: the same taps for the other eight pins, on the same
trunk nets with the same estimates. On the first sign-off run's parasitics
the repair read::

   eco: SRAM u_ctx.u_mem/A_CLK at 2.257 ns, 0.159 ns ahead of the mean of 663 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_prod0.u_mem/A_CLK at 2.525 ns, 0.161 ns ahead of the mean of 67 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_prod1.u_mem/A_CLK at 2.407 ns, 0.143 ns ahead of the mean of 289 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_prod2.u_mem/A_CLK at 2.325 ns, 0.185 ns ahead of the mean of 363 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_prod3.u_mem/A_CLK at 2.274 ns, 0.196 ns ahead of the mean of 674 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_ring_l1.u_mem/A_CLK at 1.417 ns, 0.200 ns ahead of the mean of 50 flops behind u_clock_reset.u_smp_gate.u_icg
   eco: SRAM u_ring_l1.u_mem/B_CLK at 2.255 ns, 0.139 ns ahead of the mean of 625 flops behind u_clock_reset.u_core_gate.u_icg
   eco: SRAM u_ring_l2.u_mem/A_CLK at 1.414 ns, 0.204 ns ahead of the mean of 42 flops behind u_clock_reset.u_smp_gate.u_icg
   eco: SRAM u_ring_l2.u_mem/B_CLK at 2.277 ns, 0.105 ns ahead of the mean of 385 flops behind u_clock_reset.u_core_gate.u_icg

(The repair loads both corners and reads the late arrival.) ``u_prod0`` now
leads its flops by 0.161 ns, where run 21's buffered tap on the same leaf net
arrived 0.065 ns after them on the same kind of reading. The leaf net spans
several hundred microns: its driver is over 600 um from the pin, which is why
no trunk net was in reach. The pin sits at the far end of that wire, and the
first sign-off run's worst setup path shows its edge there: 0.322 ns of slew at
the slow corner, against the SRAM's limit of 0.595 ns, where the buffered
taps give the other pins less. Sign-off's clock pin slew limit of 150 ps at
typical counts the 13,443 flop clock pins, not the SRAMs'; ``clocks`` passed
on the routed database (``signoff run --only clocks``, 28 of 28).

The lead moves setup onto u_prod0's inputs: the first sign-off run's worst
setup path is ``u_reg_bridge.chan_enable[0]`` to ``u_prod0.u_mem/A_ADDR[3]``
at +0.103 ns (slow), where run 21's was +0.219 ns on another path. The read
paths from the SRAM gain what the inputs lose.

Antenna diodes
--------------

Global routing with the diode step::

   grt_pre: 846 SRAM inputs given an antenna diode, 1196 on nets within 40 um left without

The legalization that followed moved cells 0.4 um on average and 209.8 um
at most. The router's own antenna repair found 297 violations after global
routing and ended at 0 (396, 27 and 8 diodes); after detailed routing it
found 62 and then 9 nets, inserted 123 and 18 diodes, and ended at 0 net and
0 pin violations with 0 routing violations.

The strict antenna check on the routed GDS before the repair
(``scripts/antenna_strict.py`` on ``base/6_final.gds``, 47 minutes)::

   antenna_strict: over 200 ratio 201.4 (Ant.b_Metal3) gate at (1145.62, 1892.45) in l2corr
   antenna_strict: over 200 ratio 201.4 (Ant.b_Metal3) gate at (1146.51, 1890.72) in l2corr
   antenna_strict: over 200 ratio 201.2 (Ant.b_Metal4) gate at (1316.02, 1508.81) in l2corr
   antenna_strict: over 200 ratio 201.2 (Ant.b_Metal4) gate at (1316.90, 1510.28) in l2corr
   antenna_strict: PASS 4 gates over 200, 0 of them over 220, 0 other faults, 18 marks in .../antenna_strict.lyrdb

Each gate is listed as its two halves. The two are standard cells,
``_263519_`` (``sg13g2_mux2_1``, input ``u_corr_core.u_engine0.fill_st[262]``)
and ``_233903_`` (``sg13g2_mux2_1``, input ``u_corr_core.u_engine1.fill_st[327]``),
found by instance outline in ``base/6_final.odb``. No SRAM input gate is over
200, where run 21 had three over 220 and two at 205.

The strict check on run 21's GDS
--------------------------------

A clean clone of commit 5b69f52, ``make final FLOW_CORES=12``, gave run 21's
routed database: its first sign-off run read ``setup_slack_ns=0.21875
hold_slack_ns=-0.11462``, run 21's figures. The project's check on its
``base/6_final.gds`` (the GDS before run 21's repair, which rerouted 299 nets)::

   antenna_strict: OVER 220 ratio 250.0 (Ant.b_Metal4) gate at (2051.98, 2052.29) in l2corr
   antenna_strict: OVER 220 ratio 230.9 (Ant.b_Metal4) gate at (2075.95, 2050.69) in l2corr
   antenna_strict: OVER 220 ratio 223.2 (Ant.b_Metal3) gate at (2771.47, 2054.93) in l2corr
   antenna_strict: over 200 ratio 205.6 (Ant.b_Metal4) gate at (400.12, 1152.33) in l2corr
   antenna_strict: over 200 ratio 205.3 (Ant.b_Metal4) gate at (223.03, 2110.75) in l2corr
   antenna_strict: over 200 ratio 200.6 (Ant.b_Metal4) gate at (1316.90, 1510.28) in l2corr
   antenna_strict: over 200 ratio 200.3 (Ant.b_Metal4) gate at (858.88, 1230.56) in l2corr
   antenna_strict: over 200 ratio 200.2 (Ant.b_Metal4) gate at (863.60, 879.51) in l2corr
   antenna_strict: over 200 ratio 200.2 (Ant.b_Metal3) gate at (219.05, 1255.68) in l2corr
   antenna_strict: FAIL 18 gates over 200, 6 of them over 220, 0 other faults, 84 marks in .../antenna_strict.lyrdb

(one line of each gate's two halves shown). These are the nine gates of the
probe by hand on runs 20 and 21 (``r21_clean_signoff.rst``), with the same
ratios, and the check fails with exit 1. Run 21's repaired GDS itself was not
rebuilt here.

The first repair and its whole sign-off run
-------------------------------------------

The first sign-off run on the routed database::

   FAIL  electrical   14 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_prod3.mem_rdata[8]$_DFF_PN0_/Q 344.6 fF (at most 300), ...
     fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        34 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.031152 ns (at least 0), u_corr_core.u_engine0.ctx_wdata[32]$_DFFE_PN0P_/Q to u_ctx.u_mem/A_DIN[32]; 1 of 27542 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.23401 ns (at least 0), scan_in[0] to u_prod0.mem_rdata[0]$_DFF_PN0_/SCD; 7 of 27545 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=0.10262 hold_slack_ns=-0.23401

The first repair (commit bc35c12)::

   eco: 32 ports buffered
   eco: first round 1, 14 nets over a capacitance limit or a slew limit less 5%: 0 drivers sized up, 14 buffered at the driver, 0 loads buffered
   eco: setup 0.103 ns, at or above the margin of 0.10 ns, not repaired
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco: 405 nets to route again
   eco: routed, setup 0.096 ns, hold 0.019 ns, 0 pins over slew, capacitance or fanout on the extracted wires

and its whole sign-off run failed ``electrical`` on fanout in every mode and
corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q 9 (at most 8)

with ``slack`` (39 of 39), ``antenna``, ``crossings``, ``equiv`` and the
function checks passing before it was stopped. The repair's fanout report
listed that pin, but with a blank slack column::

   u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q      8      9        (VIOLATED)

and the repair's pattern wanted a fourth column, so it skipped the line and
said 0. In run 21 the same driver was split. Commit 7aa0383 reads such lines
and stops the stage on a violator line that it cannot parse; the old and new
patterns were tried by hand in tclsh on that line (old: no match, new: match)
and on a bare ``(VIOLATED)`` (no match, which now stops the stage).

The second repair
-----------------

``make eco`` at commit 7aa0383, from the same routed database and first
sign-off run (23:53 to 00:40)::

   eco: 32 ports buffered
   eco: first round 1, u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q drives 9 loads besides antenna diodes: 5 moved behind eco_first_fanout_1
   eco: first round 1, 14 nets over a capacitance limit or a slew limit less 5%: 0 drivers sized up, 14 buffered at the driver, 0 loads buffered
   eco: first round 2, 0 nets over a capacitance limit or a slew limit less 5%: ...
   eco: setup 0.103 ns, at or above the margin of 0.10 ns, not repaired
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco: 4 buffers whose nets crossed a product SRAM moved to the east end of their channel
   eco: 406 nets to route again
   eco: routed, setup 0.088 ns, hold 0.020 ns, 0 pins over slew, capacitance or fanout on the extracted wires

Detailed routing ended with 0 violations; the router's antenna check found 16
nets, then 1, then 0. The 14 capacitance nets are read registers of
``u_prod3`` and others whose loads now include a diode (sign-off counts a
diode's capacitance, not its fanout); each got a buffer at its driver, which
moves every load, the diode with it, to the buffer's net. Loads moved one at a
time (``-load_pins``) leave the diode behind; the electrical rounds moved none
(0 loads buffered), but a hold buffer drives only the loads that need the
delay, so one at an SRAM input (the first sign-off run's hold miss into
``u_ctx.u_mem/A_DIN[32]`` is such a path) takes the pin off its diode's net
onto the buffer's. Which of the 35 hold buffers did so was not listed; the
strict deck on the final GDS judges the result.

The whole sign-off run, cut off
-------------------------------

``make views`` (00:47) wrote the views of the second repair, and they were
copied into ``views/`` (``make views-update``, LEF unchanged) while the whole
sign-off run (``build/signoff/full``, ``--record``) went on. That run had
shown ``lock``, ``design``, ``size``, ``structure``, ``equiv``, ``bench``,
``crossings``, ``placement``, ``coverage`` and ``grid`` passing, and
``rebuilt`` failing because it ran before the copy, when the machine was shut
down. The strict antenna check on the repaired GDS was running beside it. No
result of either was read, and the build folder did not survive, so this run
gives the views that the confirming run is to rebuild and no figure of the
release. The layout picture ``r23_layout.png`` is of the repaired GDS.
