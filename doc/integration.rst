L2 correlator integration notes
===============================

``l2corr`` is a flat hard block for the chip top. Its outline is an L in a
1.4:1 bounding box whose southeast notch holds the RF front end's ADC and
synthesizer. The present box is 3136 x 2240 um with a 1568 x 1344 um notch.
It is sized from the first synthesis and will shrink as the cell count comes
down, so you take the final outline from the abstract LEF. The block
has no cell, wire, pin or supply strap in the notch, and it keeps a 10 um halo
inside its outline along the notch edges.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Edge
     - Layer
     - Pins
   * - North, at about x = 1336 um
     - Metal2
     - ``core_clk``, ``irq``
   * - Notch north edge, facing the front end
     - Metal2
     - ``smp_clk``, ``smp_valid``, ``smp_data``
   * - West, upper part
     - Metal3
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``
   * - West, below the ring pins
     - Metal3
     - ``ref_clk``, ``pm_stop_req``, ``pm_soft_rst``, ``pm_stop_ack``,
       ``por_n``
   * - West, below the power-manager pins
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. TopMetal2 belongs to the top, which may route over the block on
that layer only.

Supply connection
-----------------

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), which
run north to south, 5 um wide at a 75.6 um pitch per net, over the whole L.
The SRAMs are fed from these straps through the block's Metal5 straps and need
no separate connection.

The top's plan is to run TopMetal2 straps east to west across the block, one
``VDD`` and one ``VSS`` strap every 100 um. You place a TopVia2 array over the
full overlap wherever a top strap crosses a block strap of the same net.
These crossings are the block's supply feed points, and the block's sign-off
uses them as its supply sources. The sign-off takes the top's ``VDD`` straps
on y = 25 + 100k um and its ``VSS`` straps on y = 75 + 100k um, and
``signoff/power_sources.toml`` lists the resulting points (``make
power-sources`` writes it from the floorplan). In the present box there are about 660 per
net: 21 block straps over the west half, which spans the full 2240 um
height, with 22 crossings each, and 22 over the north arm east of the notch
with 9 each.

The block holds its static drop to 3% of the supply per rail, measured from
the crossings to its cells. The drop of the top's grid and package up to the
crossings adds to that, and the top must keep its drop within the rest of
the chip's budget. If the top's strap pitch changes, the block's feed points
move and its drop must be checked again.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Frequency
     - Inside the block
     - What the top provides
   * - ``core_clk``
     - 115 MHz
     - up to 2.7 ns insertion, 0.6 ns skew
     - Chip PLL, driven like ``sg13g2_buf_8``
   * - ``smp_clk``
     - 40.000 MHz
     - up to 2.7 ns, 0.8 ns skew
     - Forwarded by the front end with the samples
   * - ``ref_clk``
     - 26 MHz
     - up to 2.7 ns, 0.8 ns skew
     - TCXO. Runs from power-up and never stops.
   * - ``ring_clk``
     - 25 MHz
     - up to 2.7 ns, 0.8 ns skew
     - Register ring clock

The four clocks are mutually asynchronous. In scan shift all four run at
25 MHz with ``test_mode`` and ``scan_en`` at 1, which opens the root gates
and takes the resets from ``por_n``, so you keep ``por_n`` high while
shifting.

The block stops its domains with its root gates, and you normally leave the
input clocks running. You may stop an input clock only while that domain's
``pm_stop_ack`` is high, and you restart it before lowering the request.
ring_clk must also run while a core stop is in progress, because the core
stops only after the ring side confirms that no request is left.

Stopping an input clock at its source has effects beyond the block's
stop. Without ``smp_clk`` the sample index stops counting, so the stop leaves
no gap record and all channels must be realigned afterwards. Without
``ring_clk`` the slice stops forwarding, and the ring is broken for all
other slices.

Port timing
-----------

