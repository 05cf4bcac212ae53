// Sample ring SRAM

module sram_ring (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,

  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_en,
  input  logic        b_hold,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_en && !b_hold),
    .B_WEN       (1'b0),
    .B_REN       (b_en && !b_hold),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Capture read data at the macro pins with no logic in between
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

endmodule
