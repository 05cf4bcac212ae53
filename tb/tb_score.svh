// Scoreboard against the case expectations

// Dump and product progress
int dumps_seen [0:CHANNELS-1];
bit dump_check_on [0:CHANNELS-1];
logic [63:0] product_read [0:2047];
bit product_word_ok [0:2047];
int product_next_word [0:CHANNELS-1];
bit replay_seen [0:CHANNELS-1];
logic [15:0] checked_mask = '0;
bit epoch_irq_seen = 1'b0;
bit epoch_count_on = 1'b0;
int epochs_checked = 0;

task automatic reset_scoreboard(input logic [15:0] mask);
  checked_mask = mask;
  replay_mask = '0;
  for (int c = 0; c < CHANNELS; c++) begin
    dumps_seen[c] = 0;
    dump_check_on[c] = mask[c];
    product_next_word[c] = 0;
    replay_seen[c] = 1'b0;
  end
  for (int a = 0; a < 2048; a++)
    product_word_ok[a] = 1'b0;
  epoch_irq_seen = 1'b0;
endtask

// Check the next dump of one channel
// The interrupt can come before the writeback, so an old dump count is read again a little later.
task automatic check_next_dump(input int channel);
  int k;
  logic [63:0] expected0;
  logic [63:0] expected1;
  logic [63:0] dump0;
  logic [63:0] dump1;

  k = dumps_seen[channel];
  if (k >= int'(case_dump_counts[channel])) begin
    fail($sformatf("channel %0d: dump %0d is more than the %0d expected", channel, k + 1, case_dump_counts[channel]));
    dump_check_on[channel] = 1'b0;
    return;
  end
  expected0 = case_dumps[dump_offset[channel] + 2 * k];
  expected1 = case_dumps[dump_offset[channel] + 2 * k + 1];
  for (int attempt = 0; attempt < 20; attempt++) begin
    cpu_read(ctx_address(channel, W_DUMP1), dump1);
    if (dump1[7:0] == expected1[7:0])
      break;
    #(1000.0);
  end
  cpu_read(ctx_address(channel, W_DUMP0), dump0);
  if (dump1[7:0] != expected1[7:0]) begin
    fail($sformatf("channel %0d dump %0d: count %0d, expected %0d", channel, k, dump1[7:0], expected1[7:0]));
    dump_check_on[channel] = 1'b0;
    return;
  end
  // Leave out the L2 E-L sum of a dump that a replay post may reach
  if (k >= first_post_dump(channel)) begin
    dump1[31:16] = '0;
    expected1[31:16] = '0;
  end
  check_equal($sformatf("channel %0d dump %0d DUMP0", channel, k), dump0, expected0);
  check_equal($sformatf("channel %0d dump %0d DUMP1", channel, k), dump1, expected1);
  dumps_seen[channel] = k + 1;
endtask

// Check the epoch sequence against the number of epochs since the first
// The epoch count is taken from the index, so an interrupt served late or merged with the next still counts.
task automatic check_epoch_sequence();
  logic [63:0] epoch;
  longint spacing;
  longint number;
  logic [7:0] expected;

  cpu_read(REG_EPOCH_INDEX, epoch);
  spacing = longint'(case_meta[5]);
  if (spacing == 0)
    return;
  number = (longint'(epoch[47:0]) - longint'(case_meta[4]) + spacing / 2) / spacing;
  expected = 8'(longint'(case_meta[7]) + number);
  if (epoch[55:48] != expected)
    fail($sformatf("epoch %0d at index %0d: EPOCH_INDEX seq %0d, expected %0d", number, epoch[47:0],
                   epoch[55:48], expected));
  epochs_checked++;
endtask

// Serve the interrupt: clear what is set, then check the dumps it names
task automatic service_irq();
  logic [63:0] status;

  cpu_read(REG_IRQ_STATUS, status);
  if (status[31:0] != 0)
    cpu_write(REG_IRQ_STATUS, status);
  if (status[16]) begin
    epoch_irq_seen = 1'b1;
    if (epoch_count_on)
      check_epoch_sequence();
  end
  for (int c = 0; c < CHANNELS; c++)
    if (status[c] && dump_check_on[c])
      check_next_dump(c);
