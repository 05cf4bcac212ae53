// Product rotator

module rotate_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [8:0]  in_cos,
  input  logic signed [8:0]  in_sin,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [25:0] out_re,
  output logic signed [25:0] out_im,
  output logic               busy
);

  logic               loaded;
  logic [1:0]         step;
  logic [3:0]         operand_tag;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [8:0]  operand_cos;
  logic signed [8:0]  operand_sin;

  logic               factor_valid;
  logic [1:0]         factor_step;
  logic [3:0]         factor_tag;
  logic signed [15:0] factor_data;
  logic signed [8:0]  factor_table;

  logic               product_valid;
  logic [1:0]         product_step;
  logic [3:0]         product_tag;
  logic signed [24:0] product;

  assign in_ready = !loaded || (step == 2'd3);

  // Hold one operand set for four multiplies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      step <= '0;
      operand_tag <= '0;
      operand_i <= '0;
      operand_q <= '0;
      operand_cos <= '0;
      operand_sin <= '0;
    end else if (in_valid && in_ready) begin
      loaded <= 1'b1;
      step <= '0;
      operand_tag <= in_tag;
      operand_i <= in_i;
      operand_q <= in_q;
      operand_cos <= in_cos;
      operand_sin <= in_sin;
    end else if (loaded) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        loaded <= 1'b0;
      end
    end
  end

  // Order the terms i*cos, q*sin, q*cos, i*sin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_step <= '0;
      factor_tag <= '0;
      factor_data <= '0;
      factor_table <= '0;
    end else begin
      factor_valid <= loaded;
      if (loaded) begin
        factor_step <= step;
        factor_tag <= operand_tag;
        factor_data <= (step == 2'd1 || step == 2'd2) ? operand_q : operand_i;
        factor_table <= step[0] ? operand_sin : operand_cos;
      end
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
      product_tag <= '0;
      product <= '0;
    end else begin
      product_valid <= factor_valid;
      if (factor_valid) begin
        product_step <= factor_step;
        product_tag <= factor_tag;
        product <= factor_data * factor_table;
      end
    end
  end

  // Sum the terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= product_valid && (product_step == 2'd3);
      if (product_valid) begin
        case (product_step)
          2'd0: out_re <= 26'(product);
          2'd1: out_re <= out_re + 26'(product);
          2'd2: out_im <= 26'(product);
          default: begin
            out_im <= out_im - 26'(product);
            out_tag <= product_tag;
          end
        endcase
      end
    end
  end

  assign busy = loaded | factor_valid | product_valid | out_valid;

endmodule
