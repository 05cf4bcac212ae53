Run 33: the confirming run of release 1.5
=========================================

Release 1.5 holds the RTL, testbench, constraints, flow and views of release
1.3. Its one change is a sentence pair of the interface specification's
Packets section, which now says which malformed packets are counted when a
core soft reset meets a core stop (commit a81acd7). Run 33 is ``make signoff
FLOW_CORES=12`` from a clean checkout of that commit with an empty build
folder, in one piece. The release is tagged ``v1.5``.

The changed sentences
---------------------

The Packets section now reads: a malformed packet that arrives while the core
is in reset and its clock runs is not counted; malformed packets that arrive
while the core is stopped, in reset or not, are counted when it restarts,
unless ``pm_soft_rst[0]`` is still high then, in which case none of them is
counted. The ring slice keeps its count of malformed packets on ``por_n``
alone and hands it over a two-phase handshake to the core's receiver, also on
``por_n``, once the gated core clock runs; the register bridge adds each
delivered count under the core soft reset. A count delivered at the restart
is therefore added when the core reset has ended before it, and cleared when
the pin is still high.

The outcomes were run by hand in Icarus on a copy of the bench outside the
repository, with one extra run that is not committed and is not part of
``make signoff``, at ``SAMPLES_PER_CYCLE`` 3 and, in a second copy with the
package parameter set to 6, at 6. Each case starts from a power-on reset with
``RING_ERRORS`` at 0 and no sample stream:

- Core stopped; 1 to 3 packets of 1 to 13 bytes; ``pm_soft_rst[0]`` high for
  4 to 8 ``ref_clk`` cycles with 0 to 2 packets sent while it is high; 0 to 2
  more packets after it falls; the restart 2 ``ref_clk`` cycles later.
  Six cases at each parameter: ``RING_ERRORS`` equals every packet sent (2 or
  5) and ``IRQ_STATUS`` bit 19 is set.
- The same, with the pin still high at the restart and lowered 3 us after it.
  Six cases at each parameter: ``RING_ERRORS`` reads 0 and bit 19 is clear.
- Core running, 1 or 3 packets while the pin is high: ``RING_ERRORS`` reads
  0 and bit 19 is clear.

Every outcome agrees with the new sentences. Each run ended BENCH FAIL on one
check only, the unknown-value check, because without a sample stream it never
sampled smp_clk. A pin that falls within about 2 ``ref_clk`` cycles of the
restart was not run. No RTL, constraint, flow, testbench or view changes with
this release.

How it ran
----------

A clone of a81acd7 with an empty build folder, ``make signoff
FLOW_CORES=12`` from 01:37. The final GDS of the flow was written at 02:44,
the first sign-off run ended at 02:49, the four-state runs at 03:00 (the
workload took 946 s in Icarus), the post-route repair's database at 03:20,
its GDS at 03:25, the views at 03:29, the whole sign-off run from 03:29 to
04:03, and the project's checks from 04:03 on. The flow took 67 minutes to
the final GDS.

The first sign-off run read run 30's figures on the unrepaired database
(setup +0.361 ns, hold -0.038 ns), and the post-route repair moved the same
six clock buffers as runs 30 and 32 and ended at the same slack::

   eco: clkbuf_0_core_clk_gated legal at x = 1491.84 um, 0.0 um of rail to its feeds
   eco: routed, setup 0.342 ns, hold 0.051 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The repair's GDS has the size of the GDS of runs 30 to 32 (142,034,782
bytes); run 32's GDS was not at hand to compare byte for byte. The layout
picture of this GDS (``make layout-picture``) equals ``runs/r30_layout.png``
byte for byte. The views built from it equal the committed ones byte for
byte (LEF and both Liberty models), which sign-off's ``rebuilt`` check and
``cmp`` both show.

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 409 s
   PASS  electrical   19 of 19 items passed, 632 s
   PASS  slack        39 of 39 items passed, 644 s
   PASS  clocks       28 of 28 items passed, 1101 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  ir           2 of 2 items passed, 2031 s
   OPEN  mutants      1 of 2 items passed, 1771 s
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

(the other 20 passing checks left out). The five survivors are those of runs
31 and 32. Every figure equals run 32's, and ``runs/signoff.csv``, written
again by ``--record``, is unchanged::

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
   antenna_strict: PASS 0 gates over 200, 0 of them over 220, 0 other faults, 0 marks in /work/r36/build/flow/checks/antenna_strict/antenna_strict.lyrdb

(the ring domain's fast line and the other clocks' lines left out). Every
figure equals run 32's. ``u_prod0``'s SRAM clock pin leads its flops by
0.114 ns at slow and 0.045 ns at fast.

The strict antenna deck, the target's last step, ran on this run's GDS from
04:14 to 04:43. ``make signoff`` ended at 04:43 with exit status 0.

The release verdict
-------------------

``signoff run signoff/l2corr.toml --release -j 10 --out build/signoff/release``
on the same build and commit, from 04:03 to 04:35 beside the project's
checks::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1660 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   FAIL  mutants      1 of 2 items passed, 1755 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL l2corr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

(the other 27 passing checks left out), exit status 1. The release bars find
one item open: ``mutants``, 25 of 30 caught (83.3%) against the release bar of
85%, with the same five survivors as the whole sign-off run. ``record``
compared this run's figures with the committed ``runs/signoff.csv`` and passed
every one of its 17 items. The kit's extra DRC rules and the density rules
were not run by sign-off at release. Commit a81acd7 is tagged ``v1.5``.

The layout is run 30's; its picture is ``runs/r30_layout.png``.
