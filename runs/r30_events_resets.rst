Run 30: event handshakes, the enable word and the core's hold level
===================================================================

Four faults were found on release 1.2. Two were RTL bugs, and two were checks
weaker than their targets:

- Event crossings into a clock that can stop went as single toggles. With the
  core stopped, 1 to 4 malformed packets added 1, 0, 1, 0 to ``RING_ERRORS``,
  and two epochs during a 2.05 ms core stop or smp_clk hold left
  ``EPOCH_INDEX`` unchanged with ``IRQ_STATUS`` bit 16 clear.
- A disabled channel kept every gap record's pending bit across its enable,
  and the scheduler judged "before the first block" by whether a block had been
  accepted. Channels enabled 100 us after a gap were flagged with gap length 1.
- The soft-reset assertion paths through the clear arcs into the state that the
  reset keeps were not timed, since OpenSTA leaves those arcs disabled.
- ``make clock-report`` read the flow's extraction at both corners, where
  sign-off reads its own parasitics, scaled by corner.

Run 30 is the first ``make signoff FLOW_CORES=12`` of the RTL with all four
mends. Its views are committed in 29e8571.

The RTL changes
---------------

- cc82d91: every event stream whose receiving clock can stop is a two-phase
  handshake (``rtl/event_source.sv`` at the source, ``toggle_sync`` at the
  receiver). The source moves its toggle only once the receiver's toggle has
  come back, and events that come meanwhile wait in its count (ring errors,
  saturating at 16 bits, and epochs toward the sample side, wrapping like the
  sequence count) or latest word (the epoch toward the core). The scheduler
  keeps the enable's widened-span word for each channel and never flags a record
  that ends before it.
- 0f31a07: the first placement of cc82d91 missed setup by 2.05 ns on the 142
  endpoints of that word, because a 36-bit subtraction sat behind the position
  read from the context SRAM. The word is now kept as loaded and the two margin
  words are subtracted in stage 1 of the evaluation. That placement was stopped.
- e84704d: the first development run of ``make reset-arcs`` on the placed
  database of release 1.2's RTL (estimated wires, ideal clocks) found 861 core
  endpoints missing setup at the slow corner, worst -5.219 ns at
  ``u_prod0.u_mem/A_MEN``, then the bridge's held response (-4.305 ns), the
  channel positions (-2.954 ns), ``EPOCH_PERIOD`` (-1.144 ns) and the ring
  SRAMs' read ports. The clear reaches the cleared flops 5.5 to 7.0 ns after the
  synchronizer's edge, and 2 to 7 ns of logic follow. The synchronized core soft
  reset now drives ``core_reset_hold``, which stops the SRAM enables, the
  bridge's finish and ``EPOCH_PERIOD`` loads, the position loads and the gap
  FIFO pop, and the raw reset follows from ``core_soft_rst_late`` a cycle
  later. The second placement, with 0f31a07, was stopped for this change.

Bench: the events part of ``+test=gaps`` fails 22 checks on the RTL of release
1.2 and passes on this RTL, and the other eleven runs pass (Verilator). The
events part also passes in Icarus, four-state. The mutant check of 6d09779
found the ring error source's toggle without reset alive; the power-on check
added in dc7eaf4 fails on that mutant and passes on the design.

How it ran
----------

A clone of e84704d, ``make final FLOW_CORES=12`` from 05:18 to 07:56 (the
build folder emptied first), then a chained ``make signoff FLOW_CORES=12`` of
dc7eaf4 from 07:53, whose later commits change only checks, tests and
documents, so the flow found every stage up to date. The first sign-off run ended at about 08:10, the repair, the views and the
four-state runs (the workload alone took 1,525 s in Icarus) at 09:17, the whole
sign-off run at 10:24, and the project's checks from 10:24 on.

