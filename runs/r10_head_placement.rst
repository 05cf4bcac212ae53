Run 10: the channel blockage with the two-half Gray conversion
==============================================================

Run 10 places the RTL of commit 72a878f with the flow of commit 9bf543b, which adds
the placement blockage over the product SRAM channels of run 09 to the settings of
run 08 (``make place-only`` and ``make place-report``, 6 threads, in a work
folder of its own). It is the placement of the present state of the repository.

===================================  ====================  ================  ================
Figure                               Target                Run 08            Run 10
===================================  ====================  ================  ================
core_clk setup WNS (ns)              no worse than -0.43   +0.179            -0.168
core_clk setup TNS (ns)                                    0.000             -0.168
SRAM read paths (ns)                 met                   +1.179            +0.783
Hold WNS, slow and fast (ns)         met                   +0.015, +0.015    +0.015, +0.006
Congested routing cells              none                  2,013             180
Placed cells                                               87,838            88,243
Utilization over the L                                     55.0%             55.0%
===================================  ====================  ================  ================

The congestion count is the number of routing cells that the global route of
``make place-report`` lists in its congestion report. The blockage cut it by a
factor of eleven, as in run 09, and the timing target still holds. The one failing
endpoint is again the converted write count::

    u_wr_count_sync.count[0]$_DFF_PN0_/D    7.97    8.14    -0.17 (VIOLATED)

The second stage of the conversion, a 16-bit prefix XOR under the upper parity,
is mapped as a chain again. It is the next RTL change to make, with the
replay's arctangent (+0.18 ns in run 08) after it. ``check_floorplan`` passed
all 15 items. No clock tree or routing was run.
