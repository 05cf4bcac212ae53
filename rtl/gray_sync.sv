// Gray pointer crossing

module gray_sync #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] binary;

  sync_cell #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray_in),
    .q     (gray)
  );

  // Convert to binary as a prefix XOR
  // The log-step form keeps the conversion to five XOR levels at 32 bits, where the plain
  // most-significant-first chain is 31 levels deep.
  always_comb begin
    binary = gray;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= binary;
    end
  end

endmodule
