// Scan flush testbench

`timescale 1ns / 1ps

module flush_tb #(
  parameter int CHAINS = 24,
  parameter int CYCLES = 2048
);

  logic              core_clk = 1'b0;
  logic              smp_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              ref_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             result_file;
  int                result;

  // Shift mode: root gates open, resets on por_n, scan flops on scan_in
  l2corr dut (
    .core_clk       (core_clk),
    .irq            (),
    .smp_clk        (smp_clk),
    .smp_data       (4'b0),
    .smp_valid      (1'b0),
    .ring_clk       (ring_clk),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .ref_clk        (ref_clk),
    .pm_stop_req    (3'b0),
    .pm_stop_ack    (),
    .pm_soft_rst    (3'b0),
    .por_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pulse the four clocks 4 ns apart in every 40 ns cycle, so that a chain
  // that crossed a domain without a lockup would lose a bit here.
  task automatic shift_cycle();
    #4 core_clk = 1'b1;
    #4 smp_clk = 1'b1;
    #4 ring_clk = 1'b1;
    #4 ref_clk = 1'b1;
    #4 core_clk = 1'b0;
    #4 smp_clk = 1'b0;
    #4 ring_clk = 1'b0;
    #4 ref_clk = 1'b0;
    #4;
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "flush_tb: +pattern= and +result= are required");
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "flush_tb: cannot write %s", result_file);
    end

    // Let the root gates' latches settle
    repeat (2) shift_cycle();

    // Shift the pattern and record scan_out after every clock
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      shift_cycle();
      $fdisplay(result, "%b", scan_out);
    end

    $fclose(result);
    $display("flush_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
