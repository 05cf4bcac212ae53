// Toggle and held data crossing

module toggle_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             src_toggle,
  input  logic [WIDTH-1:0] src_data,
  output logic             toggle,
  output logic [WIDTH-1:0] data,
  output logic             pulse
);

  logic seen;
  logic change;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (src_toggle),
    .q     (seen)
  );

  assign change = seen ^ toggle;

  // Capture the held word when the synchronized toggle moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      data   <= '0;
      pulse  <= 1'b0;
    end else begin
      toggle <= seen;
      pulse  <= change;
      if (change) begin
        data <= src_data;
      end
    end
  end

endmodule
