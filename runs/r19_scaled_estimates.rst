Run 19: estimates scaled per corner, and lane buffers held through the trees
=============================================================================

Run 19 carries the changes that run 18 called for:

* every estimate before routing scales the wire capacitance by 1.12 at the
  slow corner and by 0.88 at the fast one, as sign-off scales its extraction
  (``flow/layer_rc.tcl``, commit 8994a87);
* the product SRAM lane buffers are dont_touch from global placement on
  (commit 8994a87);
* the post-route repair makes its lane moves again after its repairs, repairs
  slew and capacitance on its own routed extraction, and skips its detailed
  route when it changed no net (commit b0285fe).

How it ran
----------

``make signoff FLOW_CORES=12`` was started in a clean clone of commit 8994a87
with an empty build folder. Global placement showed that ``global_connect``
skips a dont_touch cell (ODB-0383) and had left the 242 lane buffers without
supplies. ``flow/connect.tcl``, which runs after detailed placement, was
changed to clear the flag around ``global_connect`` before detailed placement
started, and the clone was brought to that commit (11c658e), which holds
b0285fe's repair scripts too; so synthesis, floorplan and placement ran as
commit 11c658e gives them. The placed check then found no supply pin on no net.

The global route's hold repair then stopped::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_product_buffer.write_upper\[1\]$_DFF_PN0_/Q'.

The net's loads were all lane buffers, which the repair may not touch. A CI
run of 11c658e stopped the same way in its placement's ``repair_design``
(RSZ-3006 on net ``_083641_``). Commit 9ede606 therefore leaves the lane
buffers free. Run 19 was not started again from global placement, which would
have cost its placement and trees (about an hour): the tree database was
cleared of its 242 dont_touch flags by ``flow/clear_dont_touch.tcl`` (commit
8b66127), and ``make signoff`` was started again in the clone at 8b66127, from
global routing on. So run 19's placement and trees are those of commit
11c658e, and everything from global routing on is that of 8b66127. ``make
signoff`` did not run in one piece.

Stage figures
-------------

Setup and hold here are the flow's own, on its estimates (placement and
global route) or its extraction, and from run 19 on the estimates are scaled
per corner, so that they read worse than run 18's for the same wires.

======================================  ==========================  ==========================
Stage                                   Run 18                      Run 19
======================================  ==========================  ==========================
Placement repair, setup                 not noted                   -0.405 ns, 1 endpoint
                                                                    (``u_replay.acc_y[33]``)
Tree repair, setup and hold             -0.089 ns, not noted        -0.082 ns, +0.052 ns
Global route repair, setup              -0.283 ns                   -0.193 ns (same endpoint),
                                                                    hold met (+0.050 ns)
Lane buffers left after global route    not counted                 242 of 242
Detailed routing                        57 min on 10 threads        about 60 min on 12 threads,
                                                                    then three antenna rounds of
                                                                    about 20 min each (8, 1, 0
                                                                    nets)
======================================  ==========================  ==========================

Stage times on 12 threads: synthesis 8 min, global placement 22 min, its
repair 12 min, the trees 16 min, global routing 19 min.

The first sign-off run
----------------------

The first sign-off run (``signoff run signoff/l2corr.toml -j 10 --only
parasitics,slack,electrical``, ``build/signoff/base-run``) read the routed
database before the repair so:

=======================================  ==========================  ==========================  ==========================
Figure                                   Run 17, routed              Run 18, routed              Run 19, routed
=======================================  ==========================  ==========================  ==========================
Setup, worst over modes and corners      -0.227 ns, 10 endpoints     -0.070 ns, 3 endpoints      +0.283 ns, met everywhere
Hold, func                               not noted                   not noted                   -0.038 ns (slow, 2
                                                                                                 endpoints), -0.063 ns
                                                                                                 (fast, 4 endpoints)
Hold, shift (before the port buffers)    not noted                   -0.212 ns, scan_in[0]       -0.180 ns, scan_in[0]
                                                                                                 (fast, 10 endpoints)
Slew over the limit, slow corner         3 pins, worst 0.692 ns      1 pin, SRAM address 0.610   2 logic pins, 2.525 ns
                                                                                                 (limit 2.507); no SRAM pin
Capacitance over the limit, slow         15 pins, worst 368 fF       8 pins, worst 361 fF        11 pins, worst
                                                                                                 ``u_prod3.mem_rdata[5]``
                                                                                                 398 fF
Ports without a buffer                   not noted                   34                          32 (scan ports)
=======================================  ==========================  ==========================  ==========================

Sign-off's lines::

   OPEN  electrical   10 of 19 items passed, 704 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst _199398_/A2 2.525 ns (at most 2.507),
       _226787_/A3 2.524 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_prod3.mem_rdata[5]$_DFF_PN0_/Q
       398.2 fF (at most 300), u_prod3.mem_rdata[14]$_DFF_PN0_/Q 391.7 fF (at most 300)
     fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   PASS  parasitics   3 of 3 items passed, 708 s
   OPEN  slack        33 of 39 items passed, 710 s
     fail hold/func/slow_1p08V_125C: -0.037723 ns (at least 0),
       u_corr_core.u_engine0.ctx_wdata[26]$_DFFE_PN0P_/Q to u_ctx.u_mem/A_DIN[26]
     fail hold/func/fast_1p32V_m40C: -0.062711 ns (at least 0),
       u_clock_reset.u_sync_stopped.stage1[2]$_DFF_PN0_/Q to u_clock_reset.u_ref_por_sync.stage1$_DFF_PN0_/SCD
     fail hold/shift/fast_1p32V_m40C: -0.17963 ns (at least 0), scan_in[0] to
       u_prod0.mem_rdata[0]$_DFF_PN0_/SCD; 10 of 27545 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=0.28265 hold_slack_ns=-0.17963

