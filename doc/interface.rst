L2 correlator interface
=======================

``l2corr`` is seen from outside through four clock inputs, a sample input
from the RF front end, a byte-wide register ring to the CPU, a power-manager
handshake on the TCXO clock, one interrupt and the scan ports. The CPU sees
registers, the channel contexts and the stored L2 products through the ring.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - 115 MHz, north edge
   * - ``irq``
     - out
     - 1
     - core_clk
     - Registered. Low after reset.
   * - ``smp_clk``
     - in
     - 1
     -
     - 40 MHz, forwarded by the front end with the samples
   * - ``smp_data``
     - in
     - 4
     - smp_clk
     - {L2 sign, L2 magnitude, L1 sign, L1 magnitude}
   * - ``smp_valid``
     - in
     - 1
     - smp_clk
     - High when ``smp_data`` holds a sample
   * - ``ring_clk``
     - in
     - 1
     -
     - 25 MHz
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - Ring bytes from the previous slice
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - Registered. The input delayed by two ring_clk cycles, with this
       slice's status and read-data bytes filled in. Low after reset.
   * - ``ref_clk``
     - in
     - 1
     -
     - 26 MHz TCXO, never stops
   * - ``pm_stop_req``
     - in
     - 3
     - ref_clk
     - Stop request, [0] core, [1] smp, [2] ring
   * - ``pm_stop_ack``
     - out
     - 3
     - ref_clk
     - Registered. High while the domain is stopped.
   * - ``pm_soft_rst``
     - in
     - 3
     - ref_clk
     - Soft reset level, active high, same indexing
   * - ``por_n``
     - in
     - 1
     - async
     - Power-on reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 0 in the functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - shift
     - One pair per scan chain (``SCAN_CHAINS`` in ``l2corr_pkg``).
       ``scan_out`` is 0 in the RTL.

Samples
-------

The front end launches ``smp_data`` and ``smp_valid`` on the rising edge of
``smp_clk``, and the block captures them on the next rising edge. The sample
index counts each ``smp_clk`` edge, whether the sample side runs, is
stopped or is in reset. After ``por_n`` rises, number the ``smp_clk`` rising
edges 0, 1, 2 and so on. Edges 0 and 1 release the reset synchronizers, and
the value captured at edge k + 2 is sample k.

Sixteen consecutive samples form one word slot per band (sample i is in slot
i >> 4 at lane i & 15). Each band's 32-bit ring word holds the sign bits in
[31:16] and the magnitude bits in [15:0], first sample in the most
significant bit. Sign and magnitude bits are kept in separate fields, as the
dual-frequency front end of Ledvina et al., *Real-Time Software Receiver
Tracking of GPS L2 Civilian Signals using a Hardware Simulator*, section IV,
keeps them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sample at lane l
     - Sign bit
     - Magnitude bit
   * - L1 (``smp_data[1]``, ``smp_data[0]``)
     - L1 word bit 31 - l
     - L1 word bit 15 - l
   * - L2 (``smp_data[3]``, ``smp_data[2]``)
     - L2 word bit 31 - l
     - L2 word bit 15 - l

A slot is written when all 16 of its samples were captured with ``smp_valid``
high while the sample side was running and out of reset. Any other slot is a
gap. It is not written, and it is reported in a gap record (``GAP_LAST``) and
in the flags of each channel whose block overlaps it. ``WR_COUNT`` advances
through gaps, and written slots and gaps together account for each slot once.

The exception is a core stop or core reset with more than four gap
stretches. The first four keep exact records, and the fifth and all later
stretches are merged into one record that runs from the first slot of the fifth to the
last slot of the latest, including the written slots between them. For
example, stretches at slots 100, 125, 150, 175, 200 and 225, one slot each,
give the records {100, 1} to {175, 1} and then {200, 26}. The merging is
described in *L2 correlator specification*, section Gaps.

Power-manager handshake
-----------------------

