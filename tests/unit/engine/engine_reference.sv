// Engine reference model

package engine_reference;

  import l2corr_pkg::*;

  localparam int MAX_CHANNELS = 16;
  localparam int STREAM = 8192;
  localparam logic [12:1] X1A_INIT = 12'b001001001000;
  localparam logic [12:1] X1B_INIT = 12'b010101010100;
  localparam logic [12:1] X2A_INIT = 12'b100100100101;
  localparam logic [12:1] X2B_INIT = 12'b010101010100;
  localparam logic [12:1] X1A_LAST = 12'b000100100100;
  localparam logic [12:1] X1B_LAST = 12'b001010101010;
  localparam logic [12:1] X2A_LAST = 12'b110010010010;
  localparam logic [12:1] X2B_LAST = 12'b001010101010;
  localparam logic [10:1] G1_LAST = 10'b0111111111;

  // State fields, for messages
  localparam int FIELDS = 31;
  localparam int FIELD_LOW [FIELDS] = '{0, 28, 56, 60, 64, 92, 97, 98, 99, 101, 111, 121, 133, 145, 157, 169, 181,
                                        193, 209, 225, 241, 257, 273, 289, 305, 321, 337, 348, 357, 366, 375};
  localparam int FIELD_WIDTH [FIELDS] = '{28, 28, 4, 4, 28, 5, 1, 1, 2, 10, 10, 12, 12, 12, 12, 12, 12,
                                          16, 16, 16, 16, 16, 16, 16, 16, 16, 11, 9, 9, 9, 9};
  localparam string FIELD_NAME [FIELDS] = '{"l1_phase", "l2_phase", "cpu_seq", "replay_seq", "code_frac", "p_in_w",
                                            "prev_chip", "spare", "dump_count", "g1", "g2", "x1a", "x1b",
                                            "x2a", "x2b", "x1a_count", "x2a_count", "ca_pi", "ca_pq", "ca_ei",
                                            "ca_eq", "ca_li", "ca_lq", "el", "prod_i", "prod_q", "prod_count",
                                            "win_e1", "win_spi", "win_spq", "win_sel"};

  function automatic logic [31:0] field_mask(input int field);
    return (32'd1 << FIELD_WIDTH[field]) - 32'd1;
  endfunction

  logic [1:0] l1_stream [STREAM];
  logic [1:0] l2_stream [STREAM];
  logic [31:0] expected_products [MAX_CHANNELS][$];
  logic [31:0] seen_products [MAX_CHANNELS][$];

  function automatic logic signed [4:0] level(input logic [1:0] sample);
    logic signed [4:0] value;
    value = sample[0] ? 5'sd3 : 5'sd1;
    return sample[1] ? -value : value;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [31:0] value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [8:0] sat9(input logic signed [31:0] value);
    if (value > 255) begin
      return 9'sd255;
    end
    if (value < -256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  function automatic logic [12:1] shift_register(input logic [12:1] value, input logic [12:1] taps);
    return {value[11:1], ^(value & taps)};
  endfunction

  // P generator advance, following IS-GPS-200 section 3.3.2.3
  function automatic void p_advance(inout logic [12:1] x1a, inout logic [12:1] x1b, inout logic [12:1] x2a,
                                    inout logic [12:1] x2b, inout logic [11:0] x1a_count,
                                    inout logic [11:0] x2a_count);
    logic [12:1] x1a_new;
    logic [12:1] x1b_new;
    logic [12:1] x2a_new;
    logic [12:1] x2b_new;
    x1a_new = shift_register(x1a, 12'b110010100000);
    x1b_new = shift_register(x1b, 12'b111110010011);
    x2a_new = shift_register(x2a, 12'b111111011101);
    x2b_new = shift_register(x2b, 12'b100110001110);
    if (x1b == X1B_LAST) begin
      x1b_new = (x1a_count == 12'd3749) ? x1b : X1B_INIT;
    end
    if (x1a == X1A_LAST) begin
      x1a_new = X1A_INIT;
      if (x1a_count == 12'd3749) begin
        x1b_new = X1B_INIT;
        x1a_count = 12'd0;
      end else begin
        x1a_count = x1a_count + 12'd1;
      end
    end
    if (x2b == X2B_LAST) begin
      x2b_new = (x2a_count == 12'd3749) ? x2b : X2B_INIT;
    end
    if (x2a_count >= 12'd3750) begin
      x2a_new = x2a;
      x2b_new = x2b;
      if (x2a_count == 12'd3786) begin
        x2a_new = X2A_INIT;
        x2b_new = X2B_INIT;
        x2a_count = 12'd0;
      end else begin
        x2a_count = x2a_count + 12'd1;
      end
    end else if (x2a == X2A_LAST) begin
      x2a_new = (x2a_count == 12'd3749) ? x2a : X2A_INIT;
      x2a_count = x2a_count + 12'd1;
    end
    x1a = x1a_new;
    x1b = x1b_new;
    x2a = x2a_new;
    x2b = x2b_new;
  endfunction

  function automatic logic [10:1] g1_advance(input logic [10:1] g);
    return {g[9:1], g[3] ^ g[10]};
  endfunction

  function automatic logic [10:1] g2_advance(input logic [10:1] g);
    return {g[9:1], g[2] ^ g[3] ^ g[6] ^ g[8] ^ g[9] ^ g[10]};
  endfunction

  function automatic logic [10:1] g1_retreat(input logic [10:1] g);
    return {g[1] ^ g[4], g[10:2]};
  endfunction

  function automatic logic [10:1] g2_retreat(input logic [10:1] g);
    return {g[1] ^ g[3] ^ g[4] ^ g[7] ^ g[9] ^ g[10], g[10:2]};
  endfunction

  function automatic logic signed [4:0] wipe_i(input logic [2:0] phase, input logic [1:0] sample);
    logic signed [4:0] cosine [8] = '{5'sd2, 5'sd1, -5'sd1, -5'sd2, -5'sd2, -5'sd1, 5'sd1, 5'sd2};
    return level(sample) * cosine[phase];
  endfunction

  function automatic logic signed [4:0] wipe_q(input logic [2:0] phase, input logic [1:0] sample);
    logic signed [4:0] sine [8] = '{5'sd1, 5'sd2, 5'sd2, 5'sd1, -5'sd1, -5'sd2, -5'sd2, -5'sd1};
    return -(level(sample) * sine[phase]);
  endfunction

  function automatic logic signed [4:0] replica(input logic chip);
    return chip ? -5'sd1 : 5'sd1;
  endfunction

  // Run one full block
  function automatic void reference_block(input int channel, input logic [383:0] state_in, input logic [63:0] word0,
                                          input logic [63:0] word1, input longint position,
                                          input logic [47:0] epoch_sample, input logic [7:0] epoch_number,
                                          input bit dry, output logic [383:0] state_out, output bit has_dump,
                                          output bit has_snap, output logic [63:0] dump0, output logic [63:0] dump1,
                                          output logic [63:0] snap0, output logic [63:0] snap1,
                                          output longint first_dump);
    logic [27:0] l1_phase;
    logic [27:0] l2_phase;
    logic [27:0] code_frac;
    logic [3:0]  cpu_seq;
    logic [3:0]  replay_seq;
    logic [4:0]  p_in_w;
    logic        prev_chip;
    logic [1:0]  dump_count;
    logic [10:1] g1;
    logic [10:1] g2;
    logic [12:1] x1a;
    logic [12:1] x1b;
    logic [12:1] x2a;
    logic [12:1] x2b;
    logic [11:0] x1a_count;
    logic [11:0] x2a_count;
    logic signed [15:0] ca [6];
    logic signed [15:0] el;
    logic signed [15:0] prod_i;
    logic signed [15:0] prod_q;
    logic [10:0] prod_count;
    logic signed [8:0] window [4];
    logic [27:0] l1_rate;
    logic [27:0] l2_rate;
    logic [27:0] code_rate;
    logic signed [15:0] l2_offset;

    {l1_phase, l2_phase, code_frac} = {state_in[27:0], state_in[55:28], state_in[91:64]};
    cpu_seq = state_in[59:56];
    replay_seq = state_in[63:60];
    p_in_w = state_in[96:92];
    prev_chip = state_in[97];
    dump_count = state_in[100:99];
    g1 = state_in[110:101];
    g2 = state_in[120:111];
    x1a = state_in[132:121];
    x1b = state_in[144:133];
    x2a = state_in[156:145];
    x2b = state_in[168:157];
    x1a_count = state_in[180:169];
    x2a_count = state_in[192:181];
    for (int index = 0; index < 6; index++) begin
      ca[index] = state_in[193 + 16 * index +: 16];
    end
    el = state_in[304:289];
    prod_i = state_in[320:305];
    prod_q = state_in[336:321];
    prod_count = state_in[347:337];
    for (int index = 0; index < 4; index++) begin
      window[index] = state_in[348 + 9 * index +: 9];
    end

    // Commands
    l1_rate = word0[27:0];
    code_rate = {1'b0, word0[54:28]};
    l2_rate = word1[59:32];
    l2_offset = word1[31:16];
    cpu_seq = word0[63:60];
    if (word1[63:60] != replay_seq) begin
      l2_phase = l2_phase + {word1[15:0], 12'd0};
      replay_seq = word1[63:60];
    end

    has_dump = 0;
    has_snap = 0;
    dump0 = '0;
    dump1 = '0;
    snap0 = '0;
    snap1 = '0;
    first_dump = -1;
    for (int sample = 0; sample < BLOCK_SAMPLES; sample++) begin
      longint l1_index;
      longint l2_index;
      logic [1:0] v1;
      logic [1:0] v2;
      bit fresh;
      bit dump;
      bit close;
      bit snap;
      logic p_chip;
      logic next_chip;
      logic early_chip;
      logic late_chip;
      logic ca_chip;
      logic ca_next;
      logic ca_prev;
      logic ca_early;
      logic ca_late;
      logic [12:1] nx1a;
      logic [12:1] nx1b;
      logic [12:1] nx2a;
      logic [12:1] nx2b;
      logic [11:0] nx1a_count;
      logic [11:0] nx2a_count;
      logic signed [4:0] i1;
      logic signed [4:0] q1;
      logic signed [4:0] i2;
      logic signed [4:0] q2;
      logic [28:0] code_sum;
      int position_in_ca;

      l1_index = position + sample;
      l2_index = position + longint'(l2_offset) + sample;
      v1 = l1_stream[int'(l1_index % STREAM)];
      v2 = l2_stream[int'(l2_index % STREAM)];
      fresh = (code_frac < code_rate);
      position_in_ca = p_in_w % 10;
      dump = fresh && position_in_ca == 0 && g1 == 10'h3FF;
      close = fresh && p_in_w == 0;
      snap = (l1_index == longint'(epoch_sample));

      // Close the window
      if (close) begin
        logic signed [31:0] product;
        product = window[0] * window[1];
        prod_i = sat16(prod_i + (product >>> 2));
        product = window[0] * window[2];
        prod_q = sat16(prod_q + (product >>> 2));
        product = window[0] * window[3];
        el = sat16(el + (product >>> 2));
        for (int index = 0; index < 4; index++) begin
          window[index] = '0;
        end
      end

      // Product interval
      if (prod_count == 11'd1599) begin
        if (!dry) begin
          expected_products[channel].push_back({prod_i, prod_q});
        end
        prod_i = '0;
        prod_q = '0;
        prod_count = '0;
      end else begin
        prod_count = prod_count + 11'd1;
      end

      // C/A dump
      if (dump) begin
        dump_count = dump_count + 2'd1;
        dump0 = {ca[0], ca[1], ca[2], ca[3]};
        dump1 = {ca[4], ca[5], el, 14'd0, dump_count};
        for (int index = 0; index < 6; index++) begin
          ca[index] = '0;
        end
        el = '0;
        has_dump = 1;
        if (first_dump < 0) begin
          first_dump = l1_index;
        end
      end

      // Snapshot, nothing of the state has moved yet in this sample
      if (snap) begin
        snap0 = {l1_phase, l2_phase, epoch_number};
        snap1 = {code_frac, p_in_w, g1, x1a_count, 9'd0};
        has_snap = 1;
      end

      // Accumulate
      i1 = wipe_i(l1_phase[27:25], v1);
      q1 = wipe_q(l1_phase[27:25], v1);
      i2 = wipe_i(l2_phase[27:25], v2);
      q2 = wipe_q(l2_phase[27:25], v2);
      p_chip = x1a[12] ^ x1b[12] ^ x2a[12] ^ x2b[12];
      {nx1a, nx1b, nx2a, nx2b, nx1a_count, nx2a_count} = {x1a, x1b, x2a, x2b, x1a_count, x2a_count};
      p_advance(nx1a, nx1b, nx2a, nx2b, nx1a_count, nx2a_count);
      next_chip = nx1a[12] ^ nx1b[12] ^ nx2a[12] ^ nx2b[12];
      early_chip = code_frac[27] ? next_chip : p_chip;
      late_chip = code_frac[27] ? p_chip : prev_chip;
      ca_chip = g1[10] ^ g2[10];
      ca_next = g1_advance(g1)[10] ^ g2_advance(g2)[10];
      ca_prev = g1_retreat(g1)[10] ^ g2_retreat(g2)[10];
      ca_early = (position_in_ca >= 5) ? ca_next : ca_chip;
      ca_late = (position_in_ca < 5) ? ca_prev : ca_chip;
      ca[0] = sat16(ca[0] + i1 * replica(ca_chip));
      ca[1] = sat16(ca[1] + q1 * replica(ca_chip));
      ca[2] = sat16(ca[2] + i1 * replica(ca_early));
      ca[3] = sat16(ca[3] + q1 * replica(ca_early));
      ca[4] = sat16(ca[4] + i1 * replica(ca_late));
      ca[5] = sat16(ca[5] + q1 * replica(ca_late));
      window[0] = sat9(window[0] + i1 * replica(p_chip));
      window[1] = sat9(window[1] + i2 * replica(p_chip));
      window[2] = sat9(window[2] + q2 * replica(p_chip));
      window[3] = sat9(window[3] + i2 * (replica(early_chip) - replica(late_chip)) / 2);

      // Advance the NCOs and generators
      l1_phase = l1_phase + l1_rate;
      l2_phase = l2_phase + l2_rate;
      code_sum = {1'b0, code_frac} + {1'b0, code_rate};
      code_frac = code_sum[27:0];
      if (code_sum[28]) begin
        prev_chip = p_chip;
        {x1a, x1b, x2a, x2b, x1a_count, x2a_count} = {nx1a, nx1b, nx2a, nx2b, nx1a_count, nx2a_count};
        p_in_w = (p_in_w == 5'd19) ? 5'd0 : p_in_w + 5'd1;
        if (p_in_w == 5'd0 || p_in_w == 5'd10) begin
          g1 = g1_advance(g1);
          g2 = g2_advance(g2);
        end
      end
    end

    state_out = '0;
    state_out[27:0] = l1_phase;
    state_out[55:28] = l2_phase;
    state_out[59:56] = cpu_seq;
    state_out[63:60] = replay_seq;
    state_out[91:64] = code_frac;
    state_out[96:92] = p_in_w;
    state_out[97] = prev_chip;
    state_out[98] = 1'b0;
    state_out[100:99] = dump_count;
    state_out[110:101] = g1;
    state_out[120:111] = g2;
    state_out[132:121] = x1a;
    state_out[144:133] = x1b;
    state_out[156:145] = x2a;
    state_out[168:157] = x2b;
    state_out[180:169] = x1a_count;
    state_out[192:181] = x2a_count;
    for (int index = 0; index < 6; index++) begin
      state_out[193 + 16 * index +: 16] = ca[index];
    end
    state_out[304:289] = el;
    state_out[320:305] = prod_i;
    state_out[336:321] = prod_q;
    state_out[347:337] = prod_count;
    for (int index = 0; index < 4; index++) begin
      state_out[348 + 9 * index +: 9] = window[index];
    end
  endfunction

endpackage
