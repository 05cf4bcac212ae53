// Replay unit testbench

`timescale 1ns / 1ps

module tb_replay;
  import l2corr_pkg::*;

  localparam int RECORD = 266;
  localparam int CASES = 40;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                replay_kick = 1'b0;
  logic [3:0]          replay_kick_chan = '0;
  logic [7:0]          replay_kick_oldest = '0;
  logic [CHANNELS-1:0] chan_enable = '1;
  logic [CHANNELS-1:0] replay_cancel = '0;
  logic [CHANNELS-1:0] replay_busy;
  logic                ctx_r_req;
  logic                ctx_r_we;
  logic [7:0]          ctx_r_addr;
  logic [63:0]         ctx_r_wdata;
  logic                ctx_r_gnt;
  logic                ctx_r_rvalid;
  logic [63:0]         ctx_r_rdata;
  logic                prod_r_req;
  logic [3:0]          prod_r_chan;
  logic [7:0]          prod_r_index;
  logic                prod_r_gnt;
  logic                prod_r_rvalid;
  logic [31:0]         prod_r_rdata;
  logic [27:0]         l1_if_rate = '0;
  logic [27:0]         l2_if_rate = '0;
  logic                drain_req = 1'b0;
  logic                idle;

  logic [63:0] vectors [RECORD * CASES];
  logic [63:0] context_words [256];
  logic [31:0] product_words [16][256];
  string       path;
  int          errors = 0;
  int          writes = 0;
  int          grant_percent = 50;
  int          blocked_word = -1;
  int          window_errors = 0;
  int          current_chan = 0;
  int          current_oldest = 0;
  logic [7:0]  window_start [16];

  always #4 clk = ~clk;

  replay dut (.*);

  // Context store model with random grants and a two-cycle read
  logic        ctx_pipe_valid [2];
  logic [63:0] ctx_pipe_data [2];

  always_comb begin
    ctx_r_gnt = ctx_r_req && (($urandom % 100) < grant_percent);
    if (ctx_r_we && int'(ctx_r_addr[3:0]) == blocked_word) ctx_r_gnt = 1'b0;
  end

  always_ff @(posedge clk) begin
    ctx_pipe_valid[0] <= ctx_r_req && ctx_r_gnt && !ctx_r_we;
    ctx_pipe_data[0] <= context_words[ctx_r_addr];
    ctx_pipe_valid[1] <= ctx_pipe_valid[0];
    ctx_pipe_data[1] <= ctx_pipe_data[0];
    if (ctx_r_req && ctx_r_gnt && ctx_r_we) begin
      context_words[ctx_r_addr] <= ctx_r_wdata;
      writes <= writes + 1;
    end
  end

  assign ctx_r_rvalid = ctx_pipe_valid[1];
  assign ctx_r_rdata = ctx_pipe_data[1];

  // Product buffer model, with the same grant and latency
  logic        prod_pipe_valid [2];
  logic [31:0] prod_pipe_data [2];

  always_comb prod_r_gnt = prod_r_req && (($urandom % 100) < grant_percent);

  always_ff @(posedge clk) begin
    prod_pipe_valid[0] <= prod_r_req && prod_r_gnt;
    prod_pipe_data[0] <= product_words[prod_r_chan][prod_r_index];
    prod_pipe_valid[1] <= prod_pipe_valid[0];
    prod_pipe_data[1] <= prod_pipe_data[0];
    if (prod_r_req && prod_r_gnt) begin
      if (8'(prod_r_index - window_start[prod_r_chan]) > 8'd124) begin
        window_errors <= window_errors + 1;
      end
    end
  end

  assign prod_r_rvalid = prod_pipe_valid[1];
  assign prod_r_rdata = prod_pipe_data[1];

  // Fold the channel of a case onto the channels that exist
  function automatic int channel_of(input int n);
    return int'(vectors[n * RECORD + 6][11:8]) % CHANNELS;
  endfunction

  task automatic load_case(input int n);
    int base;
    base = n * RECORD;
    l1_if_rate = vectors[base][27:0];
    l2_if_rate = vectors[base + 1][27:0];
    current_chan = channel_of(n);
    current_oldest = int'(vectors[base + 6][7:0]);
    window_start[current_chan] = 8'(current_oldest);
    context_words[current_chan * 16 + 0] = vectors[base + 2];
    context_words[current_chan * 16 + 1] = vectors[base + 3];
    context_words[current_chan * 16 + 12] = vectors[base + 4];
    context_words[current_chan * 16 + 13] = vectors[base + 5];
    for (int k = 0; k < 256; k++) begin
      product_words[current_chan][k] = vectors[base + 7 + k][31:0];
    end
  endtask

  task automatic kick(input int chan, input int oldest);
    @(posedge clk);
    replay_kick <= 1'b1;
    replay_kick_chan <= 4'(chan);
    replay_kick_oldest <= 8'(oldest);
    @(posedge clk);
    replay_kick <= 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 10) begin
      @(posedge clk);
      quiet = (idle && replay_busy == '0) ? quiet + 1 : 0;
    end
  endtask

  task automatic check_case(input int n, input int writes_before);
    int base;
    base = n * RECORD;
    if (vectors[base + 265][0]) begin
      if (context_words[current_chan * 16 + 12] !== vectors[base + 263]) begin
        errors++;
        $display("tb_replay: case %0d REPLAY0 %h expected %h", n, context_words[current_chan * 16 + 12],
                 vectors[base + 263]);
      end
      if (context_words[current_chan * 16 + 1] !== vectors[base + 264]) begin
        errors++;
        $display("tb_replay: case %0d CMD_REPLAY %h expected %h", n, context_words[current_chan * 16 + 1],
                 vectors[base + 264]);
      end
      if (writes - writes_before != 2) begin
        errors++;
        $display("tb_replay: case %0d wrote %0d words", n, writes - writes_before);
      end
    end else if (writes != writes_before) begin
      errors++;
      $display("tb_replay: case %0d has replay off but wrote %0d words", n, writes - writes_before);
    end
  endtask

  initial begin
    int writes_before;
    int cancel_delay;
    int duration;
    int other_chan;
    logic [63:0] command_before;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_replay: +vectors=FILE is required");
    end
    $readmemh(path, vectors);
    for (int a = 0; a < 256; a++) context_words[a] = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Replay every vector case
    for (int n = 0; n < CASES; n++) begin
      grant_percent = (n % 3 == 0) ? 100 : 40;
      load_case(n);
      writes_before = writes;
      kick(current_chan, current_oldest);
      wait_idle();
      check_case(n, writes_before);
      if (n % 10 == 9) $display("tb_replay: %0d cases done, %0d errors", n + 1, errors);
    end

    // Time a four-pass replay with every grant at once
    grant_percent = 100;
    load_case(1);
    kick(current_chan, current_oldest);
    duration = 0;
    @(posedge clk);
    while (!idle) begin
      @(posedge clk);
      duration++;
    end
    $display("tb_replay: replay of case 1 (%0d passes) takes %0d cycles", vectors[RECORD + 263][3:0], duration);

    // Time one replay, then cancel it at points across its whole length
    $display("tb_replay: cancel during replay");
    grant_percent = 100;
    load_case(8);
    kick(current_chan, current_oldest);
    duration = 0;
    @(posedge clk);
    while (!idle) begin
      @(posedge clk);
      duration++;
    end
    $display("tb_replay: replay of case 8 takes %0d cycles", duration);
    other_chan = channel_of(6);
    for (int n = 0; n < 36; n++) begin
      load_case(6);
      load_case(8);
      cancel_delay = (n < 30) ? 1 + n * duration / 30 : duration - 1 - (n - 30);
      kick(current_chan, current_oldest);
      kick(other_chan, int'(vectors[6 * RECORD + 6][7:0]));
      repeat (cancel_delay - 1) @(posedge clk);
      if (idle) begin
        errors++;
        $display("tb_replay: replay ended before the cancel at cycle %0d", cancel_delay);
      end
      replay_cancel[current_chan] <= 1'b1;
      chan_enable[current_chan] <= 1'b0;
      @(posedge clk);
      replay_cancel[current_chan] <= 1'b0;
      writes_before = writes;
      command_before = context_words[current_chan * 16 + 1];

      // The queued channel starts at once and must not see the abandoned reads
      wait_idle();
      if (context_words[current_chan * 16 + 1] != command_before) begin
        errors++;
        $display("tb_replay: command posted after the cancel at cycle %0d", cancel_delay);
      end
      current_chan = other_chan;
      check_case(6, writes_before);
      chan_enable <= '1;
      @(posedge clk);
    end

    // Cancel while each post waits for its grant
    for (int n = 0; n < 2; n++) begin
      load_case(8);
      command_before = context_words[current_chan * 16 + 1];
      blocked_word = (n == 0) ? 12 : 1;
      kick(current_chan, current_oldest);
      while (!(ctx_r_req && ctx_r_we && int'(ctx_r_addr[3:0]) == blocked_word)) @(posedge clk);
      repeat (5) @(posedge clk);
      // Release the grant in the cancel cycle itself
      writes_before = writes;
      replay_cancel[current_chan] <= 1'b1;
      chan_enable[current_chan] <= 1'b0;
      blocked_word = -1;
      @(posedge clk);
      replay_cancel[current_chan] <= 1'b0;
      wait_idle();
      if (writes != writes_before || (n == 0 && context_words[current_chan * 16 + 1] != command_before)) begin
        errors++;
        $display("tb_replay: post %0d written after a cancel", n);
      end
      chan_enable <= '1;
      @(posedge clk);
    end
    grant_percent = 40;

    // Check that a disabled channel and a draining core start nothing
    $display("tb_replay: kicks while disabled and while draining");
    load_case(5);
    writes_before = writes;
    chan_enable[current_chan] <= 1'b0;
    kick(current_chan, current_oldest);
    chan_enable[current_chan] <= 1'b1;
    repeat (20) @(posedge clk);
    if (!idle || writes != writes_before) begin
      errors++;
      $display("tb_replay: a kick of a disabled channel started a replay");
    end
    drain_req <= 1'b1;
    kick(current_chan, current_oldest);
    repeat (50) @(posedge clk);
    if (!idle) begin
      errors++;
      $display("tb_replay: a replay started while draining");
    end
    drain_req <= 1'b0;
    wait_idle();
    check_case(5, writes_before);

    // Queue two channels and check both posts
    $display("tb_replay: two queued channels");
    load_case(6);
    load_case(8);
    if (channel_of(6) != channel_of(8)) begin
      writes_before = writes;
      @(posedge clk);
      replay_kick <= 1'b1;
      replay_kick_chan <= 4'(channel_of(8));
      replay_kick_oldest <= vectors[8 * RECORD + 6][7:0];
      @(posedge clk);
      replay_kick_chan <= 4'(channel_of(6));
      replay_kick_oldest <= vectors[6 * RECORD + 6][7:0];
      @(posedge clk);
      replay_kick <= 1'b0;
      wait_idle();
      repeat (5) @(posedge clk);
      wait_idle();
      current_chan = channel_of(6);
      check_case(6, writes - 2);
      current_chan = channel_of(8);
      check_case(8, writes - 2);
      if (writes - writes_before != 4) begin
        errors++;
        $display("tb_replay: two queued replays wrote %0d words", writes - writes_before);
      end
    end

    if (window_errors != 0) begin
      errors++;
      $display("tb_replay: %0d product reads outside the 125-product window", window_errors);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
