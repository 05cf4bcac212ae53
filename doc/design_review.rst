Design review
=============

The plan was reviewed twice against the requirements before design work. The
first review gave findings R1 to R11 and the second gave six further cases,
S1 to S6. An independent review of the frozen RTL then gave F1 to F4, which
were fixed after the freeze, and the weakness W2 found in testing was fixed
with them. Each row gives the failing case, its severity, the fix that the
specification now contains or the reason for none, and the run that covers
it. Testbench runs are named by their ``+test`` argument, and all twelve runs
of the bench pass on the 12-channel design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - An engine reads channel 5's command word into its shadow bank and
       clears it at writeback about 120 cycles later. A replay correction or
       CPU rate write posted in between is erased, about one post in four to
       six, and the swap grows to nine words.
     - high
     - Every context word has one writer. The register bridge and replay
       each own a command word with a sequence count. The engine records
       the counts it applied in its state and never writes a command word.
       A swap reads eight words and writes 6 or 8 (see W2 below).
     - ``+test=review``: sixteen ``CMD_CPU`` posts at stepped phases of the
       block, each read back and applied, final context compared with the
       model. ``+test=epoch_replay``: a replay command posted
       before the enable is applied once
   * - R2
     - A channel with several blocks of backlog is handed to engine 1 while
       engine 0 still runs it, from the context before engine 0's
       writeback. The same samples are correlated twice and two writebacks
       race.
     - high
     - A channel is busy from the offer of a block until its writeback is
       accepted, and while replay works on it. The scheduler skips busy
       channels.
     - ``+test=review``: a 30 us core stop leaves the single channel
       several blocks behind, context compared with the model
   * - R3
     - With five stages between the NCO and the accumulators and a
       whole-bank switch, a swap idles the engine for 6 to 7 cycles and the
       load rises to about 77%.
     - high
     - The bank select travels with the data and each stage switches when
       the new channel reaches it. Each engine has two prefetch buffers per
       band, and every block runs its full 180 samples. ``SWAP_MAX`` counts
       the cycles in which the NCO stage idles (see W3 below).
     - ``+test=workload``: load 70.45% against 76% and longest swap 2
       cycles against 4
   * - R4
     - With core_clk stopped, a CPU write leaves the slice's request
       unanswered forever, and a following ring stop is not acknowledged. A
       core soft reset that clears the acknowledge after the write ran makes
       the write run again.
     - high
     - A core-ready level crosses into ring_clk, and while it is low the
       slice answers STOPPED or RESET and takes nothing. Requests are
       toggles, and the served copy and the held result are reset by
       ``por_n`` alone. The drain refuses new requests and finishes the
       accepted one.
     - ``+test=review``: a write at twelve offsets around the start of a
       core drain, and the ring stop behind the stopped core.
       ``+test=reset_core``: requests around a core soft reset.
       ``+test=ring_access``: STOPPED and RESET statuses
   * - R5
     - A sample-side soft reset clears the Gray pointer at 0x1FF, and the
       core's synchronizer captures 0x100 for one cycle. The scheduler
       starts blocks on 170 words of stale data, and the sample index
       restarts while the contexts hold the old count.
     - high
     - The pointer and the index are reset by ``por_n`` alone. The soft
       reset clears the input registers and the packer, a sample-side reset
       level holds the scheduler, and the unwritten slots form a gap.
     - ``+test=gaps`` and ``+test=reset_smp``: sample-side soft reset in
       mid-traffic, one gap record, monotonic ``WR_COUNT``, gap reported by
       every channel
   * - R6
     - The index ran behind the root gate. A 10 us stop left no gap,
       all channels continued 102 P chips out, and an epoch in the stop was
       captured 10 us late. With ``smp_valid`` low in mid-word the drain
       waited for the rest of the word and the ack did not rise.
     - medium
     - The index and the epoch capture run on the free-running smp_clk.
       Each unwritten stretch leaves a gap record. The drain ends at a word
       boundary, or at once while ``smp_valid`` is low, and the partial word
       becomes a gap.
     - ``+test=gaps``: a sample-side stop with the epoch inside it, and a
       stop request with ``smp_valid`` low in mid-word
   * - R7
     - The ring holds 204.8 us and the 2P macro has no conflict handling. A
       channel at 204.5 us, or at 200 us once the block span and the
       scheduling wait are added, reads overwritten words without a flag. A
       core stop adds to each channel's lag.
     - medium
     - Each block is checked on both bands against the synchronized
       pointer with a lag limit of 506 words (a guard of 2 and a dispatch
       allowance of 4), and its newest word must be written. The
       specification derives the usable delay range and the longest core
       stop that it leaves.
     - ``+test=delay_range``: L2 offsets of -32 and +32 samples, channels
       enabled about 480 words behind, and a core stop up to 3 words short
       of the limit
   * - R8
     - After ``por_n`` the context SRAM holds unknown values and the bridge
       cannot write engine words, so a new channel does not run or runs on
       unknown state and spreads unknowns toward ``irq``.
     - medium
     - While a channel is disabled and not busy, the register bridge owns
       all 16 of its words. The CPU sets the enable last, and only enabled
       channels are scheduled.
     - Every testbench run starts its channels after ``por_n`` by the setup
       writes. The four-state Icarus run checks for unknowns on the control
       outputs
   * - R9
     - Two engines write, replay reads and the register bridge reads each
       single-port product SRAM, and the plan gave one write and one read
       port.
     - low
     - A buffer per engine and one write stage, engine 0 first, and reads
       only on an SRAM that is not written, bridge before replay. The
       outcomes are in *L2 correlator interface*, section Where requests
       meet.
     - ``+test=workload``: a product read from the SRAM of a channel whose
       replay is busy, all products compared
   * - R10
     - The two rings (1371 um) are wider than the notch (1230 um), so
       ``u_ring_l1`` covers the inner corner and the planned root gate
       would sit under a macro 220 um from its pin. Clock and reset control
       were placed both beside each pin and on the west edge.
     - low
     - core_clk and its root gate in the gap between ``u_ctx`` and
       ``u_ring_l1`` (about x = 1336 um in the present box), the smp_clk
       gate at the notch edge, the ring_clk and ref_clk gates at the west
       edge, and the core reset synchronizer at the inner corner. The clock
       plan is sized for 1.9 mm and 2.6 mm of trunk (see W5 below).
     - Clock measurement script: insertion delay and skew at both corners
       on the routed design. Floorplan check: macro and pin placement
   * - R11
     - Setting ``SAMPLES_PER_CYCLE`` to come nearest 31,000 cells could pick
       3 and drop to 12 channels, or 5 to 6 and idle the extra datapath.
     - accepted
     - The requirements plan 4 and accept 3 (12 channels) to 6. Every
       setting came out far above 31,000 cells, and 3 was chosen as the
       nearest, which gives 12 channels at the same 74% planned load.
     - *Run 01: first synthesis and the choice of SAMPLES_PER_CYCLE*.
       ``+test=workload`` at 12 channels
   * - S1
     - Channel 3 is 30 words behind the writer when core_clk stops for
       210 us. The writer advances 525 words, 13 modulo 512, so the apparent
       lag is 43 and the channel continues on samples 204.8 us too new with
       no flag. A shorter stop that trips the guard fails too, because the
       skipped channel looks valid again one lap later.
     - high
     - The writer and each channel keep unwrapped 32-bit word counts and
       the check uses the true lag. A channel beyond the window is held in
       overrun with its lost length and runs again only after the CPU
       realigns it.
     - ``+test=review``: a 210 us core stop gives OVERRUN with 10 to 120
       lost words and holds the channel until a new position.
       ``+test=gaps``: a long core stop that overruns every channel
   * - S2
     - The core starts to drain and lowers core-ready, which the slice sees
       up to 80 ns later. In that window the slice takes a write and flips
       the toggle, the core ignores it and stops, a ring stop then cannot
       finish, and on restart the old write runs late.
     - high
     - The core keeps serving requests until the free-running ring side
       confirms that it has seen core-ready low with no request outstanding,
       and only then stops its clock.
     - ``+test=review``: a write at twelve offsets around the drain, each
       executed once or refused with STOPPED, both outcomes seen.
       ``+test=stop_restart``
   * - S3
     - Replay is in its third pass over channel 5 (satellite A) when the CPU
       disables it. After the writeback the CPU reinitializes the channel
       for satellite B and enables it, and replay then posts A's correction,
       which the engine applies to B. The next replay can also use A's
       products.
     - high
     - An active replay counts as busy, a disable cancels it without a post,
       and an enable restarts the channel's product slot, product count and
       5 ms interval, so old products are not used.
     - ``+test=workload``: the highest channel is disabled while its replay
       is busy, becomes free with no post and starts again as a new
       satellite
   * - S4
     - After an odd number of requests a ring soft reset clears the request
       toggle while the served copy stays 1, so the running core executes a
       request that nobody sent. In mid-transfer it can clear the held
       address and data after the core saw the toggle.
     - high
     - The request toggle and the held fields run on the free-running
       ring_clk and are reset by ``por_n`` alone. An outstanding request
       finishes and its result is discarded, and new requests get BUSY until
       then.
     - ``+test=reset_ring`` and ``+test=review``: a ring soft reset after an
       odd number of requests with packets in flight, no access created or
       repeated
   * - S5
     - The state that ignores soft reset or runs during a stop had only the
       raw ``por_n`` release, so the sample index can start corrupted when
       ``por_n`` rises beside an smp_clk edge, and static timing does not
       check it. Using the domain reset instead keeps the ring forwarding in
       reset during a ring stop with a soft reset, and other slices' packets
       are lost.
     - medium
     - Each free-running clock has a ``por_n`` synchronizer for the
       stop controller, the sample index, the write pointer, the ring
       forwarding and the pointers and toggles of the crossings. Its
       recovery and removal are timed.
     - Sign-off timing: recovery and removal at both corners.
       ``+test=review``: a stopped ring side in soft reset still forwards
       other slices' packets
   * - S6
     - Only channel 0 is enabled and it stays on engine 0, which keeps its
       active bank. Commands are read and results written only at a swap, so
       the CPU sees no dumps and no command is applied. A disable leaves the
       channel busy, and a reset during a core stop loses its only current
       context.
     - high
     - At each block boundary the engine writes back the state and the
       result and rereads the command words, also when the same channel
       follows. The core drain includes the writeback.
     - ``+test=review``: a single channel alone on one engine delivers its
       dumps, takes its commands and becomes free when disabled.
       ``+test=stop_restart``: core soft reset during a stop, channels
       resumed at their kept positions and compared with the model

