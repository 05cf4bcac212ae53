// Saturating lane sum

module lane_sum #(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0][3:0] lane_value,
  input  logic [LANES-1:0]      head_mask,
  input  logic [LANES-1:0]      tail_mask,
  output logic signed [6:0]     head_sum,
  output logic [5:0]            head_low,
  output logic [5:0]            head_high,
  output logic signed [6:0]     tail_sum
);

  // A run of saturating adds is clamp(acc + sum, low bound + head_low, high bound - head_high).
  // The two margins are the runs started from each bound, which never reach the other bound.
  always_comb begin
    logic signed [7:0] sum;
    logic signed [7:0] low;
    logic signed [7:0] high;
    logic signed [7:0] rest;
    logic signed [7:0] value;

    sum = '0;
    low = '0;
    high = '0;
    rest = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = 8'(signed'(lane_value[lane]));
      if (head_mask[lane]) begin
        sum = sum + value;
        low = low + value;
        high = high - value;
        if (low < 0) begin
          low = '0;
        end
        if (high < 0) begin
          high = '0;
        end
      end
      if (tail_mask[lane]) begin
        rest = rest + value;
      end
    end
    head_sum = sum[6:0];
    head_low = low[5:0];
    head_high = high[5:0];
    tail_sum = rest[6:0];
  end

endmodule
