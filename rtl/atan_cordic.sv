// Vectoring arctangent

module atan_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [33:0] x_in,
  input  logic signed [33:0] y_in,
  output logic               done,
  output logic signed [15:0] angle
);

  typedef enum logic [1:0] {
    IDLE,
    FOLD,
    SCALE,
    ROTATE
  } state_t;

  state_t             state;
  logic signed [33:0] x;
  logic signed [33:0] y;
  logic signed [15:0] z;
  logic [3:0]         step;
  logic               zero;
  logic               fold;

  logic signed [19:0] x_short;
  logic signed [19:0] y_short;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [15:0] z_next;
  logic [15:0]        arctangent;
  logic               in_range;

  // Look up atan(2^-step) in units of 2^-16 cycle
  always_comb begin
    case (step)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  end

  // Check that both fit in 16 bits
  assign in_range = (x[33:15] == {19{x[15]}}) && (y[33:15] == {19{y[15]}});

  // Rotate by one micro-angle per cycle
  assign x_short = x[19:0];
  assign y_short = y[19:0];
  assign x_shifted = x_short >>> step;
  assign y_shifted = y_short >>> step;

  always_comb begin
    if (!y_short[19]) begin
      x_next = x_short + y_shifted;
      y_next = y_short - x_shifted;
      z_next = z + arctangent;
    end else begin
      x_next = x_short - y_shifted;
      y_next = y_short + x_shifted;
      z_next = z - arctangent;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      zero <= 1'b0;
      fold <= 1'b0;
      done <= 1'b0;
      angle <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            x <= x_in;
            y <= y_in;
            fold <= x_in[33];
            zero <= (x_in == '0) && (y_in == '0);
            z <= '0;
            step <= '0;
            state <= FOLD;
          end
        end

        // Fold the left half-plane onto the right one
        FOLD: begin
          if (fold) begin
            x <= -x;
            y <= -y;
          end
          state <= SCALE;
        end

        SCALE: begin
          if (in_range) begin
            state <= ROTATE;
          end else begin
            x <= x >>> 1;
            y <= y >>> 1;
          end
        end

        default: begin
          x <= 34'(x_next);
          y <= 34'(y_next);
          z <= z_next;
          step <= step + 4'd1;
          if (step == 4'd11) begin
            angle <= z_next & {16{!zero}};
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
