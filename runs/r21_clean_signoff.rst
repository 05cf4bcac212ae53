Run 21: make signoff in one piece with the fanout step in the repair
====================================================================

Run 20's layout of record was ``make signoff``'s result plus one repair round
run by hand, which split a net over its fanout limit. Commits 4b3ea82,
1e3d257 and 2b2deb6 put a fanout step and a port test that counts hold delay
cells into the post-route repair. Run 21 is one ``make signoff`` with them,
from a clean clone, to make the layout of record from one piece.

How it ran
----------

``make signoff FLOW_CORES=12`` was started at 02:33 in a clean clone of commit
13a2496 with an empty build folder, and no file of the clone was changed
while it ran. The target ran in one piece: synthesis, floorplan, placement,
trees, routing, the first sign-off run, the repair, the views, the whole
sign-off run and the project's own checks, with no step run again by hand.
It ended at 07:38 (5 h 4 min), with make's error status, since ``rebuilt``
failed (below).

Stage ends on 12 threads (the build logs' times): synthesis 02:40, global
placement 02:56, its repair 03:08, the trees and their repair 03:24, global
routing 03:43 (overflow 0), detailed routing with its antenna rounds 04:42,
final report and GDS 04:55; the first sign-off run 04:56 to 05:07; the
repair 05:07 to 06:14 and its report and GDS 06:28; the views by 06:33.

The flow repeats exactly at a fixed thread count: the routed netlist before
the repair (``base/6_final.v``) is byte for byte run 20's, and the first
sign-off run read the same figures as run 20's::

   FAIL  electrical   14 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_prod3.mem_rdata[21]$_DFF_PN0_/Q
       356.6 fF (at most 300), u_prod3.mem_rdata[8]$_DFF_PN0_/Q 343.2 fF (at most 300)
     fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        33 of 39 items passed
     fail hold/shift/fast_1p32V_m40C: -0.11462 ns (at least 0), scan_in[0] to
       u_prod0.mem_rdata[0]$_DFF_PN0_/SCD; 8 of 27545 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=0.21875 hold_slack_ns=-0.11462

The post-route repair
---------------------

The repair's log::

   eco: 32 ports buffered
   eco: first round 1, 4 nets over a capacitance limit or a slew limit less 5%: 0 drivers sized up,
     4 buffered at the driver, 0 loads buffered
   eco: first round 2, 0 nets over a capacitance limit or a slew limit less 5%: ...
   eco: setup 0.219 ns, at or above the margin of 0.10 ns, not repaired
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 2 buffers whose nets crossed a product SRAM moved to the east end of their channel
   worst slack max 0.219
   worst slack min 0.050
   eco: 299 nets to route again
   eco: routed, setup 0.219 ns, hold 0.039 ns, 1 pins over slew, capacitance or fanout on the extracted wires
   eco: routed round 1, u_reg_bridge.swap_idle_held[0]$_DFF_PN0_/Q drives 9 loads besides antenna
     diodes: 5 moved behind eco_routed_fanout_5
   eco: routed round 1, 0 nets over a capacitance limit or a slew limit less 5%: ...
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: routed, 6 nets to route again

The port test now counts a hold delay cell as a port buffer, so the first
round buffered the 32 ports that sign-off listed (run 20: 39, and 22 more in
its second round). The port buffer of ``scan_out[6]`` again became the ninth
load of the last flop of chain 6; the fanout step of the routed round split
that net, which in run 20 took a round by hand. The routed round's own
fanout report (OpenSTA, antenna diodes counted as loads) listed 41 drivers;
the step counts loads as sign-off does and found the one.

SRAM clock leads on the first sign-off run's parasitics are run 20's, since
the routed database is the same: ``u_prod0.u_mem/A_CLK`` 0.065 ns after the
mean of its 67 flops, the other eight pins 0.112 to 0.197 ns ahead.

The whole sign-off run of make signoff
--------------------------------------

``make signoff`` went on with the views, the whole sign-off run
(``signoff run signoff/l2corr.toml -j 10 --record``, ``build/signoff/full``,
06:34 to 07:30) and the project's own checks, with ``make icarus`` beside the
first sign-off run and the repair. The whole run read::

   FAIL  rebuilt      1 of 3 items passed, 0 s
     fail views/l2corr_fast.lib: 110 entries differ from build/views/l2corr_fast.lib:
       l2corr/ring_out_frame/capacitance (0.0342 against 0.0448), l2corr/scan_en/capacitance
       (0.0091 against 0.0092), l2corr/bus/pm_soft_rst[2]/capacitance (0.0058 against 0.0038), ...
     fail views/l2corr_slow.lib: 110 entries differ from build/views/l2corr_slow.lib: ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
     note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
       10,000 cells
   PASS  lvs          12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        18 of 18 items passed
     note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_engine_load_pct=70.44 bench_swap_cycles=2 synth_cells=1.5794e+05
     die_area_um2=7.0246e+06 core_area_um2=6.9015e+06 cell_area_um2=1.7848e+06
     wire_length_um=6.2046e+06 power_mw=149.88 period_ns=8.695 setup_slack_ns=0.21879
     hold_slack_ns=0.051752 timed_endpoints=82153 exceptions=16 excepted_endpoints=56845
     max_delays_ns=112.16
   SIGNOFF FAIL l2corr (not signed off): 27 passed; failed: rebuilt; open: mutants; not applicable:
     lock, frozen, levels, faults, record

(The other passing checks, ``design``, ``size``, ``structure``,
``placement``, ``crossings``, ``grid``, ``parasitics``, ``corners``,
``exceptions``, ``constrained``, ``sdc``, ``macros`` and ``goals``, are left
out above.) Setup is met at +0.219 ns (func, slow; ``u_engine1.fill_pos[0]``
to ``fill_snap_low[23]``), hold at +0.052 ns (fast; the ring reader's address
into ``u_ring_l1``'s B port), clock pin slew at typical is 77.8 ps at most, IR
drop 0.098% on VDD, and the workload draws 149.9 mW, 76.3 mW of it in the
clock network. 93,412 cells are placed, 40.3% of the core with the SRAMs.
The mutants are the standing 24 of 30, with the same six survivors, and the
control draw is caught 20 of 20. ``lock`` does not apply in the clone; it
passes on the repository with the locked files beside it.

So the one failure is ``rebuilt``: the committed views were run 20's, of the
``eco_fanout`` database, whose repair had buffered 22 more ports; run 21's
port capacitances and arcs differ from them in 110 entries of each model.

The project's own checks of the same run::

   icarus: workload PASS, checked for X and Z on 690570 core_clk, 220008 smp_clk, 156133 ref_clk, 150130 ring_clk cycles
   icarus: stop_restart PASS, checked for X and Z on 207184 core_clk, 66504 smp_clk, 46843 ref_clk, 45042 ring_clk cycles
   icarus: stop_restart_reset PASS, checked for X and Z on 226931 core_clk, 65704 smp_clk, 51308 ref_clk, 49335 ring_clk cycles
   icarus: PASS, 3 run(s) clean
   clock_report: PASS core_clk slow sinks 12498 (SRAM 7), insertion 2.549 ns (limit 2.7), skew 0.465 ns (limit 0.6)
   clock_report: PASS smp_clk slow sinks 562 (SRAM 2), insertion 1.788 ns (limit 2.7), skew 0.560 ns (limit 0.8)
   clock_report: PASS ref_clk slow sinks 85 (SRAM 0), insertion 2.049 ns (limit 2.7), skew 0.548 ns (limit 0.8)
   clock_report: PASS ring_clk slow sinks 307 (SRAM 0), insertion 2.007 ns (limit 2.7), skew 0.318 ns (limit 0.8)
   clock_report: PASS core_clk fast sinks 12498 (SRAM 7), insertion 1.300 ns (limit 2.7), skew 0.306 ns (limit 0.6)
   clock_report: PASS smp_clk fast sinks 562 (SRAM 2), insertion 0.914 ns (limit 2.7), skew 0.377 ns (limit 0.8)
   clock_report: PASS ref_clk fast sinks 85 (SRAM 0), insertion 0.921 ns (limit 2.7), skew 0.262 ns (limit 0.8)
   clock_report: PASS ring_clk fast sinks 307 (SRAM 0), insertion 0.883 ns (limit 2.7), skew 0.118 ns (limit 0.8)
   scan_flush: PASS: 24 chains, 13443 scan flops flushed bit-exact

Every clock keeps at least 0.13 ns of margin on insertion and skew at both
corners (core_clk slow: 0.151 ns on insertion, 0.135 ns on skew; run 20:
0.156 and 0.141 ns). The latest core_clk sink is again
``u_prod0.mem_rdata[18]`` (2.549 ns). On the flow's extraction the SRAM clock
pins lead the mean of the flops within 150 um by 0.107 to 0.185 ns at slow,
and ``u_prod0.u_mem/A_CLK`` lags them by 0.054 ns (0.042 ns at fast).

The views and the record
------------------------

The views of run 21 (``build/views``) were copied over the committed ones
(``make views-update``; the LEF is unchanged, both Liberty models change),
``runs/signoff.csv`` took the figures that the whole run recorded (hold
0.051752 ns for run 20's 0.051741 ns, cell area 1.78478e+06 for 1.78523e+06
um2, wire length 6.20462e+06 for 6.20482e+06 um, power 149.878 for 149.877 mW;
the others equal), and then::

   signoff run signoff/l2corr.toml --only rebuilt --out build/signoff/rebuilt
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PARTIAL l2corr (not signed off): 1 passed; not run: ...

No whole sign-off run was made with the new views committed: it takes about
an hour, which did not fit before this record was committed. The figures of the
record come from the whole run above, whose database and views these are.

Probes
------

The stricter antenna deck of the sign-off tool's closing notes (the kit's
``antenna.drc`` with a driver's diode counted only where its area is over
0.16 um2), run by hand with ``klayout -b`` on run 20's final GDS (77 minutes,
one thread), marks nine gates over the ratio of 200, each as two gate
halves:

