Run 28: clock buffers moved off the ends of the VDD rails
=========================================================

Release 1.1 (run 27, ``runs/r27_release.rst``) missed one figure: the static
drop on VDD was 1.21 mV (0.1005%), 3% above run 21's 1.17 mV (0.098%), where
2% was allowed. Run 28 is the first ``make signoff`` of commit 217450e, whose
post-route repair moves the clock buffers that load the end of a VDD rail
more than any clock buffer loads a rail between two feeds (``flow/clock_rails.tcl``,
step 3 of the post-route repair in ``flow/README.rst``). Its views are
committed in 3a4ad5c for the confirming run.

The cause
---------

Sign-off's voltages of run 27 (``ir/VDD.voltage.csv``) put the worst point at
core_clk's root buffer ``clkbuf_0_core_clk_gated`` (``sg13g2_buf_16``, 41.5 uW
in sign-off's instance powers) at (1550, 1156). The worst point more than
60 um away from it dropped 0.897 mV. Along the root buffer's row the drop
was 0.55 mV at x = 1490 um and rose from 0.94 mV at x = 1500 um to 1.21 mV at
x = 1550 um.

Read from run 27's database: the Metal1 follow-pin rails are fed only where a
TopMetal1 strap crosses them (``flow/pdn.tcl``). The rows of the lower arm end
at the notch at x = 1557.6 um. The last VDD strap that crosses them stands at
x = 1497.88 um; the next, at x = 1573.48 um, falls in the notch and does not
reach them. Each VDD rail of the lower arm therefore ends in 59.7 um fed from
one side, and the tree builder had put the root buffer at the tip of one. The
earlier records put the drop down to the layers of the trunk out of the root
(``runs/r26_first_run_of_main.rst``). The trunk's layers change the root
buffer's power by a tenth. The rail end makes the drop there more than
twice as high as the drop at a buffer of that power between two straps.

The rule
--------

A buffer's load on its rail is its power at the slow corner, from OpenSTA
with sign-off's parasitics, times the length of rail between it and its feeds,
with the two stretches in parallel between two feeds. A clock buffer on a rail
end whose load exceeds the largest load of any clock buffer between two feeds
is put with its centre on the last feed of its rail, in its own row, before
the repair's detailed placement. Its nets, and those of any neighbour that the
placement shifts, are routed again with the rest of the repair's nets.

How it ran
----------

