// Gray pointer crossing

module gray_sync #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [WIDTH-1:0] gray;
  logic [HIGH-1:0]  high_binary;
  logic [HIGH-1:0]  high_held;
  logic             high_parity;
  logic [LOW-1:0]   low_gray;
  logic [LOW-1:0]   low_binary;

  sync_cell #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray_in),
    .q     (gray)
  );

  // Convert the upper half and keep its parity
  // The conversion takes two cycles. Synthesis maps a one-cycle 32-bit conversion for area
  // into a single chain of about 40 levels, which missed the core period after placement.
  always_comb begin
    high_binary = gray[WIDTH-1:LOW];
    for (int shift = 1; shift < HIGH; shift = shift * 2) begin
      high_binary = high_binary ^ (high_binary >> shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_held <= '0;
      high_parity <= 1'b0;
      low_gray <= '0;
    end else begin
      high_held <= high_binary;
      high_parity <= high_binary[0];
      low_gray <= gray[LOW-1:0];
    end
  end

  // Convert the lower half under the upper parity
  always_comb begin
    low_binary = low_gray;
    for (int shift = 1; shift < LOW; shift = shift * 2) begin
      low_binary = low_binary ^ (low_binary >> shift);
    end
    low_binary = low_binary ^ {LOW{high_parity}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= {high_held, low_binary};
    end
  end

endmodule
