// Block scheduler

module scheduler
  import l2corr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // channel control
  input  logic [15:0] chan_enable,
  output logic [15:0] chan_busy,
  input  logic [15:0] replay_busy,
  input  logic [15:0] chan_pos_load,
  input  logic [47:0] chan_pos_value,

  // sample side
  input  logic [31:0] wr_count,
  input  logic        smp_in_reset,
  input  logic        gap_valid,
  input  logic [31:0] gap_start,
  input  logic [15:0] gap_len,
  output logic        gap_ready,
  input  logic        epoch_valid,
  input  logic [47:0] epoch_index_in,
  input  logic [7:0]  epoch_seq_in,
  output logic [47:0] epoch_index,
  output logic [7:0]  epoch_seq,

  // engine 0
  output logic        blk_valid_0,
  output logic [3:0]  blk_chan_0,
  output logic [47:0] blk_pos_0,
  input  logic        blk_accept_0,
  input  logic        wb_done_0,
  input  logic [3:0]  wb_chan_0,
  input  logic [47:0] wb_pos_0,
  input  logic [15:0] wb_l2_offset_0,
  input  logic [7:0]  wb_seqs_0,

  // engine 1
  output logic        blk_valid_1,
  output logic [3:0]  blk_chan_1,
  output logic [47:0] blk_pos_1,
  input  logic        blk_accept_1,
  input  logic        wb_done_1,
  input  logic [3:0]  wb_chan_1,
  input  logic [47:0] wb_pos_1,
  input  logic [15:0] wb_l2_offset_1,
  input  logic [7:0]  wb_seqs_1,

  input  logic        drain_req,
  output logic        sched_idle,

  // status read
  input  logic [3:0]  stat_sel,
  output logic [47:0] stat_pos,
  output logic [7:0]  stat_flags,
  output logic [15:0] stat_gap_len,
  output logic [31:0] stat_lost_len,
  output logic [7:0]  stat_seqs,
  input  logic [15:0] stat_clear,

  output logic        gap_event,
  output logic        overrun_event
);

  localparam int CHANNEL_COUNT = 16;
  localparam int GAP_SLOTS = 4;

  // A block found inside the window can wait up to about 130 cycles (evaluation sweep, offer held until
  // accept, shadow fill, prefetch queue) before its oldest word is read. Four words (184 cycles) are taken
  // from the window for that wait, on top of the two-word guard.
  localparam int DISPATCH_WAIT_WORDS = 4;
  localparam logic [31:0] LAG_LIMIT = 32'(RING_WORDS - RING_GUARD_WORDS - DISPATCH_WAIT_WORDS);

  // Until a channel has written back once its L2 offset is not known here. The L2 span is then taken as
  // the L1 span widened by two words each side, which covers offsets up to 32 samples.
  localparam int L2_MARGIN_WORDS = 2;
  localparam int UNKNOWN_HIGH = BLOCK_SAMPLES - 1 + L2_MARGIN_WORDS * 16;
  localparam logic [35:0] BLOCK_LAST = 36'(BLOCK_SAMPLES - 1);

  // Channel state
  logic [47:0] position [CHANNEL_COUNT];
  logic [15:0] l2_offset [CHANNEL_COUNT];
  logic [7:0]  applied_seqs [CHANNEL_COUNT];
  logic [15:0] gap_length [CHANNEL_COUNT];
  logic [15:0] lost_length [CHANNEL_COUNT];
  logic [15:0] offset_known;
  logic [15:0] engine_busy;
  logic [15:0] offered;
  logic [15:0] held;
  logic [15:0] ready;
  logic [15:0] reloaded;
  logic [15:0] started;
  logic [15:0] gap_flag;
  logic [15:0] overrun_flag;
  logic [15:0] placed;
  logic [15:0] enable_previous;

  // Gap history
  logic [31:0] gap_first [GAP_SLOTS];
  logic [31:0] gap_last [GAP_SLOTS];
  logic [15:0] gap_slot_length [GAP_SLOTS];
  logic [15:0] gap_pending [GAP_SLOTS];
  logic [1:0]  gap_write_slot;
  logic        gap_arrival;

  // Evaluation pipeline
  logic [3:0]  eval_chan;

  logic        s1_valid;
  logic [3:0]  s1_chan;
  logic [35:0] s1_position;
  logic [17:0] s1_low_offset;
  logic [17:0] s1_high_offset;
  logic        s0_valid;
  logic [3:0]  s0_chan;
  logic [35:0] s0_position;
  logic [15:0] s0_offset;
  logic        s0_known;

  logic        s2_valid;
  logic [3:0]  s2_chan;
  logic [31:0] s2_first1;
  logic [31:0] s2_last1;
  logic [31:0] s2_first2;
  logic [31:0] s2_last2;
  logic        s2_l2_earlier;
  logic        s2_l2_later;
  logic [35:0] s1_last1_sum;
  logic [35:0] s1_low_sum;
  logic [35:0] s1_high_sum;

  logic        s3_valid;
  logic        s3_gap_ok;
  logic        s3_fresh;
  logic [3:0]  s3_chan;
  logic        s3_started;
  logic [31:0] s3_lag1;
  logic [31:0] s3_lag2;
  logic        s3_short1;
  logic        s3_short2;
  logic [3:0]  s3_before;
  logic [3:0]  s3_after;
  logic [31:0] s2_span_first;
  logic [31:0] s2_span_last;
  logic [31:0] s2_spare1;
  logic [31:0] s2_spare2;
  logic [31:0] s2_before [GAP_SLOTS];
  logic [31:0] s2_after [GAP_SLOTS];
  logic [3:0]  quiet_count;

  logic        s4_valid;
  logic        s4_gap_ok;
  logic        s4_fresh;
  logic [3:0]  s4_chan;
  logic        s4_over1;
  logic        s4_over2;
  logic [15:0] s4_lost;
  logic        s4_available;
  logic [3:0]  s4_hit;
  logic [3:0]  s4_resolved;
  logic [15:0] s4_hit_length;
  logic [31:0] s3_excess1;
  logic [31:0] s3_excess2;
  logic [31:0] s3_excess;
  logic [3:0]  s3_hit;
  logic [3:0]  s3_resolved;
  logic [15:0] s3_hit_length;

  logic        s4_active;
  logic        s4_overrun;
  logic        s4_gap_hit;
  logic [3:0]  gap_done;

  // Offer path
  logic [15:0] candidates;
  logic [1:0]  slot_free;
  logic        pick_now;
  logic [3:0]  pick_next;
  logic        pick_valid;
  logic [3:0]  pick_chan;
  logic        pick_slot;
  logic [3:0]  last_chan;
  logic        accept_0;
  logic        accept_1;

  logic        accepting;

  // Stop an evaluation whose channel position has just moved
  function automatic logic moved(input logic [3:0] chan);
    moved = (wb_done_0 && (wb_chan_0 == chan))
         || (wb_done_1 && (wb_chan_1 == chan))
         || chan_pos_load[chan];
  endfunction

  // Pick the next candidate after the last served channel
  function automatic logic [3:0] next_after(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] above;
    logic [15:0] upper;
    logic        found;
    above = ~((16'd2 << last) - 16'd1);
    upper = request & above;
    next_after = 4'd0;
    found = 1'b0;
    if (upper != 16'd0) begin
      for (int i = 0; i < 16; i++) begin
        if (upper[i] && !found) begin
          next_after = 4'(i);
          found = 1'b1;
        end
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (request[i] && !found) begin
          next_after = 4'(i);
          found = 1'b1;
        end
      end
    end
  endfunction

  assign gap_arrival = gap_valid && gap_ready;

  // Step the evaluation round robin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_chan <= 4'd0;
    end else begin
      eval_chan <= eval_chan + 4'd1;
    end
  end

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
      s0_position <= 36'd0;
      s0_offset <= 16'd0;
      s0_known <= 1'b0;
    end else begin
      s0_valid <= !moved(eval_chan);
      s0_chan <= eval_chan;
      s0_position <= position[eval_chan][35:0];
      s0_offset <= l2_offset[eval_chan];
      s0_known <= offset_known[eval_chan];
    end
  end

  // Stage 1: L2 offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_chan <= 4'd0;
      s1_position <= 36'd0;
      s1_low_offset <= 18'd0;
      s1_high_offset <= 18'd0;
    end else begin
      s1_valid <= s0_valid && !moved(s0_chan);
      s1_chan <= s0_chan;
      s1_position <= s0_position;
      if (s0_known) begin
        s1_low_offset <= 18'(signed'(s0_offset));
        s1_high_offset <= 18'(signed'(s0_offset)) + 18'(BLOCK_SAMPLES - 1);
      end else begin
        s1_low_offset <= -18'(L2_MARGIN_WORDS * 16);
        s1_high_offset <= 18'(UNKNOWN_HIGH);
      end
    end
  end

  // Stage 2: both spans
  assign s1_last1_sum = s1_position + BLOCK_LAST;
  assign s1_low_sum = s1_position + 36'(signed'(s1_low_offset));
  assign s1_high_sum = s1_position + 36'(signed'(s1_high_offset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_chan <= 4'd0;
      s2_first1 <= 32'd0;
      s2_last1 <= 32'd0;
      s2_first2 <= 32'd0;
      s2_last2 <= 32'd0;
      s2_l2_earlier <= 1'b0;
      s2_l2_later <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !moved(s1_chan);
      s2_chan <= s1_chan;
      s2_first1 <= s1_position[35:4];
      s2_last1 <= s1_last1_sum[35:4];
      s2_first2 <= s1_low_sum[35:4];
      s2_last2 <= s1_high_sum[35:4];
      s2_l2_earlier <= s1_low_offset[17];
      s2_l2_later <= !s1_high_offset[17] && (s1_high_offset > 18'(BLOCK_SAMPLES - 1));
    end
  end

  // Stage 3: compare with the writer and the gap records
  // Every difference is taken on unwrapped word counts, so a lag of more than a ring lap stays visible.
  assign s2_spare1 = wr_count + ~s2_last1;
  assign s2_spare2 = wr_count + ~s2_last2;
  assign s2_span_first = s2_l2_earlier ? s2_first2 : s2_first1;
  assign s2_span_last = s2_l2_later ? s2_last2 : s2_last1;

  always_comb begin
    for (int k = 0; k < GAP_SLOTS; k++) begin
      s2_before[k] = gap_last[k] - s2_span_first;
      s2_after[k] = s2_span_last - gap_first[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_gap_ok <= 1'b0;
      s3_fresh <= 1'b0;
      s3_chan <= 4'd0;
      s3_started <= 1'b0;
      s3_lag1 <= 32'd0;
      s3_lag2 <= 32'd0;
      s3_short1 <= 1'b1;
      s3_short2 <= 1'b1;
      s3_before <= 4'd0;
      s3_after <= 4'd0;
    end else begin
      s3_valid <= s2_valid && !moved(s2_chan);
      s3_gap_ok <= !gap_arrival;
      s3_fresh <= quiet_count == 4'd0;
      s3_chan <= s2_chan;
      s3_started <= started[s2_chan];
      s3_lag1 <= wr_count - s2_first1;
      s3_lag2 <= wr_count - s2_first2;
      s3_short1 <= s2_spare1[31];
      s3_short2 <= s2_spare2[31];
      for (int k = 0; k < GAP_SLOTS; k++) begin
        s3_before[k] <= s2_before[k][31];
        s3_after[k] <= s2_after[k][31];
      end
    end
  end

  // Stage 4: decide
  assign s3_excess1 = s3_lag1 - LAG_LIMIT;
  assign s3_excess2 = s3_lag2 - LAG_LIMIT;
  assign s3_excess = ($signed(s3_lag1) > $signed(s3_lag2)) ? s3_excess1 : s3_excess2;

  always_comb begin
    logic [1:0] slot;
    logic       found;
    logic [GAP_SLOTS-1:0] past;
    for (int k = 0; k < GAP_SLOTS; k++) begin
      past[k] = s3_before[k] && !s3_started;
      s3_hit[k] = gap_pending[k][s3_chan] && !s3_after[k] && !past[k];
      s3_resolved[k] = gap_pending[k][s3_chan] && !s3_after[k];
    end
    s3_hit_length = 16'd0;
    found = 1'b0;
    for (int j = 1; j <= GAP_SLOTS; j++) begin
      slot = gap_write_slot - 2'(j);
      if (s3_hit[slot] && !found) begin
        s3_hit_length = gap_slot_length[slot];
        found = 1'b1;
      end
    end
  end

  // Keep the larger excess of the two bands, saturated to 16 bits (26 ms of samples)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_gap_ok <= 1'b0;
      s4_fresh <= 1'b0;
      s4_chan <= 4'd0;
      s4_over1 <= 1'b0;
      s4_over2 <= 1'b0;
      s4_lost <= 16'd0;
      s4_available <= 1'b0;
      s4_hit <= 4'd0;
      s4_resolved <= 4'd0;
      s4_hit_length <= 16'd0;
    end else begin
      s4_valid <= s3_valid && !moved(s3_chan);
      s4_gap_ok <= s3_gap_ok && !gap_arrival;
      s4_fresh <= s3_fresh;
      s4_chan <= s3_chan;
      s4_over1 <= !s3_excess1[31] && (s3_excess1 != 32'd0);
      s4_over2 <= !s3_excess2[31] && (s3_excess2 != 32'd0);
      s4_lost <= (s3_excess[31:16] != 16'd0) ? 16'hFFFF : s3_excess[15:0];
      s4_available <= !s3_short1 && !s3_short2;
      s4_hit <= s3_hit;
      s4_resolved <= s3_resolved;
      s4_hit_length <= s3_hit_length;
    end
  end

  // Apply the result to a channel that is still free to run
  assign s4_active = s4_valid
                  && !moved(s4_chan)
                  && chan_enable[s4_chan]
                  && placed[s4_chan]
                  && !engine_busy[s4_chan]
                  && !offered[s4_chan]
                  && !held[s4_chan];
  assign s4_overrun = s4_over1 || s4_over2;

  assign s4_gap_hit = s4_active && s4_gap_ok && !gap_arrival && (s4_hit != 4'd0);
  assign gap_done = (s4_active && s4_gap_ok && !gap_arrival) ? s4_resolved : 4'd0;

  // Offer candidates
  assign candidates = ready & chan_enable & ~chan_pos_load;
  assign slot_free[0] = !blk_valid_0 && !(pick_valid && !pick_slot);
  assign slot_free[1] = !blk_valid_1 && !(pick_valid && pick_slot);
  assign pick_now = (candidates != 16'd0) && (slot_free != 2'b00);
  assign pick_next = next_after(candidates, last_chan);
  assign accept_0 = blk_valid_0 && blk_accept_0;
  assign accept_1 = blk_valid_1 && blk_accept_1;

  // Pick a channel, then load its position into the free offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_chan <= 4'd0;
      pick_slot <= 1'b0;
      last_chan <= 4'd15;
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
      offset_known <= 16'd0;
      engine_busy <= 16'd0;
      offered <= 16'd0;
      held <= 16'd0;
      ready <= 16'd0;
      reloaded <= 16'd0;
      started <= 16'd0;
      gap_flag <= 16'd0;
      overrun_flag <= 16'd0;
      placed <= 16'd0;
      enable_previous <= 16'd0;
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
        started[blk_chan_0] <= 1'b1;
        offered[blk_chan_0] <= 1'b0;
        engine_busy[blk_chan_0] <= 1'b1;
      end
      if (accept_1) begin
        started[blk_chan_1] <= 1'b1;
        offered[blk_chan_1] <= 1'b0;
        engine_busy[blk_chan_1] <= 1'b1;
      end
      if (wb_done_0) begin
        engine_busy[wb_chan_0] <= 1'b0;
        offset_known[wb_chan_0] <= 1'b1;
        reloaded[wb_chan_0] <= 1'b0;
      end
      if (wb_done_1) begin
        engine_busy[wb_chan_1] <= 1'b0;
        offset_known[wb_chan_1] <= 1'b1;
        reloaded[wb_chan_1] <= 1'b0;
      end

      // set and clear the status flags
      gap_flag <= (gap_flag & ~stat_clear) | (s4_gap_hit ? (16'd1 << s4_chan) : 16'd0);
      overrun_flag <= (overrun_flag & ~stat_clear) | ((s4_active && s4_overrun) ? (16'd1 << s4_chan) : 16'd0);

      // forget a disabled channel until its new position arrives
      // The enable can rise a few cycles before the position load, so the old position must never run.
      // A drain clears every ready bit because the writer count jumps when the core clock restarts.
      // The clear comes after the evaluation result, so it also keeps a result from setting a bit.
      enable_previous <= chan_enable;
      for (int c = 0; c < CHANNEL_COUNT; c++) begin
        if (!chan_enable[c] || drain_req || smp_in_reset) begin
          ready[c] <= 1'b0;
        end
        if (enable_previous[c] && !chan_enable[c]) begin
          placed[c] <= 1'b0;
        end
      end

      // restart on a new position
      for (int c = 0; c < CHANNEL_COUNT; c++) begin
        if (chan_pos_load[c]) begin
          placed[c] <= 1'b1;
          started[c] <= 1'b0;
          held[c] <= 1'b0;
          ready[c] <= 1'b0;
          offset_known[c] <= 1'b0;
          gap_flag[c] <= 1'b0;
          overrun_flag[c] <= 1'b0;
          reloaded[c] <= offered[c]
                      || (engine_busy[c] && !(wb_done_0 && (wb_chan_0 == 4'(c))) && !(wb_done_1 && (wb_chan_1 == 4'(c))));
        end
      end
    end
  end

  // Update channel positions and status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNEL_COUNT; c++) begin
        position[c] <= 48'd0;
        l2_offset[c] <= 16'd0;
        applied_seqs[c] <= 8'd0;
        gap_length[c] <= 16'd0;
        lost_length[c] <= 16'd0;
      end
    end else begin
      for (int c = 0; c < CHANNEL_COUNT; c++) begin
        if (chan_pos_load[c]) begin
          position[c] <= chan_pos_value;
          gap_length[c] <= 16'd0;
          lost_length[c] <= 16'd0;
        end else begin
          if (wb_done_0 && (wb_chan_0 == 4'(c))) begin
            if (!reloaded[c]) begin
              position[c] <= wb_pos_0;
            end
            l2_offset[c] <= wb_l2_offset_0;
            applied_seqs[c] <= wb_seqs_0;
          end
          if (wb_done_1 && (wb_chan_1 == 4'(c))) begin
            if (!reloaded[c]) begin
              position[c] <= wb_pos_1;
            end
            l2_offset[c] <= wb_l2_offset_1;
            applied_seqs[c] <= wb_seqs_1;
          end
          if (s4_gap_hit && (s4_chan == 4'(c))) begin
            gap_length[c] <= s4_hit_length;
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
        gap_pending[k] <= 16'd0;
      end
    end else begin
      accepting <= 1'b1;
      for (int k = 0; k < GAP_SLOTS; k++) begin
        gap_pending[k] <= gap_pending[k] & ~(gap_done[k] ? (16'd1 << s4_chan) : 16'd0);
      end
      if (gap_arrival) begin
        gap_write_slot <= gap_write_slot + 2'd1;
        gap_first[gap_write_slot] <= gap_start;
        gap_last[gap_write_slot] <= gap_start + 32'(gap_len) - 32'd1;
        gap_slot_length[gap_write_slot] <= gap_len;
        gap_pending[gap_write_slot] <= {16{gap_len != 16'd0}};
      end
    end
  end

  assign gap_ready = accepting;

  // Hold the latest epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_index <= 48'd0;
      epoch_seq <= 8'd0;
    end else if (epoch_valid) begin
      epoch_index <= epoch_index_in;
      epoch_seq <= epoch_seq_in;
    end
  end

  // Report status
  assign chan_busy = engine_busy | offered | replay_busy;
  assign sched_idle = !blk_valid_0 && !blk_valid_1 && !pick_valid && (engine_busy == 16'd0);

  assign stat_pos = position[stat_sel];
  assign stat_flags = {3'b000, held[stat_sel], replay_busy[stat_sel], engine_busy[stat_sel],
                       overrun_flag[stat_sel], gap_flag[stat_sel]};
  assign stat_gap_len = gap_length[stat_sel];
  assign stat_lost_len = {16'd0, lost_length[stat_sel]};
  assign stat_seqs = applied_seqs[stat_sel];

endmodule
