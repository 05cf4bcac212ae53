// Context SRAM

module sram_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_en,
  input  logic        mem_hold,
  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic [63:0] mem_rdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_en && !mem_hold),
    .A_WEN       (mem_we),
    .A_REN       (!mem_we),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture read data at the macro pins with no logic in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= dout;
    end
  end

endmodule
