// Registered reset stage

module reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic stage;

  assign clear_n = test_mode ? test_rst_n : arst_n;

  // Keep every region's stage, because synthesis merged the three core stages,
  // which share their inputs, into one register that drove the whole die.
  (* keep *)
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
    end else begin
      stage <= d;
    end
  end

  assign rst_n = test_mode ? test_rst_n : stage;

endmodule
