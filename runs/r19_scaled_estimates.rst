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
Hold, shift (before the port buffers)    not noted                   -0.212 ns at ``scan_in[0]`` -0.180 ns at ``scan_in[0]``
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

FIGURES_BELOW