The handshake is four-phase per domain. You raise ``pm_stop_req[d]`` and hold
it until ``pm_stop_ack[d]`` rises, and you lower it and keep it low until the
ack falls. The ack rises when the domain has drained and its root gate is
closed, and it falls after the gate has opened and two gated edges have
passed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - Ack rises within
     - Notes
   * - 0, core
     - 3 us, or 25 us while a replay runs
     - Covers the current block of each engine, its writeback, a ring
       packet in progress on the ring side and a replay in progress (about
       2,400 cycles).
   * - 1, smp
     - 1 us
     - Stops at a word boundary, or at once while ``smp_valid`` is low.
   * - 2, ring
     - 1.5 us
     - Stops at the end of the packet in progress. The bound holds for
       packets of at most 14 bytes.

The ack falls within 0.5 us of the request falling, in all domains. A request
lowered before its ack rose is not lost, even when it was high for a single
``ref_clk`` cycle. The domain completes the stop, raises the ack and then
restarts. A request that is high when ``por_n`` rises
stops the domain as soon as its synchronizers release it.

``pm_soft_rst[d]`` is a level. Hold it high for at least four ``ref_clk``
cycles. The domain reset asserts while it is high and releases about five
cycles of the domain's clock after it falls. A domain that is stopped stays in
reset until it restarts. What each soft reset clears is listed below under
Resets.

Register ring
-------------

Packets
~~~~~~~

A packet is a run of exactly 14 bytes with ``ring_in_frame`` high, and
packets are separated by at least one byte with the frame low. Bytes with the
frame low are idle and are forwarded as they are.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Field
   * - 0
     - Destination id. This slice is ``0x2C``.
   * - 1
     - Command, [7:4] 0 and [3:0] op: 1 write, 2 read request, 3 fetch
   * - 2 to 4
     - Word address [23:0], most significant byte first
   * - 5 to 12
     - Data [63:0], most significant byte first. Write data, or the read
       data that the slice fills in on a fetch.
   * - 13
     - Status. The CPU sends 0x00 and the slice replaces it.

The slice forwards each byte two ``ring_clk`` cycles later on its free-running
clock. ``ring_out`` at cycle n + 2 equals ``ring_in`` at cycle n for data and
frame. It changes only byte 13 of this slice's well-formed packets and, for a
fetch answered with DONE, bytes 5 to 12. Packets for other ids pass unchanged.

A packet addressed to ``0x2C`` whose frame is not exactly 14 bytes long is
malformed, and that includes a single byte with the frame high. It takes no
action, counts in ``RING_ERRORS`` and sets ``IRQ_STATUS`` bit 19. It is
forwarded unchanged, except that a malformed fetch can already carry read
data in those of bytes 5 to 12 that it has, because the slice fills them in
before the length is known. Malformed packets for other ids are not counted.
A malformed packet that arrives while the core is in reset and its clock runs
is not counted. Malformed packets that arrive while the core is stopped, in
reset or not, are counted when it restarts, unless ``pm_soft_rst[0]`` is still
high then, in which case none of them is counted.
A packet is only matched while the ring side runs, so a packet that starts
while the ring side drains, is stopped or is in reset is forwarded unchanged
and not counted.

A write or read request is taken when byte 13 has arrived and the frame has
fallen. The request crosses into the core and is executed exactly once. A read
result is collected with a fetch packet. A fetch is answered from the result
that the core holds, and it can be repeated until the next request is taken.

Statuses
~~~~~~~~

