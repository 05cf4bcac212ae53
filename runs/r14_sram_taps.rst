Run 14: second post-route repair, SRAM clock taps
=================================================

Run 13 left three kinds of misses after the first post-route repair, and each had
one cause. The buffers that it put at the clock pins of ``u_prod0`` to ``u_prod2``
were fed from the macro tree's last buffer, about 1,230 um away, so those SRAMs were
clocked up to 0.45 ns after the flops around them. That put core_clk skew over its
limit and cost the SRAM inputs their hold margin. Its ``repair_design`` ran on the
sign-off parasitics, where a net that the repair creates has no wire, so the fanout
buffers that it added drove up to 457 fF. The long data nets to the product SRAMs
were never mended, because the repair saw no wire on the buffers it would have
resized.

``flow/eco.tcl`` of commit 0d24dd5 changes four things. It moves every SRAM clock pin
that trails the flops around it to a ``sg13g2_buf_16`` of its own, fed from a nearby
net of the same root gate's tree. It mends each net with a pin over its slew or
capacitance limit directly on the sign-off parasitics, by sizing up the driver or
buffering an SRAM output or register (41 drivers sized up and 35 buffered in the first
of three rounds). It removes the cut on the scan ports, so that their shift hold is
repaired with the rest. Fanout is repaired last, on estimated wires with a 20% margin.

Two trial repairs of the run 12 database came before this one. The first showed the
taps to work (core_clk skew 0.508 ns at the slow corner). Its sign-off run failed the
gate-level flatten and the parasitics of the five tap nets, because the script gave
each tap net the name of its buffer, and it kept a shift hold miss on ``scan_in[17]``
(-0.020 ns at the fast corner) and three slew and three capacitance misses. The
script was fixed for all three before this run. Two more trials were stopped early.
One of them showed that after a buffer is put at a driver, the driver's short net keeps
the old wire's parasitics until the next extraction, so the next round buffered the
same 35 outputs again. The script now leaves such a net alone in later rounds.

=======================================  ==================  ==================
Figure                                   Run 13              Run 14
=======================================  ==================  ==================
Setup, worst over modes and corners      +0.016 ns           -0.021 ns, 4 ends
Hold, worst over modes and corners       -0.073 ns           +0.035 ns
Slew over the limit, slow corner         49 pins             2 pins, 0.605 ns
Capacitance over the limit, slow         43 pins             1 pin, 310 fF
core_clk insertion, skew (slow)          2.664, 0.681 ns     2.488, 0.508 ns
core_clk insertion, skew (fast)          not recorded        1.160, 0.214 ns
SRAM clock lead, slow corner             -0.45 to +0.09 ns   -0.066 to +0.193 ns
Cells without fill [1]_                  96,030              96,057
=======================================  ==================  ==================

The clock figures are from ``make clock-report`` on the flow's extraction. Sign-off's
own ``clocks`` check passed, with every clock pin under 150 ps at the typical corner.

.. [1] Instances other than fill cells in ``6_final.odb``, counted the same way for both
   runs.

Sign-off (``signoff run signoff/l2corr.toml -j 10 -D
results=build/flow/results/ihp-sg13g2/l2corr/eco6``, the working copy's trial variant
``eco6``) did not finish. The out-of-memory killer stopped it after 22 checks, while
two other sign-off runs and a repair shared the machine. Of those, 20 passed (gate-level
runs, equivalence, crossings, parasitics, power, clocks and routing among them), and
``slack`` and ``electrical`` stayed open. A second call for the checks it had not
reached (``--only drc,lvs,ir,rtl``) was stopped by hand to give memory to run 15, so
DRC, LVS, the static drop, the RTL proof and the mutants were not run on this layout.
The same script's layout in run 15 passes all five except the mutants.

Three misses remain. The data inputs ``u_prod0.u_mem/A_DIN[52]`` and
``u_prod1.u_mem/A_DIN[11]`` reach 0.605 and 0.600 ns of slew at the slow corner
(limit 0.595 ns), and ``u_prod3.mem_rdata[5]`` drives 310 fF (limit 300). Setup misses
by 0.021 ns on four engine 1 accumulator bits at the slow corner, where the repair's
new buffers took the last picoseconds. Each is small enough for a third round of the
same script on this layout with its own parasitics, which has not been run.

``u_prod0`` and ``u_prod1`` are still clocked 0.06 to 0.07 ns after the flops around
them at the slow corner. Their clock pins lie about 300 um beyond those flops, and no
net of the tree within 600 um arrives early enough. The other seven SRAM clock pins
are 0.02 to 0.19 ns ahead of their flops, within the plan's lead of up to 0.3 ns.

.. image:: r14_layout.png
   :width: 600
