// l2corr top-level testbench

module l2corr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2corr_pkg::*;

  // Clock periods
  localparam real SMP_PERIOD = 25.0;
  localparam real REF_PERIOD = 38.461;
  localparam real RING_PERIOD = 40.0;
  real core_period = 8.695;

  // IRQ_STATUS and IRQ_MASK bits that exist: a dump bit per channel, then epoch, gap, overrun, ring error
  localparam logic [63:0] IRQ_BITS = 64'hF_0000 | ((64'd1 << CHANNELS) - 64'd1);

  // Largest lag of a block's oldest word at evaluation (ring less guard and dispatch allowance)
  localparam int LAG_LIMIT_WORDS = 506;

  // Ring status codes
  localparam logic [7:0] ST_NONE = 8'h00;
  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_DONE = 8'h02;
  localparam logic [7:0] ST_BUSY = 8'h03;
  localparam logic [7:0] ST_PENDING = 8'h04;
  localparam logic [7:0] ST_STOPPED = 8'h05;
  localparam logic [7:0] ST_RESET = 8'h06;
  localparam logic [7:0] ST_ERROR = 8'h07;
  localparam logic [7:0] ST_LOST = 8'hFF;

  // Register map
  localparam logic [23:0] REG_ID = 24'h000000;
  localparam logic [23:0] REG_CHAN_ENABLE = 24'h000001;
  localparam logic [23:0] REG_IRQ_STATUS = 24'h000002;
  localparam logic [23:0] REG_IRQ_MASK = 24'h000003;
  localparam logic [23:0] REG_L1_IF_RATE = 24'h000004;
  localparam logic [23:0] REG_L2_IF_RATE = 24'h000005;
  localparam logic [23:0] REG_EPOCH_PERIOD = 24'h000006;
  localparam logic [23:0] REG_EPOCH_INDEX = 24'h000007;
  localparam logic [23:0] REG_WR_COUNT = 24'h000008;
  localparam logic [23:0] REG_LOAD_BUSY = 24'h000009;
  localparam logic [23:0] REG_LOAD_TOTAL = 24'h00000A;
  localparam logic [23:0] REG_SWAP_MAX = 24'h00000B;
  localparam logic [23:0] REG_GAP_LAST = 24'h00000C;
  localparam logic [23:0] REG_RING_ERRORS = 24'h00000D;
  localparam logic [23:0] REG_CHAN_STATUS = 24'h000010;
  localparam logic [23:0] REG_CHAN_LOST = 24'h000020;
  localparam logic [23:0] REG_CTX = 24'h001000;
  localparam logic [23:0] REG_PROD = 24'h002000;
  localparam logic [63:0] ID_VALUE = 64'h4C32_434F_5252_0001;

  // Context words
  localparam int W_CMD_CPU = 0;
  localparam int W_CMD_REPLAY = 1;
  localparam int W_DUMP0 = 8;
  localparam int W_DUMP1 = 9;
  localparam int W_SNAP0 = 10;
  localparam int W_SNAP1 = 11;
  localparam int W_REPLAY0 = 12;
  localparam int W_CFG_CPU = 13;
  localparam int W_POS = 14;

  // Channel status flags
  localparam int FLAG_GAP = 56;
  localparam int FLAG_OVERRUN = 57;
  localparam int FLAG_BUSY = 58;
  localparam int FLAG_REPLAY_BUSY = 59;

  // Domains
  localparam int CORE = 0;
  localparam int SMP = 1;
  localparam int RING = 2;

  // Ports
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic irq;
  logic [3:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [2:0] pm_stop_req = '0;
  logic [2:0] pm_stop_ack;
  logic [2:0] pm_soft_rst = '0;
  logic por_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  l2corr dut (
    .core_clk       (core_clk),
    .irq            (irq),
    .smp_clk        (smp_clk),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ref_clk        (ref_clk),
    .pm_stop_req    (pm_stop_req),
    .pm_stop_ack    (pm_stop_ack),
    .pm_soft_rst    (pm_soft_rst),
    .por_n          (por_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name = "workload";
  int failures = 0;

  // Unknown-value check state, cycles checked per clock
  bit x_check_on = 1'b0;
  int x_checked_core = 0;
  int x_checked_smp = 0;
  int x_checked_ref = 0;
  int x_checked_ring = 0;
  int x_exempt_bytes = 0;

  `include "tb_report.svh"
  `include "tb_clocks.svh"
  `include "tb_ring.svh"
  `include "tb_power.svh"
  `include "tb_case.svh"
  `include "tb_score.svh"
  `include "tb_runs_main.svh"
  `include "tb_runs_reset.svh"
  `include "tb_runs_review.svh"
  `include "tb_runs_faults.svh"
  `include "tb_runs_events.svh"

  // Unknown values on control outputs
  // Every output is sampled in the middle of each cycle of the clock that times it, scan_out chain by chain
  // as in the shift constraints. Verilator has two states, so only a four-state simulator can fail these.
  localparam int SCAN_SMP = SCAN_CHAINS - 3;
  localparam int SCAN_RING = SCAN_CHAINS - 2;
  localparam int SCAN_REF = SCAN_CHAINS - 1;

  always @(negedge core_clk)
    if (x_check_on) begin
      x_checked_core++;
      if ($isunknown(irq))
        fail($sformatf("irq is %b", irq));
      if ($isunknown(scan_out[SCAN_SMP-1:0]))
        fail($sformatf("scan_out[%0d:0] is %b", SCAN_SMP - 1, scan_out[SCAN_SMP-1:0]));
    end

  always @(negedge smp_clk)
    if (x_check_on) begin
      x_checked_smp++;
      if ($isunknown(scan_out[SCAN_SMP]))
        fail($sformatf("scan_out[%0d] is %b", SCAN_SMP, scan_out[SCAN_SMP]));
    end

  // Fetched product data
  // A product word is read whole, and a slot that no product has reached yet holds whatever the SRAM powered
  // up with. Fetch data bytes of a product address are therefore counted instead of failed when they are X.
  // The scoreboard still fails every compared slot that reads X.
  int out_position = 0;
  bit out_was_frame = 1'b0;
  logic [7:0] out_destination = '0;
  logic [3:0] out_op = '0;
  logic [23:0] out_address = '0;

  function automatic bit product_fetch_byte();
    if (!out_was_frame || out_destination != RING_ID || out_op != 4'd3 || out_position < 5 || out_position > 12)
      return 1'b0;
    return out_address >= REG_PROD && out_address < REG_PROD + 24'd2048;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      out_position = out_was_frame ? out_position + 1 : 0;
      if (out_position == 0)
        out_destination = ring_out_data;
      if (out_position == 1)
        out_op = ring_out_data[3:0];
      if (out_position >= 2 && out_position <= 4)
        out_address[(4 - out_position)*8 +: 8] = ring_out_data;
    end
    out_was_frame = (ring_out_frame === 1'b1);

    if (x_check_on) begin
      x_checked_ring++;
      if ($isunknown(ring_out_frame))
        fail($sformatf("ring_out_frame is %b", ring_out_frame));
      if ($isunknown(ring_out_data)) begin
        if (product_fetch_byte())
          x_exempt_bytes++;
        else
          fail($sformatf("ring_out_data is %b", ring_out_data));
      end
      if ($isunknown(scan_out[SCAN_RING]))
        fail($sformatf("scan_out[%0d] is %b", SCAN_RING, scan_out[SCAN_RING]));
    end
  end

  always @(negedge ref_clk)
    if (x_check_on) begin
      x_checked_ref++;
      if ($isunknown(pm_stop_ack))
        fail($sformatf("pm_stop_ack is %b", pm_stop_ack));
      if ($isunknown(scan_out[SCAN_REF]))
        fail($sformatf("scan_out[%0d] is %b", SCAN_REF, scan_out[SCAN_REF]));
    end

  // Select and start the run
  initial begin
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("%s: core_clk period %0.3f ns", test_name, core_period);

    // Select the watchdog
    // The runs are chosen with if chains because Icarus cannot compare strings in a case statement.
    watchdog_us = 1200.0;
    if (test_name == "workload")
      watchdog_us = 9000.0;
    else if (test_name == "stop_restart" || test_name == "stop_restart_reset")
      watchdog_us = 3500.0;
    else if (test_name == "test_mode" || test_name == "delay_range" || test_name == "epoch_dump")
      watchdog_us = 2500.0;
    else if (test_name == "epoch_replay")
      watchdog_us = 5000.0;
    else if (test_name == "gaps" || test_name == "events")
      watchdog_us = 9500.0;
    else if (test_name == "review")
      watchdog_us = 11000.0;
    else if (test_name.substr(0, 4) == "fault")
      watchdog_us = 9000.0;

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog expired after %0.0f us in %s", watchdog_us, test_name);
        $finish;
      end
      begin
        if (test_name == "workload")
          run_workload();
        else if (test_name == "stop_restart")
          run_stop_restart();
        else if (test_name == "stop_restart_reset")
          run_stop_restart_reset();
        else if (test_name == "test_mode")
          run_test_mode();
        else if (test_name == "reset_core")
          run_reset_core();
        else if (test_name == "reset_smp")
          run_reset_smp();
        else if (test_name == "reset_ring")
          run_reset_ring();
        else if (test_name == "ring_access")
          run_ring_access();
        else if (test_name == "epoch_replay") begin
          run_epoch_replay();
          run_epoch_dump();
        end else if (test_name == "review") begin
          run_review();
          run_fault("faults");
        end else if (test_name == "gaps") begin
          run_gaps();
          run_events();
        end else if (test_name == "delay_range")
          run_delay_range();
        else if (test_name.substr(0, 4) == "fault")
          run_fault(test_name);
        else if (test_name == "epoch_dump")
          run_epoch_dump();
        else if (test_name == "events")
          run_events();
        else
          fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    join_none
  end

endmodule
