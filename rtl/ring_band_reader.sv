// Ring read port of one band

module ring_band_reader
  import l2corr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Engine requests, index = engine
  input  logic [1:0]                        pf_start,
  input  logic [1:0][47:0]                  pf_pos,
  input  logic [1:0]                        smp_take,
  input  logic [1:0][2:0]                   smp_take_count,
  input  logic [1:0]                        smp_swap,
  output logic [1:0]                        smp_ready,
  output logic [1:0][SAMPLES_PER_CYCLE-1:0] smp_sign,
  output logic [1:0][SAMPLES_PER_CYCLE-1:0] smp_mag,

  // Ring port B
  output logic                              rd_en,
  output logic [8:0]                        rd_addr,
  input  logic [31:0]                       rd_data
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int DEPTH = 3;

  // Buffers are numbered engine * 2 + slot, word 0 is the oldest
  logic [1:0]                  current_slot;
  logic [3:0]                  active;
  logic [3:0]                  generation;
  logic [3:0][8:0]             address;
  logic [3:0][4:0]             remaining;
  logic [3:0][3:0]             offset;
  logic [3:0][1:0]             stored;
  logic [3:0][1:0]             reserved;
  logic [31:0]                 words [4][DEPTH];

  // Read requests in flight
  logic [1:0]                  flight_valid;
  logic [1:0][1:0]             flight_buffer;
  logic [1:0]                  flight_generation;
  logic                        engine_first;
  logic                        arrival;
  logic [1:0]                  arrival_buffer;

  assign arrival = flight_valid[1] && (flight_generation[1] == generation[flight_buffer[1]]);
  assign arrival_buffer = flight_buffer[1];

  // Pick one buffer to refill, current blocks ahead of next blocks
  logic [3:0] wanted;
  logic       fetch;
  logic [1:0] fetch_buffer;

  always_comb begin
    logic [1:0] order [4];
    logic [1:0] candidate;

    for (int buffer = 0; buffer < 4; buffer++) begin
      wanted[buffer] = active[buffer] && (remaining[buffer] != 5'd0) && (reserved[buffer] < 2'(DEPTH));
    end
    order[0] = {engine_first, current_slot[engine_first]};
    order[1] = {!engine_first, current_slot[!engine_first]};
    order[2] = {engine_first, !current_slot[engine_first]};
    order[3] = {!engine_first, !current_slot[!engine_first]};
    fetch = 1'b0;
    fetch_buffer = '0;
    for (int rank = 3; rank >= 0; rank--) begin
      candidate = order[rank];
      if (wanted[candidate]) begin
        fetch = 1'b1;
        fetch_buffer = candidate;
      end
    end
  end

  assign rd_en = fetch;
  assign rd_addr = address[fetch_buffer];

  // Present S samples from the two oldest words of each engine's current buffer
  always_comb begin
    logic [1:0]  buffer;
    logic [31:0] sign_bits;
    logic [31:0] mag_bits;
    logic [4:0]  sample;
    logic [5:0]  available;
    logic [31:0] oldest;
    logic [31:0] second;
    logic [S-1:0] lane_sign;
    logic [S-1:0] lane_mag;

    for (int engine = 0; engine < 2; engine++) begin
      buffer = {1'(engine), current_slot[engine]};
      oldest = words[buffer][0];
      second = words[buffer][1];
      for (int lane = 0; lane < 16; lane++) begin
        sign_bits[lane] = oldest[31 - lane];
        mag_bits[lane] = oldest[15 - lane];
        sign_bits[16 + lane] = second[31 - lane];
        mag_bits[16 + lane] = second[15 - lane];
      end
      for (int lane = 0; lane < S; lane++) begin
        sample = 5'(offset[buffer]) + 5'(lane);
        lane_sign[lane] = sign_bits[sample];
        lane_mag[lane] = mag_bits[sample];
      end
      smp_sign[engine] = lane_sign;
      smp_mag[engine] = lane_mag;
      available = {stored[buffer], 4'd0};
      smp_ready[engine] = active[buffer] && (available >= 6'(offset[buffer]) + 6'(S));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= '0;
      active <= '0;
      generation <= '0;
      address <= '0;
      remaining <= '0;
      offset <= '0;
      stored <= '0;
      reserved <= '0;
      for (int buffer = 0; buffer < 4; buffer++) begin
        for (int word = 0; word < DEPTH; word++) begin
          words[buffer][word] <= '0;
        end
      end
      flight_valid <= '0;
      flight_buffer <= '0;
      flight_generation <= '0;
      engine_first <= 1'b0;
    end else begin
      engine_first <= !engine_first;

      // Track reads through the two-cycle SRAM path
      flight_valid <= {flight_valid[0], fetch};
      flight_buffer <= {flight_buffer[0], fetch_buffer};
      flight_generation <= {flight_generation[0], generation[fetch_buffer]};

      for (int buffer = 0; buffer < 4; buffer++) begin
        logic pop;
        logic [4:0] moved;
        logic [1:0] tail;

        // Consume samples from a current buffer, releasing its oldest word when used up
        moved = 5'(offset[buffer]) + 5'(smp_take_count[buffer / 2]);
        pop = smp_take[buffer / 2] && (current_slot[buffer / 2] == 1'(buffer % 2)) && moved[4];
        if (smp_take[buffer / 2] && current_slot[buffer / 2] == 1'(buffer % 2)) begin
          offset[buffer] <= moved[3:0];
        end

        // Shift out the used word and store a returning one at the tail
        tail = stored[buffer] - 2'(pop);
        if (pop) begin
          for (int word = 0; word < DEPTH - 1; word++) begin
            words[buffer][word] <= words[buffer][word + 1];
          end
        end
        if (arrival && arrival_buffer == 2'(buffer)) begin
          words[buffer][tail] <= rd_data;
        end
        stored[buffer] <= tail + 2'(arrival && arrival_buffer == 2'(buffer));
        reserved[buffer] <= reserved[buffer] - 2'(pop) + 2'(fetch && fetch_buffer == 2'(buffer));
        if (fetch && fetch_buffer == 2'(buffer)) begin
          address[buffer] <= address[buffer] + 9'd1;
          remaining[buffer] <= remaining[buffer] - 5'd1;
        end
      end

      for (int engine = 0; engine < 2; engine++) begin
        logic [1:0] buffer;
        buffer = {1'(engine), current_slot[engine]};

        // Switch to the next block, clearing the finished one
        if (smp_swap[engine]) begin
          current_slot[engine] <= !current_slot[engine];
          active[buffer] <= 1'b0;
          generation[buffer] <= !generation[buffer];
          stored[buffer] <= '0;
          reserved[buffer] <= '0;
          remaining[buffer] <= '0;
        end

        // Start streaming the next block, every word the longest block can touch
        if (pf_start[engine]) begin
          logic [1:0]  target;
          logic [8:0]  span;
          logic [47:0] position;
          target = {1'(engine), !current_slot[engine]};
          position = pf_pos[engine];
          span = 9'(position[3:0]) + 9'(BLOCK_SAMPLES - 1);
          active[target] <= 1'b1;
          generation[target] <= !generation[target];
          address[target] <= position[12:4];
          remaining[target] <= 5'(span[8:4]) + 5'd1;
          offset[target] <= position[3:0];
          stored[target] <= '0;
          reserved[target] <= '0;
        end
      end
    end
  end

endmodule
