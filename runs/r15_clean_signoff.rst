Run 15: make signoff from a clean clone
=======================================

``make signoff`` was run in a fresh clone of commit 10655d7, with an empty ``build/``
folder, on this machine. It synthesized the frozen RTL, placed, built the trees,
routed, made the GDS, ran the first whole sign-off, the post-route repair of that
commit (the run 13 script with its name fix), the second whole sign-off, ``make clock-report``, ``make
scan-flush`` and ``make icarus``. Every step ran to its end. The target failed, as it
should, because checks failed. It took 272 minutes, with other jobs on the machine.

The frozen RTL differs from the RTL of runs 12 to 14 only in form, but synthesis
gave a different netlist, so this layout is not the one of those runs. Before its
repair it missed setup by 1.176 ns on nine SRAM address endpoints at the slow
corner and hold by 0.105 ns at the fast one.

Commit 0d24dd5 then changed only the repair stage and documents. In a copy of the clone, with the
routed database and the first sign-off run left as they were, the repair of 0d24dd5
(``make eco``), the second sign-off (``signoff run signoff/l2corr.toml -j 10 --out
build/signoff/full``) and the three own checks were run again. These are the steps of
``make signoff`` after its first sign-off run, with 10 sign-off jobs in place of 12.

=======================================  =====================  =====================
Figure                                   Repair of 10655d7      Repair of 0d24dd5
=======================================  =====================  =====================
Setup, worst over modes and corners      +0.082 ns              +0.085 ns
Hold, worst over modes and corners       -0.134 ns, 37 ends     +0.015 ns
Slew over the limit, slow corner         46 pins, 1.53 ns       9 pins, 3.23 ns
Capacitance over the limit, slow         34 pins, 373 fF        3 pins, 314 fF
Clock pin slew, typical                  168 ps (limit 150)     168 ps (limit 150)
core_clk insertion, skew (slow)          2.680, 0.689 ns        2.605, 0.612 ns
core_clk insertion, skew (fast)          not run                1.192, 0.246 ns
Scan flush                               24 chains bit-exact    24 chains bit-exact
Icarus runs                              2 of 2 clean           2 of 2 clean
Verdict                                  FAIL, 24 passed        FAIL, 25 passed
=======================================  =====================  =====================

The clock pin over its slew limit at the typical corner is
``u_smp_capture.epoch_index[8]``. The repair buffers a register clock pin only above
0.22 ns at the slow corner, and this one stays below that there. A threshold near
0.19 ns would take it.

With the repair of 0d24dd5 the whole run failed only ``clocks`` (that pin) and
``slack``, the latter because ``signoff/pending`` still held a row for hold misses that
no longer occurred. ``electrical`` (9 slew and 3 capacitance pins) and ``mutants`` (25
of 30) were open, and DRC, LVS, the static drop (0.08%), power (148.4 mW), the
gate-level runs and the RTL proof passed. The pending rows were brought up to date
after the run.

``make clock-report`` of the 10655d7 target stopped after the slow corner, because its
loop ended on the first failing corner. The fast corner of the 0d24dd5 layout was run
by hand with the same script, and the target now reports both corners before it fails.
The lock check read N/A in the clone, since no lock was found beside it.

The slow-corner skew is set by the free-running branch of core_clk: its latest sink
is the power-on reset synchronizer ``u_clock_reset.u_core_por_sync.stage2`` at 2.605
ns, and the earliest an engine register at 1.993 ns. The SRAM clock pins sit between
0.07 ns behind (``u_prod0``, ``u_prod1``) and 0.20 ns ahead of their flops.

.. image:: r15_layout.png
   :width: 600
