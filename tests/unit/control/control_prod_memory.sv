// Product SRAM stand-in for unit benches

module control_prod_memory (
  input  logic        clk,
  input  logic        mem_en,
  input  logic        mem_we,
  input  logic [8:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_mask,
  output logic [63:0] mem_rdata
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(mem_en),
    .A_WEN(mem_en & mem_we),
    .A_REN(mem_en & ~mem_we),
    .A_ADDR(mem_addr),
    .A_DIN(mem_wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(mem_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Register read data as the wrapper does
  always_ff @(posedge clk) begin
    mem_rdata <= macro_dout;
  end

endmodule