A clean clone of commit 217450e, ``make signoff FLOW_CORES=12``, from 13:15
to 15:03, exit status 2 (``rebuilt`` failed, as a first run's must).
Synthesis, floorplan, placement, the trees and routing were not run again:
their products were copied from run 27's build folder, since no input of those
stages changed between commits 93c425f and 217450e (the changes are in
``flow/eco.tcl``, the new ``flow/clock_rails.tcl`` and documents). The flow's
own dependency check found every stage up to date and only merged the GDS
again. The first sign-off run ended at 13:22, the post-route repair at 14:03,
the views at 14:06, the whole sign-off run at 14:32, and the strict antenna
deck at 15:03.

The post-route repair
---------------------

::

   eco: 3092 clock buffers, 163 on rail ends; the largest load between two feeds 919 uW um (clkbuf_5_23_0_core_clk_gated_regs)
   eco: clkbuf_0_core_clk_gated_regs (36.8 uW, 52.3 um from its rail's last feed, 1922 uW um) moved from x = 1544.16 to 1491.84 um
   eco: clkbuf_0_core_clk_gated (32.1 uW, 52.3 um from its rail's last feed, 1676 uW um) moved from x = 1544.16 to 1491.84 um
   eco: clkbuf_9_351__f_core_clk_gated_regs (22.1 uW, 51.8 um from its rail's last feed, 1144 uW um) moved from x = 1543.68 to 1491.84 um
   eco: clkbuf_4_13__f_smp_clk_regs (21.7 uW, 52.3 um from its rail's last feed, 1135 uW um) moved from x = 1544.16 to 1491.84 um
   eco: clkbuf_9_343__f_core_clk_gated_regs (26.3 uW, 39.3 um from its rail's last feed, 1033 uW um) moved from x = 1531.20 to 1491.84 um
   eco: clkbuf_9_337__f_core_clk_gated_regs (22.9 uW, 40.3 um from its rail's last feed, 923 uW um) moved from x = 1532.16 to 1491.84 um
   eco: 6 clock buffers moved onto their rails' last feeds
   eco: setup 0.160 ns, at or above the margin of 0.10 ns, not repaired
   eco: clkbuf_0_core_clk_gated legal at x = 1491.84 um, 0.0 um of rail to its feeds
   eco: clkbuf_9_351__f_core_clk_gated_regs legal at x = 1488.48 um, 3.2 um of rail to its feeds
   eco: 600 nets to route again
   eco: routed, setup 0.172 ns, hold 0.018 ns, 2 pins over slew, capacitance or fanout on the extracted wires
   [INFO RSZ-0032] Inserted 24 hold buffers.
   eco: routed, 241 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

(the other four moved buffers were legal at x = 1491.84 um, on the feed.)
Run 27's repair routed 552 and 233 nets and inserted 22 hold buffers in its
second round.

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   PASS  lock         2 of 2 items passed
   FAIL  rebuilt      1 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL l2corr (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, levels, faults, record

(the other 22 passing checks left out). ``rebuilt`` compared run 26's
committed views: the LEF is equal and both Liberty models differ in their arcs
(``por_n``'s constraint among them). The views of this run are the ones
committed in 3a4ad5c.

The drop
--------

Sign-off's ``ir`` items::

   drop/VSS  0.071333 % (at most 3), 0.856 mV at clkbuf_9_10__f_core_clk_gated_regs (811.44, 850.889)
   drop/VDD  0.07475 % (at most 3), 0.897 mV at hold39494 (12.196, 1693.76)

The worst VDD point is now at the west edge, where the rails also end short of
the first VDD strap. The drop at
the moved buffers, read from ``ir/VDD.voltage.csv`` (lowest voltage of each
instance)::

   instance                               run 27           run 28
   clkbuf_0_core_clk_gated                1.206 mV         0.542 mV
   clkbuf_0_core_clk_gated_regs           0.391 mV         0.495 mV
   clkbuf_9_351__f_core_clk_gated_regs    0.524 mV         0.495 mV
   clkbuf_4_13__f_smp_clk_regs            0.476 mV         0.244 mV
   clkbuf_9_343__f_core_clk_gated_regs    0.539 mV         0.442 mV
   clkbuf_9_337__f_core_clk_gated_regs    0.685 mV         0.336 mV

``clkbuf_0_core_clk_gated_regs`` drops more than before: it now shares its
rail's feed with ``clkbuf_9_351__f_core_clk_gated_regs``, which the placement
put 3.4 um beside it. The worst point in the notch's rail ends (x = 1490 to
1560 um, below y = 1354 um) is 0.699 mV, against 1.206 mV in run 27.

Before and after
----------------

=======================================  =================  =================  =================
Figure                                   run 21             run 27             run 28
=======================================  =================  =================  =================
Static IR drop, VDD                      1.17 mV, 0.098%    1.21 mV, 0.1005%   0.897 mV, 0.0748%
Static IR drop, VSS                      0.072%             0.070%             0.0713%
Power on the workload                    149.88 mW          149.92 mW          149.94 mW
Setup, worst (func, slow)                +0.219 ns          +0.172 ns          +0.189 ns
Hold, worst (fast)                       +0.052 ns          +0.052 ns          +0.053 ns
core_clk insertion, slow / fast          see run 21         2.525 / 1.294 ns   2.509 / 1.284 ns
core_clk skew, slow / fast               see run 21         0.450 / 0.308 ns   0.445 / 0.305 ns
u_prod0 SRAM clock lead, slow / fast     0.054 ns late      0.074 / 0.016 ns   0.074 / 0.016 ns
Strict antenna deck, gates over 200      9 (3 over 220)     1 (201.1)          1 (201.1)
Cells placed                             see run 21         94,368             94,379
=======================================  =================  =================  =================

Power is 0.04% above run 21's, and the drop on VDD 23% below it.

Clock insertion, skew and the SRAM leads
----------------------------------------

``make clock-report`` on the repaired database with the flow's extraction::

   clock_report: PASS core_clk slow sinks 12498 (SRAM 7), insertion 2.509 ns (limit 2.7), skew 0.445 ns (limit 0.6)
   clock_report:   SRAM u_ctx.u_mem/A_CLK 2.098 ns, 0.150 ns ahead of the mean of 663 flops within 150 um
   clock_report:   SRAM u_prod0.u_mem/A_CLK 2.376 ns, 0.074 ns ahead of the mean of 67 flops within 150 um
   clock_report:   SRAM u_prod1.u_mem/A_CLK 2.224 ns, 0.122 ns ahead of the mean of 289 flops within 150 um
   clock_report:   SRAM u_prod2.u_mem/A_CLK 2.206 ns, 0.109 ns ahead of the mean of 363 flops within 150 um
   clock_report:   SRAM u_prod3.u_mem/A_CLK 2.156 ns, 0.118 ns ahead of the mean of 674 flops within 150 um
   clock_report:   SRAM u_ring_l1.u_mem/B_CLK 2.083 ns, 0.133 ns ahead of the mean of 625 flops within 150 um
   clock_report:   SRAM u_ring_l2.u_mem/B_CLK 2.102 ns, 0.103 ns ahead of the mean of 385 flops within 150 um
   clock_report: PASS smp_clk slow sinks 562 (SRAM 2), insertion 1.702 ns (limit 2.7), skew 0.411 ns (limit 0.8)
   clock_report:   SRAM u_ring_l1.u_mem/A_CLK 1.298 ns, 0.188 ns ahead of the mean of 50 flops within 150 um
   clock_report:   SRAM u_ring_l2.u_mem/A_CLK 1.295 ns, 0.192 ns ahead of the mean of 42 flops within 150 um
   clock_report: PASS ref_clk slow sinks 85 (SRAM 0), insertion 2.049 ns (limit 2.7), skew 0.436 ns (limit 0.8)
   clock_report: PASS ring_clk slow sinks 307 (SRAM 0), insertion 1.872 ns (limit 2.7), skew 0.197 ns (limit 0.8)
   clock_report: PASS core_clk fast sinks 12498 (SRAM 7), insertion 1.284 ns (limit 2.7), skew 0.305 ns (limit 0.6)
   clock_report:   SRAM u_ctx.u_mem/A_CLK 0.993 ns, 0.091 ns ahead of the mean of 663 flops within 150 um
   clock_report:   SRAM u_prod0.u_mem/A_CLK 1.226 ns, 0.016 ns ahead of the mean of 67 flops within 150 um
   clock_report:   SRAM u_prod1.u_mem/A_CLK 1.081 ns, 0.076 ns ahead of the mean of 289 flops within 150 um
   clock_report:   SRAM u_prod2.u_mem/A_CLK 1.082 ns, 0.045 ns ahead of the mean of 363 flops within 150 um
   clock_report:   SRAM u_prod3.u_mem/A_CLK 1.017 ns, 0.081 ns ahead of the mean of 674 flops within 150 um
   clock_report:   SRAM u_ring_l1.u_mem/B_CLK 1.006 ns, 0.060 ns ahead of the mean of 625 flops within 150 um
   clock_report:   SRAM u_ring_l2.u_mem/B_CLK 1.020 ns, 0.035 ns ahead of the mean of 385 flops within 150 um
   clock_report: PASS smp_clk fast sinks 562 (SRAM 2), insertion 0.861 ns (limit 2.7), skew 0.298 ns (limit 0.8)
   clock_report:   SRAM u_ring_l1.u_mem/A_CLK 0.564 ns, 0.090 ns ahead of the mean of 50 flops within 150 um
   clock_report:   SRAM u_ring_l2.u_mem/A_CLK 0.562 ns, 0.095 ns ahead of the mean of 42 flops within 150 um
   clock_report: PASS ref_clk fast sinks 85 (SRAM 0), insertion 0.921 ns (limit 2.7), skew 0.216 ns (limit 0.8)
   clock_report: PASS ring_clk fast sinks 307 (SRAM 0), insertion 0.882 ns (limit 2.7), skew 0.172 ns (limit 0.8)

Every clock keeps at least 0.155 ns of its skew limit (core_clk, slow) and
0.191 ns of its insertion limit (core_clk, slow). ``u_prod0``'s pin still
leads by only 0.016 ns at the fast corner.

The project's checks
--------------------

In the same target: the four-state Icarus runs (workload, stop_restart and
stop_restart_reset, 3 clean), ``views-check`` (every view read back),
``clock-report``, ``scan-flush`` (24 chains, 13,443 scan flops flushed
bit-exact) and the strict antenna deck passed::

   antenna_strict: over 200 ratio 201.1 (Ant.b_Metal3) gate at (864.34, 1637.33) in l2corr
   antenna_strict: over 200 ratio 201.1 (Ant.b_Metal3) gate at (865.23, 1638.80) in l2corr
   antenna_strict: PASS 2 gates over 200, 0 of them over 220, 0 other faults, 10 marks in .../antenna_strict.lyrdb

The two marks, 1.7 um apart, stand where run 27's two stood, at the gate
that the README names (an input of ``sg13g2_mux2_1`` ``_233217_``); this run
did not read which cell they fall on.

What it left
------------

- The tree stage still places its buffers without regard to the rails'
  feeds; the post-route repair moves them afterwards. A rule in the tree stage
  would route their nets once.
- The rows of the west edge and of the upper arm's east edge also end short of
  a VDD strap. The worst VDD point of this run lies on the west one. A strap along each edge of the outline
  would feed those rail ends from both sides; the grid was not changed.

The layout picture is ``runs/r28_layout.png``.