The status of a fetch is decided when its byte 1 arrives. The slice chooses
the status by the first rule that applies:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Rule
   * - 0x07
     - ERROR
     - The op is not 1, 2 or 3.
   * - 0x04
     - PENDING
     - Fetch while the last read request is not yet served.
   * - 0x02
     - DONE
     - Fetch after the last read request was served. Bytes 5 to 12 carry
       the data.
   * - 0x07
     - ERROR
     - Fetch when the last request taken was a write, or when no read was
       taken since the ring domain's last reset.
   * - 0x07
     - ERROR
     - Write or read to an address outside the map (a channel number of
       ``CHANNELS`` or more included), or write to a read-only address.
       Nothing is taken.
   * - 0x06
     - RESET
     - Write or read while the core is in reset. Nothing is taken.
   * - 0x05
     - STOPPED
     - Write or read while the core is draining or stopped, or before the
       slice has seen the core ready after a reset or restart. Nothing is
       taken.
   * - 0x03
     - BUSY
     - Write or read while an earlier request is not yet served. Nothing is
       taken.
   * - 0x01
     - ACCEPTED
     - Write or read taken.

A write can still be refused by the core after ACCEPTED, when it targets a
context word that the register bridge does not own at that moment or context
word 15. It is then discarded. The status byte has already left as
ACCEPTED and a fetch after a write answers ERROR in any case, so you see the
refusal only by reading the word back.

Address map
~~~~~~~~~~~

Addresses are 24-bit word addresses of 64-bit words. A channel number c is
below ``CHANNELS``, which is 12, and an address with a larger c is outside the
map. Registers keep one bit per channel for 16 channels, and the bits of
channels 12 to 15 read 0 and ignore writes. Unused bits of a register read 0
and are ignored on a write. A context word reads back as its writer last wrote
it, so the unused bits of ``CMD_CPU``, ``CFG_CPU`` and ``POS`` hold what you
wrote, and replay writes 0 in ``REPLAY0`` [35:20]. All registers are 0 after
``por_n`` except ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x000000
     - ``ID``
     - R
     - 0x4C32_434F_5252_0001 ("L2CORR", version 1)
   * - 0x000001
     - ``CHAN_ENABLE``
     - RW
     - [15:0] one bit per channel. See Enabling a channel.
   * - 0x000002
     - ``IRQ_STATUS``
     - R, W1C
     - [15:0] dump of channel c, [16] epoch, [17] gap, [18] overrun,
       [19] ring error
   * - 0x000003
     - ``IRQ_MASK``
     - RW
     - [19:0] 1 enables the bit of ``IRQ_STATUS``
   * - 0x000004
     - ``L1_IF_RATE``
     - RW
     - [27:0] L1 carrier NCO rate at zero Doppler
   * - 0x000005
     - ``L2_IF_RATE``
     - RW
     - [27:0] L2 carrier NCO rate at zero Doppler
   * - 0x000006
     - ``EPOCH_PERIOD``
     - RW
     - [31:0] ref_clk cycles between epochs. 0 stops epochs, and values
       below 26,000 act as 26,000 (1 ms).
   * - 0x000007
     - ``EPOCH_INDEX``
     - R
     - [47:0] sample index of the last epoch, [55:48] its sequence count
   * - 0x000008
     - ``WR_COUNT``
     - R
     - [31:0] next word slot to complete, as the core sees it
   * - 0x000009
     - ``LOAD_BUSY``
     - R
     - [47:0] engine-cycles in which an engine advanced or spent a swap
       cycle, both engines summed
   * - 0x00000A
     - ``LOAD_TOTAL``
     - R, W
     - [47:0] core cycles. A write of any value clears ``LOAD_BUSY``,
       ``LOAD_TOTAL`` and ``SWAP_MAX``.
   * - 0x00000B
     - ``SWAP_MAX``
     - R
     - [7:0] longest run of swap cycles of either engine, saturating at
       255
   * - 0x00000C
     - ``GAP_LAST``
     - R
     - [47:16] first slot of the last gap record, [15:0] its length in
       slots
   * - 0x00000D
     - ``RING_ERRORS``
     - R
     - [15:0] malformed packets, saturating
   * - 0x000010 + c
     - ``CHAN_STATUS``
     - R, W
     - Channel c status, below. A write of any value clears the gap and
       overrun flags.
   * - 0x000020 + c
     - ``CHAN_LOST``
     - R
     - [47:32] length of the newest gap crossed, in slots, [15:0] lost
       length at overrun, in words, saturating at 0xFFFF
   * - 0x001000 + 16 c + w
     - ``CTX``
     - RW
     - Context word w of channel c, below
   * - 0x002000 + 512 m + a
     - ``PROD``
     - R
     - Word a of product SRAM m, below

