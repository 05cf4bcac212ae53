L2 correlator reset and clock stop sequence
===========================================

``l2corr`` has four clock domains. ref_clk runs from power-up and never stops.
core_clk, smp_clk and ring_clk each pass through a root clock gate next to
their pin, and each of these three domains has its own soft reset and its own
stop handshake with the power manager on ref_clk. ``por_n`` resets the whole
block. Every reset is asserted asynchronously and released through a
two-flop synchronizer on its own clock. ``por_n`` may change at any time. The
``pm_*`` pins are registered on ref_clk and must meet their 19 ns budget
against it, but they need no relation to the other clocks. The domains are
indexed 0 for core, 1 for smp and 2 for ring in ``pm_stop_req``,
``pm_stop_ack`` and ``pm_soft_rst``.

Each domain keeps a small part on its free-running clock, ahead of the root
gate: the power-on reset synchronizer, the stop controller, the synchronizers
of the stop request and the soft reset, and the state that must not stop
(the sample index, the write pointer and the epoch capture on smp_clk, and the
byte forwarding and held ring request on ring_clk). The rest of the domain
runs on the gated clock.

Power-on
--------

#. Hold ``por_n`` low while the supplies ramp, with ref_clk running, and keep
   it low for at least 8 ref_clk cycles after they are stable, the length that
   the testbench simulates. Keep ``pm_soft_rst`` low. Keep ``pm_stop_req``
   low, or high for a domain that should start stopped.
#. Raise ``por_n``. The other clocks may already run or start later. Each
   domain leaves reset on the edges of its own clock that follow the rise of
   ``por_n``, as the table below gives.
#. Send the first ring packet after the ring side and the core are out of
   reset. The CPU then reads ``ID``, writes the IF rates, ``EPOCH_PERIOD``,
   ``IRQ_MASK`` and the context words of each channel, and sets
   ``CHAN_ENABLE`` last.

A domain whose ``pm_stop_req`` is high when ``por_n`` rises stops as soon as
its synchronizers release, and its ack rises once its clock has run that far.

.. list-table:: Release after ``por_n`` rises
   :header-rows: 1
   :widths: 16 40 44

   * - Domain
     - Out of reset after
     - Note
   * - ref
     - 2 ref_clk edges
     - The ref_clk root gate then opens, and the ``pm_*`` pins are
       registered from the next ref_clk edge.
   * - smp
     - 2 smp_clk edges
     - The value captured at smp_clk edge k + 2 is sample k.
   * - ring
     - 2 ring_clk edges
     - Bytes are forwarded from then on.
   * - core
     - 3 core_clk edges
     - The synchronizer at the inner corner of the L takes 2 edges and the
       three registered stages for the arms take the third. Core-ready rises
       one edge later, and the ring side sees it within 3 ring_clk cycles.

The testbench holds ``por_n`` low for 8 ref_clk cycles, with smp_clk held,
and waits 6 ring_clk cycles before the first ring packet. Every run of
``tb/l2corr_tb.sv`` starts this way.

Stopping and restarting a domain
--------------------------------

The handshake is four-phase for each domain.

#. Raise ``pm_stop_req[d]`` and hold it.
#. Wait for ``pm_stop_ack[d]`` to rise. The domain has then drained, its root
   gate is closed and no transfer is in flight. The ack rises within 3 us for
   the core (25 us while a replay runs), 1 us for smp and 1.5 us for ring.
#. To restart, lower ``pm_stop_req[d]`` and keep it low until
   ``pm_stop_ack[d]`` falls, within 0.5 us. The root gate opens and two
   gated edges pass before the ack falls.

The domains are independent. You can stop them in any order, keep several
stopped at once and restart them in any order. A request that is lowered
before its ack rose is not lost: the domain completes the stop, raises the
ack and then restarts.

The root gate stops the domain, so you normally leave the input clock
running. If you also stop the input clock, stop it only while the ack is high
and run it again before you lower the request, because the stop controller
sees the request fall on that clock. Note that without smp_clk the sample
index stops counting, so the stop leaves no gap record and every channel must
be realigned, and that without ring_clk the slice stops forwarding and breaks
the ring for the other slices. ring_clk must run during a core stop, because
the core stops only after the ring side has confirmed that no request is
outstanding. A core stop longer than 187 us pushes channels out of the sample
ring, and they are held until the CPU realigns them.

