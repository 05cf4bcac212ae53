// Sample ring reader

module ring_reader
  import l2corr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [31:0]                  wr_count,

  // Engine 0
  input  logic                         pf_start_0,
  input  logic [47:0]                  pf_pos_l1_0,
  input  logic [47:0]                  pf_pos_l2_0,
  output logic                         smp_ready_0,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l1_sign_0,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l1_mag_0,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l2_sign_0,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l2_mag_0,
  input  logic                         smp_take_0,
  input  logic [2:0]                   smp_take_count_0,
  input  logic                         smp_swap_0,

  // Engine 1
  input  logic                         pf_start_1,
  input  logic [47:0]                  pf_pos_l1_1,
  input  logic [47:0]                  pf_pos_l2_1,
  output logic                         smp_ready_1,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l1_sign_1,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l1_mag_1,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l2_sign_1,
  output logic [SAMPLES_PER_CYCLE-1:0] smp_l2_mag_1,
  input  logic                         smp_take_1,
  input  logic [2:0]                   smp_take_count_1,
  input  logic                         smp_swap_1,

  // Ring port B
  output logic                         l1_rd_en,
  output logic [8:0]                   l1_rd_addr,
  input  logic [31:0]                  l1_rd_data,
  output logic                         l2_rd_en,
  output logic [8:0]                   l2_rd_addr,
  input  logic [31:0]                  l2_rd_data
);

  localparam int S = SAMPLES_PER_CYCLE;

  logic [1:0]          l1_ready;
  logic [1:0]          l2_ready;
  logic [1:0][S-1:0]   l1_sign;
  logic [1:0][S-1:0]   l1_mag;
  logic [1:0][S-1:0]   l2_sign;
  logic [1:0][S-1:0]   l2_mag;

  ring_band_reader u_l1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pf_start       ({pf_start_1, pf_start_0}),
    .pf_pos         ({pf_pos_l1_1, pf_pos_l1_0}),
    .smp_take       ({smp_take_1, smp_take_0}),
    .smp_take_count ({smp_take_count_1, smp_take_count_0}),
    .smp_swap       ({smp_swap_1, smp_swap_0}),
    .smp_ready      (l1_ready),
    .smp_sign       (l1_sign),
    .smp_mag        (l1_mag),
    .rd_en          (l1_rd_en),
    .rd_addr        (l1_rd_addr),
    .rd_data        (l1_rd_data)
  );

  ring_band_reader u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pf_start       ({pf_start_1, pf_start_0}),
    .pf_pos         ({pf_pos_l2_1, pf_pos_l2_0}),
    .smp_take       ({smp_take_1, smp_take_0}),
    .smp_take_count ({smp_take_count_1, smp_take_count_0}),
    .smp_swap       ({smp_swap_1, smp_swap_0}),
    .smp_ready      (l2_ready),
    .smp_sign       (l2_sign),
    .smp_mag        (l2_mag),
    .rd_en          (l2_rd_en),
    .rd_addr        (l2_rd_addr),
    .rd_data        (l2_rd_data)
  );

  // Check that every block starts on written slots
  // A read at or past the write count returns the word written 512 slots earlier, which no port shows.
  function automatic logic written(input logic [35:0] position);
    return $signed(wr_count - 32'((position + 36'(BLOCK_SAMPLES - 1)) >> 4)) > 0;
  endfunction

  always_ff @(posedge clk) begin
    if (pf_start_0) begin
      assert (written(pf_pos_l1_0[35:0]) && written(pf_pos_l2_0[35:0]));
    end
    if (pf_start_1) begin
      assert (written(pf_pos_l1_1[35:0]) && written(pf_pos_l2_1[35:0]));
    end
  end

  assign smp_ready_0 = l1_ready[0] && l2_ready[0];
  assign smp_ready_1 = l1_ready[1] && l2_ready[1];
  assign smp_l1_sign_0 = l1_sign[0];
  assign smp_l1_mag_0 = l1_mag[0];
  assign smp_l2_sign_0 = l2_sign[0];
  assign smp_l2_mag_0 = l2_mag[0];
  assign smp_l1_sign_1 = l1_sign[1];
  assign smp_l1_mag_1 = l1_mag[1];
  assign smp_l2_sign_1 = l2_sign[1];
  assign smp_l2_mag_1 = l2_mag[1];

endmodule
