Runs
====

Each run of the flow that decided something has a record in this folder. Timing is
core_clk setup at the slow corner (1.08 V, 125 C) with ideal clocks, placement
parasitics, 5% derates and the 0.26 ns uncertainty, after timing repair. Hold is the
worst hold slack at the slow and fast corners. Overflow is the share of routing tiles
that global placement reports as overflowed, then the total overflow of a global
route of the placed database. From run 11 on, the figures are those of the stage named,
and DRC is the detailed router's count.

===  ===========  ========================  ==========  =========  ===============  ================  =====  ======================
Run  RTL          Stage reached             WNS (ns)    TNS (ns)   Hold (ns)        Overflow          DRC    Area
===  ===========  ========================  ==========  =========  ===============  ================  =====  ======================
01   32e6aaf      synthesis, unit sizing    not timed   not timed  not timed        not placed        none   76,357 cells at S = 3
02   first        synthesis                 -21.9 [1]_  not timed  not timed        not placed        none   1.71 mm2 cells, 52.4%
03   first        placement and repair      -2.207      -440.8     +0.009, +0.002   30.85%, not run   none   106,630 cells, 55.4%
04   9c5c354      placement and repair      -2.110      -16.8      +0.009, +0.019   31.99%, 1,283     none   95,280 cells, 55.3%
05   9c5c354      CI global placement       not timed   not timed  not timed        not run           none   82,207 cells, 53.2%
06   beebd77      placement and repair      -0.765      -2.3       +0.010, +0.016   35.50%, 3,380     none   87,817 cells, 55.0%
07   beebd77      placement and repair      -0.248      -0.6       +0.001, +0.010   35.22%, 2,806     none   87,971 cells, 55.0%
08   72a878f      placement and repair      +0.179      0.000      +0.015, +0.015   not summed        none   87,838 cells, 55.0%
09   beebd77      placement and repair      -0.633      -3.6       +0.016, +0.018   34.78%, 453       none   88,235 cells, 55.0%
10   72a878f      placement and repair      -0.168      -0.168     +0.015, +0.006   180 cells [2]_    none   88,243 cells, 55.0%
11   f38af46      clock trees, global rt    +0.011      not summ.  +0.038           0 [3]_            none   92,903 cells
12   606be49      routed, whole sign-off    -0.694      -1.017     -0.092           0                 0      95,711 cells, 40.8%
13   606be49      post-route repair         +0.016      0.000      -0.073           0                 0      96,023 cells, 40.8%
14   606be49      second post-route repair  -0.021      -0.057     +0.035           0                 [4]_   96,057 cells
15   79102a2      clean make signoff        +0.085      0.000      +0.015           0                 0      95,796 cells, 40.8%
16a  79102a2      stage fixes, repair       -0.391      -24.5      +0.031           0                 0      96,247 cells, 41.0%
16b  79102a2      port buffer repair        -0.018      -0.021     +0.031           0                 0      96,248 cells, 41.0%
17a  dcc85c4      routed, first sign-off    -0.227      -0.781     -0.134           0                 0      not summed
17b  dcc85c4      post-route repair         -0.097      -0.133     +0.017           0                 0      93,417 cells, 40.4%
18a  dcc85c4      routed, first sign-off    -0.070      not noted  not noted        not noted         [5]_   not summed
19a  dcc85c4      routed, first sign-off    +0.283      0.000      -0.180           0                 0      not summed
20a  dcc85c4      routed, first sign-off    +0.219      0.000      -0.115           0                 0      not summed
20b  dcc85c4      make signoff, whole run   +0.219      0.000      +0.052           0                 0      93,419 cells, 40.3%
20c  dcc85c4      second round, final run   +0.219      0.000      +0.052           0                 0      93,442 cells, 40.3%
21a  dcc85c4      routed, first sign-off    +0.219      0.000      -0.115           0                 0      not summed
21b  dcc85c4      make signoff, whole run   +0.219      0.000      +0.052           0                 0      93,412 cells, 40.3%
23a  dcc85c4      routed, first sign-off    +0.103      0.000      -0.234           0                 0      not summed
24a  dcc85c4      routed, first sign-off    +0.103      0.000      -0.234           0                 0      not summed
24b  dcc85c4      make signoff, whole run   +0.088      0.000      +0.004           0                 0      94,441 cells, 40.4%
25a  dcc85c4      routed, first sign-off    +0.264      0.000      -0.185           0                 0      not summed
25b  dcc85c4      make signoff, whole run   +0.244      0.000      +0.037           0                 0      94,275 cells, 40.3%
26a  dcc85c4      routed, first sign-off    +0.159      0.000      -0.146           0                 0      not summed
26b  dcc85c4      make signoff, whole run   +0.172      0.000      +0.052           0                 0      94,368 cells, 40.4%
27   dcc85c4      make signoff, release     +0.172      0.000      +0.052           0                 0      94,368 cells, 40.4%
28   dcc85c4      make signoff, whole run   +0.189      0.000      +0.053           0                 0      94,379 cells
29   dcc85c4      make signoff, release     +0.189      0.000      +0.053           0                 0      94,379 cells
30a  e84704d      routed, first sign-off    +0.361      not noted  -0.038           0                 0      not summed
30b  e84704d      make signoff, whole run   +0.342      0.000      +0.051           0                 0      96,330 cells
31   e84704d      make signoff, release     +0.342      0.000      +0.051           0                 0      96,330 cells
32   e84704d      make signoff, release     +0.342      0.000      +0.051           0                 0      96,330 cells
33   e84704d      make signoff, release     +0.342      0.000      +0.051           0                 0      96,330 cells
===  ===========  ========================  ==========  =========  ===============  ================  =====  ======================

