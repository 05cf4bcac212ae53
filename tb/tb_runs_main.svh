// Workload, stop and restart, epoch and delay-range runs

// Wait for the stream to end while serving interrupts
task automatic serve_until_stream_end();
  while (!stream_done) begin
    if (irq)
      service_irq();
    else
      #(1000.0);
  end
endtask

// Final checks of a case played to its end
task automatic check_case_end(input int position_shift, input logic [15:0] mask, input bit with_dumps,
                              input bit with_products);
  wait_positions(position_shift, 400.0);
  while (irq)
    service_irq();
  if (with_dumps)
    check_dumps_complete();
  check_contexts(mask);
  if (with_products)
    check_products(mask);
endtask

// SWAP_MAX holds the longest swap since the last clear, so it never falls until the next clear
// The requirement allows 4 cycles per swap. Every block start idles the NCO stage for at least the cycle in
// which it loads, and both engines run back-to-back blocks in the steady state, so a read of 0 fails too.
logic [7:0] swap_max_seen = '0;
int swap_max_reads = 0;

task automatic check_swap_max(input logic [63:0] swap_max);
  if (swap_max[7:0] < swap_max_seen)
    fail($sformatf("SWAP_MAX fell from %0d to %0d without a clear", swap_max_seen, swap_max[7:0]));
  if (swap_max[7:0] > 8'd4)
    fail($sformatf("SWAP_MAX %0d is over the 4 cycles allowed for a swap", swap_max[7:0]));
  if (swap_max[7:0] == 8'd0)
    fail("SWAP_MAX reads 0 in the steady state");
  swap_max_seen = swap_max[7:0];
  swap_max_reads++;
endtask

// Engine load over the steady state
task automatic measure_load();
  logic [63:0] total_first;
  logic [63:0] busy;
  logic [63:0] total_second;
  logic [63:0] swap_max;
  real load_pct;

  cpu_read(REG_LOAD_TOTAL, total_first);
  cpu_read(REG_LOAD_BUSY, busy);
  cpu_read(REG_LOAD_TOTAL, total_second);
  cpu_read(REG_SWAP_MAX, swap_max);
  if (total_first[47:0] == 0 || total_second[47:0] <= total_first[47:0]) begin
    fail($sformatf("LOAD_TOTAL does not count: %0d then %0d", total_first[47:0], total_second[47:0]));
    return;
  end
  load_pct = 100.0 * real'(busy[47:0]) / (real'(total_first[47:0]) + real'(total_second[47:0]));
  note($sformatf("load: %0d busy engine-cycles in %0d cycles", busy[47:0], total_first[47:0]));
  $display("FIGURE engine_load_pct %0.2f", load_pct);
  $display("FIGURE swap_cycles %0d", swap_max[7:0]);
  check_swap_max(swap_max);
  note($sformatf("SWAP_MAX read %0d times after the clear, never falling", swap_max_reads));
  if (load_pct <= 0.0 || load_pct > 100.0)
    fail($sformatf("engine load %0.2f%% is outside 0 to 100", load_pct));
endtask

bit ring_quiet = 1'b0;

// Reassign a channel while its replay runs, and read a product meanwhile
// The disable must come first, because a replay that converges in one pass lasts under two microseconds.
task automatic reassign_during_replay(input int channel);
  bit hit;
  logic [63:0] status;
  logic [63:0] data;
  logic [63:0] wr_count;
  logic [63:0] cmd_replay;
  logic [63:0] replay0;
  longint due;
  int polls;

  hit = 1'b0;
  due = longint'(case_start(channel)) + 64'd125 * 64'd1600 - 64'd4000;
  wait_index(due);
  note($sformatf("case 3: watching channel %0d for its replay", channel));
  ring_quiet = 1'b1;
  polls = 0;
  while (!stream_done && polls < 400) begin
    cpu_read(REG_CHAN_STATUS + 24'(channel), status);
    polls++;
    if (status[FLAG_REPLAY_BUSY]) begin
      cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask & ~(16'h1 << channel)});
      hit = 1'b1;
      break;
    end
  end
  ring_quiet = 1'b0;
  if (!hit) begin
    fail($sformatf("case 3: replay of channel %0d never seen busy in %0d polls", channel, polls));
    return;
  end
  note($sformatf("case 3: channel %0d disabled during its replay", channel));

  // Read a product from the same SRAM while replay bursts may run
  cpu_read(product_address(channel - 4, 0), data);
  if (!product_word_matches(channel - 4, 0, data))
    fail($sformatf("R9: product read during replay gave %016h", data));

  // Wait for the channel to become free
  for (int i = 0; i < 100; i++) begin
    cpu_read(REG_CHAN_STATUS + 24'(channel), status);
    if (!status[FLAG_BUSY] && !status[FLAG_REPLAY_BUSY])
      break;
    #(500.0);
  end
  if (status[FLAG_BUSY] || status[FLAG_REPLAY_BUSY])
    fail($sformatf("case 3: channel %0d still busy after disable, flags %02h", channel, status[63:56]));

  // A cancelled replay posts nothing, unless it had finished before the disable arrived
  cpu_read(ctx_address(channel, W_CMD_REPLAY), cmd_replay);
  cpu_read(ctx_address(channel, W_REPLAY0), replay0);
  if (replay_vectors_loaded && cmd_replay == case_replay[channel * REPLAY_LINES + 126]) begin
    fail($sformatf("case 3: replay of channel %0d posted before the disable, so the window was missed", channel));
    return;
  end
  check_equal("case 3: CMD_REPLAY after cancel", cmd_replay, setup_ctx[channel * 16 + W_CMD_REPLAY]);
  check_equal("case 3: REPLAY0 after cancel", replay0, setup_ctx[channel * 16 + W_REPLAY0]);

  // Start the channel again as a new satellite near the writer
  cpu_read(REG_WR_COUNT, wr_count);
  for (int w = 0; w < 15; w++) begin
    logic [63:0] value;

    value = setup_ctx[channel * 16 + w];
    if (w == W_POS)
      value = {16'h0, 48'(wr_count[31:0] - 32'd48) << 4};
    cpu_write(ctx_address(channel, w), value);
  end
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  for (int i = 0; i < 8; i++) begin
    #(4000.0);
    cpu_check(ctx_address(channel, W_CMD_REPLAY), setup_ctx[channel * 16 + W_CMD_REPLAY],
              $sformatf("case 3: CMD_REPLAY of reassigned channel %0d", channel));
  end
  note($sformatf("case 3: channel %0d reassigned, no stale replay post seen", channel));
endtask

task automatic run_workload();
  real clear_at;
  real measure_at;
  real swap_poll_at;
  bit load_cleared;
  bit load_measured;
  int next_channel;
  int reassigned;

  load_case("workload");
  if (replay_on)
    load_replay_vectors();
  power_on();
  apply_setup(0, 16'hFFFF, 1'b0);
  reset_scoreboard(enable_mask);

  // Sacrifice the second-highest channel to the reassignment test
  // The highest channel keeps its replay, because it has the lowest priority in the replay queue and its
  // post, which comes last, must still be made exactly once.
  reassigned = -1;
  if (replay_on)
    for (int c = CHANNELS - 2; c >= 4 && reassigned < 0; c--)
      if (enable_mask[c])
        reassigned = c;
  replay_mask = replay_on ? enable_mask : 16'h0;
  if (reassigned >= 0)
    replay_mask[reassigned] = 1'b0;

  stream_done = 1'b0;
  start_stream(0);
  clear_at = now_us() + 500.0;
  measure_at = now_us() + real'(sample_count) * SMP_PERIOD / 1000.0 - 150.0;
  swap_poll_at = clear_at + 300.0;
  load_cleared = 1'b0;
  load_measured = 1'b0;
  next_channel = 0;
  epoch_count_on = (setup_epoch_period != 0);
  epochs_checked = 0;

  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      if (reassigned >= 0) begin
        reassign_during_replay(reassigned);
        checked_mask[reassigned] = 1'b0;
        dump_check_on[reassigned] = 1'b0;
      end
    end
    begin
      while (!stream_done) begin
        int word;
        bit busy;

        busy = 1'b1;
        if (!load_measured && now_us() >= measure_at) begin
          measure_load();
          load_measured = 1'b1;
        end else if (ring_quiet)
          busy = 1'b0;
        else if (irq)
          service_irq();
        else if (!load_cleared && now_us() >= clear_at) begin
          cpu_write(REG_LOAD_TOTAL, 64'h0);
          load_cleared = 1'b1;
          note("LOAD_TOTAL cleared for the steady state");
        end else if (load_cleared && now_us() >= swap_poll_at) begin
          logic [63:0] swap_max;

          cpu_read(REG_SWAP_MAX, swap_max);
          check_swap_max(swap_max);
          swap_poll_at = now_us() + 250.0;
        end else
          busy = 1'b0;

        // One replay poll or product read per pass, channels in turn
        if (!busy && !ring_quiet) begin
          for (int i = 0; i < CHANNELS && !busy; i++) begin
            int c;

            c = (next_channel + i) % CHANNELS;
            if (replay_mask[c] && !replay_seen[c]
                && longint'(stream_index()) >= longint'(case_start(c)) + 64'd125 * 64'd1600) begin
              logic [63:0] cmd_replay;

              cpu_read(ctx_address(c, W_CMD_REPLAY), cmd_replay);
              if (cmd_replay[63:60] != setup_ctx[c * 16 + W_CMD_REPLAY][63:60]) begin
                check_replay(c, cmd_replay);
                note($sformatf("replay: channel %0d posted, checked", c));
              end
              busy = 1'b1;
            end else if (checked_mask[c]) begin
              word = product_word_due(c, 0);
              if (word >= 0) begin
                product_background_read(c, word);
                product_next_word[c] = word + 1;
                busy = 1'b1;
              end
            end
            if (busy)
              next_channel = c + 1;
          end
        end
        if (!busy)
          #(1000.0);
      end
    end
  join

  if (!load_measured)
    fail("engine load never measured");
  check_case_end(0, checked_mask, 1'b1, 1'b1);
  epoch_count_on = 1'b0;
  if (setup_epoch_period != 0 && epochs_checked < 2)
    fail($sformatf("only %0d epoch interrupts checked, at least two are needed for the sequence", epochs_checked));
  else
    note($sformatf("epochs: %0d sequence numbers checked against the epoch count", epochs_checked));
  check_snapshots(checked_mask, -1, '0, '0);
  if (replay_on) begin
    for (int c = 0; c < CHANNELS; c++)
      if (replay_mask[c] && !replay_seen[c]) begin
        logic [63:0] cmd_replay;

        cpu_read(ctx_address(c, W_CMD_REPLAY), cmd_replay);
        if (cmd_replay[63:60] != setup_ctx[c * 16 + W_CMD_REPLAY][63:60])
          check_replay(c, cmd_replay);
      end
    check_replay_inputs(replay_mask);
    check_replay_landing(replay_mask & checked_mask);
  end
endtask

// Stop and restart matrix
localparam int STOP_BUDGET_CYCLES = 50000;
int perm_order [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
bit background_on = 1'b0;
logic [31:0] last_wr_count = '0;
logic [15:0] spare_mask = '0;

// Check WR_COUNT against the stream: never back, never ahead of the captured samples
task automatic check_wr_count(input logic [63:0] data, input int edges_before);
  int now_words;
  int before_words;

  now_words = (captured_index() + 1) / 16;
  before_words = (edges_before - 2) / 16;
  if (data[31:0] < last_wr_count)
    fail($sformatf("WR_COUNT went back from %0d to %0d", last_wr_count, data[31:0]));
  if (int'(data[31:0]) > now_words || int'(data[31:0]) + 6 < before_words)
    fail($sformatf("WR_COUNT %0d outside the stream's %0d..%0d words", data[31:0], before_words - 6, now_words));
  last_wr_count = data[31:0];
endtask

// Ring traffic while domains stop: register reads and packets for other slices
task automatic background_traffic();
  int count;

  count = 0;
  while (background_on) begin
    logic [63:0] data;
    logic [7:0] status;
    int edges_before;

    ring_acquire();
    edges_before = smp_edges;
    ring_read_status(REG_WR_COUNT, 1'b0, data, status);
    ring_release();
    if (status == ST_DONE)
      check_wr_count(data, edges_before);
    else if (status != ST_STOPPED && status != ST_RESET && status != ST_NONE && status != ST_ACCEPTED)
      fail($sformatf("WR_COUNT read during stops returned status %02h", status));
    ring_acquire();
    send_foreign(8'h2D, 14);
    send_foreign(8'h00, 5 + count % 12);
    ring_release();
    count++;
    #(300.0);
  end
endtask

// Copy the case channels into spare channels that run during the pre-roll
task automatic start_spares(input int count);
  int used;
  int source;
  logic [63:0] wr_count;

  spare_mask = '0;
  used = 0;
  source = 0;
  cpu_read(REG_WR_COUNT, wr_count);
  for (int c = 0; c < CHANNELS && used < count; c++) begin
    if (enable_mask[c])
      continue;
    while (!enable_mask[source])
      source = (source + 1) % CHANNELS;
    for (int w = 0; w < 15; w++) begin
      logic [63:0] value;

      value = setup_ctx[source * 16 + w];
      if (w == W_POS)
        value = {16'h0, 48'(wr_count[31:0] + 32'd16) << 4};
      cpu_write(ctx_address(c, w), value);
    end
    spare_mask[c] = 1'b1;
    source = (source + 1) % CHANNELS;
    used++;
  end
  cpu_write(REG_CHAN_ENABLE, {48'h0, spare_mask});
endtask

// Realign the spare channels after a core reset
task automatic restart_spares();
  logic [63:0] wr_count;

  cpu_read(REG_WR_COUNT, wr_count);
  for (int c = 0; c < CHANNELS; c++)
    if (spare_mask[c])
      cpu_write(ctx_address(c, W_POS), {16'h0, 48'(wr_count[31:0] + 32'd4) << 4});
  cpu_write(REG_CHAN_ENABLE, {48'h0, spare_mask});
endtask

// The last gap must cover exactly the stopped stretch
task automatic check_gap_record(input string what, input int first_edge, input int last_edge,
                                input int end_first_edge, input int end_last_edge);
  logic [63:0] gap;
  longint start_word;
  longint end_word;

  cpu_read(REG_GAP_LAST, gap);
  start_word = longint'(gap[47:16]);
  end_word = start_word + longint'(gap[15:0]);
  if (start_word < longint'((first_edge - 2) / 16) - 1 || start_word > longint'((last_edge - 2) / 16) + 1
      || end_word < longint'((end_first_edge - 2) / 16) || end_word > longint'((end_last_edge - 2) / 16) + 2)
    fail($sformatf("%s: gap record words %0d..%0d, stream stopped between words %0d..%0d and %0d..%0d", what,
                   start_word, end_word, (first_edge - 2) / 16, (last_edge - 2) / 16,
                   (end_first_edge - 2) / 16, (end_last_edge - 2) / 16));
endtask

task automatic run_stop_restart();
  real matrix_start;
  real stop_cycles;
  int combos;
  int preroll;
  logic [15:0] case_mask;
  logic [63:0] saved_pos [0:CHANNELS-1];
  logic [63:0] epoch_before;
  real phase_stop;
  int stop_order;
  int start_order;
  bit with_reset;
  int reset_domain;
  int smp_stop_first;
  int smp_stop_last;
  string reset_text;
  logic [63:0] read_value;

  load_case("short");
  power_on();
  case_mask = enable_mask;
  apply_setup(0, case_mask, 1'b1);
  reset_scoreboard(case_mask);
  for (int c = 0; c < CHANNELS; c++)
    dump_check_on[c] = 1'b0;

  // Run spare channels on a pre-roll of the case samples
  sample_offset = 32'h4000_0000;
  start_stream(32'h4000_0000);
  #(2000.0);
  start_spares(4);
  #(30000.0);
  note($sformatf("spare channels %04h running", spare_mask));

  // Walk every stop order, each with a different restart order, half of them with a soft reset
  background_on = 1'b1;
  fork
    background_traffic();
  join_none
  matrix_start = now_us();
  combos = 0;
  for (int sequence_number = 0; sequence_number < 36; sequence_number++) begin
    stop_order = sequence_number % 6;
    start_order = (sequence_number / 6 + stop_order) % 6;
    with_reset = sequence_number % 2;
    reset_domain = (sequence_number / 2) % 3;

    for (int i = 0; i < 3; i++)
      pm_stop(perm_order[stop_order][i]);
    smp_stop_first = stop_request_edge[SMP];
    smp_stop_last = stop_ack_edge[SMP];
    if (with_reset)
      pm_reset_pulse(reset_domain, 6);
    #(400.0);
    for (int i = 0; i < 3; i++)
      pm_start(perm_order[start_order][i]);

    if (with_reset && reset_domain == CORE) begin
      restore_registers();
      restart_spares();
    end else begin
      #(1500.0);
      check_gap_record($sformatf("sequence %0d", sequence_number), smp_stop_first, smp_stop_last,
                       start_request_edge[SMP], start_ack_edge[SMP]);
    end
    combos++;
    reset_text = "no reset";
    if (with_reset)
      reset_text = {domain_names[reset_domain], " soft reset"};
    note($sformatf("sequence %0d: stop %0d%0d%0d, restart %0d%0d%0d, %s, %0d/36 done",
                   sequence_number, perm_order[stop_order][0], perm_order[stop_order][1], perm_order[stop_order][2],
                   perm_order[start_order][0], perm_order[start_order][1], perm_order[start_order][2],
                   reset_text, combos));
    if ((now_us() - matrix_start) * 1000.0 / core_period > 0.85 * STOP_BUDGET_CYCLES)
      break;
  end
  stop_cycles = (now_us() - matrix_start) * 1000.0 / core_period;
  background_on = 1'b0;
  if (combos < 6)
    fail($sformatf("only %0d stop orders fitted in the cycle budget", combos));
  note($sformatf("matrix: %0d sequences in %0.0f core cycles", combos, stop_cycles));

  // Hand over to the case channels behind the pre-roll
  cpu_write(REG_CHAN_ENABLE, 64'h0);
  #(3000.0);
  preroll = ((stream_index() + 1024) / 16 + 1) * 16;
  sample_offset = preroll;
  for (int c = 0; c < CHANNELS; c++)
    if (case_mask[c]) begin
      pos_word[c] = case_start(c) + 48'(preroll);
      cpu_write(ctx_address(c, W_POS), {16'h0, pos_word[c]});
    end
  cpu_write(REG_CHAN_ENABLE, {48'h0, case_mask});
  note($sformatf("case channels %04h enabled behind a pre-roll of %0d samples", case_mask, preroll));

  // Stop the core and the ring while the case channels run
  stream_done = 1'b0;
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      wait_index(preroll + sample_count / 4);
      phase_stop = now_us();
      pm_stop(CORE);
      #(3000.0);
      pm_start(CORE);
      stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
      note("case run: core stop without reset done");

      wait_index(preroll + sample_count / 2);
      phase_stop = now_us();
      pm_stop(RING);
      pm_reset_pulse(RING, 6);
      pm_start(RING);
      stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
      note("case run: ring stop with soft reset done");

      // Reset the core during a stop, then resume every channel at its kept position
      // Read through a scalar, because Icarus stores a task output to an array element at the wrong index
      for (int c = 0; c < CHANNELS; c++)
        if (case_mask[c]) begin
          cpu_read(REG_CHAN_STATUS + 24'(c), read_value);
          saved_pos[c] = read_value;
        end
      cpu_read(REG_EPOCH_INDEX, epoch_before);
      phase_stop = now_us();
      pm_stop(CORE);
      pm_reset_pulse(CORE, 6);
      pm_start(CORE);
      stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
      cpu_check(REG_CHAN_ENABLE, 64'h0, "CHAN_ENABLE after core reset in a stop");
      check_epoch_kept(epoch_before, "core reset in a stop");
      restore_registers();
      for (int c = 0; c < CHANNELS; c++)
        if (case_mask[c]) begin
          logic [63:0] status;

          cpu_read(REG_CHAN_STATUS + 24'(c), status);
          if (status[47:0] < saved_pos[c][47:0] || status[FLAG_BUSY])
            fail($sformatf("channel %0d after core reset in a stop: position %0d, %0d before the stop, flags %02h",
                           c, status[47:0], saved_pos[c][47:0], status[63:56]));
          cpu_write(ctx_address(c, W_POS), {16'h0, status[47:0]});
          pos_word[c] = status[47:0];
        end
      cpu_write(REG_CHAN_ENABLE, {48'h0, case_mask});
      note("case run: core stop with soft reset done, channels resumed");
    end
  join

  note($sformatf("stops took %0.0f core cycles in total", stop_cycles));
  if (stop_cycles > STOP_BUDGET_CYCLES)
    fail($sformatf("stop and restart took %0.0f core cycles, over %0d", stop_cycles, STOP_BUDGET_CYCLES));
  check_case_end(preroll, case_mask, 1'b0, 1'b0);
endtask

task automatic run_epoch_replay();
  int tweak;
  logic [63:0] cmd_replay;
  logic [63:0] status;
  logic [27:0] step_shift;
  logic [27:0] step_shift_alt;
  logic [15:0] others;

  load_case("short");
  power_on();
  apply_setup(0, 16'hFFFF, 1'b1);

  // Post a replay command before the enable, so the first swap applies it
  tweak = 0;
  while (!enable_mask[tweak])
    tweak++;
  cmd_replay = setup_ctx[tweak * 16 + W_CMD_REPLAY];
  cmd_replay[63:60] = cmd_replay[63:60] + 4'd1;
  cmd_replay[15:0] = 16'h0123;
  step_shift = {16'h0123, 12'h000};
  step_shift_alt = {16'h0123 - setup_ctx[tweak * 16 + W_CMD_REPLAY][15:0], 12'h000};
  cpu_write(ctx_address(tweak, W_CMD_REPLAY), cmd_replay);
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  reset_scoreboard(enable_mask);
  dump_check_on[tweak] = 1'b0;
  others = enable_mask & ~(16'h1 << tweak);

  stream_done = 1'b0;
  start_stream(0);
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      wait_index(longint'(case_start(tweak)) + 64'd4096);
      cpu_read(REG_CHAN_STATUS + 24'(tweak), status);
      if (status[51:48] != cmd_replay[63:60])
        fail($sformatf("channel %0d applied replay seq %0d, posted %0d", tweak, status[51:48], cmd_replay[63:60]));
      else
        note($sformatf("channel %0d applied the posted replay command", tweak));
      serve_until_stream_end();
    end
  join

  check_case_end(0, others, 1'b1, 1'b1);
  if (!epoch_irq_seen)
    fail("no epoch interrupt during the case");

  // The posted channel keeps its L1 results, and its L2 results moved with the phase step
  cpu_read(REG_CHAN_STATUS + 24'(tweak), status);
  check_equal($sformatf("channel %0d final position", tweak), {16'h0, status[47:0]}, {16'h0, case_pos[tweak]});
  cpu_check(ctx_address(tweak, W_CMD_REPLAY), cmd_replay, "posted CMD_REPLAY");
  for (int w = 0; w < 15; w++)
    if (w == W_CMD_CPU || w == W_CFG_CPU || w == W_POS || w == W_DUMP0)
      cpu_check(ctx_address(tweak, w), case_ctx[tweak * 16 + w], $sformatf("channel %0d context word %0d", tweak, w));
  begin
    logic [63:0] dump1;

    cpu_read(ctx_address(tweak, W_DUMP1), dump1);
    check_equal("DUMP1 L1 fields", {dump1[63:32], 24'h0, dump1[7:0]},
                {case_ctx[tweak * 16 + W_DUMP1][63:32], 24'h0, case_ctx[tweak * 16 + W_DUMP1][7:0]});
  end
  check_snapshots(enable_mask, tweak, step_shift, step_shift_alt);
endtask

// Longest core stop that the channels leave
// The lag of every channel's oldest word on either band is read just before the stop, and the stop then
// takes what is left of the 506-word limit less three words for the restart and the evaluation.
task automatic delay_range_stop();
  longint worst;
  longint allowed;
  real read_time;
  real hold_ns;
  logic [63:0] wr_count;

  worst = 0;
  cpu_read(REG_WR_COUNT, wr_count);
  read_time = now_us();
  for (int c = 0; c < CHANNELS; c++) begin
    logic [63:0] status;
    longint position;
    longint offset;
    longint first;

    if (!enable_mask[c])
      continue;
    cpu_read(REG_CHAN_STATUS + 24'(c), status);
    position = longint'(status[47:0]);
    offset = longint'($signed(setup_ctx[c * 16 + W_CMD_REPLAY][31:16]));
    first = (offset < 0) ? (position + offset) / 16 : position / 16;
    if (longint'(wr_count[31:0]) - first > worst)
      worst = longint'(wr_count[31:0]) - first;
  end
  allowed = LAG_LIMIT_WORDS - worst - 3;
  note($sformatf("R7: worst lag %0d words leaves a core stop of %0d words", worst, allowed));
  if (allowed <= 0) begin
    fail($sformatf("R7: worst lag of %0d words leaves no core stop", worst));
    return;
  end
  pm_stop(CORE);
  hold_ns = real'(allowed) * 16.0 * SMP_PERIOD - (now_us() - read_time) * 1000.0;
  if (hold_ns > 0.0)
    #(hold_ns);
  pm_start(CORE);
  note($sformatf("R7: core stopped for %0d sample edges", start_ack_edge[CORE] - stop_request_edge[CORE]));
endtask

// Enable the channels whose L2 runs ahead only when their start lies far behind the writer
task automatic enable_far_behind(input logic [15:0] late_mask, input int lag_words);
  longint target;
  logic [63:0] wr_count;

  target = 0;
  for (int c = 0; c < CHANNELS; c++)
    if (late_mask[c] && longint'(case_start(c)) / 16 + lag_words > target)
      target = longint'(case_start(c)) / 16 + lag_words;
  wait_index(target * 16);
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  cpu_read(REG_WR_COUNT, wr_count);
  for (int c = 0; c < CHANNELS; c++)
    if (late_mask[c])
      note($sformatf("channel %0d enabled %0d words behind WR_COUNT", c,
                     longint'(wr_count[31:0]) - longint'(case_start(c)) / 16));
endtask

task automatic run_delay_range();
  logic [15:0] late_mask;

  load_case("delay_range");
  power_on();
  apply_setup(0, 16'hFFFF, 1'b1);
  reset_scoreboard(enable_mask);
  late_mask = '0;
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c] && !setup_ctx[c * 16 + W_CMD_REPLAY][31])
      late_mask[c] = 1'b1;
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask & ~late_mask});
  stream_done = 1'b0;
  start_stream(0);
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      enable_far_behind(late_mask, LAG_LIMIT_WORDS - 26);
      wait_index((sample_count * 2) / 5);
      delay_range_stop();
      serve_until_stream_end();
    end
  join
  check_case_end(0, enable_mask, 1'b1, 1'b1);
  check_snapshots(enable_mask, -1, '0, '0);
endtask