========================  ===========  ================================
Place (um)                Ratio        Gate
========================  ===========  ================================
(2052, 2051)              250.0        ``u_ring_l1`` input
(2076, 2051)              230.9        ``u_ring_l1`` input
(2771, 2055)              223.2        ``u_ring_l2`` input
(400, 1150)               205.6        ``u_prod3`` input
(223, 2111)               205.3        ``u_ctx`` input
(1316, 1509)              200.6        standard cell
(859, 1229)               200.3        standard cell
(864, 878)                200.2        standard cell
(219, 1256)               200.2        standard cell
========================  ===========  ================================

The gate is the SRAM whose outline holds the marker, else a standard cell.
Three SRAM input gates stand over the 220 that the notes say may stand.
Sign-off's own ``antenna`` check passes on the same GDS, as it does on run
21's. No fix was tried; one would add a diode on each of those nets in the
post-route repair. The same deck on run 21's final GDS (72 minutes) marks the
same nine gates with the same ratios.

Sign-off's ``drc`` with ``extra_rules = true`` (set in a working copy of the
configuration, not committed) was started on run 20's final GDS at 02:37 with
two jobs. Its main rules passed, as in every whole run; its extra deck, which
runs on one thread in flat mode, had not ended after 4 h 52 min, when it was stopped.

.. image:: r21_layout.png
   :width: 600

The picture is run 21's final GDS (flow variant ``eco``), the layout of
record.
