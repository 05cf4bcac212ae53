// l2corr top-level testbench

module l2corr_tb;
  import l2corr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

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
  bit x_check_on = 1'b0;

  `include "tb_report.svh"
  `include "tb_clocks.svh"
  `include "tb_ring.svh"
  `include "tb_power.svh"
  `include "tb_case.svh"
  `include "tb_score.svh"
  `include "tb_runs_main.svh"
  `include "tb_runs_reset.svh"
  `include "tb_runs_review.svh"

  // Unknown values on control outputs
  always @(negedge core_clk)
    if (x_check_on && $isunknown(irq))
      fail("irq is unknown");

  always @(negedge ring_clk)
    if (x_check_on && $isunknown({ring_out_frame, ring_out_data}))
      fail("ring_out is unknown");

  always @(negedge ref_clk)
    if (x_check_on && $isunknown(pm_stop_ack))
      fail("pm_stop_ack is unknown");

  // Select and start the run
  initial begin
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("%s: core_clk period %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":     watchdog_us = 9000.0;
      "stop_restart": watchdog_us = 3500.0;
      "epoch_replay": watchdog_us = 2500.0;
      "delay_range":  watchdog_us = 2500.0;
      "review":       watchdog_us = 3000.0;
      "gaps":         watchdog_us = 2000.0;
      default:        watchdog_us = 1200.0;
    endcase

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog expired after %0.0f us in %s", watchdog_us, test_name);
        $finish;
      end
      begin
        case (test_name)
          "workload":     run_workload();
          "stop_restart": run_stop_restart();
          "reset_core":   run_reset_core();
          "reset_smp":    run_reset_smp();
          "reset_ring":   run_reset_ring();
          "ring_access":  run_ring_access();
          "epoch_replay": run_epoch_replay();
          "review":       run_review();
          "gaps":         run_gaps();
          "delay_range":  run_delay_range();
          default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      end
    join_none
  end

endmodule
