// Event handshake source

module event_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pending,
  input  logic [WIDTH-1:0] next_data,
  input  logic             ack_toggle,
  output logic             load,
  output logic             toggle,
  output logic [WIDTH-1:0] data
);

  logic acked;

  sync_cell u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (acked)
  );

  // Send only when the receiver has taken the last word
  // Events that come meanwhile wait in the unit's own count or latest word, so a receiver whose clock
  // stops loses none of them and the held word never moves while it can be captured.
  assign load = pending && (acked == toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      data   <= '0;
    end else if (load) begin
      toggle <= !toggle;
      data   <= next_data;
    end
  end

endmodule
