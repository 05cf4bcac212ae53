// Clocking and crossing testbench

module clocking_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2corr_pkg::*;

  // Clock and pin state
  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ref_clk = 1'b0;
  logic       por_n = 1'b1;
  logic       test_mode = 1'b0;
  logic [2:0] pm_stop_req = '0;
  logic [2:0] pm_soft_rst = '0;
  logic [2:0] pm_stop_ack;
  logic [3:0] smp_data = '0;
  logic       smp_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic       smp_running = 1'b0;

  int errors = 0;

  // Internal wiring
  logic core_clk_gated;
  logic smp_clk_gated;
  logic ring_clk_gated;
  logic ref_clk_gated;
  logic core_por_rst_n;
  logic smp_por_rst_n;
  logic ring_por_rst_n;
  logic ref_rst_n;
  logic core_rst_north_n;
  logic core_rst_west_n;
  logic core_rst_smp_n;
  logic smp_rst_n;
  logic ring_rst_n;
  logic [2:0] stop_req_ref;
  logic [2:0] soft_rst_ref;
  logic [2:0] stopped_ref;
  logic core_drain_req;
  logic core_drain_done;
  logic smp_drain_req;
  logic smp_drain_done;
  logic ring_drain_req;
  logic ring_drain_done;
  logic core_drain_toggle;
  logic drain_toggle_ring;
  logic ring_idle_ack;

  logic        ring_wr_en;
  logic [8:0]  ring_wr_addr;
  logic [31:0] ring_l1_wdata;
  logic [31:0] ring_l2_wdata;
  logic [31:0] wr_gray;
  logic        gap_push;
  logic [47:0] gap_record;
  logic        gap_full;
  logic        epoch_toggle_ref;
  logic [7:0]  epoch_step_ref;
  logic        epoch_ack_ref;
  logic        epoch_ack_core;
  logic        epoch_toggle_smp;
  logic [47:0] epoch_index_smp;
  logic [7:0]  epoch_seq_smp;
  logic [31:0] wr_count;
  logic        gap_valid;
  logic [47:0] gap_data;
  logic        gap_ready;
  logic        epoch_valid;
  logic [47:0] epoch_index_core;
  logic [7:0]  epoch_seq_core;
  logic [31:0] epoch_period = '0;
  logic        epoch_period_toggle = 1'b0;
  logic [31:0] epoch_period_ref;

  logic        req_toggle_ring;
  logic        req_write_ring;
  logic [23:0] req_addr_ring;
  logic [63:0] req_wdata_ring;
  logic        req_toggle;
  logic        req_write;
  logic [23:0] req_addr;
  logic [63:0] req_wdata;
  logic        served_toggle;
  logic [63:0] rsp_rdata;
  logic [2:0]  rsp_status;
  logic        served_toggle_ring;
  logic [63:0] rsp_rdata_ring;
  logic [2:0]  rsp_status_ring;
  logic        core_ready;
  logic        core_ready_ring;
  logic        core_out_of_reset_ring;
  logic        ring_error_toggle_ring;
  logic [15:0] ring_error_count_ring;
  logic        ring_error_ack;
  logic        ring_error_valid;
  logic [15:0] ring_error_count;
  logic        core_reset_hold;
  logic [31:0] ring_l1_rd_data;
  logic [31:0] ring_l2_rd_data;
  logic        ring_rd_en = 1'b0;
  logic [8:0]  ring_rd_addr = '0;

  // Units under test
  clock_reset_ctrl u_clock_reset (
    .core_clk          (core_clk),
    .smp_clk           (smp_clk),
    .ring_clk          (ring_clk),
    .ref_clk           (ref_clk),
    .por_n             (por_n),
    .test_mode         (test_mode),
    .stop_req_ref      (stop_req_ref),
    .soft_rst_ref      (soft_rst_ref),
    .stopped_ref       (stopped_ref),
    .core_drain_done   (core_drain_done),
    .smp_drain_done    (smp_drain_done),
    .ring_drain_done   (ring_drain_done),
    .core_drain_req    (core_drain_req),
    .smp_drain_req     (smp_drain_req),
    .ring_drain_req    (ring_drain_req),
    .core_drain_toggle (core_drain_toggle),
    .core_drain_echo   (ring_idle_ack),
    .core_clk_gated    (core_clk_gated),
    .smp_clk_gated     (smp_clk_gated),
    .ring_clk_gated    (ring_clk_gated),
    .ref_clk_gated     (ref_clk_gated),
    .core_por_rst_n    (core_por_rst_n),
    .smp_por_rst_n     (smp_por_rst_n),
    .ring_por_rst_n    (ring_por_rst_n),
    .ref_rst_n         (ref_rst_n),
    .core_rst_north_n  (core_rst_north_n),
    .core_rst_west_n   (core_rst_west_n),
    .core_rst_smp_n    (core_rst_smp_n),
    .core_reset_hold   (core_reset_hold),
    .smp_rst_n         (smp_rst_n),
    .ring_rst_n        (ring_rst_n)
  );

  timebase u_timebase (
    .clk          (ref_clk_gated),
    .rst_n        (ref_rst_n),
    .pm_stop_req  (pm_stop_req),
    .pm_soft_rst  (pm_soft_rst),
    .pm_stop_ack  (pm_stop_ack),
    .stop_req_ref (stop_req_ref),
    .soft_rst_ref (soft_rst_ref),
    .stopped_ref  (stopped_ref),
    .epoch_period (epoch_period_ref),
    .epoch_ack    (epoch_ack_ref),
    .epoch_toggle (epoch_toggle_ref),
    .epoch_step   (epoch_step_ref)
  );

  toggle_sync #(
    .WIDTH (32)
  ) u_period_sync (
    .clk        (ref_clk_gated),
    .rst_n      (ref_rst_n),
    .src_toggle (epoch_period_toggle),
    .src_data   (epoch_period),
    .toggle     (),
    .data       (epoch_period_ref),
    .pulse      ()
  );

  smp_capture u_smp_capture (
    .clk_free         (smp_clk),
    .clk_gated        (smp_clk_gated),
    .por_rst_n        (smp_por_rst_n),
    .rst_n            (smp_rst_n),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .drain_req        (smp_drain_req),
    .drain_done       (smp_drain_done),
    .ring_wr_en       (ring_wr_en),
    .ring_wr_addr     (ring_wr_addr),
    .ring_l1_wdata    (ring_l1_wdata),
    .ring_l2_wdata    (ring_l2_wdata),
    .wr_gray          (wr_gray),
    .gap_push         (gap_push),
    .gap_record       (gap_record),
    .gap_full         (gap_full),
    .epoch_toggle_ref (epoch_toggle_ref),
    .epoch_step_ref   (epoch_step_ref),
    .epoch_ack_ref    (epoch_ack_ref),
    .epoch_toggle     (epoch_toggle_smp),
    .epoch_index      (epoch_index_smp),
    .epoch_seq        (epoch_seq_smp),
    .epoch_ack        (epoch_ack_core)
  );

  sram_ring u_ring_l1 (
    .a_clk   (smp_clk_gated),
    .a_en    (ring_wr_en),
    .a_addr  (ring_wr_addr),
    .a_wdata (ring_l1_wdata),
    .b_clk   (core_clk_gated),
    .b_rst_n (core_rst_smp_n),
    .b_en    (ring_rd_en),
    .b_hold  (core_reset_hold),
    .b_addr  (ring_rd_addr),
    .b_rdata (ring_l1_rd_data)
  );

  sram_ring u_ring_l2 (
    .a_clk   (smp_clk_gated),
    .a_en    (ring_wr_en),
    .a_addr  (ring_wr_addr),
    .a_wdata (ring_l2_wdata),
    .b_clk   (core_clk_gated),
    .b_rst_n (core_rst_smp_n),
    .b_en    (ring_rd_en),
    .b_hold  (core_reset_hold),
    .b_addr  (ring_rd_addr),
    .b_rdata (ring_l2_rd_data)
  );

  gray_sync #(
    .WIDTH (32)
  ) u_wr_count_sync (
    .clk     (core_clk_gated),
    .rst_n   (core_por_rst_n),
    .gray_in (wr_gray),
    .count   (wr_count)
  );

  gap_fifo #(
    .WIDTH (48)
  ) u_gap_fifo (
    .wr_clk    (smp_clk),
    .wr_rst_n  (smp_por_rst_n),
    .push      (gap_push),
    .push_data (gap_record),
    .full      (gap_full),
    .rd_clk    (core_clk_gated),
    .rd_rst_n  (core_por_rst_n),
    .valid     (gap_valid),
    .data      (gap_data),
    .pop       (gap_ready)
  );

  toggle_sync #(
    .WIDTH (56)
  ) u_epoch_sync (
    .clk        (core_clk_gated),
    .rst_n      (core_por_rst_n),
    .src_toggle (epoch_toggle_smp),
    .src_data   ({epoch_seq_smp, epoch_index_smp}),
    .toggle     (epoch_ack_core),
    .data       ({epoch_seq_core, epoch_index_core}),
    .pulse      (epoch_valid)
  );

  ring_slice u_ring_slice (
    .clk_free           (ring_clk),
    .clk_gated          (ring_clk_gated),
    .por_rst_n          (ring_por_rst_n),
    .rst_n              (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .req_toggle         (req_toggle_ring),
    .req_write          (req_write_ring),
    .req_addr           (req_addr_ring),
    .req_wdata          (req_wdata_ring),
    .served_toggle_sync (served_toggle_ring),
    .rsp_rdata          (rsp_rdata_ring),
    .rsp_status         (rsp_status_ring),
    .core_ready_sync    (core_ready_ring),
    .core_in_reset_sync (!core_out_of_reset_ring),
    .drain_req          (ring_drain_req),
    .drain_done         (ring_drain_done),
    .drain_toggle_sync  (drain_toggle_ring),
    .ring_idle_ack      (ring_idle_ack),
    .ring_error_toggle  (ring_error_toggle_ring),
    .ring_error_count   (ring_error_count_ring),
    .ring_error_ack     (ring_error_ack)
  );

  toggle_sync #(
    .WIDTH (89)
  ) u_req_sync (
    .clk        (core_clk_gated),
    .rst_n      (core_por_rst_n),
    .src_toggle (req_toggle_ring),
    .src_data   ({req_write_ring, req_addr_ring, req_wdata_ring}),
    .toggle     (req_toggle),
    .data       ({req_write, req_addr, req_wdata}),
    .pulse      ()
  );

  toggle_sync #(
    .WIDTH (67)
  ) u_rsp_sync (
    .clk        (ring_clk),
    .rst_n      (ring_por_rst_n),
    .src_toggle (served_toggle),
    .src_data   ({rsp_status, rsp_rdata}),
    .toggle     (served_toggle_ring),
    .data       ({rsp_status_ring, rsp_rdata_ring}),
    .pulse      ()
  );

  sync_cell u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_por_rst_n),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  sync_cell u_sync_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_por_rst_n),
    .d     (core_rst_west_n),
    .q     (core_out_of_reset_ring)
  );

  sync_cell u_sync_drain_toggle (
    .clk   (ring_clk),
    .rst_n (ring_por_rst_n),
    .d     (core_drain_toggle),
    .q     (drain_toggle_ring)
  );

  toggle_sync #(
    .WIDTH (16)
  ) u_ring_error_sync (
    .clk        (core_clk_gated),
    .rst_n      (core_por_rst_n),
    .src_toggle (ring_error_toggle_ring),
    .src_data   (ring_error_count_ring),
    .toggle     (ring_error_ack),
    .data       (ring_error_count),
    .pulse      (ring_error_valid)
  );

  // Clocks with unrelated phases
  initial begin
    #1.37;
    forever #4.3475 core_clk = !core_clk;
  end

  // Keep smp_clk still while por_n is low, as the front end does
  initial begin
    #3.11;
    forever begin
      #12.5;
      if (smp_running) begin
        smp_clk = !smp_clk;
      end
    end
  end

  initial begin
    #7.93;
    forever #20.0 ring_clk = !ring_clk;
  end

  initial begin
    #0.71;
    forever #19.2305 ref_clk = !ref_clk;
  end

  `include "clocking_core.svh"
  `include "clocking_samples.svh"
  `include "clocking_ring.svh"
  `include "clocking_tests.svh"

endmodule