With the estimates scaled as sign-off scales its extraction, the repairs
before routing aimed at the wires they are judged on, and setup on the routed
database went from -0.227 ns (run 17) and -0.070 ns (run 18) to +0.283 ns.
The channel feed held: no product SRAM pin is over slew. What is left for the
post-route repair is small: hold by up to 0.063 ns in func, the scan port
buffers, two logic pins 0.018 ns over slew, and the read registers of
``u_prod3``, whose outputs drive up to 398 fF.

Clock trees of the routed database
----------------------------------

``make clock-report`` on the routed database before the repair, with the
flow's own extraction (``6_final.spef``, unscaled, as the target reads it):

==========  ==================================  ==================================
Clock       Slow: insertion, skew               Fast: insertion, skew
==========  ==================================  ==================================
core_clk    2.565 ns, 0.497 ns (run 17: 2.513,  1.316 ns, 0.333 ns
            0.448)
smp_clk     1.769 ns, 0.496 ns                  0.900 ns, 0.347 ns
ref_clk     2.049 ns, 0.558 ns                  0.921 ns, 0.265 ns
ring_clk    1.957 ns, 0.263 ns                  0.885 ns, 0.117 ns
==========  ==================================  ==================================

Every clock is within its limits at both corners, core_clk with 0.135 ns to
spare on insertion and 0.103 ns on skew at the slow corner. The latest core_clk
sink is a read register of ``u_prod0`` (``u_prod0.mem_rdata[11]``, 2.565 ns),
in the south-west corner, and ``u_prod0``'s clock pin arrives 0.067 ns after
the flops around it, against the plan's lead. On sign-off's parasitics, which
scale the capacitance by 1.12, the post-route repair read that pin at 2.771 ns
and its flops at 2.696 ns on average, so core_clk's insertion on those wires is
near the 2.7 ns limit. The tree was built on the scaled estimates, and run 17's
tree read 2.513 ns. The repair feeds ``u_prod0``'s clock pin from a new tap; the
result was not read.

The post-route repair
---------------------

The repair (``make eco``) began at 18:03 and its log read so up to the reroute::

   eco: 38 ports buffered
   eco: 131 buffers whose nets crossed a product SRAM moved to the east end of their channel
   eco: 96 SRAM input nets driven from over 250 um: 77 drivers sized up, 0 buffered, 207 pins left
     to drivers in a capture strip
   eco: round 1, 186 nets over a slew or capacitance limit: 148 drivers sized up, 38 buffered at the
     driver, 0 loads buffered
   eco: round 2, 149 nets over a slew or capacitance limit: 136 drivers sized up, ...
   eco: round 3, 151 nets over a slew or capacitance limit: 3 drivers sized up, ...
   eco: 11 buffers whose nets crossed a product SRAM moved to the east end of their channel
   eco: 4050 nets to route again

The electrical rounds work to 80% of the slew limit and 90% of 300 fF, so
their counts include nets within the limits. The second lane move found 11
buffers that the repairs had put across a channel again. Hold repair on the
sign-off parasitics inserted 47 buffers; setup needed none. The last
``repair_design``, on placement estimates with a 20% margin under the 270 fF
that the rounds set, found 292 nets over capacitance, 38 over fanout and 5 over
slew, and inserted 383 buffers in 326 nets. Most of the 4,050 rerouted nets
come from it and from the electrical rounds.

The first detailed route of the 4,050 nets ended with no DRC violation, and
the antenna check then found 160 nets over the rules. Two rounds of
``repair_antennas`` and detailed routing left 5 and then none. The repair's
routed round (``eco_routed.tcl``) then extracted the routed database and read,
with the capacitance scaled as sign-off scales it::

   eco: routed, setup -0.266 ns, hold -0.051 ns, 147 pins over slew or capacitance on the extracted wires
   eco: 12 buffers whose nets crossed a product SRAM moved to the east end of their channel
   eco: routed, 785 nets to route again

So the repair and its reroute took setup from +0.283 ns, which sign-off read
before the repair, to -0.266 ns on the repair's own extraction, and left 147
pins over slew or capacitance. The routed round was repairing and routing its
785 nets when this record was committed; its result, the final report, the
views, the whole sign-off run, ``make clock-report``, ``make scan-flush`` and
``make icarus`` had not been read. Run 19 gives no whole sign-off figure.

What the run shows
------------------

* Scaling the estimates as sign-off scales its extraction closed setup on the
  routed database before any post-route repair, with 0.283 ns to spare, and
  left the post-route repair no setup to mend.
* The product SRAM channel feed holds without dont_touch: all 242 lane buffers
  were still there after global routing, and no SRAM pin is over slew.
* The trees built on the scaled wires are slower: core_clk insertion went from
  2.513 ns (run 17) to 2.565 ns on the flow's extraction, and sits near the
  2.7 ns limit on sign-off's. ``u_prod0``'s clock pin arrives after its flops.
* The post-route repair does harm here: it rerouted 4,050 nets, most for
  buffers that its last ``repair_design`` adds on placement estimates, the
  reroute broke the antenna rules on 160 nets, and its own extraction then read
  setup at -0.266 ns where sign-off had read +0.283 ns before it. With setup met
  on the routed database, the repair should mend only what sign-off found (hold,
  port buffers, the read registers of ``u_prod3`` and two slew pins) and leave
  the rest of the routing alone.

.. image:: r19_layout.png
   :width: 600

The picture is the routed database before the post-route repair.
