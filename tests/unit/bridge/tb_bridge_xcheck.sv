// Reset value check of bridge and replay outputs

`timescale 1ns / 1ps

module tb_bridge_xcheck;
  import l2corr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  int   errors = 0;
  logic request_toggle = 1'b0;

  // Replay outputs
  logic [CHANNELS-1:0] replay_busy;
  logic                ctx_r_req;
  logic                ctx_r_we;
  logic [7:0]          ctx_r_addr;
  logic [63:0]         ctx_r_wdata;
  logic                prod_r_req;
  logic [3:0]          prod_r_chan;
  logic [7:0]          prod_r_index;
  logic                replay_idle;

  // Bridge outputs
  logic                served_toggle;
  logic [63:0]         rsp_rdata;
  logic [2:0]          rsp_status;
  logic                core_ready;
  logic                bridge_idle;
  logic [CHANNELS-1:0] chan_enable;
  logic [CHANNELS-1:0] chan_pos_load;
  logic [47:0]         chan_pos_value;
  logic [CHANNELS-1:0] chan_restart;
  logic [CHANNELS-1:0] replay_cancel;
  logic                ctx_b_req;
  logic                ctx_b_we;
  logic [7:0]          ctx_b_addr;
  logic [63:0]         ctx_b_wdata;
  logic                prod_b_req;
  logic [10:0]         prod_b_addr;
  logic [27:0]         l1_if_rate;
  logic [27:0]         l2_if_rate;
  logic [31:0]         epoch_period;
  logic                epoch_period_toggle;
  logic                stat_req;
  logic [3:0]          stat_sel;
  logic [CHANNELS-1:0] stat_clear;
  logic                irq;

  always #4 clk = ~clk;

  replay u_replay (
    .clk                (clk),
    .rst_n              (rst_n),
    .replay_kick        (1'b0),
    .replay_kick_chan   (4'd0),
    .replay_kick_oldest (8'd0),
    .chan_enable        (chan_enable),
    .replay_cancel      (replay_cancel),
    .replay_busy        (replay_busy),
    .ctx_r_req          (ctx_r_req),
    .ctx_r_we           (ctx_r_we),
    .ctx_r_addr         (ctx_r_addr),
    .ctx_r_wdata        (ctx_r_wdata),
    .ctx_r_gnt          (1'b0),
    .ctx_r_rvalid       (1'b0),
    .ctx_r_rdata        (64'd0),
    .prod_r_req         (prod_r_req),
    .prod_r_chan        (prod_r_chan),
    .prod_r_index       (prod_r_index),
    .prod_r_gnt         (1'b0),
    .prod_r_rvalid      (1'b0),
    .prod_r_rdata       (32'd0),
    .l1_if_rate         (l1_if_rate),
    .l2_if_rate         (l2_if_rate),
    .drain_req          (1'b0),
    .idle               (replay_idle)
  );

  reg_bridge u_reg_bridge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .por_rst_n           (por_rst_n),
    .req_toggle          (request_toggle),
    .req_write           (1'b0),
    .req_addr            (24'd0),
    .req_wdata           (64'd0),
    .served_toggle       (served_toggle),
    .rsp_rdata           (rsp_rdata),
    .rsp_status          (rsp_status),
    .drain_req           (1'b0),
    .core_ready          (core_ready),
    .idle                (bridge_idle),
    .chan_enable         (chan_enable),
    .chan_pos_load       (chan_pos_load),
    .chan_pos_value      (chan_pos_value),
    .chan_restart        (chan_restart),
    .replay_cancel       (replay_cancel),
    .chan_busy           ('0),
    .replay_busy         (replay_busy),
    .ctx_b_req           (ctx_b_req),
    .ctx_b_we            (ctx_b_we),
    .ctx_b_addr          (ctx_b_addr),
    .ctx_b_wdata         (ctx_b_wdata),
    .ctx_b_gnt           (1'b0),
    .ctx_b_rvalid        (1'b0),
    .ctx_b_rdata         (64'd0),
    .prod_b_req          (prod_b_req),
    .prod_b_addr         (prod_b_addr),
    .prod_b_gnt          (1'b0),
    .prod_b_rvalid       (1'b0),
    .prod_b_rdata        (64'd0),
    .l1_if_rate          (l1_if_rate),
    .l2_if_rate          (l2_if_rate),
    .epoch_period        (epoch_period),
    .epoch_period_toggle (epoch_period_toggle),
    .epoch_valid         (1'b0),
    .epoch_index         (48'd0),
    .epoch_seq           (8'd0),
    .wr_count            (32'd0),
    .stat_req            (stat_req),
    .stat_sel            (stat_sel),
    .stat_clear          (stat_clear),
    .stat_valid          (1'b0),
    .stat_pos            (48'd0),
    .stat_flags          (8'd0),
    .stat_gap_len        (16'd0),
    .stat_lost_len       (32'd0),
    .stat_seqs           (8'd0),
    .gap_pop             (1'b0),
    .gap_start           (32'd0),
    .gap_len             (16'd0),
    .gap_event           (1'b0),
    .overrun_event       (1'b0),
    .dump_event_0        (1'b0),
    .dump_chan_0         (4'd0),
    .dump_event_1        (1'b0),
    .dump_chan_1         (4'd0),
    .ring_error_valid    (1'b0),
    .ring_error_count    (16'd0),
    .reset_hold          (1'b0),
    .eng_busy            (2'b00),
    .eng_swap_idle       (2'b00),
    .irq                 (irq)
  );

  // Collect every control output
  wire [255:0] controls = {replay_busy, ctx_r_req, ctx_r_we, prod_r_req, replay_idle, served_toggle, rsp_status,
                           core_ready, bridge_idle, chan_enable, chan_pos_load, chan_restart, replay_cancel,
                           ctx_b_req, ctx_b_we, prod_b_req, epoch_period_toggle, stat_req, stat_clear, irq};

  initial begin
    // Feed an unknown request toggle to show that the check can fail
    if ($test$plusargs("unknown_request")) request_toggle = 1'bx;
    #3;
    if (^controls === 1'bx) $display("tb_bridge_xcheck: outputs unknown before reset, as expected");
    #20;
    por_rst_n = 1'b1;
    #20;
    rst_n = 1'b1;
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        errors++;
        $display("tb_bridge_xcheck: unknown control output in cycle %0d: %b", n, controls);
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d cycles with unknown outputs", errors);
    $finish;
  end

endmodule
