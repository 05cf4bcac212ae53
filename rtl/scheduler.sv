// Block scheduler

module scheduler
  import l2corr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                por_rst_n,
  input  logic                reset_hold,

  // channel control
  input  logic [CHANNELS-1:0] chan_enable,
  output logic [CHANNELS-1:0] chan_busy,
  input  logic [CHANNELS-1:0] replay_busy,
  input  logic [CHANNELS-1:0] chan_pos_load,
  input  logic [47:0]         chan_pos_value,

  // sample side
  input  logic [31:0]         wr_count,
  input  logic                smp_in_reset,
  input  logic                gap_valid,
  input  logic [31:0]         gap_start,
  input  logic [15:0]         gap_len,
  output logic                gap_ready,
  input  logic                epoch_valid,
  input  logic [47:0]         epoch_index_in,
  input  logic [7:0]          epoch_seq_in,
  output logic [47:0]         epoch_index,
  output logic [7:0]          epoch_seq,

  // engine 0
  output logic                blk_valid_0,
  output logic [3:0]          blk_chan_0,
  output logic [47:0]         blk_pos_0,
  input  logic                blk_accept_0,
  input  logic                wb_done_0,
  input  logic [3:0]          wb_chan_0,
  input  logic [47:0]         wb_pos_0,
  input  logic [7:0]          wb_seqs_0,

  // engine 1
  output logic                blk_valid_1,
  output logic [3:0]          blk_chan_1,
  output logic [47:0]         blk_pos_1,
  input  logic                blk_accept_1,
  input  logic                wb_done_1,
  input  logic [3:0]          wb_chan_1,
  input  logic [47:0]         wb_pos_1,
  input  logic [7:0]          wb_seqs_1,

  input  logic                drain_req,
  output logic                sched_idle,

  // status read
  input  logic                stat_req,
  input  logic [3:0]          stat_sel,
  output logic                stat_valid,
  output logic [47:0]         stat_pos,
  output logic [7:0]          stat_flags,
  output logic [15:0]         stat_gap_len,
  output logic [31:0]         stat_lost_len,
  output logic [7:0]          stat_seqs,
  input  logic [CHANNELS-1:0] stat_clear,

  output logic                gap_event,
  output logic                overrun_event
);

  localparam int GAP_SLOTS = 4;

  // A block found inside the window can wait up to about 130 cycles (evaluation sweep, offer held until
  // accept, shadow fill, prefetch queue) before its oldest word is read. Four words (184 cycles) are taken
  // from the window for that wait, on top of the two-word guard.
  localparam int DISPATCH_WAIT_WORDS = 4;
  localparam logic [31:0] LAG_LIMIT = 32'(RING_WORDS - RING_GUARD_WORDS - DISPATCH_WAIT_WORDS);

  // The L2 offset in force is read by the engine at swap-in, so a replay post can change it after the
  // evaluation. Every block is therefore checked over the L1 span widened by two words each side, which
  // holds the L2 span for any offset up to 32 samples.
  localparam int L2_MARGIN = 32;
  localparam int SPAN_LAST = BLOCK_SAMPLES - 1 + L2_MARGIN;
  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  // Channel state
  logic [47:0]         position [CHANNELS];
  logic [7:0]          applied_seqs [CHANNELS];
  logic [15:0]         gap_length [CHANNELS];
  logic [15:0]         lost_length [CHANNELS];
  logic [1:0]          gap_length_slot [CHANNELS];
  logic [CHANNELS-1:0] gap_length_kept;
  logic [CHANNELS-1:0] engine_busy;
  logic [CHANNELS-1:0] offered;
  logic [CHANNELS-1:0] held;
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] reloaded;
  logic [31:0]         enable_word [CHANNELS];
  logic [CHANNELS-1:0] gap_flag;
  logic [CHANNELS-1:0] overrun_flag;
  logic [CHANNELS-1:0] placed;
  logic [CHANNELS-1:0] enable_previous;

  // Gap history
  logic [31:0]         gap_first [GAP_SLOTS];
  logic [31:0]         gap_last [GAP_SLOTS];
  logic [15:0]         gap_slot_length [GAP_SLOTS];
  logic [CHANNELS-1:0] gap_pending [GAP_SLOTS];
  logic [1:0]          gap_write_slot;
  logic                gap_arrival;

  // Evaluation pipeline
  logic [3:0]  eval_chan;
  logic [1:0]  eval_slot;
  logic [47:0] eval_position;

  logic        s0_valid;
  logic [3:0]  s0_chan;
  logic [1:0]  s0_slot;
  logic [35:0] s0_position;

  logic        s1_valid;
  logic [3:0]  s1_chan;
  logic [1:0]  s1_slot;
  logic [35:0] s1_first;
  logic [35:0] s1_last;
  logic [31:0] s1_enable_first;

  logic        s2_valid;
  logic [3:0]  s2_chan;
  logic [1:0]  s2_slot;
  logic [31:0] s2_first;
  logic [31:0] s2_last;
  logic [31:0] s2_spare;
  logic [31:0] s2_enable_first;
  logic [31:0] s2_early;
  logic [31:0] s2_after;

  logic        s3_valid;
  logic        s3_gap_ok;
  logic        s3_fresh;
  logic [3:0]  s3_chan;
  logic [1:0]  s3_slot;
  logic        s3_early;
  logic [31:0] wr_limit;
  logic        s3_short;
  logic        s3_after;
  logic [31:0] s3_excess;
  logic        s3_pending;
  logic [3:0]  quiet_count;

  logic        s4_valid;
  logic        s4_gap_ok;
  logic        s4_fresh;
  logic [3:0]  s4_chan;
  logic [1:0]  s4_slot;
  logic        s4_over;
  logic [15:0] s4_lost;
  logic        s4_available;
  logic        s4_hit;
  logic        s4_resolved;
  logic        s4_active;
  logic        s4_overrun;
  logic        s4_gap_hit;
  logic        s4_gap_done;
  logic        s4_newer;

  // Offer path
  logic [CHANNELS-1:0] candidates;
  logic [1:0]          slot_free;
  logic                pick_now;
  logic [3:0]          pick_next;
  logic                pick_valid;
  logic [3:0]          pick_chan;
  logic                pick_slot;
  logic [3:0]          last_chan;
  logic                accept_0;
  logic                accept_1;

  logic                accepting;
  logic                stat_pending;

  // Stop an evaluation whose channel position has just moved
  function automatic logic moved(input logic [3:0] chan);
    moved = (wb_done_0 && (wb_chan_0 == chan))
         || (wb_done_1 && (wb_chan_1 == chan))
         || chan_pos_load[chan];
  endfunction

  // Pick the next candidate after the last served channel
  function automatic logic [3:0] next_after(input logic [CHANNELS-1:0] request, input logic [3:0] last);
    logic [CHANNELS-1:0] upper;
    logic                found;
    upper = request & ~((CHANNELS'(2) << last) - CHANNELS'(1));
    next_after = 4'd0;
    found = 1'b0;
    if (upper != '0) begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (upper[i] && !found) begin
          next_after = 4'(i);
          found = 1'b1;
        end
      end
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (request[i] && !found) begin
          next_after = 4'(i);
          found = 1'b1;
        end
      end
    end
  endfunction

  // Age of a gap slot, 0 for the newest record
  function automatic logic [1:0] slot_age(input logic [1:0] slot);
    slot_age = gap_write_slot - 2'd1 - slot;
  endfunction

  assign gap_arrival = gap_valid && gap_ready;

  // Step the evaluation round robin
  // Each sweep over the channels checks one gap slot, so every slot is seen once in four sweeps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_chan <= 4'd0;
      eval_slot <= 2'd0;
    end else if (eval_chan == LAST_CHANNEL) begin
      eval_chan <= 4'd0;
      eval_slot <= eval_slot + 2'd1;
    end else begin
      eval_chan <= eval_chan + 4'd1;
    end
  end

  assign eval_position = position[eval_chan];

  // Hold off new offers after a drain
  // The writer count can jump when the core clock restarts, and it reaches this domain through a
  // synchronizer, so results sampled within eight cycles of the drain are not trusted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 4'd8;
    end else if (drain_req) begin
      quiet_count <= 4'd8;
    end else if (quiet_count != 4'd0) begin
      quiet_count <= quiet_count - 4'd1;
    end
  end

  // Stage 0: fetch the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_chan <= 4'd0;
      s0_slot <= 2'd0;
      s0_position <= 36'd0;
    end else begin
      s0_valid <= !moved(eval_chan);
      s0_chan <= eval_chan;
      s0_slot <= eval_slot;
      s0_position <= eval_position[35:0];
    end
  end

  // Stage 1: span of both bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_chan <= 4'd0;
      s1_slot <= 2'd0;
      s1_first <= 36'd0;
      s1_last <= 36'd0;
      s1_enable_first <= 32'd0;
    end else begin
      s1_valid <= s0_valid && !moved(s0_chan);
      s1_chan <= s0_chan;
      s1_slot <= s0_slot;
      s1_first <= s0_position - 36'(L2_MARGIN);
      s1_last <= s0_position + 36'(SPAN_LAST);
      s1_enable_first <= enable_word[s0_chan] - 32'(L2_MARGIN / 16);
    end
  end

  // Stage 2: span words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_chan <= 4'd0;
      s2_slot <= 2'd0;
      s2_first <= 32'd0;
      s2_last <= 32'd0;
      s2_enable_first <= 32'd0;
    end else begin
      s2_valid <= s1_valid && !moved(s1_chan);
      s2_chan <= s1_chan;
      s2_slot <= s1_slot;
      s2_first <= s1_first[35:4];
      s2_last <= s1_last[35:4];
      s2_enable_first <= s1_enable_first;
    end
  end

  // Stage 3: compare with the writer and one gap record
  // Every difference is taken on unwrapped word counts, so a lag of more than a ring lap stays visible.
  assign wr_limit = wr_count - LAG_LIMIT;
  assign s2_spare = wr_count + ~s2_last;
  assign s2_after = s2_last - gap_first[s2_slot];
  assign s2_early = gap_last[s2_slot] - s2_enable_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_gap_ok <= 1'b0;
      s3_fresh <= 1'b0;
      s3_chan <= 4'd0;
      s3_slot <= 2'd0;
      s3_early <= 1'b0;
      s3_excess <= 32'd0;
      s3_short <= 1'b1;
      s3_after <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !moved(s2_chan);
      s3_gap_ok <= !gap_arrival;
      s3_fresh <= quiet_count == 4'd0;
      s3_chan <= s2_chan;
      s3_slot <= s2_slot;
      s3_early <= s2_early[31];
      s3_excess <= wr_limit - s2_first;
      s3_short <= s2_spare[31];
      s3_after <= s2_after[31];
    end
  end

  // Stage 4: decide
  assign s3_pending = gap_pending[s3_slot][s3_chan];

  // Keep the excess saturated to 16 bits (26 ms of samples)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_gap_ok <= 1'b0;
      s4_fresh <= 1'b0;
      s4_chan <= 4'd0;
      s4_slot <= 2'd0;
      s4_over <= 1'b0;
      s4_lost <= 16'd0;
      s4_available <= 1'b0;
      s4_hit <= 1'b0;
      s4_resolved <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !moved(s3_chan);
      s4_gap_ok <= s3_gap_ok && !gap_arrival;
      s4_fresh <= s3_fresh;
      s4_chan <= s3_chan;
      s4_slot <= s3_slot;
      s4_over <= !s3_excess[31] && (s3_excess != 32'd0);
      s4_lost <= (s3_excess[31:16] != 16'd0) ? 16'hFFFF : s3_excess[15:0];
      s4_available <= !s3_short;
      s4_hit <= s3_pending && !s3_after && !s3_early;
      s4_resolved <= s3_pending && !s3_after;
    end
  end

  // Apply the result to a channel that is still free to run
  // The functions read module signals besides their arguments, so these terms are
  // procedural. A continuous assignment would be re-evaluated on its arguments only.
  always_comb begin
    s4_active = s4_valid
             && !moved(s4_chan)
             && chan_enable[s4_chan]
             && placed[s4_chan]
             && !engine_busy[s4_chan]
             && !offered[s4_chan]
             && !held[s4_chan];
  end
  assign s4_overrun = s4_over;

  assign s4_gap_done = s4_active && s4_gap_ok && !gap_arrival && s4_resolved;
  assign s4_gap_hit = s4_gap_done && s4_hit;

  // Report the newest gap that a channel ran into, since slots are resolved in sweep order
  always_comb begin
    s4_newer = !gap_length_kept[s4_chan] || (slot_age(s4_slot) < slot_age(gap_length_slot[s4_chan]));
  end

  // Offer candidates
  assign candidates = ready & chan_enable & ~chan_pos_load;
  assign slot_free[0] = !blk_valid_0 && !(pick_valid && !pick_slot);
  assign slot_free[1] = !blk_valid_1 && !(pick_valid && pick_slot);
  // Pick nothing once a drain or a sample reset is seen, so at most the offer already picked goes out
  assign pick_now = (candidates != '0) && (slot_free != 2'b00) && !drain_req && !smp_in_reset;
  assign pick_next = next_after(candidates, last_chan);
  assign accept_0 = blk_valid_0 && blk_accept_0;
  assign accept_1 = blk_valid_1 && blk_accept_1;

  // Pick a channel, then load its position into the free offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_chan <= 4'd0;
      pick_slot <= 1'b0;
      last_chan <= LAST_CHANNEL;
      blk_valid_0 <= 1'b0;
      blk_chan_0 <= 4'd0;
      blk_pos_0 <= 48'd0;
      blk_valid_1 <= 1'b0;
      blk_chan_1 <= 4'd0;
      blk_pos_1 <= 48'd0;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        pick_chan <= pick_next;
        pick_slot <= !slot_free[0];
        last_chan <= pick_next;
      end

      if (pick_valid && !pick_slot) begin
        blk_valid_0 <= 1'b1;
        blk_chan_0 <= pick_chan;
        blk_pos_0 <= position[pick_chan];
      end else if (accept_0) begin
        blk_valid_0 <= 1'b0;
      end

      if (pick_valid && pick_slot) begin
        blk_valid_1 <= 1'b1;
        blk_chan_1 <= pick_chan;
        blk_pos_1 <= position[pick_chan];
      end else if (accept_1) begin
        blk_valid_1 <= 1'b0;
      end
    end
  end

  // Update channel flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= '0;
      offered <= '0;
      held <= '0;
      ready <= '0;
      reloaded <= '0;
      gap_flag <= '0;
      overrun_flag <= '0;
      placed <= '0;
      enable_previous <= '0;
      gap_event <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      gap_event <= 1'b0;
      overrun_event <= 1'b0;

      // take the evaluation result
      if (s4_active) begin
        if (s4_overrun) begin
          held[s4_chan] <= 1'b1;
          ready[s4_chan] <= 1'b0;
          overrun_event <= !overrun_flag[s4_chan];
        end else begin
          ready[s4_chan] <= s4_available && s4_fresh;
        end
        if (s4_gap_hit) begin
          gap_event <= !gap_flag[s4_chan];
        end
      end

      // hand out and take back blocks
      if (pick_now) begin
        offered[pick_next] <= 1'b1;
        ready[pick_next] <= 1'b0;
      end
      if (accept_0) begin
        offered[blk_chan_0] <= 1'b0;
        engine_busy[blk_chan_0] <= 1'b1;
      end
      if (accept_1) begin
        offered[blk_chan_1] <= 1'b0;
        engine_busy[blk_chan_1] <= 1'b1;
      end
      if (wb_done_0) begin
        engine_busy[wb_chan_0] <= 1'b0;
        reloaded[wb_chan_0] <= 1'b0;
      end
      if (wb_done_1) begin
        engine_busy[wb_chan_1] <= 1'b0;
        reloaded[wb_chan_1] <= 1'b0;
      end

      // set and clear the status flags
      gap_flag <= gap_flag & ~stat_clear;
      overrun_flag <= overrun_flag & ~stat_clear;
      if (s4_gap_hit) begin
        gap_flag[s4_chan] <= 1'b1;
      end
      if (s4_active && s4_overrun) begin
        overrun_flag[s4_chan] <= 1'b1;
      end

      // forget a disabled channel until its new position arrives
      // The enable can rise a few cycles before the position load, so the old position must never run.
      // A drain clears every ready bit because the writer count jumps when the core clock restarts.
      // The clear comes after the evaluation result, so it also keeps a result from setting a bit.
      enable_previous <= chan_enable;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!chan_enable[c] || drain_req || smp_in_reset) begin
          ready[c] <= 1'b0;
        end
        if (enable_previous[c] && !chan_enable[c]) begin
          placed[c] <= 1'b0;
        end
      end

      // restart on a new position
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_pos_load[c]) begin
          placed[c] <= 1'b1;
          held[c] <= 1'b0;
          ready[c] <= 1'b0;
          gap_flag[c] <= 1'b0;
          overrun_flag[c] <= 1'b0;
          reloaded[c] <= offered[c]
                      || (engine_busy[c] && !(wb_done_0 && (wb_chan_0 == 4'(c))) && !(wb_done_1 && (wb_chan_1 == 4'(c))));
        end
      end
    end
  end

  // Keep the word of each position load
  // A gap record that ends before the widened span of this word lies wholly before the channel's first
  // block after the enable, whether it came before the enable or after it. The span's first word is
  // taken in the evaluation, because the loaded position comes late from the context SRAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        enable_word[c] <= 32'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_pos_load[c]) begin
          enable_word[c] <= chan_pos_value[35:4];
        end
      end
    end
  end

  // Update channel positions
  // Positions survive a core soft reset, so they are cleared by the power-on reset alone, and they load
  // nothing while the reset's clear runs through the units that feed them.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        position[c] <= 48'd0;
      end
    end else if (!reset_hold) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_pos_load[c]) begin
          position[c] <= chan_pos_value;
        end else if (wb_done_0 && (wb_chan_0 == 4'(c)) && !reloaded[c]) begin
          position[c] <= wb_pos_0;
        end else if (wb_done_1 && (wb_chan_1 == 4'(c)) && !reloaded[c]) begin
          position[c] <= wb_pos_1;
        end
      end
    end
  end

  // Update channel status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_length_kept <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        applied_seqs[c] <= 8'd0;
        gap_length[c] <= 16'd0;
        gap_length_slot[c] <= 2'd0;
        lost_length[c] <= 16'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (gap_arrival && gap_length_slot[c] == gap_write_slot) begin
          gap_length_kept[c] <= 1'b0;
        end
        if (chan_pos_load[c]) begin
          gap_length[c] <= 16'd0;
          gap_length_kept[c] <= 1'b0;
          lost_length[c] <= 16'd0;
        end else begin
          if (wb_done_0 && (wb_chan_0 == 4'(c))) begin
            applied_seqs[c] <= wb_seqs_0;
          end
          if (wb_done_1 && (wb_chan_1 == 4'(c))) begin
            applied_seqs[c] <= wb_seqs_1;
          end
          if (s4_gap_hit && s4_newer && (s4_chan == 4'(c))) begin
            gap_length[c] <= gap_slot_length[s4_slot];
            gap_length_slot[c] <= s4_slot;
            gap_length_kept[c] <= 1'b1;
          end
          if (s4_active && s4_overrun && (s4_chan == 4'(c))) begin
            lost_length[c] <= s4_lost;
          end
        end
      end
    end
  end

  // Keep the last gap records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      gap_write_slot <= 2'd0;
      for (int k = 0; k < GAP_SLOTS; k++) begin
        gap_first[k] <= 32'd0;
        gap_last[k] <= 32'd0;
        gap_slot_length[k] <= 16'd0;
        gap_pending[k] <= '0;
      end
    end else begin
      accepting <= 1'b1;
      if (s4_gap_done) begin
        gap_pending[s4_slot][s4_chan] <= 1'b0;
      end
      if (gap_arrival) begin
        gap_write_slot <= gap_write_slot + 2'd1;
        gap_first[gap_write_slot] <= gap_start;
        gap_last[gap_write_slot] <= gap_start + 32'(gap_len) - 32'd1;
        gap_slot_length[gap_write_slot] <= gap_len;
        gap_pending[gap_write_slot] <= {CHANNELS{gap_len != 16'd0}};
      end
    end
  end

  assign gap_ready = accepting;

  // Hold the latest epoch through a core soft reset
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      epoch_index <= 48'd0;
      epoch_seq <= 8'd0;
    end else if (epoch_valid) begin
      epoch_index <= epoch_index_in;
      epoch_seq <= epoch_seq_in;
    end
  end

  // Report status
  assign chan_busy = engine_busy | offered | replay_busy;
  assign sched_idle = !blk_valid_0 && !blk_valid_1 && !pick_valid && (engine_busy == '0);

  // Capture one channel's status when the sweep passes it
  // The sweep already reads the position of every channel in turn, so a status read waits for its
  // channel (at most one sweep) instead of having a read port of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_pending <= 1'b0;
      stat_valid <= 1'b0;
      stat_pos <= '0;
      stat_flags <= '0;
      stat_gap_len <= '0;
      stat_lost_len <= '0;
      stat_seqs <= '0;
    end else begin
      stat_valid <= 1'b0;
      if (stat_req) begin
        stat_pending <= 1'b1;
      end else if (stat_pending && (eval_chan == stat_sel)) begin
        stat_pending <= 1'b0;
        stat_valid <= 1'b1;
        stat_pos <= eval_position;
        stat_flags <= {3'b000, held[eval_chan], replay_busy[eval_chan], engine_busy[eval_chan],
                       overrun_flag[eval_chan], gap_flag[eval_chan]};
        stat_gap_len <= gap_length[eval_chan];
        stat_lost_len <= {16'd0, lost_length[eval_chan]};
        stat_seqs <= applied_seqs[eval_chan];
      end
    end
  end

endmodule
