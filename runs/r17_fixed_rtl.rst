Run 17: the fixed RTL laid out, and three post-route repair faults
===================================================================

Run 17 lays out the RTL on main for the first time since the fixes of review
findings F1 to F4 and W2. It also carries the scan stitch that keeps a reset
synchronizer's first stage off a chain's end, and slew and capacitance margins
of 40% and 20% in every repair before routing (commit 0f5a0f0), because run 16
routed SRAM inputs and read registers over limits that the placement estimate
had read as met.

``make signoff`` was started in a clean clone of commit 0f5a0f0 with an empty
build folder. Synthesis, placement, the trees, routing and the first sign-off
run (extraction and timing only, ``base-run``) went through in one piece:
1 h 52 min from synthesis to the final database, with detailed routing 57 min
on 8 threads. The whole sign-off run after the post-route repair then showed
that the repair had written a netlist that Yosys cannot read::

   ERROR rtl   error run: yosys exited with 1: .../layout/final.v:427612:
   ERROR: Failed to detect width for identifier \scan_out_10__port!

The repair named each new output port net after its buffer, and a Verilog
module cannot hold an instance and a wire of one name. The netlist checks
(``rtl``, ``structure``, ``equiv``, ``crossings``, ``gatesim``, ``power``,
``ir``) could not run, and the run was stopped. The same run showed five SRAM
inputs over slew after the repair (worst ``u_prod1.u_mem/A_DIN[3]`` at
1.524 ns, limit 0.595 ns), which had been within the limit before it. Their
drivers are placement ``sg13g2_buf_2`` cells 340 to 470 um from the pins, on
the far side of the next product SRAM, and the repair had routed those nets
again after it moved their antenna diodes.

Fixes to the repair
-------------------

The repair now names the output port net apart from its buffer, repairs setup
to 0.1 ns, because a path repaired to +0.108 ns read -0.056 ns once rerouted,
and strengthens every driver that lies over 250 um from an SRAM input. It
took four starts from the same routed database to get there, three of which
stopped in detailed placement (DPL-0036):

=====  ========  =============================================  ================================
Start  Commit    SRAM input step                                Cells left unplaced
=====  ========  =============================================  ================================
1      bd46a94   ``sg13g2_buf_4`` 8 um from each far pin        ``eco_sram_*``, ``clkload127``
2      ec5990e   the same buffers 30 um from the SRAM           ``u_prod0.mem_rdata[1]``
3      2250a0b   each far driver sized to ``sg13g2_buf_16``     two such drivers and
                 (311 of 316 nets)                              ``u_prod0.mem_rdata[1]``
4      597c45d   as 3, but drivers within 40 um of an SRAM      none
                 left alone (115 sized, 205 pins left)
=====  ========  =============================================  ================================

The product channels are blocked for placement outside their capture strips,
and the strip of ``u_prod0`` is full at its west end, where its clock tap also
stands. A trial of steps 1 and 3 alone, with detailed placement on the routed
database, placed every cell, so it is the sum of the repair's new and larger
cells in that strip that overflows. The drivers left alone are those that
stand in a capture strip, among them the drivers of the pins that were over slew.

The final repair ran from the same routed database and first sign-off run
(commit 597c45d, the flow otherwise as in 0f5a0f0).

Figures
-------

The first sign-off run reads the routed database before the repair, the whole
run the repaired one. Run 16's column gives its first sign-off run and then its
whole run after the port repair. Run 16's worst slew pins were 1.066 and
1.724 ns, and its worst capacitance 362 and 324 fF.

=======================================  ===============  ===============  ===============
Figure                                   Run 16           Run 17, routed   Run 17, repair
=======================================  ===============  ===============  ===============
Setup, worst over modes and corners      +0.228, -0.018   -0.227 ns        -0.097 ns
Setup endpoints missed                   0, 2             10               2
Hold, worst over modes and corners       -0.070, +0.031   -0.134 ns        +0.017 ns
Slew over the limit, slow corner         42, 21 pins      3 pins, 0.692    6 pins, 1.344
Capacitance over the limit, slow         3, 2 pins        15 pins, 368 fF  none
core_clk insertion, skew (slow)          2.422, 0.325 ns  same layout      2.513, 0.448 ns
core_clk insertion, skew (fast)          1.214, 0.239 ns  same layout      1.313, 0.342 ns
SRAM clock lead (slow)                   +0.12 to +0.19   same layout      +0.013 to +0.222
Crossings                                chain 23 end     not run          pass
Verdict                                  FAIL, 26 passed  partial          OPEN, 27 passed
=======================================  ===============  ===============  ===============

Sign-off's lines for the whole run::

   OPEN  electrical   13 of 19 items passed
   slew/func/slow_1p08V_125C fail: 6 pins over; worst u_prod0.u_mem/A_DIN[5] 1.344 ns
     (at most 0.5952), u_prod1.u_mem/A_DIN[7] 0.8846 ns (at most 0.5952)
   OPEN  slack        38 of 39 items passed
   setup/func/slow_1p08V_125C fail: -0.097445 ns (at least 0),
     u_corr_core.u_engine1.s5_head_sum[28]$_DFF_PN0_/Q to u_corr_core.u_engine1.ca_acc[4]$_DFFE_PN0P_/D
   OPEN  mutants      1 of 2 items passed
   all fail: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN l2corr (not signed off): 27 passed; open: mutants, slack, electrical;
     not applicable: frozen, levels, faults, record

The margins before routing worked where the driver could grow. The slew misses
of the first sign-off run fell from run 16's 42 pins up to 1.066 ns to three up
to 0.692 ns, and the repair mended every capacitance miss, the read
registers at the SRAM pins among them. The six inputs still over slew are driven
from another SRAM's capture strip, as said above, and the repair rerouted their
nets when it moved the diodes and buffers beside them. Setup needs a repair
whose reroute keeps the margin it was given. Neither was tried again in this
run.

The scan stitch of run 16 took effect: no chain ends on a synchronizer's first
stage, and ``crossings`` passes. ``make clock-report`` at both corners and the
scan flush of all 24 chains (13,443 flops bit-exact) passed on the repaired
database, and the four-state runs of ``make signoff`` (workload, stop_restart,
stop_restart_reset) were clean. The kit's extra DRC rules were not run.

.. image:: r17_layout.png
   :width: 600
