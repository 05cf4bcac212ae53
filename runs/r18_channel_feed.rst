Run 18: the product SRAM channel feed, and a repair that undid it
===================================================================

Run 18 tries the channel feed of the product SRAMs (commit 2fd6b77). In run 17
six product SRAM data inputs were over slew after the post-route repair, up to
1.344 ns against 0.595 ns. Their nets ran from one product channel to the next,
and the router took each leg round the east end of the SRAM between, which
blocks Metal2 to Metal4. After global placement, every product SRAM input net
that also serves another product SRAM, or whose driver lies outside the
SRAM's channel, now gets an ``sg13g2_buf_8`` (``lane_drive_*``) at the east
end of that channel. On run 17's global placement this buffered 232 nets. The
same commit raises the setup margin of the post-route repair from 0.1 to
0.25 ns.

``make signoff FLOW_CORES=10`` was started in a clean clone of commit 2fd6b77.
Synthesis to the final database took about 1 h 40 min, with detailed routing
57 min on 10 threads. Setup at the end of the tree repair was -0.089 ns
(``u_replay.acc_y[33]``) and -0.283 ns at global route, on the flow's
estimates.

The build folder of run 18 was lost with its machine before this record was
written. The figures below are those read from the run's reports and logs
while it ran; no report of it is kept.

Before the repair
-----------------

The first sign-off run (extraction and timing only) read the routed database
so:

=======================================  ==============================  ==============================
Figure                                   Run 17, routed                  Run 18, routed
=======================================  ==============================  ==============================
Setup, worst over modes and corners      -0.227 ns, 10 endpoints         -0.070 ns, 3 endpoints
                                                                         (engine 1 ``ca_acc``)
Slew over the limit, slow corner         3 pins, worst 0.692 ns          1 pin, ``u_prod1`` A_ADDR[3]
                                                                         0.610 ns (limit 0.595)
Slew over the limit, fast corner         not noted                       ``u_prod0`` A_CLK 0.392 ns
                                                                         (limit 0.38)
Capacitance over the limit, slow         15 pins, worst 368 fF           8 pins, worst
                                                                         ``u_prod3.mem_rdata[9]`` 361 fF
Hold, shift                              not noted                       ``scan_in[0]`` -0.212 ns, before
                                                                         the port buffers
=======================================  ==============================  ==============================

The channel feed did what it was for: no product SRAM data input was over
slew before the repair, against three in run 17.

The post-route repair
---------------------

The repair of commit 2c2a6f2 sized 120 far drivers, mended 193, 161 and 166
nets in its three electrical rounds, repaired setup and hold, and routed
3,928 nets again. Its new routed round (``flow/eco_routed.tcl``) then
extracted the routed database with the platform's rules, scaled the
capacitance by 1.12 and 0.88 as sign-off does, and read setup +0.047 ns and
hold +0.050 ns. On run 17's repaired database the same extraction had read
-0.097 ns, exactly the figure of run 17's sign-off, against +0.261 ns without
the scaling. The round found nothing to repair, and still ran a detailed
route.

The same round's report showed 22 pins over slew and 122 over 300 fF after
the reroute, the worst ``place32035/X`` at 620 fF and an antenna diode's input
at 3.09 ns; ``u_prod3`` A_DIN[13] read 0.63 ns. The repair's buffer trees ran
from one product channel to the next again (``place32039`` to ``place32036``,
``place32035``, ``place32034`` and ``place32033``), across the SRAMs at
x = 180 and 600 um, and the reroute detoured them round the SRAMs. Some
``lane_drive_*`` buffers were gone by then, taken out by a timing repair.

A second repair (commit 271ecd3) moved every buffer west of the column whose
nets reach another channel to the east end of its own channel before the
electrical rounds; on run 18's routed database it moved 118 buffers, and a
second pass found none. That repair and the whole sign-off run of the first
were cut off when the machine stopped, and neither result was read.

What follows from it
--------------------

Run 19 carries these changes (commits 8994a87 and b0285fe):

* the lane buffers are dont_touch from global placement on, and the
  repair's own resizing clears and restores the flag;
* the lane moves are made again after every repair of the post-route stage,
  and the routed round also repairs slew and capacitance on its extraction;
* the routed round skips its detailed route when it changed no net;
* every estimate before routing scales the wire capacitance as sign-off does,
  1.12 at the slow corner and 0.88 at the fast one (``flow/layer_rc.tcl``),
  since run 17 showed 0.36 ns between the scaled and unscaled readings of one
  path.

Probes
------

The stricter antenna deck of the sign-off tool's closing notes, run on run
17's final GDS (36 minutes), shows four SRAM input gates over the limit of
200: 207 at (2771, 2055) in ``u_ring_l2``, 231 at (2076, 2055) and 234.5 at
(2052, 2051) in ``u_ring_l1``, and 207 at (294, 195) in ``u_prod0``. Two are
over the 220 that those notes say may stand. Sign-off's own ``antenna`` check
does not see them. They are listed as an open weakness.

The kit's extra DRC rules were started on run 17's GDS with three jobs and had
not ended after 2.5 h when the machine stopped; no result was read.
