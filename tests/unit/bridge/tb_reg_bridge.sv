// Register bridge testbench

module tb_reg_bridge;
  import l2corr_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                por_rst_n = 1'b0;
  logic                req_toggle = 1'b0;
  logic                req_write = 1'b0;
  logic [23:0]         req_addr = '0;
  logic [63:0]         req_wdata = '0;
  logic                served_toggle;
  logic [63:0]         rsp_rdata;
  logic [2:0]          rsp_status;
  logic                drain_req = 1'b0;
  logic                core_ready;
  logic                idle;
  logic [CHANNELS-1:0] chan_enable;
  logic [CHANNELS-1:0] chan_pos_load;
  logic [47:0]         chan_pos_value;
  logic [CHANNELS-1:0] chan_restart;
  logic [CHANNELS-1:0] replay_cancel;
  logic [CHANNELS-1:0] chan_busy = '0;
  logic [CHANNELS-1:0] replay_busy = '0;
  logic                ctx_b_req;
  logic                ctx_b_we;
  logic [7:0]          ctx_b_addr;
  logic [63:0]         ctx_b_wdata;
  logic                ctx_b_gnt;
  logic                ctx_b_rvalid;
  logic [63:0]         ctx_b_rdata;
  logic                prod_b_req;
  logic [10:0]         prod_b_addr;
  logic                prod_b_gnt;
  logic                prod_b_rvalid;
  logic [63:0]         prod_b_rdata;
  logic [27:0]         l1_if_rate;
  logic [27:0]         l2_if_rate;
  logic [31:0]         epoch_period;
  logic                epoch_period_toggle;
  logic                epoch_valid = 1'b0;
  logic [47:0]         epoch_index = '0;
  logic [7:0]          epoch_seq = '0;
  logic [31:0]         wr_count = 32'h1234_5678;
  logic                stat_req;
  logic [3:0]          stat_sel;
  logic [CHANNELS-1:0] stat_clear;
  logic                stat_valid = 1'b0;
  logic [47:0]         stat_pos;
  logic [7:0]          stat_flags;
  logic [15:0]         stat_gap_len;
  logic [31:0]         stat_lost_len;
  logic [7:0]          stat_seqs;
  logic                gap_pop = 1'b0;
  logic [31:0]         gap_start = '0;
  logic [15:0]         gap_len = '0;
  logic                gap_event = 1'b0;
  logic                overrun_event = 1'b0;
  logic                dump_event_0 = 1'b0;
  logic [3:0]          dump_chan_0 = '0;
  logic                dump_event_1 = 1'b0;
  logic [3:0]          dump_chan_1 = '0;
  logic                ring_error_valid = 1'b0;
  logic [15:0]         ring_error_count = '0;
  logic                reset_hold = 1'b0;
  logic [1:0]          eng_busy = '0;
  logic [1:0]          eng_swap_idle = '0;
  logic                irq;

  int          errors = 0;
  int          grant_percent = 60;
  int          served_count = 0;
  int          pos_loads = 0;
  int          restarts = 0;
  logic [63:0] context_words [256];
  int          context_writes [256];
  logic [63:0] product_words [2048];
  logic [63:0] last_data;
  logic [2:0]  last_status;
  logic        served_seen = 1'b0;

  always #4 clk = ~clk;

  reg_bridge dut (.*);

  // Context store model
  logic        ctx_pipe_valid [2];
  logic [63:0] ctx_pipe_data [2];

  always_comb ctx_b_gnt = ctx_b_req && (($urandom % 100) < grant_percent);

  always_ff @(posedge clk) begin
    ctx_pipe_valid[0] <= ctx_b_req && ctx_b_gnt && !ctx_b_we;
    ctx_pipe_data[0] <= context_words[ctx_b_addr];
    ctx_pipe_valid[1] <= ctx_pipe_valid[0];
    ctx_pipe_data[1] <= ctx_pipe_data[0];
    if (ctx_b_req && ctx_b_gnt && ctx_b_we) begin
      context_words[ctx_b_addr] <= ctx_b_wdata;
      context_writes[ctx_b_addr] <= context_writes[ctx_b_addr] + 1;
    end
  end

  assign ctx_b_rvalid = ctx_pipe_valid[1];
  assign ctx_b_rdata = ctx_pipe_data[1];

  // Product buffer model
  logic        prod_pipe_valid [2];
  logic [63:0] prod_pipe_data [2];

  always_comb prod_b_gnt = prod_b_req && (($urandom % 100) < grant_percent);

  always_ff @(posedge clk) begin
    prod_pipe_valid[0] <= prod_b_req && prod_b_gnt;
    prod_pipe_data[0] <= product_words[prod_b_addr];
    prod_pipe_valid[1] <= prod_pipe_valid[0];
    prod_pipe_data[1] <= prod_pipe_data[0];
  end

  assign prod_b_rvalid = prod_pipe_valid[1];
  assign prod_b_rdata = prod_pipe_data[1];

  // Channel status model, answering each request after a random wait as the scheduler sweep does
  int stat_wait = -1;

  always_ff @(posedge clk) begin
    stat_valid <= 1'b0;
    if (stat_req) begin
      stat_wait <= 1 + int'($urandom % (CHANNELS + 1));
    end else if (stat_wait > 0) begin
      stat_wait <= stat_wait - 1;
    end else if (stat_wait == 0) begin
      stat_wait <= -1;
      stat_valid <= 1'b1;
      stat_pos <= {44'hABC_DEF0_1234, stat_sel};
      stat_flags <= {3'b0, stat_sel[2], 2'b0, stat_sel[1], stat_sel[0]};
      stat_gap_len <= {12'h5A5, stat_sel};
      stat_lost_len <= {28'h1357_9BD, stat_sel};
      stat_seqs <= {stat_sel, ~stat_sel};
    end
  end

  // Count responses and channel pulses
  always_ff @(posedge clk) begin
    served_seen <= served_toggle;
    if (served_toggle != served_seen) served_count <= served_count + 1;
    pos_loads <= pos_loads + $countones(chan_pos_load);
    restarts <= restarts + $countones(chan_restart);
    if (chan_pos_load != '0 && (chan_enable & chan_pos_load) != '0) begin
      errors <= errors + 1;
      $display("tb_reg_bridge: position load on a channel that is already enabled");
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("tb_reg_bridge: FAIL %s", text);
  endtask

  // Send one request and wait for its response
  task automatic access(input logic write, input logic [23:0] addr, input logic [63:0] data);
    int served_before;
    int cycles;
    served_before = served_count;
    @(posedge clk);
    req_write <= write;
    req_addr <= addr;
    req_wdata <= data;
    @(posedge clk);
    req_toggle <= ~req_toggle;
    @(posedge clk);
    cycles = 0;
    while (served_toggle != req_toggle) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no response to address %h", addr));
        return;
      end
    end
    repeat (2) @(posedge clk);
    last_data = rsp_rdata;
    last_status = rsp_status;
    if (served_count - served_before != 1) begin
      fail($sformatf("address %h served %0d times", addr, served_count - served_before));
    end
  endtask

  task automatic expect_read(input logic [23:0] addr, input logic [63:0] value, input string name);
    access(1'b0, addr, '0);
    if (last_status != 3'd1 || last_data !== value) begin
      fail($sformatf("%s read %h status %0d, expected %h", name, last_data, last_status, value));
    end
  endtask

  task automatic expect_write(input logic [23:0] addr, input logic [63:0] value, input logic [2:0] status,
                              input string name);
    access(1'b1, addr, value);
    if (last_status != status) begin
      fail($sformatf("%s write status %0d, expected %0d", name, last_status, status));
    end
  endtask

  // Watch the cancel pulses of one channel
  int cancel_count [16];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (replay_cancel[c]) cancel_count[c] <= cancel_count[c] + 1;
    end
  end

  initial begin
    logic [63:0] expected_id;
    int          busy_cycles;
    int          total_before;
    int          writes_before;
    int          pos_loads_before;
    logic        toggle_before;

    for (int a = 0; a < 256; a++) begin
      context_words[a] = {$urandom, $urandom};
      context_writes[a] = 0;
    end
    for (int a = 0; a < 2048; a++) product_words[a] = {$urandom, $urandom};
    for (int c = 0; c < 16; c++) cancel_count[c] = 0;

    repeat (3) @(posedge clk);
    por_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    // Identity and plain registers
    $display("tb_reg_bridge: registers");
    expected_id = 64'h4C32_434F_5252_0001;
    if ($test$plusargs("corrupt")) expected_id[0] = 1'b0;
    expect_read(24'h000000, expected_id, "ID");
    expect_write(24'h000003, 64'hFFFF_FFFF_FFFF_FFFF, 3'd1, "IRQ_MASK");
    expect_read(24'h000003, 64'({4'hF, 16'((17'd1 << CHANNELS) - 17'd1)}), "IRQ_MASK");
    expect_write(24'h000004, 64'h0123_4567_89AB_CDEF, 3'd1, "L1_IF_RATE");
    expect_write(24'h000005, 64'h0FED_CBA9_8765_4321, 3'd1, "L2_IF_RATE");
    expect_read(24'h000004, 64'h0000_0000_09AB_CDEF, "L1_IF_RATE");
    expect_read(24'h000005, 64'h0000_0000_0765_4321, "L2_IF_RATE");
    if (l1_if_rate != 28'h9AB_CDEF || l2_if_rate != 28'h765_4321) fail("IF rate outputs");
    toggle_before = epoch_period_toggle;
    expect_write(24'h000006, 64'h0000_0000_0000_6590, 3'd1, "EPOCH_PERIOD");
    if (epoch_period != 32'h6590 || epoch_period_toggle == toggle_before) fail("epoch period handoff");
    expect_read(24'h000008, 64'h0000_0000_1234_5678, "WR_COUNT");
    expect_write(24'h000000, 64'h1, 3'd7, "ID");
    expect_write(24'h000008, 64'h1, 3'd7, "WR_COUNT");
    access(1'b0, 24'h00000E, '0);
    if (last_status != 3'd7) fail("unmapped read not refused");
    expect_write(24'h003000, 64'h1, 3'd7, "unmapped");
    expect_write(24'h000020, 64'h1, 3'd7, "CHAN_LOST");

    // Interrupt status, mask and clear
    $display("tb_reg_bridge: interrupts");
    expect_write(24'h000003, 64'h0, 3'd1, "IRQ_MASK");
    @(posedge clk);
    dump_event_0 <= 1'b1;
    dump_chan_0 <= 4'd3;
    dump_event_1 <= 1'b1;
    dump_chan_1 <= 4'd9;
    epoch_valid <= 1'b1;
    epoch_index <= 48'h0000_1111_2222;
    epoch_seq <= 8'h42;
    @(posedge clk);
    dump_event_0 <= 1'b0;
    dump_event_1 <= 1'b0;
    epoch_valid <= 1'b0;
    gap_event <= 1'b1;
    @(posedge clk);
    gap_event <= 1'b0;
    overrun_event <= 1'b1;
    @(posedge clk);
    overrun_event <= 1'b0;
    @(posedge clk);
    ring_error_count <= 16'd1;
    ring_error_valid <= 1'b1;
    @(posedge clk);
    ring_error_valid <= 1'b0;
    repeat (3) @(posedge clk);
    if (irq) fail("irq raised while masked");
    expect_read(24'h000002, 64'h0000_0000_000F_0208, "IRQ_STATUS");
    expect_read(24'h000007, 64'h0042_0000_1111_2222, "EPOCH_INDEX");
    expect_read(24'h00000D, 64'h1, "RING_ERRORS");
    ring_error_count <= 16'hFFFF;
    ring_error_valid <= 1'b1;
    @(posedge clk);
    ring_error_valid <= 1'b0;
    repeat (2) @(posedge clk);
    expect_read(24'h00000D, 64'hFFFF, "RING_ERRORS saturated");
    expect_write(24'h000003, 64'h0000_0000_0000_0008, 3'd1, "IRQ_MASK");
    repeat (2) @(posedge clk);
    if (!irq) fail("irq low with a masked-in dump pending");
    expect_write(24'h000002, 64'h0000_0000_0000_0008, 3'd1, "IRQ_STATUS");
    repeat (2) @(posedge clk);
    if (irq) fail("irq high after the clear");
    expect_read(24'h000002, 64'h0000_0000_000F_0200, "IRQ_STATUS");
    expect_write(24'h000002, 64'h0000_0000_000F_FFFF, 3'd1, "IRQ_STATUS");
    expect_read(24'h000002, 64'h0, "IRQ_STATUS");
    @(posedge clk);
    gap_pop <= 1'b1;
    gap_start <= 32'hCAFE_0001;
    gap_len <= 16'h0077;
    @(posedge clk);
    gap_pop <= 1'b0;
    expect_read(24'h00000C, 64'h0000_CAFE_0001_0077, "GAP_LAST");

    // Context ownership
    $display("tb_reg_bridge: context ownership");
    expect_write(24'h001052, 64'h5555_0000_0000_0002, 3'd1, "CTX 5.2 disabled");
    if (context_words[8'h52] != 64'h5555_0000_0000_0002) fail("CTX 5.2 not written");
    expect_read(24'h001052, 64'h5555_0000_0000_0002, "CTX 5.2");
    context_words[8'h5E] = 64'h0000_0000_0001_2345;
    expect_write(24'h000001, 64'h0000_0000_0000_0020, 3'd1, "CHAN_ENABLE 5");
    if (chan_enable != CHANNELS'(16'h0020)) fail("channel 5 not enabled");
    if (chan_pos_value != 48'h0000_0001_2345 || pos_loads != 1 || restarts != 1) fail("channel 5 position load");
    expect_write(24'h001052, 64'h1, 3'd7, "CTX 5.2 enabled");
    expect_write(24'h00105C, 64'h1, 3'd7, "CTX 5.12 enabled");
    expect_write(24'h001050, 64'h0000_0000_0000_0AAA, 3'd1, "CTX 5.0 enabled");
    expect_write(24'h00105D, 64'h0000_0000_0000_0DDD, 3'd1, "CTX 5.13 enabled");
    if (context_words[8'h52] != 64'h5555_0000_0000_0002) fail("CTX 5.2 changed while enabled");
    expect_write(24'h00105F, 64'h1, 3'd7, "CTX 5.15");
    expect_read(24'h00105F, 64'h0, "CTX 5.15");
    chan_busy[5] <= 1'b1;
    expect_write(24'h000001, 64'h0, 3'd1, "CHAN_ENABLE off");
    if (cancel_count[5] != 1) fail("channel 5 replay not cancelled on disable");
    expect_write(24'h001053, 64'h1, 3'd7, "CTX 5.3 busy");
    chan_busy[5] <= 1'b0;
    replay_busy[5] <= 1'b1;
    expect_write(24'h001053, 64'h1, 3'd7, "CTX 5.3 replay busy");
    replay_busy[5] <= 1'b0;
    expect_write(24'h001053, 64'h3333, 3'd1, "CTX 5.3 idle");

    // Enable waits for a busy channel
    $display("tb_reg_bridge: enable of a busy channel");
    chan_busy[7] <= 1'b1;
    context_words[8'h7E] = 64'h0000_7777_0000_7777;
    fork
      expect_write(24'h000001, 64'h0000_0000_0000_00A1, 3'd1, "CHAN_ENABLE 0,5,7");
      begin
        repeat (60) @(posedge clk);
        if (chan_enable[7]) fail("busy channel 7 enabled early");
        chan_busy[7] <= 1'b0;
      end
    join
    if (chan_enable != CHANNELS'(16'h00A1) || pos_loads != 4 || restarts != 4) fail("three channels enabled");
    if (chan_pos_value != 48'h7777_0000_7777) fail("channel 7 position");
    expect_write(24'h000001, 64'h0000_0000_0000_0080, 3'd1, "CHAN_ENABLE 7 only");
    if (cancel_count[0] != 1 || cancel_count[5] != 2 || cancel_count[7] != 0) fail("cancel pulses");
    expect_read(24'h000001, 64'h80, "CHAN_ENABLE");

    // Products and channel status
    $display("tb_reg_bridge: products and channel status");
    expect_read(24'h0024D2, product_words[11'h4D2], "PROD 0x4D2");
    expect_read(24'h002000, product_words[0], "PROD 0");
    expect_read(24'h0027FF, product_words[11'h7FF], "PROD 0x7FF");
    expect_write(24'h002001, 64'h1, 3'd7, "PROD");
    replay_busy[6] <= 1'b1;
    expect_read(24'h000016, {2'b00, 1'b1, 1'b0, 1'b1, 1'b0, 2'b10, 8'h69, 48'hABC_DEF0_1234_6}, "CHAN_STATUS 6");
    replay_busy[6] <= 1'b0;
    expect_read(24'h000027, {16'h0, 16'h5A57, 32'h1357_9BD7}, "CHAN_LOST 7");
    fork
      expect_write(24'h000016, 64'h0, 3'd1, "CHAN_STATUS 6");
      begin
        while (stat_clear == '0) @(posedge clk);
        if (stat_clear != CHANNELS'(16'h0040)) fail("stat_clear not for channel 6");
      end
    join

    // Channels above CHANNELS read 0 and ignore writes
    if (CHANNELS < 16) begin
      $display("tb_reg_bridge: absent channels");
      expect_read(24'h00001F, 64'h0, "CHAN_STATUS 15");
      expect_read(24'h00002F, 64'h0, "CHAN_LOST 15");
      expect_write(24'h00001F, 64'h0, 3'd1, "CHAN_STATUS 15");
      expect_write(24'h001F00, 64'h1, 3'd7, "CTX 15.0");
      pos_loads_before = pos_loads;
      expect_write(24'h000001, 64'h0000_0000_0000_8080, 3'd1, "CHAN_ENABLE 7 and 15");
      expect_read(24'h000001, 64'h80, "CHAN_ENABLE without 15");
      if (pos_loads != pos_loads_before) fail("position load for an absent channel");
    end

    // Load counters
    $display("tb_reg_bridge: load counters");
    expect_write(24'h00000A, 64'h0, 3'd1, "LOAD_TOTAL clear");
    busy_cycles = 0;
    for (int n = 0; n < 300; n++) begin
      @(posedge clk);
      eng_busy <= 2'($urandom);
      eng_swap_idle <= '0;
      if (n >= 100 && n < 103) eng_swap_idle[0] <= 1'b1;
      if (n >= 150 && n < 155) eng_swap_idle[1] <= 1'b1;
      if (n >= 153 && n < 157) eng_swap_idle[0] <= 1'b1;
    end
    @(posedge clk);
    eng_busy <= '0;
    eng_swap_idle <= '0;
    expect_read(24'h00000B, 64'd5, "SWAP_MAX");
    access(1'b0, 24'h000009, '0);
    busy_cycles = int'(last_data);
    access(1'b0, 24'h00000A, '0);
    total_before = int'(last_data);
    if (total_before < 300 || total_before > 340) fail($sformatf("LOAD_TOTAL %0d", total_before));
    if (busy_cycles < 200 || busy_cycles > 400) fail($sformatf("LOAD_BUSY %0d", busy_cycles));
    expect_write(24'h00000A, 64'h0, 3'd1, "LOAD_TOTAL clear");
    expect_read(24'h000009, 64'h0, "LOAD_BUSY");
    expect_read(24'h00000B, 64'h0, "SWAP_MAX");

    // Exact busy count with a fixed pattern
    expect_write(24'h00000A, 64'h0, 3'd1, "LOAD_TOTAL clear");
    @(posedge clk);
    eng_busy <= 2'b11;
    repeat (40) @(posedge clk);
    eng_busy <= 2'b01;
    repeat (10) @(posedge clk);
    eng_busy <= 2'b00;
    expect_read(24'h000009, 64'd90, "LOAD_BUSY");

    // A core soft reset during a context write executes it once
    $display("tb_reg_bridge: soft reset during a transfer");
    writes_before = context_writes[8'h30];
    grant_percent = 0;
    fork
      access(1'b1, 24'h001030, 64'h0BAD_F00D_0000_0001);
      begin
        repeat (12) @(posedge clk);
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        grant_percent = 60;
      end
    join
    if (context_writes[8'h30] - writes_before != 1 || context_words[8'h30] != 64'h0BAD_F00D_0000_0001) begin
      fail("write around a soft reset not executed exactly once");
    end
    if (last_status != 3'd1) fail("write around a soft reset status");
    if (chan_enable != '0) fail("soft reset left channels enabled");
    expect_read(24'h000006, 64'h0000_0000_0000_6590, "EPOCH_PERIOD after soft reset");
    expect_read(24'h000007, 64'h0042_0000_1111_2222, "EPOCH_INDEX after soft reset");
    expect_read(24'h000003, 64'h0, "IRQ_MASK after soft reset");

    // A soft reset after a finished request repeats nothing
    writes_before = context_writes[8'h30];
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (context_writes[8'h30] != writes_before || served_count == 0 || served_toggle != req_toggle) begin
      fail("soft reset after a finished request repeated it");
    end
    if (rsp_status != 3'd1) fail("held response lost in a soft reset");

    // Access in the first cycle after a reset ends
    @(posedge clk);
    rst_n <= 1'b0;
    req_write <= 1'b0;
    req_addr <= 24'h0;
    @(posedge clk);
    req_toggle <= ~req_toggle;
    rst_n <= 1'b1;
    while (served_toggle != req_toggle) @(posedge clk);
    repeat (2) @(posedge clk);
    if (rsp_rdata != 64'h4C32_434F_5252_0001) fail("access in the first cycle after reset");

    // A ring error toggle seen before a soft reset is not counted again
    expect_read(24'h00000D, 64'h0, "RING_ERRORS after reset");

    // Requests accepted before the ring side sees the drain are still served
    $display("tb_reg_bridge: drain");
    drain_req <= 1'b1;
    repeat (2) @(posedge clk);
    if (core_ready) fail("core_ready high while draining");
    expect_read(24'h000000, 64'h4C32_434F_5252_0001, "ID while draining");
    expect_write(24'h001031, 64'h31, 3'd1, "CTX while draining");
    if (!idle) fail("bridge not idle after the drain");
    drain_req <= 1'b0;
    repeat (2) @(posedge clk);
    if (!core_ready) fail("core_ready low after the drain");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
