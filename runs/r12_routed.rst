Run 12: root gates at their pins, clock trees, global and detailed routing
==========================================================================

Run 12 takes the RTL of commit 606be49 (the three core reset stages kept apart)
with the flow of commit fe00fe9 from synthesis to the GDS (``make place``,
``make cts``, ``make route`` and ``make final``, 10 threads). The root gates sit
at their pins, the core_clk tree is driven from a buffer at its gate, the
overloaded branch nets are split, and the test controls are buffered after the
tree. Commit 79102a2 later changed two RTL files without changing their logic
(the scheduler's function terms as ``always_comb``, and the engine's lane
selects as a shift and a cast), so the layout was not rebuilt for it.

Synthesis gave 75,063 logic cells and 13,834 flops (two more than before,
from the kept reset stages). Placement repair found three setup and 123 hold
endpoints and fixed them.

Clock trees
-----------

``scripts/clock_report.tcl`` on the tree database, with placement parasitics
and no derates:

============  ==============================  ==============================
Clock         Insertion, slow / fast (ns)     Skew, slow / fast (ns)
============  ==============================  ==============================
core_clk      2.921 / 1.758                   0.599 / 0.566
smp_clk       2.091 / 1.274                   0.592 / 0.601
ref_clk       1.923 / 0.969                   0.114 / 0.144
ring_clk      2.130 / 1.089                   0.536 / 0.280
============  ==============================  ==============================

Against run 11, the core_clk tree lost 1.2 ns and smp_clk 1.15 ns at the slow
corner. Eight delay buffers came out of the free-running core_clk branch, and
32 branch nets with 16 loads were split. core_clk still misses the 2.7 ns
insertion limit by 0.22 ns at the slow corner. Its latest sinks are the read
registers of ``u_prod0`` in the south-west corner, about 3.5 mm of path from
the pin at the north edge, on a die that is 1.27 times the width of the first
estimate. The tree builder clocks the product SRAMs and the ring read ports
0.20 to 0.36 ns ahead of the flops around them, and ``u_ctx`` none.

Repair after the tree began at -2.49 ns, because the 13,834 scan enable loads
had just been buffered, and ended at -0.056 ns setup and +0.050 ns hold with
288 hold buffers.

Global route
------------

With reserves of 0.50 and 0.40 on Metal2 and Metal3 the global route took two
minutes and ended without overflow, against 17 minutes in run 11.

::

    Layer     Resource   Demand   Usage (%)
    Metal2      460900   225211    48.86%
    Metal3      739412   357063    48.29%
    Metal4      791961   129780    16.39%
    Metal5     1027820   144442    14.05%

The repair with global-route parasitics fixed 96 slew and 4 capacitance
violations, brought setup from -0.841 to -0.225 ns (the replay's rotation
registers, ``u_replay.u_rotate.out_im[25]``), and fixed 133 hold endpoints,
most of them SRAM address and data inputs, with 117 buffers. Antenna repair
cleared 222 violations in five rounds.

Detailed routing and the final database
---------------------------------------

The detailed router started from 32,271 violations and reached none in its
sixth iteration, after 28 minutes on 10 threads. The antenna check after
routing found 51 violations, then 5, each cleared with diodes (82, then a
few more) and a further routing pass, and the last check found none. The
whole routing stage took 48 minutes.

::

    Total wire length = 6301311 um
    Metal2 1705304 um, Metal3 2613631 um, Metal4 958694 um, Metal5 1023681 um
    Total number of vias = 739373

The final report stopped at first on the notch obstructions of the reserved
layers (LOCKED, LOCKED1, LOCKED2), which it cannot delete before it writes the
DEF (ODB-1111). ``flow/final_pre.tcl`` releases them first. The GDS was then
merged with the SRAM layouts by the flow's KLayout script.

Note that the final steps were run as ``do-finish`` and ``do-gds`` on the
routed database, because ``make final`` would have rebuilt everything from
synthesis after the RTL edit of commit 79102a2.

Clock trees after routing
-------------------------

``make clock-report`` on ``6_final.odb`` with the flow's extracted parasitics
(``6_final.spef``, one nominal extraction for both corners):

============  ==============================  ==============================
Clock         Insertion, slow / fast (ns)     Skew, slow / fast (ns)
============  ==============================  ==============================
core_clk      2.500 / 1.170                   0.517 / 0.222
smp_clk       1.715 / 0.896                   0.328 / 0.289
ref_clk       1.875 / 0.839                   0.063 / 0.059
ring_clk      1.708 / 0.796                   0.198 / 0.117
============  ==============================  ==============================

Every clock is within its limits at both corners. The clock wires on the
routed layout are faster than the placement estimate (2.5 ohm and 0.145 fF a
micron), which had put core_clk at 2.92 ns. With the extracted wires the SRAMs
no longer lead their flops: the SRAM clock pins lie between 0.18 ns behind
(``u_ctx``) and 0.08 ns ahead (``u_prod3``) of the mean of the flops within
150 um. The 0.3 ns lead of the plan is not built.

Scan flush
----------

``make scan-flush`` on ``6_final.odb`` shifted its pattern through all 24
chains (13,834 flops) bit-exact.

.. image:: r12_layout.png
   :width: 600

The routed layout (``make layout-picture``): metals and SRAM outlines, the
notch empty in the south-east.