Placement repair left +0.014 ns of setup (from -0.744 ns before repair), the
trees' repair -0.139 ns (``u_engine1.fill_snap_low[22]``), and detailed routing
0 violations. The first sign-off run on the routed database read setup
+0.361 ns and hold -0.038 ns (func, fast). The post-route repair::

   eco: 3145 clock buffers, 158 on rail ends; the largest load between two feeds 869 uW um (clkbuf_5_21_0_core_clk_gated_regs)
   eco: clkbuf_0_core_clk_gated (32.0 uW, 52.3 um from its rail's last feed, 1675 uW um) moved from x = 1544.16 to 1491.84 um
   eco: 6 clock buffers moved onto their rails' last feeds
   eco: setup 0.361 ns, at or above the margin of 0.10 ns, not repaired
   eco: routed, setup 0.342 ns, hold 0.051 ns, 0 pins over slew, capacitance or fanout on the extracted wires

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   FAIL  rebuilt      1 of 3 items passed
           fail views/l2corr_fast.lib: 340 entries differ from build/views/l2corr_fast.lib
           fail views/l2corr_slow.lib: 350 entries differ from build/views/l2corr_slow.lib
   PASS  crossings    15 of 15 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 7 (all): rtl/event_source.sv:30: u_ring_slice.u_error_source.toggle is never reset
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL l2corr (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, levels, faults, record

(the other passing checks left out). The LEF equals the committed one; the
Liberty models are run 30's and were committed in 29e8571. ::

   drop/VSS  0.054083 % (at most 3), 0.649 mV at clkbuf_8_159_0_core_clk_gated_regs (1716.72, 2105.85)
   drop/VDD  0.14617 % (at most 3), 1.75 mV at place32111 (1543.65, 1096.03)

============================  ===================  ==================
Figure                        Run 29 (release 1.2)  Run 30
============================  ===================  ==================
Setup, func slow              +0.189 ns            +0.342 ns
Hold, worst corner            +0.053 ns            +0.051 ns
core_clk insertion, slow      2.509 ns (flow RC)   2.482 ns (sign-off RC)
core_clk skew, slow / fast    0.445 / 0.305 ns     0.349 / 0.188 ns
u_prod0 lead, slow / fast     0.074 / 0.016 ns     0.114 / 0.045 ns
VDD drop                      0.897 mV             1.75 mV
Power                         149.94 mW            153.37 mW
Cells placed                  94,379               96,330
Scan flops                    13,443               14,008
============================  ===================  ==================

The VDD drop doubled: its worst point is a placement buffer at the notch end
of a lower-arm rail (x = 1543.65 um, past the last VDD strap at 1497.88 um),
which the repair's rail-end step does not move, since it moves clock buffers
only. It is listed in the README, not mended.

The project's checks
--------------------

In the same target::

   icarus: PASS, 3 run(s) clean
   views-check: PASS LEF and Liberty in the test top
   reset_arcs: PASS core slow 1342 paths to 4266 kept data pins, settle margin 22.402 ns; under the hold level 0 paths
   reset_arcs: PASS smp slow 337 paths to 1678 kept data pins, settle margin 15.471 ns; under the hold level 337 paths, setup 15.471 ns, hold 2.115 ns
   reset_arcs: PASS ring slow 118 paths to 474 kept data pins, settle margin 27.270 ns; under the hold level 118 paths, setup 27.27 ns, hold 1.586 ns
   reset_arcs: PASS every soft-reset path into kept registers at fast
   reset-arcs-test: PASS, no path without the arcs and every domain failing under 50 ns of uncertainty
   clock_report: PASS core_clk slow sinks 12951 (SRAM 7), insertion 2.482 ns (limit 2.7), skew 0.349 ns (limit 0.6)
   clock_report: PASS core_clk fast sinks 12951 (SRAM 7), insertion 1.145 ns (limit 2.7), skew 0.188 ns (limit 0.6)
   clock_report: PASS every clock within its limits at slow
   clock_report: PASS every clock within its limits at fast
   scan_flush: PASS: 24 chains, 14008 scan flops flushed bit-exact

At the fast corner the core's paths settle with 30.123 ns, and smp and ring
meet setup with 20.817 and 34.433 ns and hold with 0.754 and 0.599 ns.
The strict antenna deck, the last step, had not ended when the work landed
(started 10:48), so ``make signoff`` has no exit status and run 30 has no
strict antenna figure.

What was not done
-----------------

``signoff run --release`` was started on this build with the committed views
and record, passed ``rebuilt`` (3 of 3), ``lock``, ``design``, ``size``,
``structure``, ``rtl``, ``antenna`` and ``crossings``, and was stopped before
its end to land the work, so release 1.3 has no verdict and no tag. No run
repeated run 30 from a clean checkout of 29e8571. The mutant check has not run
the bench of 72fa250, whose first power-on check targets survivor 7.

The layout picture is ``runs/r30_layout.png``.
