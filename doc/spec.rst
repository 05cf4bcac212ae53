L2 correlator specification
===========================

``l2corr`` is the L2 semi-codeless correlator of a dual-frequency GNSS
receiver. It captures 2-bit L1 and L2 samples at 40 MS/s, keeps 204.8 us of
each band in a sample ring, and runs two correlator engines that track 12
dual-frequency channels in blocks of 64 core cycles. In each W-code window of
about 2 us the L1 P(Y) prompt sum gives a soft estimate of the unknown
encryption bit, and the held L2 window sums are released multiplied by it. A
replay unit closes the L2 carrier loop of each channel every 5 ms from stored
L2 prompt products. The CPU reads 1 ms C/A dumps and epoch snapshots over the
register ring and closes the L1 loops itself.

The block is implemented flat in IHP SG13G2 as one sign-off level with seven
kit SRAMs and a 115 MHz core clock. Its outline is an L that wraps around the
RF front end's ADC and synthesizer, which sit in the southeast notch.

The sample format and word packing follow Ledvina et al., *Real-Time Software
Receiver Tracking of GPS L2 Civilian Signals using a Hardware Simulator*,
sections IV and V. The sample rate is deliberately not a small ratio of the
10.23 Mchip/s P-code rate, which avoids the code-tracking error peaks shown in
Tran et al., *The effect of sampling frequency and front-end bandwidth on the
DLL code tracking performance*, section 4.2.

Ports, registers, memory maps and the outcome of each access that can meet
another one are given in *L2 correlator interface*. The supply connection,
the sequence for the top and the hand-off views are given in *L2 correlator
integration notes*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - ``smp_capture``
     - smp_clk
     - Registers ``smp_data`` and ``smp_valid``, packs 16 samples per band
       into a 32-bit word, writes ring port A, counts the 48-bit sample index,
       captures the index at each epoch, publishes the write pointer in Gray
       code and reports gaps.
   * - ``ring_reader``
     - core_clk
     - Streams ring port B of both bands into two 3-word buffers per engine
       and band (current and next block), at each channel's L1 position and
       its L2 position (L1 position plus the L2 offset).
   * - ``scheduler``
     - core_clk
     - Holds each channel's position, checks each block against the sample
       ring window and the gap records, and hands blocks to the engines in
       round robin.
   * - ``engine`` (two)
     - core_clk
     - Carrier NCOs and wipe-off per band, code NCO, C/A and P generators,
       early, prompt and late taps, W-window sums and products, 1 ms C/A
       dumps, 40 us L2 prompt products and epoch snapshots.
   * - ``ctx_store``
     - core_clk
     - Arbiter of the context SRAM for the two engines, the register bridge
       and replay.
   * - ``product_buffer``
     - core_clk
     - The four product SRAMs, a buffer per engine, the read ports of replay
       and the register bridge, and the 5 ms replay kick of each channel.
   * - ``replay``
     - core_clk
     - Rereads 125 products of a channel, rotates them by the carrier
       estimate, discriminates, filters and repeats up to four passes, then
       posts the L2 NCO correction.
   * - ``reg_bridge``
     - core_clk
     - Executes ring requests on registers, context words and products,
       keeps the status counters and drives ``irq``.
   * - ``ring_slice``
     - ring_clk
     - Forwards ring bytes with a fixed latency, matches this slice's
       packets, checks them against the address map and passes requests to
       ``reg_bridge`` as a toggle with held data.
   * - ``timebase``
     - ref_clk
     - Epoch generator and the power-manager interface.
   * - ``clock_reset_ctrl``
     - all
     - Root clock gates, stop controllers, reset synchronizers and the three
       core reset stages.

Samples flow from ``smp_capture`` through the rings to ``ring_reader`` and the
engines. The engines exchange channel contexts with ``ctx_store`` and write
products to ``product_buffer``. Replay reads products and context words and
writes its two context words, which the engines pick up at a later block of
the channel. The CPU reaches the core units through ``ring_slice`` and
``reg_bridge``.

Engine
------

Each engine advances ``SAMPLES_PER_CYCLE`` samples (S below) of both bands per
cycle for one channel. S is 3, and the design then carries 12 channels
(``CHANNELS``). The requirements plan 4 and accept 3 to 6, with 16 channels
above 3. The whole block was synthesized at each allowed value, which gave
76,357, 83,321, 88,758 and 92,185 generic cells for S = 3, 4, 5 and 6
(*Run 01: first synthesis and the choice of SAMPLES_PER_CYCLE*). Every value
lies far above the plan's estimate of about 31,000 placed cells and the count
grows with S, so 3 was chosen as the nearest, and the estimate is corrected to
the measured 76,357 cells (see Cells below). Every unit takes ``CHANNELS`` and
``SAMPLES_PER_CYCLE`` from ``l2corr_pkg``. Register fields keep one bit per
channel for 16 channels, and the bits of channels that do not exist read 0
and ignore writes.

Blocks
~~~~~~

A block is always 60 advancing cycles, that is 60 S samples (180 at S = 3).
It starts at the channel's position P and spans ring words P >> 4 to
(P + 60 S - 1) >> 4, which at S = 3 is 12 words, or 13 when P mod 16 is 13 or
more. A C/A period (40,000 samples) and the shortest epoch period
(1 ms) are far longer than a block, so a block latches at most one dump and
one snapshot.

At every block boundary the engine writes back the channel's state and the
block's dump and rereads the two command words, even when the next block is
for the same channel on the same engine. A swap therefore always reads eight
words (``CMD_CPU``, ``CMD_REPLAY``, ``STATE0`` to ``STATE5``). Its writeback
writes ``STATE0`` to ``STATE5``, then ``DUMP0`` and ``DUMP1`` when the block
latched a dump, which is 6 or 8 words. No swap moves more than eight words
each way.