The engine load is ``LOAD_BUSY`` / (2 ``LOAD_TOTAL``). Both counters run only
while the core clock runs. A cycle in which an engine's NCO stage waits for
its next block is a swap cycle only when that block was accepted at least 21
cycles before. Earlier waits are the engine starting on a new offer and count
as idle.

A ``CHAN_STATUS`` or ``CHAN_LOST`` read is served when the scheduler's
evaluation sweep reaches the channel, at most ``CHANNELS`` + 1 core cycles
after the request, so an early fetch can get PENDING. The position, flags and
sequence counts of one read are taken in one cycle, and bits 58 to 60 one
cycle later.

.. list-table:: ``CHAN_STATUS``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [61]
     - Held after an overrun, until the channel is realigned
   * - [60]
     - Enabled
   * - [59]
     - Replay busy on this channel
   * - [58]
     - Busy (a block offered, running or being written back, or replay
       busy)
   * - [57]
     - Overrun flag
   * - [56]
     - Gap flag
   * - [55:52]
     - The ``CMD_CPU`` sequence count recorded in the state at the channel's
       last writeback, 0 after a core soft reset until then
   * - [51:48]
     - The ``CMD_REPLAY`` sequence count recorded in the state at the
       channel's last writeback, 0 after a core soft reset until then
   * - [47:0]
     - Position, the first sample of the channel's next block

Context words
~~~~~~~~~~~~~

A channel has 16 context words, and each word has one writer. While a channel
is disabled and not busy, the register bridge owns all of its words, and
words 0 and 13 are writable at any time. Signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 64

   * - w
     - Name
     - Writer
     - Content
   * - 0
     - ``CMD_CPU``
     - register bridge
     - [63:60] sequence count, [55:28] ``code_rate`` (used modulo 2^27),
       [27:0] ``l1_rate``
   * - 1
     - ``CMD_REPLAY``
     - replay
     - [63:60] sequence count, [59:32] ``l2_rate``, [31:16] ``l2_offset``
       (signed samples, at most 32 in size), [15:0] ``l2_phase_step``
   * - 2 to 7
     - ``STATE0`` to ``STATE5``
     - engine
     - Engine state, 384 bits
   * - 8
     - ``DUMP0``
     - engine
     - C/A prompt I [63:48], prompt Q [47:32], early I [31:16], early Q
       [15:0]
   * - 9
     - ``DUMP1``
     - engine
     - C/A late I [63:48], late Q [47:32], L2 early-minus-late product sum
       [31:16], dump count modulo 4 [1:0]
   * - 10
     - ``SNAP0``
     - engine
     - ``l1_phase`` [63:36], ``l2_phase`` [35:8], epoch sequence count [7:0]
   * - 11
     - ``SNAP1``
     - engine
     - ``code_frac`` [63:36], ``p_in_w`` [35:31], G1 [30:21], X1A cycle
       count [20:9], [8:0] 0
   * - 12
     - ``REPLAY0``
     - replay
     - ``f_ion`` [63:36] (signed), ``omega`` [19:4] (signed), passes of the
       last replay [3:0]
   * - 13
     - ``CFG_CPU``
     - register bridge
     - [63] ``replay_enable``, [55:40] ``l2_offset_cpu`` (signed samples,
       at most 32 in size), [39:36] ``k_phase`` shift, [35:32] ``k_freq``
       shift
   * - 14
     - ``POS``
     - register bridge
     - [47:0] L1 start position, loaded when the channel is enabled
   * - 15
     - spare
     - none
     - Reads 0. Writes are discarded.