These are the external delays that the top must meet at the block's pins.
Inputs are assumed driven like ``sg13g2_buf_4`` and outputs load 20 fF unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Clock
     - Requirement
   * - ``smp_data``, ``smp_valid``
     - smp_clk
     - Valid 1.5 ns to 9.0 ns after the ``smp_clk`` edge at the block's
       pin. Route the samples and ``smp_clk`` from the front end as one
       matched group.
   * - ``ring_in_*``
     - ring_clk
     - Input delay at most 18 ns
   * - ``ring_out_*``
     - ring_clk
     - 18 ns left outside the block
   * - ``pm_stop_req``, ``pm_soft_rst``
     - ref_clk
     - Input delay at most 19 ns, from a power manager on ref_clk
   * - ``pm_stop_ack``
     - ref_clk
     - 19 ns left outside the block
   * - ``irq``
     - core_clk
     - 4.8 ns left outside the block, 50 fF, for the long wire to the CPU
   * - ``scan_in``, ``scan_out``
     - shift
     - 16 ns each way
   * - ``por_n``
     - none
     - Asynchronous and free of glitches
   * - ``test_mode``, ``scan_en``
     - none
     - Static in each mode

Reset and stop sequence
-----------------------

Power-up
~~~~~~~~

#. Hold ``por_n`` low while the supplies ramp and for at least 200 ns after
   they are stable, with ``ref_clk`` running. Keep ``pm_soft_rst`` low.
#. Keep ``pm_stop_req`` low, or raise it before ``por_n`` rises for a
   domain that should stay stopped. Its ack rises once its clock runs.
#. Start ``core_clk``, ``smp_clk`` and ``ring_clk``. Each domain leaves reset
   two edges of its clock after ``por_n`` has risen and its clock runs.
#. The CPU reads ``ID`` over the ring, writes the IF rates,
   ``EPOCH_PERIOD``, ``IRQ_MASK`` and the context words of each channel, and
   sets ``CHAN_ENABLE`` last.

Stopping and restarting a domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Raise ``pm_stop_req[d]`` (0 core, 1 smp, 2 ring) and hold it.
#. Wait for ``pm_stop_ack[d]`` to rise, within 3 us for the core (25 us
   while a replay runs), 1 us for the sample side and 1.5 us for the ring
   side. You may now stop that input clock.
#. To restart, run the input clock again, lower ``pm_stop_req[d]`` and wait
   for the ack to fall, within 0.5 us.

The domains are independent. You can stop them in any order, keep several
stopped at once and restart them in any order. While the core is stopped,
ring requests are answered STOPPED. While the sample side is stopped, no
sample is stored and the lost slots are reported as a gap. While the ring side
is stopped, the slice still forwards all packets but answers none. A core
stop longer than 187 us can push channels out of the sample ring, and those
channels are then held until the CPU realigns them.

Soft reset of a domain
~~~~~~~~~~~~~~~~~~~~~~

#. Raise ``pm_soft_rst[d]`` for at least four ``ref_clk`` cycles. This may
   happen while the domain runs or while it is stopped.
#. Lower it. A running domain leaves reset within about 300 ns. A stopped
   domain stays in reset until it restarts.
#. After a core soft reset all channels are disabled. The CPU rewrites the
   IF rates and ``IRQ_MASK`` and enables the channels again, at their kept
   positions when the reset fell during a stop.

A soft reset never restarts a stopped clock, and ``ref_clk`` has no soft
reset. What each reset clears is given in *L2 correlator interface*,
section Resets.

Hand-off views
--------------

The Makefile builds the views from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The block's layout, including the kit SRAMs by reference
   * - Abstract LEF
     - The L outline with the notch free, signal pins on Metal2 and Metal3,
       supply pins on TopMetal1, and obstructions on Metal1 to TopMetal1
       over the L only
   * - Liberty
     - Port timing models at the slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C) corners, with clock insertion delays as latencies
   * - Netlist
     - The final Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the final routed design
   * - SDC
     - One file per mode, ``func`` and ``shift``, arranged by clock and
       interface
