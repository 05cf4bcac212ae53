// Engine unit bench

module engine_tb;

  import l2corr_pkg::*;
  import engine_reference::*;

  localparam int S = SAMPLES_PER_CYCLE;
  logic clk;
  logic rst_n;

  logic                blk_valid;
  logic [3:0]          blk_chan;
  logic [47:0]         blk_pos;
  logic                blk_accept;
  logic [47:0]         epoch_index;
  logic [7:0]          epoch_seq;
  logic                wb_done;
  logic [3:0]          wb_chan;
  logic [47:0]         wb_pos;
  logic [15:0]         wb_l2_offset;
  logic                wb_dump;
  logic                wb_snap;
  logic [7:0]          wb_seqs;
  logic                pf_start;
  logic [47:0]         pf_pos_l1;
  logic [47:0]         pf_pos_l2;
  logic                smp_ready;
  logic [S-1:0]        smp_l1_sign;
  logic [S-1:0]        smp_l1_mag;
  logic [S-1:0]        smp_l2_sign;
  logic [S-1:0]        smp_l2_mag;
  logic                smp_take;
  logic [2:0]          smp_take_count;
  logic                smp_swap;
  logic                ctx_req;
  logic                ctx_we;
  logic [7:0]          ctx_addr;
  logic [63:0]         ctx_wdata;
  logic                ctx_gnt;
  logic                ctx_rvalid;
  logic [63:0]         ctx_rdata;
  logic                prod_valid;
  logic [3:0]          prod_chan;
  logic [31:0]         prod_data;
  logic                prod_ready;
  logic                busy;
  logic                swap_idle;
  logic                idle;
  logic                dump_event;
  logic [3:0]          dump_chan;

  engine #(
    .ENGINE_ID (0)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .blk_valid      (blk_valid),
    .blk_chan       (blk_chan),
    .blk_pos        (blk_pos),
    .blk_accept     (blk_accept),
    .epoch_index    (epoch_index),
    .epoch_seq      (epoch_seq),
    .wb_done        (wb_done),
    .wb_chan        (wb_chan),
    .wb_pos         (wb_pos),
    .wb_l2_offset   (wb_l2_offset),
    .wb_dump        (wb_dump),
    .wb_snap        (wb_snap),
    .wb_seqs        (wb_seqs),
    .pf_start       (pf_start),
    .pf_pos_l1      (pf_pos_l1),
    .pf_pos_l2      (pf_pos_l2),
    .smp_ready      (smp_ready),
    .smp_l1_sign    (smp_l1_sign),
    .smp_l1_mag     (smp_l1_mag),
    .smp_l2_sign    (smp_l2_sign),
    .smp_l2_mag     (smp_l2_mag),
    .smp_take       (smp_take),
    .smp_take_count (smp_take_count),
    .smp_swap       (smp_swap),
    .ctx_req        (ctx_req),
    .ctx_we         (ctx_we),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_gnt        (ctx_gnt),
    .ctx_rvalid     (ctx_rvalid),
    .ctx_rdata      (ctx_rdata),
    .prod_valid     (prod_valid),
    .prod_chan      (prod_chan),
    .prod_data      (prod_data),
    .prod_ready     (prod_ready),
    .busy           (busy),
    .swap_idle      (swap_idle),
    .idle           (idle),
    .dump_event     (dump_event),
    .dump_chan      (dump_chan)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  // Context SRAM, sample reader and scheduler stand-ins

  logic [63:0] ctx_mem [256];
  logic        read_valid_1;
  logic        read_valid_2;
  logic [63:0] read_data_1;
  logic [63:0] read_data_2;
  logic        grant_enable;
  int          grant_percent;
  int          ready_percent;
  int          sample_percent;

  assign ctx_gnt = ctx_req && grant_enable;
  assign ctx_rvalid = read_valid_2;
  assign ctx_rdata = read_data_2;

  always @(posedge clk) begin
    grant_enable <= ($urandom_range(99) < grant_percent);
    prod_ready <= ($urandom_range(99) < ready_percent);
    smp_ready <= ($urandom_range(99) < sample_percent);
    read_valid_1 <= ctx_gnt && !ctx_we;
    read_data_1 <= ctx_mem[ctx_addr];
    read_valid_2 <= read_valid_1;
    read_data_2 <= read_data_1;
    if (ctx_gnt && ctx_we) begin
      ctx_mem[ctx_addr] <= ctx_wdata;
    end
  end

  longint current_l1;
  longint current_l2;
  longint next_l1;
  longint next_l2;

  always @(posedge clk) begin
    if (pf_start) begin
      next_l1 <= longint'(pf_pos_l1);
      next_l2 <= longint'(pf_pos_l2);
    end
    if (smp_swap) begin
      current_l1 <= next_l1;
      current_l2 <= next_l2;
    end
    if (smp_take) begin
      current_l1 <= current_l1 + longint'(smp_take_count);
      current_l2 <= current_l2 + longint'(smp_take_count);
    end
  end

  always_comb begin
    for (int lane = 0; lane < S; lane++) begin
      {smp_l1_sign[lane], smp_l1_mag[lane]} = l1_stream[int'((current_l1 + lane) % STREAM)];
      {smp_l2_sign[lane], smp_l2_mag[lane]} = l2_stream[int'((current_l2 + lane) % STREAM)];
    end
  end

  typedef struct {
    int          channel;
    longint      position;
    logic [47:0] epoch_sample;
    logic [7:0]  epoch_number;
  } block_t;

  int            channels;
  longint        channel_pos [MAX_CHANNELS];
  bit            channel_busy [MAX_CHANNELS];
  logic [383:0]  reference_state [MAX_CHANNELS];
  block_t        accepted [$];
  int            next_channel;
  int            blocks_checked;
  int            errors;
  int            dumps;
  int            snaps;
  int            deferred_snaps;
  int            short_blocks;
  int            coincident_offers;
  int            swap_run;
  int            swap_longest;
  int            swap_histogram [32];
  longint        busy_cycles;
  longint        total_cycles;
  int            block_target;

  // Write a fresh context that meets an event soon
  task automatic start_channel(input int channel);
    logic [383:0] state;
    logic [63:0]  word0;
    logic [63:0]  word1;
    logic [27:0]  code_rate;

    state = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom};
    state[96:92] = 5'($urandom_range(19));
    state[98] = ($urandom_range(7) == 0);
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
      ctx_mem[channel * 16 + word] = 64'd0;
    end
    ctx_mem[channel * 16] = word0;
    ctx_mem[channel * 16 + 1] = word1;
    for (int word = 0; word < 6; word++) begin
      ctx_mem[channel * 16 + 2 + word] = state[64 * word +: 64];
    end
    reference_state[channel] = state;
  endtask

  // Offer blocks round robin, sometimes placing the epoch on a dump
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      if (blk_accept) begin
        block_t block;
        block.channel = int'(blk_chan);
        block.position = longint'(blk_pos);
        block.epoch_sample = epoch_index;
        block.epoch_number = epoch_seq;
        accepted.push_back(block);
        channel_busy[blk_chan] = 1;
        blk_valid <= 1'b0;
      end
      if (!blk_valid || blk_accept) begin
        for (int step = 1; step <= channels; step++) begin
          int channel;
          channel = (next_channel + step) % channels;
          if (!channel_busy[channel] && (!blk_valid || blk_accept) && blocks_checked + accepted.size() < block_target) begin
            logic [383:0] lookahead_state;
            bit           lookahead_dump;
            bit           lookahead_snap;
            logic [63:0]  lookahead_0;
            logic [63:0]  lookahead_1;
            longint       dump_sample;
            int           ignored;
            blk_valid <= 1'b1;
            blk_chan <= 4'(channel);
            blk_pos <= 48'(channel_pos[channel]);
            next_channel = channel;
            case ($urandom_range(5))
              0: begin
                epoch_index <= 48'(channel_pos[channel] + $urandom_range(BLOCK_SAMPLES + 8));
                epoch_seq <= epoch_seq + 8'd1;
              end
              1: begin
                ignored = reference_block(channel, reference_state[channel], ctx_mem[channel * 16],
                                          ctx_mem[channel * 16 + 1], channel_pos[channel], '1, 8'd0, 1,
                                          lookahead_state, lookahead_dump, lookahead_snap, lookahead_0,
                                          lookahead_1, dump_sample);
                if (dump_sample >= 0) begin
                  epoch_index <= 48'(dump_sample);
                  epoch_seq <= epoch_seq + 8'd1;
                  coincident_offers++;
                end
              end
              default: ;
            endcase
            break;
          end
        end
      end
    end
  end

  // Check every writeback against the reference
  always @(posedge clk) begin
    if (rst_n && wb_done) begin
      block_t       block;
      logic [383:0] state;
      bit           has_dump;
      bit           has_snap;
      logic [63:0]  result0;
      logic [63:0]  result1;
      longint       first_dump;
      int           processed;
      int           channel;
      logic [415:0] written;

      if (accepted.size() == 0) begin
        $display("ERROR: writeback with no block accepted");
        errors++;
      end else begin
        block = accepted.pop_front();
        channel = block.channel;
        processed = reference_block(channel, reference_state[channel], ctx_mem[channel * 16],
                                    ctx_mem[channel * 16 + 1], block.position, block.epoch_sample,
                                    block.epoch_number, 0, state, has_dump, has_snap, result0, result1,
                                    first_dump);
        for (int word = 0; word < 6; word++) begin
          written[64 * word +: 64] = ctx_mem[channel * 16 + 2 + word];
        end
        written[415:384] = '0;
        if (int'(wb_chan) != channel || longint'(wb_pos) != block.position + processed) begin
          $display("ERROR: block %0d channel %0d: writeback channel %0d position %0d, expected %0d",
                   blocks_checked, channel, wb_chan, wb_pos, block.position + processed);
          errors++;
        end
        if (written[383:0] != state) begin
          $display("ERROR: block %0d channel %0d: state differs", blocks_checked, channel);
          for (int field = 0; field < FIELDS; field++) begin
            if ((written[FIELD_LOW[field] +: 32] & field_mask(field)) != ({32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field))) begin
              $display("  %s written %0x expected %0x", FIELD_NAME[field], written[FIELD_LOW[field] +: 32] & field_mask(field),
                       {32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field));
            end
          end
          errors++;
        end
        if (wb_dump != has_dump || wb_snap != has_snap) begin
          $display("ERROR: block %0d channel %0d: results dump %0d snap %0d, expected %0d %0d", blocks_checked,
                   channel, wb_dump, wb_snap, has_dump, has_snap);
          errors++;
        end
        if (has_dump && (ctx_mem[channel * 16 + 8] != result0 || ctx_mem[channel * 16 + 9] != result1)) begin
          $display("ERROR: block %0d channel %0d: dump %016x %016x, expected %016x %016x", blocks_checked, channel,
                   ctx_mem[channel * 16 + 8], ctx_mem[channel * 16 + 9], result0, result1);
          errors++;
        end
        if (has_snap && (ctx_mem[channel * 16 + 10] != result0 || ctx_mem[channel * 16 + 11] != result1)) begin
          $display("ERROR: block %0d channel %0d: snapshot %016x %016x, expected %016x %016x", blocks_checked,
                   channel, ctx_mem[channel * 16 + 10], ctx_mem[channel * 16 + 11], result0, result1);
          errors++;
        end
        if (wb_seqs != {state[59:56], state[63:60]} || wb_l2_offset != ctx_mem[channel * 16 + 1][31:16]) begin
          $display("ERROR: block %0d channel %0d: sequence or offset report differs", blocks_checked, channel);
          errors++;
        end
        if (dump_event != wb_dump || (wb_dump && dump_chan != wb_chan)) begin
          $display("ERROR: block %0d channel %0d: dump event differs", blocks_checked, channel);
          errors++;
        end
        dumps += int'(has_dump);
        snaps += int'(has_snap);
        deferred_snaps += int'(has_snap && result1[0]);
        short_blocks += int'(processed < BLOCK_SAMPLES);
        reference_state[channel] = state;
        channel_pos[channel] = block.position + processed;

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
        if (blocks_checked % 100 == 0) begin
          $display("  %0d blocks checked, %0d dumps, %0d snapshots", blocks_checked, dumps, snaps);
        end
      end
    end
  end

  // Collect products and swap statistics
  always @(posedge clk) begin
    if (rst_n) begin
      if (prod_valid && prod_ready) begin
        seen_products[prod_chan].push_back(prod_data);
      end
      total_cycles++;
      busy_cycles += longint'(busy);
      if (swap_idle) begin
        swap_run++;
        if (swap_run > swap_longest) begin
          swap_longest = swap_run;
        end
      end else begin
        if (swap_run > 0) begin
          swap_histogram[(swap_run > 31) ? 31 : swap_run]++;
        end
        swap_run = 0;
      end
    end
  end

  // Test sequence

  initial begin
    int product_errors;
    int products;
    longint cycles;

    if (!$value$plusargs("channels=%d", channels)) begin
      channels = MAX_CHANNELS;
    end
    if (!$value$plusargs("blocks=%d", block_target)) begin
      block_target = 2000;
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 75;
    end
    ready_percent = 85;
    sample_percent = 95;
    $display("engine bench: %0d lanes, %0d channels, %0d blocks", S, channels, block_target);

    for (int index = 0; index < STREAM; index++) begin
      l1_stream[index] = 2'($urandom);
      l2_stream[index] = 2'($urandom);
    end
    for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
      start_channel(channel);
      channel_pos[channel] = 5000 + channel * 7919;
      channel_busy[channel] = 0;
    end
    errors = 0;
    blocks_checked = 0;
    next_channel = 0;
    epoch_index = '1;
    epoch_seq = 8'd0;
    current_l1 = 0;
    current_l2 = 0;
    next_l1 = 0;
    next_l2 = 0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    cycles = 0;
    while (blocks_checked < block_target && cycles < 200 * longint'(block_target) + 10000) begin
      @(posedge clk);
      cycles++;
    end
    // Let a block offered last run to the end
    cycles = 0;
    while ((!idle) && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (blocks_checked < block_target) begin
      $display("ERROR: watchdog, %0d of %0d blocks after %0d cycles", blocks_checked, block_target, cycles);
      errors++;
    end
    if (!idle) begin
      $display("ERROR: engine not idle at the end");
      errors++;
    end

    // Compare products channel by channel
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

    $display("blocks %0d, short blocks %0d, dumps %0d, snapshots %0d (deferred %0d), epochs placed on a dump %0d",
             blocks_checked, short_blocks, dumps, snaps, deferred_snaps, coincident_offers);
    $display("products %0d, product mismatches %0d", products, product_errors);
    $display("busy %0d of %0d cycles, longest swap idle %0d cycles", busy_cycles, total_cycles, swap_longest);
    for (int length = 1; length < 32; length++) begin
      if (swap_histogram[length] != 0) begin
        $display("  swap idle of %0d cycles: %0d times", length, swap_histogram[length]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