The state words hold 384 bits. State bit b is bit b mod 64 of context word
2 + b / 64, and signed fields are two's complement. Shift registers hold
stage n in bit n - 1 of their field, so the output stage (stage 12 of the X
registers, stage 10 of G1 and G2) is the top bit. The generator registers
hold the prompt chip of the next sample. You write the state words while the
channel is disabled to start it, and you read them back for comparison.

.. list-table:: State bits
   :header-rows: 1
   :widths: 20 30 20 30

   * - Bits
     - Field
     - Bits
     - Field
   * - 27:0
     - ``l1_phase``
     - 192:181
     - X2A cycle count
   * - 55:28
     - ``l2_phase``
     - 208:193
     - C/A prompt I (PI)
   * - 59:56
     - applied ``CMD_CPU`` count
     - 224:209
     - PQ
   * - 63:60
     - applied ``CMD_REPLAY`` count
     - 240:225
     - EI
   * - 91:64
     - ``code_frac``
     - 256:241
     - EQ
   * - 96:92
     - ``p_in_w``
     - 272:257
     - LI
   * - 97
     - previous P chip
     - 288:273
     - LQ
   * - 98
     - spare, 0
     - 304:289
     - ``el_acc``
   * - 100:99
     - dump count
     - 320:305
     - ``prod_I``
   * - 110:101
     - G1
     - 336:321
     - ``prod_Q``
   * - 120:111
     - G2
     - 347:337
     - ``prod_count``
   * - 132:121
     - X1A
     - 356:348
     - window E1
   * - 144:133
     - X1B
     - 365:357
     - window SPI
   * - 156:145
     - X2A
     - 374:366
     - window SPQ
   * - 168:157
     - X2B
     - 383:375
     - window SEL
   * - 180:169
     - X1A cycle count
     -
     - 

Products
~~~~~~~~

Channel c uses product SRAM m = c mod 4. Product k after the channel was
enabled goes to slot s = k mod 256, in word a = (c / 4) x 128 + (s >> 1), so
the ``PROD`` address is 0x2000 + 512 m + a. Even slots are in bits [31:0]
and odd slots in [63:32]. Each product is {I [31:16], Q [15:0]}, signed.
Words 384 to 511 of each SRAM are not written at 12 channels and read
whatever the SRAM holds.

Interrupt
~~~~~~~~~

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_MASK``, registered on core_clk. The status bits are set by these
events:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Set when
   * - [c]
     - A dump of channel c has been written back, so ``DUMP0`` and ``DUMP1``
       already hold it.
   * - [16]
     - A new epoch index reaches the core (``EPOCH_INDEX`` updated).
   * - [17]
     - A channel's gap flag is set.
   * - [18]
     - A channel enters overrun.
   * - [19]
     - A malformed packet is counted.

Epochs
~~~~~~

The time base raises an epoch every ``EPOCH_PERIOD`` ref_clk cycles. When
you write a nonzero period while epochs are off, the first epoch comes one
period after the write reaches ref_clk. A period written while epochs run
applies from the last epoch. The next epoch comes when that many ref_clk
cycles have passed since it, or at once if they already have.
The sample side captures the index of
the first sample captured after the epoch reaches smp_clk. Epochs that come
while smp_clk is held, or while the core is stopped, are delivered when the
clock runs again, and ``EPOCH_INDEX`` then holds the latest index with its
sequence count advanced by the number of epochs. Epochs held at smp_clk reach
the sample side in at most two steps a few samples apart, so the index is
that of a sample a few samples after the restart. Each enabled channel
that is not held latches a snapshot at the sample whose index equals
``EPOCH_INDEX``, with the state before that sample, into ``SNAP0`` and
``SNAP1``. All channels are therefore snapshotted at one common sample index.
A tracking channel reaches that index within 210 us of ``IRQ_STATUS`` bit 16.
A channel that is disabled or held keeps its previous snapshot, which you
recognize by the sequence count in ``SNAP0`` [7:0].

Enabling a channel
------------------