A snapshot is written outside the swap. When the block's last group leaves
the code-generator stage, the engine loads the snapshot pair into a separate
buffer and writes ``SNAP0`` and then ``SNAP1``. On the engine's context port
these writes come after fill reads and before writeback writes. The
writeback cannot start until the last group has left the pipeline, so the
pair always lands before ``STATE0``, while the channel is still busy. The
buffer is loaded again at the next block end, at least 61 cycles later.

In the rare block that holds both a C/A epoch and the measurement epoch, the
context port therefore still takes ten writes, but only the eight of the
writeback belong to the swap. The swap stays within four cycles and the
snapshot is exact. Ending a block early at the second result is not an
option, because blocks then became as short as a few cycles, the next fill
could not complete in time, and a swap idled the engine for up to 37 cycles.

The next block's eight words are read into a shadow bank from the cycle in
which the engine accepts the offer, and the engine's fill reads go ahead of
its snapshot and writeback writes on its context port. The ring prefetch of the next
block starts when the fourth word has returned. The bank select travels down
the pipeline with the data, and each stage switches when the new channel's
first group reaches it.

``LOAD_BUSY`` and ``SWAP_MAX`` count a cycle in which the NCO stage idles
before a block as a swap cycle only once the accepted next block is at least
21 cycles old. A block offered to an engine that has nothing to run reaches
the NCO stage 13 cycles after the offer on a free context port, and 21
cycles when the other engine takes every other port cycle. That wait is the
engine starting, not a swap, and it counts as idle.

Pipeline
~~~~~~~~

The only one-cycle loops are the NCO phase adders (L1 carrier, L2 carrier and
code), the P and C/A generator advance and the accumulator adders. Each is a
single adder in one stage, and everything that feeds it is registered. The
remaining stages are feed-forward.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Work
   * - NCO
     - Advances the two carrier phases and the code phase by S times their
       rate. Counts chip overflows.
   * - Lane phases
     - Forms each lane's carrier phase and code phase from the NCO values and
       takes S samples of each band from the ring reader.
   * - Code generators
     - Steps the P and C/A generators over the chips of the group and marks
       window closes, dumps and the snapshot per lane.
   * - Wipe-off and taps
     - Looks up the carrier tables and forms I and Q per lane and band.
       Selects the prompt, early and late P chips and C/A chips per lane and
       counts the product interval.
   * - Lane sums
     - Adds the lane products per accumulator, split at a window, dump,
       product or snapshot boundary inside the cycle.
   * - Accumulate
     - Adds the lane sums to the C/A and window accumulators with
       saturation, and closes W windows.
   * - Window products
     - Forms the products of E1 with SPI, SPQ and SEL.
   * - Product sums
     - Adds the window products to ``prod_I``, ``prod_Q`` and ``el_acc``.

Throughput
~~~~~~~~~~

Each channel needs 40 MS/s / 180 = 222,222 blocks per second. Twelve
channels on two engines give 1.333 million blocks per second per engine, and
at 64 cycles a block that is 85.3 million of 115 million cycles, a load of
74.2%. Without swap cycles it would be 69.6%. The limits are 76% and a
longest swap of 4 cycles.

.. list-table:: Workload run, 12 channels with replay
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Planned
     - Measured
     - Limit
   * - Engine load (``engine_load_pct``)
     - 74.2%
     - 70.45%
     - 76%
   * - Longest swap (``swap_cycles``)
     - 4 cycles
     - 2 cycles
     - 4 cycles

Each engine uses its context port for 14 accesses per block, and for 16 or
18 in a block with results, so the two engines together take about 44% of
the context SRAM's cycles. They take about 40% of each ring's port B, at 12
or 13 words per band and block.

Numerics
~~~~~~~~

The engine is defined by sequential processing of one sample at a time. The
RTL processes S samples per cycle and must give identical results, and the
reference model implements this definition. For sample j of a block, the L1
value is ring L1 at the channel position plus j and the L2 value is ring L2 at
the position plus the L2 offset plus j. A sample value is +1 or -1 for
magnitude 0 and +3 or -3 for magnitude 1, negative when the sign bit is set.

#. Carrier phases are 28 bits. The sample uses the current phase, and the
   phase then advances by its rate with wrap.
#. Wipe-off uses p = phase[27:25] with COS = (2, 1, -1, -2, -2, -1, 1, 2) and
   SIN = (1, 2, 2, 1, -1, -2, -2, -1). I = v COS[p] and Q = -v SIN[p], for
   each band.
#. ``code_frac`` (28 bits) is the fraction of the current P chip. A sample is
   the first of its P chip when ``code_frac`` < ``code_rate``. The prompt
   chip is the chip that contains the code phase. The early chip is the chip
   half a chip later and the late chip is the chip half a chip earlier, which
   uses the previous chip's value. After the sample, ``code_rate`` is added
   to ``code_frac``, and an overflow advances the P generator and ``p_in_w``
   by one chip. ``code_rate`` is taken modulo 2^27 (below half a chip per
   sample), which allows at most one overflow per sample.
#. The P code follows IS-GPS-200 section 3.3.2.3 from the generator state
   that the CPU loads. X1B is held when the X1A cycle count is 3749 and X1B
   is in its last state, and the 37-chip X2 hold runs while the X2A cycle
   count is 3750 to 3786. The generators have no end-of-week reset. The
   replica is +1 for chip 0 and -1 for chip 1.
#. The C/A chip is G1[10] xor G2[10]. A C/A chip boundary is the first sample
   of a P chip with ``p_in_w`` mod 10 = 0, and a C/A epoch is such a
   boundary at which G1 is all ones. The early and late C/A chips are those
   that contain the prompt P chip plus 5 and minus 5. Its replica, like the
   P replica, is +1 for chip 0 and -1 for chip 1.
