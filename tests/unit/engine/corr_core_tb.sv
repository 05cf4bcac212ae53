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

  `include "bench_common.svh"

  // Context SRAM behind the engines' arbiter, with register bridge and replay stand-ins below them.
  // With +grant=N each engine instead gets its own port granted N % of the time.
  logic [1:0]       read_valid_1;
  logic [1:0]       read_valid_2;
  logic [1:0][63:0] read_data_1;
  logic [1:0][63:0] read_data_2;
  logic [1:0]       grant_enable;
  int               grant_percent;
  int               ready_percent;
  int               other_percent;
  bit               arbiter;
  bit               engine1_first;
  logic             other_req;
  logic             other_we;
  logic [7:0]       other_addr;
  logic             other_gnt;
  longint           other_grants;
  logic [1:0][31:0] ring_data_1;
  logic [1:0][31:0] ring_l1_word;
  logic [1:0][31:0] ring_l2_word;

  always_comb begin
    if (arbiter) begin
      ctx_0_gnt = ctx_0_req && !(ctx_1_req && engine1_first);
      ctx_1_gnt = ctx_1_req && !(ctx_0_req && !engine1_first);
    end else begin
      ctx_0_gnt = ctx_0_req && grant_enable[0];
      ctx_1_gnt = ctx_1_req && grant_enable[1];
    end
    other_gnt = arbiter && other_req && !ctx_0_req && !ctx_1_req;
  end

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
    if (ctx_0_req && ctx_1_req) begin
      engine1_first <= !engine1_first;
    end

    // Bridge and replay traffic: reads anywhere, writes only to the spare word
    if (other_gnt) begin
      other_grants++;
      if (other_we) begin
        ctx_mem[other_addr] <= {$urandom, $urandom};
      end
    end
    if (!other_req || other_gnt) begin
      logic write;
      write = $urandom_range(1);
      other_req <= ($urandom_range(99) < other_percent);
      other_we <= write;
      other_addr <= {4'($urandom), write ? 4'hF : 4'($urandom)};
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

  // Offer blocks to both engines
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid_0 <= 1'b0;
      blk_valid_1 <= 1'b0;
    end else begin
      logic [47:0] epoch_sample;
      logic [7:0]  epoch_number;
      int          channel;
      epoch_sample = epoch_index;
      epoch_number = epoch_seq;
      if (blk_accept_0) begin
        block_t block;
        block.channel = int'(blk_chan_0);
        block.position = longint'(blk_pos_0);
        block.epoch_sample = epoch_index;
        block.epoch_number = epoch_seq;
        accepted[0].push_back(block);
        blk_valid_0 <= 1'b0;
      end
      if (blk_accept_1) begin
        block_t block;
        block.channel = int'(blk_chan_1);
        block.position = longint'(blk_pos_1);
        block.epoch_sample = epoch_index;
        block.epoch_number = epoch_seq;
        accepted[1].push_back(block);
        blk_valid_1 <= 1'b0;
      end
      if (!blk_valid_0 || blk_accept_0) begin
        channel = pick_channel(0, epoch_sample, epoch_number);
        if (channel >= 0) begin
          blk_valid_0 <= 1'b1;
          blk_chan_0 <= 4'(channel);
          blk_pos_0 <= 48'(channel_pos[channel]);
        end
      end
      if (!blk_valid_1 || blk_accept_1) begin
        channel = pick_channel(1, epoch_sample, epoch_number);
        if (channel >= 0) begin
          blk_valid_1 <= 1'b1;
          blk_chan_1 <= 4'(channel);
          blk_pos_1 <= 48'(channel_pos[channel]);
        end
      end
      epoch_index <= epoch_sample;
      epoch_seq <= epoch_number;
    end
  end

  // Check every writeback and watch the swaps
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      watch_swap(0, blk_accept_0, dut.smp_take_0, eng_swap_idle[0], ctx_0_gnt && ctx_0_we);
      watch_swap(1, blk_accept_1, dut.smp_take_1, eng_swap_idle[1], ctx_1_gnt && ctx_1_we);
      if (wb_done_0) begin
        check_writeback(0, wb_chan_0, wb_pos_0, wb_l2_offset_0, wb_dump_0, wb_snap_0, wb_seqs_0, dump_event_0,
                        dump_chan_0);
      end
      if (wb_done_1) begin
        check_writeback(1, wb_chan_1, wb_pos_1, wb_l2_offset_1, wb_dump_1, wb_snap_1, wb_seqs_1, dump_event_1,
                        dump_chan_1);
      end
      if (prod_0_valid && prod_0_ready) begin
        seen_products[prod_0_chan].push_back(prod_0_data);
      end
      if (prod_1_valid && prod_1_ready) begin
        seen_products[prod_1_chan].push_back(prod_1_data);
      end
      total_cycles++;
      busy_cycles += longint'(eng_busy[0]) + longint'(eng_busy[1]);
    end
  end

  // Test sequence

  initial begin
    longint cycles;

    if (!$value$plusargs("channels=%d", channels)) begin
      channels = CHANNELS;
    end
    if (!$value$plusargs("blocks=%d", block_target)) begin
      block_target = 2000;
    end
    arbiter = !$value$plusargs("grant=%d", grant_percent);
    fair_port = arbiter;
    if (!$value$plusargs("other=%d", other_percent)) begin
      other_percent = 40;
    end
    if (!$value$plusargs("pin=%d", pin)) begin
      pin = 0;
    end
    if (!$value$plusargs("swap_limit=%d", swap_limit)) begin
      swap_limit = 4;
    end
    ready_percent = 85;
    wr_count = 32'h4000_0000;
    $display("correlator core bench: %0d lanes, %0d channels, %0d blocks, %s, channels %s, swap limit %0d", S,
             channels, block_target, arbiter ? $sformatf("shared port with %0d %% other requests", other_percent)
             : $sformatf("own ports granted %0d %%", grant_percent), pin ? "pinned to one engine" : "free",
             swap_limit);

    for (int index = 0; index < STREAM; index++) begin
      l1_stream[index] = 2'($urandom);
      l2_stream[index] = 2'($urandom);
    end
    for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
      start_channel(channel);
      channel_pos[channel] = 5000 + channel * 7919;
      channel_busy[channel] = 0;
    end
    epoch_index = '1;
    epoch_seq = 8'd0;
    other_req = 1'b0;
    other_we = 1'b0;
    other_addr = '0;
    engine1_first = 1'b0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    cycles = 0;
    while (blocks_checked < block_target && cycles < 200 * longint'(block_target) + 10000) begin
      @(posedge clk);
      cycles++;
    end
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
      $display("ERROR: engines not idle at the end (idle %b, queues %0d %0d)", eng_idle, accepted[0].size(),
               accepted[1].size());
      errors++;
    end
    errors += sample_errors;
    if (arbiter) begin
      $display("bridge and replay stand-ins got %0d accesses in %0d cycles", other_grants, total_cycles);
    end
    final_report(2);
    $finish;
  end

endmodule