.. [1] Timing repair before placement, without wires, stopped after 20 minutes.
.. [2] Routing cells listed in the global route's congestion report; the total overflow was not summed.
.. [3] After 12 extra iterations of the global router.
.. [4] The detailed router left none; sign-off's DRC was not run on this layout.
.. [5] Not noted; run 18's build folder was lost with its machine.

Run 11 gives timing after the clock trees and their repair, with placement parasitics
and propagated clocks. Runs 12 to 17 give sign-off's whole run, before or after a
post-route repair (16a and 16b are the two whole runs of run 16, 17a the first
sign-off run of run 17, extraction and timing only, and 17b its whole run; 18a
and 19a are the first sign-off runs of runs 18 and 19, whose whole runs were not
read; 20a and 20b are the first sign-off run and the whole run of run 20's
``make signoff``, and 20c the final run after its second repair round; 21a and
21b the same two runs of run 21's ``make signoff``; 23a the first sign-off run of
run 23, whose whole run was cut off; 24a and 24b the two runs of run 24's
``make signoff``, which repeated run 23; 25a and 25b the same for run 25):
setup at the slow corner, hold the worst of the three corners, and the area as cells
and macros over the core box.

"first" is the RTL of the first integration, at ``SAMPLES_PER_CYCLE`` = 4. Area is
the placed standard cells and their share of the L-shaped core, SRAMs included.

==============================  ==========================================================
Record                          Decision
==============================  ==========================================================
``r01_sizing.rst``              ``SAMPLES_PER_CYCLE`` = 3, 12 channels
``r02_first_synthesis.rst``     box of 3248 by 2320 um, buffers dropped, repair after placement
``r03_first_placement.rst``     pins inside their edge, halo blocked for the grid, 24 chains
``r04_twelve_channels.rst``     box of 3164 by 2260 um, product SRAMs in channels of their own,
                                density 0.56, halo blocked for placement
``r05_ci_place.rst``            the CI placement and how its checks treat a global placement
``r06_engine_rework.rst``       box of 3136 by 2240 um, 130 um product channels, repair of every
                                failing endpoint
``r07_wide_channels.rst``       placement timing target met, logic to be kept out of the product
                                channels
``r08_placed_timing_met.rst``   Gray conversion in two halves, placement timing target met
``r09_channel_blockage.rst``    channels between product SRAMs blocked except a capture strip
``r10_head_placement.rst``      channel blockage and the two-half conversion together
``r11_first_tree.rst``          root gates at their pins, trunk buffers every 400 um, reserves of
                                0.50 and 0.40 on Metal2 and Metal3 for global routing
``r12_routed.rst``              routed to a GDS, first whole sign-off
``r13_eco.rst``                 post-route repair with the sign-off parasitics, second whole sign-off
``r14_sram_taps.rst``           SRAM clock taps, slew and capacitance mended on sign-off parasitics
``r15_clean_signoff.rst``       ``make signoff`` from a clean clone, setup and hold met
``r16_stage_fixes.rst``         clock, SRAM and electrical fixes in the stages that cause them,
                                port buffers apart from the logic, release 1.0
``r17_fixed_rtl.rst``           the fixed RTL laid out, slew and capacitance margins before
                                routing, post-route repair faults mended
``r18_channel_feed.rst``        product SRAMs fed from the east end of their channels, lane
                                buffers to be kept, estimates scaled per corner as sign-off
``r19_scaled_estimates.rst``    estimates scaled per corner, lane buffers left free of dont_touch
``r20_targeted_repair.rst``     post-route repair that mends only what sign-off finds; setup,
                                hold and slew met; fanout mended in a second round
``r21_clean_signoff.rst``       ``make signoff`` in one piece with the fanout step, the layout of
                                record from one run
``r22_sram_diodes.rst``         partial run to detailed routing: antenna diodes at 846 SRAM
                                inputs, the u_prod0 tap's reach; no GDS, not signed off
``r23_direct_tap.rst``          u_prod0's SRAM clock pin joined to a leaf net, the repair's
                                fanout report read; the first run of release 1.1, its whole
                                sign-off run cut off
``r24_release_candidate.rst``   ``make signoff`` from a clean checkout on run 23's views:
                                SIGNOFF OPEN with only the mutants, release verdict FAIL on
                                the mutants; not tagged, core_clk skew margin 0.079 ns
``r25_strip_buffers.rst``       last clock buffers copied into the product SRAMs' capture
                                strips; SRAM taps bounded on the early side
``r26_first_run_of_main.rst``   strip buffers and the taps' early bound laid out together:
                                every SRAM pin leads, core_clk skew margin 0.150 ns; views of
                                release 1.1; VDD drop 3% above run 21's
``r27_release.rst``             ``make signoff`` from a clean checkout of 93c425f, repeating
                                run 26: release 1.1, tagged ``v1.1``
``r28_rail_ends.rst``           the post-route repair moves six clock buffers off the ends of
                                the VDD rails: VDD drop 0.897 mV against 1.21; views of the
                                next release
``r29_release.rst``             ``make signoff`` from a clean checkout of 3a4ad5c, repeating
                                run 28: release 1.2, tagged ``v1.2``
``r30_events_resets.rst``       event handshakes, the enable word and the core reset's hold
                                level laid out; reset-arc and clock checks on sign-off's
                                parasitics; views of release 1.3
``r31_release.rst``             ``make signoff`` of 9f18975 on run 30's databases, repeating
                                run 30's sign-off with its views: release 1.3, tagged ``v1.3``
``r32_release.rst``             ``make signoff`` from a clean checkout of ccdf5e8, repeating
                                run 30: release 1.4, tagged ``v1.4``
``r33_release.rst``             ``make signoff`` from a clean checkout of a81acd7, repeating
                                run 30: release 1.5, tagged ``v1.5``
==============================  ==========================================================