#. A W window is 20 P chips. The window sums are 9-bit signed and saturate:
   E1 = sum of I1 times the prompt P replica, SPI and SPQ the same for I2 and
   Q2, and SEL = sum of I2 times (early minus late P replica) / 2.
#. A window closes on the first sample of a P chip with ``p_in_w`` = 0.
   ``prod_I``, ``prod_Q`` and ``el_acc`` (16-bit, saturating) each add (E1
   times SPI, SPQ or SEL) shifted right arithmetically by 2, and the window
   sums clear.
#. ``prod_count`` counts samples from 0 to 1599. At the sample with
   ``prod_count`` = 1599, after step 7, the product {``prod_I``,
   ``prod_Q``} is sent to the product buffer and both clear. A product
   therefore covers 40 us.
#. At a C/A epoch the dump {PI, PQ, EI, EQ, LI, LQ, ``el_acc``, dump count
   plus 1 modulo 4} is latched, and the C/A accumulators and ``el_acc``
   clear.
#. The C/A accumulators (16-bit) add I1 and Q1 times the prompt, early and
   late C/A replicas. The window sums add as in step 6. Every accumulator
   saturates after each sample, also when the RTL adds three lanes in one
   cycle.
#. When the sample index equals the current epoch index, the snapshot is
   latched with the state before this sample. When a dump falls on the same
   sample, both are latched there, and the dump holds the accumulations
   before the sample.

Within one sample the order is window close (7), product (8), dump (9),
snapshot (11), accumulate (10), and then the NCO advance.

At swap-in the engine takes ``code_rate`` and ``l1_rate`` from ``CMD_CPU``
and records its sequence count when the count differs from the one it
applied last. When the ``CMD_REPLAY`` count differs, it adds
``l2_phase_step`` shifted left by 12 to ``l2_phase`` once and records the
count. The rates and the L2 offset of a block are always those read at its
swap-in.

Replay
~~~~~~

Replay serves kicked channels lowest number first. A kick for a disabled
channel is dropped. For the others replay reads ``CMD_CPU``, ``CMD_REPLAY``,
``REPLAY0`` and ``CFG_CPU``, and stops there without a post when
``replay_enable`` is clear. It then reads the 125 products once per pass. A
replay takes about 2,400 cycles for four passes. A disable cancels the replay
without writing ``CMD_REPLAY``. ``REPLAY0`` can already hold the cancelled
replay's result.

The tables are SIN[i] = round(127 sin(2 pi i / 64)) and COS[i] =
SIN[(i + 16) mod 64]. Phases are 16 bits (one unit is 2^-16 cycle). Each pass
runs as follows, starting from phi = 0 and omega from ``REPLAY0``:

#. For product k (0 is the oldest), theta = phi + k omega with wrap and
   idx = theta[15:10]. I' = (I COS[idx] + Q SIN[idx]) >>> 7 and
   Q' = (Q COS[idx] - I SIN[idx]) >>> 7.
#. A sums products 0 to 61, B sums 63 to 124 and T sums all 125 (24-bit
   signed, I and Q each).
#. e_phi = atan2c(T_Q, T_I). dot = (A_I>>>8)(B_I>>>8) + (A_Q>>>8)(B_Q>>>8),
   cross = (A_I>>>8)(B_Q>>>8) - (A_Q>>>8)(B_I>>>8), and e_w = atan2c(cross,
   dot).
#. omega += ((e_w times 1040) >>> 16) >>> k_freq and phi += e_phi >>>
   k_phase.
#. The passes stop after this one when the magnitudes of e_phi and e_w are
   both below 256, and after four passes in any case.

atan2c(y, x) negates both inputs when x is negative, shifts both right by the
smallest amount that brings them into 16-bit signed range, and runs 12 CORDIC
vectoring iterations on 20-bit values with ATAN[i] = round(atan(2^-i) / (2 pi)
65536). It returns 0 for (0, 0). The 16-bit values are sign-extended to 20
bits, y = 0 counts as positive, and no half turn is added back. The result
lies in -18177 to 18177, the sum of the ATAN table, and passes a quarter turn
(16384) only when the scaled x is at most 9, for example atan2c(1, 0) = 18177.

At the end, phi_end = phi + 125 omega (16-bit wrap), d_rate = (omega times
10486) >>> 12 and ``f_ion`` += d_rate (28-bit wrap). The new ``l2_rate`` is
``l2_if`` plus (((``l1_rate`` - ``l1_if``) times 51067) >>> 16) plus
``f_ion``, with 28-bit wrap, where (``l1_rate`` - ``l1_if``) is a signed
28-bit difference. 51067 / 65536 is 60/77 rounded.
``l2_phase_step`` is +phi_end, because phi_end is the residual phase at the
end of the 125 products and the engine adds the step to its L2 phase. The
negative sign would double the phase error. ``l2_offset`` is copied from
``l2_offset_cpu``. Replay writes ``REPLAY0`` first and then ``CMD_REPLAY``
with the next sequence count.

The scheduler keeps serving a channel while its replay runs, because holding
the channel could push it out of the ring window when several replays are
queued. A post is applied at the swap-in of the first block of the channel
that starts after ``CMD_REPLAY`` is written. Which block that is depends on
the replay queue and on timing, so the model cannot predict it. The model
marks the results that depend on the post, and the testbench checks the
post itself, its application and everything that does not depend on the L2
NCO bit-exact.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Clock
     - Period
     - Source and edge
     - Contents
   * - core_clk
     - 8.695 ns
     - chip PLL, north
     - engines, ring reader, scheduler, context store, product buffer,
       replay, register bridge, interrupt
   * - smp_clk
     - 25.0 ns
     - front end, notch north edge
     - sample capture, ring port A, sample index
   * - ref_clk
     - 38.461 ns
     - TCXO, west, never stops
     - time base, epoch generator, power-manager interface
   * - ring_clk
     - 40.0 ns
     - register ring, west
     - ring slice

