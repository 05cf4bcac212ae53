Run 20: one make signoff with a post-route repair that mends only what sign-off finds
=====================================================================================

Run 19 showed that its routed database met setup before the post-route repair
(+0.283 ns on sign-off's parasitics) and that the repair then did harm: it
routed 4,050 nets again, and its own extraction read setup at -0.266 ns after
them. Commit 73b7e87 makes the repair mend only what the timing on the
sign-off parasitics finds:

* capacitance violators are listed on the cells' own limits. Run 19's repair
  set a design-wide limit of 270 fF, which held every large buffer to it: on
  run 19's routed database that listing gave 145 nets, where sign-off had
  found 11 pins over their limits. Slew keeps a 5% margin;
* a far driver of an SRAM input is sized up only where the pin's slew is
  above 80% of its 0.595 ns limit (run 19 sized 77 drivers within it);
* setup is repaired only under 0.10 ns (0.05 ns in the routed round), hold to
  the flow's margin of 0.05 ns;
* no SRAM clock pin is moved; the leads are reported;
* the lane moves take only the buffers that the repair made itself;
* the final ``repair_design`` on placement estimates, which inserted 383
  buffers in run 19, is gone.

The same scripts were first run on run 19's routed database (variant ``eco2``,
3 threads, beside run 20's placement). They buffered 38 ports and 11 read
register nets, added 47 hold buffers and routed 397 nets again; the antenna
rounds found 22, 3 and 1 nets and then none, and the routed round read
setup +0.283 ns, hold +0.053 ns and no pin over slew or capacitance on its own
extraction, so it changed nothing. That variant was stopped in its final
report, and none of its figures stands in for run 20's.

How it ran
----------

``make signoff FLOW_CORES=12`` was started at 19:55 in a clean clone of commit
ad97bd4 with an empty build folder. The flow up to the first sign-off run is
the same at ad97bd4 and 73b7e87, which changed only the post-route repair
(``flow/eco.tcl``, ``eco_mend.tcl``, ``eco_routed.tcl``, ``eco_lanes.tcl``)
and its description; the clone was brought to 73b7e87 at 20:10, during global
placement, before the repair started. The target ran in one piece: synthesis,
floorplan, placement, trees, routing, the first sign-off run, the repair, the
views, the whole sign-off run and the project's own checks, with no step run
again by hand.

Stage figures
-------------

Setup and hold here are the flow's own, on its scaled estimates (placement and
global route) or its extraction.

======================================  ==========================  ==========================
Stage                                   Run 19                      Run 20
======================================  ==========================  ==========================
Placement repair, setup                 -0.405 ns,                  -0.405 ns, 1 endpoint
                                        ``u_replay.acc_y[33]``      (same)
Tree repair, setup and hold             -0.082 ns, +0.052 ns        -0.082 ns, +0.052 ns
Global route repair, setup              -0.193 ns (same endpoint)   -0.193 ns (same endpoint),
                                                                    overflow 0
Lane buffers in the routed database     242 of 242                  242 of 242 (none dont_touch)
Detailed routing                        about 60 min, then three    27 min, and 48 min with its
                                        antenna rounds (8, 1, 0)    antenna rounds
======================================  ==========================  ==========================

Stage times on 12 threads: synthesis 6 min, global placement 13 min, its
repair 11 min, the trees and their repair 13 min, global routing 13 min,
detailed routing with its antenna rounds 48 min, final report 8 min. The flow
reached the first sign-off run at 21:54, two hours after the start.

The lane buffers were left free of dont_touch in run 20 (commit 9ede606), and
all 242 are in the routed database; run 20's placement, trees and global
route give the same figures as run 19's, whose lane buffers were dont_touch
up to the trees.

The first sign-off run
----------------------