Review of the frozen RTL
------------------------

Each failing case below runs as a part of ``+test=review``, after the plan
review cases, and can also be run alone by the name in the last column
(``+test=faults`` runs all four). All four failed on the frozen RTL and pass
with the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - A core stop is taken while the core is in soft reset and a ring write
       is outstanding. The stop controller flips the drain toggle and halts
       at once, and the ring side never echoes the toggle, because the write
       is served only after the reset. At the next core stop the toggle
       flips back to the stale echo and the core halts without waiting for
       the ring side. A read that the slice took in the drain window is left
       for after the stop (fetch while stopped gives PENDING), which reopens
       S2.
     - high
     - The drain toggle flips only when the last drain was echoed. Otherwise
       the stop keeps the old toggle and waits for the ring side to echo it.
     - ``+test=fault_drain_after_reset``: reads in the drain window after
       nine reset stops that kept a write outstanding, each served before
       the stop
   * - F2
     - A replay post raises a running channel's L2 offset from 0 to +32
       samples. The scheduler still checks the channel's next block with the
       offset of its last writeback, while the engine takes the new offset
       at swap-in, so the first block after the post reads two L2 words that
       are not written yet and gets the words of 512 slots earlier.
     - high
     - The scheduler checks every block on the L1 span widened by two words
       on each side, which holds the L2 span for any offset up to 32
       samples. The specification's rule that the L2 span uses the offset of
       the last writeback is withdrawn. The ring reader asserts that each
       block starts with its newest word written.
     - ``+test=fault_replay_offset``: the assertion inside the block is the
       check, because the stale words do not reach a port in a form that
       the model can predict after a post
   * - F3
     - A stop request is held for one ``ref_clk`` cycle. The core drains,
       halts and restarts within three core_clk cycles, shorter than a
       ``ref_clk`` period, so ``pm_stop_ack[0]`` can miss the stop (6 of 24
       trials). The ring_clk synchronizer can miss the 38.5 ns request
       altogether, and the ring domain then never stops.
     - high
     - The time base holds each stop request until its domain's stopped
       flag has returned, so the domain stays halted until the ack has been
       raised.
     - ``+test=fault_stop_withdrawn``: 24 one-cycle requests on each domain,
       each acknowledged and released
   * - F4
     - Six stretches of one unwritten slot each arrive while the core is
       stopped. The four-entry gap FIFO is full after four, and the fifth
       record keeps growing over every written slot until the core restarts
       (50 slots reported for one).
     - high
     - A waiting record keeps its end at its last unwritten slot. A further
       stretch is merged into it, and the merged record is specified to
       include the written slots between the stretches, because one record
       cannot hold two stretches apart.
     - ``+test=fault_gap_full``: five stretches give GAP_LAST {slot, 1}, and
       six give the merged record {fifth slot, 26}