All four clocks are mutually asynchronous. In the ``func`` mode each clock
runs at its rate with ``test_mode`` and ``scan_en`` held at 0. In the
``shift`` mode all four clock pins run at 25 MHz with both held at 1. Scan
chains do not cross a domain and need no lockup latch, and no chain
ends on the first stage of a synchronizer.

Each domain has a root clock gate (``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper) next to its clock pin. The gate's enable register, the
stop controller and the synchronizers of the stop request and soft reset run
on the free-running clock ahead of the gate. ``test_mode`` forces the root
gates open. The core, smp and ring gates are held open while their stop
controller is in reset, so the domain reset synchronizer sees the first edges
after ``por_n``. The ref_clk gate opens when the ref_clk power-on reset
synchronizer releases. Everything else in a domain runs on the gated clock,
except the sample index, the write pointer, the epoch capture, the ring byte
forwarding and the held ring request, which run on the free-running clock so
that a stop never hides time or breaks the ring.

Crossings
~~~~~~~~~

A crossing is one of three kinds: a two-flop synchronizer for a level, a
toggle with held data for an event and its word, or a Gray pointer. The
sample write pointer crosses as a 32-bit Gray count, gap records cross through
a four-entry asynchronous FIFO, and ``EPOCH_PERIOD``, the epochs, the ring
error count, ring requests and responses cross as a toggle with held data.

The receiving clock of an event can stop, or be held while its domain is
stopped, so every event stream except ``EPOCH_PERIOD`` (into ref_clk, which
never stops) is a two-phase handshake. The source loads its word and moves its
toggle only when the receiver's toggle has come back, and events that come
meanwhile wait at the source. The time base counts epochs toward the sample
side, which adds the count to the epoch's sequence count, the sample side
keeps its latest epoch for the core, and the ring slice counts malformed
packets (saturating at 65,535) toward ``RING_ERRORS``. Events that reach a
stopped domain are therefore delivered, however many, once its clock runs.

The pointers and toggles of all crossings are reset by ``por_n`` alone. A
soft reset of either side therefore never creates, repeats or loses a
transfer.

Resets
------

Each domain has two resets. The power-on reset of a domain is ``por_n``
released through a two-flop synchronizer on the domain's free-running clock.
It clears the stop controller, the gate enable register, the synchronizers of
the power-manager requests and all state that must survive a soft reset or
run while the domain is stopped. The domain reset is asserted asynchronously
by ``por_n`` low or by the domain's synchronized soft reset, and it is
released by a two-flop synchronizer on the gated clock. In ``test_mode`` both
follow ``por_n`` directly, so scan shift cannot clear a flop.

The core's clear reaches about 12,000 flops, and their outputs reach the state
that the core reset keeps one or two cycles later. The core reset is therefore
asserted a cycle after the synchronized soft reset, whose level
(``core_reset_hold``) holds off every load of that state while it is high: the
enables of the context, product and ring SRAMs, the bridge's held response and
``EPOCH_PERIOD``, the channel positions and the gap FIFO pop. A soft reset
lasts at least one ref_clk cycle, four core cycles, which is longer than the
clear takes to settle.

The core reset must reach both arms of the L and deassert within one cycle at
125 C. Its synchronizer therefore sits at the inner corner and drives three
registered reset stages, each cleared asynchronously by the same raw reset,
and all of them release on the same cycle. ``u_core_rst_north`` serves the
north arm and ``u_core_rst_west`` the west arm. ``u_core_rst_smp`` resets only
the read-capture registers of the two ring SRAMs.

A soft reset of one domain does the following, and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - Cleared
     - Kept
   * - core
     - All core units and registers not kept. All channels become
       disabled. The registers are listed in *L2 correlator interface*,
       section Resets.
     - Context and product SRAM contents, each channel's position in the
       scheduler, the latest epoch (``EPOCH_INDEX``), ``EPOCH_PERIOD`` and
       its toggle, the served toggle and held response in ``reg_bridge``, and
       the stop controller.
   * - smp
     - Input registers and the word packer. The scheduler starts no block
       while the sample side is in reset.
     - Sample index, write pointer, epoch capture and the gap pointers. The
       slots not written during the reset form a gap.
   * - ring
     - The packet decoder and its fetch state.
     - Byte forwarding, the request toggle and held request fields, and the
       stop controller.

The core keeps each channel's position through a core soft reset because the
context SRAM still holds the state written back at that position. After a
core soft reset during a stop, each context is complete and you resume a
channel by writing its kept position to ``POS`` and enabling it. After a core
soft reset while the core runs, a writeback that was in progress can be torn,
so you reinitialize the channels before enabling them.

Because the stop controllers are reset by ``por_n`` alone, a soft reset of a
stopped domain never restarts its clock. A domain that is stopped when its
soft reset ends stays in reset until its clock restarts and two gated edges
have passed.

Stop and restart
----------------