.. list-table:: Clock edges inside the handshake
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Edges
   * - Request reaches the stop controller
     - 1 ref_clk edge at the pin, then 2 edges of the domain's free clock
   * - Gate closes once drained
     - 1 edge of the domain's free clock
   * - Stopped flag reaches ``pm_stop_ack``
     - 2 ref_clk edges in the synchronizer, 1 at the output register
   * - Gate opens after the request falls
     - 1 ref_clk edge and 3 edges of the domain's free clock, then 2 gated
       edges before the flag clears

Soft reset of a domain
----------------------

#. Raise ``pm_soft_rst[d]`` for at least 4 ref_clk cycles, while the domain
   runs or while it is stopped. The domain reset asserts 1 ref_clk edge and 2
   edges of the domain's free clock after the pin rises.
#. Lower it. A running smp or ring domain leaves reset 1 ref_clk edge and 4
   of its own clock edges later, and the core after 1 ref_clk edge and 5
   core_clk edges. A stopped domain stays in reset until it restarts and its
   synchronizer has seen 2 gated edges (3 for the core).
#. After a core soft reset every channel is disabled. The CPU rewrites the IF
   rates and ``IRQ_MASK`` and enables the channels again. After a reset
   during a stop each channel resumes at its kept position, written back to
   ``POS``. After a reset while the core ran, the channels are reinitialized.

A soft reset never restarts a stopped clock, because the stop controllers are
reset by ``por_n`` alone. ref_clk has no soft reset. What each reset clears
and keeps is listed in *L2 correlator interface*, section Resets.

Ports during a reset or a stop
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - Domain in reset
     - Domain stopped
   * - ``irq``
     - Low during ``por_n`` and after a core soft reset
     - Holds its value
   * - ``ring_out_data``, ``ring_out_frame``
     - Low during ``por_n``. In a ring soft reset bytes are still
       forwarded, and a packet for this slice that starts in the reset leaves
       with its status byte as sent.
     - Bytes are still forwarded, and a packet for this slice leaves with its
       status byte as sent.
   * - Ring requests to the core
     - Answered RESET while the core is in reset
     - Answered STOPPED while the core drains or is stopped
   * - ``pm_stop_ack``
     - Low during ``por_n``. A soft reset does not change it.
     - High
   * - ``smp_data``, ``smp_valid``
     - Not captured in an smp reset. The sample index counts on, and the
       lost slots form one gap.
     - Not captured. The sample index counts on while smp_clk runs, and the
       lost slots form one gap.
   * - ``ring_in_data``, ``ring_in_frame``
     - Forwarded, as above
     - Forwarded, as above
   * - ``pm_stop_req``, ``pm_soft_rst``
     - Registered on every ref_clk edge once the ref domain is out of
       ``por_n``
     - Always registered, because ref_clk never stops
   * - ``scan_out``
     - Follows the last flop of its chain. Read it only in shift.
     - As in reset

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Runs (``+test=``)
   * - Power-on
     - every run, ``gaps`` for the sample index origin
   * - Stop and restart of all three domains in every order, with and
       without a soft reset during the stop
     - ``stop_restart``
   * - Core stop
     - ``ring_access``, ``epoch_replay``, ``review``, ``gaps``,
       ``delay_range``
   * - smp stop
     - ``reset_smp``, ``gaps``
   * - Ring stop, and a ring soft reset during it
     - ``review``
   * - Core soft reset while running
     - ``reset_core``
   * - smp soft reset while running
     - ``reset_smp``, ``gaps``
   * - Ring soft reset while running
     - ``reset_ring``, ``review``
   * - No unknown on a control output through stops and resets
     - ``stop_restart`` and ``workload`` under Icarus (``make icarus``)

The testbench never stops an input clock during a stop, and it never holds a
soft reset for less than 6 ref_clk cycles, so these two cases are not
simulated.
