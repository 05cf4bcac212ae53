// Shared engine bench stand-ins and checks

  typedef struct {
    int          channel;
    longint      position;
    logic [47:0] epoch_sample;
    logic [7:0]  epoch_number;
  } block_t;

  // Longest time from an accepted offer to the NCO load while the other engine shares the context port
  localparam int FILL_CYCLES = 21;

  logic [63:0]   ctx_mem [256];
  int            channels;
  int            pin;
  longint        channel_pos [MAX_CHANNELS];
  bit            channel_busy [MAX_CHANNELS];
  logic [383:0]  reference_state [MAX_CHANNELS];
  logic [63:0]   reference_result [MAX_CHANNELS][4];
  block_t        accepted [2][$];
  int            next_channel;
  int            blocks_checked;
  int            block_target;
  int            errors;
  int            dumps;
  int            snaps;
  int            both_results;
  int            coincident_offers;
  longint        cycle;
  longint        busy_cycles;
  longint        total_cycles;
  int            swap_limit;
  bit            fair_port;
  int            swap_run [2];
  int            swap_longest [2];
  int            swap_histogram [32];
  int            write_count [2];
  longint        accept_cycle [2][$];
  longint        last_take [2];
  int            takes_in_block [2];
  bit            block_seen [2];
  int            gap_longest [2];
  int            fill_longest [2];

  // Write a fresh context that meets an event soon
  task automatic start_channel(input int channel);
    logic [383:0] state;
    logic [63:0]  word0;
    logic [63:0]  word1;
    logic [27:0]  code_rate;

    state = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom};
    state[96:92] = 5'($urandom_range(19));
    case ($urandom_range(3))
      0, 1: state[110:101] = G1_LAST;
      2: state[110:101] = 10'h3FF;
      default: ;
    endcase
    if ($urandom_range(2) == 0) state[132:121] = X1A_LAST;
    if ($urandom_range(2) == 0) state[144:133] = X1B_LAST;
    if ($urandom_range(2) == 0) state[156:145] = X2A_LAST;
    if ($urandom_range(2) == 0) state[168:157] = X2B_LAST;
    state[180:169] = ($urandom_range(1) == 0) ? 12'd3749 : 12'($urandom_range(3749));
    case ($urandom_range(3))
      0: state[192:181] = 12'd3749;
      1: state[192:181] = 12'($urandom_range(3786, 3750));
      default: state[192:181] = 12'($urandom_range(3749));
    endcase
    for (int index = 0; index < 6; index++) begin
      if ($urandom_range(2) == 0) begin
        state[193 + 16 * index +: 16] = ($urandom_range(1) == 0) ? 16'sd32760 : -16'sd32760;
      end
    end
    state[347:337] = ($urandom_range(1) == 0) ? 11'($urandom_range(1599, 1500)) : 11'($urandom_range(1599));
    for (int index = 0; index < 4; index++) begin
      state[348 + 9 * index +: 9] = 9'($urandom_range(511)) - 9'd256;
    end
    if ($urandom_range(3) == 0) begin
      code_rate = 28'($urandom_range(28'hFFFFFFF, 28'h8000000));
    end else begin
      code_rate = 28'd68651295 + 28'($urandom_range(200000)) - 28'd100000;
    end
    word0 = {4'($urandom), 4'd0, code_rate, 28'($urandom)};
    word1 = {4'($urandom), 28'($urandom), 16'($urandom_range(4000)) - 16'd2000, 16'($urandom)};
    for (int word = 0; word < 16; word++) begin
      ctx_mem[channel * 16 + word] = {$urandom, $urandom};
    end
    ctx_mem[channel * 16] = word0;
    ctx_mem[channel * 16 + 1] = word1;
    for (int word = 0; word < 6; word++) begin
      ctx_mem[channel * 16 + 2 + word] = state[64 * word +: 64];
    end
    for (int word = 0; word < 4; word++) begin
      reference_result[channel][word] = ctx_mem[channel * 16 + 8 + word];
    end
    reference_state[channel] = state;
  endtask

  // Choose the next channel for an engine and place the epoch, -1 when none is free
  function automatic int pick_channel(input int engine, inout logic [47:0] epoch_sample,
                                      inout logic [7:0] epoch_number);
    if (blocks_checked + accepted[0].size() + accepted[1].size() >= block_target) begin
      return -1;
    end
    for (int step = 1; step <= channels; step++) begin
      int channel;
      channel = (next_channel + step) % channels;
      if (!channel_busy[channel] && (pin == 0 || channel % 2 == engine)) begin
        logic [383:0] lookahead_state;
        bit           lookahead_dump;
        bit           lookahead_snap;
        logic [63:0]  lookahead [4];
        longint       dump_sample;

        channel_busy[channel] = 1;
        next_channel = channel;
        case ($urandom_range(7))
          0: begin
            epoch_sample = 48'(channel_pos[channel] + $urandom_range(BLOCK_SAMPLES + 8));
            epoch_number = epoch_number + 8'd1;
          end
          1: begin
            epoch_sample = 48'(channel_pos[channel] + (($urandom_range(1) == 0) ? 0 : BLOCK_SAMPLES - 1));
            epoch_number = epoch_number + 8'd1;
          end
          2, 3: begin
            reference_block(channel, reference_state[channel], ctx_mem[channel * 16], ctx_mem[channel * 16 + 1],
                            channel_pos[channel], '1, 8'd0, 1, lookahead_state, lookahead_dump, lookahead_snap,
                            lookahead[0], lookahead[1], lookahead[2], lookahead[3], dump_sample);
            if (dump_sample >= 0) begin
              epoch_sample = 48'(dump_sample);
              epoch_number = epoch_number + 8'd1;
              coincident_offers++;
            end
          end
          default: ;
        endcase
        return channel;
      end
    end
    return -1;
  endfunction

  // Check one writeback against the reference
  task automatic check_writeback(input int engine, input logic [3:0] wb_chan, input logic [47:0] wb_pos,
                                 input logic [15:0] wb_l2_offset, input logic wb_dump, input logic wb_snap,
                                 input logic [7:0] wb_seqs, input logic dump_event, input logic [3:0] dump_chan);
    block_t       block;
    logic [383:0] state;
    bit           has_dump;
    bit           has_snap;
    logic [63:0]  result [4];
    longint       first_dump;
    int           channel;
    logic [415:0] written;

    if (accepted[engine].size() == 0) begin
      $display("ERROR: engine %0d writeback with no block accepted", engine);
      errors++;
      return;
    end
    block = accepted[engine].pop_front();
    channel = block.channel;
    reference_block(channel, reference_state[channel], ctx_mem[channel * 16], ctx_mem[channel * 16 + 1],
                    block.position, block.epoch_sample, block.epoch_number, 0, state, has_dump, has_snap,
                    result[0], result[1], result[2], result[3], first_dump);
    if (has_dump) begin
      reference_result[channel][0] = result[0];
      reference_result[channel][1] = result[1];
    end
    if (has_snap) begin
      reference_result[channel][2] = result[2];
      reference_result[channel][3] = result[3];
    end

    // Compare the report, the state and all four result words
    for (int word = 0; word < 6; word++) begin
      written[64 * word +: 64] = ctx_mem[channel * 16 + 2 + word];
    end
    written[415:384] = '0;
    if (int'(wb_chan) != channel || longint'(wb_pos) != block.position + BLOCK_SAMPLES) begin
      $display("ERROR: engine %0d block %0d channel %0d: writeback channel %0d position %0d, expected %0d", engine,
               blocks_checked, channel, wb_chan, wb_pos, block.position + BLOCK_SAMPLES);
      errors++;
    end
    if (written[383:0] != state) begin
      $display("ERROR: engine %0d block %0d channel %0d: state differs", engine, blocks_checked, channel);
      for (int field = 0; field < FIELDS; field++) begin
        if ((written[FIELD_LOW[field] +: 32] & field_mask(field))
            != ({32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field))) begin
          $display("  %s written %0x expected %0x", FIELD_NAME[field],
                   written[FIELD_LOW[field] +: 32] & field_mask(field),
                   {32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field));
        end
      end
      errors++;
    end
    if (wb_dump != has_dump || wb_snap != has_snap) begin
      $display("ERROR: engine %0d block %0d channel %0d: results dump %0d snap %0d, expected %0d %0d", engine,
               blocks_checked, channel, wb_dump, wb_snap, has_dump, has_snap);
      errors++;
    end
    for (int word = 0; word < 4; word++) begin
      if (ctx_mem[channel * 16 + 8 + word] != reference_result[channel][word]) begin
        $display("ERROR: engine %0d block %0d channel %0d: context word %0d is %016x, expected %016x", engine,
                 blocks_checked, channel, 8 + word, ctx_mem[channel * 16 + 8 + word],
                 reference_result[channel][word]);
        errors++;
      end
    end
    if (write_count[engine] != 6 + 2 * int'(has_dump) + 2 * int'(has_snap)) begin
      $display("ERROR: engine %0d block %0d channel %0d: %0d words written, expected %0d", engine, blocks_checked,
               channel, write_count[engine], 6 + 2 * int'(has_dump) + 2 * int'(has_snap));
      errors++;
    end
    if (wb_seqs != {state[59:56], state[63:60]} || wb_l2_offset != ctx_mem[channel * 16 + 1][31:16]) begin
      $display("ERROR: engine %0d block %0d channel %0d: sequence or offset report differs", engine,
               blocks_checked, channel);
      errors++;
    end
    if (dump_event != wb_dump || (wb_dump && dump_chan != wb_chan)) begin
      $display("ERROR: engine %0d block %0d channel %0d: dump event differs", engine, blocks_checked, channel);
      errors++;
    end
    write_count[engine] = 0;
    dumps += int'(has_dump);
    snaps += int'(has_snap);
    both_results += int'(has_dump && has_snap);
    reference_state[channel] = state;
    channel_pos[channel] = block.position + BLOCK_SAMPLES;

    // Act as the CPU now and then: new commands or a new channel
    case ($urandom_range(9))
      0: start_channel(channel);
      1, 2: begin
        ctx_mem[channel * 16][63:60] = ctx_mem[channel * 16][63:60] + 4'd1;
        ctx_mem[channel * 16][27:0] = 28'($urandom);
      end
      3, 4: begin
        ctx_mem[channel * 16 + 1][63:60] = ctx_mem[channel * 16 + 1][63:60] + 4'd1;
        ctx_mem[channel * 16 + 1][59:32] = 28'($urandom);
        ctx_mem[channel * 16 + 1][15:0] = 16'($urandom);
      end
      default: ;
    endcase
    channel_busy[channel] = 0;
    blocks_checked++;
    if (blocks_checked % 500 == 0) begin
      $display("  %0d blocks checked, %0d dumps, %0d snapshots", blocks_checked, dumps, snaps);
    end
  endtask

  // Measure swap cycles two ways: the engine's own flag, and the cycles from the moment the next block could
  // have started (previous block done and fill time passed) to its first advance
  task automatic watch_swap(input int engine, input logic accept, input logic take, input logic swap_idle,
                            input logic write_grant);
    if (write_grant) begin
      write_count[engine]++;
    end
    if (accept) begin
      accept_cycle[engine].push_back(cycle);
    end
    if (take) begin
      if (takes_in_block[engine] == 0) begin
        longint offer;
        longint ready;
        offer = accept_cycle[engine].pop_front();
        ready = offer + FILL_CYCLES;
        if ((!block_seen[engine] || last_take[engine] < offer) && cycle - offer > fill_longest[engine]) begin
          fill_longest[engine] = int'(cycle - offer);
        end
        if (block_seen[engine] && last_take[engine] + 1 > ready) begin
          ready = last_take[engine] + 1;
        end
        if (cycle - ready > gap_longest[engine]) begin
          gap_longest[engine] = int'(cycle - ready);
        end
      end
      takes_in_block[engine]++;
      if (takes_in_block[engine] == BLOCK_CYCLES) begin
        takes_in_block[engine] = 0;
        last_take[engine] = cycle;
        block_seen[engine] = 1;
      end
    end
    if (swap_idle) begin
      swap_run[engine]++;
      if (swap_run[engine] > swap_longest[engine]) begin
        swap_longest[engine] = swap_run[engine];
      end
    end else begin
      if (swap_run[engine] > 0) begin
        swap_histogram[(swap_run[engine] > 31) ? 31 : swap_run[engine]]++;
      end
      swap_run[engine] = 0;
    end
  endtask

  // Compare products and print the figures
  task automatic final_report(input int engines);
    int product_errors;
    int products;
    int swap_worst;
    int gap_worst;
    int fill_worst;

    product_errors = 0;
    products = 0;
    for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
      if (seen_products[channel].size() != expected_products[channel].size()) begin
        $display("ERROR: channel %0d: %0d products, expected %0d", channel, seen_products[channel].size(),
                 expected_products[channel].size());
        product_errors++;
      end else begin
        for (int index = 0; index < seen_products[channel].size(); index++) begin
          if (seen_products[channel][index] != expected_products[channel][index]) begin
            product_errors++;
          end
        end
      end
      products += expected_products[channel].size();
    end
    errors += product_errors;

    swap_worst = (swap_longest[0] > swap_longest[1]) ? swap_longest[0] : swap_longest[1];
    gap_worst = (gap_longest[0] > gap_longest[1]) ? gap_longest[0] : gap_longest[1];
    fill_worst = (fill_longest[0] > fill_longest[1]) ? fill_longest[0] : fill_longest[1];
    $display("blocks %0d, dumps %0d, snapshots %0d, both in one block %0d, epochs placed on a dump %0d",
             blocks_checked, dumps, snaps, both_results, coincident_offers);
    $display("products %0d, product mismatches %0d", products, product_errors);
    $display("busy %0d of %0d engine cycles (%0.1f %%)", busy_cycles, engines * total_cycles,
             100.0 * real'(busy_cycles) / real'(engines * total_cycles));
    $display("swap idle longest run %0d cycles (engine flag), %0d cycles (measured at the sample port)",
             swap_worst, gap_worst);
    $display("offer to first advance on an idle engine, longest %0d cycles", fill_worst);
    for (int length = 1; length < 32; length++) begin
      if (swap_histogram[length] != 0) begin
        $display("  swap idle of %0d cycles: %0d times", length, swap_histogram[length]);
      end
    end
    if (swap_limit > 0 && (swap_worst > swap_limit || gap_worst > swap_limit)) begin
      $display("ERROR: swap idle of %0d cycles exceeds the limit of %0d", (swap_worst > gap_worst) ? swap_worst
               : gap_worst, swap_limit);
      errors++;
    end
    if (swap_limit > 0 && fair_port && fill_worst > FILL_CYCLES + 1) begin
      $display("ERROR: a fill on an idle engine took %0d cycles, more than %0d", fill_worst, FILL_CYCLES + 1);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
  endtask
