// P code generator step

module p_code_step #(
  parameter int LOOK = 1,
  parameter bit DECODE = 1
) (
  input  logic [12:1]          x1a,
  input  logic [12:1]          x1b,
  input  logic [12:1]          x2a,
  input  logic [12:1]          x2b,
  input  logic [11:0]          x1a_count,
  input  logic [11:0]          x2a_count,
  input  logic [7:0][LOOK-1:0] ahead,
  output logic                 chip,
  output logic [12:1]          x1a_next,
  output logic [12:1]          x1b_next,
  output logic [12:1]          x2a_next,
  output logic [12:1]          x2b_next,
  output logic [11:0]          x1a_count_next,
  output logic [11:0]          x2a_count_next,
  output logic [7:0][LOOK-1:0] ahead_next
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

  // Feedback taps
  localparam logic [12:1] X1A_TAPS = 12'b110010100000;
  localparam logic [12:1] X1B_TAPS = 12'b111110010011;
  localparam logic [12:1] X2A_TAPS = 12'b111111011101;
  localparam logic [12:1] X2B_TAPS = 12'b100110001110;

  // Cycle counts of the X1A and X2A registers
  localparam logic [11:0] LAST_CYCLE = 12'd3749;
  localparam logic [11:0] X2_HOLD_FIRST = 12'd3750;
  localparam logic [11:0] X2_HOLD_LAST = 12'd3786;

  // Lookahead flags: bit j of each row is the decode of the state j steps further on
  localparam int X1A_END = 0;
  localparam int X1B_END = 1;
  localparam int X2A_END = 2;
  localparam int X2B_END = 3;
  localparam int X1_LAST = 4;
  localparam int X2_LAST = 5;
  localparam int X2_HOLD = 6;
  localparam int X2_RELEASE = 7;

  // Step a register back by one shift, every feedback set includes stage 12
  function automatic logic [12:1] retreat(input logic [12:1] value, input logic [12:1] taps);
    logic [12:1] previous;
    previous = {1'b0, value[12:2]};
    previous[12] = value[1] ^ ^(previous & taps);
    return previous;
  endfunction

  function automatic logic [LOOK-1:0] states_before(input logic [12:1] value, input logic [12:1] last,
                                                    input logic [12:1] taps);
    logic [LOOK-1:0] match;
    logic [12:1]     target;
    target = last;
    for (int j = 0; j < LOOK; j++) begin
      match[j] = (value == target);
      target = retreat(target, taps);
    end
    return match;
  endfunction

  function automatic logic [LOOK-1:0] counts_before(input logic [11:0] value, input logic [11:0] target);
    logic [LOOK-1:0] match;
    for (int j = 0; j < LOOK; j++) begin
      match[j] = (value == target - 12'(j));
    end
    return match;
  endfunction

  function automatic logic [LOOK-1:0] counts_from(input logic [11:0] value, input logic [11:0] target);
    logic [LOOK-1:0] match;
    for (int j = 0; j < LOOK; j++) begin
      match[j] = (value >= target - 12'(j));
    end
    return match;
  endfunction

  // Flags of the fixed states a register can be reloaded with
  localparam logic [LOOK-1:0] X1A_INIT_AHEAD = states_before(X1A_INIT, X1A_LAST, X1A_TAPS);
  localparam logic [LOOK-1:0] X1B_INIT_AHEAD = states_before(X1B_INIT, X1B_LAST, X1B_TAPS);
  localparam logic [LOOK-1:0] X2A_INIT_AHEAD = states_before(X2A_INIT, X2A_LAST, X2A_TAPS);
  localparam logic [LOOK-1:0] X2B_INIT_AHEAD = states_before(X2B_INIT, X2B_LAST, X2B_TAPS);
  localparam logic [LOOK-1:0] COUNT_LAST_ZERO = counts_before(12'd0, LAST_CYCLE);
  localparam logic [LOOK-1:0] COUNT_HOLD_ZERO = counts_from(12'd0, X2_HOLD_FIRST);
  localparam logic [LOOK-1:0] COUNT_RELEASE_ZERO = counts_before(12'd0, X2_HOLD_LAST);

  // Decode the input state, or take the decodes carried from the previous step.
  // Carrying them keeps the equality compares out of the chain of steps.
  logic [7:0][LOOK-1:0] flags;

  always_comb begin
    if (DECODE) begin
      flags[X1A_END] = states_before(x1a, X1A_LAST, X1A_TAPS);
      flags[X1B_END] = states_before(x1b, X1B_LAST, X1B_TAPS);
      flags[X2A_END] = states_before(x2a, X2A_LAST, X2A_TAPS);
      flags[X2B_END] = states_before(x2b, X2B_LAST, X2B_TAPS);
      flags[X1_LAST] = counts_before(x1a_count, LAST_CYCLE);
      flags[X2_LAST] = counts_before(x2a_count, LAST_CYCLE);
      flags[X2_HOLD] = counts_from(x2a_count, X2_HOLD_FIRST);
      flags[X2_RELEASE] = counts_before(x2a_count, X2_HOLD_LAST);
    end else begin
      flags = ahead;
    end
  end

  logic        x1a_end;
  logic        x1b_end;
  logic        x2a_end;
  logic        x2b_end;
  logic        x1_last_cycle;
  logic        x2_last_cycle;
  logic        x2_hold;
  logic        x2_release;
  logic [12:1] x1a_shift;
  logic [12:1] x1b_shift;
  logic [12:1] x2a_shift;
  logic [12:1] x2b_shift;
  logic [LOOK-1:0] x1a_end_ahead;
  logic [LOOK-1:0] x1b_end_ahead;
  logic [LOOK-1:0] x2a_end_ahead;
  logic [LOOK-1:0] x2b_end_ahead;
  logic [LOOK-1:0] x1_last_ahead;
  logic [LOOK-1:0] x2_last_ahead;
  logic [LOOK-1:0] x2_hold_ahead;
  logic [LOOK-1:0] x2_release_ahead;

  assign x1a_end = flags[X1A_END][0];
  assign x1b_end = flags[X1B_END][0];
  assign x2a_end = flags[X2A_END][0];
  assign x2b_end = flags[X2B_END][0];
  assign x1_last_cycle = flags[X1_LAST][0];
  assign x2_last_cycle = flags[X2_LAST][0];
  assign x2_hold = flags[X2_HOLD][0];
  assign x2_release = flags[X2_RELEASE][0];

  assign chip = x1a[12] ^ x1b[12] ^ x2a[12] ^ x2b[12];

  assign ahead_next[X1A_END] = x1a_end_ahead;
  assign ahead_next[X1B_END] = x1b_end_ahead;
  assign ahead_next[X2A_END] = x2a_end_ahead;
  assign ahead_next[X2B_END] = x2b_end_ahead;
  assign ahead_next[X1_LAST] = x1_last_ahead;
  assign ahead_next[X2_LAST] = x2_last_ahead;
  assign ahead_next[X2_HOLD] = x2_hold_ahead;
  assign ahead_next[X2_RELEASE] = x2_release_ahead;

  // Shift each register once
  assign x1a_shift = {x1a[11:1], ^(x1a & X1A_TAPS)};
  assign x1b_shift = {x1b[11:1], ^(x1b & X1B_TAPS)};
  assign x2a_shift = {x2a[11:1], ^(x2a & X2A_TAPS)};
  assign x2b_shift = {x2b[11:1], ^(x2b & X2B_TAPS)};

  // Advance X1, X1B waits in its last state for the X1 epoch
  always_comb begin
    x1a_next = x1a_shift;
    x1b_next = x1b_shift;
    x1a_count_next = x1a_count;
    x1a_end_ahead = flags[X1A_END] >> 1;
    x1b_end_ahead = flags[X1B_END] >> 1;
    x1_last_ahead = flags[X1_LAST];
    if (x1b_end) begin
      x1b_next = x1_last_cycle ? x1b : X1B_INIT;
      x1b_end_ahead = x1_last_cycle ? flags[X1B_END] : X1B_INIT_AHEAD;
    end
    if (x1a_end) begin
      x1a_next = X1A_INIT;
      x1a_end_ahead = X1A_INIT_AHEAD;
      x1a_count_next = x1_last_cycle ? 12'd0 : x1a_count + 12'd1;
      x1_last_ahead = x1_last_cycle ? COUNT_LAST_ZERO : flags[X1_LAST] >> 1;
      if (x1_last_cycle) begin
        x1b_next = X1B_INIT;
        x1b_end_ahead = X1B_INIT_AHEAD;
      end
    end
  end

  // Advance X2, both halves wait 37 chips at the end of the X2 period
  always_comb begin
    x2a_next = x2a_shift;
    x2b_next = x2b_shift;
    x2a_count_next = x2a_count;
    x2a_end_ahead = flags[X2A_END] >> 1;
    x2b_end_ahead = flags[X2B_END] >> 1;
    x2_last_ahead = flags[X2_LAST];
    x2_hold_ahead = flags[X2_HOLD];
    x2_release_ahead = flags[X2_RELEASE];
    if (x2b_end) begin
      x2b_next = x2_last_cycle ? x2b : X2B_INIT;
      x2b_end_ahead = x2_last_cycle ? flags[X2B_END] : X2B_INIT_AHEAD;
    end
    if (x2_hold) begin
      x2a_next = x2a;
      x2b_next = x2b;
      x2a_end_ahead = flags[X2A_END];
      x2b_end_ahead = flags[X2B_END];
      x2a_count_next = x2a_count + 12'd1;
      x2_last_ahead = flags[X2_LAST] >> 1;
      x2_hold_ahead = flags[X2_HOLD] >> 1;
      x2_release_ahead = flags[X2_RELEASE] >> 1;
      if (x2_release) begin
        x2a_next = X2A_INIT;
        x2b_next = X2B_INIT;
        x2a_end_ahead = X2A_INIT_AHEAD;
        x2b_end_ahead = X2B_INIT_AHEAD;
        x2a_count_next = 12'd0;
        x2_last_ahead = COUNT_LAST_ZERO;
        x2_hold_ahead = COUNT_HOLD_ZERO;
        x2_release_ahead = COUNT_RELEASE_ZERO;
      end
    end else if (x2a_end) begin
      x2a_next = x2_last_cycle ? x2a : X2A_INIT;
      x2a_end_ahead = x2_last_cycle ? flags[X2A_END] : X2A_INIT_AHEAD;
      x2a_count_next = x2a_count + 12'd1;
      x2_last_ahead = flags[X2_LAST] >> 1;
      x2_hold_ahead = flags[X2_HOLD] >> 1;
      x2_release_ahead = flags[X2_RELEASE] >> 1;
    end
  end

endmodule
