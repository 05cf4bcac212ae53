// RTL review fault runs

// Fetch the last read result
task automatic fetch_result(output logic [7:0] status, output logic [63:0] data);
  ring_acquire();
  ring_request(4'd3, REG_ID, 64'h0, status, data);
  ring_release();
endtask

// Stop the core while a read request arrives, then restart it
// A read that was ACCEPTED must already be served when the core reports stopped.
task automatic stop_during_read(input real delay_ns, output logic [7:0] request_status,
                                output logic [7:0] stopped_fetch);
  logic [7:0] late_fetch;
  logic [63:0] unused;
  logic [63:0] data;

  fork
    begin
      #(delay_ns);
      pm_stop(CORE);
    end
    begin
      ring_acquire();
      ring_request(4'd2, REG_ID, 64'h0, request_status, unused);
      ring_release();
    end
  join

  stopped_fetch = ST_NONE;
  if (request_status == ST_ACCEPTED) begin
    #(2000.0);
    fetch_result(stopped_fetch, data);
  end
  pm_start(CORE);

  // Collect the result after the restart
  if (request_status == ST_ACCEPTED) begin
    for (int i = 0; i < 50; i++) begin
      fetch_result(late_fetch, data);
      if (late_fetch != ST_PENDING)
        break;
    end
    if (late_fetch != ST_DONE || data != ID_VALUE)
      fail($sformatf("F1: read never completed after the restart, status %02h data %016h", late_fetch, data));
  end
endtask

