Run 16: clock, SRAM and electrical fixes in the stages that cause them
======================================================================

Run 15 left four classes of misses to the post-route repair: slew and
capacitance, one register clock pin's slew at the typical corner, the core_clk
skew, and SRAM clock pins that trailed their flops. Run 16 moves each fix to the
stage that makes the miss and rebuilds the block from synthesis with the frozen
RTL.

The flow was run in the working tree with an empty flow folder, as ``make cts``
and then ``make signoff``. ``make cts`` first stopped on DPL-0036 (below).
``make signoff`` was started three times, because its post-route repair stopped
twice on faults of the repair script, a port name in the electrical report
(FLW-0932, fixed in c1e96c7) and a procedure renamed when the SRAM taps moved to
their own file (fixed in 965f930). The third start, at commit 965f930, ran every
step from the routed database on to its end in 114 minutes: the first sign-off
run (extraction and timing only), the repair, the views, the whole sign-off run
(``build/signoff/full``), ``make clock-report`` and ``make scan-flush``, with
``make icarus`` beside the first two.

That whole run missed setup by 0.391 ns. The repair had buffered each scan
output on its whole net, so the logic behind the last flop of chain 13 was fed
from the port buffer at the die edge::

   u_corr_core.u_ring_reader.u_l1.offset[7]$_DFF_PN0_/Q
   ... wire39375/X, scan_out_13__port39010/X (sg13g2_buf_4), wire39364/X ...
   u_corr_core.u_ring_reader.u_l2.words[347]$_DFFE_PN0P_/D   -0.391 ns

A port buffer repair on the repaired database (``make eco-ports``, commit
8adb903) moved 41 loads off 16 output port buffers, rerouted those nets and
mended the one antenna that the repair's three rounds had left (net33299 at
``u_prod0.u_mem/A_DIN[49]``, ratio 516 against 200). The repair itself now puts
the buffer between the net and the output port alone. A second whole sign-off
run (``build/signoff/full2``, with ``--record``) judged that database, and the
own checks were run on it again.

Causes and fixes
----------------

