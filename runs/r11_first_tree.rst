Run 11: first clock trees and global route
==========================================

Run 11 takes the placement of commit f38af46 (the Gray conversion in 8-bit
parts) through the clock trees and global routing with the flow of commit
7e43b9d: tracks on the cells' grid, leaf clusters of eight sinks, a trunk buffer
every 100 um, timing repaired after the tree with the constraints read again,
and global-route reserves of 0.30, 0.20 and 0.15 on Metal2, Metal3 and above.
Placement repair found three setup and 123 hold endpoints and fixed them all.

The trees were measured with ``scripts/clock_report.tcl`` on the tree database
with placement parasitics and no derates.

============  ==============================  ==============================
Clock         Insertion, slow / fast (ns)     Skew, slow / fast (ns)
============  ==============================  ==============================
core_clk      4.128 / 2.189                   0.481 / 0.540
smp_clk       3.244 / 2.043                   0.958 / 0.749
ref_clk       1.614 / 0.886                   0.144 / 0.233
ring_clk      1.634 / 0.924                   0.333 / 0.212
============  ==============================  ==============================

The core_clk tree was 21 to 22 buffers deep, most of them repeaters every
100 um on a trunk of about 2.8 mm. With a buffer every 400 um the same
placement gave 3.02 ns and 0.57 ns at the slow corner, and with 700 um 2.89 ns
and 0.59 ns, so the spacing alone cannot reach 2.7 ns. The expanded clock path
showed 0.72 ns ahead of the root gate, because the gate had been placed near
the middle of the die, 1 mm from its pin. The smp_clk gate sat 2.3 mm west of its
pin beside the stop controller, which pulled the sample domain's free-running
control to the west edge, so its tree spanned the die and missed the skew
limit by 0.16 to 0.34 ns. The next run places every root gate next to its pin
and the sample domain's control beside its gate (``flow/clock_roots.tcl``).

Timing after the tree and its repair, with placement parasitics, was +0.011 ns
setup and +0.038 ns hold (528 hold buffers).

The global route ended without overflow after 12 extra iterations (17 minutes).
The overflow of the first iterations lay over the product SRAM stack, where
Metal2 to Metal4 are blocked, and along the west edge beside it.

::

    Layer     Resource   Demand   Usage (%)
    Metal2      655287   279584    42.67%
    Metal3      973795   409063    42.01%
    Metal4      791961    68058     8.59%
    Metal5     1027820    70155     6.83%

The repair that follows the global route then stopped with GRT-0228 (an edge
usage of 65535, a negative count) during its incremental route. The next run
takes the tree's non-default rules off the clock nets before repair, and raises
the reserves on Metal2 and Metal3 for global routing to 0.50 and 0.40 to move
nets up. No detailed routing was run.
