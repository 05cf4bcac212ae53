// Events across clock stops and gaps before an enable

localparam real EPOCH_SAMPLES = 26000.0 * REF_PERIOD / SMP_PERIOD;

// Malformed write packet of 1 to 13 bytes for this slice
task automatic send_malformed(input int length);
  packet_t bytes;
  packet_t reply;
  int reply_length;

  bytes = '0;
  bytes[7:0] = RING_ID;
  bytes[15:8] = 8'h01;
  ring_packet(bytes, length, reply, reply_length);
  error_packets_sent++;
endtask

// Wait until EPOCH_INDEX moves and return its new value
task automatic wait_epoch(output logic [63:0] epoch);
  logic [63:0] start;

  cpu_read(REG_EPOCH_INDEX, start);
  epoch = start;
  for (int i = 0; i < 1200 && epoch[55:48] == start[55:48]; i++)
    cpu_read(REG_EPOCH_INDEX, epoch);
  if (epoch[55:48] == start[55:48])
    fail("events: EPOCH_INDEX did not move within 1.2 ms");
endtask

// Compare an epoch read after a stop with the one read before it
task automatic check_epochs(input string what, input logic [63:0] earlier, input logic [63:0] later, input int epochs,
                            input longint first_index, input longint last_index);
  logic [63:0] irq_status;
  longint index;

  cpu_read(REG_IRQ_STATUS, irq_status);
  index = longint'(later[47:0]);
  if (later[55:48] != earlier[55:48] + 8'(epochs))
    fail($sformatf("%s: sequence count %0d after the stop, %0d expected", what, later[55:48], earlier[55:48] + 8'(epochs)));
  if (index < first_index || index > last_index)
    fail($sformatf("%s: epoch index %0d, %0d to %0d expected", what, index, first_index, last_index));
  if (!irq_status[16])
    fail($sformatf("%s: IRQ_STATUS bit 16 clear after the stop", what));
  note($sformatf("%s: sequence count +%0d, index %0d samples on", what, later[55:48] - earlier[55:48],
                 index - longint'(earlier[47:0])));
endtask

// Write a channel's context words, all but POS
task automatic write_context(input int channel);
  for (int w = 0; w < W_POS; w++)
    cpu_write(ctx_address(channel, w), setup_ctx[w]);
endtask

// Drive smp_valid low for lanes 3 to 9 of the next slot
task automatic invalid_lanes();
  int slot;

  @(posedge smp_clk);
  #(2.0);
  while (driven_index() % 16 != 3) begin
    @(posedge smp_clk);
    #(2.0);
  end
  slot = driven_index() / 16;
  smp_valid_low = 1'b1;
  repeat (7) @(posedge smp_clk);
  #(2.0);
  smp_valid_low = 1'b0;
  note($sformatf("gap: lanes 3 to 9 of slot %0d invalid", slot));
endtask

// Check a channel's gap flag and length
task automatic check_gap_flag(input string what, input int channel, input bit flagged, input int length);
  logic [63:0] status;
  logic [63:0] lost;

  cpu_read(REG_CHAN_STATUS + 24'(channel), status);
  cpu_read(REG_CHAN_LOST + 24'(channel), lost);
  if (status[FLAG_GAP] != flagged)
    fail($sformatf("%s: channel %0d gap flag %0d, %0d expected (CHAN_STATUS %016h)", what, channel,
                   status[FLAG_GAP], flagged, status));
  if (lost[47:32] != 16'(length))
    fail($sformatf("%s: channel %0d gap length %0d, %0d expected", what, channel, lost[47:32], length));
endtask

task automatic run_events();
  logic [63:0] errors_before;
  logic [63:0] errors_after;
  logic [63:0] irq_status;
  logic [63:0] epoch_before;
  logic [63:0] epoch_after;
  logic [63:0] wr_count;
  longint restart_index;
  int failures_before;
  real epoch_time;

  load_case("short");
  power_on();
  reset_scoreboard(16'h0);
  setup_epoch_period = '0;
  stream_done = 1'b0;
  start_stream(32'h4000_0000);
  #(20000.0);

  // Check that no ring error came with the power-on reset
  cpu_read(REG_IRQ_STATUS, irq_status);
  if (irq_status[19])
    fail("power-on: IRQ_STATUS bit 19 set before any malformed packet");

  // Start epochs, whose first one comes a period later
  cpu_write(REG_EPOCH_PERIOD, 64'd26000);

  // Malformed packets while the core is stopped
  failures_before = failures;
  for (int k = 1; k <= 6; k++) begin
    int count;

    count = (k == 6) ? 40 : k;
    cpu_read(REG_RING_ERRORS, errors_before);
    cpu_write(REG_IRQ_STATUS, 64'hF_FFFF);
    pm_stop(CORE);
    ring_acquire();
    for (int i = 0; i < count; i++)
      send_malformed(1 + (5 * i + k) % 13);
    ring_release();
    pm_start(CORE);
    cpu_read(REG_RING_ERRORS, errors_after);
    cpu_read(REG_IRQ_STATUS, irq_status);
    if (errors_after[15:0] != errors_before[15:0] + 16'(count))
      fail($sformatf("stopped ring errors: %0d packets added %0d to RING_ERRORS", count,
                     errors_after[15:0] - errors_before[15:0]));
    if (!irq_status[19])
      fail($sformatf("stopped ring errors: IRQ_STATUS bit 19 clear after %0d packets", count));
  end
  if (failures == failures_before)
    note("stopped ring errors: 1 to 5 and 40 packets during a core stop all counted");

  // A gap record before a later enable
  for (int c = 0; c < 5; c++)
    write_context(c);
  cpu_read(REG_WR_COUNT, wr_count);
  cpu_write(ctx_address(0, W_POS), {16'h0, 48'(wr_count[31:0] - 32'd5) << 4});
  cpu_write(REG_CHAN_ENABLE, 64'h1);
  #(8000.0);
  invalid_lanes();
  #(100000.0);
  cpu_read(REG_WR_COUNT, wr_count);
  for (int c = 1; c < 5; c++)
    cpu_write(ctx_address(c, W_POS), {16'h0, 48'(wr_count[31:0] - 32'd5) << 4});
  cpu_write(REG_CHAN_ENABLE, 64'h1F);
  #(20000.0);
  failures_before = failures;
  check_gap_flag("gap before the enable", 0, 1'b1, 1);
  for (int c = 1; c < 5; c++)
    check_gap_flag("gap before the enable", c, 1'b0, 0);
  if (failures == failures_before)
    note("gap before the enable: channel 0 crossed the record, channels 1 to 4 enabled after it are not flagged");

  // A gap record that arrives after the enable, before the channel's first block
  cpu_read(REG_WR_COUNT, wr_count);
  write_context(5);
  cpu_write(ctx_address(5, W_POS), {16'h0, 48'(wr_count[31:0] + 32'd40) << 4});
  cpu_write(REG_CHAN_ENABLE, 64'h3F);
  invalid_lanes();
  #(40000.0);
  failures_before = failures;
  check_gap_flag("gap after the enable", 5, 1'b0, 0);
  check_gap_flag("gap after the enable", 0, 1'b1, 1);
  if (failures == failures_before)
    note("gap after the enable: a record before the channel's first block is not flagged");

  // Two epochs during a core stop
  // Each stop starts 40 us before an epoch and ends 40 us after the next one, as the first epoch
  // seen fixes their times.
  wait_epoch(epoch_before);
  epoch_time = now_us();
  cpu_write(REG_IRQ_STATUS, 64'hF_FFFF);
  #((epoch_time + 960.0 - now_us()) * 1000.0);
  pm_stop(CORE);
  #((epoch_time + 2040.0 - now_us()) * 1000.0);
  pm_start(CORE);
  cpu_read(REG_EPOCH_INDEX, epoch_after);
  check_epochs("core stop", epoch_before, epoch_after, 2,
               longint'(epoch_before[47:0]) + longint'(2.0 * EPOCH_SAMPLES) - 8,
               longint'(epoch_before[47:0]) + longint'(2.0 * EPOCH_SAMPLES) + 8);

  // Two epochs while smp_clk is held behind a sample-side stop
  epoch_before = epoch_after;
  cpu_write(REG_IRQ_STATUS, 64'hF_FFFF);
  #((epoch_time + 2960.0 - now_us()) * 1000.0);
  pm_stop(SMP);
  smp_clock_on = 1'b0;
  #((epoch_time + 4040.0 - now_us()) * 1000.0);
  restart_index = longint'(captured_index());
  smp_clock_on = 1'b1;
  pm_start(SMP);
  cpu_read(REG_EPOCH_INDEX, epoch_after);
  check_epochs("smp_clk held", epoch_before, epoch_after, 2, restart_index, restart_index + 64);

  // Power on again with an odd number of ring error handshakes behind
  // Every toggle of a handshake must restart at 0 on both sides, or the core takes a count that was
  // never sent.
  failures_before = failures;
  power_on();
  #(5000.0);
  cpu_read(REG_IRQ_STATUS, irq_status);
  cpu_read(REG_RING_ERRORS, errors_after);
  if (irq_status[19] || errors_after[15:0] != 16'd0)
    fail($sformatf("power-on after ring errors: IRQ_STATUS bit 19 %0d, RING_ERRORS %0d", irq_status[19],
                   errors_after[15:0]));
  if (failures == failures_before)
    note("power-on after ring errors: no ring error taken");

  stream_done = 1'b1;
endtask