- **core_clk skew.** The free-running control of core_clk (stop controller,
  por_n and soft reset synchronizers, drain echo) sat next to the power manager
  ports, 900 um from the root gate, and the por_n synchronizer 1,000 um away.
  The tree builder gave that branch its own leaf wires and a chain of delay
  buffers, and the clock drive step balanced it on the platform's clock wire
  estimate, which read the gated tree 0.52 ns slower than extraction did
  (2.754 against 2.230 ns on run 15's database) and the delay chain only
  0.27 ns slower. The 17 registers now sit in rows beside the root gate, and the
  tree stage estimates clock wires with Metal4's resistance and capacitance,
  which read run 15's gated tree at 2.305 ns. The balance took 16 delay buffers
  out and left the free branch at a mean of 2.351 ns against 2.376 ns.
- **SRAM clock lead.** The tree stage now gives each SRAM clock pin a buffer of
  its own on the tree net that brings it 0.10 ns ahead of the flops within
  150 um, when its lead lies outside 0.05 to 0.30 ns. Eight of nine pins were
  moved there. After routing, every pin led its flops by 0.128 to 0.207 ns on the
  sign-off parasitics, so the repair moved none.
- **Clock pin slew.** The tree stage gives a register clock pin over 0.14 ns at
  the slow corner a leaf buffer of its own (24 pins), since the typical slew is
  about 0.8 of the slow one and the limit is 150 ps at typical.
- **SRAM data outputs.** Each SRAM output's capture flop is placed just outside
  the SRAM's halo, level with its pin, after global placement (384 flops).
- **Electrical margin in the repair.** The repair's electrical rounds now mend
  every net within 20% of the cells' slew limit and 10% of a 300 fF capacitance
  limit, because after the reroute of run 15 nine pins were over slew that the
  rounds had not seen.
- **Crossing bounds.** Every crossing is bounded by the shorter of its launch and
  capture periods (review finding W16).

The capture flops at the SRAM pins moved the smp_clk trunk's middle into the
notch, and the tree builder put ``clkbuf_regs_2_smp_clk`` there, out of the
legalizer's reach::

   [INFO DPL-0035]  clkbuf_regs_2_smp_clk
   [ERROR DPL-0036] Detailed placement failed.

``-obstruction_aware`` did not keep it out. The tree stage now moves every tree
buffer that lands in the notch or its halo to the nearest row outside (26
buffers).

Figures
-------

The whole runs judge the database after the repair (``full``) and after the
port buffer repair (``full2``). Clock figures are ``make clock-report`` on each
database; run 15 is the layout of record before this run.

=======================================  ===============  ===============  ===============
Figure                                   Run 15           Run 16, repair   Run 16, ports
=======================================  ===============  ===============  ===============
Setup before the repair (first run)      -1.176 ns        +0.228 ns        same layout
Setup, worst over modes and corners      +0.085 ns        -0.391 ns        -0.018 ns
Hold, worst over modes and corners       +0.015 ns        +0.031 ns        +0.031 ns
Slew over the limit, slow corner         9 pins, 3.23 ns  20 pins, 1.72    21 pins, 1.72
Capacitance over the limit, slow         3 pins, 314 fF   2 pins, 324 fF   2 pins, 324 fF
Clock pin slew, typical (limit 150 ps)   167.6 ps         73.4 ps          73.4 ps
core_clk insertion, skew (slow)          2.605, 0.612 ns  2.422, 0.325 ns  2.422, 0.325 ns
core_clk insertion, skew (fast)          1.192, 0.246 ns  1.214, 0.239 ns  1.214, 0.239 ns
SRAM clock lead (slow)                   -0.070 to +0.20  +0.12 to +0.19   +0.12 to +0.19
Antennas                                 clean            1 net            clean
Crossings                                pass             chain 23 end     chain 23 end
Static drop, power                       0.08%, 148.4 mW  0.10%, 153.6 mW  0.10%, 153.6 mW
Placed cells                             95,796           96,247           96,248
Verdict                                  FAIL, 25 passed  FAIL, 23 passed  FAIL, 26 passed
=======================================  ===============  ===============  ===============

Sign-off's lines for the last run::

   FAIL  slack        38 of 39 items passed
   setup/func/slow_1p08V_125C fail -0.018413 ns (at least 0), u_wr_count_sync.count[11]$_DFF_PN0_/Q
     to u_scheduler.s3_excess2[30]$_DFF_PN0_/D; 2 of 28385 endpoints miss, by 0.02141 ns in all
   PASS  clocks       28 of 28 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  crossings    13 of 14 items passed
   SIGNOFF FAIL l2corr (not signed off): 26 passed; failed: slack; open: mutants, crossings, electrical

The port repair's whole run read ``signoff/pending`` before the row for the
setup miss was added, so ``slack`` failed instead of reading open. The
remaining setup path runs through the repair's driver and wire buffers, and no
repair round has been run on that database since.

Scan chain 23 ended on ``u_clock_reset.u_ref_por_sync.stage1`` once the capture
flops moved the placement, and ``crossings`` fails a synchronizer's first stage
that feeds a port. Its D is a constant, so the stitch's test for a first stage,
which looked for a D from another domain, missed it. The stitch now treats a
flop with a constant D as a first stage, which takes effect at the next
placement. On the slew misses, the worst SRAM data input is driven by a
``sg13g2_buf_2`` from placement 320 um from its pin, which the repair's rounds
did not size up.

The four-state runs (workload, stop_restart and stop_restart_reset) were clean,
and the scan flush and ``make clock-report`` at both corners passed on both
databases. ``make signoff`` did not run in one piece, as said above.


.. image:: r16_layout.png
   :width: 600