The first sign-off run (``build/signoff/base-run``, extraction and timing
only) read the routed database before the repair so::

   OPEN  electrical   14 of 19 items passed, 477 s
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_prod3.mem_rdata[21]$_DFF_PN0_/Q
       356.6 fF (at most 300), u_prod3.mem_rdata[8]$_DFF_PN0_/Q 343.2 fF (at most 300)
     fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   PASS  parasitics   3 of 3 items passed, 482 s
   OPEN  slack        33 of 39 items passed, 484 s
     fail hold/func/slow_1p08V_125C: -0.026806 ns (at least 0),
       u_corr_core.u_engine0.ctx_wdata[26]$_DFFE_PN0P_/Q to u_ctx.u_mem/A_DIN[26]
     fail hold/func/fast_1p32V_m40C: -0.014118 ns (at least 0),
       u_smp_capture.in_valid$_DFF_PN0_/Q to u_smp_capture.lane[3]$_DFF_PN0_/SCD
     fail hold/shift/fast_1p32V_m40C: -0.11462 ns (at least 0), scan_in[0] to
       u_prod0.mem_rdata[0]$_DFF_PN0_/SCD; 8 of 27545 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=0.21875 hold_slack_ns=-0.11462

Setup is met everywhere (+0.219 ns), no pin is over slew, and no SRAM pin is
over any limit. The "open:" notes that sign-off appends to these lines are
the rows of ``signoff/pending`` that described run 17.

The post-route repair
---------------------

The repair's log::

   eco: SRAM u_prod0.u_mem/A_CLK at 2.746 ns, -0.065 ns ahead of the mean of 67 flops ...
   eco: 39 ports buffered
   eco: 0 register clock pins buffered
   eco: 0 SRAM input pins over 80% of their slew limit and driven from over 250 um: ...
   eco: first round 1, 4 nets over a capacitance limit or a slew limit less 5%: 0 drivers sized up,
     4 buffered at the driver, 0 loads buffered
   eco: first round 2, 0 nets over a capacitance limit or a slew limit less 5%: ...
   eco: setup 0.219 ns, at or above the margin of 0.10 ns, not repaired
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 2 buffers whose nets crossed a product SRAM moved to the east end of their channel
   worst slack max 0.219
   worst slack min 0.050
   eco: 315 nets to route again

The 315 nets (run 19: 4,050) were routed with no DRC violation; the antenna
rounds found 16 and 1 nets and then none. The routed round read, on its own
extraction scaled as sign-off scales it::

   eco: routed, setup 0.219 ns, hold 0.040 ns, 1 pins over slew or capacitance on the extracted wires
     u_prod3.mem_rdata[17]$_DFF_PN0_/Q       0.30    0.30   -0.00 (VIOLATED)
   eco: routed round 1, 1 nets over a capacitance limit or a slew limit less 5%: ... 1 buffered at the driver
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: routed, 8 nets to route again

The 8 nets routed clean, and one antenna round left none. The repair took
an hour on 12 threads (22:02 to 23:02), against over two hours in
run 19.

Note that the capacitance limits of the first round carry no margin: the read
register ``u_prod3.mem_rdata[17]`` was inside 300 fF on the first sign-off run
and 0.3 fF over it after the reroute of its neighbours. The routed round
mended it.

SRAM clock leads
----------------

The leads on the sign-off parasitics of the routed database (the repair's
report; flops within 150 um behind the same root gate):

=========================  ==========  ===========
Pin                        Arrival     Lead
=========================  ==========  ===========
``u_ctx.u_mem/A_CLK``      2.267 ns    +0.171 ns
``u_prod0.u_mem/A_CLK``    2.746 ns    -0.065 ns
``u_prod1.u_mem/A_CLK``    2.409 ns    +0.148 ns
``u_prod2.u_mem/A_CLK``    2.320 ns    +0.195 ns
``u_prod3.u_mem/A_CLK``    2.314 ns    +0.157 ns
``u_ring_l1.u_mem/A_CLK``  1.332 ns    +0.197 ns
``u_ring_l1.u_mem/B_CLK``  2.263 ns    +0.148 ns
``u_ring_l2.u_mem/A_CLK``  1.339 ns    +0.186 ns
``u_ring_l2.u_mem/B_CLK``  2.289 ns    +0.112 ns
=========================  ==========  ===========

``u_prod0``'s clock pin arrives 0.065 ns after its flops, against the plan's
lead of up to 0.3 ns ahead. Setup on its read paths is met, and the hold
repair covers its inputs, so the repair leaves it; the lag stays listed as
open.

The whole sign-off run of make signoff
--------------------------------------