To start a channel you write its 15 context words while it is disabled and not
busy, then set its bit in ``CHAN_ENABLE``. For each bit that the write sets,
lowest channel first, the register bridge waits until the channel and its
replay are not busy, loads its position from ``POS``, clears its gap, overrun
and hold status, and restarts its product slot and its count of products
toward the next replay kick (the 5 ms interval). The state's ``prod_count``
runs on as you loaded it. It enables the channel one cycle after the load. The
scheduler serves the channel only after its position is loaded. The write is
served when the last of these channels is enabled, and until then further
requests get BUSY.

Bits that the write clears disable their channels at once. A block already
offered to the channel still runs and is written back, and a replay on the
channel is cancelled without a post. The channel's words are yours again when
``CHAN_STATUS`` bits 58, 59 and 60 are all 0.

To realign a channel after an overrun, or to move it, you disable it, write
``POS`` (and any state words), and enable it again. The positions that a
channel can be given are derived in *L2 correlator specification*, section
Sample ring window.

Commands take effect at the swap-in of the first block of the channel whose
fill read follows the write. ``CHAN_STATUS`` [55:52] shows when your
``CMD_CPU`` sequence count has been applied, and [51:48] shows the same for
replay's corrections. The channel keeps running while its replay works, so
a correction lands at the first block that starts after replay has written
``CMD_REPLAY``, usually a few blocks after the kick.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Both engines on the context SRAM in one cycle
     - They alternate, engine 0 first after reset. Because they do not
       access the same channel, the order is free.
   * - An engine and the register bridge or replay on the context SRAM
     - The engines go first, then the register bridge, then replay. Each
       read returns in request order two cycles after its grant.
   * - CPU write of ``CMD_CPU`` while the channel runs
     - The command applies at the first block whose swap-in read follows the
       write. Which block that is depends on timing, so the order is free,
       and ``CHAN_STATUS`` [55:52] shows the result.
   * - CPU write of ``CFG_CPU`` during a replay of the channel
     - The replay uses the value that it read at its start. The order is
       free.
   * - Replay post and the engine's swap-in read of ``CMD_REPLAY``
     - The correction applies exactly once, at the first block of the
       channel that starts after the post is written. The order is free.
   * - CPU write of words 1 to 12 or 14 while the channel is enabled or busy
     - Discarded by the core. The word keeps its single writer.
   * - CPU read of engine words while the channel runs
     - Returns the word as last written back. ``DUMP0`` and ``DUMP1`` are
       separate reads, so read ``DUMP1``, ``DUMP0`` and ``DUMP1`` again and
       keep the pair when the dump count did not change. The state words
       are consistent only while the channel is disabled and not busy.
   * - Both engines deliver a product in one cycle
     - One product is written per cycle across the four SRAMs. Engine 0's
       is written first and engine 1's in the next cycle. They never
       deliver the same channel.
   * - CPU product read and an engine write to the same SRAM
     - The write goes first, and the read is served in the next cycle in
       which that SRAM is not written. Each 32-bit half is written whole, so
       a read of the same word returns the old or the new product of each
       half. The order is free.
   * - CPU product read during a replay burst
     - The CPU read goes first, and replay waits.
   * - Replay read and an engine write to the same slot
     - Cannot happen. The 125 slots of a replay are 131 products behind the
       write slot when the replay starts.
   * - Ring port A write and port B read of one sample word
     - Cannot happen. A block reads only slots below ``wr_count`` as the core
       sees it, and its oldest slot is at least 6 slots from being
       overwritten when it is checked. This holds for the first block after
       a replay post that changes the L2 offset, because every block is
       checked on its L1 span widened by 32 samples on each side.
   * - Write 1 to clear and a new event on one ``IRQ_STATUS`` bit
     - The bit stays set.
   * - Write to ``LOAD_TOTAL`` and counting in the same cycle
     - The clear wins, and counting restarts in the next cycle.
   * - Ring request while the core starts to drain
     - A request that the slice took before it saw the core-ready level
       fall is executed before the core stops, because the core waits until
       the ring side reports no request outstanding. Later requests get
       STOPPED.
   * - ``CHAN_ENABLE`` sets a channel that is still busy after its disable
     - The enable waits until the block in flight is written back. The
       write is served after that, and other requests get BUSY meanwhile.
   * - Ring request outstanding at a core soft reset
     - Executed exactly once after the reset ends, unless it had already
       been executed. Its result is held through the reset.
   * - Core stop taken in reset with a ring request outstanding, then a
       second core stop
     - The request is executed once after the reset ends. The second stop
       waits, as every core stop does, until the ring side reports no
       request outstanding, so a request that the slice took before it saw
       core-ready fall is executed before the core stops.
   * - Ring request outstanding at a ring soft reset
     - Executed exactly once by the core. Its result is discarded and a
       fetch gets ERROR, and new requests get BUSY until it is served.
   * - Ring stop with a request outstanding
     - The core executes it. After the restart a fetch gets DONE for a read.
   * - Epoch during a stop or reset of the sample side
     - Captured at its true sample index, because the index runs on the
       free-running smp_clk.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``por_n``
     - Everything. SRAM contents are unknown.
     -
   * - core soft reset
     - ``CHAN_ENABLE`` (all channels disabled), ``IRQ_STATUS``,
       ``IRQ_MASK``, ``L1_IF_RATE``, ``L2_IF_RATE``, the load counters,
       ``GAP_LAST``, ``RING_ERRORS``, the gap records, channel flags, gap and
       lost lengths, the applied counts in ``CHAN_STATUS``, the replay queue
       and the product slots and counts. ``irq`` falls.
     - Context and product SRAMs, channel positions, ``EPOCH_PERIOD``,
       ``EPOCH_INDEX``, ``WR_COUNT`` and the result of the last ring
       request
   * - smp soft reset
     - The input registers and the packer. The slots not written form a
       gap, and no block starts until the reset ends.
     - Sample index, ``WR_COUNT``, epoch capture, ring contents
   * - ring soft reset
     - The packet decoder and the last read result
     - Byte forwarding, an outstanding request, and all core registers

