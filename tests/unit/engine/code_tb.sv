// P and C/A code generator check

module code_tb;

  logic [12:1] x1a;
  logic [12:1] x1b;
  logic [12:1] x2a;
  logic [12:1] x2b;
  logic [11:0] x1a_count;
  logic [11:0] x2a_count;
  logic        p_chip;
  logic [12:1] x1a_next;
  logic [12:1] x1b_next;
  logic [12:1] x2a_next;
  logic [12:1] x2b_next;
  logic [11:0] x1a_count_next;
  logic [11:0] x2a_count_next;
  logic [10:1] g1;
  logic [10:1] g2;
  logic        ca_chip;
  logic        ca_previous;
  logic [10:1] g1_next;
  logic [10:1] g2_next;
  int          errors;

  p_code_step u_p (
    .x1a            (x1a),
    .x1b            (x1b),
    .x2a            (x2a),
    .x2b            (x2b),
    .x1a_count      (x1a_count),
    .x2a_count      (x2a_count),
    .ahead          ('0),
    .chip           (p_chip),
    .x1a_next       (x1a_next),
    .x1b_next       (x1b_next),
    .x2a_next       (x2a_next),
    .x2b_next       (x2b_next),
    .x1a_count_next (x1a_count_next),
    .x2a_count_next (x2a_count_next),
    .ahead_next     ()
  );

  ca_code_step u_ca (
    .g1            (g1),
    .g2            (g2),
    .chip          (ca_chip),
    .previous_chip (ca_previous),
    .g1_next       (g1_next),
    .g2_next       (g2_next)
  );

  localparam logic [12:1] X1A_INIT = 12'b001001001000;
  localparam logic [12:1] X1B_INIT = 12'b010101010100;
  localparam logic [12:1] X2A_INIT = 12'b100100100101;
  localparam logic [12:1] X2B_INIT = 12'b010101010100;
  localparam logic [12:1] X2A_LAST = 12'b110010010010;
  localparam logic [12:1] X2B_LAST = 12'b001010101010;

  // First 12 P chips and first 10 C/A chips (octal), IS-GPS-200 Table 3-Ia
  localparam logic [11:0] P_FIRST [6] = '{12'o4444, 12'o4000, 12'o4222, 12'o4333, 12'o4377, 12'o4355};
  localparam logic [9:0]  CA_FIRST [6] = '{10'o1440, 10'o1620, 10'o1710, 10'o1744, 10'o1133, 10'o1455};

  // G2 register after the PRN's delay (5, 6, 7, 8, 17 and 18 chips)
  localparam logic [10:1] G2_START [6] = '{10'b0011011111, 10'b0001101111, 10'b0000110111,
                                           10'b0000011011, 10'b0110100100, 10'b0011010010};

  task automatic step_p();
    #1;
    x1a = x1a_next;
    x1b = x1b_next;
    x2a = x2a_next;
    x2b = x2b_next;
    x1a_count = x1a_count_next;
    x2a_count = x2a_count_next;
    #1;
  endtask

  initial begin
    logic [11:0] p_bits;
    logic [9:0]  ca_bits;
    logic        previous;
    longint      chips;
    longint      x1b_at_last;

    errors = 0;

    // Start of week, X2 still in the hold that ends the previous X2 period
    for (int prn = 1; prn <= 6; prn++) begin
      x1a = X1A_INIT;
      x1b = X1B_INIT;
      x1a_count = 12'd0;
      x2a = X2A_LAST;
      x2b = X2B_LAST;
      x2a_count = 12'(3787 - prn);
      for (int chip = 0; chip < 12; chip++) begin
        #1;
        p_bits[11 - chip] = p_chip;
        step_p();
      end
      $display("P   PRN %0d first chips %o, table %o", prn, p_bits, P_FIRST[prn - 1]);
      if (p_bits != P_FIRST[prn - 1]) begin
        errors++;
      end
    end

    // C/A chips and the recovered previous chip
    for (int prn = 1; prn <= 6; prn++) begin
      g1 = '1;
      g2 = G2_START[prn - 1];
      previous = 1'bx;
      for (int chip = 0; chip < 10; chip++) begin
        #1;
        ca_bits[9 - chip] = ca_chip;
        if (chip > 0 && ca_previous != previous) begin
          $display("C/A PRN %0d chip %0d: previous chip %0d, expected %0d", prn, chip, ca_previous, previous);
          errors++;
        end
        previous = ca_chip;
        g1 = g1_next;
        g2 = g2_next;
      end
      $display("C/A PRN %0d first chips %o, table %o", prn, ca_bits, CA_FIRST[prn - 1]);
      if (ca_bits != CA_FIRST[prn - 1]) begin
        errors++;
      end
    end

    // Run one whole X1 period and one whole X2 period
    x1a = X1A_INIT;
    x1b = X1B_INIT;
    x1a_count = 12'd0;
    x2a = X2A_INIT;
    x2b = X2B_INIT;
    x2a_count = 12'd0;
    chips = 0;
    x1b_at_last = 0;
    $display("running one X1 period (15345000 chips) and one X2 period (15345037 chips)");
    do begin
      if (x1b == 12'b001010101010) begin
        x1b_at_last++;
      end
      step_p();
      chips++;
      if (chips % 4000000 == 0) begin
        $display("  %0d chips", chips);
      end
    end while (!(x1a == X1A_INIT && x1b == X1B_INIT && x1a_count == 12'd0) && chips < 16000000);
    $display("X1 period %0d chips, X1B in its last state for %0d chips", chips, x1b_at_last);
    if (chips != 15345000 || x1b_at_last != 344 + 3748) begin
      errors++;
    end
    while (!(x2a == X2A_INIT && x2b == X2B_INIT && x2a_count == 12'd0) && chips < 16000000) begin
      step_p();
      chips++;
    end
    $display("X2 period %0d chips", chips);
    if (chips != 15345037) begin
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