endtask

// Every expected dump must have been read at its interrupt
task automatic check_dumps_complete();
  int total;

  total = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!dump_check_on[c])
      continue;
    if (dumps_seen[c] != int'(case_dump_counts[c]))
      fail($sformatf("channel %0d: %0d dumps read at interrupts, %0d expected", c, dumps_seen[c], case_dump_counts[c]));
    total += dumps_seen[c];
  end
  note($sformatf("dumps: %0d read at their interrupts and compared", total));
endtask

// Wait until every checked channel stands at its final position
task automatic wait_positions(input int position_shift, input real timeout_us);
  real start;
  bit done;
  logic [63:0] status;

  start = now_us();
  done = 1'b0;
  while (!done && now_us() - start < timeout_us) begin
    done = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!checked_mask[c])
        continue;
      cpu_read(REG_CHAN_STATUS + 24'(c), status);
      if (status[47:0] != case_pos[c] + 48'(position_shift) || status[FLAG_BUSY])
        done = 1'b0;
    end
    if (irq)
      service_irq();
    if (!done)
      #(5000.0);
  end
  for (int c = 0; c < CHANNELS; c++) begin
    if (!checked_mask[c])
      continue;
    cpu_read(REG_CHAN_STATUS + 24'(c), status);
    check_equal($sformatf("channel %0d final position", c), {16'h0, status[47:0]}, {16'h0, case_pos[c] + 48'(position_shift)});
    if (status[FLAG_OVERRUN] || status[FLAG_GAP])
      fail($sformatf("channel %0d ends with flags %02h", c, status[63:56]));
  end
  note("positions checked");
endtask

// Compare the context image
// Snapshot words are left to check_snapshots, because the epoch falls on a sample that the model can only
// place to within the crossing latency. After a replay post only the bits of ctx_mask.hex are compared,
// because the block at which the post lands depends on timing.
task automatic check_contexts(input logic [15:0] mask);
  logic [63:0] data;
  logic [63:0] expected;
  int compared;

  compared = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!mask[c])
      continue;
    for (int w = 0; w < 16; w++) begin
      if (w == W_SNAP0 || w == W_SNAP1)
        continue;
      expected = (w == 15) ? 64'h0 : case_ctx[c * 16 + w];
      if (w == W_POS)
        expected = {16'h0, pos_word[c]};
      cpu_read(ctx_address(c, w), data);
      if (post_marked(c)) begin
        data = data & case_ctx_mask[w];
        expected = expected & case_ctx_mask[w];
      end
      check_equal($sformatf("channel %0d context word %0d", c, w), data, expected);
      compared++;
    end
  end
  note($sformatf("contexts: %0d words compared", compared));
endtask

// Check the snapshot words
// Every channel must have latched at one common sample index. The model gives the words for its own
// epoch index, so the bench finds the offset d that carries all channels' NCO phases from the model's
// words to the read ones, and requires one d for all.
task automatic check_snapshots(input logic [15:0] mask, input int tweak_channel,
                               input logic [27:0] l2_extra, input logic [27:0] l2_extra_alt);
  logic [63:0] snap0 [0:CHANNELS-1];
  logic [63:0] snap1 [0:CHANNELS-1];
  logic [63:0] epoch;
  int offset;
  bit found;
  int first;
  bit model_snapshot;
  logic [63:0] read_value;

  // Channels that the model never snapshots keep their setup words
  model_snapshot = 1'b0;
  for (int c = 0; c < CHANNELS; c++)
    if (mask[c] && (case_ctx[c * 16 + W_SNAP0] != setup_ctx[c * 16 + W_SNAP0]
                    || case_ctx[c * 16 + W_SNAP1] != setup_ctx[c * 16 + W_SNAP1]))
      model_snapshot = 1'b1;
  if (!model_snapshot) begin
    note("snapshots: the model latches none in this case, so the setup words must stand");
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        cpu_check(ctx_address(c, W_SNAP0), setup_ctx[c * 16 + W_SNAP0], $sformatf("channel %0d SNAP0", c));
        cpu_check(ctx_address(c, W_SNAP1), setup_ctx[c * 16 + W_SNAP1], $sformatf("channel %0d SNAP1", c));
      end
    return;
  end

  cpu_read(REG_EPOCH_INDEX, epoch);
  first = -1;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!mask[c])
      continue;
    if (first < 0)
      first = c;
    // Read through a scalar, because Icarus stores a task output to an array element at the wrong index
    cpu_read(ctx_address(c, W_SNAP0), read_value);
    snap0[c] = read_value;
    cpu_read(ctx_address(c, W_SNAP1), read_value);
    snap1[c] = read_value;
    if (snap0[c][7:0] != epoch[55:48])
      fail($sformatf("channel %0d snapshot seq %0d, EPOCH_INDEX seq %0d", c, snap0[c][7:0], epoch[55:48]));
    if (snap0[c][7:0] != case_ctx[c * 16 + W_SNAP0][7:0])
      fail($sformatf("channel %0d snapshot seq %0d, model %0d", c, snap0[c][7:0], case_ctx[c * 16 + W_SNAP0][7:0]));
  end
  if (first < 0)
    return;

  // Search for the common offset
  found = 1'b0;
  offset = 0;
  for (int d = 0; d <= 8192 && !found; d++) begin
    for (int sign = 0; sign < 2 && !found; sign++) begin
      int trial;
      bit all;

      trial = sign ? -d : d;
      all = 1'b1;
      for (int c = 0; c < CHANNELS && all; c++) begin
        logic [27:0] l1_rate;
        logic [27:0] code_rate;
        logic [27:0] l1_phase;
        logic [27:0] code_frac;

        if (!mask[c])
          continue;
        l1_rate = case_ctx[c * 16 + W_CMD_CPU][27:0];
        code_rate = case_ctx[c * 16 + W_CMD_CPU][55:28];
        l1_phase = case_ctx[c * 16 + W_SNAP0][63:36] + 28'(trial) * l1_rate;
        code_frac = case_ctx[c * 16 + W_SNAP1][63:36] + 28'(trial) * code_rate;
        if (l1_phase != snap0[c][63:36] || code_frac != snap1[c][63:36])
          all = 1'b0;
      end
      if (all) begin
        found = 1'b1;
        offset = trial;
      end
    end
  end
  if (!found) begin
    fail("snapshots: no common sample index carries the model's NCO phases to the read ones");
    return;
  end
  note($sformatf("snapshots: common index %0d, model index %0d (offset %0d samples)",
                 epoch[47:0], longint'(epoch[47:0]) - offset, offset));

  // Check the other fields at that offset
  for (int c = 0; c < CHANNELS; c++) begin
    logic [27:0] l2_rate;
    logic [27:0] l2_expected;
    longint code_sum;
    longint chips;
    longint p_in_w;
    bit ca_edge;

    if (!mask[c])
      continue;
    if (post_marked(c) && epoch[47:0] >= earliest_landing(c))
      note($sformatf("channel %0d: replay post may precede the epoch, L2 phase of the snapshot not compared", c));
    // The L2 rate may have changed with a replay post on either side of the epoch
    l2_rate = case_ctx[c * 16 + W_CMD_REPLAY][59:32];
    if (snap0[c][35:8] != case_ctx[c * 16 + W_SNAP0][35:8] + 28'(offset) * l2_rate)
      l2_rate = setup_ctx[c * 16 + W_CMD_REPLAY][59:32];
    l2_expected = case_ctx[c * 16 + W_SNAP0][35:8] + 28'(offset) * l2_rate;
    if (c == tweak_channel) begin
      note($sformatf("channel %0d: L2 phase moved by %07h against the model", c, snap0[c][35:8] - l2_expected));
      if (snap0[c][35:8] == l2_expected + l2_extra_alt)
        l2_expected = l2_expected + l2_extra_alt;
      else
        l2_expected = l2_expected + l2_extra;
    end
    if (snap0[c][35:8] != l2_expected && !(post_marked(c) && epoch[47:0] >= earliest_landing(c)))
      fail($sformatf("channel %0d snapshot l2_phase %07h, expected %07h", c, snap0[c][35:8], l2_expected));
    // Carry p_in_w over the chips between the two indices; G1 and the X1A count only if no C/A chip edge lies between
    code_sum = longint'(case_ctx[c * 16 + W_SNAP1][63:36]) + longint'(offset) * longint'(case_ctx[c * 16 + W_CMD_CPU][55:28]);
    chips = code_sum >>> 28;
    p_in_w = longint'(case_ctx[c * 16 + W_SNAP1][35:31]);
    ca_edge = 1'b0;
    for (longint v = ((chips < 0) ? p_in_w + chips : p_in_w) + 1; v <= ((chips < 0) ? p_in_w : p_in_w + chips); v++)
      if (((v % 20) + 20) % 20 == 0 || ((v % 20) + 20) % 20 == 10)
        ca_edge = 1'b1;
    p_in_w = (((p_in_w + chips) % 20) + 20) % 20;
    if (longint'(snap1[c][35:31]) != p_in_w)
      fail($sformatf("channel %0d snapshot p_in_w %0d, expected %0d", c, snap1[c][35:31], p_in_w));
    if (!ca_edge)
      check_equal($sformatf("channel %0d SNAP1 G1 and X1A count", c), {33'h0, snap1[c][30:0]},
                  {33'h0, case_ctx[c * 16 + W_SNAP1][30:0]});
  end
endtask

// Product word of one channel: SRAM c % 4, word (c / 4) * 128 + slot / 2, slot 2w in bits 31:0
function automatic int product_index(input int channel, input int word);
  return (channel % 4) * 512 + (channel / 4) * 128 + word;
endfunction

function automatic logic [23:0] product_address(input int channel, input int word);
  return REG_PROD + 24'(product_index(channel, word));
endfunction

// Number of the product that the model puts in a slot
function automatic int product_number(input int channel, input int slot);
  int count;

  count = int'(case_product_counts[channel]);
  if (count <= 256)
    return slot;
  return slot + 256 * ((count - 1 - slot) / 256);
endfunction

// A slot is compared unless a replay post may have reached its product
function automatic bit product_word_matches(input int channel, input int word, input logic [63:0] data);
  int lines;
  bit low_ok;
  bit high_ok;

  lines = product_lines(channel);
  low_ok = (data[31:0] == case_products[product_offset[channel] + 2 * word])
           || product_number(channel, 2 * word) >= first_post_product(channel);
  high_ok = (2 * word + 1 >= lines) || (data[63:32] == case_products[product_offset[channel] + 2 * word + 1])
            || product_number(channel, 2 * word + 1) >= first_post_product(channel);
  return low_ok && high_ok;
endfunction

// Read one product word while the run goes on; a mismatch is read again at the end
task automatic product_background_read(input int channel, input int word);
  logic [63:0] data;

  cpu_read(product_address(channel, word), data);
  product_read[product_index(channel, word)] = data;
  if (product_word_matches(channel, word, data))
    product_word_ok[product_index(channel, word)] = 1'b1;
endtask

// Next product word that should be written by now, or -1
function automatic int product_word_due(input int channel, input int position_shift);
  int word;
  longint due_index;

  word = product_next_word[channel];
  if (word * 2 >= product_lines(channel) || int'(case_product_counts[channel]) > 256)
    return -1;
  due_index = longint'(case_start(channel)) + position_shift + 64'd1600 * (2 * word + 3) + 64'd9216;
  if (longint'(stream_index()) < due_index)
    return -1;
  return word;
endfunction

// Final product check: every slot the model fills
task automatic check_products(input logic [15:0] mask);
  int compared;
  int reread;
  int skipped;

  compared = 0;
  reread = 0;
  skipped = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!mask[c])
      continue;
    for (int w = 0; 2 * w < product_lines(c); w++) begin
      logic [63:0] data;

      if (!product_word_ok[product_index(c, w)]) begin
        cpu_read(product_address(c, w), data);
        product_read[product_index(c, w)] = data;
        reread++;
        if (!product_word_matches(c, w, data))
          fail($sformatf("channel %0d product slots %0d/%0d: read %016h, expected %08h %08h", c, 2 * w, 2 * w + 1,
                         data, case_products[product_offset[c] + 2 * w + 1], case_products[product_offset[c] + 2 * w]));
        else
          product_word_ok[product_index(c, w)] = 1'b1;
      end
      compared++;
    end
    for (int slot = 0; slot < product_lines(c); slot++)
      if (product_number(c, slot) >= first_post_product(c))
        skipped++;
    if (c % 4 == 3)
      note($sformatf("products: %0d words checked", compared));
  end
  note($sformatf("products: %0d words compared, %0d read at the end, %0d slots after a replay post left out",
                 compared, reread, skipped));
endtask

// First replay of a channel: REPLAY0 and CMD_REPLAY against the vectors
task automatic check_replay(input int channel, input logic [63:0] cmd_replay);
  logic [63:0] replay0;
  int base;

  base = channel * REPLAY_LINES;
  cpu_read(ctx_address(channel, W_REPLAY0), replay0);
  check_equal($sformatf("channel %0d first replay REPLAY0", channel), replay0, case_replay[base + 125]);
  check_equal($sformatf("channel %0d first replay CMD_REPLAY", channel), cmd_replay, case_replay[base + 126]);
  replay_seen[channel] = 1'b1;
endtask

// The replay inputs must be the products that the block delivered
task automatic check_replay_inputs(input logic [15:0] mask);
  int mismatches;

  mismatches = 0;
  for (int c = 0; c < CHANNELS; c++) begin
    if (!mask[c])
      continue;
    if (!replay_seen[c])
      fail($sformatf("channel %0d: no replay seen", c));
    for (int k = 0; k < 125 && k < product_lines(c); k++) begin
      logic [63:0] word;
      logic [31:0] product;

      word = product_read[product_index(c, k / 2)];
      product = (k % 2) ? word[63:32] : word[31:0];
      if (product != case_replay[c * REPLAY_LINES + k][31:0])
        mismatches++;
    end
  end
  if (mismatches != 0)
    fail($sformatf("replay inputs: %0d products differ from those read back", mismatches));
  else
    note("replay inputs match the products read back");
endtask

// The engine applied the first replay post of each channel at a block start
// The final L2 phase moves by (landing - earliest) * (old rate - new rate) against the model, which lands
// the post at the earliest block, so the landing block is found by search.
task automatic check_replay_landing(input logic [15:0] mask);
  int offset;
  int word;
  int bit_low;

  offset = int'(case_meta[11]);
  word = 2 + offset / 64;
  bit_low = offset % 64;
  if (bit_low + 28 > 64) begin
    fail($sformatf("replay landing: l2_phase at state bit %0d straddles two words", offset));
    return;
  end
  for (int c = 0; c < CHANNELS; c++) begin
    logic [63:0] status;
    logic [63:0] state;
    logic [63:0] model_state;
    logic [27:0] old_rate;
    logic [27:0] new_rate;
    logic [27:0] seen;
    logic [27:0] model_phase;
    longint blocks;
    int found;

    if (!mask[c] || !post_marked(c))
      continue;
    cpu_read(REG_CHAN_STATUS + 24'(c), status);
    if (status[51:48] != case_replay[c * REPLAY_LINES + 126][63:60]) begin
      fail($sformatf("channel %0d applied replay seq %0d, posted %0d", c, status[51:48],
                     case_replay[c * REPLAY_LINES + 126][63:60]));
      continue;
    end
    cpu_read(ctx_address(c, word), state);
    model_state = case_ctx[c * 16 + word];
    seen = state[bit_low +: 28];
    model_phase = model_state[bit_low +: 28];
    old_rate = setup_ctx[c * 16 + W_CMD_REPLAY][59:32];
    new_rate = case_replay[c * REPLAY_LINES + 126][59:32];
    blocks = (longint'(case_pos[c]) - longint'(earliest_landing(c))) / (60 * SAMPLES_PER_CYCLE);
    found = -1;
    for (longint k = 0; k <= blocks && found < 0; k++)
      if (seen == model_phase + 28'(k * 60 * SAMPLES_PER_CYCLE) * (old_rate - new_rate))
        found = int'(k);
    if (found < 0)
      fail($sformatf("channel %0d: final L2 phase %07h fits no block start for the replay post", c, seen));
    else
      note($sformatf("channel %0d: replay post applied %0d blocks after the earliest block", c, found));
  end
endtask
