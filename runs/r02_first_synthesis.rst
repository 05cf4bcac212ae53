Run 02: first synthesis in the flow
===================================

The RTL of the first integration (``SAMPLES_PER_CYCLE`` = 4, 16 channels, 16 scan
chains) was copied at the start of the run and synthesized by the flow at 8.695 ns
against the slow corner. The count leaves out the buffers that synthesis inserts,
because the floorplan step removes them::

    FIGURE synth_cells 188750
    FIGURE synth_buffers 100974
    FIGURE synth_logic_cells 87776
    FIGURE synth_flops 14179
    FIGURE synth_clock_gates 4

With scan twins the cells take 1.71 mm2 against about 0.6 mm2 in the plan, and the
87,776 logic cells are nearly three times the estimate of 31,000 placed cells. The
count by unit is given in the record of run 01. The box was scaled from 2460 by
1760 um to 3248 by 2320 um, so that the flow could be taken through placement on
the real design at the starting utilization of the plan.

============================  ===========  ===========
Item                          Plan         This run
============================  ===========  ===========
Box (um)                      2460 x 1760  3248 x 2320
Cells after scan (mm2)        0.6          1.71
Starting utilization          53%          52.4%
============================  ===========  ===========

Timing repair before placement
------------------------------

The stock flow repairs timing right after the floorplan. On this netlist it was
stopped after 20 minutes, still at WNS -21.9 ns with 18,539 failing endpoints (the
first ends at ``u_corr_core.u_engine0.nco_l1_phase[3]``). Without wires, that
repair sizes on fanout estimates and the figures mean little. The flow now drops
the synthesis buffers at the floorplan (``REMOVE_ABC_BUFFERS``) and repairs timing
only after global placement.

Not checked in this run: placement, the scan chains and every sign-off check.
