Run 31: the confirming run of release 1.3
=========================================

Release 1.3 is the layout of run 30 (``runs/r30_events_resets.rst``): the RTL
with the event handshakes, the scheduler's enable word and the core reset's
hold level. Commit 29e8571 holds run 30's views. Run 31 is ``make signoff
FLOW_CORES=12`` of commit 9f18975, which holds those views and run 30's
record, so that its whole sign-off run judges them and its mutant check runs
the power-on check of the events part (72fa250). The release is tagged
``v1.3``.

How it ran
----------

Run 30's clone and build folder, updated to commit 9f18975, ``make signoff
FLOW_CORES=12`` from 14:07. The commits after run 30's ``make final``
(e84704d) change checks, tests, documents, views and records, and no input of
a flow stage, so the flow found every stage up to ``6_final`` up to date and
reused run 30's databases; the rest of the target ran in full. The first
sign-off run ended at 14:23, the four-state runs at 14:44 (the workload alone
took 1,838 s in Icarus), the post-route repair's database at 15:22, its GDS at
15:36, the views at 15:41, the whole sign-off run at 17:03, and the project's
checks from 17:03 on. For the first hour the strict antenna deck ran beside it
on a copy of run 30's GDS (see The project's checks).

The first sign-off run read the same figures as run 30's, and the post-route
repair moved the same clock buffers and ended at the same slack::

   eco: clkbuf_0_core_clk_gated (32.0 uW, 52.3 um from its rail's last feed, 1675 uW um) moved from x = 1544.16 to 1491.84 um
   eco: routed, setup 0.342 ns, hold 0.051 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The repair's GDS has the same size as run 30's (142,034,782 bytes), with 2,430
bytes that differ from byte 18 on, where the library's date stamps begin, the
same count as between runs 28 and 29; the differing bytes were not read
further. The views built from it equal the committed ones byte for byte (LEF
and both Liberty models).

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 927 s
   PASS  electrical   19 of 19 items passed, 1121 s
   PASS  slack        39 of 39 items passed, 1180 s
   PASS  clocks       28 of 28 items passed, 1471 s
   PASS  gatesim      24 of 24 items passed, 2902 s
   OPEN  mutants      1 of 2 items passed, 3254 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 9 (all): rtl/p_code_step.sv:223: the value after 'end else if (x2a_end) begin' stuck at 1, in the logic of u_corr_core.u_engine1.g_chain[1].u_step.ahead_next
           note: survivor 18 (all): rtl/toggle_sync.sv:25: u_rsp_sync.toggle stuck at 0 in 'seen ^ toggle', in the logic of u_rsp_sync.change
           note: survivor 22 (all): rtl/reset_stage.sv:28: u_clock_reset.u_core_gate.test_mode stuck at 0 as the condition of 'test_mode ? test_rst_n : stage', in the logic of u_clock_reset.u_core_rst_smp.rst_n
           note: survivor 25 (all): rtl/sram_ring.sv:57: u_ring_l2.b_rdata is never reset
           note: survivor 29 (all): rtl/ring_reader.sv:102: u_corr_core.u_ring_reader.smp_ready_1 stuck at 1
   PASS  ir           2 of 2 items passed, 4768 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2corr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

(the other 21 passing checks left out). The mutant check now catches the ring
error source's toggle without reset (survivor 7 of run 30), which the
power-on check of the events part kills; the other five survivors are run
30's. Every other figure equals run 30's, and ``runs/signoff.csv``, written
again by ``--record``, is unchanged. ::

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

(the ring domain's fast line and the other clocks' lines left out). Every
figure equals run 30's. The target's last step, the strict antenna deck on
this run's GDS, started at 17:29. It had not ended when the work landed (18:20),
so this ``make signoff`` has no exit status; the strict deck's figure is the
one below, on run 30's GDS, which this run's repeats but for its date stamps.

The strict antenna deck on a copy of run 30's GDS (``make antenna-strict``'s
script, from 14:07 to 15:09, beside this run)::

   antenna_strict: PASS 0 gates over 200, 0 of them over 220, 0 other faults, 0 marks in /var/cache/l2corr/ant30/work/antenna_strict.lyrdb

The release verdict
-------------------

``signoff run signoff/l2corr.toml --release -j 10 --out build/signoff/release``
on the same build, updated to commit ff80c58 (documents and the pending row
after 9f18975), from 17:04 to 18:19 beside the project's checks::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3201 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   FAIL  mutants      1 of 2 items passed, 3512 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 4450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL l2corr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

(the other 25 passing checks left out), exit status 1. The release bars find
one item open: ``mutants``, 25 of 30 caught (83.3%) against the release bar of
85%, with the same five survivors as the whole sign-off run. ``record``
compared this run's figures with the committed ``runs/signoff.csv`` and passed
every one of its 17 items. The kit's extra DRC rules and the density rules
were not run by sign-off at release either. Commit ff80c58 is tagged ``v1.3``.

The layout is run 30's; its picture is ``runs/r30_layout.png``.
