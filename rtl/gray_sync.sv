// Gray pointer crossing

module gray_sync #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count
);

  localparam int PART = 8;
  localparam int PARTS = (WIDTH + PART - 1) / PART;

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] part_binary;
  logic [WIDTH-1:0] part_held;
  logic [WIDTH-1:0] binary;
  logic             upper_parity;

  sync_cell #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray_in),
    .q     (gray)
  );

  // Convert each 8-bit part on its own
  // The conversion takes two cycles. Synthesis maps a prefix XOR for area into one chain
  // of gates, so a 16-bit half still missed the core period after placement; an 8-bit
  // part is a chain of at most eight gates.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      part_binary[bit_index] = 1'b0;
      for (int upper = bit_index; upper < WIDTH && upper < (bit_index / PART + 1) * PART; upper++) begin
        part_binary[bit_index] = part_binary[bit_index] ^ gray[upper];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_held <= '0;
    end else begin
      part_held <= part_binary;
    end
  end

  // Correct each part by the parity of the parts above it
  // The parity of a part is its lowest converted bit.
  always_comb begin
    upper_parity = 1'b0;
    binary = part_held;
    for (int part = PARTS - 1; part >= 0; part--) begin
      for (int bit_index = part * PART; bit_index < WIDTH && bit_index < (part + 1) * PART; bit_index++) begin
        binary[bit_index] = part_held[bit_index] ^ upper_parity;
      end
      upper_parity = upper_parity ^ part_held[part * PART];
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
