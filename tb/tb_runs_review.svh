// Plan review cases

// R1: command posts at every phase of the block
// Sixteen posts of the same rates walk the sequence count once round, so the final context equals the model's.
task automatic post_commands(input int channel);
  logic [63:0] command;
  logic [63:0] status;

  command = setup_ctx[channel * 16 + W_CMD_CPU];
  for (int k = 1; k <= 16; k++) begin
    command[63:60] = command[63:60] + 4'd1;
    cpu_write(ctx_address(channel, W_CMD_CPU), command);
    cpu_check(ctx_address(channel, W_CMD_CPU), command, $sformatf("R1: CMD_CPU after post %0d", k));
    for (int i = 0; i < 40; i++) begin
      cpu_read(REG_CHAN_STATUS + 24'(channel), status);
      if (status[55:52] == command[63:60])
        break;
      #(1000.0);
    end
    if (status[55:52] != command[63:60])
      fail($sformatf("R1: post %0d (seq %0d) never applied, applied seq %0d", k, command[63:60], status[55:52]));

    // Vary the post's phase against the 64-cycle block
    #(real'(k) * 0.37 * core_period * 7.0);
  end
  note("R1: 16 command posts applied, sequence count back at the model's");
endtask

// Case 2: a ring request in the core drain window, for several offsets
task automatic drain_window_requests(input int spare);
  int taken;
  int refused;

  taken = 0;
  refused = 0;
  for (int offset = 0; offset < 12; offset++) begin
    logic [7:0] status;
    logic [63:0] unused;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] data;

    old_value = 64'hD0D0_0000 + 64'(offset * 2);
    new_value = old_value + 64'd1;
    cpu_write(ctx_address(spare, W_CFG_CPU), old_value);
    // Raise the stop while the write packet is still arriving, a little later each time
    fork
      begin
        #(400.0 + real'(offset) * 3.5 * core_period);
        pm_stop(CORE);
      end
      begin
        ring_acquire();
        ring_request(4'd1, ctx_address(spare, W_CFG_CPU), new_value, status, unused);
        ring_release();
      end
    join

    // The ring side must still stop with the core stopped
    pm_stop(RING);
    pm_start(RING);
    pm_start(CORE);
    cpu_read(ctx_address(spare, W_CFG_CPU), data);
    if (status == ST_ACCEPTED) begin
      check_equal($sformatf("case 2: write accepted at offset %0d", offset), data, new_value);
      taken++;
    end else if (status == ST_STOPPED) begin
      check_equal($sformatf("case 2: write refused at offset %0d", offset), data, old_value);
      refused++;
    end else
      fail($sformatf("case 2: write at offset %0d returned %02h", offset, status));

    // A late second execution would overwrite this
    cpu_write(ctx_address(spare, W_CFG_CPU), old_value + 64'h100);
    #(3000.0);
    cpu_check(ctx_address(spare, W_CFG_CPU), old_value + 64'h100, $sformatf("case 2: no late execution at offset %0d", offset));
  end
  note($sformatf("case 2: %0d writes taken and %0d refused around the drain start, each once", taken, refused));
  if (taken == 0 || refused == 0)
    fail("case 2: the offsets did not straddle the start of the drain");
endtask

task automatic run_review();
  int channel;
  int spare;
  real clear_time;
  logic [63:0] wr_count;
  logic [63:0] status;
  logic [63:0] lost;
  logic [63:0] held;

  // Case 6, R1 and R2 on one channel alone
  load_case("single");
  power_on();
  apply_setup(0, 16'hFFFF, 1'b0);
  reset_scoreboard(enable_mask);
  channel = 0;
  while (!enable_mask[channel])
    channel++;
  spare = spare_channel();
  stream_done = 1'b0;
  start_stream(0);
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      wait_index(longint'(case_start(channel)) + 64'd2000);
      post_commands(channel);
      wait_index(longint'(sample_count) / 2);
      pm_stop(CORE);
      #(30000.0);
      pm_start(CORE);
      note("R2: 30 us core stop left a backlog on the single channel");
      serve_until_stream_end();
    end
  join
  check_case_end(0, enable_mask, 1'b1, 1'b1);
  check_snapshots(enable_mask, -1, '0, '0);
  note("case 6: single channel delivered its dumps and took its commands");

  // Case 6: a disabled single channel becomes free
  cpu_write(REG_CHAN_ENABLE, 64'h0);
  for (int i = 0; i < 20; i++) begin
    cpu_read(REG_CHAN_STATUS + 24'(channel), status);
    if (!status[FLAG_BUSY])
      break;
    #(500.0);
  end
  if (status[FLAG_BUSY])
    fail("case 6: disabled channel stays busy");

  // Keep samples coming after the case, from its start again
  sample_offset = 32'h4000_0000;
  smp_edge_limit = 32'h7FFF_FFFF;
  stream_done = 1'b0;

  // Case 1: a core stop longer than the ring
  #(20000.0);
  cpu_read(REG_WR_COUNT, wr_count);
  cpu_write(ctx_address(channel, W_POS), {16'h0, 48'(wr_count[31:0] + 32'd2) << 4});
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  #(20000.0);
  pm_stop(CORE);
  #(210000.0);
  pm_start(CORE);
  #(5000.0);
  cpu_read(REG_CHAN_STATUS + 24'(channel), status);
  cpu_read(REG_CHAN_LOST + 24'(channel), lost);
  if (!status[FLAG_OVERRUN])
    fail($sformatf("case 1: no OVERRUN after a 210 us core stop, flags %02h", status[63:56]));
  if (lost[31:0] < 32'd10 || lost[31:0] > 32'd120)
    fail($sformatf("case 1: lost length %0d words, 10 to 120 expected", lost[31:0]));
  #(10000.0);
  cpu_read(REG_CHAN_STATUS + 24'(channel), held);
  if (held[47:0] != status[47:0])
    fail("case 1: overrun channel kept running");
  cpu_write(REG_CHAN_ENABLE, 64'h0);
  #(2000.0);
  cpu_read(REG_WR_COUNT, wr_count);
  cpu_write(ctx_address(channel, W_POS), {16'h0, 48'(wr_count[31:0] - 32'd20) << 4});
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  #(20000.0);
  cpu_read(REG_CHAN_STATUS + 24'(channel), status);
  if (status[FLAG_OVERRUN] || status[47:0] <= {wr_count[31:0] - 32'd20, 4'h0})
    fail($sformatf("case 1: realigned channel at %0d with flags %02h", status[47:0], status[63:56]));
  note($sformatf("case 1: overrun seen with %0d words lost, channel resumed after realignment", lost[31:0]));

  // Case 2 and R4: requests in the drain window and a ring stop behind a stopped core
  drain_window_requests(spare);

  // Case 4: ring soft reset after an odd number of requests
  odd_requests_then_clear(clear_time);
  #(2000.0);
  pm_reset_pulse(RING, 10);
  #(8000.0);
  check_no_repeat(clear_time, "case 4");
  note("case 4: ring reset after an odd request count created no access");

  // Case 5: a stopped ring side in soft reset still forwards
  pm_stop(RING);
  fork
    pm_reset_pulse(RING, 20);
    begin
      ring_acquire();
      for (int i = 0; i < 12; i++)
        send_foreign(8'h2D, 14);
      ring_release();
    end
  join
  pm_start(RING);
  cpu_check(REG_ID, ID_VALUE, "case 5: ID after ring restart");
  note("case 5: forwarding kept running through a ring soft reset while stopped");

  note("R3 and R9 and case 3 run in workload, R5 and R6 in gaps, R7 in delay_range");
endtask

// W2: the measurement epoch in a block with a C/A epoch
// Every case channel has a C/A epoch in the block that holds the model's epoch. The design's epoch lands a
// few samples after the model's, so the run first checks from EPOCH_INDEX that each block still holds both.
task automatic run_epoch_dump();
  logic [63:0] epoch;
  logic [63:0] swap_max;
  longint block_samples;
  int shared;

  load_case("epoch_dump");
  load_ca_epochs();
  power_on();
  apply_setup(0, 16'hFFFF, 1'b0);
  reset_scoreboard(enable_mask);
  stream_done = 1'b0;
  start_stream(0);
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    serve_until_stream_end();
  join
  check_case_end(0, enable_mask, 1'b1, 1'b1);
  if (!epoch_irq_seen)
    fail("W2: no epoch interrupt during the case");

  // Check that the epoch shares a block with every planned C/A epoch
  cpu_read(REG_EPOCH_INDEX, epoch);
  block_samples = 60 * SAMPLES_PER_CYCLE;
  shared = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    longint epoch_block;
    longint dump_block;

    if (!enable_mask[c] || case_ca_epochs[c] == '1)
      continue;
    epoch_block = (longint'(epoch[47:0]) - longint'(case_start(c))) / block_samples;
    dump_block = (longint'(case_ca_epochs[c]) - longint'(case_start(c))) / block_samples;
    if (epoch_block != dump_block)
      fail($sformatf("W2: channel %0d has its C/A epoch at %0d in block %0d, the epoch at %0d in block %0d",
                     c, case_ca_epochs[c], dump_block, epoch[47:0], epoch_block));
    else
      shared++;
  end
  if (shared == 0)
    fail("W2: the case plans no C/A epoch next to the measurement epoch");
  note($sformatf("W2: %0d channels took a dump and a snapshot in one block, epoch index %0d", shared, epoch[47:0]));
  check_snapshots(enable_mask, -1, '0, '0);

  // Read the longest swap of the run
  cpu_read(REG_SWAP_MAX, swap_max);
  if (swap_max[7:0] > 8'd4)
    fail($sformatf("W2: SWAP_MAX %0d is over the 4 cycles allowed for a swap", swap_max[7:0]));
  note($sformatf("W2: SWAP_MAX %0d cycles", swap_max[7:0]));
endtask
