// L2 semi-codeless correlator

module l2corr
  import l2corr_pkg::*;
(
  input  logic                   core_clk,
  output logic                   irq,

  input  logic                   smp_clk,
  input  logic [3:0]             smp_data,
  input  logic                   smp_valid,

  input  logic                   ring_clk,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame,

  input  logic                   ref_clk,
  input  logic [2:0]             pm_stop_req,
  output logic [2:0]             pm_stop_ack,
  input  logic [2:0]             pm_soft_rst,

  input  logic                   por_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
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
  logic core_reset_hold;
  logic smp_rst_n;
  logic ring_rst_n;

  // Stop handshake
  logic [2:0] stop_req_ref;
  logic [2:0] soft_rst_ref;
  logic [2:0] stopped_ref;
  logic       core_drain_req;
  logic       core_drain_done;
  logic       core_idle;
  logic       smp_drain_req;
  logic       smp_drain_done;
  logic       ring_drain_req;
  logic       ring_drain_done;
  logic       core_drain_toggle;
  logic       drain_toggle_ring;
  logic       ring_idle_ack;

  // Sample side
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

  // Sample side seen from the core
  logic [31:0] wr_count;
  logic        smp_out_of_reset;
  logic        smp_in_reset;
  logic        gap_valid;
  logic [47:0] gap_data;
  logic        gap_ready;
  logic        epoch_valid;
  logic [47:0] epoch_index_core;
  logic [7:0]  epoch_seq_core;
  logic [47:0] epoch_index;
  logic [7:0]  epoch_seq;

  // Time base
  logic [31:0] epoch_period;
  logic        epoch_period_toggle;
  logic [31:0] epoch_period_ref;

  // Ring requests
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

  // Channel control
  logic [CHANNELS-1:0] chan_enable;
  logic [CHANNELS-1:0] chan_busy;
  logic [CHANNELS-1:0] replay_busy;
  logic [CHANNELS-1:0] chan_pos_load;
  logic [47:0]         chan_pos_value;
  logic [CHANNELS-1:0] chan_restart;
  logic [CHANNELS-1:0] replay_cancel;
  logic                stat_req;
  logic [3:0]          stat_sel;
  logic                stat_valid;
  logic [47:0]         stat_pos;
  logic [7:0]          stat_flags;
  logic [15:0]         stat_gap_len;
  logic [31:0]         stat_lost_len;
  logic [7:0]          stat_seqs;
  logic [CHANNELS-1:0] stat_clear;
  logic                gap_event;
  logic                overrun_event;
  logic [27:0]         l1_if_rate;
  logic [27:0]         l2_if_rate;

  // Engines
  logic        blk_valid_0;
  logic [3:0]  blk_chan_0;
  logic [47:0] blk_pos_0;
  logic        blk_accept_0;
  logic        wb_done_0;
  logic [3:0]  wb_chan_0;
  logic [47:0] wb_pos_0;
  logic [7:0]  wb_seqs_0;
  logic        blk_valid_1;
  logic [3:0]  blk_chan_1;
  logic [47:0] blk_pos_1;
  logic        blk_accept_1;
  logic        wb_done_1;
  logic [3:0]  wb_chan_1;
  logic [47:0] wb_pos_1;
  logic [7:0]  wb_seqs_1;
  logic [1:0]  eng_busy;
  logic [1:0]  eng_swap_idle;
  logic [1:0]  eng_idle;
  logic        dump_event_0;
  logic [3:0]  dump_chan_0;
  logic        dump_event_1;
  logic [3:0]  dump_chan_1;
  logic        sched_idle;

  // Ring SRAM read ports
  logic        ring_l1_rd_en;
  logic [8:0]  ring_l1_rd_addr;
  logic [31:0] ring_l1_rd_data;
  logic        ring_l2_rd_en;
  logic [8:0]  ring_l2_rd_addr;
  logic [31:0] ring_l2_rd_data;

  // Context ports
  logic        ctx_0_req;
  logic        ctx_0_we;
  logic [7:0]  ctx_0_addr;
  logic [63:0] ctx_0_wdata;
  logic        ctx_0_gnt;
  logic        ctx_0_rvalid;
  logic [63:0] ctx_0_rdata;
  logic        ctx_1_req;
  logic        ctx_1_we;
  logic [7:0]  ctx_1_addr;
  logic [63:0] ctx_1_wdata;
  logic        ctx_1_gnt;
  logic        ctx_1_rvalid;
  logic [63:0] ctx_1_rdata;
  logic        ctx_b_req;
  logic        ctx_b_we;
  logic [7:0]  ctx_b_addr;
  logic [63:0] ctx_b_wdata;
  logic        ctx_b_gnt;
  logic        ctx_b_rvalid;
  logic [63:0] ctx_b_rdata;
  logic        ctx_r_req;
  logic        ctx_r_we;
  logic [7:0]  ctx_r_addr;
  logic [63:0] ctx_r_wdata;
  logic        ctx_r_gnt;
  logic        ctx_r_rvalid;
  logic [63:0] ctx_r_rdata;
  logic        ctx_mem_en;
  logic        ctx_mem_we;
  logic [7:0]  ctx_mem_addr;
  logic [63:0] ctx_mem_wdata;
  logic [63:0] ctx_mem_rdata;
  logic        ctx_idle;

  // Product ports
  logic        prod_0_valid;
  logic [3:0]  prod_0_chan;
  logic [31:0] prod_0_data;
  logic        prod_0_ready;
  logic        prod_1_valid;
  logic [3:0]  prod_1_chan;
  logic [31:0] prod_1_data;
  logic        prod_1_ready;
  logic        prod_r_req;
  logic [3:0]  prod_r_chan;
  logic [7:0]  prod_r_index;
  logic        prod_r_gnt;
  logic        prod_r_rvalid;
  logic [31:0] prod_r_rdata;
  logic        prod_b_req;
  logic [10:0] prod_b_addr;
  logic        prod_b_gnt;
  logic        prod_b_rvalid;
  logic [63:0] prod_b_rdata;
  logic        replay_kick;
  logic [3:0]  replay_kick_chan;
  logic [7:0]  replay_kick_oldest;
  logic        prod_mem_en    [4];
  logic        prod_mem_we    [4];
  logic [8:0]  prod_mem_addr  [4];
  logic [63:0] prod_mem_wdata [4];
  logic [63:0] prod_mem_mask  [4];
  logic [63:0] prod_mem_rdata [4];
  logic        prod_idle;
  logic        replay_idle;
  logic        bridge_idle;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Clocks, resets and stop control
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

  // Core drain is complete when every unit is idle
  assign core_idle = sched_idle & (&eng_idle) & ctx_idle & prod_idle & replay_idle & bridge_idle;

  always_ff @(posedge core_clk_gated or negedge core_rst_north_n) begin
    if (!core_rst_north_n) begin
      core_drain_done <= 1'b0;
    end else begin
      core_drain_done <= core_drain_req & core_idle;
    end
  end

  // Time base and power-manager pins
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

  // Sample capture and rings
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
    .b_en    (ring_l1_rd_en),
    .b_hold  (core_reset_hold),
    .b_addr  (ring_l1_rd_addr),
    .b_rdata (ring_l1_rd_data)
  );

  sram_ring u_ring_l2 (
    .a_clk   (smp_clk_gated),
    .a_en    (ring_wr_en),
    .a_addr  (ring_wr_addr),
    .a_wdata (ring_l2_wdata),
    .b_clk   (core_clk_gated),
    .b_rst_n (core_rst_smp_n),
    .b_en    (ring_l2_rd_en),
    .b_hold  (core_reset_hold),
    .b_addr  (ring_l2_rd_addr),
    .b_rdata (ring_l2_rd_data)
  );

  // Sample side into the core
  gray_sync #(
    .WIDTH (32)
  ) u_wr_count_sync (
    .clk     (core_clk_gated),
    .rst_n   (core_por_rst_n),
    .gray_in (wr_gray),
    .count   (wr_count)
  );

  sync_cell u_sync_smp_reset (
    .clk   (core_clk_gated),
    .rst_n (core_por_rst_n),
    .d     (smp_rst_n),
    .q     (smp_out_of_reset)
  );

  assign smp_in_reset = !smp_out_of_reset;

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
    .pop       (gap_ready && !core_reset_hold)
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

  // Register ring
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

  // Correlator engines and ring reader
  corr_core u_corr_core (
    .clk             (core_clk_gated),
    .rst_n           (core_rst_north_n),
    .blk_valid_0     (blk_valid_0),
    .blk_chan_0      (blk_chan_0),
    .blk_pos_0       (blk_pos_0),
    .blk_accept_0    (blk_accept_0),
    .wb_done_0       (wb_done_0),
    .wb_chan_0       (wb_chan_0),
    .wb_pos_0        (wb_pos_0),
    .wb_l2_offset_0  (),
    .wb_dump_0       (),
    .wb_snap_0       (),
    .wb_seqs_0       (wb_seqs_0),
    .blk_valid_1     (blk_valid_1),
    .blk_chan_1      (blk_chan_1),
    .blk_pos_1       (blk_pos_1),
    .blk_accept_1    (blk_accept_1),
    .wb_done_1       (wb_done_1),
    .wb_chan_1       (wb_chan_1),
    .wb_pos_1        (wb_pos_1),
    .wb_l2_offset_1  (),
    .wb_dump_1       (),
    .wb_snap_1       (),
    .wb_seqs_1       (wb_seqs_1),
    .epoch_index     (epoch_index),
    .epoch_seq       (epoch_seq),
    .ctx_0_req       (ctx_0_req),
    .ctx_0_we        (ctx_0_we),
    .ctx_0_addr      (ctx_0_addr),
    .ctx_0_wdata     (ctx_0_wdata),
    .ctx_0_gnt       (ctx_0_gnt),
    .ctx_0_rvalid    (ctx_0_rvalid),
    .ctx_0_rdata     (ctx_0_rdata),
    .ctx_1_req       (ctx_1_req),
    .ctx_1_we        (ctx_1_we),
    .ctx_1_addr      (ctx_1_addr),
    .ctx_1_wdata     (ctx_1_wdata),
    .ctx_1_gnt       (ctx_1_gnt),
    .ctx_1_rvalid    (ctx_1_rvalid),
    .ctx_1_rdata     (ctx_1_rdata),
    .prod_0_valid    (prod_0_valid),
    .prod_0_chan     (prod_0_chan),
    .prod_0_data     (prod_0_data),
    .prod_0_ready    (prod_0_ready),
    .prod_1_valid    (prod_1_valid),
    .prod_1_chan     (prod_1_chan),
    .prod_1_data     (prod_1_data),
    .prod_1_ready    (prod_1_ready),
    .dump_event_0    (dump_event_0),
    .dump_chan_0     (dump_chan_0),
    .dump_event_1    (dump_event_1),
    .dump_chan_1     (dump_chan_1),
    .eng_busy        (eng_busy),
    .eng_swap_idle   (eng_swap_idle),
    .eng_idle        (eng_idle),
    .ring_l1_rd_en   (ring_l1_rd_en),
    .ring_l1_rd_addr (ring_l1_rd_addr),
    .ring_l1_rd_data (ring_l1_rd_data),
    .ring_l2_rd_en   (ring_l2_rd_en),
    .ring_l2_rd_addr (ring_l2_rd_addr),
    .ring_l2_rd_data (ring_l2_rd_data),
    .wr_count        (wr_count)
  );

  // Channel scheduling
  scheduler u_scheduler (
    .clk            (core_clk_gated),
    .rst_n          (core_rst_north_n),
    .por_rst_n      (core_por_rst_n),
    .reset_hold     (core_reset_hold),
    .chan_enable    (chan_enable),
    .chan_busy      (chan_busy),
    .replay_busy    (replay_busy),
    .chan_pos_load  (chan_pos_load),
    .chan_pos_value (chan_pos_value),
    .wr_count       (wr_count),
    .smp_in_reset   (smp_in_reset),
    .gap_valid      (gap_valid),
    .gap_start      (gap_data[47:16]),
    .gap_len        (gap_data[15:0]),
    .gap_ready      (gap_ready),
    .epoch_valid    (epoch_valid),
    .epoch_index_in (epoch_index_core),
    .epoch_seq_in   (epoch_seq_core),
    .epoch_index    (epoch_index),
    .epoch_seq      (epoch_seq),
    .blk_valid_0    (blk_valid_0),
    .blk_chan_0     (blk_chan_0),
    .blk_pos_0      (blk_pos_0),
    .blk_accept_0   (blk_accept_0),
    .wb_done_0      (wb_done_0),
    .wb_chan_0      (wb_chan_0),
    .wb_pos_0       (wb_pos_0),
    .wb_seqs_0      (wb_seqs_0),
    .blk_valid_1    (blk_valid_1),
    .blk_chan_1     (blk_chan_1),
    .blk_pos_1      (blk_pos_1),
    .blk_accept_1   (blk_accept_1),
    .wb_done_1      (wb_done_1),
    .wb_chan_1      (wb_chan_1),
    .wb_pos_1       (wb_pos_1),
    .wb_seqs_1      (wb_seqs_1),
    .drain_req      (core_drain_req),
    .sched_idle     (sched_idle),
    .stat_req       (stat_req),
    .stat_sel       (stat_sel),
    .stat_valid     (stat_valid),
    .stat_pos       (stat_pos),
    .stat_flags     (stat_flags),
    .stat_gap_len   (stat_gap_len),
    .stat_lost_len  (stat_lost_len),
    .stat_seqs      (stat_seqs),
    .stat_clear     (stat_clear),
    .gap_event      (gap_event),
    .overrun_event  (overrun_event)
  );

  // Context store
  ctx_store u_ctx_store (
    .clk          (core_clk_gated),
    .rst_n        (core_rst_north_n),
    .ctx_0_req    (ctx_0_req),
    .ctx_0_we     (ctx_0_we),
    .ctx_0_addr   (ctx_0_addr),
    .ctx_0_wdata  (ctx_0_wdata),
    .ctx_0_gnt    (ctx_0_gnt),
    .ctx_0_rvalid (ctx_0_rvalid),
    .ctx_0_rdata  (ctx_0_rdata),
    .ctx_1_req    (ctx_1_req),
    .ctx_1_we     (ctx_1_we),
    .ctx_1_addr   (ctx_1_addr),
    .ctx_1_wdata  (ctx_1_wdata),
    .ctx_1_gnt    (ctx_1_gnt),
    .ctx_1_rvalid (ctx_1_rvalid),
    .ctx_1_rdata  (ctx_1_rdata),
    .ctx_b_req    (ctx_b_req),
    .ctx_b_we     (ctx_b_we),
    .ctx_b_addr   (ctx_b_addr),
    .ctx_b_wdata  (ctx_b_wdata),
    .ctx_b_gnt    (ctx_b_gnt),
    .ctx_b_rvalid (ctx_b_rvalid),
    .ctx_b_rdata  (ctx_b_rdata),
    .ctx_r_req    (ctx_r_req),
    .ctx_r_we     (ctx_r_we),
    .ctx_r_addr   (ctx_r_addr),
    .ctx_r_wdata  (ctx_r_wdata),
    .ctx_r_gnt    (ctx_r_gnt),
    .ctx_r_rvalid (ctx_r_rvalid),
    .ctx_r_rdata  (ctx_r_rdata),
    .mem_en       (ctx_mem_en),
    .mem_we       (ctx_mem_we),
    .mem_addr     (ctx_mem_addr),
    .mem_wdata    (ctx_mem_wdata),
    .mem_rdata    (ctx_mem_rdata),
    .idle         (ctx_idle)
  );

  sram_ctx u_ctx (
    .clk       (core_clk_gated),
    .rst_n     (core_rst_north_n),
    .mem_en    (ctx_mem_en),
    .mem_hold  (core_reset_hold),
    .mem_we    (ctx_mem_we),
    .mem_addr  (ctx_mem_addr),
    .mem_wdata (ctx_mem_wdata),
    .mem_rdata (ctx_mem_rdata)
  );

  // Product buffer
  product_buffer u_product_buffer (
    .clk                (core_clk_gated),
    .rst_n              (core_rst_west_n),
    .prod_0_valid       (prod_0_valid),
    .prod_0_chan        (prod_0_chan),
    .prod_0_data        (prod_0_data),
    .prod_0_ready       (prod_0_ready),
    .prod_1_valid       (prod_1_valid),
    .prod_1_chan        (prod_1_chan),
    .prod_1_data        (prod_1_data),
    .prod_1_ready       (prod_1_ready),
    .prod_r_req         (prod_r_req),
    .prod_r_chan        (prod_r_chan),
    .prod_r_index       (prod_r_index),
    .prod_r_gnt         (prod_r_gnt),
    .prod_r_rvalid      (prod_r_rvalid),
    .prod_r_rdata       (prod_r_rdata),
    .prod_b_req         (prod_b_req),
    .prod_b_addr        (prod_b_addr),
    .prod_b_gnt         (prod_b_gnt),
    .prod_b_rvalid      (prod_b_rvalid),
    .prod_b_rdata       (prod_b_rdata),
    .chan_restart       (chan_restart),
    .replay_kick        (replay_kick),
    .replay_kick_chan   (replay_kick_chan),
    .replay_kick_oldest (replay_kick_oldest),
    .mem_0_en           (prod_mem_en[0]),
    .mem_0_we           (prod_mem_we[0]),
    .mem_0_addr         (prod_mem_addr[0]),
    .mem_0_wdata        (prod_mem_wdata[0]),
    .mem_0_mask         (prod_mem_mask[0]),
    .mem_0_rdata        (prod_mem_rdata[0]),
    .mem_1_en           (prod_mem_en[1]),
    .mem_1_we           (prod_mem_we[1]),
    .mem_1_addr         (prod_mem_addr[1]),
    .mem_1_wdata        (prod_mem_wdata[1]),
    .mem_1_mask         (prod_mem_mask[1]),
    .mem_1_rdata        (prod_mem_rdata[1]),
    .mem_2_en           (prod_mem_en[2]),
    .mem_2_we           (prod_mem_we[2]),
    .mem_2_addr         (prod_mem_addr[2]),
    .mem_2_wdata        (prod_mem_wdata[2]),
    .mem_2_mask         (prod_mem_mask[2]),
    .mem_2_rdata        (prod_mem_rdata[2]),
    .mem_3_en           (prod_mem_en[3]),
    .mem_3_we           (prod_mem_we[3]),
    .mem_3_addr         (prod_mem_addr[3]),
    .mem_3_wdata        (prod_mem_wdata[3]),
    .mem_3_mask         (prod_mem_mask[3]),
    .mem_3_rdata        (prod_mem_rdata[3]),
    .idle               (prod_idle)
  );

  sram_prod u_prod0 (
    .clk       (core_clk_gated),
    .rst_n     (core_rst_west_n),
    .mem_en    (prod_mem_en[0]),
    .mem_hold  (core_reset_hold),
    .mem_we    (prod_mem_we[0]),
    .mem_addr  (prod_mem_addr[0]),
    .mem_wdata (prod_mem_wdata[0]),
    .mem_mask  (prod_mem_mask[0]),
    .mem_rdata (prod_mem_rdata[0])
  );

  sram_prod u_prod1 (
    .clk       (core_clk_gated),
    .rst_n     (core_rst_west_n),
    .mem_en    (prod_mem_en[1]),
    .mem_hold  (core_reset_hold),
    .mem_we    (prod_mem_we[1]),
    .mem_addr  (prod_mem_addr[1]),
    .mem_wdata (prod_mem_wdata[1]),
    .mem_mask  (prod_mem_mask[1]),
    .mem_rdata (prod_mem_rdata[1])
  );

  sram_prod u_prod2 (
    .clk       (core_clk_gated),
    .rst_n     (core_rst_west_n),
    .mem_en    (prod_mem_en[2]),
    .mem_hold  (core_reset_hold),
    .mem_we    (prod_mem_we[2]),
    .mem_addr  (prod_mem_addr[2]),
    .mem_wdata (prod_mem_wdata[2]),
    .mem_mask  (prod_mem_mask[2]),
    .mem_rdata (prod_mem_rdata[2])
  );

  sram_prod u_prod3 (
    .clk       (core_clk_gated),
    .rst_n     (core_rst_west_n),
    .mem_en    (prod_mem_en[3]),
    .mem_hold  (core_reset_hold),
    .mem_we    (prod_mem_we[3]),
    .mem_addr  (prod_mem_addr[3]),
    .mem_wdata (prod_mem_wdata[3]),
    .mem_mask  (prod_mem_mask[3]),
    .mem_rdata (prod_mem_rdata[3])
  );

  // Carrier-loop replay
  replay u_replay (
    .clk                (core_clk_gated),
    .rst_n              (core_rst_west_n),
    .replay_kick        (replay_kick),
    .replay_kick_chan   (replay_kick_chan),
    .replay_kick_oldest (replay_kick_oldest),
    .chan_enable        (chan_enable),
    .replay_cancel      (replay_cancel),
    .replay_busy        (replay_busy),
    .ctx_r_req          (ctx_r_req),
    .ctx_r_we           (ctx_r_we),
    .ctx_r_addr         (ctx_r_addr),
    .ctx_r_wdata        (ctx_r_wdata),
    .ctx_r_gnt          (ctx_r_gnt),
    .ctx_r_rvalid       (ctx_r_rvalid),
    .ctx_r_rdata        (ctx_r_rdata),
    .prod_r_req         (prod_r_req),
    .prod_r_chan        (prod_r_chan),
    .prod_r_index       (prod_r_index),
    .prod_r_gnt         (prod_r_gnt),
    .prod_r_rvalid      (prod_r_rvalid),
    .prod_r_rdata       (prod_r_rdata),
    .l1_if_rate         (l1_if_rate),
    .l2_if_rate         (l2_if_rate),
    .drain_req          (core_drain_req),
    .idle               (replay_idle)
  );

  // Register bridge
  reg_bridge u_reg_bridge (
    .clk                 (core_clk_gated),
    .rst_n               (core_rst_west_n),
    .por_rst_n           (core_por_rst_n),
    .reset_hold          (core_reset_hold),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .served_toggle       (served_toggle),
    .rsp_rdata           (rsp_rdata),
    .rsp_status          (rsp_status),
    .drain_req           (core_drain_req),
    .core_ready          (core_ready),
    .chan_enable         (chan_enable),
    .chan_pos_load       (chan_pos_load),
    .chan_pos_value      (chan_pos_value),
    .chan_restart        (chan_restart),
    .replay_cancel       (replay_cancel),
    .chan_busy           (chan_busy),
    .replay_busy         (replay_busy),
    .ctx_b_req           (ctx_b_req),
    .ctx_b_we            (ctx_b_we),
    .ctx_b_addr          (ctx_b_addr),
    .ctx_b_wdata         (ctx_b_wdata),
    .ctx_b_gnt           (ctx_b_gnt),
    .ctx_b_rvalid        (ctx_b_rvalid),
    .ctx_b_rdata         (ctx_b_rdata),
    .prod_b_req          (prod_b_req),
    .prod_b_addr         (prod_b_addr),
    .prod_b_gnt          (prod_b_gnt),
    .prod_b_rvalid       (prod_b_rvalid),
    .prod_b_rdata        (prod_b_rdata),
    .l1_if_rate          (l1_if_rate),
    .l2_if_rate          (l2_if_rate),
    .epoch_period        (epoch_period),
    .epoch_period_toggle (epoch_period_toggle),
    .epoch_index         (epoch_index_core),
    .epoch_seq           (epoch_seq_core),
    .epoch_valid         (epoch_valid),
    .wr_count            (wr_count),
    .stat_req            (stat_req),
    .stat_sel            (stat_sel),
    .stat_clear          (stat_clear),
    .stat_valid          (stat_valid),
    .stat_pos            (stat_pos),
    .stat_flags          (stat_flags),
    .stat_gap_len        (stat_gap_len),
    .stat_lost_len       (stat_lost_len),
    .stat_seqs           (stat_seqs),
    .gap_pop             (gap_valid & gap_ready),
    .gap_start           (gap_data[47:16]),
    .gap_len             (gap_data[15:0]),
    .gap_event           (gap_event),
    .overrun_event       (overrun_event),
    .dump_event_0        (dump_event_0),
    .dump_chan_0         (dump_chan_0),
    .dump_event_1        (dump_event_1),
    .dump_chan_1         (dump_chan_1),
    .ring_error_valid    (ring_error_valid),
    .ring_error_count    (ring_error_count),
    .eng_busy            (eng_busy),
    .eng_swap_idle       (eng_swap_idle),
    .irq                 (irq),
    .idle                (bridge_idle)
  );

endmodule