The power manager stops domain d (0 core, 1 smp, 2 ring) by raising
``pm_stop_req[d]`` on ref_clk. The time base registers it at the pin and the
domain synchronizes it into its free-running clock. The domain then drains,
lowers its gate enable and reports stopped, and the flag returns through a
synchronizer to ``pm_stop_ack[d]``. Restart is the reverse. When
``pm_stop_req[d]`` falls, the gate opens, two gated edges pass, and then the
stopped flag clears and the ack falls. The time base holds the registered
request until the stopped flag has returned, so a request that falls before
its ack still completes the stop, and the ack rises before the domain
restarts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Drain
   * - core
     - Flips a drain toggle and lowers core-ready, and the slice refuses new
       requests. The scheduler offers no new block and replay starts no new
       replay. The core finishes the accepted ring request, the current
       block of each engine with its writeback, pending context and product
       writes and a replay in progress. It then waits until the ring side
       echoes the drain toggle, which the ring side does once it has seen
       core-ready low with no request outstanding. The toggle flips only when
       the last drain was echoed. A drain ended by a reset can leave a
       request outstanding and its toggle unechoed, and the next drain then
       waits for that echo.
   * - smp
     - Stops at the next word boundary, or at once while ``smp_valid`` is
       low. A partial word is discarded and counted as a gap.
   * - ring
     - Stops at the end of the packet in progress. Forwarding continues on
       the free-running ring_clk.

A domain that is in reset drains at once. A replay in progress makes the
core drain last up to about 2,400 cycles (21 us). The write count can jump
when the core clock restarts, so the scheduler drops every channel's ready
state at a drain and ignores the results of the first eight cycles after it.
A stop of the core adds to each channel's lag, and the sample ring window
below sets the longest stop that loses no sample.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Instance
     - Macro
     - Use
   * - ``u_ring_l1``, ``u_ring_l2``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - Sample ring per band, 512 words of 16 samples. Port A writes on
       smp_clk and port B reads on core_clk.
   * - ``u_ctx``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Channel contexts, 16 words per channel.
   * - ``u_prod0`` to ``u_prod3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - L2 prompt products, one region of 128 words per channel, 256
       products per channel, two per word.

Each macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and
the BIST inputs off, and captures ``DOUT`` in a register after the macro in
every cycle. A read returns its data two cycles after the request. A mask
bit at 1 writes its data bit. The macro instance inside each wrapper is
``u_mem``.

Each context word has one writer. The bit fields are given in *L2 correlator
interface*, section Context words.

.. list-table:: Context words of channel c (address 16 c + w)
   :header-rows: 1
   :widths: 12 30 58

   * - w
     - Words
     - Writer
   * - 0
     - ``CMD_CPU``
     - register bridge, at any time
   * - 1
     - ``CMD_REPLAY``
     - replay
   * - 2 to 7
     - ``STATE0`` to ``STATE5``
     - engine, at each writeback
   * - 8, 9
     - ``DUMP0``, ``DUMP1``
     - engine, at the writeback of a block with a dump
   * - 10, 11
     - ``SNAP0``, ``SNAP1``
     - engine, after a block with a snapshot and ahead of its writeback
   * - 12
     - ``REPLAY0``
     - replay
   * - 13
     - ``CFG_CPU``
     - register bridge, at any time
   * - 14
     - ``POS``
     - register bridge
   * - 15
     - spare
     - none

The register bridge and replay each own one command word with a sequence
count. The engine records the counts it applied in its state and does not
write a command word. While a channel is disabled and not busy, the register
bridge owns all of its words. A channel is busy while an engine runs it,
while a block is offered to it and not yet accepted, and while replay works
on it. A busy replay does not stop the scheduling of the channel.

When a channel is enabled, the register bridge waits until it is neither busy
nor replay-busy, reads ``POS``, loads the position, restarts the channel's
product slot and its count of products toward the next replay kick (the 5 ms
interval), and sets the enable one cycle later. The state's ``prod_count``
runs on as you loaded it. The scheduler does not serve the channel until the
position load has arrived. A position load during a block in flight makes the
scheduler ignore that block's writeback position. When a channel is disabled,
the block in progress is finished and written back and a replay on the channel
is cancelled without a post.

Sample ring window
------------------

Sample i sits in word slot i >> 4 at lane i & 15. The write pointer
``wr_count`` is the number of the next slot to complete, and it advances once
per 16 smp_clk cycles (400 ns, 46 core cycles) through gaps too. A slot is
written to ring address slot mod 512 only when all 16 samples were captured
with ``smp_valid`` high while the sample side ran out of reset. Otherwise the
slot is a gap, is not written, and the ring keeps the word of 512 slots
earlier there.

The scheduler works on unwrapped 32-bit word counts, in which a lag of more
than one lap stays visible. For a block at L1 position P the L1 span runs
from word P >> 4 to word (P + 60 S - 1) >> 4. The L2 offset in force is read
by the engine at swap-in, after the scheduler has checked the block, and a
replay post can change it between two blocks. The scheduler therefore checks
every block on the L1 span widened by two words on each side, which holds the
L2 span for any L2 offset up to 32 samples (0.8 us, about 240 m of
ionospheric delay). The lag is ``wr_count`` minus the first word of this
span.

A block may be offered when both rules hold on the widened span:

* Its newest word is written, that is last word < ``wr_count``.
* Its oldest word lags the writer by at most 506 words.

The ring reader asserts at the start of each prefetch that the newest word of
both bands is below ``wr_count``, so a simulation stops on any read of a slot
that is not written yet.

The limit of 506 is the 512-word ring less a guard of 2 words and a dispatch
allowance of 4 words. The guard covers the word being packed and the
synchronization of the pointer into core_clk. The allowance covers the wait
from the check to the read of the oldest word, which is at most about 130
cycles (the evaluation sweep, an offer held until the engine accepts it, the
shadow fill and the prefetch queue), while 4 words are 184 cycles.

A channel whose lag exceeds 506 words at an evaluation is in overrun. It is
held, its overrun flag is set, and its lost length is reported as the excess
over 506 of the widened span, in words, saturating at 0xFFFF. It runs again
only after you realign it by disabling it, writing ``POS`` and enabling it.

