Run 29: the confirming run of release 1.2
=========================================

Release 1.2 is the layout of run 28 (``runs/r28_rail_ends.rst``), whose
post-route repair moved six clock buffers off the ends of the VDD rails.
Commit 3a4ad5c holds run 28's views. Run 29 is ``make signoff`` from a clean
checkout of that commit, in one piece, so that its whole sign-off run judges
those views. The commit is tagged ``v1.2``.

How it ran
----------

A clean clone of commit 3a4ad5c with the locked files beside it and an
empty build folder, ``make signoff FLOW_CORES=12``, from 14:55 to 17:30
(2 h 35 min), exit status 0. For the first 8 minutes run 28's strict
antenna deck still ran beside it. Synthesis ended at 14:57, placement at
15:06, the trees at 15:13, global routing at 15:20, detailed routing at
15:48, the final GDS at 15:54, the first sign-off run at 15:58, the post-route
repair at 16:32, the views at 16:38, the whole sign-off run at 17:03, and the
strict antenna deck at 17:30.

Every database of the flow is byte for byte run 28's: ``3_place.odb``,
``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` of the base variant, and
``6_final.odb`` of the repair's variant. The repair's GDS has the same size
as run 28's, with 2,430 bytes that differ from byte 18 on, where the
library's date stamps begin; the differing bytes were not read further.
The synthesized netlist differs only in its source paths (``/work/r29``
against ``/work/r27``). The repair moved the same six clock buffers::

   eco: clkbuf_0_core_clk_gated (32.1 uW, 52.3 um from its rail's last feed, 1676 uW um) moved from x = 1544.16 to 1491.84 um
   eco: 6 clock buffers moved onto their rails' last feeds

The whole sign-off run
----------------------

``build/signoff/full``, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2corr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

(the other 22 passing checks left out). ``rebuilt``: the LEF equals the
built one, and both Liberty models have 0 entries that differ. Every figure of
the report equals run 28's but the bench's simulation time (22.4 s against
24.1 s). ``runs/signoff.csv`` is this run's record.

::

   drop/VSS  0.071333 % (at most 3), 0.856 mV at clkbuf_9_10__f_core_clk_gated_regs (811.44, 850.889)
   drop/VDD  0.07475 % (at most 3), 0.897 mV at hold39494 (12.196, 1693.76)

Setup +0.189 ns (func, slow), hold +0.053 ns (func and shift, fast), power
149.94 mW, 94,379 cells placed.

The project's checks
--------------------

In the same target::

   icarus: PASS, 3 run(s) clean
   views-check: PASS LEF and Liberty in the test top
   views-check: PASS netlists
   views-check: PASS l2corr_func.sdc
   views-check: PASS l2corr_shift.sdc
   clock_report: PASS every clock within its limits at slow
   clock_report: PASS every clock within its limits at fast
   scan_flush: PASS: 24 chains, 13443 scan flops flushed bit-exact
   antenna_strict: over 200 ratio 201.1 (Ant.b_Metal3) gate at (864.34, 1637.33) in l2corr
   antenna_strict: over 200 ratio 201.1 (Ant.b_Metal3) gate at (865.23, 1638.80) in l2corr
   antenna_strict: PASS 2 gates over 200, 0 of them over 220, 0 other faults, 10 marks in .../antenna_strict.lyrdb

The clock report's tables (``clocks_slow.tsv``, ``clocks_fast.tsv``) equal run
28's; its lines, each SRAM pin's lead among them, are in run 28's record.

The release verdict
-------------------

``signoff run signoff/l2corr.toml --release -j 14 --out build/signoff/release``
on the same build, from 17:47::

   FAIL  mutants      1 of 2 items passed, 1129 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1357 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1375 s
   PASS  lvs          12 of 12 items passed, 1400 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL l2corr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

(the other 23 passing checks left out), 25 minutes, exit status 1. The
release bars find one item open: ``mutants``, 24 of 30 caught (80%) against
the release bar of 85%, with the same six survivors as the whole sign-off run.
``record`` compared this run's figures with the committed ``runs/signoff.csv``
of run 27 and passed every one of its 17 items. The kit's extra DRC rules and
the density rules were not run by sign-off at release either.

The layout picture is ``runs/r29_layout.png``.
