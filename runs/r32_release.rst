Run 32: the confirming run of release 1.4
=========================================

Release 1.4 holds the RTL, testbench, constraints, flow and views of release
1.3. Its one change is a sentence pair of the specification's Blocks section,
which now gives a block's ring span as the Sample ring window section and
the scheduler do (commit ccdf5e8). Run 32 is ``make signoff FLOW_CORES=12``
from a clean checkout of that commit with an empty build folder, in one
piece. The release is tagged ``v1.4``.

How it ran
----------

A clone of ccdf5e8 with an empty build folder, ``make signoff
FLOW_CORES=12`` from 21:20. The final GDS of the flow was written at 22:29,
the first sign-off run ended at 22:34, the four-state runs at 22:44 (the
workload took 943 s in Icarus), the post-route repair's database at 23:04,
its GDS at 23:09, the views at 23:12, the whole sign-off run from 23:13 to
23:44, and the project's checks from 23:44 on. The flow took 69 minutes to
the final GDS (run 30's ``make final``: 158 minutes, at the same thread
count).

The first sign-off run read run 30's figures on the unrepaired database
(setup +0.361 ns, hold -0.038 ns), and the post-route repair moved the same
six clock buffers as run 30's and ended at the same slack::

   eco: clkbuf_0_core_clk_gated (32.0 uW, 52.3 um from its rail's last feed, 1675 uW um) moved from x = 1544.16 to 1491.84 um
   eco: routed, setup 0.342 ns, hold 0.051 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The repair's GDS has the size of run 30's and run 31's (142,034,782 bytes);
run 30's GDS was not at hand to compare byte for byte. The layout picture of
this GDS (``make layout-picture``) equals ``runs/r30_layout.png`` byte for
byte. The views built from it equal the committed ones byte for byte (LEF and
both Liberty models), which sign-off's ``rebuilt`` check and ``cmp`` both
show.

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 770 s
   PASS  slack        39 of 39 items passed, 774 s
   PASS  clocks       28 of 28 items passed, 1417 s
   PASS  gatesim      24 of 24 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1748 s
   OPEN  mutants      1 of 2 items passed, 1765 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 9 (all): rtl/p_code_step.sv:223: the value after 'end else if (x2a_end) begin' stuck at 1, in the logic of u_corr_core.u_engine1.g_chain[1].u_step.ahead_next
           note: survivor 18 (all): rtl/toggle_sync.sv:25: u_rsp_sync.toggle stuck at 0 in 'seen ^ toggle', in the logic of u_rsp_sync.change
           note: survivor 22 (all): rtl/reset_stage.sv:28: u_clock_reset.u_core_gate.test_mode stuck at 0 as the condition of 'test_mode ? test_rst_n : stage', in the logic of u_clock_reset.u_core_rst_smp.rst_n
           note: survivor 25 (all): rtl/sram_ring.sv:57: u_ring_l2.b_rdata is never reset
           note: survivor 29 (all): rtl/ring_reader.sv:102: u_corr_core.u_ring_reader.smp_ready_1 stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2corr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

(the other 20 passing checks left out). The five survivors are run 31's.
Every figure equals run 31's, and ``runs/signoff.csv``, written again by
``--record``, is unchanged::

   drop/VSS  0.054083 % (at most 3), 0.649 mV at clkbuf_8_159_0_core_clk_gated_regs (1716.72, 2105.85)
   drop/VDD  0.14617 % (at most 3), 1.75 mV at place32111 (1543.65, 1096.03)
   figures: bench_engine_load_pct=70.44 bench_swap_cycles=2 power_mw=153.37 setup_slack_ns=0.34248 hold_slack_ns=0.051047

Coverage 99.149% of lines and 97.634% of branches; 74,810 cells synthesized,
buffers and ties aside.

The project's checks
--------------------

In the same target::

   icarus: PASS, 3 run(s) clean
   views-check: PASS LEF and Liberty in the test top
   views-check: PASS netlists
   views-check: PASS l2corr_func.sdc
   views-check: PASS l2corr_shift.sdc
   reset_arcs: PASS core slow 1342 paths to 4266 kept data pins, settle margin 22.402 ns; under the hold level 0 paths
   reset_arcs: PASS smp slow 337 paths to 1678 kept data pins, settle margin 15.471 ns; under the hold level 337 paths, setup 15.471 ns, hold 2.115 ns
   reset_arcs: PASS ring slow 118 paths to 474 kept data pins, settle margin 27.270 ns; under the hold level 118 paths, setup 27.27 ns, hold 1.586 ns
   reset_arcs: PASS core fast 1342 paths to 4266 kept data pins, settle margin 30.123 ns; under the hold level 0 paths
   reset_arcs: PASS smp fast 337 paths to 1678 kept data pins, settle margin 20.817 ns; under the hold level 337 paths, setup 20.817 ns, hold 0.754 ns
   reset-arcs-test: PASS, no path without the arcs and every domain failing under 50 ns of uncertainty
   clock_report: PASS core_clk slow sinks 12951 (SRAM 7), insertion 2.482 ns (limit 2.7), skew 0.349 ns (limit 0.6)
   clock_report: PASS ref_clk slow sinks 104 (SRAM 0), insertion 1.861 ns (limit 2.7), skew 0.286 ns (limit 0.8)
   clock_report: PASS every clock within its limits at slow
   clock_report: PASS core_clk fast sinks 12951 (SRAM 7), insertion 1.145 ns (limit 2.7), skew 0.188 ns (limit 0.6)
   clock_report: PASS every clock within its limits at fast
   scan_flush: PASS: 24 chains, 14008 scan flops flushed bit-exact
   antenna_strict: PASS 0 gates over 200, 0 of them over 220, 0 other faults, 0 marks in /work/r33/build/flow/checks/antenna_strict/antenna_strict.lyrdb

(the ring domain's fast line and the other clocks' lines left out). Every
figure equals run 31's. ``u_prod0``'s SRAM clock pin leads its flops by
0.114 ns at slow and 0.045 ns at fast.

The strict antenna deck, the target's last step, ran on this run's GDS from
23:54 to 00:27. The same script on a copy of the GDS, started at 23:13 beside
the whole sign-off run, gave the same line. ``make signoff`` ended at 00:27
with exit status 0.

The release verdict
-------------------

``signoff run signoff/l2corr.toml --release -j 10 --out build/signoff/release``
on the same build and commit, from 23:53 to 00:27 beside the project's
checks::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1461 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   FAIL  mutants      1 of 2 items passed, 1835 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL l2corr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

(the other 27 passing checks left out), exit status 1. The release bars find
one item open: ``mutants``, 25 of 30 caught (83.3%) against the release bar of
85%, with the same five survivors as the whole sign-off run. ``record``
compared this run's figures with the committed ``runs/signoff.csv`` and passed
every one of its 17 items. The kit's extra DRC rules and the density rules
were not run by sign-off at release. Commit ccdf5e8 is tagged ``v1.4``.

The layout is run 30's; its picture is ``runs/r30_layout.png``.
