// Carrier-loop replay

module replay
  import l2corr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                replay_kick,
  input  logic [3:0]          replay_kick_chan,
  input  logic [7:0]          replay_kick_oldest,
  input  logic [CHANNELS-1:0] chan_enable,
  input  logic [CHANNELS-1:0] replay_cancel,
  output logic [CHANNELS-1:0] replay_busy,

  output logic                ctx_r_req,
  output logic                ctx_r_we,
  output logic [7:0]          ctx_r_addr,
  output logic [63:0]         ctx_r_wdata,
  input  logic                ctx_r_gnt,
  input  logic                ctx_r_rvalid,
  input  logic [63:0]         ctx_r_rdata,

  output logic                prod_r_req,
  output logic [3:0]          prod_r_chan,
  output logic [7:0]          prod_r_index,
  input  logic                prod_r_gnt,
  input  logic                prod_r_rvalid,
  input  logic [31:0]         prod_r_rdata,

  input  logic [27:0]         l1_if_rate,
  input  logic [27:0]         l2_if_rate,
  input  logic                drain_req,
  output logic                idle
);

  localparam int PRODUCT_COUNT = 125;
  localparam int SPLIT_INDEX = 62;

  typedef enum logic [3:0] {
    TAG_SUM_A,
    TAG_SUM_MIDDLE,
    TAG_SUM_B,
    TAG_DOT_HIGH,
    TAG_DOT_LOW,
    TAG_RATE_HIGH,
    TAG_RATE_LOW,
    TAG_L1_HIGH,
    TAG_L1_LOW
  } tag_t;

  typedef enum logic [4:0] {
    IDLE,
    FETCH,
    CHECK,
    PRODUCTS,
    PHASE,
    PHASE_WAIT,
    DOT,
    DOT_WAIT,
    FREQUENCY_WAIT,
    UPDATE,
    POST,
    POST_WAIT,
    POST_UPPER,
    POST_UPPER_WAIT,
    FINISH,
    WRITE_REPLAY0,
    WRITE_COMMAND,
    FLUSH
  } state_t;

  state_t              state;
  logic [3:0]          active_chan;
  logic [7:0]          active_oldest;
  logic [CHANNELS-1:0] pending;
  logic [7:0]          oldest [CHANNELS];

  // Context words of the active channel
  logic [3:0]          command_seq;
  logic signed [27:0]  f_ion;
  logic                replay_enable;
  logic [15:0]         l2_offset_cpu;
  logic [3:0]          k_phase;
  logic [3:0]          k_freq;

  // Loop state
  logic signed [15:0]  omega;
  logic signed [15:0]  phi;
  logic [15:0]         theta;
  logic [3:0]          passes;
  logic signed [15:0]  e_phi;
  logic signed [15:0]  e_w;
  logic signed [10:0]  e_w_gain;

  // One register holds the L1 rate, then its offset from the IF, then the new L2 rate
  logic [27:0]         rate_work;

  // Counters
  logic [2:0]          fetch_issued;
  logic [2:0]          fetch_received;
  logic [6:0]          products_issued;
  logic [6:0]          products_received;
  logic [6:0]          products_fed;
  logic [6:0]          products_summed;
  logic [2:0]          op_count;

  // Sums and accumulators
  logic signed [23:0]  sum_a_i;
  logic signed [23:0]  sum_a_q;
  logic signed [23:0]  sum_b_i;
  logic signed [23:0]  sum_b_q;
  logic signed [23:0]  sum_t_i;
  logic signed [23:0]  sum_t_q;
  logic                term_valid;
  logic                term_to_x;
  logic                term_to_y;
  logic                term_subtract;
  logic signed [33:0]  term_x;
  logic signed [33:0]  term_y;
  logic                pipeline_empty;
  logic signed [33:0]  acc_x;
  logic signed [33:0]  acc_y;

  logic                held_valid;
  logic [31:0]         held_product;
  logic                product_ready;
  logic [31:0]         product_data;
  logic                rot_valid;
  logic                rot_ready;
  logic [3:0]          rot_tag;
  logic signed [15:0]  rot_i;
  logic signed [15:0]  rot_q;
  logic signed [8:0]   rot_cos;
  logic signed [8:0]   rot_sin;
  logic                out_valid;
  logic [3:0]          out_tag;
  logic signed [25:0]  out_re;
  logic signed [25:0]  out_im;
  logic                rot_busy;

  logic                cordic_start;
  logic signed [33:0]  cordic_x;
  logic signed [33:0]  cordic_y;
  logic                cordic_done;
  logic signed [15:0]  cordic_angle;

  logic                cancel_now;
  logic                found;
  logic [3:0]          first_pending;
  logic [CHANNELS-1:0] ready_pending;
  logic signed [7:0]   table_cos;
  logic signed [7:0]   table_sin;
  logic signed [15:0]  l1_high;
  logic signed [15:0]  l1_low;
  logic signed [26:0]  freq_product;
  logic signed [15:0]  freq_step;
  logic signed [15:0]  phase_step;
  logic signed [15:0]  omega_next;
  logic signed [15:0]  phi_next;
  logic                settled;
  logic signed [18:0]  rotated_i;
  logic signed [18:0]  rotated_q;
  logic signed [23:0]  half_sum_i;
  logic signed [23:0]  half_sum_q;

  function automatic logic [6:0] quarter_sine(input logic [4:0] index);
    case (index)
      5'd0: quarter_sine = 7'd0;
      5'd1: quarter_sine = 7'd12;
      5'd2: quarter_sine = 7'd25;
      5'd3: quarter_sine = 7'd37;
      5'd4: quarter_sine = 7'd49;
      5'd5: quarter_sine = 7'd60;
      5'd6: quarter_sine = 7'd71;
      5'd7: quarter_sine = 7'd81;
      5'd8: quarter_sine = 7'd90;
      5'd9: quarter_sine = 7'd98;
      5'd10: quarter_sine = 7'd106;
      5'd11: quarter_sine = 7'd112;
      5'd12: quarter_sine = 7'd117;
      5'd13: quarter_sine = 7'd122;
      5'd14: quarter_sine = 7'd125;
      5'd15: quarter_sine = 7'd126;
      default: quarter_sine = 7'd127;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [5:0] index);
    logic [6:0] magnitude;
    if (index[4]) begin
      magnitude = quarter_sine(5'd16 - {1'b0, index[3:0]});
    end else begin
      magnitude = quarter_sine({1'b0, index[3:0]});
    end
    sine = index[5] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Pick the lowest pending enabled channel
  assign ready_pending = pending & chan_enable;

  always_comb begin
    found = 1'b0;
    first_pending = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (ready_pending[c]) begin
        found = 1'b1;
        first_pending = 4'(c);
      end
    end
  end

  // Abandon the active channel when it is disabled
  assign cancel_now = (state != IDLE) && (replay_cancel[active_chan] || !chan_enable[active_chan]);

  // Queue kicks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        oldest[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (replay_kick && (replay_kick_chan == 4'(c))) begin
          pending[c] <= chan_enable[c] && !replay_cancel[c];
          oldest[c] <= replay_kick_oldest;
        end else if (replay_cancel[c] || !chan_enable[c]) begin
          pending[c] <= 1'b0;
        end else if ((state == IDLE) && !drain_req && found && (first_pending == 4'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Issue context and product reads
  always_comb begin
    ctx_r_req = 1'b0;
    ctx_r_we = 1'b0;
    ctx_r_addr = {active_chan, 4'd0};
    ctx_r_wdata = '0;
    case (state)
      FETCH: begin
        ctx_r_req = (fetch_issued < 3'd4) && !cancel_now;
        case (fetch_issued[1:0])
          2'd0: ctx_r_addr = {active_chan, 4'd0};
          2'd1: ctx_r_addr = {active_chan, 4'd1};
          2'd2: ctx_r_addr = {active_chan, 4'd12};
          default: ctx_r_addr = {active_chan, 4'd13};
        endcase
      end
      WRITE_REPLAY0: begin
        ctx_r_req = !cancel_now;
        ctx_r_we = 1'b1;
        ctx_r_addr = {active_chan, 4'd12};
        ctx_r_wdata = {f_ion, 16'h0000, omega, passes};
      end
      WRITE_COMMAND: begin
        ctx_r_req = !cancel_now;
        ctx_r_we = 1'b1;
        ctx_r_addr = {active_chan, 4'd1};
        ctx_r_wdata = {command_seq + 4'd1, rate_work, l2_offset_cpu, phi};
      end
      default: begin
      end
    endcase
  end

  // Keep one product read in flight and one product waiting for the multiplier
  assign prod_r_req = (state == PRODUCTS) && (products_issued < 7'(PRODUCT_COUNT))
                   && (products_issued == products_received) && !held_valid && !cancel_now;
  assign prod_r_chan = active_chan;
  assign prod_r_index = active_oldest + 8'(products_issued);

  assign product_ready = held_valid || prod_r_rvalid;
  assign product_data = held_valid ? held_product : prod_r_rdata;

  // Look up the rotation
  assign table_sin = sine(theta[15:10]);
  assign table_cos = sine(theta[15:10] + 6'd16);

  // Split the L1 offset for the 60/77 scaling. The low part is multiplied first and its
  // product above bit 15 is added to the high product, which keeps the exact result in 34 bits.
  assign l1_high = 16'($signed(rate_work[27:15]));
  assign l1_low = {1'b0, rate_work[14:0]};

  // Select the multiplier operands
  always_comb begin
    rot_valid = 1'b0;
    rot_tag = TAG_SUM_A;
    rot_i = '0;
    rot_q = '0;
    rot_cos = '0;
    rot_sin = '0;
    case (state)
      PRODUCTS: begin
        rot_valid = product_ready && !cancel_now;
        rot_i = product_data[31:16];
        rot_q = product_data[15:0];
        rot_cos = 9'(table_cos);
        rot_sin = 9'(table_sin);
        if (products_fed < 7'(SPLIT_INDEX)) begin
          rot_tag = TAG_SUM_A;
        end else if (products_fed == 7'(SPLIT_INDEX)) begin
          rot_tag = TAG_SUM_MIDDLE;
        end else begin
          rot_tag = TAG_SUM_B;
        end
      end
      DOT: begin
        rot_valid = 1'b1;
        rot_i = sum_a_i[23:8];
        rot_q = sum_a_q[23:8];
        if (op_count == 3'd0) begin
          rot_tag = TAG_DOT_HIGH;
          rot_cos = {sum_b_i[23], sum_b_i[23:16]};
          rot_sin = {sum_b_q[23], sum_b_q[23:16]};
        end else begin
          rot_tag = TAG_DOT_LOW;
          rot_cos = {1'b0, sum_b_i[15:8]};
          rot_sin = {1'b0, sum_b_q[15:8]};
        end
      end
      POST, POST_UPPER: begin
        rot_valid = 1'b1;
        case (op_count)
          3'd0: begin
            rot_tag = TAG_RATE_HIGH;
            rot_i = omega;
            rot_cos = 9'sd40;
          end
          3'd1: begin
            rot_tag = TAG_RATE_LOW;
            rot_i = omega;
            rot_cos = 9'sd246;
          end
          3'd2: begin
            rot_tag = TAG_L1_HIGH;
            rot_i = l1_low;
            rot_cos = 9'sd199;
          end
          3'd3: begin
            rot_tag = TAG_L1_LOW;
            rot_i = l1_low;
            rot_cos = 9'sd123;
          end
          3'd4: begin
            rot_tag = TAG_L1_HIGH;
            rot_i = l1_high;
            rot_cos = 9'sd199;
          end
          default: begin
            rot_tag = TAG_L1_LOW;
            rot_i = l1_high;
            rot_cos = 9'sd123;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  rotate_product u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_valid),
    .in_ready  (rot_ready),
    .in_tag    (rot_tag),
    .in_i      (rot_i),
    .in_q      (rot_q),
    .in_cos    (rot_cos),
    .in_sin    (rot_sin),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (rot_busy)
  );

  // Scale the multiplier output for its accumulator
  assign rotated_i = 19'(out_re >>> 7);
  assign rotated_q = 19'(out_im >>> 7);

  // Share one adder between the two half sums, which never grow in the same cycle
  assign half_sum_i = ((out_tag == TAG_SUM_B) ? sum_b_i : sum_a_i) + 24'(rotated_i);
  assign half_sum_q = ((out_tag == TAG_SUM_B) ? sum_b_q : sum_a_q) + 24'(rotated_q);

  // Register the shifted term ahead of the wide accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_to_x <= 1'b0;
      term_to_y <= 1'b0;
      term_subtract <= 1'b0;
      term_x <= '0;
      term_y <= '0;
    end else begin
      term_valid <= out_valid && (out_tag > TAG_SUM_B);
      if (out_valid) begin
        term_to_x <= (out_tag != TAG_RATE_HIGH) && (out_tag != TAG_RATE_LOW);
        term_to_y <= (out_tag <= TAG_RATE_LOW);
        term_subtract <= (out_tag == TAG_DOT_HIGH) || (out_tag == TAG_DOT_LOW);
        if (out_tag == TAG_DOT_HIGH || out_tag == TAG_L1_HIGH) begin
          term_x <= 34'(out_re) <<< 8;
        end else begin
          term_x <= 34'(out_re);
        end
        case (out_tag)
          TAG_DOT_HIGH: term_y <= 34'(out_im) <<< 8;
          TAG_DOT_LOW: term_y <= 34'(out_im);
          TAG_RATE_HIGH: term_y <= 34'(out_re) <<< 8;
          default: term_y <= 34'(out_re);
        endcase
      end
    end
  end

  assign pipeline_empty = !rot_busy && !term_valid;

  // Share the arctangent between both discriminators
  assign cordic_start = (state == PHASE) || ((state == DOT_WAIT) && pipeline_empty);
  assign cordic_x = (state == PHASE) ? 34'(sum_t_i) : acc_x;
  assign cordic_y = (state == PHASE) ? 34'(sum_t_q) : acc_y;

  atan_cordic u_atan (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Filter the discriminator outputs
  assign freq_product = (27'(cordic_angle) <<< 10) + (27'(cordic_angle) <<< 4);
  assign freq_step = 16'(e_w_gain >>> k_freq);
  assign phase_step = e_phi >>> k_phase;
  assign omega_next = omega + freq_step;
  assign phi_next = phi + phase_step;
  assign settled = (e_phi > -16'sd256) && (e_phi < 16'sd256) && (e_w > -16'sd256) && (e_w < 16'sd256);

  // Accumulate multiplier results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a_i <= '0;
      sum_a_q <= '0;
      sum_b_i <= '0;
      sum_b_q <= '0;
      sum_t_i <= '0;
      sum_t_q <= '0;
      acc_x <= '0;
      acc_y <= '0;
      products_summed <= '0;
    end else begin
      if (state == CHECK || state == UPDATE) begin
        sum_a_i <= '0;
        sum_a_q <= '0;
        sum_b_i <= '0;
        sum_b_q <= '0;
        sum_t_i <= '0;
        sum_t_q <= '0;
        products_summed <= '0;
      end else if (out_valid && out_tag <= TAG_SUM_B) begin
        sum_t_i <= sum_t_i + 24'(rotated_i);
        sum_t_q <= sum_t_q + 24'(rotated_q);
        if (out_tag == TAG_SUM_A) begin
          sum_a_i <= half_sum_i;
          sum_a_q <= half_sum_q;
        end
        if (out_tag == TAG_SUM_B) begin
          sum_b_i <= half_sum_i;
          sum_b_q <= half_sum_q;
        end
        products_summed <= products_summed + 7'd1;
      end

      if (state == PHASE) begin
        acc_x <= '0;
        acc_y <= '0;
      end else if (state == UPDATE) begin
        acc_x <= '0;
        acc_y <= '0;
      end else if (state == POST_WAIT && pipeline_empty) begin
        acc_x <= acc_x >>> 15;
      end else if (term_valid) begin
        if (term_to_x) begin
          acc_x <= acc_x + term_x;
        end
        if (term_to_y && term_subtract) begin
          acc_y <= acc_y - term_y;
        end else if (term_to_y) begin
          acc_y <= acc_y + term_y;
        end
      end
    end
  end

  // Sequence one replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      active_chan <= '0;
      active_oldest <= '0;
      replay_busy <= '0;
      command_seq <= '0;
      f_ion <= '0;
      replay_enable <= 1'b0;
      l2_offset_cpu <= '0;
      k_phase <= '0;
      k_freq <= '0;
      omega <= '0;
      phi <= '0;
      theta <= '0;
      passes <= '0;
      e_phi <= '0;
      e_w <= '0;
      e_w_gain <= '0;
      rate_work <= '0;
      fetch_issued <= '0;
      fetch_received <= '0;
      products_issued <= '0;
      products_received <= '0;
      products_fed <= '0;
      held_valid <= 1'b0;
      held_product <= '0;
      op_count <= '0;
    end else begin
      if (ctx_r_req && ctx_r_gnt && !ctx_r_we) begin
        fetch_issued <= fetch_issued + 3'd1;
      end
      if (prod_r_req && prod_r_gnt) begin
        products_issued <= products_issued + 7'd1;
      end
      if (prod_r_rvalid && state != IDLE) begin
        products_received <= products_received + 7'd1;
      end
      if (state == PRODUCTS && rot_valid && rot_ready) begin
        theta <= theta + omega;
        products_fed <= products_fed + 7'd1;
      end

      // Park a product that arrives while the multiplier is busy
      if (state != PRODUCTS) begin
        held_valid <= 1'b0;
      end else if (held_valid && rot_ready) begin
        held_valid <= 1'b0;
      end else if (prod_r_rvalid && !(rot_valid && rot_ready)) begin
        held_valid <= 1'b1;
        held_product <= prod_r_rdata;
      end

      // Capture the context words in request order
      if (ctx_r_rvalid && state != IDLE) begin
        fetch_received <= fetch_received + 3'd1;
        case (fetch_received[1:0])
          2'd0: rate_work <= ctx_r_rdata[27:0];
          2'd1: command_seq <= ctx_r_rdata[63:60];
          2'd2: begin
            f_ion <= ctx_r_rdata[63:36];
            omega <= ctx_r_rdata[19:4];
          end
          default: begin
            replay_enable <= ctx_r_rdata[63];
            l2_offset_cpu <= ctx_r_rdata[55:40];
            k_phase <= ctx_r_rdata[39:36];
            k_freq <= ctx_r_rdata[35:32];
          end
        endcase
      end

      if (cancel_now && state != FLUSH) begin
        state <= FLUSH;
      end else begin
        case (state)
          IDLE: begin
            if (found && !drain_req) begin
              active_chan <= first_pending;
              active_oldest <= oldest[first_pending];
              replay_busy <= CHANNELS'(1) << first_pending;
              fetch_issued <= '0;
              fetch_received <= '0;
              state <= FETCH;
            end
          end

          FETCH: begin
            if (ctx_r_rvalid && fetch_received == 3'd3) begin
              state <= CHECK;
            end
          end

          CHECK: begin
            rate_work <= rate_work - l1_if_rate;
            phi <= '0;
            theta <= '0;
            passes <= '0;
            products_issued <= '0;
            products_received <= '0;
            products_fed <= '0;
            if (replay_enable) begin
              state <= PRODUCTS;
            end else begin
              replay_busy <= '0;
              state <= IDLE;
            end
          end

          PRODUCTS: begin
            if (products_summed == 7'(PRODUCT_COUNT)) begin
              state <= PHASE;
            end
          end

          PHASE: begin
            state <= PHASE_WAIT;
          end

          PHASE_WAIT: begin
            if (cordic_done) begin
              e_phi <= cordic_angle;
              op_count <= '0;
              state <= DOT;
            end
          end

          DOT: begin
            if (rot_ready) begin
              op_count <= op_count + 3'd1;
              if (op_count == 3'd1) begin
                state <= DOT_WAIT;
              end
            end
          end

          DOT_WAIT: begin
            if (pipeline_empty) begin
              state <= FREQUENCY_WAIT;
            end
          end

          FREQUENCY_WAIT: begin
            if (cordic_done) begin
              e_w <= cordic_angle;
              e_w_gain <= 11'(freq_product >>> 16);
              state <= UPDATE;
            end
          end

          UPDATE: begin
            omega <= omega_next;
            phi <= phi_next;
            theta <= phi_next;
            passes <= passes + 4'd1;
            products_issued <= '0;
            products_received <= '0;
            products_fed <= '0;
            op_count <= '0;
            if (settled || passes == 4'd3) begin
              state <= POST;
            end else begin
              state <= PRODUCTS;
            end
          end

          POST: begin
            if (rot_ready) begin
              op_count <= op_count + 3'd1;
              if (op_count == 3'd3) begin
                state <= POST_WAIT;
              end
            end
          end

          POST_WAIT: begin
            if (pipeline_empty) begin
              state <= POST_UPPER;
            end
          end

          POST_UPPER: begin
            if (rot_ready) begin
              op_count <= op_count + 3'd1;
              if (op_count == 3'd5) begin
                state <= POST_UPPER_WAIT;
              end
            end
          end

          POST_UPPER_WAIT: begin
            if (pipeline_empty) begin
              f_ion <= f_ion + 28'(acc_y >>> 12);
              rate_work <= l2_if_rate + 28'(acc_x >>> 1);

              // Carry phi to the end of the 125 products as the phase step
              phi <= phi + (omega <<< 7) - (omega <<< 2) + omega;
              state <= FINISH;
            end
          end

          FINISH: begin
            rate_work <= rate_work + f_ion;
            state <= WRITE_REPLAY0;
          end

          WRITE_REPLAY0: begin
            if (ctx_r_gnt) begin
              state <= WRITE_COMMAND;
            end
          end

          WRITE_COMMAND: begin
            if (ctx_r_gnt) begin
              replay_busy <= '0;
              state <= IDLE;
            end
          end

          default: begin
            if (fetch_issued == fetch_received && products_issued == products_received && pipeline_empty) begin
              replay_busy <= '0;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  assign idle = (state == IDLE);

endmodule