Open weaknesses
---------------

Three changes were made after the first integration: ``SAMPLES_PER_CYCLE``
is 3, every block runs its full length, and replay posts land while the
channel keeps running. They have not had a review of their own. The
weaknesses known from building and testing the design are listed below. W2
has been fixed in the RTL since, and the others stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Weakness
     - Effect
     - Covered by
   * - W1
     - The placed design was estimated at 31,000 cells, and the generic
       synthesis at S = 3 gives 76,357. The box grew to 3136 x 2240 um to
       keep 53% utilization.
     - The estimate is corrected to the measured 76,357 synthesized cells
       at S = 3, the bottom of the allowed range. Nothing is padded or cut.
     - *Run 01: first synthesis and the choice of SAMPLES_PER_CYCLE*
   * - W2
     - A block that held both a C/A epoch and the measurement epoch wrote
       back 10 words, more than the eight per swap of the requirements.
     - Fixed. The engine writes the snapshot pair from a separate buffer
       before the writeback starts, and a writeback is 6 or 8 words. Such a
       block still takes ten context writes, two of them outside the swap.
       The swap stays within four cycles and the snapshot exact.
     - ``+test=epoch_replay`` in its second part, or ``+test=epoch_dump``
       alone: six channels have a C/A epoch in the block of the measurement
       epoch, on its first and last sample and on the epoch sample itself.
       Dumps, snapshots and contexts are compared with the model. An
       assertion in the engine, not a port check, allows at most eight
       writes from ``STATE0`` to the writeback report, and it fails this run
       on the RTL before the fix
   * - W3
     - A swap cycle is counted only once the accepted next block is at
       least 21 cycles old.
     - A late offer that idles the NCO stage shows as idle, not in
       ``SWAP_MAX``.
     - ``+test=workload`` measures with this definition
   * - W4
     - The core keeps the last four gap records and checks one per sweep.
     - A channel that crosses an older gap is not flagged.
     - ``+test=gaps`` and ``+test=reset_smp`` with at most four records
   * - W5
     - The core_clk trunk to the lower product SRAM channel is about 2.6 mm
       in the present box.
     - The insertion estimate is 2.65 ns against 2.7 ns.
     - ``make clock-report`` on the routed layout: 2.500 ns in run 12,
       2.664 ns in run 13, 2.605 ns in run 15 and 2.422 ns in run 16 at
       the slow corner
   * - W6
     - The core drain waits for a replay in progress.
     - A core stop can take up to about 25 us to be acknowledged.
     - Not exercised. The runs with core stops have replay off
   * - W7
     - A replay post lands at a block that depends on the replay queue and
       on timing, and the epoch index lands a few samples from the model's.
     - Results after a post and snapshots cannot be compared directly with
       the model.
     - ``+test=workload`` checks the post, its application and all L1
       results. ``+test=epoch_replay`` finds the common snapshot offset
   * - W8
     - The P and C/A generators have no end-of-week reset.
     - A channel that crosses the end of the GPS week must be reloaded by
       the CPU.
     - None
   * - W9
     - A context write that the core refuses after ACCEPTED is not reported
       on the ring.
     - The CPU sees the refusal only by reading the word back.
     - ``+test=ring_access``
   * - W10
     - The testbench runs in Verilator, which has no unknown values.
     - Unknowns on ``irq``, ``ring_out`` and ``pm_stop_ack`` are only seen
       by the four-state Icarus run.
     - Four-state Icarus run
   * - W11
     - Products are not compared in ``stop_restart``, because its core reset
       restarts the product slots.
     - Product loss across a stop is checked only in other runs.
     - ``+test=workload``, ``+test=delay_range``
   * - W12
     - Synthesis merged the three core reset stages, which share their
       inputs, into one register. A keep attribute now holds them apart.
     - Without it one register drove the reset of the whole core.
     - Sign-off ``crossings`` and ``structure`` on the placed and routed
       databases
   * - W13
     - The scheduler's ``s4_active`` and ``s4_newer`` were continuous
       assignments that called functions reading other module signals. They
       are ``always_comb`` blocks now.
     - An event-driven simulator did not re-evaluate them, and
       ``+test=reset_smp`` failed under Icarus.
     - ``make icarus ICARUS_RUNS=reset_smp``
   * - W14
     - The post-route repair of run 13 buffered SRAM clock pins from the
       macro tree's last buffer, outside the tree's balancing. The repair
       now feeds each trailing SRAM pin from a nearby net of the register
       tree.
     - In run 13 the product SRAMs were clocked up to 0.43 ns after the
       flops around them, and in run 15 ``u_prod0`` and ``u_prod1`` still
       0.06 to 0.07 ns behind. From run 16 the tree stage gives each SRAM
       clock pin its own tap, and every pin leads its flops by 0.12 to
       0.18 ns at the slow corner. core_clk skew fell from 0.612 ns to
       0.325 ns once the free-running branch sat beside its root gate.
     - ``make clock-report`` on the repaired layouts (*Run 13*, *Run 15*,
       *Run 16*)
   * - W15
     - The four-state check samples the control outputs once per cycle and
       counts X bytes of unwritten product slots in fetch data without
       failing.
     - A glitch between two samples is not seen.
     - ``make icarus`` (testbench notes, Limits)
   * - W16
     - The functional constraints bounded every crossing into smp_clk by the
       25.0 ns sample period. The gap FIFO read pointer ``u_gap_fifo.rd_gray``
       is Gray coded on core_clk and can move every 8.695 ns, so its bits
       could arrive more than one launch cycle apart and the sampler could see
       two of them change.
     - Every crossing is now bounded by the shorter of its launch and capture
       periods (8.695 ns from core_clk), in both modes, each bound with its
       reason in the constraints.
     - Sign-off ``slack`` on the crossing bounds of the next whole run
