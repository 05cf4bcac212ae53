// Correlator core unit bench

module corr_core_tb;

  import l2corr_pkg::*;
  import engine_reference::*;

  localparam int S = SAMPLES_PER_CYCLE;

  logic clk;
  logic rst_n;
  logic [31:0]         wr_count;
  logic [47:0]         epoch_index;
  logic [7:0]          epoch_seq;
  logic                blk_valid_0;
  logic [3:0]          blk_chan_0;
  logic [47:0]         blk_pos_0;
  logic                blk_accept_0;
  logic                wb_done_0;
  logic [3:0]          wb_chan_0;
  logic [47:0]         wb_pos_0;
  logic [15:0]         wb_l2_offset_0;
  logic                wb_dump_0;
  logic                wb_snap_0;
  logic [7:0]          wb_seqs_0;
  logic                ctx_0_req;
  logic                ctx_0_we;
  logic [7:0]          ctx_0_addr;
  logic [63:0]         ctx_0_wdata;
  logic                ctx_0_gnt;
  logic                ctx_0_rvalid;
  logic [63:0]         ctx_0_rdata;
  logic                prod_0_valid;
  logic [3:0]          prod_0_chan;
  logic [31:0]         prod_0_data;
  logic                prod_0_ready;
  logic                dump_event_0;
  logic [3:0]          dump_chan_0;
  logic                blk_valid_1;
  logic [3:0]          blk_chan_1;
  logic [47:0]         blk_pos_1;
  logic                blk_accept_1;
  logic                wb_done_1;
  logic [3:0]          wb_chan_1;
  logic [47:0]         wb_pos_1;
  logic [15:0]         wb_l2_offset_1;
  logic                wb_dump_1;
  logic                wb_snap_1;
  logic [7:0]          wb_seqs_1;
  logic                ctx_1_req;
  logic                ctx_1_we;
  logic [7:0]          ctx_1_addr;
  logic [63:0]         ctx_1_wdata;
  logic                ctx_1_gnt;
  logic                ctx_1_rvalid;
  logic [63:0]         ctx_1_rdata;
  logic                prod_1_valid;
  logic [3:0]          prod_1_chan;
  logic [31:0]         prod_1_data;
  logic                prod_1_ready;
  logic                dump_event_1;
  logic [3:0]          dump_chan_1;
  logic [1:0]          eng_busy;
  logic [1:0]          eng_swap_idle;
  logic [1:0]          eng_idle;
  logic                ring_l1_rd_en;
  logic [8:0]          ring_l1_rd_addr;
  logic [31:0]         ring_l1_rd_data;
  logic                ring_l2_rd_en;
  logic [8:0]          ring_l2_rd_addr;
  logic [31:0]         ring_l2_rd_data;

  corr_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_count        (wr_count),
    .epoch_index     (epoch_index),
    .epoch_seq       (epoch_seq),
    .blk_valid_0     (blk_valid_0),
    .blk_chan_0      (blk_chan_0),
    .blk_pos_0       (blk_pos_0),
    .blk_accept_0    (blk_accept_0),
    .wb_done_0       (wb_done_0),
    .wb_chan_0       (wb_chan_0),
    .wb_pos_0        (wb_pos_0),
    .wb_l2_offset_0  (wb_l2_offset_0),
    .wb_dump_0       (wb_dump_0),
    .wb_snap_0       (wb_snap_0),
    .wb_seqs_0       (wb_seqs_0),
    .ctx_0_req       (ctx_0_req),
    .ctx_0_we        (ctx_0_we),
    .ctx_0_addr      (ctx_0_addr),
    .ctx_0_wdata     (ctx_0_wdata),
    .ctx_0_gnt       (ctx_0_gnt),
    .ctx_0_rvalid    (ctx_0_rvalid),
    .ctx_0_rdata     (ctx_0_rdata),
    .prod_0_valid    (prod_0_valid),
    .prod_0_chan     (prod_0_chan),
    .prod_0_data     (prod_0_data),
    .prod_0_ready    (prod_0_ready),
    .dump_event_0    (dump_event_0),
    .dump_chan_0     (dump_chan_0),
    .blk_valid_1     (blk_valid_1),
    .blk_chan_1      (blk_chan_1),
    .blk_pos_1       (blk_pos_1),
    .blk_accept_1    (blk_accept_1),
    .wb_done_1       (wb_done_1),
    .wb_chan_1       (wb_chan_1),
    .wb_pos_1        (wb_pos_1),
    .wb_l2_offset_1  (wb_l2_offset_1),
    .wb_dump_1       (wb_dump_1),
    .wb_snap_1       (wb_snap_1),
    .wb_seqs_1       (wb_seqs_1),
    .ctx_1_req       (ctx_1_req),
    .ctx_1_we        (ctx_1_we),
    .ctx_1_addr      (ctx_1_addr),
    .ctx_1_wdata     (ctx_1_wdata),
    .ctx_1_gnt       (ctx_1_gnt),
    .ctx_1_rvalid    (ctx_1_rvalid),
    .ctx_1_rdata     (ctx_1_rdata),
    .prod_1_valid    (prod_1_valid),
    .prod_1_chan     (prod_1_chan),
    .prod_1_data     (prod_1_data),
    .prod_1_ready    (prod_1_ready),
    .dump_event_1    (dump_event_1),
    .dump_chan_1     (dump_chan_1),
    .eng_busy        (eng_busy),
    .eng_swap_idle   (eng_swap_idle),
    .eng_idle        (eng_idle),
    .ring_l1_rd_en   (ring_l1_rd_en),
    .ring_l1_rd_addr (ring_l1_rd_addr),
    .ring_l1_rd_data (ring_l1_rd_data),
    .ring_l2_rd_en   (ring_l2_rd_en),
    .ring_l2_rd_addr (ring_l2_rd_addr),
    .ring_l2_rd_data (ring_l2_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  // Context SRAM with one port per engine, and the two sample rings
  logic [63:0] ctx_mem [256];
  logic [1:0]  read_valid_1;
  logic [1:0]  read_valid_2;
  logic [1:0][63:0] read_data_1;
  logic [1:0][63:0] read_data_2;
  logic [1:0]  grant_enable;
  int          grant_percent;
  int          ready_percent;
  logic [1:0][31:0] ring_data_1;
  logic [1:0][31:0] ring_l1_word;
  logic [1:0][31:0] ring_l2_word;

  assign ctx_0_gnt = ctx_0_req && grant_enable[0];
  assign ctx_1_gnt = ctx_1_req && grant_enable[1];
  assign ctx_0_rvalid = read_valid_2[0];
  assign ctx_1_rvalid = read_valid_2[1];
  assign ctx_0_rdata = read_data_2[0];
  assign ctx_1_rdata = read_data_2[1];
  assign ring_l1_rd_data = ring_data_1[0];
  assign ring_l2_rd_data = ring_data_1[1];

  function automatic logic [31:0] ring_word(input bit band, input logic [8:0] address);
    logic [31:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      logic [1:0] sample;
      sample = band ? l2_stream[int'(address) * 16 + lane] : l1_stream[int'(address) * 16 + lane];
      word[31 - lane] = sample[1];
      word[15 - lane] = sample[0];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    grant_enable <= {($urandom_range(99) < grant_percent), ($urandom_range(99) < grant_percent)};
    prod_0_ready <= ($urandom_range(99) < ready_percent);
    prod_1_ready <= ($urandom_range(99) < ready_percent);
    read_valid_1 <= {ctx_1_gnt && !ctx_1_we, ctx_0_gnt && !ctx_0_we};
    read_data_1 <= {ctx_mem[ctx_1_addr], ctx_mem[ctx_0_addr]};
    read_valid_2 <= read_valid_1;
    read_data_2 <= read_data_1;
    if (ctx_0_gnt && ctx_0_we) begin
      ctx_mem[ctx_0_addr] <= ctx_0_wdata;
    end
    if (ctx_1_gnt && ctx_1_we) begin
      ctx_mem[ctx_1_addr] <= ctx_1_wdata;
    end

    // Ring port B, data two cycles after the enable
    ring_l1_word[0] <= ring_l1_rd_en ? ring_word(0, ring_l1_rd_addr) : 32'hDEAD_BEEF;
    ring_l2_word[0] <= ring_l2_rd_en ? ring_word(1, ring_l2_rd_addr) : 32'hDEAD_BEEF;
    ring_data_1 <= {ring_l2_word[0], ring_l1_word[0]};
  end

  // Check every group of samples handed to an engine against the stream
  longint expected_l1 [2];
  longint expected_l2 [2];
  longint next_l1 [2];
  longint next_l2 [2];
  int     sample_errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_errors = 0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        logic         start;
        logic         swap;
        logic         take;
        logic [47:0]  l1_position;
        logic [47:0]  l2_position;
        logic [S-1:0] sign_1;
        logic [S-1:0] mag_1;
        logic [S-1:0] sign_2;
        logic [S-1:0] mag_2;
        start = engine == 0 ? dut.pf_start_0 : dut.pf_start_1;
        swap = engine == 0 ? dut.smp_swap_0 : dut.smp_swap_1;
        take = engine == 0 ? dut.smp_take_0 : dut.smp_take_1;
        l1_position = engine == 0 ? dut.pf_pos_l1_0 : dut.pf_pos_l1_1;
        l2_position = engine == 0 ? dut.pf_pos_l2_0 : dut.pf_pos_l2_1;
        sign_1 = engine == 0 ? dut.smp_l1_sign_0 : dut.smp_l1_sign_1;
        mag_1 = engine == 0 ? dut.smp_l1_mag_0 : dut.smp_l1_mag_1;
        sign_2 = engine == 0 ? dut.smp_l2_sign_0 : dut.smp_l2_sign_1;
        mag_2 = engine == 0 ? dut.smp_l2_mag_0 : dut.smp_l2_mag_1;
        if (take) begin
          for (int lane = 0; lane < S; lane++) begin
            if ({sign_1[lane], mag_1[lane]} != l1_stream[int'((expected_l1[engine] + lane) % STREAM)]
                || {sign_2[lane], mag_2[lane]} != l2_stream[int'((expected_l2[engine] + lane) % STREAM)]) begin
              if (sample_errors < 10) begin
                $display("ERROR: engine %0d sample %0d lane %0d differs from the ring", engine, expected_l1[engine], lane);
              end
              sample_errors++;
            end
          end
          expected_l1[engine] += S;
          expected_l2[engine] += S;
        end
        if (swap) begin
          expected_l1[engine] = next_l1[engine];
          expected_l2[engine] = next_l2[engine];
        end
        if (start) begin
          next_l1[engine] = longint'(l1_position);
          next_l2[engine] = longint'(l2_position);
        end
      end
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
  block_t        accepted_0 [$];
  block_t        accepted_1 [$];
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

  // Offer blocks to engine 0
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid_0 <= 1'b0;
    end else begin
      if (blk_accept_0) begin
        block_t block;
        block.channel = int'(blk_chan_0);
        block.position = longint'(blk_pos_0);
        block.epoch_sample = epoch_index;
        block.epoch_number = epoch_seq;
        accepted_0.push_back(block);
        blk_valid_0 <= 1'b0;
      end
      if (!blk_valid_0 || blk_accept_0) begin
        for (int step = 1; step <= channels; step++) begin
          int channel;
          channel = (next_channel + step) % channels;
          if (!channel_busy[channel] && (!blk_valid_0 || blk_accept_0) && blocks_checked + accepted_0.size() + accepted_1.size() < block_target) begin
            logic [383:0] lookahead_state;
            bit           lookahead_dump;
            bit           lookahead_snap;
            logic [63:0]  lookahead_0;
            logic [63:0]  lookahead_1;
            longint       dump_sample;
            int           ignored;
            blk_valid_0 <= 1'b1;
            channel_busy[channel] = 1;
            blk_chan_0 <= 4'(channel);
            blk_pos_0 <= 48'(channel_pos[channel]);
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

  // Offer blocks to engine 1
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid_1 <= 1'b0;
    end else begin
      if (blk_accept_1) begin
        block_t block;
        block.channel = int'(blk_chan_1);
        block.position = longint'(blk_pos_1);
        block.epoch_sample = epoch_index;
        block.epoch_number = epoch_seq;
        accepted_1.push_back(block);
        blk_valid_1 <= 1'b0;
      end
      if (!blk_valid_1 || blk_accept_1) begin
        for (int step = 1; step <= channels; step++) begin
          int channel;
          channel = (next_channel + step) % channels;
          if (!channel_busy[channel] && (!blk_valid_1 || blk_accept_1) && blocks_checked + accepted_0.size() + accepted_1.size() < block_target) begin
            logic [383:0] lookahead_state;
            bit           lookahead_dump;
            bit           lookahead_snap;
            logic [63:0]  lookahead_0;
            logic [63:0]  lookahead_1;
            longint       dump_sample;
            int           ignored;
            blk_valid_1 <= 1'b1;
            channel_busy[channel] = 1;
            blk_chan_1 <= 4'(channel);
            blk_pos_1 <= 48'(channel_pos[channel]);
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

  // Check engine 0 writebacks
  always @(posedge clk) begin
    if (rst_n && wb_done_0) begin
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

      if (accepted_0.size() == 0) begin
        $display("ERROR: writeback with no block accepted_0");
        errors++;
      end else begin
        block = accepted_0.pop_front();
        channel = block.channel;
        processed = reference_block(channel, reference_state[channel], ctx_mem[channel * 16],
                                    ctx_mem[channel * 16 + 1], block.position, block.epoch_sample,
                                    block.epoch_number, 0, state, has_dump, has_snap, result0, result1,
                                    first_dump);
        for (int word = 0; word < 6; word++) begin
          written[64 * word +: 64] = ctx_mem[channel * 16 + 2 + word];
        end
        written[415:384] = '0;
        if (int'(wb_chan_0) != channel || longint'(wb_pos_0) != block.position + processed) begin
          $display("ERROR: engine 0 block %0d channel %0d: writeback channel %0d position %0d, expected %0d",
                   blocks_checked, channel, wb_chan_0, wb_pos_0, block.position + processed);
          errors++;
        end
        if (written[383:0] != state) begin
          $display("ERROR: engine 0 block %0d channel %0d: state differs", blocks_checked, channel);
          for (int field = 0; field < FIELDS; field++) begin
            if ((written[FIELD_LOW[field] +: 32] & field_mask(field)) != ({32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field))) begin
              $display("  %s written %0x expected %0x", FIELD_NAME[field], written[FIELD_LOW[field] +: 32] & field_mask(field),
                       {32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field));
            end
          end
          errors++;
        end
        if (wb_dump_0 != has_dump || wb_snap_0 != has_snap) begin
          $display("ERROR: engine 0 block %0d channel %0d: results dump %0d snap %0d, expected %0d %0d", blocks_checked,
                   channel, wb_dump_0, wb_snap_0, has_dump, has_snap);
          errors++;
        end
        if (has_dump && (ctx_mem[channel * 16 + 8] != result0 || ctx_mem[channel * 16 + 9] != result1)) begin
          $display("ERROR: engine 0 block %0d channel %0d: dump %016x %016x, expected %016x %016x", blocks_checked, channel,
                   ctx_mem[channel * 16 + 8], ctx_mem[channel * 16 + 9], result0, result1);
          errors++;
        end
        if (has_snap && (ctx_mem[channel * 16 + 10] != result0 || ctx_mem[channel * 16 + 11] != result1)) begin
          $display("ERROR: engine 0 block %0d channel %0d: snapshot %016x %016x, expected %016x %016x", blocks_checked,
                   channel, ctx_mem[channel * 16 + 10], ctx_mem[channel * 16 + 11], result0, result1);
          errors++;
        end
        if (wb_seqs_0 != {state[59:56], state[63:60]} || wb_l2_offset_0 != ctx_mem[channel * 16 + 1][31:16]) begin
          $display("ERROR: engine 0 block %0d channel %0d: sequence or offset report differs", blocks_checked, channel);
          errors++;
        end
        if (dump_event_0 != wb_dump_0 || (wb_dump_0 && dump_chan_0 != wb_chan_0)) begin
          $display("ERROR: engine 0 block %0d channel %0d: dump event differs", blocks_checked, channel);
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

  // Check engine 1 writebacks
  always @(posedge clk) begin
    if (rst_n && wb_done_1) begin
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

      if (accepted_1.size() == 0) begin
        $display("ERROR: writeback with no block accepted_1");
        errors++;
      end else begin
        block = accepted_1.pop_front();
        channel = block.channel;
        processed = reference_block(channel, reference_state[channel], ctx_mem[channel * 16],
                                    ctx_mem[channel * 16 + 1], block.position, block.epoch_sample,
                                    block.epoch_number, 0, state, has_dump, has_snap, result0, result1,
                                    first_dump);
        for (int word = 0; word < 6; word++) begin
          written[64 * word +: 64] = ctx_mem[channel * 16 + 2 + word];
        end
        written[415:384] = '0;
        if (int'(wb_chan_1) != channel || longint'(wb_pos_1) != block.position + processed) begin
          $display("ERROR: engine 1 block %0d channel %0d: writeback channel %0d position %0d, expected %0d",
                   blocks_checked, channel, wb_chan_1, wb_pos_1, block.position + processed);
          errors++;
        end
        if (written[383:0] != state) begin
          $display("ERROR: engine 1 block %0d channel %0d: state differs", blocks_checked, channel);
          for (int field = 0; field < FIELDS; field++) begin
            if ((written[FIELD_LOW[field] +: 32] & field_mask(field)) != ({32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field))) begin
              $display("  %s written %0x expected %0x", FIELD_NAME[field], written[FIELD_LOW[field] +: 32] & field_mask(field),
                       {32'd0, state}[FIELD_LOW[field] +: 32] & field_mask(field));
            end
          end
          errors++;
        end
        if (wb_dump_1 != has_dump || wb_snap_1 != has_snap) begin
          $display("ERROR: engine 1 block %0d channel %0d: results dump %0d snap %0d, expected %0d %0d", blocks_checked,
                   channel, wb_dump_1, wb_snap_1, has_dump, has_snap);
          errors++;
        end
        if (has_dump && (ctx_mem[channel * 16 + 8] != result0 || ctx_mem[channel * 16 + 9] != result1)) begin
          $display("ERROR: engine 1 block %0d channel %0d: dump %016x %016x, expected %016x %016x", blocks_checked, channel,
                   ctx_mem[channel * 16 + 8], ctx_mem[channel * 16 + 9], result0, result1);
          errors++;
        end
        if (has_snap && (ctx_mem[channel * 16 + 10] != result0 || ctx_mem[channel * 16 + 11] != result1)) begin
          $display("ERROR: engine 1 block %0d channel %0d: snapshot %016x %016x, expected %016x %016x", blocks_checked,
                   channel, ctx_mem[channel * 16 + 10], ctx_mem[channel * 16 + 11], result0, result1);
          errors++;
        end
        if (wb_seqs_1 != {state[59:56], state[63:60]} || wb_l2_offset_1 != ctx_mem[channel * 16 + 1][31:16]) begin
          $display("ERROR: engine 1 block %0d channel %0d: sequence or offset report differs", blocks_checked, channel);
          errors++;
        end
        if (dump_event_1 != wb_dump_1 || (wb_dump_1 && dump_chan_1 != wb_chan_1)) begin
          $display("ERROR: engine 1 block %0d channel %0d: dump event differs", blocks_checked, channel);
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
      if (prod_0_valid && prod_0_ready) begin
        seen_products[prod_0_chan].push_back(prod_0_data);
      end
      if (prod_1_valid && prod_1_ready) begin
        seen_products[prod_1_chan].push_back(prod_1_data);
      end
      total_cycles++;
      busy_cycles += longint'(eng_busy[0]) + longint'(eng_busy[1]);
      if (eng_swap_idle[0]) begin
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
    wr_count = 32'h4000_0000;
    $display("correlator core bench: %0d lanes, %0d channels, %0d blocks", S, channels, block_target);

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
    while ((eng_idle != 2'b11) && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (blocks_checked < block_target) begin
      $display("ERROR: watchdog, %0d of %0d blocks after %0d cycles", blocks_checked, block_target, cycles);
      errors++;
    end
    if (eng_idle != 2'b11) begin
      $display("ERROR: engines not idle at the end (idle %b, queues %0d %0d)", eng_idle, accepted_0.size(), accepted_1.size());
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
    errors += product_errors + sample_errors;

    $display("blocks %0d, short blocks %0d, dumps %0d, snapshots %0d (deferred %0d), epochs placed on a dump %0d",
             blocks_checked, short_blocks, dumps, snaps, deferred_snaps, coincident_offers);
    $display("products %0d, product mismatches %0d", products, product_errors);
    $display("busy %0d engine cycles of %0d, longest swap idle of engine 0 %0d cycles", busy_cycles, 2 * total_cycles, swap_longest);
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