// Take a core stop in soft reset with a write still outstanding
// The write sets IRQ_MASK bit 0, which the reset clears, so the bit shows that the core ran the write after
// the reset ended. Only then is the drain toggle of the stop left without its echo.
task automatic stop_in_reset_with_write(input real delay_ns, output bit kept);
  logic [7:0] status;
  logic [63:0] unused;
  logic [63:0] mask;

  fork
    begin
      #(delay_ns);
      @(posedge ref_clk);
      #(2.0);
      pm_soft_rst[CORE] = 1'b1;
    end
    begin
      ring_acquire();
      ring_request(4'd1, REG_IRQ_MASK, 64'h1, status, unused);
      ring_release();
    end
  join

  // Stop while in reset, then release the reset and restart
  repeat (4) @(posedge ref_clk);
  pm_stop(CORE);
  @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[CORE] = 1'b0;
  pm_start(CORE);
  #(3000.0);
  cpu_read(REG_IRQ_MASK, mask);
  kept = (status == ST_ACCEPTED) && mask[0];
  cpu_write(REG_IRQ_MASK, 64'h0);
endtask

// F1: drain handshake after a core stop taken in reset
task automatic run_fault_drain_after_reset();
  logic [7:0] request_status;
  logic [7:0] stopped_fetch;
  int accepted;
  int prepared;

  load_case("short");
  power_on();
  start_stream(0);

  // Check reads in the drain window on a fresh handshake
  accepted = 0;
  for (int k = 0; k < 12; k++) begin
    stop_during_read(400.0 + real'(k) * 12.0, request_status, stopped_fetch);
    if (request_status == ST_ACCEPTED) begin
      accepted++;
      if (stopped_fetch != ST_DONE)
        fail($sformatf("F1: fresh handshake, read at offset %0d left for after the stop, fetch %02h", k, stopped_fetch));
    end
  end
  note($sformatf("F1: %0d reads taken in the drain window before any reset stop", accepted));

  // Repeat each time after a reset stop that kept a write outstanding
  accepted = 0;
  prepared = 0;
  for (int k = 0; k < 30 && accepted < 4; k++) begin
    bit kept;

    kept = 1'b0;
    for (int a = 0; a < 40 && !kept; a++)
      stop_in_reset_with_write(420.0 + real'((a * 7) % 40) * 8.0, kept);
    if (!kept)
      continue;
    prepared++;

    stop_during_read(400.0 + real'(k) * 12.0, request_status, stopped_fetch);
    if (request_status == ST_ACCEPTED) begin
      accepted++;
      if (stopped_fetch != ST_DONE)
        fail($sformatf("F1: read at offset %0d after a reset stop was left for after the stop, fetch while stopped %02h",
                       k, stopped_fetch));
      else
        note($sformatf("F1: read at offset %0d after a reset stop served before the stop", k));
    end
  end
  note($sformatf("F1: %0d reset stops with a write outstanding, %0d reads taken in the next drain window",
                 prepared, accepted));
  if (prepared == 0 || accepted == 0)
    fail("F1: no read was taken in a drain window after a reset stop");
endtask

// Count the rising edges of each ack
int ack_rises [3] = '{0, 0, 0};

always @(posedge pm_stop_ack[0])
  ack_rises[0]++;

always @(posedge pm_stop_ack[1])
  ack_rises[1]++;

always @(posedge pm_stop_ack[2])
  ack_rises[2]++;

// Time the last ring_clk rise
realtime ring_rise_time = 0.0;

always @(posedge ring_clk)
  ring_rise_time = $realtime;

// Wait for a ref_clk rise after which the next one is just past a ring_clk rise
// A one-cycle request registered on that next rise then ends before ring_clk samples it.
task automatic wait_ring_blind_phase();
  realtime registered;
  realtime since_ring;

  for (int i = 0; i < 60; i++) begin
    @(posedge ref_clk);
    registered = $realtime + REF_PERIOD;
    since_ring = registered - ring_rise_time;
    while (since_ring >= RING_PERIOD)
      since_ring -= RING_PERIOD;
    if (since_ring > 0.2 && since_ring < RING_PERIOD - REF_PERIOD - 0.2)
      return;
  end
  fail("F3: no ref_clk phase found that ring_clk cannot see");
endtask

// Raise a stop request for one ref_clk cycle and check that the stop completes
task automatic withdrawn_stop(input int domain, input int trial, input real delay_ns, input bit blind,
                              inout int missed);
  int rises_before;

  rises_before = ack_rises[domain];
  if (blind)
    wait_ring_blind_phase();
  else
    @(posedge ref_clk);
  #(delay_ns);
  pm_stop_req[domain] = 1'b1;
  @(posedge ref_clk);
  #(2.0);
  pm_stop_req[domain] = 1'b0;

  #(3000.0);
  if (ack_rises[domain] == rises_before) begin
    missed++;
    fail($sformatf("F3: %s request %0d withdrawn before its ack, pm_stop_ack[%0d] never rose",
                   domain_names[domain], trial, domain));
  end
  if (pm_stop_ack[domain] !== 1'b0)
    fail($sformatf("F3: %s request %0d withdrawn, ack still high after 3 us", domain_names[domain], trial));
endtask

// Sweep the request over one ref_clk period
task automatic withdrawn_stops(input int domain, input real step_ns);
  int missed;

  missed = 0;
  for (int k = 0; k < 24; k++)
    withdrawn_stop(domain, k, 2.0 + real'(k) * step_ns, 1'b0, missed);
  note($sformatf("F3: 24 withdrawn %s stop requests, %0d acks missed", domain_names[domain], missed));
endtask

// F3: stop requests lowered before their ack
task automatic run_fault_stop_withdrawn();
  int missed;

  load_case("short");
  power_on();
  start_stream(0);
  #(5000.0);

  withdrawn_stops(CORE, 1.3);
  cpu_check(REG_ID, ID_VALUE, "F3: ID after the withdrawn core stops");
  withdrawn_stops(SMP, 1.1);
  withdrawn_stops(RING, 1.7);

  // Place ring requests where ring_clk cannot sample them
  missed = 0;
  for (int k = 0; k < 4; k++)
    withdrawn_stop(RING, 24 + k, 2.0, 1'b1, missed);
  note($sformatf("F3: 4 ring stop requests between two ring_clk samples, %0d acks missed", missed));
  cpu_check(REG_ID, ID_VALUE, "F3: ID after the withdrawn ring stops");
endtask

// Drop smp_valid for samples first to first + count - 1
task automatic invalid_samples(input int first, input int count);
  do begin
    @(posedge smp_clk);
    #(1.0);
  end while (driven_index() != first);
  smp_valid_low = 1'b1;
  repeat (count) begin
    @(posedge smp_clk);
    #(1.0);
  end
  smp_valid_low = 1'b0;
endtask

// First slot of each stretch, kept outside the task because Icarus takes no unpacked array as a task port
int stretch_slot [6];

// Leave one unwritten slot in each of several stretches while the core is stopped
// Every stretch drops lanes 4 to 6 of a slot 25 slots after the last one.
task automatic stopped_core_gaps(input int stretches);
  int slot;

  pm_stop(CORE);
  slot = driven_index() / 16 + 2;
  for (int i = 0; i < stretches; i++) begin
    stretch_slot[i] = slot;
    invalid_samples(slot * 16 + 4, 3);
    slot += 25;
  end
  #(20000.0);
  pm_start(CORE);
  #(10000.0);
endtask

// Read GAP_LAST and compare it with the expected record
task automatic check_gap_last(input string what, input int first_slot, input int length);
  logic [63:0] gap;

  cpu_read(REG_GAP_LAST, gap);
  note($sformatf("F4: %s, GAP_LAST first slot %0d, length %0d", what, gap[47:16], gap[15:0]));
  if (gap[47:16] != 32'(first_slot) || gap[15:0] != 16'(length))
    fail($sformatf("F4: %s, GAP_LAST reads slot %0d length %0d, expected slot %0d length %0d",
                   what, gap[47:16], gap[15:0], first_slot, length));
endtask

// F4: gap records that meet a full gap FIFO while the core is stopped
task automatic run_fault_gap_full();
  load_case("short");
  power_on();
  start_stream(32'h4000_0000);
  #(20000.0);

  // Fill the FIFO and hold a fifth record behind it
  stopped_core_gaps(5);
  check_gap_last("five stretches in a stop", stretch_slot[4], 1);

  // Merge a sixth stretch into the held record
  stopped_core_gaps(6);
  check_gap_last("six stretches in a stop", stretch_slot[4], stretch_slot[5] - stretch_slot[4] + 1);
endtask

// F2: replay post that raises the L2 offset of a channel at the front of the ring
// The design asserts that no block reads a slot at or beyond the write count as the core sees it. That
// assertion is the check here, because the stale word that such a read returns is not visible at the ports.
task automatic run_fault_replay_offset();
  int channel;
  logic [63:0] command;
  logic [63:0] config_word;
  logic [63:0] status;
  logic [3:0] applied_before;
  logic [63:0] wr_count;
  bit posted;

  load_case("single");
  power_on();
  apply_setup(0, 16'hFFFF, 1'b1);
  channel = 0;
  while (!enable_mask[channel])
    channel++;

  // Start at L2 offset 0 with replay on and the CPU offset at +32 samples
  command = setup_ctx[channel * 16 + W_CMD_REPLAY];
  command[31:16] = 16'd0;
  cpu_write(ctx_address(channel, W_CMD_REPLAY), command);
  config_word = setup_ctx[channel * 16 + W_CFG_CPU];
  config_word[63] = 1'b1;
  config_word[55:40] = 16'd32;
  cpu_write(ctx_address(channel, W_CFG_CPU), config_word);
  cpu_write(REG_CHAN_ENABLE, 64'(1) << channel);
  note($sformatf("F2: channel %0d enabled at L2 offset 0, l2_offset_cpu +32, replay on", channel));

  start_stream(32'h4000_0000);
  #(20000.0);
  cpu_read(REG_CHAN_STATUS + 24'(channel), status);
  applied_before = status[51:48];

  // Wait for the first replay post to be applied
  posted = 1'b0;
  for (int i = 0; i < 60 && !posted; i++) begin
    #(100000.0);
    cpu_read(REG_CHAN_STATUS + 24'(channel), status);
    posted = (status[51:48] != applied_before);
  end
  if (!posted) begin
    fail("F2: no replay post was applied");
    return;
  end
  cpu_read(ctx_address(channel, W_CMD_REPLAY), command);
  note($sformatf("F2: replay post applied, CMD_REPLAY %016h", command));
  if ($signed(command[31:16]) != 32)
    fail($sformatf("F2: the post set L2 offset %0d, expected 32", $signed(command[31:16])));

  // Run on at the new offset
  #(100000.0);
  cpu_read(REG_CHAN_STATUS + 24'(channel), status);
  if (status[FLAG_OVERRUN] || status[FLAG_GAP] || !status[60])
    fail($sformatf("F2: channel flags %02h after the post", status[63:56]));
  note("F2: 100 us at the raised offset without a read past the write count");

  // Reset the core after the post and start the channel again near the writer
  // The replay queue is cleared, so no replay may start before the channel's next kick, 125 products on.
  pm_reset_pulse(CORE, 6);
  #(2000.0);
  restore_registers();
  for (int w = 0; w < W_POS; w++)
    cpu_write(ctx_address(channel, w), (w == W_CFG_CPU) ? config_word : setup_ctx[channel * 16 + w]);
  cpu_read(REG_WR_COUNT, wr_count);
  cpu_write(ctx_address(channel, W_POS), {16'h0, 48'(wr_count[31:0] - 32'd20) << 4});
  cpu_write(REG_CHAN_ENABLE, 64'(1) << channel);
  for (int i = 0; i < 10; i++) begin
    #(3000.0);
    cpu_read(REG_CHAN_STATUS + 24'(channel), status);
    if (i == 0)
      applied_before = status[51:48];
    if (status[FLAG_REPLAY_BUSY] || status[51:48] != applied_before)
      fail($sformatf("F2: channel %0d after a core reset: flags %02h, applied replay count %0d, first %0d", channel,
                     status[63:56], status[51:48], applied_before));
  end
  cpu_check(ctx_address(channel, W_CMD_REPLAY), setup_ctx[channel * 16 + W_CMD_REPLAY],
            "F2: CMD_REPLAY with no kick after a core reset");
  note("F2: no replay in 30 us after a core reset");
endtask

// Run one fault case, or all of them
task automatic run_fault(input string name);
  bit all;

  all = (name == "faults");
  if (!all && name != "fault_drain_after_reset" && name != "fault_stop_withdrawn" && name != "fault_gap_full"
      && name != "fault_replay_offset") begin
    fail($sformatf("unknown test %s", name));
    return;
  end
  if (all || name == "fault_drain_after_reset")
    run_fault_drain_after_reset();
  if (all || name == "fault_stop_withdrawn")
    run_fault_stop_withdrawn();
  if (all || name == "fault_gap_full")
    run_fault_gap_full();
  if (all || name == "fault_replay_offset")
    run_fault_replay_offset();
endtask
