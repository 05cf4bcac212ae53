// Correlator engine

module engine
  import l2corr_pkg::*;
#(
  parameter int ENGINE_ID = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Block offer
  input  logic                         blk_valid,
  input  logic [3:0]                   blk_chan,
  input  logic [47:0]                  blk_pos,
  output logic                         blk_accept,
  input  logic [47:0]                  epoch_index,
  input  logic [7:0]                   epoch_seq,

  // Writeback report
  output logic                         wb_done,
  output logic [3:0]                   wb_chan,
  output logic [47:0]                  wb_pos,
  output logic [15:0]                  wb_l2_offset,
  output logic                         wb_dump,
  output logic                         wb_snap,
  output logic [7:0]                   wb_seqs,

  // Prefetch request
  output logic                         pf_start,
  output logic [47:0]                  pf_pos_l1,
  output logic [47:0]                  pf_pos_l2,

  // Samples
  input  logic                         smp_ready,
  input  logic [SAMPLES_PER_CYCLE-1:0] smp_l1_sign,
  input  logic [SAMPLES_PER_CYCLE-1:0] smp_l1_mag,
  input  logic [SAMPLES_PER_CYCLE-1:0] smp_l2_sign,
  input  logic [SAMPLES_PER_CYCLE-1:0] smp_l2_mag,
  output logic                         smp_take,
  output logic [2:0]                   smp_take_count,
  output logic                         smp_swap,

  // Context port
  output logic                         ctx_req,
  output logic                         ctx_we,
  output logic [7:0]                   ctx_addr,
  output logic [63:0]                  ctx_wdata,
  input  logic                         ctx_gnt,
  input  logic                         ctx_rvalid,
  input  logic [63:0]                  ctx_rdata,

  // Products
  output logic                         prod_valid,
  output logic [3:0]                   prod_chan,
  output logic [31:0]                  prod_data,
  input  logic                         prod_ready,

  // Status
  output logic                         busy,
  output logic                         swap_idle,
  output logic                         idle,
  output logic                         dump_event,
  output logic [3:0]                   dump_chan
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int SAMPLE_BITS = 9;
  localparam int CHIP_STEPS = (S + 1) / 2;
  localparam int CHIPS = CHIP_STEPS + 3;
  localparam int LANE_INDEX = $clog2(S);
  localparam int CHIP_INDEX = $clog2(CHIPS);
  localparam logic [10:0] PRODUCT_SAMPLES = 11'd1600;

  // State word layout, bit offsets in STATE0..STATE5
  localparam int ST_L1_PHASE = 0;
  localparam int ST_L2_PHASE = 28;
  localparam int ST_CPU_SEQ = 56;
  localparam int ST_REPLAY_SEQ = 60;
  localparam int ST_CODE_FRAC = 64;
  localparam int ST_P_IN_W = 92;
  localparam int ST_PREV_CHIP = 97;
  localparam int ST_SPARE = 98;
  localparam int ST_DUMP_COUNT = 99;
  localparam int ST_G1 = 101;
  localparam int ST_G2 = 111;
  localparam int ST_X1A = 121;
  localparam int ST_X1B = 133;
  localparam int ST_X2A = 145;
  localparam int ST_X2B = 157;
  localparam int ST_X1A_COUNT = 169;
  localparam int ST_X2A_COUNT = 181;
  localparam int ST_CA_PI = 193;
  localparam int ST_CA_PQ = 209;
  localparam int ST_CA_EI = 225;
  localparam int ST_CA_EQ = 241;
  localparam int ST_CA_LI = 257;
  localparam int ST_CA_LQ = 273;
  localparam int ST_EL = 289;
  localparam int ST_PROD_I = 305;
  localparam int ST_PROD_Q = 321;
  localparam int ST_PROD_COUNT = 337;
  localparam int ST_WIN_E1 = 348;
  localparam int ST_WIN_SPI = 357;
  localparam int ST_WIN_SPQ = 366;
  localparam int ST_WIN_SEL = 375;

  // Carrier wipe-off tables
  function automatic logic signed [3:0] wipe(input logic [2:0] phase, input logic sign, input logic mag,
                                             input logic quadrature);
    logic signed [3:0] level;
    logic signed [3:0] value;
    level = mag ? 4'sd3 : 4'sd1;
    if (sign) begin
      level = -level;
    end
    if (!quadrature) begin
      case (phase)
        3'd0, 3'd7: value = level <<< 1;
        3'd1, 3'd6: value = level;
        3'd2, 3'd5: value = -level;
        default: value = -(level <<< 1);
      endcase
    end else begin
      case (phase)
        3'd0, 3'd3: value = -level;
        3'd1, 3'd2: value = -(level <<< 1);
        3'd4, 3'd7: value = level;
        default: value = level <<< 1;
      endcase
    end
    return value;
  endfunction

  function automatic logic signed [3:0] apply_chip(input logic signed [3:0] value, input logic chip);
    return chip ? -value : value;
  endfunction

  // Saturating add, bounds narrowed by the lane margins
  function automatic logic [15:0] clamp16(input logic [15:0] acc, input logic signed [6:0] sum,
                                          input logic [5:0] low, input logic [5:0] high);
    logic signed [16:0] total;
    logic signed [16:0] floor_value;
    logic signed [16:0] ceiling_value;
    total = 17'(signed'(acc)) + 17'(sum);
    floor_value = -17'sd32768 + 17'(signed'({1'b0, low}));
    ceiling_value = 17'sd32767 - 17'(signed'({1'b0, high}));
    if (total < floor_value) begin
      total = floor_value;
    end else if (total > ceiling_value) begin
      total = ceiling_value;
    end
    return total[15:0];
  endfunction

  function automatic logic [8:0] clamp9(input logic [8:0] acc, input logic signed [6:0] sum,
                                        input logic [5:0] low, input logic [5:0] high);
    logic signed [9:0] total;
    logic signed [9:0] floor_value;
    logic signed [9:0] ceiling_value;
    total = 10'(signed'(acc)) + 10'(sum);
    floor_value = -10'sd256 + 10'(signed'({1'b0, low}));
    ceiling_value = 10'sd255 - 10'(signed'({1'b0, high}));
    if (total < floor_value) begin
      total = floor_value;
    end else if (total > ceiling_value) begin
      total = ceiling_value;
    end
    return total[8:0];
  endfunction

  function automatic logic [15:0] sat_add16(input logic [15:0] acc, input logic [15:0] value);
    logic signed [16:0] total;
    total = 17'(signed'(acc)) + 17'(signed'(value));
    if (total > 17'sd32767) begin
      total = 17'sd32767;
    end else if (total < -17'sd32768) begin
      total = -17'sd32768;
    end
    return total[15:0];
  endfunction

  // Shadow fill

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_PREP,
    FILL_READY,
    FILL_HELD
  } fill_state_t;

  fill_state_t      fill_state;
  logic [3:0]       fill_chan;
  logic [47:0]      fill_pos;
  logic [47:0]      fill_epoch_index;
  logic [7:0]       fill_epoch_seq;
  logic [7:0][63:0] fill_word;
  logic [3:0]       fill_issued;
  logic [7:0]       fill_slot;
  logic [383:0]     fill_st;
  logic [27:0]      fill_l1_rate;
  logic [27:0]      fill_l2_rate;
  logic [26:0]      fill_code_rate;
  logic [15:0]      fill_l2_offset;
  logic             fill_snap_valid;
  logic [SAMPLE_BITS-1:0] fill_snap_sample;
  logic             fill_snap_near;
  logic             fill_snap_borrow;
  logic [23:0]      fill_snap_low;
  logic             pf_carry;

  assign fill_st = fill_word[7:2];
  assign fill_l1_rate = fill_word[0][27:0];
  assign fill_code_rate = fill_word[0][54:28];
  assign fill_l2_rate = fill_word[1][59:32];
  assign fill_l2_offset = fill_word[1][31:16];

  assign blk_accept = blk_valid && (fill_state == FILL_IDLE);

  logic nco_load;
  logic s7_first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_chan <= '0;
      fill_pos <= '0;
      fill_epoch_index <= '0;
      fill_epoch_seq <= '0;
      fill_word <= '0;
      fill_slot <= '0;
      fill_snap_valid <= 1'b0;
      fill_snap_near <= 1'b0;
      fill_snap_borrow <= 1'b0;
      fill_snap_low <= '0;
      fill_snap_sample <= '0;
      pf_start <= 1'b0;
      pf_pos_l1 <= '0;
      pf_pos_l2 <= '0;
      pf_carry <= 1'b0;
    end else begin
      pf_start <= 1'b0;

      // Take the offer
      if (blk_accept) begin
        fill_state <= FILL_READ;
        fill_chan <= blk_chan;
        fill_pos <= blk_pos;
        fill_epoch_index <= epoch_index;
        fill_epoch_seq <= epoch_seq;
        fill_slot <= 8'd1;
      end

      // Place the epoch relative to the block start, low half first, while the words arrive
      if (fill_state == FILL_READ) begin
        {fill_snap_borrow, fill_snap_low} <= {1'b0, fill_epoch_index[23:0]} - {1'b0, fill_pos[23:0]};
        fill_snap_near <= (fill_epoch_index[47:24] - fill_pos[47:24] - 24'(fill_snap_borrow) == 24'd0)
                          && (fill_snap_low[23:SAMPLE_BITS] == '0);
        fill_snap_sample <= fill_snap_low[SAMPLE_BITS-1:0];
      end

      // Collect the eight words in order. The slot is one-hot and is clear outside the read, so each word
      // takes the read data through a single gate on ctx_rvalid.
      for (int word = 0; word < 8; word++) begin
        if (ctx_rvalid && fill_slot[word]) begin
          fill_word[word] <= ctx_rdata;
        end
      end
      if (ctx_rvalid && fill_state == FILL_READ) begin
        fill_slot <= fill_slot << 1;
        // Offset the L2 position in two halves, then start the prefetch
        if (fill_slot[2]) begin
          {pf_carry, pf_pos_l2[23:0]} <= {1'b0, fill_pos[23:0]} + {1'b0, {8{fill_l2_offset[15]}}, fill_l2_offset};
        end
        if (fill_slot[3]) begin
          pf_start <= 1'b1;
          pf_pos_l1 <= fill_pos;
          pf_pos_l2[47:24] <= fill_pos[47:24] + {24{fill_l2_offset[15]}} + 24'(pf_carry);
        end
        if (fill_slot[7]) begin
          fill_state <= FILL_PREP;
        end
      end

      // Apply the command words once
      if (fill_state == FILL_PREP) begin
        fill_snap_valid <= fill_snap_near && (fill_snap_sample < SAMPLE_BITS'(BLOCK_SAMPLES));
        if (fill_word[1][63:60] != fill_word[2][63:60]) begin
          fill_word[2][55:28] <= fill_word[2][55:28] + {fill_word[1][15:0], 12'd0};
        end
        fill_word[2][59:56] <= fill_word[0][63:60];
        fill_word[2][63:60] <= fill_word[1][63:60];
        fill_state <= FILL_READY;
      end

      if (nco_load) begin
        fill_state <= FILL_HELD;
      end

      // Free the bank once the last stage has taken its fields
      if (fill_state == FILL_HELD && s7_first_seen) begin
        fill_state <= FILL_IDLE;
      end
    end
  end

  // Stage 0, carrier and code NCOs

  logic                   nco_active;
  logic [5:0]             nco_cycle;
  logic                   nco_final;
  logic [27:0]            nco_l1_phase;
  logic [27:0]            nco_l2_phase;
  logic [27:0]            nco_code_frac;
  logic [27:0]            nco_l1_rate;
  logic [27:0]            nco_l2_rate;
  logic [27:0]            nco_code_rate;
  logic [27:0]            nco_l1_step;
  logic [27:0]            nco_l2_step;
  logic [30:0]            nco_code_step;
  logic [SAMPLE_BITS-1:0] nco_base;
  logic                   nco_snap_valid;
  logic [SAMPLE_BITS-1:0] nco_snap_sample;
  logic                   nco_issue;
  logic                   nco_hold;
  logic [SAMPLE_BITS-1:0] nco_snap_rel;
  logic                   wb_free;

  // Stage 1 inputs
  logic                   s1_valid;
  logic                   s1_first;
  logic                   s1_last;
  logic [27:0]            s1_l1_phase;
  logic [27:0]            s1_l2_phase;
  logic [27:0]            s1_code_frac;
  logic                   s1_snap_valid;
  logic [2:0]             s1_snap_lane;
  logic [27:0]            s1_snap_l1_offset;
  logic [27:0]            s1_snap_l2_offset;
  logic [27:0]            s1_snap_code_offset;
  logic [S-1:0][2:0]      s1_l1_top;
  logic [S-1:0][2:0]      s1_l2_top;
  logic [S:0][3:0]        s1_code_top;
  logic                   s1_fresh;
  logic [S-1:0]           s1_l1_sign;
  logic [S-1:0]           s1_l1_mag;
  logic [S-1:0]           s1_l2_sign;
  logic [S-1:0]           s1_l2_mag;

  // Hold the last group of a block at the NCO until the writeback buffer is free. The buffer then stays
  // free until this group reaches stage 2, so no stage behind the NCO ever stalls.
  assign nco_hold = nco_final && !wb_free;
  assign nco_issue = nco_active && smp_ready && !nco_hold;
  assign nco_load = !nco_active && (fill_state == FILL_READY);

  // Give each phase accumulator (L1, L2, code) its own copy of the NCO state flags, so that its issue and
  // load enables come from a gate of its own. The keep attribute stops synthesis from merging the copies.
  logic [2:0] nco_active_copy;
  logic [2:0] nco_final_copy;
  logic [2:0] nco_issue_copy;
  logic [2:0] nco_load_copy;

  for (genvar copy = 0; copy < 3; copy++) begin : g_nco_control
    assign nco_issue_copy[copy] = nco_active_copy[copy] && smp_ready && !(nco_final_copy[copy] && !wb_free);
    assign nco_load_copy[copy] = !nco_active_copy[copy] && (fill_state == FILL_READY);

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_active_copy[copy] <= 1'b0;
        nco_final_copy[copy] <= 1'b0;
      end else begin
        if (nco_load_copy[copy]) begin
          nco_active_copy[copy] <= 1'b1;
          nco_final_copy[copy] <= (BLOCK_CYCLES == 1);
        end
        if (nco_issue_copy[copy]) begin
          nco_final_copy[copy] <= (nco_cycle == 6'(BLOCK_CYCLES - 2));
          if (nco_final_copy[copy]) begin
            nco_active_copy[copy] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      assert (nco_issue_copy[copy] == nco_issue && nco_load_copy[copy] == nco_load);
    end
  end

  assign nco_snap_rel = nco_snap_sample - nco_base;

  assign smp_take = nco_issue;
  assign smp_take_count = 3'(S);
  assign smp_swap = nco_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_active <= 1'b0;
      nco_cycle <= '0;
      nco_final <= 1'b0;
      nco_l1_phase <= '0;
      nco_l2_phase <= '0;
      nco_code_frac <= '0;
      nco_l1_rate <= '0;
      nco_l2_rate <= '0;
      nco_code_rate <= '0;
      nco_l1_step <= '0;
      nco_l2_step <= '0;
      nco_code_step <= '0;
      nco_base <= '0;
      nco_snap_valid <= 1'b0;
      nco_snap_sample <= '0;
    end else begin
      // Load the next channel from the shadow bank
      if (nco_load) begin
        nco_active <= 1'b1;
        nco_cycle <= '0;
        nco_final <= (BLOCK_CYCLES == 1);
        nco_base <= '0;
        nco_snap_valid <= fill_snap_valid;
        nco_snap_sample <= fill_snap_sample;
      end

      // Scale the rates to a whole group here to keep the multiply out of the phase loops
      if (nco_load_copy[0]) begin
        nco_l1_phase <= fill_st[ST_L1_PHASE +: 28];
        nco_l1_rate <= fill_l1_rate;
        nco_l1_step <= 28'(S) * fill_l1_rate;
      end
      if (nco_load_copy[1]) begin
        nco_l2_phase <= fill_st[ST_L2_PHASE +: 28];
        nco_l2_rate <= fill_l2_rate;
        nco_l2_step <= 28'(S) * fill_l2_rate;
      end

      // Take the code rate modulo 2^27 (half a chip per sample) so that a group never spans more
      // than CHIP_STEPS chips. The P code runs at about 0.26 chip per sample.
      if (nco_load_copy[2]) begin
        nco_code_frac <= fill_st[ST_CODE_FRAC +: 28];
        nco_code_rate <= {1'b0, fill_code_rate};
        nco_code_step <= 31'(S) * {4'd0, fill_code_rate};
      end

      // Advance one group of lanes
      if (nco_issue_copy[0]) begin
        nco_l1_phase <= nco_l1_phase + nco_l1_step;
      end
      if (nco_issue_copy[1]) begin
        nco_l2_phase <= nco_l2_phase + nco_l2_step;
      end
      if (nco_issue_copy[2]) begin
        nco_code_frac <= nco_code_frac + nco_code_step[27:0];
      end
      if (nco_issue) begin
        nco_base <= nco_base + SAMPLE_BITS'(S);
        nco_cycle <= nco_cycle + 6'd1;
        nco_final <= (nco_cycle == 6'(BLOCK_CYCLES - 2));
        if (nco_final) begin
          nco_active <= 1'b0;
        end
      end
    end
  end

  // Lane phases of the group at the NCO. Only the top bits go on, and the snapshot lane keeps its rate
  // multiple for stage 1 to add, so stage 1 holds no carry chain ahead of its compares.
  logic [S-1:0][2:0] group_l1_top;
  logic [S-1:0][2:0] group_l2_top;
  logic [S:0][3:0]   group_code_top;
  logic [27:0]       group_snap_l1_offset;
  logic [27:0]       group_snap_l2_offset;
  logic [27:0]       group_snap_code_offset;

  always_comb begin
    logic [27:0] l1_phase;
    logic [27:0] l2_phase;
    logic [30:0] code_sum;
    group_snap_l1_offset = '0;
    group_snap_l2_offset = '0;
    group_snap_code_offset = '0;
    for (int lane = 0; lane <= S; lane++) begin
      if (lane == S) begin
        code_sum = {3'd0, nco_code_frac} + nco_code_step;
      end else begin
        code_sum = {3'd0, nco_code_frac} + 31'(lane) * {3'd0, nco_code_rate};
      end
      group_code_top[lane] = code_sum[30:27];
      if (lane < S) begin
        l1_phase = nco_l1_phase + 28'(lane) * nco_l1_rate;
        l2_phase = nco_l2_phase + 28'(lane) * nco_l2_rate;
        group_l1_top[lane] = l1_phase[27:25];
        group_l2_top[lane] = l2_phase[27:25];
        if (nco_snap_rel[2:0] == 3'(lane)) begin
          group_snap_l1_offset = 28'(lane) * nco_l1_rate;
          group_snap_l2_offset = 28'(lane) * nco_l2_rate;
          group_snap_code_offset = 28'(lane) * nco_code_rate;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_l1_phase <= '0;
      s1_l2_phase <= '0;
      s1_code_frac <= '0;
      s1_snap_valid <= 1'b0;
      s1_snap_lane <= '0;
      s1_snap_l1_offset <= '0;
      s1_snap_l2_offset <= '0;
      s1_snap_code_offset <= '0;
      s1_l1_top <= '0;
      s1_l2_top <= '0;
      s1_code_top <= '0;
      s1_fresh <= 1'b0;
      s1_l1_sign <= '0;
      s1_l1_mag <= '0;
      s1_l2_sign <= '0;
      s1_l2_mag <= '0;
    end else begin
      s1_valid <= nco_issue;
      s1_first <= (nco_cycle == 6'd0);
      s1_last <= (nco_cycle == 6'(BLOCK_CYCLES - 1));
      s1_l1_phase <= nco_l1_phase;
      s1_l2_phase <= nco_l2_phase;
      s1_code_frac <= nco_code_frac;
      s1_snap_valid <= nco_snap_valid && (nco_snap_rel < SAMPLE_BITS'(S));
      s1_snap_lane <= nco_snap_rel[2:0];
      s1_snap_l1_offset <= group_snap_l1_offset;
      s1_snap_l2_offset <= group_snap_l2_offset;
      s1_snap_code_offset <= group_snap_code_offset;
      s1_l1_top <= group_l1_top;
      s1_l2_top <= group_l2_top;
      s1_code_top <= group_code_top;
      // The carry into lane 0 is not kept across groups or blocks, so lane 0 counts as the first
      // sample of its chip when its fraction is below the code rate.
      s1_fresh <= (nco_code_frac < nco_code_rate);
      s1_l1_sign <= smp_l1_sign;
      s1_l1_mag <= smp_l1_mag;
      s1_l2_sign <= smp_l2_sign;
      s1_l2_mag <= smp_l2_mag;
    end
  end

  // Stage 1, lane phases

  logic [S-1:0][2:0] lane_l1_top;
  logic [S-1:0][2:0] lane_l2_top;
  logic [S:0][2:0]   lane_chips;
  logic [S-1:0]      lane_fresh;
  logic [S-1:0]      lane_early;
  logic [27:0]       lane_snap_l1;
  logic [27:0]       lane_snap_l2;
  logic [27:0]       lane_snap_code;

  always_comb begin
    lane_l1_top = s1_l1_top;
    lane_l2_top = s1_l2_top;
    for (int lane = 0; lane <= S; lane++) begin
      lane_chips[lane] = 3'(s1_code_top[lane] >> 1);
    end
    for (int lane = 0; lane < S; lane++) begin
      lane_early[lane] = 1'(s1_code_top[lane]);
      if (lane == 0) begin
        lane_fresh[lane] = s1_fresh;
      end else begin
        lane_fresh[lane] = (3'(s1_code_top[lane] >> 1) != 3'(s1_code_top[lane - 1] >> 1));
      end
    end
    lane_snap_l1 = s1_l1_phase + s1_snap_l1_offset;
    lane_snap_l2 = s1_l2_phase + s1_snap_l2_offset;
    lane_snap_code = s1_code_frac + s1_snap_code_offset;
  end

  // Stage 2 inputs
  logic                   s2_valid;
  logic                   s2_first;
  logic                   s2_last;
  logic                   s2_snap_valid;
  logic [2:0]             s2_snap_lane;
  logic [S-1:0][2:0]      s2_l1_top;
  logic [S-1:0][2:0]      s2_l2_top;
  logic [S:0][2:0]        s2_chips;
  logic [S-1:0]           s2_fresh;
  logic [S-1:0]           s2_early;
  logic [S-1:0]           s2_l1_sign;
  logic [S-1:0]           s2_l1_mag;
  logic [S-1:0]           s2_l2_sign;
  logic [S-1:0]           s2_l2_mag;
  logic [27:0]            s2_snap_l1;
  logic [27:0]            s2_snap_l2;
  logic [27:0]            s2_snap_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_snap_valid <= 1'b0;
      s2_snap_lane <= '0;
      s2_l1_top <= '0;
      s2_l2_top <= '0;
      s2_chips <= '0;
      s2_fresh <= '0;
      s2_early <= '0;
      s2_l1_sign <= '0;
      s2_l1_mag <= '0;
      s2_l2_sign <= '0;
      s2_l2_mag <= '0;
      s2_snap_l1 <= '0;
      s2_snap_l2 <= '0;
      s2_snap_code <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_snap_valid <= s1_snap_valid;
      s2_snap_lane <= s1_snap_lane;
      s2_l1_top <= lane_l1_top;
      s2_l2_top <= lane_l2_top;
      s2_chips <= lane_chips;
      s2_fresh <= lane_fresh;
      s2_early <= lane_early;
      s2_l1_sign <= s1_l1_sign;
      s2_l1_mag <= s1_l1_mag;
      s2_l2_sign <= s1_l2_sign;
      s2_l2_mag <= s1_l2_mag;
      s2_snap_l1 <= lane_snap_l1;
      s2_snap_l2 <= lane_snap_l2;
      s2_snap_code <= lane_snap_code;
    end
  end

  // Stage 2, code generators and block control

  localparam logic [10:1] G1_LAST = 10'b0111111111;

  logic [12:1] gen_x1a;
  logic [12:1] gen_x1b;
  logic [12:1] gen_x2a;
  logic [12:1] gen_x2b;
  logic [11:0] gen_x1a_count;
  logic [11:0] gen_x2a_count;
  logic [10:1] gen_g1;
  logic [10:1] gen_g2;
  logic [4:0]  gen_p_in_w;
  logic        gen_prev_chip;

  logic        blk_has_dump;
  logic        blk_has_snap;
  logic [3:0]  blk_chan_reg;
  logic [47:0] blk_pos_reg;
  logic [15:0] blk_l2_offset;
  logic [7:0]  blk_seqs;
  logic [7:0]  blk_epoch_seq;

  // Generator inputs
  logic [CHIP_STEPS+1:0][12:1] chain_x1a;
  logic [CHIP_STEPS+1:0][12:1] chain_x1b;
  logic [CHIP_STEPS+1:0][12:1] chain_x2a;
  logic [CHIP_STEPS+1:0][12:1] chain_x2b;
  logic [CHIP_STEPS+1:0][11:0] chain_x1a_count;
  logic [CHIP_STEPS+1:0][11:0] chain_x2a_count;
  logic [CHIP_STEPS+1:0]       chain_chip;
  logic [CHIP_STEPS+1:0][7:0][CHIP_STEPS:0] chain_ahead;
  logic [10:1]      g1_in;
  logic [10:1]      g2_in;
  logic [4:0]       p_in_w_in;
  logic             prev_chip_in;

  assign chain_x1a[0] = gen_x1a;
  assign chain_x1b[0] = gen_x1b;
  assign chain_x2a[0] = gen_x2a;
  assign chain_x2b[0] = gen_x2b;
  assign chain_x1a_count[0] = gen_x1a_count;
  assign chain_x2a_count[0] = gen_x2a_count;
  assign chain_ahead[0] = '0;
  assign g1_in = gen_g1;
  assign g2_in = gen_g2;
  assign p_in_w_in = gen_p_in_w;
  assign prev_chip_in = gen_prev_chip;

  // Step the P generator once per chip of the group, plus one chip ahead for the early taps.
  // Only the first step compares the registers, the others take lookahead decodes from it.
  for (genvar step = 0; step <= CHIP_STEPS; step++) begin : g_chain
    p_code_step #(
      .LOOK   (CHIP_STEPS + 1),
      .DECODE (step == 0)
    ) u_step (
      .x1a            (chain_x1a[step]),
      .x1b            (chain_x1b[step]),
      .x2a            (chain_x2a[step]),
      .x2b            (chain_x2b[step]),
      .x1a_count      (chain_x1a_count[step]),
      .x2a_count      (chain_x2a_count[step]),
      .ahead          (chain_ahead[step]),
      .chip           (chain_chip[step]),
      .x1a_next       (chain_x1a[step+1]),
      .x1b_next       (chain_x1b[step+1]),
      .x2a_next       (chain_x2a[step+1]),
      .x2b_next       (chain_x2b[step+1]),
      .x1a_count_next (chain_x1a_count[step+1]),
      .x2a_count_next (chain_x2a_count[step+1]),
      .ahead_next     (chain_ahead[step+1])
    );
  end

  assign chain_chip[CHIP_STEPS+1] = chain_x1a[CHIP_STEPS+1][12] ^ chain_x1b[CHIP_STEPS+1][12]
                                    ^ chain_x2a[CHIP_STEPS+1][12] ^ chain_x2b[CHIP_STEPS+1][12];

  // C/A chips around the current one
  logic [10:1]     g1_next;
  logic [10:1]     g2_next;
  logic [3:0]      ca_window;
  logic [CHIPS-1:0] p_window;
  logic [3:0]      p_in_ca;

  ca_code_step u_ca_current (
    .g1            (g1_in),
    .g2            (g2_in),
    .chip          (ca_window[1]),
    .previous_chip (ca_window[0]),
    .g1_next       (g1_next),
    .g2_next       (g2_next)
  );

  // The two chips after the current one are already in stages 9 and 8
  assign ca_window[2] = g1_in[9] ^ g2_in[9];
  assign ca_window[3] = g1_in[8] ^ g2_in[8];
  assign p_window = {chain_chip, prev_chip_in};
  assign p_in_ca = (p_in_w_in >= 5'd10) ? 4'(p_in_w_in - 5'd10) : p_in_w_in[3:0];

  // Lane events
  logic [S-1:0]      lane_ca_step;
  logic [S-1:0][3:0] lane_in_ca;
  logic [S-1:0][4:0] lane_p_in_w;
  logic [S-1:0]      lane_dump;
  logic [S-1:0]      lane_close;
  logic [S-1:0]      lane_snap;

  always_comb begin
    logic [4:0] position;

    for (int lane = 0; lane < S; lane++) begin
      position = 5'(p_in_ca) + 5'(s2_chips[lane]);
      lane_ca_step[lane] = (position >= 5'd10);
      lane_in_ca[lane] = lane_ca_step[lane] ? 4'(position - 5'd10) : position[3:0];
      position = p_in_w_in + 5'(s2_chips[lane]);
      lane_p_in_w[lane] = (position >= 5'd20) ? position - 5'd20 : position;
      lane_dump[lane] = s2_fresh[lane] && (lane_in_ca[lane] == 4'd0)
                        && (lane_ca_step[lane] ? (g1_in == G1_LAST) : (&g1_in));
      lane_close[lane] = s2_fresh[lane] && (lane_p_in_w[lane] == 5'd0);
      lane_snap[lane] = s2_snap_valid && (s2_snap_lane == 3'(lane));
    end
  end

  // Advance of this group
  logic [2:0]  advance;
  logic [12:1] x1a_after;
  logic [12:1] x1b_after;
  logic [12:1] x2a_after;
  logic [12:1] x2b_after;
  logic [11:0] x1a_count_after;
  logic [11:0] x2a_count_after;
  logic        prev_chip_after;
  logic [4:0]  p_in_w_after;
  logic [10:1] g1_end;
  logic [10:1] g2_end;
  logic        s2_end;
  logic        dump_now;
  logic        snap_now;
  logic [2:0]  dump_lane;
  logic [2:0]  close_lane;
  logic        close_now;
  logic [2:0]  snap_lane;

  assign advance = s2_chips[S];
  assign x1a_after = chain_x1a[advance];
  assign x1b_after = chain_x1b[advance];
  assign x2a_after = chain_x2a[advance];
  assign x2b_after = chain_x2b[advance];
  assign x1a_count_after = chain_x1a_count[advance];
  assign x2a_count_after = chain_x2a_count[advance];
  assign prev_chip_after = p_window[advance];

  always_comb begin
    logic [4:0] position;
    position = p_in_w_in + 5'(advance);
    p_in_w_after = (position >= 5'd20) ? position - 5'd20 : position;
    if (5'(p_in_ca) + 5'(advance) >= 5'd10) begin
      g1_end = g1_next;
      g2_end = g2_next;
    end else begin
      g1_end = g1_in;
      g2_end = g2_in;
    end
  end

  always_comb begin
    dump_now = 1'b0;
    snap_now = 1'b0;
    close_now = 1'b0;
    dump_lane = 3'(S);
    close_lane = 3'(S);
    snap_lane = '0;
    for (int lane = S - 1; lane >= 0; lane--) begin
      if (lane_dump[lane]) begin
        dump_now = 1'b1;
        dump_lane = 3'(lane);
      end
      if (lane_close[lane]) begin
        close_now = 1'b1;
        close_lane = 3'(lane);
      end
      if (lane_snap[lane]) begin
        snap_now = 1'b1;
        snap_lane = 3'(lane);
      end
    end
  end

  assign s2_end = s2_valid && s2_last;

  // Snapshot, the state before the epoch sample
  logic [63:0] snap_word0;
  logic [63:0] snap_word1;
  logic [63:0] snap_now0;
  logic [63:0] snap_now1;

  assign snap_now0 = {s2_snap_l1, s2_snap_l2, blk_epoch_seq};
  assign snap_now1 = {s2_snap_code, lane_p_in_w[snap_lane[LANE_INDEX-1:0]],
                      lane_ca_step[snap_lane[LANE_INDEX-1:0]] ? g1_next : g1_in,
                      chain_x1a_count[s2_chips[snap_lane[LANE_INDEX-1:0]]], 9'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_x1a <= '0;
      gen_x1b <= '0;
      gen_x2a <= '0;
      gen_x2b <= '0;
      gen_x1a_count <= '0;
      gen_x2a_count <= '0;
      gen_g1 <= '0;
      gen_g2 <= '0;
      gen_p_in_w <= '0;
      gen_prev_chip <= 1'b0;
      blk_has_dump <= 1'b0;
      blk_has_snap <= 1'b0;
      blk_chan_reg <= '0;
      blk_pos_reg <= '0;
      blk_l2_offset <= '0;
      blk_seqs <= '0;
      blk_epoch_seq <= '0;
      snap_word0 <= '0;
      snap_word1 <= '0;
    end else begin
      if (s2_valid) begin
        gen_x1a <= x1a_after;
        gen_x1b <= x1b_after;
        gen_x2a <= x2a_after;
        gen_x2b <= x2b_after;
        gen_x1a_count <= x1a_count_after;
        gen_x2a_count <= x2a_count_after;
        gen_g1 <= g1_end;
        gen_g2 <= g2_end;
        gen_p_in_w <= p_in_w_after;
        gen_prev_chip <= prev_chip_after;
        blk_has_dump <= blk_has_dump || dump_now;
        blk_has_snap <= blk_has_snap || snap_now;
        if (snap_now) begin
          snap_word0 <= snap_now0;
          snap_word1 <= snap_now1;
        end
      end

      // Load the next channel's generator state in the gap before its first group
      if (s1_valid && s1_first) begin
        gen_x1a <= fill_st[ST_X1A +: 12];
        gen_x1b <= fill_st[ST_X1B +: 12];
        gen_x2a <= fill_st[ST_X2A +: 12];
        gen_x2b <= fill_st[ST_X2B +: 12];
        gen_x1a_count <= fill_st[ST_X1A_COUNT +: 12];
        gen_x2a_count <= fill_st[ST_X2A_COUNT +: 12];
        gen_g1 <= fill_st[ST_G1 +: 10];
        gen_g2 <= fill_st[ST_G2 +: 10];
        gen_p_in_w <= fill_st[ST_P_IN_W +: 5];
        gen_prev_chip <= fill_st[ST_PREV_CHIP];
        blk_has_dump <= 1'b0;
        blk_has_snap <= 1'b0;
        blk_chan_reg <= fill_chan;
        blk_pos_reg <= fill_pos;
        blk_l2_offset <= fill_l2_offset;
        blk_seqs <= {fill_st[ST_CPU_SEQ +: 4], fill_st[ST_REPLAY_SEQ +: 4]};
        blk_epoch_seq <= fill_epoch_seq;
      end
    end
  end

  // Stage 3 inputs
  logic                   s3_valid;
  logic                   s3_first;
  logic                   s3_end;
  logic [3:0]             s3_chan;
  logic [S-1:0][2:0]      s3_chips;
  logic [S-1:0]           s3_early;
  logic [S-1:0]           s3_ca_step;
  logic [S-1:0]           s3_late_ca;
  logic [CHIPS-1:0]       s3_p_window;
  logic [3:0]             s3_ca_window;
  logic [S-1:0][3:0]      s3_i1;
  logic [S-1:0][3:0]      s3_q1;
  logic [S-1:0][3:0]      s3_i2;
  logic [S-1:0][3:0]      s3_q2;
  logic                   s3_dump;
  logic [2:0]             s3_dump_lane;
  logic                   s3_close;
  logic [2:0]             s3_close_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_end <= 1'b0;
      s3_chan <= '0;
      s3_chips <= '0;
      s3_early <= '0;
      s3_ca_step <= '0;
      s3_late_ca <= '0;
      s3_p_window <= '0;
      s3_ca_window <= '0;
      s3_i1 <= '0;
      s3_q1 <= '0;
      s3_i2 <= '0;
      s3_q2 <= '0;
      s3_dump <= 1'b0;
      s3_dump_lane <= '0;
      s3_close <= 1'b0;
      s3_close_lane <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_end <= s2_last;
      s3_chan <= blk_chan_reg;
      s3_early <= s2_early;
      s3_p_window <= p_window;
      s3_ca_window <= ca_window;
      s3_dump <= dump_now;
      s3_dump_lane <= dump_lane;
      s3_close <= close_now;
      s3_close_lane <= close_lane;
      for (int lane = 0; lane < S; lane++) begin
        s3_chips[lane] <= s2_chips[lane];
        s3_ca_step[lane] <= lane_ca_step[lane];
        s3_late_ca[lane] <= (lane_in_ca[lane] < 4'd5);
        s3_i1[lane] <= wipe(s2_l1_top[lane], s2_l1_sign[lane], s2_l1_mag[lane], 1'b0);
        s3_q1[lane] <= wipe(s2_l1_top[lane], s2_l1_sign[lane], s2_l1_mag[lane], 1'b1);
        s3_i2[lane] <= wipe(s2_l2_top[lane], s2_l2_sign[lane], s2_l2_mag[lane], 1'b0);
        s3_q2[lane] <= wipe(s2_l2_top[lane], s2_l2_sign[lane], s2_l2_mag[lane], 1'b1);
      end
    end
  end

  // Stage 3, code taps and product interval

  logic [10:0]        prod_count;
  logic [10:0]        prod_count_in;
  logic [10:0]        prod_count_after;
  logic [10:0]        emit_distance;
  logic               emit_now;
  logic [S-1:0][3:0]  tap_pi;
  logic [S-1:0][3:0]  tap_pq;
  logic [S-1:0][3:0]  tap_ei;
  logic [S-1:0][3:0]  tap_eq;
  logic [S-1:0][3:0]  tap_li;
  logic [S-1:0][3:0]  tap_lq;
  logic [S-1:0][3:0]  tap_e1;
  logic [S-1:0][3:0]  tap_spi;
  logic [S-1:0][3:0]  tap_spq;
  logic [S-1:0][3:0]  tap_sel;
  logic [S-1:0]       ca_head;
  logic [S-1:0]       ca_tail;
  logic [S-1:0]       win_head;
  logic [S-1:0]       win_tail;

  assign prod_count_in = prod_count;
  assign emit_distance = PRODUCT_SAMPLES - 11'd1 - prod_count_in;
  assign emit_now = (emit_distance < 11'(S));

  always_comb begin
    logic [11:0] total;
    total = 12'(prod_count_in) + 12'(S);
    if (total >= 12'(PRODUCT_SAMPLES)) begin
      total = total - 12'(PRODUCT_SAMPLES);
    end
    prod_count_after = total[10:0];
  end

  always_comb begin
    logic [3:0] index;
    logic       p_chip;
    logic       early_chip;
    logic       late_chip;
    logic       ca_prompt;
    logic       ca_early;
    logic       ca_late;
    for (int lane = 0; lane < S; lane++) begin
      index = 4'(s3_chips[lane]) + 4'd1;
      p_chip = s3_p_window[index[CHIP_INDEX-1:0]];
      early_chip = s3_p_window[CHIP_INDEX'(index + 4'(s3_early[lane]))];
      late_chip = s3_p_window[CHIP_INDEX'(index - 4'(!s3_early[lane]))];
      ca_prompt = s3_ca_window[2'(s3_ca_step[lane]) + 2'd1];
      ca_early = s3_ca_window[2'(s3_ca_step[lane]) + 2'd1 + 2'(!s3_late_ca[lane])];
      ca_late = s3_ca_window[2'(s3_ca_step[lane]) + 2'(!s3_late_ca[lane])];
      tap_pi[lane] = apply_chip(s3_i1[lane], ca_prompt);
      tap_pq[lane] = apply_chip(s3_q1[lane], ca_prompt);
      tap_ei[lane] = apply_chip(s3_i1[lane], ca_early);
      tap_eq[lane] = apply_chip(s3_q1[lane], ca_early);
      tap_li[lane] = apply_chip(s3_i1[lane], ca_late);
      tap_lq[lane] = apply_chip(s3_q1[lane], ca_late);
      tap_e1[lane] = apply_chip(s3_i1[lane], p_chip);
      tap_spi[lane] = apply_chip(s3_i2[lane], p_chip);
      tap_spq[lane] = apply_chip(s3_q2[lane], p_chip);
      if (early_chip == late_chip) begin
        tap_sel[lane] = '0;
      end else begin
        tap_sel[lane] = apply_chip(s3_i2[lane], early_chip);
      end
      ca_head[lane] = (3'(lane) < s3_dump_lane);
      ca_tail[lane] = (3'(lane) >= s3_dump_lane);
      win_head[lane] = (3'(lane) < s3_close_lane);
      win_tail[lane] = (3'(lane) >= s3_close_lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_count <= '0;
    end else if (s3_valid) begin
      prod_count <= prod_count_after;
    end else if (s2_valid && s2_first) begin
      prod_count <= fill_st[ST_PROD_COUNT +: 11];
    end
  end

  // Stage 4 inputs
  logic                    s4_valid;
  logic                    s4_first;
  logic                    s4_end;
  logic [3:0]              s4_chan;
  logic [9:0][S-1:0][3:0]  s4_value;
  logic [S-1:0]            s4_ca_head;
  logic [S-1:0]            s4_ca_tail;
  logic [S-1:0]            s4_win_head;
  logic [S-1:0]            s4_win_tail;
  logic                    s4_dump;
  logic [2:0]              s4_dump_lane;
  logic                    s4_close;
  logic [2:0]              s4_close_lane;
  logic                    s4_emit;
  logic [2:0]              s4_emit_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_end <= 1'b0;
      s4_chan <= '0;
      s4_value <= '0;
      s4_ca_head <= '0;
      s4_ca_tail <= '0;
      s4_win_head <= '0;
      s4_win_tail <= '0;
      s4_dump <= 1'b0;
      s4_dump_lane <= '0;
      s4_close <= 1'b0;
      s4_close_lane <= '0;
      s4_emit <= 1'b0;
      s4_emit_lane <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      s4_end <= s3_end;
      s4_chan <= s3_chan;
      s4_value <= {tap_sel, tap_spq, tap_spi, tap_e1, tap_lq, tap_li, tap_eq, tap_ei, tap_pq, tap_pi};
      s4_ca_head <= ca_head;
      s4_ca_tail <= ca_tail;
      s4_win_head <= win_head;
      s4_win_tail <= win_tail;
      s4_dump <= s3_dump;
      s4_dump_lane <= s3_dump_lane;
      s4_close <= s3_close;
      s4_close_lane <= s3_close_lane;
      s4_emit <= emit_now;
      s4_emit_lane <= emit_distance[2:0];
    end
  end

  // Stage 4, lane adder trees

  logic [10*7-1:0] head_sum;
  logic [10*6-1:0] head_low;
  logic [10*6-1:0] head_high;
  logic [10*7-1:0] tail_sum;

  genvar group;

  for (group = 0; group < 10; group++) begin : g_sum
    logic [6:0] lane_head_sum;
    logic [5:0] lane_head_low;
    logic [5:0] lane_head_high;
    logic [6:0] lane_tail_sum;

    lane_sum #(
      .LANES (S)
    ) u_sum (
      .lane_value (s4_value[group]),
      .head_mask  (group < 6 ? s4_ca_head : s4_win_head),
      .tail_mask  (group < 6 ? s4_ca_tail : s4_win_tail),
      .head_sum   (lane_head_sum),
      .head_low   (lane_head_low),
      .head_high  (lane_head_high),
      .tail_sum   (lane_tail_sum)
    );

    assign head_sum[7*group +: 7] = lane_head_sum;
    assign head_low[6*group +: 6] = lane_head_low;
    assign head_high[6*group +: 6] = lane_head_high;
    assign tail_sum[7*group +: 7] = lane_tail_sum;
  end

  // Stage 5 inputs
  logic             s5_valid;
  logic             s5_first;
  logic             s5_end;
  logic [3:0]       s5_chan;
  logic [9:0][6:0]  s5_head_sum;
  logic [9:0][5:0]  s5_head_low;
  logic [9:0][5:0]  s5_head_high;
  logic [9:0][6:0]  s5_tail_sum;
  logic             s5_dump;
  logic [2:0]       s5_dump_lane;
  logic             s5_close;
  logic [2:0]       s5_close_lane;
  logic             s5_emit;
  logic [2:0]       s5_emit_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_end <= 1'b0;
      s5_chan <= '0;
      s5_head_sum <= '0;
      s5_head_low <= '0;
      s5_head_high <= '0;
      s5_tail_sum <= '0;
      s5_dump <= 1'b0;
      s5_dump_lane <= '0;
      s5_close <= 1'b0;
      s5_close_lane <= '0;
      s5_emit <= 1'b0;
      s5_emit_lane <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_end <= s4_end;
      s5_chan <= s4_chan;
      s5_head_sum <= head_sum;
      s5_head_low <= head_low;
      s5_head_high <= head_high;
      s5_tail_sum <= tail_sum;
      s5_dump <= s4_dump;
      s5_dump_lane <= s4_dump_lane;
      s5_close <= s4_close;
      s5_close_lane <= s4_close_lane;
      s5_emit <= s4_emit;
      s5_emit_lane <= s4_emit_lane;
    end
  end

  // Stage 5, C/A and window accumulators

  logic [5:0][15:0] ca_acc;
  logic [3:0][8:0]  win_acc;
  logic [1:0]       dump_count;
  logic [5:0][15:0] ca_in;
  logic [3:0][8:0]  win_in;
  logic [1:0]       dump_count_in;
  logic [5:0][15:0] ca_closed;
  logic [5:0][15:0] ca_after;
  logic [3:0][8:0]  win_closed;
  logic [3:0][8:0]  win_after;
  logic [1:0]       dump_count_after;

  // Copy the stage 5 controls once per accumulator, the last copy serving the window set. The keep
  // attribute stops synthesis from merging the copies back into one high-fanout register.
  logic [6:0] acc_enable;
  logic [6:0] acc_dump;
  logic [6:0] acc_load;

  for (genvar copy = 0; copy < 7; copy++) begin : g_acc_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_enable[copy] <= 1'b0;
        acc_dump[copy] <= 1'b0;
        acc_load[copy] <= 1'b0;
      end else begin
        acc_enable[copy] <= s4_valid;
        acc_dump[copy] <= s4_valid && s4_dump;
        acc_load[copy] <= s3_valid && s3_first;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      ca_in[index] = ca_acc[index];
      ca_closed[index] = clamp16(ca_in[index], s5_head_sum[index], s5_head_low[index], s5_head_high[index]);
      ca_after[index] = acc_dump[index] ? 16'(signed'(s5_tail_sum[index])) : ca_closed[index];
    end
    for (int index = 0; index < 4; index++) begin
      win_in[index] = win_acc[index];
      win_closed[index] = clamp9(win_in[index], s5_head_sum[6 + index], s5_head_low[6 + index],
                                 s5_head_high[6 + index]);
      win_after[index] = s5_close ? 9'(signed'(s5_tail_sum[6 + index])) : win_closed[index];
    end
    dump_count_in = dump_count;
    dump_count_after = dump_count_in + 2'(acc_dump[6]);
  end

  logic [63:0] dump_word0;
  logic [63:0] dump_word1;

  for (genvar index = 0; index < 6; index++) begin : g_ca_acc
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ca_acc[index] <= '0;
      end else if (acc_enable[index]) begin
        ca_acc[index] <= ca_after[index];
      end else if (acc_load[index]) begin
        ca_acc[index] <= fill_st[ST_CA_PI + 16 * index +: 16];
      end
    end

    // Latch the C/A dump, the E-L sum follows from stage 7
    if (index < 4) begin : g_word0
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dump_word0[48 - 16 * index +: 16] <= '0;
        end else if (acc_dump[index]) begin
          dump_word0[48 - 16 * index +: 16] <= ca_closed[index];
        end
      end
    end else begin : g_word1
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dump_word1[112 - 16 * index +: 16] <= '0;
        end else if (acc_dump[index]) begin
          dump_word1[112 - 16 * index +: 16] <= ca_closed[index];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_acc <= '0;
      dump_count <= '0;
      dump_word1[31:0] <= '0;
    end else if (acc_enable[6]) begin
      win_acc <= win_after;
      dump_count <= dump_count_after;
      if (acc_dump[6]) begin
        dump_word1[31:0] <= {16'd0, 14'd0, dump_count_after};
      end
    end else if (acc_load[6]) begin
      for (int index = 0; index < 4; index++) begin
        win_acc[index] <= fill_st[ST_WIN_E1 + 9 * index +: 9];
      end
      dump_count <= fill_st[ST_DUMP_COUNT +: 2];
    end
  end

  // Stage 6 inputs
  logic             s6_valid;
  logic             s6_first;
  logic             s6_end;
  logic [3:0]       s6_chan;
  logic [3:0][8:0]  s6_window;
  logic             s6_dump;
  logic [2:0]       s6_dump_lane;
  logic             s6_close;
  logic [2:0]       s6_close_lane;
  logic             s6_emit;
  logic [2:0]       s6_emit_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_first <= 1'b0;
      s6_end <= 1'b0;
      s6_chan <= '0;
      s6_window <= '0;
      s6_dump <= 1'b0;
      s6_dump_lane <= '0;
      s6_close <= 1'b0;
      s6_close_lane <= '0;
      s6_emit <= 1'b0;
      s6_emit_lane <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_first <= s5_first;
      s6_end <= s5_end;
      s6_chan <= s5_chan;
      s6_window <= win_closed;
      s6_dump <= s5_dump;
      s6_dump_lane <= s5_dump_lane;
      s6_close <= s5_close;
      s6_close_lane <= s5_close_lane;
      s6_emit <= s5_emit;
      s6_emit_lane <= s5_emit_lane;
    end
  end

  // Stage 6, window products

  logic [15:0] window_i;
  logic [15:0] window_q;
  logic [15:0] window_el;

  always_comb begin
    logic signed [17:0] product;
    product = signed'(s6_window[0]) * signed'(s6_window[1]);
    window_i = 16'(product >>> 2);
    product = signed'(s6_window[0]) * signed'(s6_window[2]);
    window_q = 16'(product >>> 2);
    product = signed'(s6_window[0]) * signed'(s6_window[3]);
    window_el = 16'(product >>> 2);
  end

  // Stage 7 inputs
  logic        s7_valid;
  logic        s7_first;
  logic        s7_end;
  logic [3:0]  s7_chan;
  logic [15:0] s7_window_i;
  logic [15:0] s7_window_q;
  logic [15:0] s7_window_el;
  logic        s7_dump;
  logic [2:0]  s7_dump_lane;
  logic        s7_close;
  logic [2:0]  s7_close_lane;
  logic        s7_emit;
  logic [2:0]  s7_emit_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_first <= 1'b0;
      s7_end <= 1'b0;
      s7_chan <= '0;
      s7_window_i <= '0;
      s7_window_q <= '0;
      s7_window_el <= '0;
      s7_dump <= 1'b0;
      s7_dump_lane <= '0;
      s7_close <= 1'b0;
      s7_close_lane <= '0;
      s7_emit <= 1'b0;
      s7_emit_lane <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_first <= s6_first;
      s7_end <= s6_end;
      s7_chan <= s6_chan;
      s7_window_i <= window_i;
      s7_window_q <= window_q;
      s7_window_el <= window_el;
      s7_dump <= s6_dump;
      s7_dump_lane <= s6_dump_lane;
      s7_close <= s6_close;
      s7_close_lane <= s6_close_lane;
      s7_emit <= s6_emit;
      s7_emit_lane <= s6_emit_lane;
    end
  end

  assign s7_first_seen = s7_valid && s7_first;

  // Stage 7, product and E-L accumulators

  logic [15:0] prod_i;
  logic [15:0] prod_q;
  logic [15:0] el_acc;
  logic [15:0] prod_i_in;
  logic [15:0] prod_q_in;
  logic [15:0] el_in;
  logic [15:0] prod_i_sum;
  logic [15:0] prod_q_sum;
  logic [15:0] el_sum;
  logic [15:0] prod_i_after;
  logic [15:0] prod_q_after;
  logic [15:0] el_after;
  logic [15:0] emit_i;
  logic [15:0] emit_q;
  logic [15:0] el_dumped;
  logic [15:0] dump_el;

  assign prod_i_in = prod_i;
  assign prod_q_in = prod_q;
  assign el_in = el_acc;
  assign prod_i_sum = sat_add16(prod_i_in, s7_window_i);
  assign prod_q_sum = sat_add16(prod_q_in, s7_window_q);
  assign el_sum = sat_add16(el_in, s7_window_el);

  // Order within a sample: window close, product, dump
  always_comb begin
    logic close_first;
    close_first = s7_close && (s7_close_lane <= s7_emit_lane);
    emit_i = close_first ? prod_i_sum : prod_i_in;
    emit_q = close_first ? prod_q_sum : prod_q_in;
    if (s7_emit) begin
      prod_i_after = (s7_close && !close_first) ? s7_window_i : '0;
      prod_q_after = (s7_close && !close_first) ? s7_window_q : '0;
    end else begin
      prod_i_after = s7_close ? prod_i_sum : prod_i_in;
      prod_q_after = s7_close ? prod_q_sum : prod_q_in;
    end

    close_first = s7_close && (s7_close_lane <= s7_dump_lane);
    el_dumped = close_first ? el_sum : el_in;
    if (s7_dump) begin
      el_after = (s7_close && !close_first) ? s7_window_el : '0;
    end else begin
      el_after = s7_close ? el_sum : el_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_i <= '0;
      prod_q <= '0;
      el_acc <= '0;
      dump_el <= '0;
    end else if (s7_valid) begin
      prod_i <= prod_i_after;
      prod_q <= prod_q_after;
      el_acc <= el_after;
      if (s7_dump) begin
        dump_el <= el_dumped;
      end
    end else if (s6_valid && s6_first) begin
      prod_i <= fill_st[ST_PROD_I +: 16];
      prod_q <= fill_st[ST_PROD_Q +: 16];
      el_acc <= fill_st[ST_EL +: 16];
    end
  end

  // Queue products for the product buffer
  logic [1:0][35:0] prod_queue;
  logic [1:0]       prod_queue_count;
  logic             prod_push;
  logic             prod_pop;

  assign prod_push = s7_valid && s7_emit;
  assign prod_pop = prod_valid && prod_ready;
  assign prod_valid = (prod_queue_count != 2'd0);
  assign prod_chan = prod_queue[0][35:32];
  assign prod_data = prod_queue[0][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_queue <= '0;
      prod_queue_count <= '0;
    end else begin
      if (prod_pop) begin
        prod_queue[0] <= prod_queue[1];
      end
      if (prod_push) begin
        if (prod_queue_count == 2'd0 || (prod_queue_count == 2'd1 && prod_pop)) begin
          prod_queue[0] <= {s7_chan, emit_i, emit_q};
        end else begin
          prod_queue[1] <= {s7_chan, emit_i, emit_q};
        end
      end
      prod_queue_count <= prod_queue_count + 2'(prod_push) - 2'(prod_pop);
    end
  end

  // Two entries are enough because a channel emits at most one product per 1600 samples
  always_ff @(posedge clk) begin
    if (prod_push) begin
      assert (prod_queue_count != 2'd2 || prod_pop);
    end
  end

  // Writeback

  typedef enum logic [1:0] {
    WB_FREE,
    WB_CAPTURE,
    WB_WRITE
  } wb_state_t;

  wb_state_t    wb_state;
  logic [383:0] wb_st;
  logic [63:0]  wb_dump0;
  logic [63:0]  wb_dump1;
  logic [63:0]  wb_snap0;
  logic [63:0]  wb_snap1;
  logic [3:0]   wb_chan_reg;
  logic [47:0]  wb_pos_reg;
  logic [1:0]   wb_pos_phase;
  logic         wb_pos_carry;
  logic [15:0]  wb_l2_offset_reg;
  logic         wb_dump_reg;
  logic         wb_snap_reg;
  logic [7:0]   wb_seqs_reg;
  logic         wb_take_block;
  logic         wb_take_sums;
  logic [3:0]   wb_issued;
  logic [3:0]   wb_granted;
  logic [3:0]   wb_total;
  logic         wb_last_grant;
  logic         ctx_snap;

  assign wb_free = (wb_state == WB_FREE);
  assign wb_total = wb_dump_reg ? 4'd8 : 4'd6;
  assign wb_last_grant = (wb_state == WB_WRITE) && ctx_gnt && ctx_we && !ctx_snap
                         && (wb_granted == wb_total - 4'd1);

  // The writeback buffer takes every field from a register one cycle after the stage that last wrote it,
  // so no stage logic reaches the buffer. Each register holds its end value in that cycle because the next
  // block trails by at least one bubble.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_FREE;
      wb_st <= '0;
      wb_dump0 <= '0;
      wb_dump1 <= '0;
      wb_snap0 <= '0;
      wb_snap1 <= '0;
      wb_chan_reg <= '0;
      wb_pos_reg <= '0;
      wb_pos_phase <= '0;
      wb_pos_carry <= 1'b0;
      wb_l2_offset_reg <= '0;
      wb_dump_reg <= 1'b0;
      wb_snap_reg <= 1'b0;
      wb_seqs_reg <= '0;
      wb_take_block <= 1'b0;
      wb_take_sums <= 1'b0;
    end else begin
      wb_take_block <= s2_end;
      wb_take_sums <= s7_valid && s7_end;

      // Take the end phases from the NCO while the last group is in stage 1
      if (s1_valid && s1_last) begin
        wb_st[ST_L1_PHASE +: 28] <= nco_l1_phase;
        wb_st[ST_L2_PHASE +: 28] <= nco_l2_phase;
        wb_st[ST_CODE_FRAC +: 28] <= nco_code_frac;
      end

      // Reserve the buffer for the last group
      if (s2_end) begin
        wb_state <= WB_CAPTURE;
      end

      // Take the generator and block fields
      if (wb_take_block) begin
        wb_st[ST_CPU_SEQ +: 4] <= blk_seqs[7:4];
        wb_st[ST_REPLAY_SEQ +: 4] <= blk_seqs[3:0];
        wb_st[ST_P_IN_W +: 5] <= gen_p_in_w;
        wb_st[ST_PREV_CHIP] <= gen_prev_chip;
        wb_st[ST_SPARE] <= 1'b0;
        wb_st[ST_G1 +: 10] <= gen_g1;
        wb_st[ST_G2 +: 10] <= gen_g2;
        wb_st[ST_X1A +: 12] <= gen_x1a;
        wb_st[ST_X1B +: 12] <= gen_x1b;
        wb_st[ST_X2A +: 12] <= gen_x2a;
        wb_st[ST_X2B +: 12] <= gen_x2b;
        wb_st[ST_X1A_COUNT +: 12] <= gen_x1a_count;
        wb_st[ST_X2A_COUNT +: 12] <= gen_x2a_count;
        wb_chan_reg <= blk_chan_reg;
        wb_pos_reg <= blk_pos_reg;
        wb_pos_phase <= 2'd1;
        wb_l2_offset_reg <= blk_l2_offset;
        wb_seqs_reg <= blk_seqs;
        wb_dump_reg <= blk_has_dump;
        wb_snap_reg <= blk_has_snap;
        wb_snap0 <= snap_word0;
        wb_snap1 <= snap_word1;
      end

      // Add the block length to its start position, low half first
      if (wb_pos_phase == 2'd1) begin
        {wb_pos_carry, wb_pos_reg[23:0]} <= {1'b0, wb_pos_reg[23:0]} + 25'(BLOCK_SAMPLES);
        wb_pos_phase <= 2'd2;
      end
      if (wb_pos_phase == 2'd2) begin
        wb_pos_reg[47:24] <= wb_pos_reg[47:24] + 24'(wb_pos_carry);
        wb_pos_phase <= 2'd0;
      end

      // Take the product interval count
      if (s4_valid && s4_end) begin
        wb_st[ST_PROD_COUNT +: 11] <= prod_count;
      end

      // Take the accumulators and the C/A part of the dump
      if (s6_valid && s6_end) begin
        for (int index = 0; index < 6; index++) begin
          wb_st[ST_CA_PI + 16 * index +: 16] <= ca_acc[index];
        end
        for (int index = 0; index < 4; index++) begin
          wb_st[ST_WIN_E1 + 9 * index +: 9] <= win_acc[index];
        end
        wb_st[ST_DUMP_COUNT +: 2] <= dump_count;
        wb_dump0 <= dump_word0;
        wb_dump1 <= dump_word1;
      end

      // Take the product and E-L sums, then write
      if (wb_take_sums) begin
        wb_st[ST_PROD_I +: 16] <= prod_i;
        wb_st[ST_PROD_Q +: 16] <= prod_q;
        wb_st[ST_EL +: 16] <= el_acc;
        wb_dump1[31:16] <= dump_el;
        wb_state <= WB_WRITE;
      end

      if (wb_last_grant) begin
        wb_state <= WB_FREE;
      end
    end
  end

  // The NCO hold keeps the buffer free for every last group
  always_ff @(posedge clk) begin
    if (s2_end) begin
      assert (wb_free);
    end
  end

  // Writeback words: six state words, then the dump pair
  logic [63:0]     wb_word;
  logic [7:0]      wb_word_addr;
  logic [3:0][3:0] wb_slice_issued;
  logic            wb_take_word;

  assign wb_word_addr = {wb_chan_reg, wb_issued + 4'd2};

  // Select each 16-bit slice of the word with its own copy of the word count to split the select fanout
  for (genvar slice = 0; slice < 4; slice++) begin : g_wb_slice
    logic [3:0] index;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_slice_issued[slice] <= '0;
      end else begin
        if (wb_last_grant) begin
          wb_slice_issued[slice] <= '0;
        end
        if (wb_take_word) begin
          wb_slice_issued[slice] <= wb_slice_issued[slice] + 4'd1;
        end
      end
    end

    assign index = wb_slice_issued[slice];

    always_ff @(posedge clk) begin
      assert (index == wb_issued);
    end

    always_comb begin
      wb_word[16 * slice +: 16] = wb_st[64 * index[2:0] + 16 * slice +: 16];
      if (index >= 4'd6) begin
        wb_word[16 * slice +: 16] = index[0] ? wb_dump1[16 * slice +: 16] : wb_dump0[16 * slice +: 16];
      end
    end
  end

  // Context port, shadow fill reads, then snapshot writes, then writeback writes
  // The scheduler offers a channel only after its writeback is accepted, so a fill never reads a word that
  // the pending writeback still has to write.
  // The snapshot pair is written on its own while the writeback waits for the pipeline to drain, so it
  // always precedes STATE0 and the channel is still busy when it lands.

  logic request_free;
  logic fill_request;
  logic snap_request;
  logic snap_second;
  logic wb_request;

  assign request_free = !ctx_req || ctx_gnt;
  assign fill_request = (fill_state == FILL_READ) && (fill_issued < 4'd8);
  assign wb_request = (wb_state == WB_WRITE) && (wb_pos_phase == 2'd0) && (wb_issued < wb_total);
  assign wb_take_word = request_free && !fill_request && !snap_request && wb_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
      wb_issued <= '0;
      wb_granted <= '0;
      fill_issued <= '0;
      snap_request <= 1'b0;
      snap_second <= 1'b0;
      ctx_snap <= 1'b0;
    end else begin
      if (blk_accept) begin
        fill_issued <= '0;
      end
      if (wb_take_block && blk_has_snap) begin
        snap_request <= 1'b1;
        snap_second <= 1'b0;
      end
      if (ctx_gnt && ctx_we && !ctx_snap) begin
        wb_granted <= wb_granted + 4'd1;
      end
      if (wb_last_grant) begin
        wb_issued <= '0;
        wb_granted <= '0;
      end
      if (request_free) begin
        ctx_req <= 1'b0;
        ctx_we <= 1'b0;
        ctx_snap <= 1'b0;
        if (fill_request) begin
          ctx_req <= 1'b1;
          ctx_addr <= {fill_chan, fill_issued};
          ctx_wdata <= '0;
          fill_issued <= fill_issued + 4'd1;
        end else if (snap_request) begin
          ctx_req <= 1'b1;
          ctx_we <= 1'b1;
          ctx_addr <= {wb_chan_reg, 3'b101, snap_second};
          ctx_wdata <= snap_second ? wb_snap1 : wb_snap0;
          ctx_snap <= 1'b1;
          snap_second <= 1'b1;
          snap_request <= !snap_second;
        end else if (wb_request) begin
          ctx_req <= 1'b1;
          ctx_we <= 1'b1;
          ctx_addr <= wb_word_addr;
          ctx_wdata <= wb_word;
          wb_issued <= wb_issued + 4'd1;
        end
      end
    end
  end

  // The last snapshot pair is out before the next block end reloads its buffer
  always_ff @(posedge clk) begin
    if (wb_take_block) begin
      assert (!snap_request);
    end
  end

  // Report the finished writeback, the fields hold until the next block ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_done <= 1'b0;
      dump_event <= 1'b0;
    end else begin
      wb_done <= wb_last_grant;
      dump_event <= wb_last_grant && wb_dump_reg;
    end
  end

  // Count the writes of each writeback at the context port
  // A writeback opens with its STATE0 write and closes with wb_done, and a swap moves at most eight words
  // each way. Only the assertion reads the count, so synthesis removes it.
  logic [3:0] wb_port_writes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_port_writes <= '0;
    end else if (ctx_gnt && ctx_we) begin
      if (ctx_addr[3:0] == 4'd2) begin
        wb_port_writes <= 4'd1;
      end else if (wb_port_writes != 4'd15) begin
        wb_port_writes <= wb_port_writes + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_done) begin
      assert (wb_port_writes <= 4'd8);
    end
  end

  assign wb_chan = wb_chan_reg;
  assign wb_pos = wb_pos_reg;
  assign wb_l2_offset = wb_l2_offset_reg;
  assign wb_dump = wb_dump_reg;
  assign wb_snap = wb_snap_reg;
  assign wb_seqs = wb_seqs_reg;
  assign dump_chan = wb_chan_reg;

  // Status

  // A block offered while the engine has nothing to run reaches the NCO stage 13 cycles after the offer on a
  // free context port, and 21 cycles when the other engine takes every other port cycle. The engine waits
  // for work in those cycles, so only idle cycles after them count as swap cycles.
  localparam logic [4:0] FILL_CYCLES = 5'd21;

  logic [4:0] fill_age;
  logic       swap_pending;
  logic       pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_age <= '0;
    end else if (blk_accept) begin
      fill_age <= 5'd1;
    end else if (fill_age != 5'd31) begin
      fill_age <= fill_age + 5'd1;
    end
  end

  assign swap_pending = (nco_active && nco_cycle == 6'd0)
                        || (!nco_active && fill_state != FILL_IDLE && fill_state != FILL_HELD);
  assign swap_idle = !nco_issue && swap_pending && (fill_age >= FILL_CYCLES);
  assign busy = nco_issue || swap_idle;
  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid
                          && !s7_valid;
  assign idle = !nco_active && (fill_state == FILL_IDLE) && wb_free && pipeline_empty && !prod_valid
                && !ctx_req;

endmodule
