// Correlator core

module corr_core
  import l2corr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Shared inputs
  input  logic [31:0]   wr_count,
  input  logic [47:0]   epoch_index,
  input  logic [7:0]    epoch_seq,

  // Engine 0 block assignment and writeback
  input  logic          blk_valid_0,
  input  logic [3:0]    blk_chan_0,
  input  logic [47:0]   blk_pos_0,
  output logic          blk_accept_0,
  output logic          wb_done_0,
  output logic [3:0]    wb_chan_0,
  output logic [47:0]   wb_pos_0,
  output logic [15:0]   wb_l2_offset_0,
  output logic          wb_dump_0,
  output logic          wb_snap_0,
  output logic [7:0]    wb_seqs_0,

  // Engine 0 context port
  output logic          ctx_0_req,
  output logic          ctx_0_we,
  output logic [7:0]    ctx_0_addr,
  output logic [63:0]   ctx_0_wdata,
  input  logic          ctx_0_gnt,
  input  logic          ctx_0_rvalid,
  input  logic [63:0]   ctx_0_rdata,

  // Engine 0 products
  output logic          prod_0_valid,
  output logic [3:0]    prod_0_chan,
  output logic [31:0]   prod_0_data,
  input  logic          prod_0_ready,

  // Engine 0 dumps
  output logic          dump_event_0,
  output logic [3:0]    dump_chan_0,

  // Engine 1 block assignment and writeback
  input  logic          blk_valid_1,
  input  logic [3:0]    blk_chan_1,
  input  logic [47:0]   blk_pos_1,
  output logic          blk_accept_1,
  output logic          wb_done_1,
  output logic [3:0]    wb_chan_1,
  output logic [47:0]   wb_pos_1,
  output logic [15:0]   wb_l2_offset_1,
  output logic          wb_dump_1,
  output logic          wb_snap_1,
  output logic [7:0]    wb_seqs_1,

  // Engine 1 context port
  output logic          ctx_1_req,
  output logic          ctx_1_we,
  output logic [7:0]    ctx_1_addr,
  output logic [63:0]   ctx_1_wdata,
  input  logic          ctx_1_gnt,
  input  logic          ctx_1_rvalid,
  input  logic [63:0]   ctx_1_rdata,

  // Engine 1 products
  output logic          prod_1_valid,
  output logic [3:0]    prod_1_chan,
  output logic [31:0]   prod_1_data,
  input  logic          prod_1_ready,

  // Engine 1 dumps
  output logic          dump_event_1,
  output logic [3:0]    dump_chan_1,

  // Engine status
  output logic [1:0]    eng_busy,
  output logic [1:0]    eng_swap_idle,
  output logic [1:0]    eng_idle,

  // Ring port B
  output logic          ring_l1_rd_en,
  output logic [8:0]    ring_l1_rd_addr,
  input  logic [31:0]   ring_l1_rd_data,
  output logic          ring_l2_rd_en,
  output logic [8:0]    ring_l2_rd_addr,
  input  logic [31:0]   ring_l2_rd_data
);

  localparam int S = SAMPLES_PER_CYCLE;

  logic         pf_start_0;
  logic [47:0]  pf_pos_l1_0;
  logic [47:0]  pf_pos_l2_0;
  logic         smp_ready_0;
  logic [S-1:0] smp_l1_sign_0;
  logic [S-1:0] smp_l1_mag_0;
  logic [S-1:0] smp_l2_sign_0;
  logic [S-1:0] smp_l2_mag_0;
  logic         smp_take_0;
  logic [2:0]   smp_take_count_0;
  logic         smp_swap_0;
  logic         pf_start_1;
  logic [47:0]  pf_pos_l1_1;
  logic [47:0]  pf_pos_l2_1;
  logic         smp_ready_1;
  logic [S-1:0] smp_l1_sign_1;
  logic [S-1:0] smp_l1_mag_1;
  logic [S-1:0] smp_l2_sign_1;
  logic [S-1:0] smp_l2_mag_1;
  logic         smp_take_1;
  logic [2:0]   smp_take_count_1;
  logic         smp_swap_1;

  engine #(
    .ENGINE_ID (0)
  ) u_engine0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .blk_valid      (blk_valid_0),
    .blk_chan       (blk_chan_0),
    .blk_pos        (blk_pos_0),
    .blk_accept     (blk_accept_0),
    .epoch_index    (epoch_index),
    .epoch_seq      (epoch_seq),
    .wb_done        (wb_done_0),
    .wb_chan        (wb_chan_0),
    .wb_pos         (wb_pos_0),
    .wb_l2_offset   (wb_l2_offset_0),
    .wb_dump        (wb_dump_0),
    .wb_snap        (wb_snap_0),
    .wb_seqs        (wb_seqs_0),
    .pf_start       (pf_start_0),
    .pf_pos_l1      (pf_pos_l1_0),
    .pf_pos_l2      (pf_pos_l2_0),
    .smp_ready      (smp_ready_0),
    .smp_l1_sign    (smp_l1_sign_0),
    .smp_l1_mag     (smp_l1_mag_0),
    .smp_l2_sign    (smp_l2_sign_0),
    .smp_l2_mag     (smp_l2_mag_0),
    .smp_take       (smp_take_0),
    .smp_take_count (smp_take_count_0),
    .smp_swap       (smp_swap_0),
    .ctx_req        (ctx_0_req),
    .ctx_we         (ctx_0_we),
    .ctx_addr       (ctx_0_addr),
    .ctx_wdata      (ctx_0_wdata),
    .ctx_gnt        (ctx_0_gnt),
    .ctx_rvalid     (ctx_0_rvalid),
    .ctx_rdata      (ctx_0_rdata),
    .prod_valid     (prod_0_valid),
    .prod_chan      (prod_0_chan),
    .prod_data      (prod_0_data),
    .prod_ready     (prod_0_ready),
    .busy           (eng_busy[0]),
    .swap_idle      (eng_swap_idle[0]),
    .idle           (eng_idle[0]),
    .dump_event     (dump_event_0),
    .dump_chan      (dump_chan_0)
  );

  engine #(
    .ENGINE_ID (1)
  ) u_engine1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .blk_valid      (blk_valid_1),
    .blk_chan       (blk_chan_1),
    .blk_pos        (blk_pos_1),
    .blk_accept     (blk_accept_1),
    .epoch_index    (epoch_index),
    .epoch_seq      (epoch_seq),
    .wb_done        (wb_done_1),
    .wb_chan        (wb_chan_1),
    .wb_pos         (wb_pos_1),
    .wb_l2_offset   (wb_l2_offset_1),
    .wb_dump        (wb_dump_1),
    .wb_snap        (wb_snap_1),
    .wb_seqs        (wb_seqs_1),
    .pf_start       (pf_start_1),
    .pf_pos_l1      (pf_pos_l1_1),
    .pf_pos_l2      (pf_pos_l2_1),
    .smp_ready      (smp_ready_1),
    .smp_l1_sign    (smp_l1_sign_1),
    .smp_l1_mag     (smp_l1_mag_1),
    .smp_l2_sign    (smp_l2_sign_1),
    .smp_l2_mag     (smp_l2_mag_1),
    .smp_take       (smp_take_1),
    .smp_take_count (smp_take_count_1),
    .smp_swap       (smp_swap_1),
    .ctx_req        (ctx_1_req),
    .ctx_we         (ctx_1_we),
    .ctx_addr       (ctx_1_addr),
    .ctx_wdata      (ctx_1_wdata),
    .ctx_gnt        (ctx_1_gnt),
    .ctx_rvalid     (ctx_1_rvalid),
    .ctx_rdata      (ctx_1_rdata),
    .prod_valid     (prod_1_valid),
    .prod_chan      (prod_1_chan),
    .prod_data      (prod_1_data),
    .prod_ready     (prod_1_ready),
    .busy           (eng_busy[1]),
    .swap_idle      (eng_swap_idle[1]),
    .idle           (eng_idle[1]),
    .dump_event     (dump_event_1),
    .dump_chan      (dump_chan_1)
  );

  ring_reader u_ring_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_count         (wr_count),
    .pf_start_0       (pf_start_0),
    .pf_pos_l1_0      (pf_pos_l1_0),
    .pf_pos_l2_0      (pf_pos_l2_0),
    .smp_ready_0      (smp_ready_0),
    .smp_l1_sign_0    (smp_l1_sign_0),
    .smp_l1_mag_0     (smp_l1_mag_0),
    .smp_l2_sign_0    (smp_l2_sign_0),
    .smp_l2_mag_0     (smp_l2_mag_0),
    .smp_take_0       (smp_take_0),
    .smp_take_count_0 (smp_take_count_0),
    .smp_swap_0       (smp_swap_0),
    .pf_start_1       (pf_start_1),
    .pf_pos_l1_1      (pf_pos_l1_1),
    .pf_pos_l2_1      (pf_pos_l2_1),
    .smp_ready_1      (smp_ready_1),
    .smp_l1_sign_1    (smp_l1_sign_1),
    .smp_l1_mag_1     (smp_l1_mag_1),
    .smp_l2_sign_1    (smp_l2_sign_1),
    .smp_l2_mag_1     (smp_l2_mag_1),
    .smp_take_1       (smp_take_1),
    .smp_take_count_1 (smp_take_count_1),
    .smp_swap_1       (smp_swap_1),
    .l1_rd_en         (ring_l1_rd_en),
    .l1_rd_addr       (ring_l1_rd_addr),
    .l1_rd_data       (ring_l1_rd_data),
    .l2_rd_en         (ring_l2_rd_en),
    .l2_rd_addr       (ring_l2_rd_addr),
    .l2_rd_data       (ring_l2_rd_data)
  );

endmodule
