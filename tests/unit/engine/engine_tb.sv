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

  `include "bench_common.svh"

  // Context SRAM, sample reader and scheduler stand-ins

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

  // Offer blocks round robin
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
        accepted[0].push_back(block);
        blk_valid <= 1'b0;
      end
      if (!blk_valid || blk_accept) begin
        logic [47:0] epoch_sample;
        logic [7:0]  epoch_number;
        int          channel;
        epoch_sample = epoch_index;
        epoch_number = epoch_seq;
        channel = pick_channel(0, epoch_sample, epoch_number);
        if (channel >= 0) begin
          blk_valid <= 1'b1;
          blk_chan <= 4'(channel);
          blk_pos <= 48'(channel_pos[channel]);
          epoch_index <= epoch_sample;
          epoch_seq <= epoch_number;
        end
      end
    end
  end

  // Check every writeback and watch the swaps
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      watch_swap(0, blk_accept, smp_take, swap_idle, ctx_gnt && ctx_we);
      if (wb_done) begin
        check_writeback(0, wb_chan, wb_pos, wb_l2_offset, wb_dump, wb_snap, wb_seqs, dump_event, dump_chan);
      end
      if (prod_valid && prod_ready) begin
        seen_products[prod_chan].push_back(prod_data);
      end
      total_cycles++;
      busy_cycles += longint'(busy);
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
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 75;
    end
    // Random grants below 100 % are harsher than the shared port, so they check function only
    fair_port = (grant_percent == 100);
    if (!$value$plusargs("swap_limit=%d", swap_limit)) begin
      swap_limit = fair_port ? 4 : 0;
    end
    pin = 0;
    ready_percent = 85;
    sample_percent = fair_port ? 100 : 95;
    $display("engine bench: %0d lanes, %0d channels, %0d blocks, grant %0d %%, swap limit %0d", S, channels,
             block_target, grant_percent, swap_limit);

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
    final_report(1);
    $finish;
  end

endmodule
