// Soft reset, ring access and sample gap runs

// Wait until the stream reaches a sample index
task automatic wait_index(input longint target);
  while (longint'(stream_index()) < target && !stream_done)
    #(500.0);
endtask

// Start the short case with its channels running
task automatic start_short_case();
  load_case("short");
  power_on();
  apply_setup(0, 16'hFFFF, 1'b0);
  reset_scoreboard(16'h0);
  stream_done = 1'b0;
  start_stream(0);
endtask

function automatic int spare_channel();
  for (int c = CHANNELS - 1; c >= 0; c--)
    if (!enable_mask[c])
      return c;
  return CHANNELS - 1;
endfunction

function automatic longint first_start();
  longint first;

  first = 64'h7FFF_FFFF_FFFF;
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c] && longint'(case_start(c)) < first)
      first = longint'(case_start(c));
  return first;
endfunction

// Write and read back one word in a loop, recording refusals
// The writes carry a count, so a write that runs twice or late shows in the read-back.
bit traffic_on = 1'b0;
logic [63:0] traffic_last_written = '0;
real traffic_first_refusal = 0.0;
real traffic_last_refusal = 0.0;
real traffic_taken_times[$];
int traffic_rounds = 0;

task automatic write_read_traffic(input logic [23:0] address, input logic [63:0] base, input bit allow_none);
  traffic_first_refusal = 0.0;
  traffic_last_refusal = 0.0;
  traffic_taken_times = {};
  traffic_rounds = 0;
  while (traffic_on) begin
    logic [7:0] status;
    logic [63:0] data;
    logic [63:0] value;

    value = base + 64'(traffic_rounds);
    ring_acquire();
    ring_request(4'd1, address, value, status, data);
    ring_release();
    if (status == ST_ACCEPTED) begin
      traffic_last_written = value;
      traffic_taken_times.push_back(now_us());
    end else if (status == ST_RESET || status == ST_STOPPED || (allow_none && status == ST_NONE)) begin
      if (traffic_first_refusal == 0.0)
        traffic_first_refusal = now_us();
      traffic_last_refusal = now_us();
    end else if (status != ST_BUSY)
      fail($sformatf("write during reset traffic returned status %02h", status));

    ring_acquire();
    ring_read_status(address, 1'b0, data, status);
    ring_release();
    if (status == ST_DONE) begin
      traffic_taken_times.push_back(now_us());
      if (data != traffic_last_written)
        fail($sformatf("read-back %016h after the last accepted write %016h", data, traffic_last_written));
    end else if (status == ST_RESET || status == ST_STOPPED || (allow_none && status == ST_NONE)) begin
      if (traffic_first_refusal == 0.0)
        traffic_first_refusal = now_us();
      traffic_last_refusal = now_us();
    end
    traffic_rounds++;
  end
endtask

// No transfer may be taken between the first and the last refusal
task automatic check_no_transfer_in_reset(input string what);
  int taken_inside;

  if (traffic_first_refusal == 0.0) begin
    fail($sformatf("%s: no packet was refused during the reset", what));
    return;
  end
  taken_inside = 0;
  foreach (traffic_taken_times[i])
    if (traffic_taken_times[i] > traffic_first_refusal && traffic_taken_times[i] < traffic_last_refusal)
      taken_inside++;
  if (taken_inside != 0)
    fail($sformatf("%s: %0d transfers taken while in reset", what, taken_inside));
  note($sformatf("%s: %0d rounds, refusals from %0.2f to %0.2f us, none taken inside", what, traffic_rounds,
                 traffic_first_refusal, traffic_last_refusal));
endtask

// EPOCH_INDEX survives a core reset, though a new epoch may have arrived since it was read
task automatic check_epoch_kept(input logic [63:0] earlier, input string what);
  logic [63:0] epoch;

  cpu_read(REG_EPOCH_INDEX, epoch);
  if (epoch != earlier && (epoch[55:48] != earlier[55:48] + 8'd1 || epoch[47:0] <= earlier[47:0]))
    fail($sformatf("EPOCH_INDEX %014h after %s, %014h before", epoch[55:0], what, earlier[55:0]));
endtask

task automatic run_reset_core();
  int spare;
  real reset_end;
  logic [63:0] data;
  logic [63:0] wr_count;
  logic [63:0] status;
  logic [63:0] start_pos [0:CHANNELS-1];
  logic [63:0] before_pos [0:CHANNELS-1];
  logic [63:0] epoch_before;
  logic [63:0] read_value;

  start_short_case();
  spare = spare_channel();
  wait_index(first_start() + 2400);
  // Read through a scalar, because Icarus stores a task output to an array element at the wrong index
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), read_value);
      before_pos[c] = read_value;
    end
  cpu_read(REG_EPOCH_INDEX, epoch_before);
  note("channels running, core soft reset follows");

  // Reset the core under ring traffic
  traffic_on = 1'b1;
  fork
    write_read_traffic(ctx_address(spare, W_CFG_CPU), 64'hC0DE_0000_0000_0000, 1'b0);
    begin
      #(12000.0);
      pm_reset_pulse(CORE, 100);
      reset_end = now_us();
      #(15000.0);
      traffic_on = 1'b0;
    end
  join
  check_no_transfer_in_reset("reset_core");
  cpu_check(ctx_address(spare, W_CFG_CPU), traffic_last_written, "last accepted write");

  // Registers return to their reset values, the SRAM keeps its words
  cpu_check(REG_CHAN_ENABLE, 64'h0, "CHAN_ENABLE after core reset");
  cpu_check(REG_IRQ_STATUS, 64'h0, "IRQ_STATUS after core reset");
  if (irq !== 1'b0)
    fail("irq set after core reset");
  cpu_read(REG_LOAD_TOTAL, data);
  if (real'(data[47:0]) > (now_us() - reset_end) * 1000.0 / core_period + 200.0)
    fail($sformatf("LOAD_TOTAL %0d did not restart at the core reset", data[47:0]));

  // EPOCH_PERIOD, EPOCH_INDEX and the positions are kept
  cpu_check(REG_EPOCH_PERIOD, setup_epoch_period, "EPOCH_PERIOD kept through core reset");
  check_epoch_kept(epoch_before, "core reset");
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[47:0] < before_pos[c][47:0] || status[47:0] > before_pos[c][47:0] + 48'd8000)
        fail($sformatf("channel %0d position %0d after core reset, %0d shortly before", c, status[47:0],
                       before_pos[c][47:0]));
    end
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_check(ctx_address(c, W_CMD_CPU), setup_ctx[c * 16 + W_CMD_CPU], $sformatf("channel %0d CMD_CPU kept", c));
      cpu_check(ctx_address(c, W_CFG_CPU), setup_ctx[c * 16 + W_CFG_CPU], $sformatf("channel %0d CFG_CPU kept", c));
      cpu_check(ctx_address(c, W_POS), setup_ctx[c * 16 + W_POS], $sformatf("channel %0d POS kept", c));
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[63:56] != 0)
        fail($sformatf("channel %0d flags %02h after core reset", c, status[63:56]));
    end
  cpu_read(REG_WR_COUNT, wr_count);
  check_wr_count(wr_count, smp_edges - 40);

  // Start the channels again from their setup words near the writer
  restore_registers();
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      start_pos[c] = {16'h0, 48'(wr_count[31:0] + 32'd8) << 4};
      for (int w = 0; w < 15; w++)
        cpu_write(ctx_address(c, w), (w == W_POS) ? start_pos[c] : setup_ctx[c * 16 + w]);
    end
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
  #(40000.0);
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[47:0] <= start_pos[c][47:0] || status[FLAG_OVERRUN] || status[FLAG_GAP])
        fail($sformatf("channel %0d after restart: position %0d from %0d, flags %02h", c, status[47:0],
                       start_pos[c][47:0], status[63:56]));
    end
  note("channels run again after the core reset");

  first_access_after_core_reset(enable_mask);
  twins_near_writer();
endtask

// Re-enable channels with the first request that the core can take after a core soft reset
// The enable is sent while the reset is still high, so that its byte 13 arrives 340 to 380 ns after
// pm_soft_rst[0] falls. It must be accepted, and the channels, whose POS words lag the writer, read the
// sample rings a few core cycles later.
task automatic first_access_after_core_reset(input logic [15:0] mask);
  logic [7:0] status;
  logic [63:0] data;
  logic [63:0] start;

  ring_acquire();
  @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[CORE] = 1'b1;
  repeat (20) @(posedge ref_clk);
  fork
    begin
      #(10.0 * REF_PERIOD);
      pm_soft_rst[CORE] = 1'b0;
    end
    begin
      #(10.0 * REF_PERIOD - 190.0);
      ring_request(4'd1, REG_CHAN_ENABLE, {48'h0, mask}, status, data);
    end
  join
  ring_release();
  if (status != ST_ACCEPTED)
    fail($sformatf("enable 340 to 380 ns after a core soft reset ended: status %02h", status));
  cpu_check(REG_CHAN_ENABLE, {48'h0, mask}, "CHAN_ENABLE written first after a core soft reset");

  // Check that every channel runs from its POS word again
  #(20000.0);
  for (int c = 0; c < CHANNELS; c++)
    if (mask[c]) begin
      cpu_read(ctx_address(c, W_POS), start);
      cpu_read(REG_CHAN_STATUS + 24'(c), data);
      if (data[47:0] <= start[47:0] || data[FLAG_OVERRUN])
        fail($sformatf("channel %0d enabled first after a core reset: position %0d from %0d, flags %02h", c,
                       data[47:0], start[47:0], data[63:56]));
    end
  note($sformatf("enable accepted first after a core soft reset, channels %04h running", mask));
endtask

// X2A end state and feedback taps of the P code
localparam logic [12:1] X2A_END_STATE = 12'b110010010010;
localparam logic [12:1] X2A_FEEDBACK = 12'b111111011101;

// Reverse one shift of a P code register, whose feedback always includes stage 12
function automatic logic [12:1] p_register_before(input logic [12:1] value, input logic [12:1] taps);
  logic [12:1] previous;

  previous[11:1] = value[12:2];
  previous[12] = value[1] ^ ^(previous[11:1] & taps[11:1]);
  return previous;
endfunction

// Twin pairs near the writer at two-word block starts and at the largest code advance
// Each pair runs one setup context from one position, 14 or 15 samples into a ring word, with the L2 offset
// at 0, so the first group of every fourth block needs two words of each band. The pairs start three words
// apart and only eight channels run, so most blocks start on an idle engine. Pairs 0 and 1 also take the
// largest code rate (2^27 - 1) with a code fraction just below one chip, and their X2A register sits two
// chips before its end state, in an ordinary X2A cycle (pair 0) and in the last one of the X2 period, which
// then holds X2 for 37 chips (pair 1). The stream then stops, and each pair must agree.
task automatic twins_near_writer();
  int source;
  logic [63:0] wr_count;
  logic [63:0] value;
  logic [12:1] x2a;
  logic [11:0] x2a_count;
  longint last_start;

  cpu_write(REG_CHAN_ENABLE, 64'h0);
  #(3000.0);
  restore_registers();
  x2a = p_register_before(p_register_before(X2A_END_STATE, X2A_FEEDBACK), X2A_FEEDBACK);

  // Write both twins of each pair, POS last
  twin_mask = '0;
  twin_pairs = 0;
  source = 0;
  for (int p = 0; p < 4; p++) begin
    for (int i = 0; i < CHANNELS && !enable_mask[source % CHANNELS]; i++)
      source++;
    twin_first[p] = 2 * p;
    twin_second[p] = 2 * p + 1;
    x2a_count = (p == 0) ? 12'd1000 : 12'd3749;
    for (int w = 0; w < W_POS; w++) begin
      value = setup_ctx[(source % CHANNELS) * 16 + w];
      if (w == W_CMD_REPLAY)
        value[31:16] = 16'h0;
      if (p < 2 && w == W_CMD_CPU)
        value[55:28] = 28'h7FF_FFFF;
      if (p < 2 && w == 3)
        value[27:0] = 28'hFFF_FFFF - 28'(p);
      if (p < 2 && w == 4) begin
        value[28:17] = x2a;
        value[63:53] = x2a_count[10:0];
      end
      if (p < 2 && w == 5)
        value[0] = x2a_count[11];
      cpu_write(ctx_address(twin_first[p], w), value);
      cpu_write(ctx_address(twin_second[p], w), value);
    end
    twin_mask[twin_first[p]] = 1'b1;
    twin_mask[twin_second[p]] = 1'b1;
    twin_pairs++;
    source++;
  end
  cpu_read(REG_WR_COUNT, wr_count);
  last_start = 0;
  for (int p = 0; p < twin_pairs; p++) begin
    twin_start[p] = 48'(wr_count[31:0] + 32'd24 + 32'(3 * p)) * 48'd16 + 48'd14 + 48'(p % 2);
    last_start = longint'(twin_start[p]);
    cpu_write(ctx_address(twin_first[p], W_POS), {16'h0, twin_start[p]});
    cpu_write(ctx_address(twin_second[p], W_POS), {16'h0, twin_start[p]});
  end
  cpu_write(REG_CHAN_ENABLE, {48'h0, twin_mask});
  note($sformatf("twin channels %04h in %0d pairs near the writer", twin_mask, twin_pairs));

  // Run every pair 24 blocks past its start, then stop the stream so that both twins halt at one position
  wait_index(last_start + 64'(24 * BLOCK_SAMPLES + 400));
  smp_edge_limit = smp_edges;
  #(10000.0);
  check_twins();
endtask

task automatic run_reset_smp();
  int assert_edge;
  int release_edge;
  logic [63:0] status;
  logic [63:0] lost;
  logic [63:0] gap;
  logic [63:0] wr_count;

  start_short_case();
  wait_index(first_start() + 2400);
  note("channels running, sample-side soft reset follows");

  // Reset the sample side while WR_COUNT is polled
  background_on = 1'b1;
  last_wr_count = '0;
  fork
    while (background_on) begin
      logic [63:0] data;
      int edges_before;

      edges_before = smp_edges;
      cpu_read(REG_WR_COUNT, data);
      check_wr_count(data, edges_before);
    end
    begin
      #(5000.0);
      assert_edge = smp_edges;
      pm_reset_pulse(SMP, 52);
      release_edge = smp_edges;
      #(20000.0);
      background_on = 1'b0;
    end
  join
  note($sformatf("sample side reset from edge %0d to %0d", assert_edge, release_edge));

  // The lost stretch is one gap record
  check_gap_record("reset_smp", assert_edge, assert_edge + 8, release_edge, release_edge + 12);
  cpu_read(REG_GAP_LAST, gap);

  // Every channel that crosses it reports it, and none runs past the writer
  wait_index(longint'(release_edge) + 64'd9000);
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      cpu_read(REG_WR_COUNT, wr_count);
      cpu_read(REG_CHAN_LOST + 24'(c), lost);
      if (!status[FLAG_GAP])
        fail($sformatf("channel %0d crossed the reset gap without the gap flag", c));
      if (status[FLAG_OVERRUN])
        fail($sformatf("channel %0d overrun after a sample-side reset", c));
      if (lost[47:32] != gap[15:0])
        fail($sformatf("channel %0d last gap length %0d, GAP_LAST length %0d", c, lost[47:32], gap[15:0]));
      if (status[47:0] > {wr_count[31:0], 4'h0})
        fail($sformatf("channel %0d at %0d beyond WR_COUNT %0d words", c, status[47:0], wr_count[31:0]));
    end

  // Check that channels which never ran crossed no gap
  for (int c = 0; c < CHANNELS; c++)
    if (!enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      cpu_read(REG_CHAN_LOST + 24'(c), lost);
      if (status[FLAG_GAP] || status[FLAG_OVERRUN] || lost[47:32] != 16'h0)
        fail($sformatf("channel %0d never enabled, yet flags %02h and last gap length %0d", c, status[63:56],
                       lost[47:32]));
    end
  note("channels that never ran report no gap");

  // Flags clear on a write
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_write(REG_CHAN_STATUS + 24'(c), 64'h0);
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[FLAG_GAP])
        fail($sformatf("channel %0d gap flag not cleared", c));
    end
  note("gap reported and cleared on every channel");

  held_channel_gaps(gap[15:0]);
endtask

// Cross one more gap per case channel, each time with that channel disabled
// Each stop is longer than the one before, so every gap has a length of its own. The disabled channel
// must still report the gap it crossed before, and every other channel the new one. It is then resumed
// at its kept position, which lies before the new gap, and must report that gap once it has crossed it.
task automatic held_channel_gaps(input logic [15:0] first_length);
  logic [15:0] newest [0:CHANNELS-1];
  logic [15:0] previous_length;
  int round;
  logic [63:0] status;

  for (int c = 0; c < CHANNELS; c++)
    newest[c] = enable_mask[c] ? first_length : 16'h0;
  previous_length = first_length;
  round = 0;
  for (int held = 0; held < CHANNELS; held++) begin
    logic [63:0] gap;
    logic [63:0] lost;

    if (!enable_mask[held])
      continue;
    cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask & ~(16'h1 << held)});
    pm_stop(SMP);
    #(10000.0 + 4000.0 * round);
    pm_start(SMP);
    #(3000.0);
    cpu_read(REG_GAP_LAST, gap);
    if (gap[15:0] == previous_length || gap[15:0] == 16'h0) begin
      fail($sformatf("gap of round %0d has length %0d, the same as the gap before, so the check cannot run",
                     round, gap[15:0]));
      return;
    end
    #(15000.0);

    // The disabled channel keeps its last gap, the others take the new one
    for (int c = 0; c < CHANNELS; c++)
      if (enable_mask[c] && c != held)
        newest[c] = gap[15:0];
    for (int c = 0; c < CHANNELS; c++) begin
      cpu_read(REG_CHAN_LOST + 24'(c), lost);
      if (lost[47:32] != newest[c])
        fail($sformatf("round %0d with channel %0d disabled: channel %0d last gap length %0d, expected %0d",
                       round, held, c, lost[47:32], newest[c]));
    end

    // Resume the disabled channel at its kept position and let it catch up across the new gap
    for (int i = 0; i < 20; i++) begin
      cpu_read(REG_CHAN_STATUS + 24'(held), status);
      if (status[60:58] == 3'b000) begin
        cpu_write(ctx_address(held, W_POS), {16'h0, status[47:0]});
        break;
      end
      if (i == 19)
        fail($sformatf("round %0d: channel %0d still busy after its disable, flags %02h", round, held,
                       status[63:56]));
    end
    cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
    #(15000.0);
    newest[held] = gap[15:0];
    cpu_read(REG_CHAN_LOST + 24'(held), lost);
    if (lost[47:32] != newest[held])
      fail($sformatf("round %0d: channel %0d enabled again reports gap length %0d, expected %0d", round, held,
                     lost[47:32], newest[held]));
    note($sformatf("round %0d: gap of %0d slots reported by every channel but the disabled channel %0d",
                   round, gap[15:0], held));
    previous_length = gap[15:0];
    round++;
  end
  if (round < 2)
    fail($sformatf("only %0d held-channel gap rounds ran", round));
endtask

// Make the count of taken requests odd, with a LOAD_TOTAL clear last
task automatic odd_requests_then_clear(output real clear_time);
  if (requests_taken % 2 == 1)
    cpu_check(REG_ID, ID_VALUE, "ID register");
  cpu_write(REG_LOAD_TOTAL, 64'h0);
  clear_time = now_us();
  note($sformatf("%0d requests taken, the last a LOAD_TOTAL clear", requests_taken));
endtask

// LOAD_TOTAL must still count from the clear, so nothing ran it again
task automatic check_no_repeat(input real clear_time, input string what);
  logic [63:0] data;
  real expected;

  cpu_read(REG_LOAD_TOTAL, data);
  expected = (now_us() - clear_time) * 1000.0 / core_period;
  if (real'(data[47:0]) < expected - 400.0 || real'(data[47:0]) > expected + 400.0)
    fail($sformatf("%s: LOAD_TOTAL %0d, about %0.0f expected since the clear", what, data[47:0], expected));
endtask

task automatic run_reset_ring();
  int spare;
  real clear_time;
  logic [63:0] status;
  logic [63:0] start_status [0:CHANNELS-1];
  logic [63:0] read_value;

  start_short_case();
  spare = spare_channel();
  wait_index(first_start() + 2400);
  odd_requests_then_clear(clear_time);
  // Read through a scalar, because Icarus stores a task output to an array element at the wrong index
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), read_value);
      start_status[c] = read_value;
    end
  #(10000.0);

  // Reset the ring side with our own and other slices' packets in flight
  traffic_on = 1'b1;
  fork
    write_read_traffic(ctx_address(spare, W_CFG_CPU), 64'hA11C_E000_0000_0000, 1'b1);
    while (traffic_on) begin
      ring_acquire();
      send_foreign(8'h2D, 14);
      send_foreign(8'h2B, 3);
      ring_release();
    end
    begin
      #(6000.0);
      pm_reset_pulse(RING, 100);
      #(12000.0);
      traffic_on = 1'b0;
    end
  join
  check_no_transfer_in_reset("reset_ring");
  cpu_check(ctx_address(spare, W_CFG_CPU), traffic_last_written, "last accepted write");

  // A ring reset leaves the core alone
  check_no_repeat(clear_time, "reset_ring");
  cpu_check(REG_CHAN_ENABLE, {48'h0, enable_mask}, "CHAN_ENABLE after ring reset");
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[47:0] <= start_status[c][47:0])
        fail($sformatf("channel %0d stopped during the ring reset", c));
    end
  note($sformatf("%0d bytes forwarded and checked", forwarded_bytes));
endtask

// One packet whose status must be as given
task automatic expect_status(input string what, input logic [3:0] op, input logic [23:0] address,
                             input logic [63:0] data, input logic [7:0] expected);
  logic [7:0] status;
  logic [63:0] read_data;

  ring_acquire();
  ring_request(op, address, data, status, read_data);
  ring_release();
  if (status != expected)
    fail($sformatf("%s: status %02h, expected %02h", what, status, expected));
endtask

// Read request and fetch whose outcome must be ERROR at either packet
task automatic expect_read_error(input string what, input logic [23:0] address);
  logic [7:0] status;
  logic [63:0] data;

  ring_acquire();
  ring_read_status(address, 1'b0, data, status);
  ring_release();
  if (status != ST_ERROR)
    fail($sformatf("%s: status %02h, expected ERROR", what, status));
endtask

// Queue one packet and one idle byte without waiting for the reply
task automatic ring_push(input packet_t bytes, input int length);
  for (int i = 0; i < length; i++)
    tx_queue.push_back({1'b1, bytes[i*8 +: 8]});
  tx_queue.push_back(9'h000);
  tx_packets++;
endtask

// Sweep the response arrival across a train of fetches
// Each round reads the register that the previous round did not, then sends fetches back to back. The core
// period grows by 5 ns a round, which moves the returning response toggle by about a ring_clk cycle, so it
// lands on each byte of a fetch in turn. A fetch answered PENDING must carry its data bytes as sent, and
// every fetch answered DONE must carry the new value. Registers are read because a context read waits
// for the engines, which take the context port for many cycles with the core slowed.
task automatic fetch_train_sweep();
  int train;
  int first;
  int waited;
  int first_done;
  int pending_total;
  logic [23:0] addresses [0:1];
  logic [63:0] words [0:1];
  logic [31:0] done_places;

  train = 8;
  addresses[0] = REG_ID;
  addresses[1] = REG_IRQ_MASK;
  words[0] = ID_VALUE;
  words[1] = (setup_irq_mask | 64'h1FFFF) & IRQ_BITS;
  cpu_check(REG_IRQ_MASK, words[1], "IRQ_MASK before the fetch sweep");
  done_places = '0;
  pending_total = 0;
  for (int round = 0; round < 16; round++) begin
    core_period = 150.0 + 5.0 * real'(round);
    ring_acquire();
    first = tx_packets;
    ring_push(request_bytes(RING_ID, 4'd2, addresses[round % 2], 64'h0), 14);
    for (int k = 0; k < train; k++)
      ring_push(request_bytes(RING_ID, 4'd3, addresses[round % 2], 64'h0), 14);
    waited = 0;
    while (rx_packets < first + train + 1 && waited < RING_REPLY_TIMEOUT * 2) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_release();
    if (rx_packets < first + train + 1) begin
      fail($sformatf("fetch sweep round %0d: %0d of %0d packets came back", round, rx_packets - first, train + 1));
      return;
    end

    // Check the answers in order
    if (rx_bytes[first % RX_SLOTS][13] != ST_ACCEPTED)
      fail($sformatf("fetch sweep round %0d: read request status %02h", round, rx_bytes[first % RX_SLOTS][13]));
    first_done = -1;
    for (int k = 0; k < train; k++) begin
      int slot;
      logic [7:0] status;
      logic [63:0] data;

      slot = (first + 1 + k) % RX_SLOTS;
      status = rx_bytes[slot][13];
      for (int i = 0; i < 8; i++)
        data[(7 - i)*8 +: 8] = rx_bytes[slot][5 + i];
      if (status == ST_DONE) begin
        if (first_done < 0)
          first_done = k;
        check_equal($sformatf("fetch sweep round %0d fetch %0d", round, k), data, words[round % 2]);
      end else if (status == ST_PENDING) begin
        pending_total++;
        if (first_done >= 0)
          fail($sformatf("fetch sweep round %0d: fetch %0d PENDING after a DONE", round, k));
        check_equal($sformatf("fetch sweep round %0d fetch %0d data bytes of a PENDING answer", round, k), data,
                    64'h0);
      end else
        fail($sformatf("fetch sweep round %0d: fetch %0d status %02h", round, k, status));
    end
    if (first_done < 0)
      fail($sformatf("fetch sweep round %0d: no fetch of %0d answered DONE", round, train));
    else
      done_places[first_done] = 1'b1;
  end
  note($sformatf("fetch sweep: 16 rounds, %0d PENDING answers, first DONE at fetches %b", pending_total,
                 done_places[7:0]));
endtask

// Step a fetch across the return of a response at the nominal core period
// Each read is followed, without waiting for its reply, by 0 to 9 idle bytes and one fetch, so that the
// fetch's command byte meets the synchronized response toggle in each ring_clk cycle around its change.
// The reads alternate between two registers, so each step is taken once with the toggle rising and once
// with it falling. A fetch must answer PENDING with its data bytes as sent until the toggle has changed,
// and DONE with the new value after.
task automatic fetch_step_sweep();
  logic [23:0] addresses [0:1];
  logic [63:0] words [0:1];
  int pending_count;
  int done_count;

  addresses[0] = REG_ID;
  addresses[1] = REG_IRQ_MASK;
  words[0] = ID_VALUE;
  words[1] = (setup_irq_mask | 64'h1FFFF) & IRQ_BITS;
  pending_count = 0;
  done_count = 0;
  for (int step = 0; step < 20; step++) begin
    logic [7:0] status;
    logic [63:0] data;
    int first;
    int waited;

    ring_acquire();
    first = tx_packets;
    ring_push(request_bytes(RING_ID, 4'd2, addresses[step % 2], 64'h0), 14);
    repeat (step / 2)
      tx_queue.push_back(9'h000);
    ring_push(request_bytes(RING_ID, 4'd3, addresses[step % 2], 64'h0), 14);
    waited = 0;
    while (rx_packets < first + 2 && waited < RING_REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (rx_packets < first + 2) begin
      ring_release();
      fail($sformatf("fetch step %0d: %0d of 2 packets came back", step, rx_packets - first));
      return;
    end
    if (rx_bytes[first % RX_SLOTS][13] != ST_ACCEPTED)
      fail($sformatf("fetch step %0d: read status %02h", step, rx_bytes[first % RX_SLOTS][13]));
    status = rx_bytes[(first + 1) % RX_SLOTS][13];
    for (int i = 0; i < 8; i++)
      data[(7 - i)*8 +: 8] = rx_bytes[(first + 1) % RX_SLOTS][5 + i];
    if (status == ST_PENDING) begin
      pending_count++;
      check_equal($sformatf("fetch step %0d, data bytes of a PENDING answer", step), data, 64'h0);
    end else if (status == ST_DONE)
      done_count++;

    // Fetch again without a new read until the answer is there
    for (int i = 0; i < 20 && status == ST_PENDING; i++)
      ring_request(4'd3, addresses[step % 2], 64'h0, status, data);
    ring_release();
    if (status != ST_DONE)
      fail($sformatf("fetch step %0d: fetch status %02h", step, status));
    check_equal($sformatf("fetch step %0d, value", step), data, words[step % 2]);
  end
  if (pending_count == 0 || done_count == 0)
    fail($sformatf("fetch steps gave %0d PENDING and %0d DONE answers, expected both", pending_count, done_count));
  note($sformatf("fetch steps: %0d PENDING and %0d DONE at the nominal core period", pending_count, done_count));
endtask

task automatic run_ring_access();
  int spare;
  logic [63:0] data;
  logic [63:0] errors_before;
  logic [7:0] status;
  packet_t reply;
  int reply_length;
  real saved_period;
  bit busy_done;
  bit pending_done;
  logic [63:0] state;

  start_short_case();
  spare = spare_channel();
  wait_index(first_start() + 1600);

  // Registers
  cpu_check(REG_ID, ID_VALUE, "ID");
  cpu_write(REG_IRQ_MASK, 64'hFFFF_FFFF_FFFF_FFFF);
  cpu_check(REG_IRQ_MASK, IRQ_BITS, "IRQ_MASK width, absent channels read 0");
  cpu_write(REG_IRQ_MASK, setup_irq_mask | 64'h1FFFF);
  cpu_write(REG_L2_IF_RATE, 64'hFFFF_FFFF_FFFF_FFFF);
  cpu_check(REG_L2_IF_RATE, 64'h0FFF_FFFF, "L2_IF_RATE width");
  cpu_write(REG_L2_IF_RATE, setup_l2_if);
  cpu_check(REG_L2_IF_RATE, setup_l2_if, "L2_IF_RATE");
  cpu_check(REG_CHAN_ENABLE, {48'h0, enable_mask}, "CHAN_ENABLE");
  cpu_check(REG_EPOCH_PERIOD, setup_epoch_period, "EPOCH_PERIOD");
  note($sformatf("registers: %0d packets checked", tx_packets));

  // Context words of a disabled channel
  for (int w = 0; w < 15; w++)
    cpu_write(ctx_address(spare, w), {32'h5A5A_0000 + 32'(w), 32'hC3C3_0000 + 32'(w)});
  for (int w = 0; w < 15; w++)
    cpu_check(ctx_address(spare, w), {32'h5A5A_0000 + 32'(w), 32'hC3C3_0000 + 32'(w)}, $sformatf("spare context word %0d", w));
  cpu_check(ctx_address(spare, 15), 64'h0, "spare word 15");

  // An enabled channel takes command and configuration writes only
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_write(ctx_address(c, W_CFG_CPU), setup_ctx[c * 16 + W_CFG_CPU]);
      cpu_check(ctx_address(c, W_CFG_CPU), setup_ctx[c * 16 + W_CFG_CPU], "CFG_CPU of an enabled channel");
      cpu_read(ctx_address(c, W_POS), state);
      ring_acquire();
      ring_write_status(ctx_address(c, W_POS), ~state, 1'b0, status);
      ring_release();
      if (status != ST_ACCEPTED && status != ST_ERROR)
        fail($sformatf("POS write to an enabled channel returned %02h", status));
      cpu_check(ctx_address(c, W_POS), state, "POS of an enabled channel after a refused write");
      break;
    end
  note($sformatf("contexts: %0d packets checked", tx_packets));

  // Dumps and products
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      cpu_read(ctx_address(c, W_DUMP1), data);
      if (data[15:8] != 0)
        fail($sformatf("DUMP1 of channel %0d has bits 15:8 set", c));
      cpu_read(product_address(c, 0), data);
    end
  cpu_read(REG_PROD + 24'd2047, data);
  expect_read_error("product address past the SRAMs", REG_PROD + 24'd2048);
  note($sformatf("dumps and products: %0d packets checked", tx_packets));

  // Malformed packets are forwarded, counted and ignored
  cpu_read(REG_RING_ERRORS, errors_before);
  ring_acquire();
  ring_packet(request_bytes(RING_ID, 4'd1, REG_IRQ_MASK, 64'h0), 10, reply, reply_length);
  ring_packet(request_bytes(RING_ID, 4'd1, REG_IRQ_MASK, 64'h0), 16, reply, reply_length);
  ring_packet({248'h0, RING_ID}, 1, reply, reply_length);
  ring_release();
  error_packets_sent += 3;
  cpu_check(REG_IRQ_MASK, (setup_irq_mask | 64'h1FFFF) & IRQ_BITS, "IRQ_MASK after malformed writes");
  cpu_check(REG_RING_ERRORS, {48'h0, errors_before[15:0] + 16'd3}, "RING_ERRORS");
  expect_status("unknown op", 4'd5, REG_ID, 64'h0, ST_ERROR);
  expect_read_error("unmapped register", 24'h000030);
  expect_read_error("address past the map", 24'h7FFFFF);
  cpu_write(REG_IRQ_MASK, setup_irq_mask | 64'h1FFFF);
  expect_status("fetch without a read request", 4'd3, REG_ID, 64'h0, ST_ERROR);
  note($sformatf("malformed: %0d packets checked", tx_packets));

  // Packets for other slices of any length
  ring_acquire();
  for (int i = 0; i < 24; i++)
    send_foreign((i % 3 == 0) ? 8'h2D : ((i % 3 == 1) ? 8'h00 : 8'hFF), 1 + i % 20);
  ring_release();
  note($sformatf("foreign: %0d packets checked", tx_packets));

  // Slow the core so that a second request meets the first one outstanding
  saved_period = core_period;
  core_period = 1000.0;
  busy_done = 1'b0;
  pending_done = 1'b0;
  for (int attempt = 0; attempt < 4 && !(busy_done && pending_done); attempt++) begin
    logic [63:0] unused;
    logic [7:0] second;

    ring_acquire();
    ring_request(4'd1, ctx_address(spare, 3), 64'h1111_0000 + 64'(attempt), status, unused);
    ring_request(4'd1, ctx_address(spare, 3), 64'h2222_0000, second, unused);
    ring_release();
    if (status == ST_ACCEPTED && second == ST_BUSY) begin
      busy_done = 1'b1;
      #(8000.0);
      cpu_check(ctx_address(spare, 3), 64'h1111_0000 + 64'(attempt), "write refused with BUSY left no trace");
    end
    ring_acquire();
    ring_request(4'd2, ctx_address(spare, 4), 64'h0, status, unused);
    ring_request(4'd3, ctx_address(spare, 4), 64'h0, second, unused);
    if (status == ST_ACCEPTED && second == ST_PENDING) begin
      pending_done = 1'b1;
      for (int i = 0; i < 100 && second != ST_DONE; i++) begin
        #(1000.0);
        ring_request(4'd3, ctx_address(spare, 4), 64'h0, second, data);
      end
      if (second != ST_DONE || data != {32'h5A5A_0004, 32'hC3C3_0004})
        fail($sformatf("fetch after PENDING: status %02h data %016h", second, data));
    end
    ring_release();
  end
  fetch_train_sweep();
  core_period = saved_period;
  fetch_step_sweep();
  if (!busy_done)
    fail("BUSY never seen with the core at 1 MHz");
  if (!pending_done)
    fail("PENDING never seen with the core at 1 MHz");
  note($sformatf("BUSY and PENDING: %0d packets checked", tx_packets));

  // Stopped core refuses
  pm_stop(CORE);
  expect_status("write to a stopped core", 4'd1, ctx_address(spare, 5), 64'hDEAD, ST_STOPPED);
  expect_status("read of a stopped core", 4'd2, REG_ID, 64'h0, ST_STOPPED);
  pm_start(CORE);
  cpu_check(ctx_address(spare, 5), {32'h5A5A_0005, 32'hC3C3_0005}, "word after a refused write");

  // Core in reset refuses, and the first request after it is served
  @(posedge ref_clk);
  pm_soft_rst[CORE] = 1'b1;
  #(1500.0);
  expect_status("read of a core in reset", 4'd2, REG_ID, 64'h0, ST_RESET);
  @(posedge ref_clk);
  pm_soft_rst[CORE] = 1'b0;
  for (int i = 0; i < 100; i++) begin
    ring_acquire();
    ring_request(4'd2, REG_ID, 64'h0, status, data);
    ring_release();
    if (status == ST_ACCEPTED)
      break;
    if (status != ST_RESET)
      fail($sformatf("request after core reset returned %02h", status));
  end
  ring_acquire();
  ring_read_status(REG_ID, 1'b0, data, status);
  ring_release();
  if (status != ST_DONE || data != ID_VALUE)
    fail($sformatf("first read after core reset: status %02h data %016h", status, data));
  note($sformatf("STOPPED and RESET: %0d packets checked, %0d bytes forwarded", tx_packets, forwarded_bytes));
endtask

// One invalid sample at a known index must leave a one-word gap record at exactly its word slot
// A lane at the start and one at the end of the slot show an origin that is off by one either way.
task automatic check_origin(input int lane);
  int word;
  logic [63:0] gap;

  word = (driven_index() + 64) / 16;
  invalid_index = word * 16 + lane;
  while (captured_index() < invalid_index + 64)
    #(500.0);
  invalid_index = -1;
  #(1000.0);
  cpu_read(REG_GAP_LAST, gap);
  if (gap[47:16] != 32'(word) || gap[15:0] != 16'd1)
    fail($sformatf("origin: invalid sample %0d gave gap record at word %0d length %0d, expected word %0d length 1",
                   word * 16 + lane, gap[47:16], gap[15:0], word));
  else
    note($sformatf("origin: invalid sample %0d recorded as a gap at word %0d", word * 16 + lane, word));
endtask

// Place channels a few blocks short of the latest epoch, round after round
// Every other channel keeps running past the epoch. The others are moved back before it with SNAP0 cleared,
// so that each of their epoch blocks can follow a block that has passed the epoch on the same engine.
task automatic epoch_after_move(input logic [63:0] epoch);
  int rank;
  int rounds;
  int missed;
  bit passed;
  logic [15:0] moved;
  logic [63:0] wr_count;
  logic [63:0] status;
  logic [63:0] snap0;
  logic [47:0] target;

  // Keep valid samples coming past the end of the case
  sample_offset = 32'h4000_0000;

  rank = 0;
  moved = '0;
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      moved[c] = rank[0];
      rank++;
    end

  rounds = 0;
  missed = 0;
  for (int r = 0; r < 8; r++) begin
    // Stop before the moved channels would start beyond the ring
    cpu_read(REG_WR_COUNT, wr_count);
    if (longint'(wr_count[31:0]) - (longint'(epoch[47:0]) - 1200) / 16 > 470)
      break;

    // Move the channels back, each at its own distance from the epoch
    cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask & ~moved});
    #(2000.0);
    rank = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (moved[c]) begin
        cpu_write(ctx_address(c, W_SNAP0), 64'h0);
        cpu_write(ctx_address(c, W_POS), {16'h0, epoch[47:0] - 48'(300 + 37 * r + 500 * rank)});
        rank++;
      end
    cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});
    target = epoch[47:0] + 48'(60 * SAMPLES_PER_CYCLE);

    // Wait until they have passed the epoch block
    passed = 1'b0;
    for (int i = 0; i < 20 && !passed; i++) begin
      #(2000.0);
      passed = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (moved[c]) begin
          cpu_read(REG_CHAN_STATUS + 24'(c), status);
          if (status[FLAG_OVERRUN])
            fail($sformatf("epoch after move: channel %0d overran in round %0d", c, r));
          if (status[47:0] < target)
            passed = 1'b0;
        end
    end
    if (!passed)
      fail($sformatf("epoch after move: round %0d, channels still short of the epoch block after 40 us", r));

    // Each moved channel must hold this epoch's snapshot again
    for (int c = 0; c < CHANNELS; c++)
      if (moved[c]) begin
        cpu_read(ctx_address(c, W_SNAP0), snap0);
        if (snap0[7:0] != epoch[55:48]) begin
          missed++;
          fail($sformatf("epoch after move: round %0d, channel %0d has snapshot seq %0d, epoch seq %0d",
                         r, c, snap0[7:0], epoch[55:48]));
        end
      end
    rounds++;
  end
  note($sformatf("epoch after move: %0d rounds, %0d snapshots missed", rounds, missed));
  if (rounds < 4)
    fail($sformatf("epoch after move: only %0d rounds before the ring limit", rounds));
endtask

task automatic run_gaps();
  real epoch_write;
  real epoch_due;
  real stop_time;
  logic [63:0] epoch_before;
  logic [63:0] epoch_after;
  logic [63:0] status;
  logic [63:0] wr_count;
  int stop_edge;
  int mid_edge;
  int stop_slot;
  logic [63:0] gap;

  start_short_case();
  reset_scoreboard(16'h0);

  // Restart the epoch timer at a known time
  cpu_write(REG_EPOCH_PERIOD, 64'h0);
  cpu_write(REG_EPOCH_PERIOD, 64'd26000);
  epoch_write = now_us();
  wait_index(first_start() + 2400);

  // Check the sample index origin at both ends of a word slot
  check_origin(0);
  check_origin(15);

  // R5: sample-side soft reset in mid-traffic
  last_wr_count = '0;
  mid_edge = smp_edges;
  pm_reset_pulse(SMP, 40);
  #(4000.0);
  check_gap_record("R5 soft reset", mid_edge, mid_edge + 8, smp_edges - 160, smp_edges);
  cpu_read(REG_WR_COUNT, wr_count);
  check_wr_count(wr_count, smp_edges - 40);
  note("R5: sample-side reset left one gap record");

  // R6: stop request while smp_valid is low in mid-word
  #(20000.0);
  while (captured_index() % 16 != 6)
    @(posedge smp_clk);
  smp_valid_low = 1'b1;
  mid_edge = smp_edges;
  pm_stop(SMP);
  #(2000.0);
  pm_start(SMP);
  smp_valid_low = 1'b0;
  #(4000.0);
  check_gap_record("R6 stop with smp_valid low", mid_edge - 1, mid_edge + 1, start_request_edge[SMP],
                   start_ack_edge[SMP] + 16);
  note("R6: stop with smp_valid low in mid-word acknowledged and recorded");

  // A stop in mid-word with smp_valid high first completes the word
  // The request is raised at lane 1 to 3 and reaches the capture some 5 edges later, well before lane 15.
  #(4000.0);
  while (captured_index() % 16 != 1)
    @(posedge smp_clk);
  stop_slot = captured_index() / 16;
  pm_stop(SMP);
  #(2000.0);
  pm_start(SMP);
  #(4000.0);
  cpu_read(REG_GAP_LAST, gap);
  if (gap[47:16] != 32'(stop_slot + 1))
    fail($sformatf("stop with smp_valid high requested in slot %0d, GAP_LAST starts at slot %0d, expected %0d",
                   stop_slot, gap[47:16], stop_slot + 1));
  else
    note($sformatf("stop in slot %0d completed the word, gap from slot %0d", stop_slot, gap[47:16]));

  // Park the core until shortly before the epoch, which also overruns every channel
  // The stop ends 80 us early, because the status reads and the realignment below take about 40 us.
  epoch_due = epoch_write + 26000.0 * REF_PERIOD / 1000.0;
  pm_stop(CORE);
  #((epoch_due - now_us() - 80.0) * 1000.0);
  pm_start(CORE);
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      logic [63:0] lost;

      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      cpu_read(REG_CHAN_LOST + 24'(c), lost);
      if (!status[FLAG_OVERRUN] || lost[31:0] == 0)
        fail($sformatf("channel %0d after a long core stop: flags %02h, lost %0d", c, status[63:56], lost[31:0]));
    end
  note("long core stop: every channel held with OVERRUN");

  // Realign the channels near the writer
  cpu_write(REG_CHAN_ENABLE, 64'h0);
  #(2000.0);
  cpu_read(REG_WR_COUNT, wr_count);
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c])
      cpu_write(ctx_address(c, W_POS), {16'h0, 48'(wr_count[31:0] - 32'd40) << 4});
  cpu_write(REG_CHAN_ENABLE, {48'h0, enable_mask});

  // R6: a sample-side stop with the epoch inside it
  cpu_read(REG_EPOCH_INDEX, epoch_before);
  if (now_us() > epoch_due - 5.0) begin
    fail($sformatf("R6: realignment ended at %0.2f us, after the stop before the epoch at %0.2f us was due",
                   now_us(), epoch_due));
    return;
  end
  #((epoch_due - now_us() - 5.0) * 1000.0);
  stop_time = now_us();
  pm_stop(SMP);
  stop_edge = stop_request_edge[SMP];
  epoch_after = epoch_before;
  for (int i = 0; i < 60 && epoch_after[55:48] == epoch_before[55:48]; i++) begin
    #(1000.0);
    cpu_read(REG_EPOCH_INDEX, epoch_after);
  end
  while (now_us() < stop_time + 10.0)
    #(500.0);
  pm_start(SMP);
  note($sformatf("R6: sample side stopped from edge %0d to %0d", stop_edge, start_ack_edge[SMP]));
  if (epoch_after[55:48] == epoch_before[55:48])
    fail("R6: no epoch during the sample-side stop");
  else if (longint'(epoch_after[47:0]) < longint'(stop_edge - 2) || longint'(epoch_after[47:0]) > longint'(start_request_edge[SMP]))
    fail($sformatf("R6: epoch index %0d outside the stop, samples %0d..%0d", epoch_after[47:0], stop_edge - 2,
                   start_request_edge[SMP]));
  #(3000.0);
  check_gap_record("R6 stop with epoch", stop_edge, stop_ack_edge[SMP], start_request_edge[SMP], start_ack_edge[SMP]);

  // Every channel snapshots the epoch and reports the gap
  #(40000.0);
  for (int c = 0; c < CHANNELS; c++)
    if (enable_mask[c]) begin
      logic [63:0] snap0;

      cpu_read(ctx_address(c, W_SNAP0), snap0);
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (snap0[7:0] != epoch_after[55:48])
        fail($sformatf("channel %0d snapshot seq %0d, epoch seq %0d", c, snap0[7:0], epoch_after[55:48]));
      if (!status[FLAG_GAP])
        fail($sformatf("channel %0d crossed the stop without the gap flag", c));
    end
  note("R6: every channel snapshotted the epoch inside the stop and reported the gap");

  epoch_after_move(epoch_after);
endtask

// Raise por_n in test mode with a read request already on its way
// In test mode the ring and core resets follow por_n with no synchronizer, so the slice must answer a packet
// whose first byte arrives at the first ring_clk edge after por_n rises.
task automatic power_on_test_mode();
  logic [7:0] status;
  logic [63:0] data;

  ring_check_on = 1'b0;
  smp_clock_on = 1'b0;
  smp_edge_limit = 32'h7FFF_FFFF;
  por_n = 1'b1;
  #(5.0);
  por_n = 1'b0;
  test_mode = 1'b1;
  pm_stop_req = '0;
  pm_soft_rst = '0;
  tx_queue = {};
  repeat (8) @(posedge ref_clk);
  smp_edges = 0;
  smp_origin = 0;

  // Release por_n between a ring_clk edge and the byte driven after it
  @(posedge ring_clk);
  #(RING_PERIOD / 8.0);
  rx_packets = tx_packets;
  ring_check_on = 1'b1;
  por_n = 1'b1;
  x_check_on = 1'b1;
  ring_acquire();
  ring_request(4'd2, REG_ID, 64'h0, status, data);
  if (status != ST_ACCEPTED)
    fail($sformatf("test mode: read sent as por_n rose returned status %02h", status));
  ring_read_status(REG_ID, 1'b0, data, status);
  ring_release();
  if (status != ST_DONE || data != ID_VALUE)
    fail($sformatf("test mode: first read after por_n gave status %02h data %016h", status, data));
  note("power-on reset released in test mode, first packet answered");
endtask

// Enter test mode while a core soft reset is held and the core clock is stopped at its pin
// In test mode the core resets follow por_n, so the core leaves reset as test_mode rises even though the
// soft reset is still high. Each core reset stage then has no clock edge for 2 us, and a read sent once the
// clock runs again must be served at the first attempt.
task automatic test_mode_entry_in_core_reset();
  logic [7:0] status;
  logic [63:0] data;

  // Hold a core soft reset in the functional mode
  test_mode = 1'b0;
  repeat (4) @(posedge ring_clk);
  @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[CORE] = 1'b1;
  repeat (12) @(posedge ref_clk);
  expect_status("functional mode: read with a core soft reset held", 4'd2, REG_ID, 64'h0, ST_RESET);

  // Raise test_mode with the core clock stopped, then let the clock run again
  @(negedge core_clk);
  core_clock_held = 1'b1;
  #(core_period);
  test_mode = 1'b1;
  #(2000.0);
  core_clock_held = 1'b0;
  repeat (6) @(posedge ring_clk);
  ring_acquire();
  ring_read_status(REG_ID, 1'b0, data, status);
  ring_release();
  if (status != ST_DONE || data != ID_VALUE)
    fail($sformatf("test mode entered in a core soft reset: read gave status %02h data %016h", status, data));

  // Release the soft reset, which test mode ignores
  @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[CORE] = 1'b0;
  repeat (12) @(posedge ref_clk);
  cpu_check(REG_ID, ID_VALUE, "test mode: ID after the core soft reset fell");
  note("test mode entered in a core soft reset with the core clock stopped, first read answered");
endtask

// Pulse por_n in test mode with the core clock stopped across its rise
// Nothing in the core is clocked until 2 us after por_n rises, and the first read after that is served.
task automatic power_on_core_clock_held();
  logic [7:0] status;
  logic [63:0] data;

  ring_check_on = 1'b0;
  smp_clock_on = 1'b0;
  tx_queue = {};
  por_n = 1'b0;
  repeat (8) @(posedge ref_clk);
  @(negedge core_clk);
  core_clock_held = 1'b1;
  @(posedge ring_clk);
  #(RING_PERIOD / 8.0);
  rx_packets = tx_packets;
  ring_check_on = 1'b1;
  por_n = 1'b1;
  #(2000.0);
  core_clock_held = 1'b0;
  repeat (6) @(posedge ring_clk);
  ring_acquire();
  ring_read_status(REG_ID, 1'b0, data, status);
  ring_release();
  if (status != ST_DONE || data != ID_VALUE)
    fail($sformatf("test mode: first read after por_n with the core clock stopped gave status %02h data %016h",
                   status, data));
  note("test mode: por_n released with the core clock stopped, first read answered");
endtask

// Pulse one soft reset in test mode under ring traffic, which must see no refusal
task automatic test_mode_soft_reset(input int domain, input int spare);
  traffic_on = 1'b1;
  fork
    write_read_traffic(ctx_address(spare, W_CFG_CPU), {8'hA0 + 8'(domain), 56'h0}, 1'b0);
    begin
      #(4000.0);
      pm_reset_pulse(domain, 100);
      #(6000.0);
      traffic_on = 1'b0;
    end
  join
  if (traffic_first_refusal != 0.0)
    fail($sformatf("test mode: a packet was refused around the %s soft reset, first at %0.2f us",
                   domain_names[domain], traffic_first_refusal));
  cpu_check(ctx_address(spare, W_CFG_CPU), traffic_last_written, "test mode: last accepted write");
endtask

// Serve interrupts until the stream reaches a sample index
task automatic serve_until_index(input longint target);
  while (longint'(stream_index()) < target && !stream_done) begin
    if (irq)
      service_irq();
    else
      #(1000.0);
  end
endtask

task automatic run_test_mode();
  int spare;
  logic [63:0] gap_before;
  logic [63:0] gap_after;
  logic [7:0] status;
  logic [63:0] data;

  load_case("short");
  power_on_test_mode();
  test_mode_entry_in_core_reset();
  apply_setup(0, 16'hFFFF, 1'b0);
  reset_scoreboard(enable_mask);
  spare = spare_channel();
  stream_done = 1'b0;
  start_stream(0);
  fork
    begin
      end_stream_at_case_end();
      stream_done = 1'b1;
    end
    begin
      // Reset the core, whose registers and channels must run on
      serve_until_index(longint'(sample_count) / 4);
      test_mode_soft_reset(CORE, spare);
      cpu_check(REG_CHAN_ENABLE, {48'h0, enable_mask}, "test mode: CHAN_ENABLE after a core soft reset");
      cpu_check(REG_IRQ_MASK, (setup_irq_mask | 64'h1FFFF) & IRQ_BITS, "test mode: IRQ_MASK after a core soft reset");
      cpu_check(REG_L2_IF_RATE, setup_l2_if, "test mode: L2_IF_RATE after a core soft reset");
      note("test mode: core soft reset left the core running");

      // Reset the sample side, which must leave no gap
      serve_until_index(longint'(sample_count) / 2);
      cpu_read(REG_GAP_LAST, gap_before);
      test_mode_soft_reset(SMP, spare);
      cpu_read(REG_GAP_LAST, gap_after);
      check_equal("test mode: GAP_LAST after a sample-side soft reset", gap_after, gap_before);
      note("test mode: sample-side soft reset left no gap");

      // Reset the ring side, after which a fetch without a new read must still be answered
      serve_until_index(longint'(sample_count) * 3 / 4);
      test_mode_soft_reset(RING, spare);
      ring_acquire();
      ring_request(4'd3, ctx_address(spare, W_CFG_CPU), 64'h0, status, data);
      ring_release();
      if (status != ST_DONE || data != traffic_last_written)
        fail($sformatf("test mode: fetch after a ring soft reset gave status %02h data %016h", status, data));
      note("test mode: ring soft reset kept the fetch state");
      serve_until_index(longint'(sample_count) + 64'd1000);
    end
  join

  // Every channel ends bit-exact, as if no soft reset had come
  check_case_end(0, enable_mask, 1'b1, 1'b1);
  check_snapshots(enable_mask, -1, '0, '0);

  power_on_core_clock_held();

  // Leave test mode through a power-on reset, after which a ring soft reset clears the fetch state again
  test_mode = 1'b0;
  power_on();
  cpu_check(REG_ID, ID_VALUE, "ID after leaving test mode");
  pm_reset_pulse(RING, 6);
  repeat (10) @(posedge ring_clk);
  expect_status("fetch after a ring soft reset in the functional mode", 4'd3, REG_ID, 64'h0, ST_ERROR);
  note("functional mode: ring soft reset cleared the fetch state");
endtask