After a core soft reset during a stop, each context holds the state at its
channel's kept position, and you resume the channel by writing that position
(``CHAN_STATUS`` [47:0]) to ``POS`` and enabling it. After a core soft reset
while the core ran, you reinitialize the channels before enabling them.

Stops and resets as seen on the ring
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Condition
     - Write or read request
     - Fetch
   * - Core running and ready
     - ACCEPTED, or BUSY
     - PENDING, DONE or ERROR
   * - Core draining or stopped
     - STOPPED
     - As when running
   * - Core in reset
     - RESET
     - As when running
   * - Ring side draining, stopped or in reset when the packet starts
     - Forwarded unchanged, status byte left as sent
     - Forwarded unchanged
   * - After a ring soft reset
     - As when running
     - ERROR until a new read is served

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is never accepted while the logic behind it is in reset, and no
transfer is executed twice or partly.

* Core. Core-ready rises one core_clk cycle after the core reset ends, and
  the slice sees it within three ``ring_clk`` cycles. A request decided
  before then gets RESET or STOPPED and has no effect. A request whose byte
  13 arrives more than 300 ns after ``pm_soft_rst[0]`` falls is accepted
  when no other request is outstanding.
* Sample side. Capture resumes within one ``ref_clk`` cycle and five
  ``smp_clk`` cycles after ``pm_soft_rst[1]`` falls. The first slot written
  is the first whole slot captured after that. The slot in which capture
  resumed belongs to the gap unless capture resumed at its first sample.
* Ring side. A packet whose byte 0 arrives before the ring reset ends is
  forwarded unchanged. The reset ends within one ``ref_clk`` cycle and five
  ``ring_clk`` cycles after ``pm_soft_rst[2]`` falls, and a packet that
  starts after that is answered normally.