.. list-table:: Window derivation at S = 3 and S = 6
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Item
     - Words, S = 3
     - Time, S = 3
     - Words, S = 6
     - Time, S = 6
   * - Ring
     - 512
     - 204.8 us
     - 512
     - 204.8 us
   * - Largest L1 lag at an evaluation (506 less 2 for the widened span)
     - 504
     - 201.6 us
     - 504
     - 201.6 us
   * - Largest block span (180 or 360 samples)
     - 13
     - 5.2 us
     - 24
     - 9.6 us
   * - Smallest lag at which a block can be offered (span + 2)
     - 15
     - 6.0 us
     - 26
     - 10.4 us
   * - Longest wait for a dispatch, ``CHANNELS`` + 1 blocks on two engines
       (13 blocks in 448 cycles at S = 3, 17 blocks in 576 cycles at S = 6)
     - 10
     - 3.9 us
     - 13
     - 5.0 us
   * - Lag of a tracking channel (smallest lag plus the dispatch wait)
     - 15 to 25
     - 6.0 to 10.0 us
     - 26 to 39
     - 10.4 to 15.6 us
   * - Largest lag at enable under full load (504 less the dispatch wait)
     - 494
     - 197.6 us
     - 491
     - 196.4 us
   * - Longest core stop (504 less the largest tracking lag, the dispatch
       wait and 1 for the restart)
     - 468
     - 187 us
     - 451
     - 180 us

A channel that is behind catches up, because it advances 11.25 words per
block (22.5 at S = 6) and is served at least once per 10 words of time (13
at S = 6). A channel therefore tracks between 15 and 25 words behind the
writer at S = 3. You can place it anywhere from ahead of the writer, where it
waits for its samples, to 494 words behind ``WR_COUNT`` (491 at S = 6) at
the moment the enable is executed.

During a core stop each channel's lag grows by one word per 400 ns. The
longest stop that loses no sample, counted from ``pm_stop_req[0]`` rising to
its fall, is 187 us (21,500 core cycles), and 180 us (20,700 core cycles) at S
= 6. After a longer stop the channels whose lag exceeds the limit are held in
overrun with their lost length.

Gaps
~~~~

Each stretch of slots that were not written leaves a gap record {start word
count, length in words}, pushed toward the core when the stretch ends or
reaches 65,535 words. The core keeps the last four records and checks one of
them per evaluation sweep. A channel's gap flag is set when the evaluation
finds that a block's widened span reaches a record, and the block still runs.
A gap that lies wholly before the widened span of the channel's first block
after an enable is not flagged. The channel keeps the length of the newest gap
that it crossed. A channel that crosses a gap older than the last four records
is not flagged.

The records cross through a four-entry FIFO, which the core does not read
while its clock is stopped or it is in reset. A record that finds the FIFO
full waits in sample capture with its end at its last unwritten slot, and it
is pushed once the FIFO has room. A further stretch that ends while a record
waits is merged into it, and the record then runs from the first slot of the
waiting stretch to the last slot of the new one, up to 65,535 words. During
one core stop or reset the first four stretches therefore keep exact records,
and all later ones share a fifth. Every unwritten slot lies in a record, and
a written slot lies in one only when it falls between merged stretches. The
merged record cannot hold two stretches apart, so it reports the written
slots between them as a gap.

The epoch capture also runs on the free-running smp_clk. An epoch that
falls inside a stop or a sample-side reset is captured at its true index,
which is the index of the first sample captured after the epoch reaches
smp_clk. The shortest epoch period, 1 ms, exceeds the 204.8 us ring, and each
tracking channel reaches one epoch's index before the next epoch replaces it.

Product buffer
--------------

Channel c uses SRAM c mod 4 and its region c / 4 of 128 words, so three
regions of each SRAM are used at 12 channels and four at 16. Its product k
goes to slot k mod 256 counted from the enable, in word (c / 4) times 128
plus slot >> 1, in the low half for an even slot and the high half for an
odd one.

Each engine hands its products to a buffer of its own, and one write stage
serves both buffers, engine 0 first, with one product written per cycle
across the four SRAMs. An SRAM that is not being written serves one read, a
register bridge read before a replay read. Replay requests again until it
is served. A channel emits at most one product per 1600 samples, so the
engines are never held by the product buffer in normal operation.

After the 125th new product of a channel has been written to its SRAM, the
product buffer kicks replay with the channel and its oldest slot (write slot
minus 124). The 125 slots of a kick are not written during the replay,
because the engine needs 131 more products (5.24 ms) to reach them, and the
replays of all 12 channels at four passes take about 0.25 ms.

Register ring
-------------

The CPU reaches the block through a byte-wide register ring on ring_clk. A
packet is 14 bytes with ``ring_in_frame`` high. The slice forwards each byte
from ``ring_in`` to ``ring_out`` two ring_clk cycles later, changes only the
status and read-data bytes of this slice's packets, and answers each request
once. It checks the address against the map, so a request outside the map or
a write to a read-only register is answered ERROR and never reaches the core.
A write or read request crosses to the core as a toggle with held data and
is executed once. The slice answers a later fetch with the result. While the
core is draining, stopped or in reset, the slice refuses requests with a
status that says so, and the core stops only when no accepted request is
left. The packet format, statuses and address map are given in *L2
correlator interface*.

The register bridge serves one request at a time. A ``CHAN_STATUS`` or
``CHAN_LOST`` read waits until the scheduler's evaluation sweep reaches the
channel, which takes at most ``CHANNELS`` + 1 cycles, and every response
leaves the bridge one cycle after the request completes.

Floorplan
---------

