// P code generator step

module p_code_step (
  input  logic [12:1] x1a,
  input  logic [12:1] x1b,
  input  logic [12:1] x2a,
  input  logic [12:1] x2b,
  input  logic [11:0] x1a_count,
  input  logic [11:0] x2a_count,
  output logic        chip,
  output logic [12:1] x1a_next,
  output logic [12:1] x1b_next,
  output logic [12:1] x2a_next,
  output logic [12:1] x2b_next,
  output logic [11:0] x1a_count_next,
  output logic [11:0] x2a_count_next
);

  // Initial and final states, stage 12 at the left
  localparam logic [12:1] X1A_INIT = 12'b001001001000;
  localparam logic [12:1] X1B_INIT = 12'b010101010100;
  localparam logic [12:1] X2A_INIT = 12'b100100100101;
  localparam logic [12:1] X2B_INIT = 12'b010101010100;
  localparam logic [12:1] X1A_LAST = 12'b000100100100;
  localparam logic [12:1] X1B_LAST = 12'b001010101010;
  localparam logic [12:1] X2A_LAST = 12'b110010010010;
  localparam logic [12:1] X2B_LAST = 12'b001010101010;

  // Cycle counts of the X1A and X2A registers
  localparam logic [11:0] LAST_CYCLE = 12'd3749;
  localparam logic [11:0] X2_HOLD_FIRST = 12'd3750;
  localparam logic [11:0] X2_HOLD_LAST = 12'd3786;

  logic [12:1] x1a_shift;
  logic [12:1] x1b_shift;
  logic [12:1] x2a_shift;
  logic [12:1] x2b_shift;
  logic        x1a_end;
  logic        x1b_end;
  logic        x2a_end;
  logic        x2b_end;
  logic        x1_last_cycle;
  logic        x2_last_cycle;
  logic        x2_hold;

  assign chip = x1a[12] ^ x1b[12] ^ x2a[12] ^ x2b[12];

  // Shift each register once
  assign x1a_shift = {x1a[11:1], x1a[6] ^ x1a[8] ^ x1a[11] ^ x1a[12]};
  assign x1b_shift = {x1b[11:1], x1b[1] ^ x1b[2] ^ x1b[5] ^ x1b[8] ^ x1b[9] ^ x1b[10] ^ x1b[11] ^ x1b[12]};
  assign x2a_shift = {x2a[11:1], x2a[1] ^ x2a[3] ^ x2a[4] ^ x2a[5] ^ x2a[7] ^ x2a[8] ^ x2a[9] ^ x2a[10] ^ x2a[11] ^ x2a[12]};
  assign x2b_shift = {x2b[11:1], x2b[2] ^ x2b[3] ^ x2b[4] ^ x2b[8] ^ x2b[9] ^ x2b[12]};

  assign x1a_end = (x1a == X1A_LAST);
  assign x1b_end = (x1b == X1B_LAST);
  assign x2a_end = (x2a == X2A_LAST);
  assign x2b_end = (x2b == X2B_LAST);
  assign x1_last_cycle = (x1a_count == LAST_CYCLE);
  assign x2_last_cycle = (x2a_count == LAST_CYCLE);
  assign x2_hold = (x2a_count >= X2_HOLD_FIRST);

  // Advance X1, X1B waits in its last state for the X1 epoch
  always_comb begin
    x1a_next = x1a_shift;
    x1b_next = x1b_shift;
    x1a_count_next = x1a_count;
    if (x1b_end) begin
      x1b_next = x1_last_cycle ? x1b : X1B_INIT;
    end
    if (x1a_end) begin
      x1a_next = X1A_INIT;
      x1a_count_next = x1_last_cycle ? 12'd0 : x1a_count + 12'd1;
      if (x1_last_cycle) begin
        x1b_next = X1B_INIT;
      end
    end
  end

  // Advance X2, both halves wait 37 chips at the end of the X2 period
  always_comb begin
    x2a_next = x2a_shift;
    x2b_next = x2b_shift;
    x2a_count_next = x2a_count;
    if (x2b_end) begin
      x2b_next = x2_last_cycle ? x2b : X2B_INIT;
    end
    if (x2_hold) begin
      x2a_next = x2a;
      x2b_next = x2b;
      x2a_count_next = x2a_count + 12'd1;
      if (x2a_count == X2_HOLD_LAST) begin
        x2a_next = X2A_INIT;
        x2b_next = X2B_INIT;
        x2a_count_next = 12'd0;
      end
    end else if (x2a_end) begin
      x2a_next = x2_last_cycle ? x2a : X2A_INIT;
      x2a_count_next = x2a_count + 12'd1;
    end
  end

endmodule
