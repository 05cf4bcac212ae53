Run 13: post-route repair with the sign-off parasitics
======================================================

The first whole sign-off run of run 12 passed 24 checks and failed four:
``slack``, ``electrical``, ``clocks`` and ``drc`` (``mutants`` stayed open).

=======================================  =====================================================
Check                                    Run 12, before the repair
=======================================  =====================================================
Setup, func, slow corner                 -0.694 ns, 3 endpoints, ``u_prod0.u_mem/A_ADDR[6]``
Hold, worst of three corners             -0.092 ns, up to 34 endpoints, all SRAM data and
                                         address inputs
Slew and capacitance                     41 pins at slow, worst 3.0 ns; ``u_prod3`` read
                                         registers at 366 fF; SRAM clock pins at 0.45 ns
                                         (limit 0.38) at the fast corner
Ports without a buffer                   39, the scan ports that stitching connected after
                                         the flow had buffered the ports
Clock pin slew at typical                215 ps on ``u_smp_capture.epoch_index[4]``
DRC                                      one M2.b spacing marker at (682.08, 1778.79)
=======================================  =====================================================

``make eco`` (``flow/eco.tcl``) repairs the routed database in the flow
variant ``eco``. It reads the constraints with the tree built, the test
controls left free, and the sign-off run's slow and fast parasitics, then
buffers the three SRAM clock pins whose slew was over 0.3 ns, the 50 ports
that meet logic directly, and the one register clock pin over 0.22 ns at the
slow corner. The repair then found 38 slew, 54 fanout and 39 capacitance
violations (90 buffers), brought setup from -1.35 ns with the new buffers to
-0.10 ns on one endpoint (``u_prod0.u_mem/A_ADDR[6]``, 13 cells resized), and
fixed 75 hold endpoints with 102 buffers. The wires of 965 nets (those of every
new, moved or resized cell, and those at the DRC marker) were removed, and the
detailed router took them from 5,157 violations to none in five iterations.
One antenna round (30 nets) and a second routing pass left no violation.

The final report of the variant then stopped on a SPEF syntax error: the name
of the new clock buffer at ``u_smp_capture.epoch_index[4]`` kept a backslash
of the register's escaped name. The two names were corrected in the database
by hand. A first attempt at that matched every name containing
``epoch_index`` and removed their escapes too; those 432 names were put back
exactly from the routed database of run 12 before the final report ran. The
script now strips backslashes from the names that it makes, but ``make eco``
has not been run again since.

The whole sign-off run on the repaired layout (``signoff run
signoff/l2corr.toml -j 12 --record``) passed 26 checks, DRC, LVS, routing,
antennas and the static drop among them, and failed ``slack`` and
``electrical``, with ``mutants`` open.

=======================================  ==================  ==================
Figure                                   Run 12              Run 13
=======================================  ==================  ==================
Setup, worst over modes and corners      -0.694 ns           +0.016 ns
Hold, worst over modes and corners       -0.092 ns           -0.073 ns
Hold endpoints missed, fast corner       30 (func)           8 (func)
Slew over the limit, slow corner         41 pins             49 pins
Capacitance over the limit, slow         35 pins             43 pins
Ports without a buffer                   39                  0
Clock pin slew, typical                  215 ps              116 ps
DRC markers                              1                   0
Static drop                              0.109%              0.109%
Placed cells                             95,711              96,023
core_clk insertion, skew (slow)          2.500, 0.517 ns     2.664, 0.681 ns
=======================================  ==================  ==================

The clock figures are from ``make clock-report`` with the flow's extraction.
The buffers at the clock pins of ``u_prod0`` to ``u_prod2`` fixed their slew
but delay those SRAMs by about 0.34 ns, which makes them the latest core_clk
sinks and puts the skew over its limit at the slow corner. The new fanout
buffers and the long nets to the product SRAM data inputs were sized on
estimated wires and now break the slew and capacitance limits, and the hold
buffers, also timed on estimates, leave up to nine SRAM inputs short. A second
round on the repaired layout with its own extraction, and a clock-pin buffer
that is balanced into the tree, are the next steps. The scan flush passed on
the repaired netlist.

.. image:: r13_layout.png
   :width: 600
