Design review
=============

The plan was reviewed twice against the requirements before design work. The
first review gave findings R1 to R11 and the second gave six further cases,
S1 to S6. Each row gives the failing case, its severity, the fix that the
specification now contains or the reason for none, and the run that covers
it. Testbench runs are named by their ``+test`` argument.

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
       the counts it applied in its state and never writes a command word. A swap reads eight words and writes at most eight.
     - ``review``: posts in the cycle after the shadow-fill read, mid-block
       and in the writeback cycle, contexts compared with the model
   * - R2
     - A channel with several blocks of backlog is handed to engine 1 while
       engine 0 still runs it, from the context before engine 0's
       writeback. The same samples are correlated twice and two writebacks
       race.
     - high
     - A channel is busy from the offer of a block until its writeback is
       accepted, and while replay works on it. The scheduler skips busy
       channels.
     - ``review``: one backlogged channel, contexts compared with the model
   * - R3
     - With five stages between the NCO and the accumulators and a
       whole-bank switch, a swap idles the engine for 6 to 7 cycles and the
       load rises to about 77%.
     - high
     - The bank select travels with the data and each stage switches when
       the new channel reaches it. Each engine has two prefetch buffers per
       band. ``SWAP_MAX`` counts the cycles in which the NCO stage idles.
     - ``workload``: load at most 76% and swap at most 4 cycles, with a
       W-window edge and a dump edge in a block's last cycle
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
     - ``review``: write to a stopped core, core soft reset during a
       transfer. ``reset_core``: access in the first cycle after the reset.
       ``ring_access``: STOPPED and RESET statuses
   * - R5
     - A sample-side soft reset clears the Gray pointer at 0x1FF, and the
       core's synchronizer captures 0x100 for one cycle. The scheduler
       starts blocks on 170 words of stale data, and the sample index
       restarts while the contexts hold the old count.
     - high
     - The pointer and the index are reset by ``por_n`` alone. The soft
       reset clears the input registers and the packer, a sample-side reset
       level holds the scheduler, and the unwritten slots form a gap.
     - ``gaps``: soft reset in mid-traffic with no stale word correlated.
       ``reset_smp``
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
     - ``gaps``: a 10 us stop with an epoch inside it, and a stop request
       with ``smp_valid`` low in mid-word
   * - R7
     - The ring holds 204.8 us and the 2P macro has no conflict handling. A
       channel at 204.5 us, or at 200 us once the block span and the
       scheduling wait are added, reads overwritten words without a flag. A
       core stop adds to each channel's lag.
     - medium
     - Each block is checked on both bands against the synchronized
       pointer, with a guard and a dispatch allowance, and its newest word
       must be written. The specification derives the usable delay range
       and the longest core stop that it leaves.
     - ``delay_range``: channels at each end of the range and a core stop
       of the longest length
   * - R8
     - After ``por_n`` the context SRAM holds unknown values and the bridge
       cannot write engine words, so a new channel does not run or runs on
       unknown state and spreads unknowns toward ``irq``.
     - medium
     - While a channel is disabled and not busy, the register bridge owns
       all 16 of its words. The CPU sets the enable last, and only enabled
       channels are scheduled.
     - Four-state Icarus run: a channel started after ``por_n`` with no
       unknown on a control output
   * - R9
     - Two engines write, replay reads and the register bridge reads each
       single-port product SRAM, and the plan gave one write and one read
       port.
     - low
     - One-entry write buffer per engine and a fixed order (engine 0,
       engine 1, bridge, replay), with replay bursts yielding. The outcomes
       are in *L2 correlator interface*, section Where requests meet.
     - ``review``: CPU product read during a replay burst, both engines
       writing one SRAM in the same cycle
   * - R10
     - The two rings (1371 um) are wider than the notch (1230 um), so
       ``u_ring_l1`` covers the inner corner and the planned root gate
       would sit under a macro 220 um from its pin. Clock and reset control
       were placed both beside each pin and on the west edge.
     - low
     - core_clk and its root gate at about x = 920 um between ``u_ctx`` and
       ``u_ring_l1``, the smp_clk gate at the notch edge, the ring_clk and
       ref_clk gates at the west edge, and the core reset synchronizer at
       the inner corner. The clock plan is sized for 2.0 mm and 2.3 mm of
       trunk.
     - Clock measurement script: insertion delay and skew at both corners
       on the routed design. Floorplan check: macro and pin placement
   * - R11
     - Setting ``SAMPLES_PER_CYCLE`` to come nearest 31,000 cells could pick
       3 and drop to 12 channels, or 5 to 6 and idle the extra datapath.
     - rejected
     - The requirements plan 4, accept 3 (12 channels) to 6, and give the
       cell count as the size. The load goal holds at each setting, and the
       channel count follows the setting as the requirements state.
     - None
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
     - ``review``: a core stop longer than the longest stop, with the
       overrun flag, the lost length and the hold until realignment
   * - S2
     - The core starts to drain and lowers core-ready, which the slice sees
       up to 80 ns later. In that window the slice takes a write and flips
       the toggle, the core ignores it and stops, a ring stop then cannot
       finish, and on restart the old write runs late.
     - high
     - The core keeps serving requests until the free-running ring side
       confirms that it has seen core-ready low with no request outstanding,
       and only then stops its clock.
     - ``review``: a request in the drain window. ``stop_restart``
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
     - ``review``: reassignment of a channel during its replay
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
     - ``review``: a ring soft reset after an odd number of requests.
       ``reset_ring``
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
       ``stop_restart``: ring soft reset during a ring stop with other
       slices' packets passing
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
     - ``review``: a single channel alone on one engine, with dumps, an
       applied command and a disable. ``stop_restart``: core reset during a
       stop with contexts compared with the model