The die is an L in a 1.4:1 bounding box. The front end's ADC and synthesizer
fill the southeast notch, which takes 30% of the box, and a 10 um halo around
the notch stays empty. The notch carries no cell, wire, pin or grid, and the
abstract LEF shows the L.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - North edge
     - ``u_ctx`` at the west end (x from about 40 to 824 um), then
       ``u_ring_l1`` and ``u_ring_l2`` at the east end above the notch (x
       from about 1847 to 3228 um), all with pins facing south. core_clk
       and ``irq`` sit in the gap at about x = 1336 um with the core_clk
       root gate below the pin.
   * - North arm
     - The ring reader under the rings, the two engines side by side across
       the inner corner, the context arbiter under ``u_ctx``, the core reset
       synchronizer at the inner corner, and sample capture with the smp_clk
       root gate and stop control along the notch north edge.
   * - West arm
     - ``u_prod0`` to ``u_prod3`` along the west edge in two pairs whose pins
       face a common channel, with the product buffer and replay east of them.
   * - West edge, north arm
     - Ring slice, time base, power-manager interface, the ring_clk and
       ref_clk root gates and stop control, and the test ports.

Read data that crosses from an SRAM to the far engine is registered at the
macro and again at the engine, which gives the wire a full cycle.

Budgets
-------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is sized for 53% utilization, counting standard cells after scan
insertion and the seven SRAMs over the L-shaped core. The SRAMs take
2 x 685.49 x 219.77 + 4 x 784.48 x 191.34 + 784.48 x 118.78 um2 = 0.995 mm2.

For a box of width 1.4 H and height H with a notch of 0.5 W by 0.6 H, the L
is 0.7 x 1.4 H^2 = 0.98 H^2. The flow keeps a 10 um margin inside the die
edge and a 10 um halo along the notch's two inner edges, which together take
about 48 H um2 (H in um), so the core area is 0.98 H^2 - 48 H.

The first estimate assumed about 0.6 mm2 of cells and gave a 2460 x 1760 um
box. The synthesis of the 12-channel design in the flow gives 1.342 mm2 of
cells without the synthesis buffers and 0.201 mm2 of growth from scan flops,
so the core must hold (1.342 + 0.201 + 0.995) / 0.53 = 4.79 mm2. That gives
H = 2.24 mm, and the box is 3136 x 2240 um with a 1568 x 1344 um notch. The
core L is 4.791 mm2, and the starting utilization is 53.0% (*Run 08: placed
timing met at 12 channels*). The box will shrink when the cell count comes
down toward the estimate.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The figures are from the kit's SRAM Liberty files. The clock-to-output times
are at the smallest slew and load of the slow tables (1.08 V, 125 C). The
capture flop's setup is 0.34 ns at slow, and the 5% derate applies to the
clock-to-output.

.. list-table:: Read path at 8.695 ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Clock to output
     - Slack, aligned clocks
     - Slack, SRAM 0.3 ns early
     - Largest table value
   * - 2P 512x32
     - 6.56 ns
     - 1.21 ns
     - 1.51 ns
     - 6.86 ns
   * - 1P 512x64
     - 6.42 ns
     - 1.35 ns
     - 1.65 ns
     - 6.73 ns
   * - 1P 256x64
     - 5.15 ns
     - 2.69 ns
     - 2.99 ns
     - 5.46 ns

Slack is 8.695 less the 0.26 ns uncertainty, the derated clock-to-output and
the setup. What remains must carry the wire from ``DOUT`` to its capture flop,
so no logic stands there and the flop is placed at the pin. The setup
requirement of each SRAM input is negative or below 1 ns, and the input side
is not critical for setup.

The input hold requirement is the binding one. It is up to 1.38 ns on the
address and 1.22 ns on data and mask at slow, and 0.64 ns and 0.48 ns at fast
(1.32 V, -55 C in the SRAM Liberty). Each SRAM clock pin is therefore clocked
up to 0.3 ns before its neighbouring flops, and delay cells make up the rest.
With a flop clock-to-output of 0.27 ns at slow (0.12 ns at fast), derated by
5% early, and 50 ps of hold uncertainty, an address input needs 0.87 ns of
added delay at slow (0.28 ns at fast) and a data or mask input 0.71 ns (0.12
ns at fast). One ``sg13g2_dlygate4sd3_1`` gives 0.54 ns to 1.0 ns at slow.
Address bits therefore take two cells, and data and control bits one. With
about 500 driven SRAM inputs (ring and context masks tied, product masks
driven by two registers per SRAM), this adds 500 to 1,000 delay cells.

Core reset deassertion
~~~~~~~~~~~~~~~~~~~~~~

The hop from the core reset synchronizer at the inner corner to each of the
three stages has 5 ns, several times the 1.5 ns that 3 mm of buffered wire
takes. Each stage then has one cycle to all flops in its region: 8.695 ns less
0.26 ns of uncertainty, 0.35 ns of clock-to-output and 0.4 ns of recovery
leaves 7.7 ns for the buffer tree. Recovery and removal are checked on each
asynchronous reset at both corners.

Port budgets
~~~~~~~~~~~~

The external delays are the sign-off limits. Ports are timed against the mean
clock arrival at their registers, except the sample inputs, which are timed
against the smp_clk pin because the front end forwards that clock with the
data.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 12 34

   * - Ports
     - Clock
     - External delay (max, min)
     - Setup uncertainty
     - Inside the block
   * - ``smp_data``, ``smp_valid``
     - smp_clk, 25 ns
     - 9.0, 1.5 ns at the pin
     - 0.75 ns
     - 15.25 ns plus the capture clock latency for setup. For hold, the
       path from the pin to the capture flop must be longer than that
       latency minus 1.45 ns plus the flop's hold time. Keep the latency
       below about 1.4 ns, or add delay on the inputs.
   * - ``ring_in_*``
     - ring_clk, 40 ns
     - 18.0, 0 ns
     - 1.2 ns
     - 20.8 ns to the first register
   * - ``ring_out_*`` (20 fF)
     - ring_clk, 40 ns
     - 18.0, 0 ns
     - 1.2 ns
     - 20.8 ns from the last register
   * - ``pm_stop_req``, ``pm_soft_rst``
     - ref_clk, 38.461 ns
     - 19.0, 0 ns
     - 1.154 ns
     - 18.3 ns to the pin registers
   * - ``pm_stop_ack`` (20 fF)
     - ref_clk, 38.461 ns
     - 19.0, 0 ns
     - 1.154 ns
     - 18.3 ns from the registers
   * - ``irq`` (50 fF)
     - core_clk, 8.695 ns
     - 4.8, 0 ns
     - 0.26 ns
     - 3.64 ns for clock-to-output, the output buffer and the wire
   * - ``scan_in``, ``scan_out``
     - shift, 40 ns
     - 16.0, 0 ns
     - 1.2 ns
     - 22.8 ns

