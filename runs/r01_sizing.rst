Run 01: first synthesis and the choice of SAMPLES_PER_CYCLE
===========================================================

The whole ``l2corr`` top was synthesized with Yosys (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` against the typical IHP SG13G2 library, no buffering, no scan) at
commit 32e6aaf, once for each allowed value of ``SAMPLES_PER_CYCLE``. The counts are generic
mapped cells without buffers. SRAM macros are not counted.

=================  ========  =========  ========  =================
SAMPLES_PER_CYCLE  Channels  Cells      Flops     Cell area (mm2)
=================  ========  =========  ========  =================
3                  12        76,357     13,915    1.34
4 (planned)        16        83,321     14,497    1.44
5                  16        88,758     14,545    1.50
6                  16        92,185     14,695    1.53
=================  ========  =========  ========  =================

Every value lies far above the estimate of about 31,000 placed cells, and the count grows with
the parameter, so 3 comes nearest. ``SAMPLES_PER_CYCLE`` is set to 3 from the next commit on,
which gives 12 channels. The engine load at 3 is the same 74% as at 4.

Note that at this commit several units still sized their per-channel state for 16 channels, so the
row for 3 overstates the 12-channel design.

Where the cells are
-------------------

Unit counts from separate runs of the same script at ``SAMPLES_PER_CYCLE`` = 4:

==============  ======  =====
Unit            Cells   Flops
==============  ======  =====
engine (each)   21,918  3,452
scheduler       17,246  2,765
replay          8,730   1,040
ring_reader     5,057   982
reg_bridge      2,747   678
product_buffer  2,160   416
ctx_store       247     7
==============  ======  =====

The two engines and the scheduler hold about 72% of the cells. In the engine, the per-sample
saturating lane sums and three copies of the 384-bit channel state (fill bank, active bank and
writeback buffer) dominate. In the scheduler, the per-channel positions and lengths, the status
read multiplexers and the gap history dominate. The cell estimate stays open: reaching it needs
a leaner implementation of these units, not a different parameter.
