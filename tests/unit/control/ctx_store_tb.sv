// Context store unit bench

`timescale 1ns/1ps

module ctx_store_tb;

  localparam int PORTS = 4;
  localparam int CYCLES = 20000;
  localparam string PORT_NAME [PORTS] = '{"engine0", "engine1", "bridge", "replay"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        req [PORTS];
  logic        we [PORTS];
  logic [7:0]  addr [PORTS];
  logic [63:0] wdata [PORTS];
  logic        gnt [PORTS];
  logic        rvalid [PORTS];
  logic [63:0] rdata [PORTS];

  logic        mem_en;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        idle;

  logic [63:0] reference [256];
  logic [63:0] pending_data [2][PORTS];
  logic        pending_valid [2][PORTS];

  int errors = 0;
  int reads_checked = 0;
  int writes_done = 0;
  int reads_granted = 0;
  int engine_grants [2] = '{0, 0};
  int both_engine_cycles = 0;
  int bridge_starved = 0;
  int break_at = -1;
  logic engine1_first = 1'b0;

  always #4.3475 clk = !clk;

  ctx_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctx_0_req(req[0]), .ctx_0_we(we[0]), .ctx_0_addr(addr[0]), .ctx_0_wdata(wdata[0]),
    .ctx_0_gnt(gnt[0]), .ctx_0_rvalid(rvalid[0]), .ctx_0_rdata(rdata[0]),
    .ctx_1_req(req[1]), .ctx_1_we(we[1]), .ctx_1_addr(addr[1]), .ctx_1_wdata(wdata[1]),
    .ctx_1_gnt(gnt[1]), .ctx_1_rvalid(rvalid[1]), .ctx_1_rdata(rdata[1]),
    .ctx_b_req(req[2]), .ctx_b_we(we[2]), .ctx_b_addr(addr[2]), .ctx_b_wdata(wdata[2]),
    .ctx_b_gnt(gnt[2]), .ctx_b_rvalid(rvalid[2]), .ctx_b_rdata(rdata[2]),
    .ctx_r_req(req[3]), .ctx_r_we(we[3]), .ctx_r_addr(addr[3]), .ctx_r_wdata(wdata[3]),
    .ctx_r_gnt(gnt[3]), .ctx_r_rvalid(rvalid[3]), .ctx_r_rdata(rdata[3]),
    .mem_en(mem_en), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata),
    .idle(idle)
  );

  control_ctx_memory u_ctx (
    .clk(clk),
    .mem_en(mem_en),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata)
  );

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ctx_store: FAIL at %0t: %s", $time, message);
    end
  endtask

  // Load a new request on a port
  task automatic new_request(input int port, input int cycle, input int rate);
    if (($urandom() % 100) < rate) begin
      req[port] = 1'b1;
      we[port] = ($urandom() % 3) == 0;
      addr[port] = 8'($urandom());
      wdata[port] = random_word();
    end else begin
      req[port] = 1'b0;
      we[port] = 1'b0;
      addr[port] = 8'($urandom());
      wdata[port] = random_word();
    end
  endtask

  initial begin
    int rate [PORTS];
    int cycle;
    int granted;
    int expected_grant;
    logic gnt_seen [PORTS];

    if (!$value$plusargs("break=%d", break_at)) begin
      break_at = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      req[p] = 1'b0;
      we[p] = 1'b0;
      addr[p] = 8'd0;
      wdata[p] = 64'd0;
      for (int s = 0; s < 2; s++) begin
        pending_valid[s][p] = 1'b0;
        pending_data[s][p] = 64'd0;
      end
    end

    // Release reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill every word through the bridge port
    $display("ctx_store: filling 256 words through the bridge port");
    for (int a = 0; a < 256; a++) begin
      req[2] = 1'b1;
      we[2] = 1'b1;
      addr[2] = 8'(a);
      wdata[2] = random_word();
      reference[a] = wdata[2];
      #1;
      if (!gnt[2]) begin
        fail("bridge write not granted on an idle store");
      end
      @(negedge clk);
    end
    req[2] = 1'b0;
    repeat (3) @(negedge clk);
    if (!idle) begin
      fail("store not idle after the fill");
    end

    // Run random traffic on all four ports
    $display("ctx_store: random traffic for %0d cycles", CYCLES);
    rate = '{35, 35, 50, 80};
    for (int p = 0; p < PORTS; p++) begin
      new_request(p, 0, rate[p]);
    end
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      #1;

      // Check this cycle's returned data
      for (int p = 0; p < PORTS; p++) begin
        if (rvalid[p] !== pending_valid[1][p]) begin
          fail($sformatf("%s rvalid %b, expected %b", PORT_NAME[p], rvalid[p], pending_valid[1][p]));
        end else if (rvalid[p] && (rdata[p] !== pending_data[1][p])) begin
          fail($sformatf("%s read %h, expected %h", PORT_NAME[p], rdata[p], pending_data[1][p]));
        end else if (rvalid[p]) begin
          reads_checked++;
        end
      end

      // Check the grant against the priority rule
      expected_grant = -1;
      if (req[0] && req[1]) begin
        expected_grant = engine1_first ? 1 : 0;
        engine1_first = !engine1_first;
        both_engine_cycles++;
      end else if (req[0]) begin
        expected_grant = 0;
      end else if (req[1]) begin
        expected_grant = 1;
      end else if (req[2]) begin
        expected_grant = 2;
      end else if (req[3]) begin
        expected_grant = 3;
      end
      granted = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (gnt[p]) begin
          if (granted != -1) begin
            fail("two ports granted in one cycle");
          end
          granted = p;
        end
        gnt_seen[p] = gnt[p];
      end
      if (granted != expected_grant) begin
        fail($sformatf("granted port %0d, expected %0d", granted, expected_grant));
      end
      if (req[2] && !gnt[2]) begin
        bridge_starved++;
      end

      // Update the reference on the granted access
      for (int s = 1; s > 0; s--) begin
        for (int p = 0; p < PORTS; p++) begin
          pending_valid[s][p] = pending_valid[s - 1][p];
          pending_data[s][p] = pending_data[s - 1][p];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        pending_valid[0][p] = 1'b0;
      end
      if (granted >= 0) begin
        if (granted < 2) begin
          engine_grants[granted]++;
        end
        if (we[granted]) begin
          reference[addr[granted]] = wdata[granted];
          writes_done++;
        end else begin
          reads_granted++;
          pending_valid[0][granted] = 1'b1;
          pending_data[0][granted] = reference[addr[granted]];
          if (reads_granted == break_at) begin
            pending_data[0][granted][0] = !pending_data[0][granted][0];
          end
        end
      end

      // Drive the next requests, holding those not granted
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (!req[p] || gnt_seen[p]) begin
          new_request(p, cycle, rate[p]);
        end
      end

      if ((cycle % 5000) == 4999) begin
        $display("ctx_store: %0d cycles, %0d reads checked, %0d writes", cycle + 1, reads_checked, writes_done);
      end
    end

    // Drain and check idle
    for (int p = 0; p < PORTS; p++) begin
      req[p] = 1'b0;
    end
    repeat (4) @(negedge clk);
    if (!idle) begin
      fail("store not idle after traffic stopped");
    end
    if ((engine_grants[0] == 0) || (engine_grants[1] == 0) || (both_engine_cycles == 0)) begin
      fail("engine arbitration not exercised");
    end
    $display("ctx_store: engine grants %0d and %0d, %0d cycles with both engines asking",
             engine_grants[0], engine_grants[1], both_engine_cycles);
    $display("ctx_store: %0d reads checked, %0d writes, %0d errors", reads_checked, writes_done, errors);
    if (errors == 0 && reads_checked > 1000) begin
      $display("ctx_store: PASS");
    end else begin
      $display("ctx_store: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("ctx_store: FAIL watchdog");
    $finish;
  end

endmodule