``irq`` is the only tight port. Its register sits beside the pin in the
core_clk gap, where about 0.8 ns of the 3.64 ns is used. Port registers must
also sit near their domain's mean clock arrival, which the sign-off checks.
``por_n`` is asynchronous and enters only reset synchronizers. ``test_mode``
and ``scan_en`` are static in each mode.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Each clock must reach its sinks within 2.7 ns, root gate included, at all
corners. From the core_clk root gate the trunk runs about 1.9 mm to the east
end of the north arm and about 2.6 mm to the lower product SRAM channel. With the
platform's clock wire (2.49 ohm/um and 0.145 fF/um) repeated every 500 um by
``sg13g2_buf_8``, a section takes about 0.23 ns at slow.

.. list-table:: core_clk insertion estimate at slow
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Delay
   * - Pin to root gate
     - 0.15 ns
   * - Root gate
     - 0.30 ns
   * - Trunk, 2.6 mm in 500 um sections
     - 1.20 ns
   * - Distribution, five levels at fanout 8 for about 13,000 sinks
     - 1.00 ns
   * - Total against 2.7 ns
     - 2.65 ns

The margin is only about 0.05 ns in a 3248 x 2320 um box, a little more in the present 3136 x 2240 um box, and it grows
back to about 0.2 ns when the box shrinks toward the first estimate. The
trunk therefore runs on Metal4 and Metal5, and the root gate sits right below
the pin. The other clocks serve small regions
next to their pins and are estimated at 1.0 to 1.5 ns.

Skew is at most 0.6 ns on core_clk and 0.8 ns on the others, SRAM clock pins
included. The tree balances the 0.3 mm to 2.6 mm branches with delay on the
short ones. The SRAM clock pins sit at the early end of the window, up to
0.3 ns ahead of the flops that drive and capture their pins, and the flops
next to each SRAM keep the rest of the window. The project's clock
measurement script reports insertion delay and skew at both corners on the
routed design.

Static drop
~~~~~~~~~~~

The static drop is at most 3% per rail, 36 mV at the typical 1.2 V supply at
which the sign-off evaluates power. This is the block's share, measured
from the supply feed points, and the top's drop adds to it. The block is fed
where the top's TopMetal2 straps cross the block's TopMetal1 straps, 100 um
apart along each TopMetal1 strap. Those crossings are given to the sign-off as
the supply sources.

The grid has Metal1 rails on each row, TopMetal1 vertical straps 5 um wide
at a 75.6 um pitch per net joined to the rails by via stacks, and Metal5
straps over the SRAMs that cross their Metal4 supply pins and rise to
TopMetal1. For a design current of 100 mA, taken until the
sign-off power figure is available, the estimate is as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Drop
   * - TopMetal2 to TopMetal1 via at a feed point (0.15 mA, two cuts)
     - 0.2 mV
   * - TopMetal1 strap, 50 um to the nearest feed point
     - below 0.1 mV
   * - Via stack from TopMetal1 to Metal1 (11 uA, about 84 ohm)
     - 0.9 mV
   * - Metal1 rail, 38 um to the nearest stack
     - 0.1 mV

The total is about 1.3 mV against 36 mV. A local current density ten times the
average still passes. The estimate assumes a uniform current and is
replaced by the sign-off figure.

Cells
~~~~~

The plan's estimate of about 31,000 placed cells, of which 500 to 1,000 are
SRAM hold delay cells, is corrected to the measured size: 76,357 synthesized
cells at S = 3 (*Run 01: first synthesis and the choice of
SAMPLES_PER_CYCLE*). The estimate cannot be met with ``SAMPLES_PER_CYCLE`` at
the bottom of its range, and no function is cut or logic added to move the
count. In that synthesis the two engines and the scheduler hold about 72% of
the cells, mostly the per-sample saturating lane sums, the three copies of the
384-bit channel state in each engine, and the per-channel positions, status
multiplexers and gap history in the scheduler. Sign-off counts the logic
cells without buffers and ties (75,288 in run 15) and holds them to its own
bound of 93,000.

Verification
------------

The reference model, the test cases it generates and the self-checking
testbench follow this specification. The testbench runs are ``workload``,
``stop_restart``, ``stop_restart_reset``, ``reset_core``, ``reset_smp``,
``reset_ring``, ``ring_access``, ``test_mode``, ``epoch_replay``, ``review``,
``gaps`` and ``delay_range``, and all twelve pass on the 12-channel design.
The cases of the RTL review (F1 to F4) run as the last part of ``review``, and
the ``epoch_dump`` case as the last part of ``epoch_replay``. Each of them can
also be run alone by its own name. The project's own scripts add the
four-state Icarus run, the scan flush through each chain, the clock
measurement and the floorplan check. The design review table names the run
that covers each finding.

Two results depend on clock-domain timing that the model does not simulate.
The epoch index lands a few samples from the index that the model assumes
(6 samples in the present cases), so the testbench finds the common offset
and compares the snapshots there. A replay post lands at a block that
depends on the replay queue (4 blocks after the earliest possible one in the
workload run), so the testbench checks it as described under Replay.
