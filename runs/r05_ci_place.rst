Run 05: the CI placement
========================

``make ci-place`` takes the RTL from synthesis through global placement in
``build/ci-place`` and then runs the placed checks in both modes,
``check_endpoints.py``, ``check_floorplan.tcl`` and ``signoff run --early`` on
``3_3_place_gp.odb``. It places without the timing-driven and routability-driven
passes, so that the run stays near the 20 minutes that CI aims at. This record
covers its first three runs on the RTL of run 04, from an empty ``build/ci-place``,
with the floorplan fixes of run 04 in.

Time
----

===================================  =========
Step                                 Time (s)
===================================  =========
Synthesis                            397
Floorplan, SRAMs, grid               82
Global placement                     172
Placed checks and floorplan check    67
Early sign-off (4 jobs)              200
Total, with make                     918
===================================  =========

Synthesis and the early sign-off take two thirds of the time. The timing-driven
global placement of run 04 took 701 s on the same netlist.

First run: the grid check
-------------------------

The first run failed in ``check_placed``::

    check_placed: PASS supply_pins 0 supply pins on no net
    [WARNING PSM-0039] Unconnected instance _217494_/VDD at location (18.355um, 1295.817um).
    check_placed: FAIL grid_VDD check_power_grid PSM-0069
    make: *** [flow/flow.mk:78: ci-place] Error 2

Every supply pin is now on its net, so the ``global_connect`` after global placement
works. ``check_power_grid`` traces shapes, though, and a cell that global placement
has not yet put on a row does not touch a rail. In CI the check now runs with
``-floorplanning``, which traces the grid and the fixed SRAMs only, and says so.
The full trace stays in ``make place``, after legalization.

Second run: the halo
--------------------

The second run failed in ``check_floorplan``::

    check_floorplan: FAIL notch_cells 42 instances in the notch or its halo input1344 input1343 input1342 input1341 input1340

The halo is now a placement blockage, but global placement lets cells overlap a
blockage by up to one bin (12.3 by 8.7 um). The sample input buffers sit against
the halo under their pins, and flops next to the west edge of the notch reach 3 um
into it. On a global placement the check now holds cell centres out of the notch
itself and checks that no row enters the notch or its halo. Cell boxes are held out
of the halo on the placed database, as before.

Third run
---------

The third run passed every check::

    check_placed: 7 passed, 0 failed        (func, then the same in shift)
    check_endpoints: PASS every endpoint is timed in some mode
    check_floorplan: PASS notch_rows 0 rows in the notch or its halo
    check_floorplan: PASS notch_cells 0 cell centres in the notch
    check_floorplan: PASS scan_chains 24 chains (24 in the RTL) hold 13948 of 13948 flops, longest 619 (at most 700), broken 0
    check_floorplan: 15 passed, 0 failed
    SIGNOFF PARTIAL l2corr (not signed off): 4 passed; not applicable: placement

Failure checks
--------------

Each new or changed item was seen to fail once. ``make ci-checks`` on the global
placement database of run 04, whose buffers were not yet connected, stopped the
make at the first ``check_placed`` (24,872 supply pins on no net). ``check_floorplan``
with ``SCAN_CHAINS`` set to 16 in a copy of the package failed::

    check_floorplan: FAIL scan_chains 24 chains (16 in the RTL) hold 13948 of 13948 flops, longest 619 (at most 700), broken 0

and it failed ``macro_pins_facing`` on run 04, whose product SRAMs faced in pairs.

Not checked: the CI placement is not timed, and the early sign-off judges no slack.
