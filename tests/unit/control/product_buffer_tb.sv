// Product buffer unit bench

`timescale 1ns/1ps

module product_buffer_tb;

  localparam int CHANNELS = l2corr_pkg::CHANNELS;
  localparam int CYCLES = 60000;
  localparam int SETTLE = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        prod_valid [2] = '{1'b0, 1'b0};
  logic [3:0]  prod_chan [2] = '{4'd0, 4'd0};
  logic [31:0] prod_data [2] = '{32'd0, 32'd0};
  logic        prod_ready [2];
  logic        prod_r_req = 1'b0;
  logic [3:0]  prod_r_chan = '0;
  logic [7:0]  prod_r_index = '0;
  logic        prod_r_gnt;
  logic        prod_r_rvalid;
  logic [31:0] prod_r_rdata;
  logic        prod_b_req = 1'b0;
  logic [10:0] prod_b_addr = '0;
  logic        prod_b_gnt;
  logic        prod_b_rvalid;
  logic [63:0] prod_b_rdata;
  logic [CHANNELS-1:0] chan_restart = '0;
  logic        replay_kick;
  logic [3:0]  replay_kick_chan;
  logic [7:0]  replay_kick_oldest;
  logic        idle;

  logic        mem_en [4];
  logic        mem_we [4];
  logic [8:0]  mem_addr [4];
  logic [63:0] mem_wdata [4];
  logic [63:0] mem_mask [4];
  logic [63:0] mem_rdata [4];

  // Bench model
  logic [31:0] slot_data [CHANNELS][256];
  int          slot_time [CHANNELS][256];
  int          next_slot [CHANNELS];
  int          since_kick [CHANNELS];
  int          expected_kicks [$];
  logic [63:0] replay_expect [2];
  bit          replay_pending [2];
  logic [63:0] bridge_expect [2];
  logic [63:0] bridge_known [2];
  bit          bridge_pending [2];

  int cycle_count = 0;
  int errors = 0;
  int products = 0;
  int replay_reads = 0;
  int bridge_reads = 0;
  int kicks = 0;
  int break_at = -1;

  always #4.3475 clk = !clk;

  product_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .prod_0_valid(prod_valid[0]), .prod_0_chan(prod_chan[0]), .prod_0_data(prod_data[0]), .prod_0_ready(prod_ready[0]),
    .prod_1_valid(prod_valid[1]), .prod_1_chan(prod_chan[1]), .prod_1_data(prod_data[1]), .prod_1_ready(prod_ready[1]),
    .prod_r_req(prod_r_req), .prod_r_chan(prod_r_chan), .prod_r_index(prod_r_index), .prod_r_gnt(prod_r_gnt),
    .prod_r_rvalid(prod_r_rvalid), .prod_r_rdata(prod_r_rdata),
    .prod_b_req(prod_b_req), .prod_b_addr(prod_b_addr), .prod_b_gnt(prod_b_gnt),
    .prod_b_rvalid(prod_b_rvalid), .prod_b_rdata(prod_b_rdata),
    .chan_restart(chan_restart),
    .replay_kick(replay_kick), .replay_kick_chan(replay_kick_chan), .replay_kick_oldest(replay_kick_oldest),
    .mem_0_en(mem_en[0]), .mem_0_we(mem_we[0]), .mem_0_addr(mem_addr[0]), .mem_0_wdata(mem_wdata[0]),
    .mem_0_mask(mem_mask[0]), .mem_0_rdata(mem_rdata[0]),
    .mem_1_en(mem_en[1]), .mem_1_we(mem_we[1]), .mem_1_addr(mem_addr[1]), .mem_1_wdata(mem_wdata[1]),
    .mem_1_mask(mem_mask[1]), .mem_1_rdata(mem_rdata[1]),
    .mem_2_en(mem_en[2]), .mem_2_we(mem_we[2]), .mem_2_addr(mem_addr[2]), .mem_2_wdata(mem_wdata[2]),
    .mem_2_mask(mem_mask[2]), .mem_2_rdata(mem_rdata[2]),
    .mem_3_en(mem_en[3]), .mem_3_we(mem_we[3]), .mem_3_addr(mem_addr[3]), .mem_3_wdata(mem_wdata[3]),
    .mem_3_mask(mem_mask[3]), .mem_3_rdata(mem_rdata[3]),
    .idle(idle)
  );

  for (genvar m = 0; m < 4; m++) begin : g_memory
    control_prod_memory u_prod (
      .clk(clk),
      .mem_en(mem_en[m]),
      .mem_we(mem_we[m]),
      .mem_addr(mem_addr[m]),
      .mem_wdata(mem_wdata[m]),
      .mem_mask(mem_mask[m]),
      .mem_rdata(mem_rdata[m])
    );
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("product_buffer: FAIL at cycle %0d: %s", cycle_count, message);
    end
  endtask

  // Record a product the buffer has taken
  task automatic take(input int chan, input logic [31:0] data);
    int slot;
    slot = next_slot[chan];
    slot_data[chan][slot] = data;
    slot_time[chan][slot] = cycle_count;
    next_slot[chan] = (slot + 1) % 256;
    products++;
    if (!chan_restart[chan]) begin
      since_kick[chan]++;
    end
    if (since_kick[chan] == 125) begin
      since_kick[chan] = 0;
      expected_kicks.push_back(chan * 256 + ((slot + 256 - 124) % 256));
    end
  endtask

  // A slot is safe to read once its write has surely reached the macro
  function automatic bit settled(input int chan, input int slot);
    return (slot_time[chan][slot] >= 0) && (cycle_count - slot_time[chan][slot] > SETTLE);
  endfunction

  initial begin
    int chan;
    int slot;
    int word;
    bit same_done;
    bit renewed [2];

    if (!$value$plusargs("break=%d", break_at)) begin
      break_at = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      next_slot[c] = 0;
      since_kick[c] = 0;
      for (int s = 0; s < 256; s++) begin
        slot_time[c][s] = -1;
        slot_data[c][s] = 32'd0;
      end
    end
    replay_pending = '{0, 0};
    bridge_pending = '{0, 0};
    same_done = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("product_buffer: random traffic for %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;

      // check returned data and kicks
      if (prod_r_rvalid !== replay_pending[1]) begin
        fail($sformatf("replay rvalid %b, expected %b", prod_r_rvalid, replay_pending[1]));
      end else if (prod_r_rvalid && (prod_r_rdata !== replay_expect[1][31:0])) begin
        fail($sformatf("replay read %h, expected %h", prod_r_rdata, replay_expect[1][31:0]));
      end
      if (prod_b_rvalid !== bridge_pending[1]) begin
        fail($sformatf("bridge rvalid %b, expected %b", prod_b_rvalid, bridge_pending[1]));
      end else if (prod_b_rvalid && ((prod_b_rdata & bridge_known[1]) !== (bridge_expect[1] & bridge_known[1]))) begin
        fail($sformatf("bridge read %h, expected %h under %h", prod_b_rdata, bridge_expect[1], bridge_known[1]));
      end
      if (replay_kick) begin
        kicks++;
        if (expected_kicks.size() == 0) begin
          fail($sformatf("kick for channel %0d not expected", replay_kick_chan));
        end else begin
          word = expected_kicks.pop_front();
          if (kicks == break_at) begin
            word = word ^ 1;
          end
          if ((replay_kick_chan != 4'(word / 256)) || (replay_kick_oldest != 8'(word % 256))) begin
            fail($sformatf("kick %0d/%0d, expected %0d/%0d", replay_kick_chan, replay_kick_oldest, word / 256, word % 256));
          end
        end
      end

      // check the read grant rule
      if (prod_b_gnt && prod_r_gnt && (prod_b_addr[10:9] == prod_r_chan[1:0])) begin
        fail("bridge and replay granted on one SRAM");
      end

      // follow grants and taken products
      replay_pending[1] = replay_pending[0];
      replay_expect[1] = replay_expect[0];
      replay_pending[0] = prod_r_req && prod_r_gnt;
      if (replay_pending[0]) begin
        replay_reads++;
        replay_expect[0] = {32'd0, slot_data[prod_r_chan][prod_r_index]};
      end
      bridge_pending[1] = bridge_pending[0];
      bridge_expect[1] = bridge_expect[0];
      bridge_known[1] = bridge_known[0];
      bridge_pending[0] = prod_b_req && prod_b_gnt;
      if (bridge_pending[0]) begin
        bridge_reads++;
        chan = int'(prod_b_addr[8:7]) * 4 + int'(prod_b_addr[10:9]);
        slot = int'(prod_b_addr[6:0]) * 2;
        if (chan < CHANNELS) begin
          bridge_expect[0] = {slot_data[chan][slot + 1], slot_data[chan][slot]};
          bridge_known[0] = {{32{settled(chan, slot + 1)}}, {32{settled(chan, slot)}}};
        end else begin
          bridge_expect[0] = '0;
          bridge_known[0] = '0;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (prod_valid[e] && prod_ready[e]) begin
          take(int'(prod_chan[e]), prod_data[e]);
        end
      end

      // restart the write slot of a newly enabled channel
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_restart[c]) begin
          next_slot[c] = 0;
        end
      end

      // drive the next cycle
      @(negedge clk);
      cycle_count++;
      chan_restart = '0;
      for (int e = 0; e < 2; e++) begin
        renewed[e] = !prod_valid[e] || prod_ready[e];
        if (renewed[e]) begin
          prod_valid[e] = ($urandom() % 3) == 0;
          prod_chan[e] = 4'($urandom() % CHANNELS);
          prod_data[e] = $urandom();
        end
      end

      // keep the engines on different channels, as the scheduler does
      if (prod_valid[0] && prod_valid[1] && (prod_chan[0] == prod_chan[1])) begin
        if (renewed[1]) begin
          prod_chan[1] = prod_chan[1] ^ 4'd1;
        end else begin
          prod_chan[0] = prod_chan[0] ^ 4'd1;
        end
      end

      // put both engines on one SRAM once
      if (!same_done && (cycle >= 1000) && renewed[0] && renewed[1]) begin
        prod_valid[0] = 1'b1;
        prod_valid[1] = 1'b1;
        prod_chan[0] = 4'd8;
        prod_chan[1] = 4'd4;
        same_done = 1;
      end
      if (cycle == 20000) begin
        $display("product_buffer: restarting channel 2 with %0d products counted", since_kick[2]);
        chan_restart[2] = 1'b1;
        since_kick[2] = 0;
      end
      if (!prod_r_req || prod_r_gnt) begin
        chan = $urandom() % CHANNELS;
        slot = $urandom() % 256;
        prod_r_req = settled(chan, slot) && (($urandom() % 2) == 0);
        prod_r_chan = 4'(chan);
        prod_r_index = 8'(slot);
      end
      if (!prod_b_req || prod_b_gnt) begin
        prod_b_req = ($urandom() % 4) == 0;
        prod_b_addr = 11'($urandom());
      end

      if ((cycle % 20000) == 19999) begin
        $display("product_buffer: %0d cycles, %0d products, %0d kicks, %0d replay and %0d bridge reads",
                 cycle + 1, products, kicks, replay_reads, bridge_reads);
      end
    end

    // drain
    prod_valid = '{1'b0, 1'b0};
    prod_r_req = 1'b0;
    prod_b_req = 1'b0;
    repeat (6) @(negedge clk);
    if (!idle) begin
      fail("not idle after traffic stopped");
    end
    if ((kicks < 10) || (replay_reads < 1000) || (bridge_reads < 1000) || !same_done) begin
      fail("traffic too thin");
    end
    $display("product_buffer: %0d products, %0d kicks, %0d errors", products, kicks, errors);
    if (errors == 0) begin
      $display("product_buffer: PASS");
    end else begin
      $display("product_buffer: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("product_buffer: FAIL watchdog");
    $finish;
  end

endmodule
