// Scheduler unit bench

`timescale 1ns/1ps

module scheduler_tb;

  localparam int CHANNELS = l2corr_pkg::CHANNELS;
  localparam int LAST = CHANNELS - 1;
  localparam int WORD_CYCLES = 46;
  localparam int BLOCK_SAMPLES = l2corr_pkg::BLOCK_SAMPLES;
  localparam int RUN_CYCLES = 62;
  localparam int GUARD_LAG = 510;
  localparam int HOLD_LAG = 506;
  localparam int SPAN_MARGIN = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_rst_n = 1'b0;

  logic [CHANNELS-1:0] chan_enable = '0;
  logic [CHANNELS-1:0] chan_busy;
  logic [CHANNELS-1:0] replay_busy = '0;
  logic [CHANNELS-1:0] chan_pos_load = '0;
  logic [47:0] chan_pos_value = '0;
  logic [31:0] wr_count = 32'd0;
  logic        smp_in_reset = 1'b0;
  logic        gap_valid = 1'b0;
  logic [31:0] gap_start = '0;
  logic [15:0] gap_len = '0;
  logic        gap_ready;
  logic        epoch_valid = 1'b0;
  logic [47:0] epoch_index_in = '0;
  logic [7:0]  epoch_seq_in = '0;
  logic [47:0] epoch_index;
  logic [7:0]  epoch_seq;
  logic        blk_valid [2];
  logic [3:0]  blk_chan [2];
  logic [47:0] blk_pos [2];
  logic        blk_accept [2] = '{1'b0, 1'b0};
  logic        wb_done [2] = '{1'b0, 1'b0};
  logic [3:0]  wb_chan [2] = '{4'd0, 4'd0};
  logic [47:0] wb_pos [2] = '{48'd0, 48'd0};
  logic [7:0]  wb_seqs [2] = '{8'd0, 8'd0};
  logic        drain_req = 1'b0;
  logic        sched_idle;
  logic        stat_req = 1'b0;
  logic [3:0]  stat_sel = '0;
  logic        stat_valid;
  logic [47:0] stat_pos;
  logic [7:0]  stat_flags;
  logic [15:0] stat_gap_len;
  logic [31:0] stat_lost_len;
  logic [7:0]  stat_seqs;
  logic [CHANNELS-1:0] stat_clear = '0;
  logic        gap_event;
  logic        overrun_event;

  // Bench model of each channel
  longint position [CHANNELS];
  bit     model_busy [CHANNELS];
  int     blocks [CHANNELS];
  int     accepted [CHANNELS];
  bit     reload_pending [CHANNELS];

  // Bench model of each engine
  int     next_chan [2] = '{-1, -1};
  longint next_pos [2];
  int     run_chan [2] = '{-1, -1};
  longint run_pos [2];
  int     run_left [2];

  longint writer = 0;
  bit     offer_seen [2] = '{0, 0};
  bit     offer_enabled [2] = '{0, 0};
  int     held_off = 0;
  bit     freeze_writer = 0;
  int     cycle_count = 0;
  int     accepts = 0;
  int     errors = 0;
  int     overrun_events = 0;
  int     gap_events = 0;
  int     break_at = -1;
  int     writebacks = 0;

  always #4.3475 clk = !clk;

  scheduler dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_rst_n(por_rst_n),
    .reset_hold(1'b0),
    .chan_enable(chan_enable),
    .chan_busy(chan_busy),
    .replay_busy(replay_busy),
    .chan_pos_load(chan_pos_load),
    .chan_pos_value(chan_pos_value),
    .wr_count(wr_count),
    .smp_in_reset(smp_in_reset),
    .gap_valid(gap_valid),
    .gap_start(gap_start),
    .gap_len(gap_len),
    .gap_ready(gap_ready),
    .epoch_valid(epoch_valid),
    .epoch_index_in(epoch_index_in),
    .epoch_seq_in(epoch_seq_in),
    .epoch_index(epoch_index),
    .epoch_seq(epoch_seq),
    .blk_valid_0(blk_valid[0]), .blk_chan_0(blk_chan[0]), .blk_pos_0(blk_pos[0]),
    .blk_accept_0(blk_accept[0]),
    .wb_done_0(wb_done[0]), .wb_chan_0(wb_chan[0]), .wb_pos_0(wb_pos[0]),
    .wb_seqs_0(wb_seqs[0]),
    .blk_valid_1(blk_valid[1]), .blk_chan_1(blk_chan[1]), .blk_pos_1(blk_pos[1]),
    .blk_accept_1(blk_accept[1]),
    .wb_done_1(wb_done[1]), .wb_chan_1(wb_chan[1]), .wb_pos_1(wb_pos[1]),
    .wb_seqs_1(wb_seqs[1]),
    .drain_req(drain_req),
    .sched_idle(sched_idle),
    .stat_req(stat_req),
    .stat_sel(stat_sel),
    .stat_valid(stat_valid),
    .stat_pos(stat_pos),
    .stat_flags(stat_flags),
    .stat_gap_len(stat_gap_len),
    .stat_lost_len(stat_lost_len),
    .stat_seqs(stat_seqs),
    .stat_clear(stat_clear),
    .gap_event(gap_event),
    .overrun_event(overrun_event)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("scheduler: FAIL at cycle %0d: %s", cycle_count, message);
    end
  endtask

  function automatic longint word_of(input longint sample);
    return sample >>> 4;
  endfunction

  // L1 span widened by two words each side
  function automatic longint first_word(input longint pos);
    return word_of(pos - SPAN_MARGIN);
  endfunction

  function automatic longint last_word(input longint pos);
    return word_of(pos + BLOCK_SAMPLES - 1 + SPAN_MARGIN);
  endfunction

  function automatic longint lost_words(input longint pos);
    return writer - first_word(pos) - HOLD_LAG;
  endfunction

  // Check a block at the moment an engine takes it
  task automatic check_block(input int engine, input int chan, input longint pos);
    longint lag;
    longint newest;
    lag = writer - first_word(pos);
    newest = last_word(pos);
    if (model_busy[chan]) begin
      fail($sformatf("channel %0d handed to engine %0d while busy", chan, engine));
    end
    if (!offer_enabled[engine]) begin
      fail($sformatf("channel %0d offered while disabled", chan));
    end
    if (pos != position[chan]) begin
      fail($sformatf("channel %0d block at %0d, expected %0d", chan, pos, position[chan]));
    end
    if (newest >= writer) begin
      fail($sformatf("channel %0d newest word %0d not written (count %0d)", chan, newest, writer));
    end
    if (lag > GUARD_LAG) begin
      fail($sformatf("channel %0d lag %0d outside the window", chan, lag));
    end
  endtask

  // Run one core cycle of the bench engines and writer
  task automatic step();
    // check that no offer starts while blocks are held off
    for (int e = 0; e < 2; e++) begin
      if (blk_valid[e] && !offer_seen[e] && held_off > 1) begin
        fail($sformatf("engine %0d offered channel %0d while draining or in sample reset", e, blk_chan[e]));
      end
      if (blk_valid[e] && !offer_seen[e]) begin
        offer_enabled[e] = chan_enable[blk_chan[e]];
      end
      offer_seen[e] = blk_valid[e];
    end
    held_off = (drain_req || smp_in_reset) ? held_off + 1 : 0;

    // check that a channel with a block offered or running reads as busy
    for (int e = 0; e < 2; e++) begin
      if (blk_valid[e] && !chan_busy[blk_chan[e]]) begin
        fail($sformatf("offered channel %0d not busy", blk_chan[e]));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (model_busy[c] && !chan_busy[c]) begin
        fail($sformatf("running channel %0d not busy", c));
      end
    end

    // take offered blocks
    for (int e = 0; e < 2; e++) begin
      blk_accept[e] = 1'b0;
      if (blk_valid[e] && (next_chan[e] < 0) && (($urandom() % 4) != 0)) begin
        check_block(e, int'(blk_chan[e]), longint'(blk_pos[e]));
        blk_accept[e] = 1'b1;
        next_chan[e] = int'(blk_chan[e]);
        next_pos[e] = longint'(blk_pos[e]);
        model_busy[next_chan[e]] = 1;
        accepted[next_chan[e]]++;
        accepts++;
      end
    end

    // run and write back
    for (int e = 0; e < 2; e++) begin
      wb_done[e] = 1'b0;
      if (run_chan[e] >= 0) begin
        run_left[e]--;
        if (run_left[e] == 0) begin
          writebacks++;
          wb_done[e] = 1'b1;
          wb_chan[e] = 4'(run_chan[e]);
          wb_pos[e] = 48'(run_pos[e] + BLOCK_SAMPLES);
          if (writebacks == break_at) begin
            wb_pos[e] = wb_pos[e] - 48'd1;
          end
          wb_seqs[e] = 8'(run_chan[e] * 17);
          if (chan_pos_load[run_chan[e]] || reload_pending[run_chan[e]]) begin
            reload_pending[run_chan[e]] = 0;
          end else begin
            position[run_chan[e]] = run_pos[e] + BLOCK_SAMPLES;
          end
          model_busy[run_chan[e]] = 0;
          blocks[run_chan[e]]++;
          run_chan[e] = -1;
        end
      end
      if ((run_chan[e] < 0) && (next_chan[e] >= 0) && !blk_accept[e]) begin
        run_chan[e] = next_chan[e];
        run_pos[e] = next_pos[e];
        run_left[e] = RUN_CYCLES;
        next_chan[e] = -1;
      end
    end

    // advance the writer
    cycle_count++;
    if (!freeze_writer && ((cycle_count % WORD_CYCLES) == 0)) begin
      writer++;
    end
    wr_count = 32'(writer);
    if (overrun_event) begin
      overrun_events++;
    end
    if (gap_event) begin
      gap_events++;
    end
    @(negedge clk);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // Place a channel as the register bridge does: enable first, position a few cycles later
  task automatic place(input int chan, input longint pos);
    chan_enable[chan] = 1'b1;
    step();
    step();
    chan_pos_load[chan] = 1'b1;
    chan_pos_value = 48'(pos);
    position[chan] = pos;
    reload_pending[chan] = model_busy[chan];
    step();
    chan_pos_load[chan] = 1'b0;
  endtask

  // Restart one channel near the writer and let it write back once
  task automatic pin_channel(input int chan);
    int count;
    chan_enable[chan] = 1'b0;
    run(150);
    place(chan, (writer - 40) * 16);
    count = blocks[chan];
    while (blocks[chan] < count + 1) begin
      step();
    end
  endtask

  // Read one channel's status, which returns when the sweep passes the channel
  task automatic read_status(input int chan);
    int wait_cycles;
    stat_sel = 4'(chan);
    stat_req = 1'b1;
    step();
    stat_req = 1'b0;
    wait_cycles = 0;
    while (!stat_valid) begin
      step();
      wait_cycles++;
      if (wait_cycles > CHANNELS + 2) begin
        fail($sformatf("status of channel %0d not returned", chan));
        break;
      end
    end
  endtask

  task automatic push_gap(input longint first, input int length);
    gap_valid = 1'b1;
    gap_start = 32'(first);
    gap_len = 16'(length);
    step();
    gap_valid = 1'b0;
  endtask

  initial begin
    int minimum;
    int earlier [CHANNELS];
    longint expected_lost;
    longint lost_at_stop [CHANNELS];

    if (!$value$plusargs("break=%d", break_at)) begin
      break_at = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      position[c] = 0;
      model_busy[c] = 0;
      blocks[c] = 0;
      accepted[c] = 0;
      reload_pending[c] = 0;
    end

    repeat (3) @(negedge clk);
    por_rst_n = 1'b1;
    rst_n = 1'b1;
    writer = 64'h0_FFFF_FF00;
    wr_count = 32'(writer);
    @(negedge clk);

    // Start every channel across the delay range, over the 32-bit wrap of the word count
    $display("scheduler: placing %0d channels", CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      place(c, (writer - 20 - c * 8) * 16 + c);
    end
    if (chan_busy != '0 && accepts == 0) begin
      fail("busy set before any block");
    end

    $display("scheduler: steady traffic");
    run(16000);
    minimum = blocks[0];
    for (int c = 0; c < CHANNELS; c++) begin
      if (blocks[c] < minimum) begin
        minimum = blocks[c];
      end
    end
    $display("scheduler: %0d blocks, fewest per channel %0d, word count %h", accepts, minimum, wr_count);
    if (minimum < 20) begin
      fail("a channel did not keep up");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (stat_flags[1:0] != 2'b00) begin
        fail($sformatf("channel %0d flags %b in steady traffic", c, stat_flags));
      end
      if (stat_seqs != 8'(c * 17)) begin
        fail($sformatf("channel %0d seqs %h", c, stat_seqs));
      end
    end

    // Stop the core briefly: every channel stays inside the window
    $display("scheduler: short core stop");
    drain_req = 1'b1;
    run(200);
    if (!sched_idle) begin
      fail("not idle after drain");
    end
    writer = writer + 470;
    drain_req = 1'b0;
    run(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (stat_flags[1] || stat_flags[4]) begin
        fail($sformatf("channel %0d overrun after a short stop", c));
      end
    end
    if (overrun_events != 0) begin
      fail("overrun event after a short stop");
    end

    // Stop the core for more than a lap: true lag must show the overrun
    $display("scheduler: core stop of 525 words");
    drain_req = 1'b1;
    run(200);
    writer = writer + 525;
    freeze_writer = 1;
    drain_req = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      earlier[c] = blocks[c];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      lost_at_stop[c] = lost_words(position[c]);
    end
    run(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      expected_lost = lost_at_stop[c];
      if (stat_flags[4:0] != 5'b10010) begin
        fail($sformatf("channel %0d flags %b after a long stop", c, stat_flags));
      end
      if (longint'(stat_lost_len) != expected_lost) begin
        fail($sformatf("channel %0d lost %0d, expected %0d", c, stat_lost_len, expected_lost));
      end
      if (blocks[c] != earlier[c]) begin
        fail($sformatf("held channel %0d ran %0d blocks", c, blocks[c] - earlier[c]));
      end
    end
    read_status(3);
    $display("scheduler: channel 3 held, lost %0d words, %0d overrun events", stat_lost_len, overrun_events);
    if (overrun_events != CHANNELS) begin
      fail($sformatf("%0d overrun events, expected %0d", overrun_events, CHANNELS));
    end
    freeze_writer = 0;
    stat_clear = '1;
    step();
    stat_clear = '0;
    run(100);
    read_status(3);
    if (stat_flags[4:0] != 5'b10000) begin
      fail($sformatf("flags %b after clear, expected the hold alone", stat_flags));
    end

    // Realign every channel: disable, enable, new position
    $display("scheduler: realign");
    chan_enable = '0;
    run(10);
    for (int c = 0; c < CHANNELS; c++) begin
      place(c, (writer - 30) * 16 + c);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      earlier[c] = blocks[c];
    end
    run(6000);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (stat_flags[4:0] & 5'b10011) begin
        fail($sformatf("channel %0d flags %b after realign", c, stat_flags));
      end
      if (blocks[c] <= earlier[c]) begin
        fail($sformatf("channel %0d did not resume", c));
      end
    end

    // A gap record for words already consumed, a channel placed after the gap and one placed before it
    $display("scheduler: late gap record");
    chan_enable[LAST] = 1'b0;
    chan_enable[LAST - 1] = 1'b0;
    run(200);
    chan_enable[LAST] = 1'b1;
    step();
    chan_pos_load[LAST] = 1'b1;
    chan_pos_value = 48'((writer - 10) * 16);
    position[LAST] = (writer - 10) * 16;
    step();
    chan_pos_load[LAST] = 1'b0;
    push_gap(writer - 30, 6);
    place(LAST - 1, (writer - 60) * 16);
    run(1500);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (c == LAST) begin
        if (stat_flags[0]) begin
          fail("channel placed after the gap was flagged");
        end
      end else if (!stat_flags[0] || (stat_gap_len != 16'd6)) begin
        fail($sformatf("channel %0d gap flag %b length %0d", c, stat_flags[0], stat_gap_len));
      end
    end
    stat_clear = '1;
    step();
    stat_clear = '0;
    run(200);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (stat_flags[0]) begin
        fail($sformatf("channel %0d gap flag back after clear", c));
      end
    end

    // Two late gap records hitting in one evaluation: the newer length is kept
    $display("scheduler: two late gap records");
    push_gap(writer - 40, 2);
    push_gap(writer - 36, 3);
    run(200);
    for (int c = 0; c < CHANNELS - 1; c++) begin
      read_status(c);
      if (!stat_flags[0] || (stat_gap_len != 16'd3)) begin
        fail($sformatf("channel %0d gap flag %b length %0d after two records", c, stat_flags[0], stat_gap_len));
      end
    end
    stat_clear = '1;
    step();
    stat_clear = '0;

    // A gap ahead of every channel
    $display("scheduler: gap ahead of the channels");
    push_gap(writer + 3, 2);
    run(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (!stat_flags[0] || (stat_gap_len != 16'd2)) begin
        fail($sformatf("channel %0d missed the gap ahead", c));
      end
    end
    $display("scheduler: %0d gap events", gap_events);

    // Hold off blocks in sample reset and while draining
    $display("scheduler: sample reset and drain");
    smp_in_reset = 1'b1;
    run(150);
    earlier[0] = accepts;
    run(500);
    if (accepts != earlier[0]) begin
      fail("blocks started during sample reset");
    end
    smp_in_reset = 1'b0;
    run(500);
    if (accepts == earlier[0]) begin
      fail("no blocks after sample reset");
    end

    // Replay busy shows in the channel busy
    replay_busy[5] = 1'b1;
    read_status(5);
    if (!chan_busy[5] || !stat_flags[3]) begin
      fail("replay busy not reported");
    end
    replay_busy[5] = 1'b0;

    // A channel enabled without a new position must not run
    $display("scheduler: enable without position");
    chan_enable[7] = 1'b0;
    run(200);
    earlier[7] = accepted[7];
    chan_enable[7] = 1'b1;
    run(500);
    if (accepted[7] != earlier[7]) begin
      fail("channel ran on its old position");
    end

    // A new position while the channel still has a block in flight
    $display("scheduler: new position during a block");
    while (!model_busy[5]) begin
      step();
    end
    chan_enable[5] = 1'b0;
    earlier[5] = accepted[5];
    place(5, (writer - 50) * 16 + 3);
    while (accepted[5] < earlier[5] + 2) begin
      step();
    end

    // Widened span exactly at the lag limit
    $display("scheduler: widened span at the lag limit");
    pin_channel(0);
    drain_req = 1'b1;
    run(200);
    writer = first_word(position[0]) + HOLD_LAG;
    freeze_writer = 1;
    overrun_events = 0;
    earlier[0] = accepted[0];
    drain_req = 1'b0;
    run(100);
    read_status(0);
    if (stat_flags[1] || stat_flags[4]) begin
      fail($sformatf("channel 0 flags %b at the lag limit", stat_flags));
    end
    if (accepted[0] == earlier[0]) begin
      fail("channel 0 did not run at the lag limit");
    end
    freeze_writer = 0;

    // Widened span one word past the limit while the L1 span is inside it
    $display("scheduler: widened span one word past the lag limit");
    pin_channel(4);
    drain_req = 1'b1;
    run(200);
    writer = first_word(position[4]) + HOLD_LAG + 1;
    freeze_writer = 1;
    drain_req = 1'b0;
    run(40);
    read_status(4);
    if (!stat_flags[1] || !stat_flags[4] || (longint'(stat_lost_len) != lost_words(position[4]))) begin
      fail($sformatf("channel 4 flags %b lost %0d, expected overrun with %0d", stat_flags, stat_lost_len,
                     lost_words(position[4])));
    end
    $display("scheduler: channel 4 held with L1 lag %0d, lost %0d", writer - word_of(position[4]), stat_lost_len);

    // A block whose L1 words are written but whose widened span is not
    $display("scheduler: block waiting for its widened span");
    chan_enable[9] = 1'b0;
    run(200);
    earlier[9] = accepted[9];
    place(9, writer * 16 - BLOCK_SAMPLES - 16);
    run(300);
    if (accepted[9] != earlier[9]) begin
      fail("channel 9 ran before its widened span was written");
    end
    freeze_writer = 0;
    run(300);
    if (accepted[9] == earlier[9]) begin
      fail("channel 9 did not start once its words were written");
    end

    // Saturate the lost length after a very long stop
    $display("scheduler: lost length saturation");
    pin_channel(2);
    drain_req = 1'b1;
    run(200);
    writer = writer + 70000;
    drain_req = 1'b0;
    run(60);
    read_status(2);
    if (!stat_flags[1] || (stat_lost_len != 32'h0000_FFFF)) begin
      fail($sformatf("lost %0d after a 70000-word stop", stat_lost_len));
    end

    // Epoch pass-through
    epoch_valid = 1'b1;
    epoch_index_in = 48'h1234_5678_9ABC;
    epoch_seq_in = 8'h5A;
    step();
    epoch_valid = 1'b0;
    step();
    if ((epoch_index != 48'h1234_5678_9ABC) || (epoch_seq != 8'h5A)) begin
      fail("epoch not held");
    end

    // Soft reset after a drain keeps the positions and the epoch
    $display("scheduler: core soft reset");
    drain_req = 1'b1;
    run(200);
    chan_enable = '0;
    run(10);
    drain_req = 1'b0;
    rst_n = 1'b0;
    run(3);
    rst_n = 1'b1;
    run(3);
    if ((epoch_index != 48'h1234_5678_9ABC) || (epoch_seq != 8'h5A)) begin
      fail("epoch lost in a soft reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_status(c);
      if (longint'(stat_pos) != position[c]) begin
        fail($sformatf("channel %0d position %0d after a soft reset, expected %0d", c, stat_pos, position[c]));
      end
    end

    $display("scheduler: %0d blocks checked, %0d errors", accepts, errors);
    if (errors == 0) begin
      $display("scheduler: PASS");
    end else begin
      $display("scheduler: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("scheduler: FAIL watchdog");
    $finish;
  end

endmodule
