// Arctangent unit testbench

`timescale 1ns / 1ps

module tb_atan_cordic;

  localparam int VECTORS = 400;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [33:0] x_in = '0;
  logic signed [33:0] y_in = '0;
  logic               done;
  logic signed [15:0] angle;

  logic [35:0] vectors [3 * VECTORS];
  string       path;
  int          errors = 0;

  always #4 clk = ~clk;

  atan_cordic dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .x_in  (x_in),
    .y_in  (y_in),
    .done  (done),
    .angle (angle)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_atan_cordic: +vectors=FILE is required");
    end
    $readmemh(path, vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Run every vector and compare the angle
    for (int n = 0; n < VECTORS; n++) begin
      @(posedge clk);
      x_in <= vectors[3 * n][33:0];
      y_in <= vectors[3 * n + 1][33:0];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      while (!done) @(posedge clk);
      if (angle !== vectors[3 * n + 2][15:0]) begin
        errors++;
        $display("tb_atan_cordic: vector %0d x=%0d y=%0d angle %0d expected %0d", n,
                 $signed(vectors[3 * n][33:0]), $signed(vectors[3 * n + 1][33:0]), angle,
                 $signed(vectors[3 * n + 2][15:0]));
      end
      if (n % 100 == 99) $display("tb_atan_cordic: %0d vectors done, %0d errors", n + 1, errors);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d angle errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
