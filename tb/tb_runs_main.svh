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
localparam int TWIN_PAIRS_MAX = CHANNELS / 2;
int perm_order [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
bit background_on = 1'b0;
bit background_pause = 1'b0;
bit background_idle = 1'b0;
logic [31:0] last_wr_count = '0;
logic [15:0] spare_mask = '0;
logic [47:0] spare_last_pos = '0;
real stop_cycles = 0.0;
logic [63:0] kept_pos [0:CHANNELS-1];
logic [63:0] kept_epoch = '0;
logic [15:0] twin_mask = '0;
int twin_pairs = 0;
int twin_first [0:TWIN_PAIRS_MAX-1];
int twin_second [0:TWIN_PAIRS_MAX-1];
logic [47:0] twin_start [0:TWIN_PAIRS_MAX-1];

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
// The traffic holds still while background_pause is set, so that the run can look at the fetch state.
task automatic background_traffic();
  int count;

  count = 0;
  while (background_on) begin
    logic [63:0] data;
    logic [7:0] status;
    int edges_before;

    background_idle = background_pause;
    if (background_pause)
      #(200.0);
    else begin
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
  end
  background_idle = 1'b1;
endtask

task automatic pause_background();
  background_idle = 1'b0;
  background_pause = 1'b1;
  wait (background_idle);
endtask

task automatic resume_background();
  background_pause = 1'b0;
endtask

// Copy the case channels into spare channels that run during the pre-roll
task automatic start_spares(input int count);
  int used;
  int source;
  logic [63:0] wr_count;

  spare_mask = '0;
  spare_last_pos = '0;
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

// The first spare channel must move on after every restart
// A sequence with a sample-side stop can pass in less time than a block takes, so the look is repeated.
task automatic check_spares_moving(input string what);
  int watched;
  int looks;
  logic [63:0] status;

  watched = 0;
  while (!spare_mask[watched])
    watched++;
  looks = 0;
  cpu_read(REG_CHAN_STATUS + 24'(watched), status);
  while (status[47:0] <= spare_last_pos && looks < 20) begin
    #(2000.0);
    cpu_read(REG_CHAN_STATUS + 24'(watched), status);
    looks++;
  end
  if (status[47:0] <= spare_last_pos)
    fail($sformatf("%s: spare channel %0d stands at %0d after the restart, %0d before", what, watched,
                   status[47:0], spare_last_pos));
  spare_last_pos = status[47:0];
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

// Pulse a soft reset into a stopped domain, which must stay stopped
task automatic reset_while_stopped(input int domain);
  if (pm_stop_ack[domain] !== 1'b1)
    fail($sformatf("%s soft reset was due in a stop, but the domain is not stopped", domain_names[domain]));
  pm_reset_pulse(domain, 6);
  repeat (8) @(posedge ref_clk);
  if (pm_stop_ack[domain] !== 1'b1)
    fail($sformatf("%s stop ack fell after a soft reset in the stop", domain_names[domain]));
endtask

// Send a fetch before any new read, which must find ERROR after a ring reset and DONE otherwise
task automatic check_fetch_state(input string what, input bit ring_was_reset);
  logic [7:0] status;
  logic [63:0] data;

  ring_acquire();
  ring_request(4'd3, REG_WR_COUNT, 64'h0, status, data);
  ring_release();
  if (ring_was_reset && status != ST_ERROR)
    fail($sformatf("%s: fetch after a ring reset in the stop returned %02h, not ERROR", what, status));
  if (!ring_was_reset && status != ST_DONE)
    fail($sformatf("%s: fetch after the restart returned %02h, not DONE", what, status));
endtask

// Stop in one order, reset one domain (or none) in its own stop, restart in another order
// A reset_domain of -1 runs the sequence without a reset.
task automatic stop_sequence(input int number, input int total, input int stop_order, input int start_order,
                             input int reset_domain);
  int smp_stop_first;
  int smp_stop_last;
  string what;
  string reset_text;

  what = $sformatf("sequence %0d", number);
  for (int i = 0; i < 3; i++) begin
    pm_stop(perm_order[stop_order][i]);
    if (perm_order[stop_order][i] == reset_domain)
      reset_while_stopped(reset_domain);
  end
  smp_stop_first = stop_request_edge[SMP];
  smp_stop_last = stop_ack_edge[SMP];
  #(400.0);

  // Restart with our own traffic held back where the fetch state is checked
  if (reset_domain >= 0)
    pause_background();
  for (int i = 0; i < 3; i++)
    pm_start(perm_order[start_order][i]);
  if (reset_domain >= 0) begin
    check_fetch_state(what, reset_domain == RING);
    resume_background();
  end

  // Set the core up again after its reset, else check the gap that the sample-side stop left
  if (reset_domain == CORE) begin
    cpu_check(REG_CHAN_ENABLE, 64'h0, {what, ": CHAN_ENABLE after a core reset in the stop"});
    restore_registers();
    restart_spares();
  end else begin
    #(1500.0);
    check_gap_record(what, smp_stop_first, smp_stop_last, start_request_edge[SMP], start_ack_edge[SMP]);
  end
  check_spares_moving(what);

  reset_text = "no reset";
  if (reset_domain >= 0)
    reset_text = {domain_names[reset_domain], " soft reset"};
  note($sformatf("sequence %0d: stop %0d%0d%0d, restart %0d%0d%0d, %s, %0d/%0d done", number,
                 perm_order[stop_order][0], perm_order[stop_order][1], perm_order[stop_order][2],
                 perm_order[start_order][0], perm_order[start_order][1], perm_order[start_order][2],
                 reset_text, number + 1, total));
endtask

// Walk the matrix under ring traffic
// Without resets every stop order meets every restart order. With resets every stop order runs once with
// each domain's reset, which lands right after that domain's own ack, and each domain meets every restart
// order.
task automatic stop_matrix(input bit with_reset);
  int total;
  int stop_order;
  int start_order;
  int reset_domain;
  real matrix_start;

  total = with_reset ? 18 : 36;
  background_on = 1'b1;
  background_pause = 1'b0;
  fork
    background_traffic();
  join_none
  // Leave a served read behind, as every sequence does, for the fetch check of the first one
  cpu_check(REG_ID, ID_VALUE, "ID before the matrix");
  matrix_start = now_us();
  for (int number = 0; number < total; number++) begin
    if (with_reset) begin
      reset_domain = number % 3;
      stop_order = number / 3;
      start_order = (stop_order + 2 * reset_domain + 1) % 6;
    end else begin
      reset_domain = -1;
      stop_order = number % 6;
      start_order = (number / 6 + stop_order) % 6;
    end
    stop_sequence(number, total, stop_order, start_order, reset_domain);
  end
  stop_cycles = (now_us() - matrix_start) * 1000.0 / core_period;
  background_on = 1'b0;
  note($sformatf("matrix: %0d sequences in %0.0f core cycles", total, stop_cycles));
endtask

// Load the short case and run spare channels on a pre-roll of its samples
task automatic stop_run_setup(output logic [15:0] case_mask);
  load_case("short");
  power_on();
  case_mask = enable_mask;
  apply_setup(0, case_mask, 1'b1);
  reset_scoreboard(case_mask);
  for (int c = 0; c < CHANNELS; c++)
    dump_check_on[c] = 1'b0;
  sample_offset = 32'h4000_0000;
  start_stream(32'h4000_0000);
  #(2000.0);
  start_spares(4);
  #(30000.0);
  note($sformatf("spare channels %04h running", spare_mask));
endtask

// Pair up the free channels as twins of the case channels
// Both twins of a pair run one case context from one position, two or three samples past the case start.
// A block then starts at a sample offset of 14 or 15 within its first word at every fourth block, which
// needs two ring words before the first group. Whichever engine runs each twin, the pair must agree.
task automatic start_twins(input logic [15:0] case_mask, input int preroll);
  int free;
  int source;

  twin_mask = '0;
  twin_pairs = 0;
  free = 0;
  for (source = 0; source < CHANNELS; source++) begin
    if (!case_mask[source])
      continue;
    while (free < CHANNELS && case_mask[free])
      free++;
    twin_first[twin_pairs] = free;
    free++;
    while (free < CHANNELS && case_mask[free])
      free++;
    if (free >= CHANNELS)
      continue;
    twin_second[twin_pairs] = free;
    free++;
    twin_start[twin_pairs] = case_start(source) + 48'(preroll) + 48'(2 + twin_pairs % 2);
    for (int w = 0; w < 15; w++) begin
      logic [63:0] value;

      value = setup_ctx[source * 16 + w];
      if (w == W_POS)
        value = {16'h0, twin_start[twin_pairs]};
      cpu_write(ctx_address(twin_first[twin_pairs], w), value);
      cpu_write(ctx_address(twin_second[twin_pairs], w), value);
    end
    twin_mask[twin_first[twin_pairs]] = 1'b1;
    twin_mask[twin_second[twin_pairs]] = 1'b1;
    twin_pairs++;
  end
  note($sformatf("twin channels %04h in %0d pairs", twin_mask, twin_pairs));
endtask

// Hand over to the case channels behind the pre-roll
task automatic start_case_channels(input logic [15:0] case_mask, input bit with_twins, output int preroll);
  cpu_write(REG_CHAN_ENABLE, 64'h0);
  #(3000.0);
  preroll = ((stream_index() + 1024) / 16 + 1) * 16;
  sample_offset = preroll;
  for (int c = 0; c < CHANNELS; c++)
    if (case_mask[c]) begin
      pos_word[c] = case_start(c) + 48'(preroll);
      cpu_write(ctx_address(c, W_POS), {16'h0, pos_word[c]});
    end
  twin_mask = '0;
  twin_pairs = 0;
  if (with_twins)
    start_twins(case_mask, preroll);
  cpu_write(REG_CHAN_ENABLE, {48'h0, case_mask | twin_mask});
  note($sformatf("case channels %04h enabled behind a pre-roll of %0d samples", case_mask, preroll));
endtask

// Keep every running channel's position and the epoch ahead of a core reset
// Read through a scalar, because Icarus stores a task output to an array element at the wrong index
task automatic keep_positions(input logic [15:0] mask);
  logic [63:0] read_value;

  for (int c = 0; c < CHANNELS; c++)
    if (mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), read_value);
      kept_pos[c] = read_value;
    end
  cpu_read(REG_EPOCH_INDEX, kept_epoch);
endtask

// Resume every channel at its kept position after a core reset in a stop
task automatic resume_channels(input logic [15:0] mask, input string what);
  cpu_check(REG_CHAN_ENABLE, 64'h0, {"CHAN_ENABLE after ", what});
  check_epoch_kept(kept_epoch, what);
  restore_registers();
  for (int c = 0; c < CHANNELS; c++)
    if (mask[c]) begin
      logic [63:0] status;

      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[47:0] < kept_pos[c][47:0] || status[FLAG_BUSY])
        fail($sformatf("channel %0d after %s: position %0d, %0d before the stop, flags %02h", c, what,
                       status[47:0], kept_pos[c][47:0], status[63:56]));
      cpu_write(ctx_address(c, W_POS), {16'h0, status[47:0]});
      pos_word[c] = status[47:0];
    end
  cpu_write(REG_CHAN_ENABLE, {48'h0, mask});
  note($sformatf("case run: %s done, channels resumed", what));
endtask

// Stop the core and the ring while the case channels run
task automatic stop_case_run(input logic [15:0] case_mask, input int preroll, input bit with_reset);
  real phase_stop;
  logic [15:0] run_mask;

  run_mask = case_mask | twin_mask;
  stream_done = 1'b0;
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      if (!with_reset) begin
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
        reset_while_stopped(RING);
        pm_start(RING);
        stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
        note("case run: ring stop with soft reset done");

        keep_positions(run_mask);
        phase_stop = now_us();
        pm_stop(CORE);
        reset_while_stopped(CORE);
        pm_start(CORE);
        stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
        resume_channels(run_mask, "core stop with soft reset");
      end else begin
        wait_index(preroll + sample_count / 4);
        keep_positions(run_mask);
        phase_stop = now_us();
        pm_stop(CORE);
        pm_stop(RING);
        reset_while_stopped(RING);
        reset_while_stopped(CORE);
        pm_start(RING);
        pm_start(CORE);
        stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
        resume_channels(run_mask, "core and ring stop with ring and core soft resets");

        wait_index(preroll + sample_count / 2);
        keep_positions(run_mask);
        phase_stop = now_us();
        pm_stop(RING);
        pm_stop(CORE);
        reset_while_stopped(CORE);
        reset_while_stopped(RING);
        pm_start(CORE);
        pm_start(RING);
        stop_cycles += (now_us() - phase_stop) * 1000.0 / core_period;
        resume_channels(run_mask, "ring and core stop with core and ring soft resets");
      end
    end
  join
endtask

// Both twins of every pair must end at one position with one context
task automatic check_twins();
  int compared;

  compared = 0;
  for (int p = 0; p < twin_pairs; p++) begin
    logic [63:0] first_status;
    logic [63:0] second_status;
    logic [63:0] first_word;
    logic [63:0] second_word;

    // Wait for both to finish their last block
    for (int i = 0; i < 20; i++) begin
      cpu_read(REG_CHAN_STATUS + 24'(twin_first[p]), first_status);
      cpu_read(REG_CHAN_STATUS + 24'(twin_second[p]), second_status);
      if (first_status[47:0] == second_status[47:0] && !first_status[FLAG_BUSY] && !second_status[FLAG_BUSY])
        i = 20;
      else
        #(3000.0);
    end
    if (first_status[47:0] != second_status[47:0] || first_status[47:0] < twin_start[p] + 48'(20 * BLOCK_SAMPLES))
      fail($sformatf("twins %0d and %0d end at %0d and %0d, started at %0d", twin_first[p], twin_second[p],
                     first_status[47:0], second_status[47:0], twin_start[p]));
    for (int w = 0; w < 16; w++) begin
      cpu_read(ctx_address(twin_first[p], w), first_word);
      cpu_read(ctx_address(twin_second[p], w), second_word);
      check_equal($sformatf("twin %0d against twin %0d, context word %0d", twin_second[p], twin_first[p], w),
                  second_word, first_word);
      compared++;
    end
  end
  note($sformatf("twins: %0d context words compared in %0d pairs", compared, twin_pairs));
endtask

// Final checks of a stop run
task automatic finish_stop_run(input logic [15:0] case_mask, input int preroll);
  note($sformatf("stops took %0.0f core cycles in total", stop_cycles));
  if (stop_cycles > STOP_BUDGET_CYCLES)
    fail($sformatf("stop and restart took %0.0f core cycles, over %0d", stop_cycles, STOP_BUDGET_CYCLES));
  check_case_end(preroll, case_mask, 1'b0, 1'b0);
endtask

task automatic run_stop_restart();
  logic [15:0] case_mask;
  int preroll;

  stop_run_setup(case_mask);
  stop_matrix(1'b0);
  start_case_channels(case_mask, 1'b0, preroll);
  stop_case_run(case_mask, preroll, 1'b0);
  finish_stop_run(case_mask, preroll);
endtask

task automatic run_stop_restart_reset();
  logic [15:0] case_mask;
  int preroll;

  stop_run_setup(case_mask);
  stop_matrix(1'b1);
  start_case_channels(case_mask, 1'b1, preroll);
  stop_case_run(case_mask, preroll, 1'b1);
  finish_stop_run(case_mask, preroll);
  check_twins();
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