``make signoff`` went on with the views, the whole sign-off run
(``signoff run signoff/l2corr.toml -j 10``, ``build/signoff/full``, 40 min),
``make views-spef views-check``, ``make clock-report`` and ``make
scan-flush``, with ``make icarus`` beside the repair. It ended at 00:06, four
hours and eleven minutes after its start, and failed, as designed, because
checks failed::

   FAIL  rebuilt      1 of 3 items passed
     fail views/l2corr_fast.lib: 294 entries differ from build/views/l2corr_fast.lib ...
     fail views/l2corr_slow.lib: 306 entries differ from build/views/l2corr_slow.lib ...
   OPEN  electrical   13 of 19 items passed
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q 9 (at most 8)
     (the same pin in both modes at all three corners)
   FAIL  slack        39 of 40 items passed
     fail pending/*: nothing fails under the pending row l2corr:slack: remove the row
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  record       15 of 17 items passed
     fail excepted_endpoints: 56845, recorded as 56841 (within 0.02)
     fail setup_slack_ns: 0.21879, recorded as -0.097445 (within 0.174)
   figures: ... cell_area_um2=1.7849e+06 wire_length_um=6.2032e+06 power_mw=149.88 period_ns=8.695
     setup_slack_ns=0.21879 hold_slack_ns=0.051741 ...
   SIGNOFF FAIL l2corr (not signed off): 25 passed; failed: slack, rebuilt, record; open: mutants,
     electrical; not applicable: lock, frozen, levels, faults

Every other check passed: setup and hold in both modes at all three corners
(+0.219 ns and +0.052 ns), slew, capacitance and port buffers, the clocks,
DRC (main rules), LVS, antennas, routing, IR drop, power, equivalence, the RTL
proof, crossings, gate-level runs, bench and coverage. ``lock`` does not apply
in a clone without the locked files beside it. So of the failures:

* ``slack`` fails only on its ``signoff/pending`` row, which no longer has a
  failure under it;
* ``rebuilt`` and ``record`` compare with the committed views and
  ``runs/signoff.csv``, which are run 17's; they follow the committed files,
  not the layout (the whole run of ``make signoff`` now records its figures,
  commit 25597eb);
* ``electrical`` has one fanout pin, which the repair had made: the buffer of
  the port ``scan_out[6]`` became the ninth load of the last flop of chain 6.
  The repair did not look at fanout (commits 4b3ea82 and 1e3d257 add it);
* ``mutants`` is the standing 24 of 30.

The project's own checks of the same run::

   clock_report: PASS core_clk slow sinks 12498 (SRAM 7), insertion 2.544 ns (limit 2.7), skew 0.459 ns (limit 0.6)
   clock_report: PASS smp_clk slow sinks 562 (SRAM 2), insertion 1.788 ns (limit 2.7), skew 0.560 ns (limit 0.8)
   clock_report: PASS ref_clk slow sinks 85 (SRAM 0), insertion 2.051 ns (limit 2.7), skew 0.550 ns (limit 0.8)
   clock_report: PASS ring_clk slow sinks 307 (SRAM 0), insertion 2.007 ns (limit 2.7), skew 0.318 ns (limit 0.8)
   clock_report: PASS core_clk fast sinks 12498 (SRAM 7), insertion 1.297 ns (limit 2.7), skew 0.303 ns (limit 0.6)
   clock_report: PASS smp_clk fast sinks 562 (SRAM 2), insertion 0.914 ns (limit 2.7), skew 0.377 ns (limit 0.8)
   clock_report: PASS ref_clk fast sinks 85 (SRAM 0), insertion 0.922 ns (limit 2.7), skew 0.263 ns (limit 0.8)
   clock_report: PASS ring_clk fast sinks 307 (SRAM 0), insertion 0.883 ns (limit 2.7), skew 0.118 ns (limit 0.8)
   scan_flush: PASS: 24 chains, 13443 scan flops flushed bit-exact
   icarus: stop_restart PASS, checked for X and Z on 207184 core_clk, 66504 smp_clk, 46843 ref_clk, 45042 ring_clk cycles
   icarus: stop_restart_reset PASS, checked for X and Z on 226931 core_clk, 65704 smp_clk, 51308 ref_clk, 49335 ring_clk cycles
   icarus: PASS, 3 run(s) clean

Every clock keeps at least 0.14 ns of margin on insertion and skew at both
corners (core_clk slow: 0.156 ns on insertion, 0.141 ns on skew). The latest
core_clk sink is ``u_prod0.mem_rdata[18]`` (2.544 ns); ``u_prod0``'s clock pin
reads 0.054 ns after its flops on the flow's extraction.

The second repair round
-----------------------

With the repair's fanout step (commits 4b3ea82 and 1e3d257), one more round
was run by hand on the repaired database, with the whole run's parasitics::

   make eco ECO_SOURCE=$PWD/build/flow/results/ihp-sg13g2/l2corr/eco ECO_VARIANT=eco_fanout \
       ECO_SIGNOFF=build/signoff/full FLOW_CORES=12

Its log::

   eco: 22 ports buffered
   eco: first round 1, u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q drives 9 loads besides antenna diodes:
     5 moved behind eco_first_fanout_1
   eco: first round 1, 0 nets over a capacitance limit or a slew limit less 5%: ...
   eco: setup 0.219 ns, at or above the margin of 0.10 ns, not repaired
   eco: hold 0.052 ns, at or above the margin of 0.05 ns, not repaired
   eco: 57 nets to route again
   eco: routed, setup 0.219 ns, hold 0.052 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The 57 nets routed clean with no antenna violation, so no routed round
followed. The 22 port buffers were not needed: the first round's hold repair
had put a ``sg13g2_dlygate4sd3_1`` on 15 scan inputs and 7 ring data inputs,
which sign-off counts as their port buffers but which the repair's port test,
looking for ``sg13g2_buf_*``, did not. The new buffers stand between those
ports and their delay cells. Commit 2b2deb6 makes the port test count a delay
cell, for later runs; this database keeps the 22 buffers.

A first trial of the fanout step, on the repaired database without
parasitics, listed 24 drivers over the limit of 8 where sign-off had found
one, because OpenSTA counts an antenna diode as a load and sign-off does not.
The step now counts the loads without the diodes (commit 1e3d257), and the
same trial then split the one net.

The final sign-off run
----------------------

The views were rebuilt from the ``eco_fanout`` database (``make views
ECO_VARIANT=eco_fanout``) and copied into ``views/`` (``make views-update``),
``signoff/pending`` lost its rows for ``slack`` and ``electrical``, and the
database was judged with::

   signoff run signoff/l2corr.toml -j 10 --record \
       -D results=build/flow/results/ihp-sg13g2/l2corr/eco_fanout --out build/signoff/final

It took 58 minutes and read::

   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.7852e+06 wire_length_um=6.2048e+06 power_mw=149.88 period_ns=8.695
     setup_slack_ns=0.21879 hold_slack_ns=0.051741 ...
   SIGNOFF OPEN l2corr (not signed off): 28 passed; open: mutants; not applicable: lock, frozen,
     levels, faults, record

(The other passing checks, ``design``, ``bench``, ``coverage``, ``size``,
``structure``, ``placement``, ``crossings``, ``grid``, ``parasitics``,
``corners``, ``exceptions``, ``constrained``, ``sdc``, ``macros`` and
``goals``, are left out above.) Setup is met at +0.219 ns (func, slow), hold
at +0.052 ns (fast), clock pin slew at typical is 77.8 ps at most, IR drop
0.098% on VDD, and the workload draws 149.9 mW. The only open item is the
mutants, which stands in ``signoff/pending``. ``lock`` does not apply in the
clone; it passes on the repository with the locked files beside it.

``make views-spef views-check`` passed on the rebuilt views, and ``make
clock-report`` on the ``eco_fanout`` database gave the same figures as on the
first round's (core_clk 2.544 ns and 0.459 ns at slow, 1.297 ns and 0.303 ns at
fast; every clock within its limits), since the round touched no clock net.
``make scan-flush`` on the same database passed: 24 chains, 13,443 scan
flops flushed bit-exact. All of these ran in the clone at commit 2b2deb6,
with the rebuilt views and the new ``runs/signoff.csv`` in its working tree,
which the commit of this record carries.

.. image:: r20_layout.png
   :width: 600

The picture is the GDS of the second repair round (``eco_fanout``), the layout
of record.
